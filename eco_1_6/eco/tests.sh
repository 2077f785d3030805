#!/bin/sh
# Tests of revision 4
#
# Runs on a patched copy of the sources, on the synthesized netlist of that
# copy and on the netlist of the metal-only change, and on revision 3 in
# rtl/, where the tests of the new rule must fail. With ECO_TESTS_NETLISTS=0
# (CI, before any layout) the two netlist sweeps are left out.

set -u
cd "$(dirname "$0")/.."
project=$(pwd)
build=${ECO_TESTS_BUILD:-build/eco/tests}
source=$build/src
synth=$project/${ECO_SYNTH_NETLIST:-build/flow/synth/eco/synth.v}
routed=$project/${ECO_ROUTED_NETLIST:-build/flow/results/ihp-sg13g2/kippen_pcd/eco/6_final.v}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
passed=0
failed=0
failures=""
mkdir -p "$build"

# run one named step, logging to the build folder
step() {
  name=$1
  shift
  echo "eco-tests: $name: $*"
  start=$(date +%s)
  if "$@" > "$build/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "eco-tests: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "eco-tests: $name FAILED in $(( $(date +%s) - start )) s; last lines of $build/$name.log:"
    tail -n 15 "$build/$name.log"
  fi
}

# run a step that must fail, and show why
must_fail() {
  "$@" && { echo "eco-tests: FAIL, this passed on revision 3"; return 1; }
  echo "eco-tests: failed on revision 3, as it must"
}

# Build the patched bench on the RTL of a source root and run one of its
# runs, which must end in BENCH PASS
bench_run() {
  root=$1
  label=$2
  test=$3
  bench=$build/bench_$label
  if [ ! -x "$bench/obj/Vkippen_pcd_tb" ]; then
    mkdir -p "$bench"
    {
      echo "$source/tb/kippen_pcd_tb.sv"
      sed -e 's,//.*,,' -e 's,#.*,,' "$root/rtl/files.f" | awk -v root="$root" 'NF { print root "/" $1 }'
      for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v; do
        echo "$sram/$model"
      done
      echo "$source/tb/cells/sg13g2_slgcp_1.sv"
    } > "$bench/files.f"
    echo "eco-tests: building the patched bench on $root/rtl"
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -I"$source/tb" \
      --top-module kippen_pcd_tb -Mdir "$bench/obj" -j 4 --threads 1 -f "$bench/files.f" > "$bench/build.log" 2>&1 \
      || { tail -n 20 "$bench/build.log"; return 1; }
  fi
  (cd "$source" && "$project/$bench/obj/Vkippen_pcd_tb" +test=$test +verilator+seed+1 < /dev/null) \
    > "$bench/$test.log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$bench/$test.log" | tail -n 1)
  echo "eco-tests: $test on $label: ${verdict:-no verdict}"
  [ "$verdict" = "BENCH PASS" ]
}

# patched copy of the sources
rm -rf "$source"
if ! ECO_SOURCE=$source sh eco/source.sh > "$build/source.log" 2>&1; then
  echo "eco-tests: FAIL, the patches do not apply, see $build/source.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# late windows: the sweep of revision 4 on its RTL and netlists, and on
# revision 3, where the runs of the new rule must fail
step late-rtl sh "$source/tests/late_window/run.sh" --rtl . --strict --all --base "$project"
if [ "${ECO_TESTS_NETLISTS:-1}" = 1 ]; then
  step late-synthesized sh "$source/tests/late_window/run.sh" --netlist "$synth" --strict --all
  step late-routed sh "$source/tests/late_window/run.sh" --netlist "$routed" --strict --all
else
  echo "eco-tests: the netlist sweeps are left out (ECO_TESTS_NETLISTS=0)"
fi
step late-revision3 must_fail sh "$source/tests/late_window/run.sh" --rtl "$project" --strict --all --no-revision2 \
  --runs "carry_drop carry_overrun leftover"

# the bench's own late runs on revision 4, and on revision 3 where the
# drop of an earlier window must fail
step bench-late-kept bench_run "$project/$source" revision4 late_kept
step bench-late-dropped bench_run "$project/$source" revision4 late_dropped
step bench-late-dropped-revision3 must_fail bench_run "$project" revision3 late_dropped

# unit tests, the one-unit refusal, the reset check and the chained copies
step unit-rtu sh "$source/tests/unit/run_rtu_units.sh"
step unit-ct sh "$source/tests/unit/run_ct_units.sh"
step unit-regs sh "$source/tests/unit/run_regs.sh"
step one-unit sh "$source/tests/unit/run_one_unit.sh" "$project/$source"
step one-unit-revision3 must_fail sh "$source/tests/unit/run_one_unit.sh" "$project"
step reset-check env XCHECK_BENCH="$source/tests/xcheck/xcheck_tb.sv" sh tools/xcheck.sh "$source/synth_files.f" 1
step chain env CHAIN_BUILD=$project/$build/chain sh "$source/tests/chain/run_chain.sh"

if [ -n "$failures" ]; then
  echo "eco-tests: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
