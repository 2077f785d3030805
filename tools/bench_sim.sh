#!/bin/sh
# Top-level testbench in Poppy
set -e
cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench_sim}
mkdir -p "$build"
seed=${SEED:-1}

# A run given as TEST:CASE plays that case folder with that test.
runs=${*:-workload chirp barker pair saturation cfar_edges jitter pri8000 regs resets framing port_reset replica_busy saturation:doppler_ties}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# write the file list
{
  echo "+incdir+tb"
  echo "tb/kippen_pcd_tb.sv"
  cat rtl/files.f
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v; do
    echo "$sram/$model"
  done
  echo "tb/cells/sg13g2_slgcp_1.sv"
} > "$build/files.f"

status=0
for run in $runs; do
  test=${run%%:*}
  plusargs="+test=$test"
  if [ "$test" != "$run" ]; then
    plusargs="$plusargs +case=${run#*:}"
  fi
  echo "bench: $run in the four-state simulator, seed $seed"
  log=$build/$(echo "$run" | tr : _).log
  if poppy sim -f "$build/files.f" --top kippen_pcd_tb --seed "$seed" --threads 1 $plusargs +period_ns=8.51 > "$log" 2>&1 \
     && grep -q "^BENCH PASS$" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    echo "bench: $run passed"
  else
    echo "bench: $run FAILED, see $log"
    status=1
  fi
done
exit $status
