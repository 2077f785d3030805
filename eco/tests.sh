#!/bin/sh
# Tests of revision 3
#
# Runs on a patched copy of the sources, on the synthesized netlist of that
# copy and on the netlist of the metal-only change, and on revision 2 where
# the tests must fail.

set -u
cd "$(dirname "$0")/.."
build=${ECO_TESTS_BUILD:-build/eco/tests}
source=$build/src
synth=${ECO_SYNTH_NETLIST:-build/flow/synth/eco/synth.v}
routed=${ECO_ROUTED_NETLIST:-build/flow/results/ihp-sg13g2/kippen_pcd/eco/6_final.v}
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

# The late-window runs on revision 2 must show design review R24 as known
# misses and nothing else.
late_on_revision2() {
  sh tests/late_window/run.sh || return 1
  misses=$(grep -c 'known miss (design review R24' "$build/late-revision2.log")
  echo "eco-tests: $misses runs of revision 2 show design review R24"
  [ "$misses" -ge 5 ]
}

# Build the patched bench on the RTL of a source root and run one of its
# runs, which must end in BENCH PASS, or in BENCH FAIL with expect=fail
bench_run() {
  root=$1
  label=$2
  test=$3
  expect=$4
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
  (cd "$source" && "$OLDPWD/$bench/obj/Vkippen_pcd_tb" +test=$test +verilator+seed+1 < /dev/null) \
    > "$bench/$test.log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$bench/$test.log" | tail -n 1)
  echo "eco-tests: $test on $label: ${verdict:-no verdict}"
  case "$expect:$verdict" in
    pass:"BENCH PASS") return 0 ;;
    fail:"BENCH FAIL"*) return 0 ;;
    *) return 1 ;;
  esac
}

# patched copy of the sources
rm -rf "$source"
if ! ECO_SOURCE=$source sh eco/source.sh > "$build/source.log" 2>&1; then
  echo "eco-tests: FAIL, the patches do not apply, see $build/source.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# late windows: R24 on revision 2, the sweep and stress on revision 3
step late-revision2 late_on_revision2
step late-rtl sh tests/late_window/run.sh --rtl "$source" --strict
step late-synthesized sh tests/late_window/run.sh --netlist "$synth" --strict
step late-routed sh tests/late_window/run.sh --netlist "$routed" --strict

# the bench's own runs of a late last window, and a dropped CPI on revision 2
step bench-late-kept bench_run "$source" revision3 late_kept pass
step bench-late-dropped bench_run "$source" revision3 late_dropped pass
step bench-late-dropped-revision2 bench_run . revision2 late_dropped fail

# unit tests and the chained copies of revision 3
step unit-rtu sh "$source/tests/unit/run_rtu_units.sh"
step unit-ct sh "$source/tests/unit/run_ct_units.sh"
step unit-regs sh "$source/tests/unit/run_regs.sh"
step chain env CHAIN_BUILD=$build/chain sh "$source/tests/chain/run_chain.sh"

if [ -n "$failures" ]; then
  echo "eco-tests: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
