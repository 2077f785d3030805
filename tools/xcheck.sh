#!/bin/sh
# Four-state reset check in Poppy
set -e

# read the options
# A netlist runs with the kit's cell models and without specify blocks.
netlist=0
if [ "$1" = "--netlist" ]; then
  netlist=1
  shift
fi
if [ $# -lt 1 ]; then
  echo "usage: [XCHECK_BENCH=FILE] $0 [--netlist] DESIGN.f [SEED]   (paths in DESIGN.f count from the project's root)"
  exit 2
fi
design=$(realpath -e "$1") || { echo "xcheck: FAIL, design list $1 not found"; exit 1; }
seed=${2:-1}

cd "$(dirname "$0")/.."
command -v poppy > /dev/null || { echo "xcheck: FAIL, poppy not found"; exit 1; }
[ -n "$PDK_ROOT" ] || { echo "xcheck: FAIL, PDK_ROOT is not set"; exit 1; }

name=$(basename "$design" .f)
build=build/xcheck/$name
list=$build/sim.f
log=$build/sim.log
mkdir -p "$build"
if [ "$(realpath -m "$list")" = "$design" ]; then
  echo "xcheck: FAIL, the design list must not lie at $list"
  exit 1
fi

# list the models around the design
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
  echo "-DFUNCTIONAL"
  for model in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
               RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$sram/$model.v"
  done
  if [ $netlist -eq 1 ]; then
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
  else
    echo "tb/cells/sg13g2_slgcp_1.sv"
  fi
  echo "-f $design"
  echo "${XCHECK_BENCH:-tests/xcheck/xcheck_tb.sv}"
} > "$list"

for file in $(grep -v '^[-+]' "$list"); do
  [ -f "$file" ] || { echo "xcheck: FAIL, $file not found"; exit 1; }
done

# run the testbench
options="--top xcheck_tb --seed $seed --timescale 1ns/1ps --threads 4 --build-threads 4"
if [ $netlist -eq 1 ]; then
  options="$options -nospecify"
fi
echo "xcheck: running $name, seed $seed, log in $log"
status=0
poppy sim -f "$list" $options > "$log" 2>&1 || status=$?
grep 'xcheck: ' "$log" || true

# judge the run by its exit code and its last line
if [ $status -ne 0 ] || ! grep -q '^xcheck: PASS$' "$log"; then
  echo "xcheck: $name FAILED (exit $status), see $log"
  exit 1
fi
echo "xcheck: $name passed"
