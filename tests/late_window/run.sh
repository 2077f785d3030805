#!/bin/sh
# Late windows and dropped CPIs, in Verilator

set -u
cd "$(dirname "$0")/../.."
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

usage() {
  echo "usage: $0 [--rtl ROOT | --netlist FILE] [--strict] [--all] [--early-drops] [--no-revision2] [--runs 'NAME ...'] [--seeds 'N ...']"
}

root=.
netlist=""
strict=0
all=0
only=""
revision2_runs=1
seeds="1 2 3"
early=""
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) root=${2:?}; shift 2 ;;
    --netlist) netlist=${2:?}; shift 2 ;;
    --strict) strict=1; shift ;;
    --all) all=1; shift ;;
    --early-drops) early=+early_drops; shift ;;
    --runs) only=${2:?}; shift 2 ;;
    --no-revision2) revision2_runs=0; shift ;;
    --seeds) seeds=${2:?}; shift 2 ;;
    *) usage; exit 2 ;;
  esac
done

# Without --strict the bench expects revision 2 (0x4B500002, release 1.3).
# Revision 3 identifies itself as 0x4B500003 and also flags a CPI that an
# early tbi_cpi drops.
ident=4b500002
if [ $strict -eq 1 ]; then
  ident=4b500003
  early=+early_drops
fi

# name the build after what it simulates
if [ -n "$netlist" ]; then
  target=$netlist
else
  target=$root/rtl
fi
label=$(echo "$target" | sed -e 's,^\./,,' -e 's,[^A-Za-z0-9],_,g')
build=build/late_window/$label
mkdir -p "$build"
echo "late_window: $target, build and logs in $build"

# list the design, with cell models from the kit's Liberty for a netlist
defines=""
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v tb/cells/sg13g2_slgcp_1.sv"
if [ -n "$netlist" ]; then
  if [ ! -s "$netlist" ]; then
    echo "late_window: netlist $netlist not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "late_window: cell models from $liberty"
  if ! yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $build/cells.v" \
      > "$build/cells.log" 2>&1; then
    echo "late_window: cell models FAILED, see $build/cells.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  design="$netlist $build/cells.v"
  defines="-DNETLIST --x-initial unique --x-assign unique"
else
  if [ ! -s "$root/rtl/files.f" ]; then
    echo "late_window: $root/rtl/files.f not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
  design=$(sed -e 's,//.*,,' -e 's,#.*,,' "$root/rtl/files.f" | awk -v root="$root" 'NF { print root "/" $1 }')
fi

# build with assertions on, two jobs and one model thread
build_bench() {
  echo "late_window: building $2, log in $2.log"
  mkdir -p "$(dirname "$2")"
  start=$(date +%s)
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 --threads 1 $3 \
      --top-module late_window_tb -Mdir "$2" -o sim tests/late_window/late_window_tb.sv $1 $models \
      > "$2.log" 2>&1; then
    echo "late_window: build FAILED, see $2.log"
    return 1
  fi
  echo "late_window: built in $(($(date +%s) - start)) s"
}
if ! build_bench "$design" "$build/obj" "$defines"; then
  echo "0 passed, 1 failed"
  exit 1
fi

# A netlist starts from random register values, the RTL from zeros.
start_values=""
if [ -n "$netlist" ]; then
  start_values=+verilator+rand+reset+2
fi

# read one key of the bench's result line
field() {
  sed -n "s/^late_window: result .*[ ]$1=\([-0-9a-f]*\).*/\1/p" "$2" | tail -n 1
}

passed=0
failed=0
missed=0

# Run one case of the bench and classify it. A failed run counts as a known
# miss without --strict when the rule drops a CPI in it, which revision 2
# cannot do (design review, R24), or when it is marked as one of the runs
# whose next CPI inherits lateness from an incomplete CPI and fails only in
# that next CPI's outcome.
run() {
  name=$1
  class=$2
  shift 2
  log=$build/$name.log
  echo "late_window: $name: $*"
  status=0
  start=$(date +%s)
  "$build/obj/sim" +run="$name" +ident=$ident $early "$@" +report_file="$build/$name.reports" \
    +verilator+seed+1 $start_values +verilator+error+limit+1000000 < /dev/null > "$log" 2>&1 || status=$?
  took=$(($(date +%s) - start))
  bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  asserts=$(grep -c 'Assertion failed' "$log")
  bank_asserts=$(grep 'Assertion failed' "$log" | grep -c 'kp_sram_1p_512x64')
  collisions=$(field collisions "$log")
  drops=$(field expected_drops "$log")
  verdict=fail
  reason=""
  bench_fail=0

  if [ -z "$bench" ] || [ -z "$collisions" ]; then
    reason="no verdict or no result line"
  elif [ $status -ne 0 ]; then
    reason="simulator exit $status"
  elif [ -z "$netlist" ] && [ "$bank_asserts" -ne "$collisions" ]; then
    reason="the bench counts $collisions collisions and the wrappers' assertion $bank_asserts"
  elif [ "$asserts" -ne "$bank_asserts" ]; then
    reason="$((asserts - bank_asserts)) other assertions failed"
  elif [ "$bench" = "BENCH PASS" ]; then
    verdict=pass
  else
    reason=${bench#BENCH FAIL: }
    bench_fail=1
  fi

  grep -E '^late_window: (CPI [0-9]+|collisions)' "$log"
  sed -n 's/^late_window: result /late_window: '"$name"': /p' "$log"
  if [ -z "$netlist" ]; then
    echo "late_window: $name: wrapper assertion failures $bank_asserts, bench collisions $collisions, in $took s"
  else
    echo "late_window: $name: bench collisions $collisions at the macro pins (no wrapper assertion in a netlist), in $took s"
  fi

  if [ "$verdict" = pass ]; then
    echo "late_window: $name passed"
    passed=$((passed + 1))
  elif [ $bench_fail -eq 1 ] && [ "$class" = carry ] && [ $all -eq 0 ] && [ "$collisions" -eq 0 ] \
       && [ "$(field report_mismatches "$log")" = 0 ] \
       && [ "$(grep 'ERROR' "$log" | grep -vc 'is inside the operating condition but')" -eq 0 ]; then
    echo "late_window: $name FAILED: $reason, known miss (design review R31, lateness carried from an incomplete CPI)"
    missed=$((missed + 1))
  elif [ $strict -eq 0 ] && [ $bench_fail -eq 1 ] && [ "${drops:-0}" -gt 0 ]; then
    echo "late_window: $name FAILED: $reason, known miss (design review R24, CPIs that the rule drops: $drops)"
    missed=$((missed + 1))
  else
    echo "late_window: $name FAILED: $reason, see $log"
    failed=$((failed + 1))
  fi
}

selected() {
  [ -z "$only" ] || echo " $only " | grep -qF " $1 "
}

# The runs, by name, class and plusargs. The late window sits in CPI 1, so
# that DROPPED_CPI reads 1 and not its reset value, and CPI 2 is the next CPI.
while IFS='|' read -r name class plusargs; do
  case "$name" in
    ''|'#'*) continue ;;
  esac
  if selected "$name"; then
    run "$name" "$class" $plusargs
  fi
done <<'RUNS'
control|pass|+cpis=3
keep64|pass|+cpis=3 +gaps=31:2316 +late_pulse=31 +expect_late=64
drop65|r24|+cpis=3 +gaps=31:2315 +late_pulse=31 +expect_late=65
gap2200|r24|+cpis=3 +gaps=31:2200 +late_pulse=31 +expect_late=180
gap2048|r24|+cpis=3 +gaps=31:2048 +late_pulse=31 +expect_late=332
first_late|pass|+cpis=3 +gaps=16:2048 +late_pulse=16 +expect_late=332
several_keep|pass|+cpis=3 +gaps=29-31:2359 +late_pulse=31 +expect_late=63
several_drop|r24|+cpis=3 +gaps=29-31:2330 +late_pulse=31 +expect_late=150
overrun|pass|+cpis=3 +gaps=28-31:2200 +late_pulse=29 +expect_late=360
all_shortest|pass|+cpis=3 +gaps=17-31:2048 +late_pulse=29 +expect_late=664
carry_drop|carry|+cpis=4 +gaps=18-21:2048,29-31:2330,32-47:2380 +late_pulse=31 +expect_late=342
carry_overrun|carry|+cpis=4 +gaps=19-31:2048 +late_pulse=31 +expect_late=664
reset_before_drop|r24|+cpis=4 +gaps=31:2200,47:2200,48:12000 +late_pulse=47 +reset=compute +reset_cpi=2 +reset_point=before
reset_after_drop|r24|+cpis=3 +gaps=31:2200,32:12000 +late_pulse=31 +reset=compute +reset_cpi=1 +reset_point=after
port_reset_drop|r24|+cpis=3 +gaps=31:2200 +late_pulse=31 +reset=port +reset_cpi=1 +reset_point=after
RUNS

# random window spacing, several windows of a CPI short at once
for seed in $seeds; do
  if selected "stress$seed" || selected stress; then
    run "stress$seed" stress +case=workload +cpis=12 +stress +seed=$seed
  fi
done

# Inside the operating condition revision 3 must equal revision 2 at every
# port in every cycle, IDENT aside, so with --strict the RTL is also run
# against revision 2 and the port traces are compared. Revision 2 is taken
# from commit d98a501 (release 1.4), whose rtl/ still held it.
# CI leaves this comparison to make signoff (--no-revision2), since it needs
# the commit's history, which a shallow clone lacks.
if [ $strict -eq 1 ] && [ -z "$netlist" ] && selected same_ports && [ $revision2_runs -eq 0 ]; then
  echo "late_window: the port comparison with revision 2 is not run here (--no-revision2)"
elif [ $strict -eq 1 ] && [ -z "$netlist" ] && selected same_ports; then
  revision2=build/late_window/revision2
  frozen=$revision2/obj/sim
  if [ ! -s $revision2/rtl/files.f ]; then
    echo "late_window: revision 2 RTL from commit d98a501 into $revision2"
    rm -rf $revision2
    mkdir -p $revision2
    if ! git archive -o $revision2/rtl.tar d98a501 rtl || ! tar -x -C $revision2 -f $revision2/rtl.tar; then
      echo "late_window: revision 2 could not be taken from the history, so the port traces cannot be compared"
      rm -rf $revision2/rtl
    fi
    rm -f $revision2/rtl.tar
  fi
  if [ -s $revision2/rtl/files.f ] \
     && { [ ! -x $frozen ] || [ -n "$(find tests/late_window/late_window_tb.sv -newer $frozen)" ]; }; then
    build_bench "$(sed -e 's,//.*,,' -e 's,#.*,,' $revision2/rtl/files.f | awk -v root=$revision2 'NF { print root "/" $1 }')" \
      $revision2/obj "" || rm -f $frozen
  fi
  for check in "control|+cpis=3" "inside1|+case=workload +cpis=6 +stress +seed=1 +short_most=0" \
               "inside2|+case=workload +cpis=6 +stress +seed=2 +short_most=0"; do
    name=same_ports_${check%%|*}
    plusargs=${check#*|}
    echo "late_window: $name: $plusargs, against revision 2"
    rm -f "$build/$name.trace" "$build/$name.frozen.log" "$build/$name.frozen.trace"
    [ -x $frozen ] && $frozen +run=$name +ident=4b500002 $plusargs +trace_file=$build/$name.frozen.trace \
      +verilator+seed+1 < /dev/null > "$build/$name.frozen.log" 2>&1
    "$build/obj/sim" +run=$name +ident=$ident $plusargs +trace_file=$build/$name.trace \
      +verilator+seed+1 < /dev/null > "$build/$name.log" 2>&1
    lines=$(cat "$build/$name.trace" 2>/dev/null | wc -l)
    if grep -qs '^BENCH PASS$' "$build/$name.frozen.log" && grep -q '^BENCH PASS$' "$build/$name.log" \
       && [ "$lines" -gt 100 ] && cmp -s "$build/$name.trace" "$build/$name.frozen.trace"; then
      echo "late_window: $name passed, $lines port changes alike"
      passed=$((passed + 1))
    else
      echo "late_window: $name FAILED, see $build/$name.trace and $build/$name.frozen.trace"
      failed=$((failed + 1))
    fi
  done
fi

if [ $((passed + failed + missed)) -eq 0 ]; then
  echo "late_window: no run is named in --runs ($only)"
  failed=1
fi
if [ $missed -gt 0 ]; then
  echo "late_window: $missed known misses"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
