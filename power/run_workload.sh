#!/bin/sh
# Workload run with the power monitor
set -e
cd "$(dirname "$0")/.."
build=${POWER_BUILD:-build/power}
jobs=${JOBS:-2}
rtl=${POWER_RTL:-rtl}
mkdir -p "$build"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Build the bench as the sign-off's activity run does (seed 1, unknowns
# started at random values), with the monitor bound into the block. The
# monitor is kept out of tb/ and rtl/ so that neither changes. POWER_RTL
# names a copy of rtl/ to build instead.
echo "power: building the workload bench from $rtl in $build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -j "$jobs" \
  --top-module kippen_pcd_tb -Mdir "$build/obj" -o bench -Itb -I"$rtl" \
  $(sed "s|^rtl/|$rtl/|" rtl/files.f) \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  tb/cells/sg13g2_slgcp_1.sv \
  power/kp_power_monitor.sv power/kp_gate_counter.sv power/kp_gate_monitor.sv \
  power/kp_power_bind.sv \
  tb/kippen_pcd_tb.sv > "$build/build.log" 2>&1 || { echo "power: build FAILED, see $build/build.log"; exit 1; }

# run the workload
# POWER_ARGS adds plusargs, such as an error limit that lets a failing run
# still reach its final counts.
echo "power: running +test=workload"
"$build/obj/bench" +verilator+seed+1 +test=workload +period_ns=${CLK_PERIOD_NS:-8.51} ${POWER_ARGS:-} > "$build/workload.log" 2>&1 || true
if ! grep -q "^BENCH PASS" "$build/workload.log" || ! grep -q "^POWER cycles" "$build/workload.log"; then
  echo "power: workload run FAILED, see $build/workload.log"
  exit 1
fi
grep "^POWER" "$build/workload.log"
echo "power: counts in $build/workload.log"
