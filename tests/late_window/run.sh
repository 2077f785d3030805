#!/bin/sh
# Late last window of a CPI, in Verilator
#
# Usage: run.sh [--strict]
# Without --strict the run at the gap of design review R24 is a known miss,
# and the script exits 0 when the control and bound runs pass. With --strict
# that run must pass too.

set -u
cd "$(dirname "$0")/../.."
build=build/late_window
mkdir -p "$build"
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seed=${SEED:-1}

strict=0
case ${1:-} in
  '') ;;
  --strict) strict=1 ;;
  *) echo "usage: $0 [--strict]"; exit 2 ;;
esac

# build with assertions on, two jobs and one model thread
echo "late_window: building, log in $build/build.log"
start=$(date +%s)
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 --threads 1 \
    --top-module late_window_tb -Mdir "$build/obj" -o sim \
    tests/late_window/late_window_tb.sv $(cat rtl/files.f) \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" tb/cells/sg13g2_slgcp_1.sv > "$build/build.log" 2>&1; then
  echo "late_window: build FAILED, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "late_window: built in $(($(date +%s) - start)) s"

# read one key of the bench's result line
field() {
  sed -n "s/^late_window: result .*[ ]$1=\([-0-9]*\).*/\1/p" "$2" | tail -n 1
}

# Run one gap and set verdict to pass, fail or r24. The simulator is told to
# go on after an assertion fails, so its log is searched for them.
run() {
  name=$1
  shift
  log=$build/$name.log
  echo "late_window: $name: $*"
  status=0
  "$build/obj/sim" "$@" +report_file="$build/$name.reports" +verilator+seed+$seed \
    +verilator+error+limit+1000000 < /dev/null > "$log" 2>&1 || status=$?
  bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  asserts=$(grep -c 'Assertion failed' "$log")
  bank_asserts=$(grep 'Assertion failed' "$log" | grep -c 'kp_sram_1p_512x64')
  collisions=$(field collisions "$log")
  verdict=fail
  reason=""

  if [ -z "$bench" ] || [ -z "$collisions" ]; then
    reason="no verdict or no result line"
  elif [ $status -ne 0 ]; then
    reason="simulator exit $status"
  elif [ "$bank_asserts" -ne "$collisions" ]; then
    reason="the bench counts $collisions collisions and the wrappers' assertion $bank_asserts"
  elif [ "$asserts" -ne "$bank_asserts" ]; then
    reason="$((asserts - bank_asserts)) other assertions failed"
  elif [ "$bench" = "BENCH PASS" ]; then
    verdict=pass
  elif [ "$collisions" -gt 0 ]; then
    verdict=r24
    reason=${bench#BENCH FAIL: }
  else
    reason=${bench#BENCH FAIL: }
  fi

  grep -E '^late_window: (CPI [0-9]+ (timeline|STATUS|reports)|collisions|first collision)' "$log"
  echo "late_window: $name: RTL assertion failures $asserts, of which the corner-turn wrapper's $bank_asserts"
  if [ -f "$build/control.reports" ] && [ "$name" != control ]; then
    differ=$(sort "$build/control.reports" "$build/$name.reports" | uniq -u | wc -l)
    echo "late_window: $name: report lines that differ from the control run: $differ"
  fi
  echo "late_window: $name: $(grep -o 'walltime [0-9.]* s' "$log")"
}

passed=0
failed=0
missed=0

# Count a run that must pass.
must_pass() {
  if [ "$verdict" = pass ]; then
    echo "late_window: $1 passed"
    passed=$((passed + 1))
  else
    echo "late_window: $1 FAILED: $reason, see $build/$1.log"
    failed=$((failed + 1))
  fi
}

# control at the pulse interval, then the last window 56 cycles late, the
# most that the specification allows
run control +gap=2400
must_pass control
run bound +gap=2324 +expect_late=56
must_pass bound

# last two windows 2,200 cycles apart, as in design review R24
run fault +gap=2200
if [ "$verdict" = pass ]; then
  echo "late_window: fault passed, so design review R24 no longer reproduces"
  passed=$((passed + 1))
elif [ "$verdict" = r24 ] && [ $strict -eq 0 ]; then
  echo "late_window: fault FAILED: $reason, known miss (design review R24)"
  missed=1
else
  echo "late_window: fault FAILED: $reason, see $build/fault.log"
  failed=$((failed + 1))
fi

if [ $missed -eq 1 ]; then
  echo "late_window: 1 known miss (design review R24)"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
