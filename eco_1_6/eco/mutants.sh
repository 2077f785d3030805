#!/bin/sh
# Mutants of the revision 4 late-window rule

set -u
cd "$(dirname "$0")/.."
start_time=$(date +%s)
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=${MUTANTS_BUILD:-build/eco_mutants}

# Every mutant is run unless names are given. The control mutant
# (control_rewritten_run) rewrites one line into an equal form and is run
# only by name, to see this script fail on a survivor.
mutants="late_bound_lower late_bound_higher late_seed_zero timer_not_restarted
  due_late_never_set due_late_never_cleared late_while_due_counting started_without_running
  due_same_never_set due_same_never_cleared cpi_drop_without_framing cpi_drop_without_same
  framing_kept_on_drop framing_ended_on_accept drop_last_window_only late_rule_revision_3
  run_on_drop last_drop_from_window_drop post_stopped_by_window_drop
  dropped_without_cpi_drop dropped_without_last_drop early_without_cpi_drop early_on_every_drop
  lost_half_unregistered discard_never_set discard_never_ended discard_without_frame
  discard_starts_timer discard_moves_load discard_transformed ident_revision_3 one_unit_accepted"
selected=${*:-$mutants}

bench_runs="framing late_kept late_dropped"

# A survivor listed here changes nothing at the ports, for the reason given.
unobservable() {
  case $1 in
    started_without_running)
      echo "the due count rests at 2 without running only after a discarded window, and no window waits for unit 0 from then until the next window completes, which restarts both flags: windows complete at least 2,048 cycles apart and a drop comes at most about 430 cycles after the dropped window's last sample, so the discarded window is the only one after the drop (Kippen-PCD specification, section Late last window)"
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
  added=$(grep -c "^>" "$copy/mutant.diff")
  if [ "$changed" -ne 1 ] || [ "$added" -gt 1 ]; then
    echo "mutant $name (rtl/$1): ERROR, its edit changes $changed lines into $added"
    return 1
  fi
}

# place one mutant in the scratch copy
mutate() {
  case $1 in
    none)
      mutant_file=""
      ;;
    late_bound_lower)
      edit kp_sequencer.sv "s/LATE_LAST_STATE = late_state_after(LAST_LATE_LIMIT - 1);/LATE_LAST_STATE = late_state_after(LAST_LATE_LIMIT - 2);/"
      ;;
    late_bound_higher)
      edit kp_sequencer.sv "s/LATE_LAST_STATE = late_state_after(LAST_LATE_LIMIT - 1);/LATE_LAST_STATE = late_state_after(LAST_LATE_LIMIT);/"
      ;;
    late_seed_zero)
      edit kp_sequencer.sv "s/LATE_SEED = 7'd1;/LATE_SEED = 7'd0;/"
      ;;
    timer_not_restarted)
      edit kp_sequencer.sv "s/late_timer <= due_now ? LATE_SEED : late_step(late_timer);/late_timer <= late_step(late_timer);/"
      ;;
    due_late_never_set)
      edit kp_sequencer.sv "s/due_late <= 1'b1;/due_late <= 1'b0;/"
      ;;
    due_late_never_cleared)
      edit kp_sequencer.sv "/if (due_started) begin/{n;/due_late <= 1'b0;/d;}"
      ;;
    late_while_due_counting)
      edit kp_sequencer.sv "s/else if (!due_running \&\& late_timer == LATE_LAST_STATE)/else if (late_timer == LATE_LAST_STATE)/"
      ;;
    started_without_running)
      edit kp_sequencer.sv "s/assign due_started = due_running & (due_count/assign due_started = (due_count/"
      ;;
    due_same_never_set)
      edit kp_sequencer.sv "s/due_same <= 1'b1;/due_same <= 1'b0;/"
      ;;
    due_same_never_cleared)
      edit kp_sequencer.sv "/if (cpi_event) begin/{n;/due_same <= 1'b0;/d;}"
      ;;
    cpi_drop_without_framing)
      edit kp_sequencer.sv "s/assign cpi_drop = fwd_drop & framing & due_same;/assign cpi_drop = fwd_drop \& due_same;/"
      ;;
    cpi_drop_without_same)
      edit kp_sequencer.sv "s/assign cpi_drop = fwd_drop & framing & due_same;/assign cpi_drop = fwd_drop \& framing;/"
      ;;
    framing_kept_on_drop)
      edit kp_sequencer.sv "s/if (cpi_drop & ~cpi_accept) begin/if (1'b0) begin/"
      ;;
    framing_ended_on_accept)
      edit kp_sequencer.sv "s/if (cpi_drop & ~cpi_accept) begin/if (cpi_drop) begin/"
      ;;
    drop_last_window_only)
      edit kp_sequencer.sv "s/assign fwd_drop = fwd_go & due_late;/assign fwd_drop = fwd_go \& start_too_late;/"
      ;;
    late_rule_revision_3)
      edit kp_sequencer.sv "s/due_late <= 1'b1;/due_late <= post_running \& (post_count < POST_WIDTH'(NEXT_CPI_START));/"
      ;;
    run_on_drop)
      edit kp_sequencer.sv "s/assign fwd_run = fwd_go & ~due_late;/assign fwd_run = fwd_go \& ~start_too_late;/"
      ;;
    last_drop_from_window_drop)
      edit kp_sequencer.sv "s/assign last_drop = fwd_go & start_too_late;/assign last_drop = fwd_drop;/"
      ;;
    post_stopped_by_window_drop)
      edit kp_sequencer.sv "s/if (last_drop) begin/if (fwd_drop) begin/"
      ;;
    dropped_without_cpi_drop)
      edit kp_sequencer.sv "s/cpi_dropped <= last_drop | cpi_drop | cpi_early;/cpi_dropped <= last_drop | cpi_early;/"
      ;;
    dropped_without_last_drop)
      edit kp_sequencer.sv "s/cpi_dropped <= last_drop | cpi_drop | cpi_early;/cpi_dropped <= cpi_drop | cpi_early;/"
      ;;
    early_without_cpi_drop)
      edit kp_sequencer.sv "s/status_set\[ST_CPI_EARLY\] <= cpi_early | cpi_drop;/status_set[ST_CPI_EARLY] <= cpi_early;/"
      ;;
    early_on_every_drop)
      edit kp_sequencer.sv "s/status_set\[ST_CPI_EARLY\] <= cpi_early | cpi_drop;/status_set[ST_CPI_EARLY] <= cpi_early | fwd_drop;/"
      ;;
    lost_half_unregistered)
      edit kp_sequencer.sv "s/assign lost_half = status_set\[ST_CPI_EARLY\] ?/assign lost_half = (cpi_early | cpi_drop) ?/"
      ;;
    discard_never_set)
      edit kp_sequencer.sv "s/discard <= 1'b1;/discard <= 1'b0;/"
      ;;
    discard_never_ended)
      edit kp_sequencer.sv "/else if (cpi_event) begin/{n;/discard <= 1'b0;/d;}"
      ;;
    discard_without_frame)
      edit kp_sequencer.sv "s/if (cpi_drop & (window_open | frame)) begin/if (cpi_drop \& window_open) begin/"
      ;;
    discard_starts_timer)
      edit kp_sequencer.sv "s/due_running <= ~discard;/due_running <= 1'b1;/"
      ;;
    discard_moves_load)
      edit kp_sequencer.sv "s/if (window_done & ~discard) begin/if (window_done) begin/"
      ;;
    discard_transformed)
      edit kp_sequencer.sv "/buffer_state\[b\]\[1\] <= 1'b0;/d"
      ;;
    ident_revision_3)
      edit kp_regs.sv "s/32'h4B50_0004;/32'h4B50_0003;/"
      ;;
    one_unit_accepted)
      edit kp_sequencer.sv "/\$fatal(1, \"kp_sequencer: the late-window rule/d"
      ;;
    control_rewritten_run)
      edit kp_sequencer.sv "s/assign fwd_run = fwd_go & ~due_late;/assign fwd_run = ~(~fwd_go | due_late);/"
      ;;
    *)
      echo "mutant $1: ERROR, no such mutant"
      return 1
      ;;
  esac
}

# Build the top-level testbench as the sign-off does, with assertions on.
# Optimization is lowered to shorten the build. It gets two jobs, because
# the late-window sweep builds its own bench with two at the same time.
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
    --top-module kippen_pcd_tb -Mdir bench -j 2 --threads 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -f bench.f > bench.build.log 2>&1
}

# build one unit testbench as tests/unit/run_regs.sh does
build_unit() {
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -f "tests/unit/$1.f" --top "$2" \
    -Mdir "unit_$1" -j 2 --threads 1 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" > "$2.build.log" 2>&1
}

# note one killer, and whether it hung
add_killer() {
  killers="$killers|$1"
  [ "$2" -eq 124 ] && killers="$killers (hung)"
}

# run the top-level testbench, the unit tests and the one-unit check
run_local() {
  if ! build_bench; then
    error="the testbench does not build, see $copy/bench.build.log"
    return
  fi
  for run in $bench_runs; do
    status=0
    timeout 120 bench/Vkippen_pcd_tb "+test=$run" +period_ns=8.51 < /dev/null > "$run.log" 2>&1 || status=$?
    if [ $status -ne 0 ] || ! grep -q "^BENCH PASS$" "$run.log" || grep -q "^BENCH FAIL" "$run.log" \
       || grep -q "^%Error" "$run.log"; then
      add_killer "$run" $status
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
      add_killer "$top" $status
    fi
  done

  # elaborate with one range unit, which must be refused
  status=0
  ONE_UNIT_BUILD=one_unit timeout 300 sh tests/unit/run_one_unit.sh . > one_unit.log 2>&1 || status=$?
  if [ $status -ne 0 ] || ! grep -q "^one-unit: PASS$" one_unit.log; then
    add_killer one_unit $status
  fi
}

# judge the late-window runs from the sweep's log
judge_sweep() {
  status=$(cat sweep.status 2>/dev/null || echo none)
  if grep -q "^late_window: build FAILED" sweep.log; then
    error="the late-window bench does not build, see $copy/sweep.log"
    return
  fi
  failed_runs=""
  missing=""
  for run in $sweep_runs; do
    if grep -q "^late_window: $run passed$" sweep.log; then
      continue
    elif grep -q "^late_window: $run FAILED" sweep.log; then
      failed_runs="$failed_runs $run"
    elif [ "$status" = 124 ] && grep -q "^late_window: $run: " sweep.log; then
      failed_runs="$failed_runs $run(hung)"
    elif [ "$status" != 124 ]; then
      missing="$missing $run"
    fi
  done
  echo "$failed_runs" | tr ' ' '\n' | awk 'NF' > sweep.killers
  if [ -n "$missing" ]; then
    error="the late-window sweep (exit $status) gave no verdict for$missing, see $copy/sweep.log"
  elif [ -z "$failed_runs" ] && [ "$status" = 124 ]; then
    add_killer late_window 124
  elif [ -z "$failed_runs" ] && [ "$status" != 0 ]; then
    error="the late-window sweep exits $status with every run passed, see $copy/sweep.log"
  elif [ -n "$failed_runs" ]; then
    count=$(wc -l < sweep.killers)
    names=$(head -n 3 sweep.killers | tr '\n' ' ' | sed -e 's/ $//' -e 's/ /, /g' -e 's/(hung)/ (hung)/')
    [ "$count" -gt 3 ] && names="$names and $((count - 3)) more"
    add_killer "late_window $count of $sweep_count ($names)" 0
  fi
}

# Run every killer of one mutant in its copy and set killers to those that
# failed or hung. A copy that does not build, or a killer without a
# verdict, sets error.
run_killers() {
  killers=""
  error=""

  # The sweep runs beside the other killers, in a time-out of its own.
  rm -f sweep.status
  (
    status=0
    timeout 900 sh tests/late_window/run.sh --strict --rtl . --runs "$sweep_runs" > sweep.log 2>&1 || status=$?
    echo $status > sweep.status
  ) &
  sweep_pid=$!
  run_local
  wait $sweep_pid
  [ -n "$error" ] || judge_sweep
  killers=$(echo "$killers" | sed -e 's/^|//' -e 's/|/, /g')
}

# make the patched sources, or take the tree that MUTANTS_SOURCE names
mkdir -p "$work"
if [ -n "${MUTANTS_SOURCE:-}" ]; then
  sources=$MUTANTS_SOURCE
  echo "mutants: sources taken from $sources, eco/source.sh not run"
else
  sources=$work/source
  if ! ECO_SOURCE="$sources" sh eco/source.sh > "$work/source.log" 2>&1; then
    echo "mutants: the patched sources could not be made, see $work/source.log"
    exit 1
  fi
  echo "mutants: patched sources in $sources"
fi

# check that every killer is there
for file in rtl/files.f rtl/kp_sequencer.sv rtl/kp_regs.sv tb/kippen_pcd_tb.sv tests/unit/sequencer.f \
            tests/unit/regs.f tests/unit/run_one_unit.sh tests/late_window/run.sh; do
  if [ ! -s "$sources/$file" ]; then
    echo "mutants: $sources/$file not found, so the killers cannot run"
    exit 1
  fi
done

# take the late-window runs that have plusargs of their own for revision 4
sweep_runs=$(sed -n "/<<'RUNS'/,/^RUNS\$/p" "$sources/tests/late_window/run.sh" \
  | awk -F'|' '$1 !~ /^#/ && NF >= 5 && $5 != "" { printf "%s ", $1 }' | sed 's/ $//')
sweep_count=$(echo "$sweep_runs" | wc -w)
for run in carry_drop carry_overrun; do
  if ! echo " $sweep_runs " | grep -qF " $run "; then
    echo "mutants: the late-window sweep in $sources has no revision 4 run $run"
    exit 1
  fi
done
echo "mutants: $sweep_count late-window runs: $sweep_runs"
echo "mutants: logs in $work/NAME"

failures=0
killed=0
total=0
for name in none $selected; do
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$sources/rtl" "$sources/tb" "$sources/tests" "$copy"/
  if ! mutate "$name"; then
    failures=$((failures + 1))
    [ "$name" = none ] && exit 1
    total=$((total + 1))
    continue
  fi

  # show which mutant is under way
  if [ "$name" = none ]; then
    printf "mutants: without a mutant, "
  else
    printf "mutant %s (rtl/%s, " "$name" "$mutant_file"
  fi
  mutant_start=$(date +%s)
  (cd "$copy" || exit 1; run_killers; echo "$killers" > killers; echo "$error" > error) > /dev/null 2>&1
  killers=$(cat "$copy/killers" 2>/dev/null)
  error=$(cat "$copy/error" 2>/dev/null || echo "no result, see $copy")
  took=$(($(date +%s) - mutant_start))
  rm -rf "$copy/bench" "$copy"/unit_* "$copy/one_unit" "$copy/build/late_window/rtl/obj"

  # check the sources without a mutant first
  if [ "$name" = none ]; then
    if [ -n "$error" ] || [ -n "$killers" ]; then
      echo "$took s): ${error:-these fail: $killers}, so no mutant can be judged"
      exit 1
    fi
    echo "$took s): $(echo $bench_runs | sed 's/ /, /g'), sequencer_tb, tb_regs, one_unit and the $sweep_count late-window runs pass"
    continue
  fi

  total=$((total + 1))
  reason=$(unobservable "$name")
  if [ -n "$error" ]; then
    echo "$took s): ERROR, $error"
    failures=$((failures + 1))
  elif [ -n "$killers" ]; then
    killed=$((killed + 1))
    if [ -n "$reason" ]; then
      echo "$took s): killed by $killers, although listed as unobservable"
      failures=$((failures + 1))
    else
      echo "$took s): killed by $killers"
    fi
  elif [ -n "$reason" ]; then
    echo "$took s): survived, unobservable: $reason"
  else
    echo "$took s): SURVIVED"
    failures=$((failures + 1))
  fi
done

echo "mutants: $(($(date +%s) - start_time)) s in all"
echo "$killed of $total killed"
[ $failures -eq 0 ]
