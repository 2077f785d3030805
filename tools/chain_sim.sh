#!/bin/sh
# Chained-copy testbench in Poppy
set -e
cd "$(dirname "$0")/.."
build=build/chain/four_state
mkdir -p "$build"
seed=${SEED:-1}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# write the file list
{
  echo "+incdir+tb"
  echo "tests/chain/kippen_pcd_chain_tb.sv"
  cat rtl/files.f
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v; do
    echo "$sram/$model"
  done
  echo "tb/cells/sg13g2_slgcp_1.sv"
} > "$build/files.f"

# Leads 4 and 8 are the ends of the permitted range and must pass. Leads 3
# and 9 break the rule, so one copy frames another sample and the run must
# fail on copies that report apart.
passed=0
failed=0
for run in 4:pass 8:pass 3:fail 9:fail; do
  lead=${run%%:*}
  expect=${run##*:}
  log=$build/lead$lead.log
  echo "chain: lead $lead in the four-state simulator, seed $seed, expected to $expect"
  status=0
  poppy sim -f "$build/files.f" --top kippen_pcd_chain_tb --seed "$seed" --threads 1 -nospecify \
    +lead=$lead +period_ns=8.51 > "$log" 2>&1 || status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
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
