#!/bin/sh
# Workload activity for the power estimate
set -e
cd "$(dirname "$0")/.."
project=$(pwd)

# The argument names another checkout to run, such as a release. It must
# hold rtl/, tb/ and tests/cases.
sources=$(cd "${1:-$project}" && pwd)
build=${ACTIVITY_BUILD:-build/power/activity}
mkdir -p "$build"
build=$(cd "$build" && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Check the inputs
for file in "$sources/rtl/files.f" "$sources/tb/kippen_pcd_tb.sv" "$sources/tb/cells/sg13g2_slgcp_1.sv" \
            "$sources/tests/cases/workload/samples.hex" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -s "$file" ]; then
    echo "activity: $file is missing"
    exit 1
  fi
done

# List the sources as the sign-off's bench run has them, with the dump top
rtl=$(sed -e 's,//.*,,' -e 's,#.*,,' "$sources/rtl/files.f" | awk -v root="$sources" 'NF { print root "/" $1 }')
{
  echo "$rtl"
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v; do
    echo "$sram/$model"
  done
  echo "$sources/tb/cells/sg13g2_slgcp_1.sv"
  echo "$sources/tb/kippen_pcd_tb.sv"
  echo "$project/power/activity_top.sv"
} > "$build/files.f"

# Build with three jobs and a single-threaded model. SAIF needs
# --trace-underscore, or signals whose names start with '_' are left out.
# Parameters are left out because each package would open a second top
# scope, which OpenROAD's SAIF reader refuses.
echo "activity: building the workload bench from $sources in $build"
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
       --x-initial unique --x-assign unique -j 3 --threads 1 \
       --trace-saif --trace-underscore --no-trace-params \
       --top-module kp_activity_top -Mdir "$build/obj" -o activity \
       -I"$sources/tb" -I"$sources/rtl" -f "$build/files.f" > "$build/build.log" 2>&1; then
  echo "activity: build FAILED, see $build/build.log"
  exit 1
fi
echo "activity: built in $(($(date +%s) - start)) s"

# Run the workload from the source root, where the bench finds its cases,
# at the period that make passes in CLK_PERIOD_NS (the layout's 7.40 ns),
# else at the specification's 8.51 ns
period=${CLK_PERIOD_NS:-8.51}
echo "activity: running +test=workload +period_ns=$period"
start=$(date +%s)
rm -f "$build/workload.saif"
status=0
(cd "$sources" && "$build/obj/activity" +verilator+seed+1 +test=workload +period_ns=$period \
   +activity_file="$build/workload.saif") > "$build/workload.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$build/workload.log"; then
  echo "activity: workload run FAILED (exit $status), see $build/workload.log"
  exit 1
fi
if ! grep -q "^(DURATION [1-9]" "$build/workload.saif" 2>/dev/null; then
  echo "activity: $build/workload.saif is missing or has no duration"
  exit 1
fi
echo "activity: workload passed in $(($(date +%s) - start)) s"
echo "activity: wrote $build/workload.saif (scope kp_activity_top/bench/dut)"
