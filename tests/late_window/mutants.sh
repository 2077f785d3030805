#!/bin/sh
# Mutants of the dropped-CPI logic

set -u
cd "$(dirname "$0")/../.."
start_time=$(date +%s)
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=${MUTANTS_BUILD:-build/late_window/mutants}

# Every mutant is run unless names are given. The control mutant
# (control_rewritten_run) rewrites one line into an equal form and is run
# only by name, to see this script fail on a survivor.
mutants="late_bound_95 late_bound_97 next_start_1024 next_start_4096
  drop_without_post_running drop_keeps_post_running drop_step_forward drop_step_idle
  drop_without_ending drop_starts_transform dropped_without_early lost_half_inverted
  dropped_count_not_held dropped_count_without_reset
  status_clear_7_bits dropped_flag_not_set dropped_count_shifted ident_revision_2"
selected=${*:-$mutants}

bench_runs="framing late_kept late_dropped"

# A survivor listed here changes nothing at the ports, for the reason given.
unobservable() {
  case $1 in
    next_start_1024)
      echo "no window starts its forward transform 1,024 to 2,047 cycles after a CPI's last sample: a framed last window starts at most about 440 cycles late, and the next CPI's first window completes 2,048 or more cycles after that sample (Kippen-PCD specification, section Late last window)"
      ;;
  esac
}

# apply one sed script to one RTL file of the scratch copy
edit() {
  mutant_file=$1
  target=$copy/rtl/$1
  cp "$target" "$target.orig"
  sed -e "$2" "$target.orig" > "$target"
  if cmp -s "$target" "$target.orig"; then
    echo "mutant $name (rtl/$1): ERROR, its edit does not apply"
    return 1
  fi
  diff "$target.orig" "$target" > "$copy/mutant.diff"
  rm -f "$target.orig"

  # Each mutant changes exactly one line.
  changed=$(grep -c "^<" "$copy/mutant.diff")
  if [ "$changed" -ne 1 ]; then
    echo "mutant $name (rtl/$1): ERROR, its edit changes $changed lines"
    return 1
  fi
}

# place one mutant in the scratch copy
mutate() {
  case $1 in
    none)
      mutant_file=""
      ;;
    late_bound_95)
      edit kp_sequencer.sv "s/(T_FWD_START + LAST_LATE_LIMIT)/(T_FWD_START + LAST_LATE_LIMIT - 1)/"
      ;;
    late_bound_97)
      edit kp_sequencer.sv "s/(T_FWD_START + LAST_LATE_LIMIT)/(T_FWD_START + LAST_LATE_LIMIT + 1)/"
      ;;
    next_start_1024)
      edit kp_pkg.sv "s/NEXT_CPI_START = 2048;/NEXT_CPI_START = 1024;/"
      ;;
    next_start_4096)
      edit kp_pkg.sv "s/NEXT_CPI_START = 2048;/NEXT_CPI_START = 4096;/"
      ;;
    drop_without_post_running)
      edit kp_sequencer.sv "s/start_too_late = !SINGLE & post_running$/start_too_late = !SINGLE/"
      ;;
    drop_keeps_post_running)
      edit kp_sequencer.sv "/if (last_drop) begin/{n;/post_running <= 1'b0;/d;}"
      ;;
    drop_step_forward)
      edit kp_sequencer.sv "/end else if (fwd_drop) begin/{n;s/unit0_step <= S_MULT;/unit0_step <= S_FWD;/;}"
      ;;
    drop_step_idle)
      edit kp_sequencer.sv "/end else if (fwd_drop) begin/{n;s/unit0_step <= S_MULT;/unit0_step <= S_IDLE;/;}"
      ;;
    drop_without_ending)
      edit kp_sequencer.sv "s/if (unit0_done | fwd_drop) begin/if (unit0_done) begin/"
      ;;
    drop_starts_transform)
      edit kp_sequencer.sv "s/rtu0_start <= fwd_run |/rtu0_start <= fwd_go |/"
      ;;
    dropped_without_early)
      edit kp_sequencer.sv "s/cpi_dropped <= last_drop | cpi_drop | cpi_early;/cpi_dropped <= last_drop | cpi_drop;/"
      ;;
    lost_half_inverted)
      edit kp_sequencer.sv "s/lost_half = \(.*\);/lost_half = ~(\1);/"
      ;;
    dropped_count_not_held)
      edit kp_sequencer.sv "s/if (cpi_dropped) begin/if (1'b1) begin/"
      ;;
    dropped_count_without_reset)
      edit kp_sequencer.sv "/dropped_cpi <= 4'd0;/d"
      ;;
    status_clear_7_bits)
      edit kp_regs.sv "s/? acc_wdata\[7:0\] : 8'd0;/? {1'b0, acc_wdata[6:0]} : 8'd0;/"
      ;;
    dropped_flag_not_set)
      edit kp_regs.sv "s/{cpi_dropped, replica_clash, status_set}/{1'b0, replica_clash, status_set}/"
      ;;
    dropped_count_shifted)
      edit kp_regs.sv "s/{20'd0, dropped_cpi, status}/{19'd0, dropped_cpi, 1'b0, status}/"
      ;;
    ident_revision_2)
      edit kp_regs.sv "s/32'h4B50_0005;/32'h4B50_0002;/"
      ;;
    control_rewritten_run)
      edit kp_sequencer.sv "s/fwd_run = fwd_go & ~due_late;/fwd_run = ~(~fwd_go | due_late);/"
      ;;
    *)
      echo "mutant $1: ERROR, no such mutant"
      return 1
      ;;
  esac
}

# Build the top-level testbench as the sign-off does, with assertions on.
# Optimization is lowered to shorten the builds, which take most of the time.
build_bench() {
  {
    echo tb/kippen_pcd_tb.sv
    sed -e 's,//.*,,' -e 's,#.*,,' rtl/files.f | awk 'NF'
    for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v; do
      echo "$sram/$model"
    done
    echo tb/cells/sg13g2_slgcp_1.sv
  } > bench.f
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -Itb \
    --top-module kippen_pcd_tb -Mdir bench -j 3 --threads 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -f bench.f > bench.build.log 2>&1
}

# build one unit testbench as tests/unit/run_regs.sh does
build_unit() {
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -f "tests/unit/$1.f" --top "$2" \
    -Mdir "unit_$1" -j 3 --threads 1 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" > "$2.build.log" 2>&1
}

# Run every test of one mutant in its copy and set killers to the tests
# that failed or hung. A copy that does not build sets error.
run_tests() {
  killers=""
  error=""
  if ! build_bench; then
    error="the testbench does not build, see $copy/bench.build.log"
    return
  fi
  for run in $bench_runs; do
    status=0
    timeout 120 bench/Vkippen_pcd_tb "+test=$run" +period_ns=8.51 < /dev/null > "$run.log" 2>&1 || status=$?
    if [ $status -ne 0 ] || ! grep -q "^BENCH PASS$" "$run.log" || grep -q "^BENCH FAIL" "$run.log" \
       || grep -q "^%Error" "$run.log"; then
      killers="$killers $run"
      [ $status -eq 124 ] && killers="$killers(hung)"
    fi
  done

  # A unit testbench runs only where the mutated file is among its sources.
  for unit in sequencer:sequencer_tb regs:tb_regs; do
    list=${unit%%:*}
    top=${unit##*:}
    if [ -n "$mutant_file" ] && ! grep -qx "rtl/$mutant_file" "tests/unit/$list.f"; then
      continue
    fi
    if ! build_unit "$list" "$top"; then
      error="$top does not build, see $copy/$top.build.log"
      return
    fi
    status=0
    timeout 300 "unit_$list/V$top" < /dev/null > "$top.log" 2>&1 || status=$?
    if [ $status -ne 0 ] || ! grep -q ": PASS$" "$top.log" || grep -q "FAIL" "$top.log"; then
      killers="$killers $top"
      [ $status -eq 124 ] && killers="$killers(hung)"
    fi
  done
  killers=$(echo "$killers" | sed -e 's/^ //' -e 's/ /, /g')
}

mkdir -p "$work"
echo "mutants: scratch copies of rtl/, tb/ and tests/ in $work/NAME"

failures=0
killed=0
total=0
for name in none $selected; do
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl tb tests "$copy"/
  if ! mutate "$name"; then
    failures=$((failures + 1))
    [ "$name" = none ] || total=$((total + 1))
    continue
  fi

  mutant_start=$(date +%s)
  (cd "$copy" || exit 1; run_tests; echo "$killers" > killers; echo "$error" > error) > /dev/null 2>&1
  killers=$(cat "$copy/killers" 2>/dev/null)
  error=$(cat "$copy/error" 2>/dev/null || echo "no result, see $copy")
  took=$(($(date +%s) - mutant_start))
  rm -rf "$copy/bench" "$copy"/unit_*

  # check the sources without a mutant first
  if [ "$name" = none ]; then
    if [ -n "$error" ] || [ -n "$killers" ]; then
      echo "mutants: without a mutant ${error:-these fail: $killers}, so no mutant can be judged"
      exit 1
    fi
    echo "mutants: without a mutant $(echo $bench_runs | sed 's/ /, /g'), sequencer_tb and tb_regs pass ($took s)"
    continue
  fi

  total=$((total + 1))
  where="rtl/$mutant_file, $took s"
  reason=$(unobservable "$name")
  if [ -n "$error" ]; then
    echo "mutant $name ($where): ERROR, $error"
    failures=$((failures + 1))
  elif [ -n "$killers" ]; then
    killed=$((killed + 1))
    if [ -n "$reason" ]; then
      echo "mutant $name ($where): killed by $killers, although listed as unobservable"
      failures=$((failures + 1))
    else
      echo "mutant $name ($where): killed by $killers"
    fi
  elif [ -n "$reason" ]; then
    echo "mutant $name ($where): survived, unobservable: $reason"
  else
    echo "mutant $name ($where): SURVIVED"
    failures=$((failures + 1))
  fi
done

echo "mutants: $(($(date +%s) - start_time)) s in all"
echo "$killed of $total killed"
[ $failures -eq 0 ]
