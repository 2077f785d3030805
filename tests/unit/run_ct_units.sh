#!/bin/sh
# Corner-turn, Doppler and CFAR unit tests
#
# Usage: run_ct_units.sh [BUILD_DIR] [--corrupt NAME]
# Generates the vectors into BUILD_DIR/vectors, builds each testbench with
# Verilator into its own folder there and runs it. Exits 1 if any fails.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/ct
case ${1:-} in
  ''|--*) ;;
  *) build=$1; shift ;;
esac
mkdir -p "$build"

echo "run_ct_units: vectors"
python3 "$root/tests/unit/ct_vectors.py" "$build/vectors" "$@" || exit 1

failed=0
for bench in kp_ct_writer_tb kp_doppler_tb kp_cfar_tb; do
  case $bench in
    kp_ct_writer_tb)
      sources="rtl/kp_clock_gate.sv tb/cells/sg13g2_slgcp_1.sv rtl/kp_ct_writer.sv rtl/kp_ct_banks.sv rtl/kp_sram_1p_512x64.sv tests/unit/kp_ct_macro_model.sv tests/unit/kp_work_ram_model.sv" ;;
    kp_doppler_tb)
      sources="rtl/kp_pkg.sv rtl/kp_doppler.sv tests/unit/kp_ct_half_model.sv" ;;
    kp_cfar_tb)
      sources="rtl/kp_pkg.sv rtl/kp_cfar.sv tests/unit/kp_ct_half_model.sv" ;;
  esac
  echo "run_ct_units: building $bench"
  if ! (cd "$root" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module $bench -Mdir "$build/$bench" -o sim $sources tests/unit/$bench.sv) \
        > "$build/$bench.build.log" 2>&1; then
    echo "run_ct_units: $bench does not build, see $build/$bench.build.log"
    failed=1
    continue
  fi
  echo "run_ct_units: running $bench"
  if ! timeout 600 "$build/$bench/sim" +vectors="$build/vectors" > "$build/$bench.log" 2>&1; then
    failed=1
  fi
  grep -E "^kp_|Error" "$build/$bench.log"
  grep -q "^$bench: PASS" "$build/$bench.log" || failed=1
done

if [ $failed -ne 0 ]; then
  echo "run_ct_units: FAIL"
  exit 1
fi
echo "run_ct_units: PASS"
