#!/bin/sh
# Chained-copy runs on a netlist in Verilator
set -e

if [ $# -lt 3 ]; then
  echo "usage: $0 COPY NETLIST.v BUILD [RUN ...]   (COPY from eco/source.sh, runs from its tests/chain/runs.txt)"
  exit 2
fi
copy=$(realpath -e "$1") || { echo "eco_chain_sim: FAIL, copy $1 not found"; echo "0 passed, 1 failed"; exit 1; }
netlist=$(realpath -e "$2") || { echo "eco_chain_sim: FAIL, netlist $2 not found"; echo "0 passed, 1 failed"; exit 1; }
mkdir -p "$3"
build=$(realpath "$3")
shift 3
runs=${*:-realign}
[ -n "$PDK_ROOT" ] || { echo "eco_chain_sim: FAIL, PDK_ROOT is not set"; echo "0 passed, 1 failed"; exit 1; }
command -v yosys > /dev/null || { echo "eco_chain_sim: FAIL, yosys not found"; echo "0 passed, 1 failed"; exit 1; }
[ -f "$copy/tests/chain/run_chain.sh" ] || { echo "eco_chain_sim: FAIL, $copy has no chained-copy runner"; echo "0 passed, 1 failed"; exit 1; }

# Write cell models from the kit's Liberty. The kit's Verilog models drive
# their internal nets from timing checks, which Verilator drops. The clock
# gate has no function in the Liberty and comes from tb/cells.
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
cells=$build/cells.v
echo "eco_chain_sim: cell models from $liberty"
TMPDIR=/tmp yosys -q -l "$build/cells.log" \
  -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $cells" > /dev/null 2>&1 \
  || { echo "eco_chain_sim: FAIL, no cell models, see $build/cells.log"; echo "0 passed, 1 failed"; exit 1; }
printf '%s\n%s\n' "$netlist" "$cells" > "$build/design.f"

# Start every flip-flop and memory from random values, and leave the
# sample-loader probe out, which a netlist does not have.
echo "eco_chain_sim: $netlist in four copies, runs: $runs"
CHAIN_DESIGN=$build/design.f \
CHAIN_BUILD=$build \
CHAIN_RUNS=$runs \
CHAIN_BUILD_FLAGS="-DNETLIST --x-initial unique --x-assign unique" \
CHAIN_RUN_FLAGS="+verilator+rand+reset+2" \
  sh "$copy/tests/chain/run_chain.sh"
