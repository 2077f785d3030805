#!/bin/sh
# Chained-copy testbench in Verilator
set -e
cd "$(dirname "$0")/../.."
build=build/chain/verilator
mkdir -p "$build"
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# build
echo "chain: building kippen_pcd_chain_tb, log in $build/build.log"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb \
    --top-module kippen_pcd_chain_tb -Mdir "$build/obj" -j 4 \
    tests/chain/kippen_pcd_chain_tb.sv $(cat rtl/files.f) \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" tb/cells/sg13g2_slgcp_1.sv > "$build/build.log" 2>&1; then
  echo "chain: build FAILED, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Leads 4 and 8 are the ends of the permitted range and must pass. Leads 3
# and 9 break the rule, so one copy frames another sample and the run must
# fail on copies that report apart.
passed=0
failed=0
for run in 4:pass 8:pass 3:fail 9:fail; do
  lead=${run%%:*}
  expect=${run##*:}
  log=$build/lead$lead.log
  echo "chain: lead $lead in Verilator, expected to $expect"
  status=0
  "$build/obj/Vkippen_pcd_chain_tb" +lead=$lead +period_ns=8.51 > "$log" 2>&1 || status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
      echo "chain: lead $lead passed"
      passed=$((passed + 1))
    else
      echo "chain: lead $lead FAILED (exit $status, ${verdict:-no verdict}), see $log"
      failed=$((failed + 1))
    fi
  else
    if [ $status -ne 0 ] && [ "$verdict" = "BENCH FAIL" ] && grep -q "ERROR: copies report apart" "$log"; then
      echo "chain: lead $lead failed as it must: $(grep -m 1 'ERROR: copies report apart' "$log")"
      passed=$((passed + 1))
    else
      echo "chain: lead $lead was not caught (exit $status, ${verdict:-no verdict}), see $log"
      failed=$((failed + 1))
    fi
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
