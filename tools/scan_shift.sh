#!/bin/sh
# Scan shift simulation in Poppy
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
flow_results=$root/build/flow/results/ihp-sg13g2/kippen_pcd/base

# read the options
netlist=$flow_results/6_final.v
chains=$root/build/views/kippen_pcd.chains
stitch_log=
name=
build=
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --stitch-log) stitch_log=$2; shift 2 ;;
    --name) name=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE.v] [--chains FILE] [--stitch-log FILE] [--name NAME] [--build DIR] [--seed N]"; exit 2 ;;
  esac
done
netlist=$(realpath -e "$netlist") || { echo "scan: FAIL, netlist $netlist not found"; exit 1; }
chains=$(realpath -e "$chains") || { echo "scan: FAIL, chain description $chains not found"; exit 1; }
if [ -n "$stitch_log" ]; then
  stitch_log=$(realpath -e "$stitch_log") || { echo "scan: FAIL, stitch log $stitch_log not found"; exit 1; }
fi
name=${name:-$(basename "$netlist" .v)}

cd "$root"
command -v poppy > /dev/null || { echo "scan: FAIL, poppy not found"; exit 1; }
[ -n "$PDK_ROOT" ] || { echo "scan: FAIL, PDK_ROOT is not set"; exit 1; }
build=${build:-build/scan/$name}
list=$build/sim.f
log=$build/sim.log
mkdir -p "$build"
rm -f "$log" "$build/scan_chains.svh"

# turn the chain description into the testbench's probes
echo "scan: chains from $chains"
python3 tests/scan/scan_chains_svh.py "$chains" "$build/scan_chains.svh" || exit 1
lengths=$(awk '$1 == "chain" { printf "%s %s\n", $2, $7 }' "$chains")
total=$(echo "$lengths" | awk '{ sum += $2 } END { print sum + 0 }')
longest=$(echo "$lengths" | awk '$2 > most { most = $2 } END { print most + 0 }')

# compare with the lengths that the stitch step reported, the last run's
# if the log holds several
if [ -n "$stitch_log" ]; then
  stitched=$(sed -n 's/^scan_stitch: chain \([0-9]*\) on [a-z_]* *\([0-9]*\) flip-flops.*/\1 \2/p' "$stitch_log" \
    | awk '{ length_of[$1] = $2 } END { for (chain in length_of) print chain, length_of[chain] }' | sort -n)
  if [ "$stitched" != "$(echo "$lengths" | sort -n)" ]; then
    echo "scan: FAIL, the description's lengths differ from $stitch_log"
    echo "$stitched" | tr '\n' ',' ; echo " stitched"
    echo "$lengths" | sort -n | tr '\n' ','; echo " described"
    exit 1
  fi
  echo "scan: the lengths agree with $stitch_log"
fi

# compare with the scan flip-flops of the netlist
# Spare flip-flops (spare_*) stay off the chains by design, used or not.
spares=$(grep -c '^ *sg13g2_sdf[a-z0-9_]* \\\{0,1\}spare_' "$netlist" || true)
flops=$(grep '^ *sg13g2_sdf[a-z0-9_]* ' "$netlist" | grep -c -v '^ *sg13g2_sdf[a-z0-9_]* \\\{0,1\}spare_' || true)
if [ "$flops" -ne "$total" ]; then
  echo "scan: FAIL, $netlist holds $flops scan flip-flops besides $spares spares, the description $total"
  exit 1
fi
echo "scan: $netlist holds $flops scan flip-flops besides $spares spares off the chains"

# list the models around the netlist
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
  echo "-DFUNCTIONAL"
  echo "+incdir+$build"
  for model in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
               RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$sram/$model.v"
  done
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$netlist"
  echo "tests/scan/scan_shift_tb.sv"
} > "$list"
for file in $(grep -v '^[-+]' "$list"); do
  [ -f "$file" ] || { echo "scan: FAIL, $file not found"; exit 1; }
done

# shift a pattern 256 bits longer than the longest chain
# The kit's models run without specify blocks, because their internal nets
# are otherwise driven only by the timing checks.
pattern_length=$((longest + 256))
echo "scan: running $name, seed $seed, log in $log"
start=$(date +%s)
status=0
timeout 900 poppy sim -f "$list" --top scan_shift_tb --seed "$seed" --timescale 1ns/1ps \
  --threads 4 --build-threads 4 -nospecify \
  +seed=$seed +pattern_length=$pattern_length > "$log" 2>&1 || status=$?
grep '^scan: ' "$log" || true
echo "scan: simulation took $(($(date +%s) - start)) s"

# judge the run by its exit code, a line for every chain and the last line
count=$(echo "$lengths" | grep -c .)
passed=$(grep -c '^scan: chain [0-9]* on .* PASS$' "$log" || true)
if [ $status -ne 0 ] || [ "$passed" -ne "$count" ] || ! grep -q '^scan: PASS$' "$log"; then
  echo "scan: $name FAILED (exit $status, $passed of $count chains passed), see $log"
  exit 1
fi
echo "scan: $name passed"
