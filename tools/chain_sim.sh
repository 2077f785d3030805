#!/bin/sh
# Chained-copy testbench in Poppy
set -e
cd "$(dirname "$0")/.."
build=${CHAIN_BUILD:-build/chain}/four_state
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

# Write copy 2's expected reports for each reset from the reference model,
# and a wrong rejoin for a run that must fail.
echo "chain: expected reports of copy 2 from the reference model, log in $build/expect.log"
if ! { python3 tests/chain/reset_reports.py workload compute "$build/compute.hex" &&
       python3 tests/chain/reset_reports.py workload compute "$build/compute_strobe_lost.hex" --strobe-lost &&
       python3 tests/chain/reset_reports.py workload port "$build/port.hex" &&
       python3 tests/chain/reset_reports.py workload compute "$build/compute_wrong_rejoin.hex" --wrong-rejoin &&
       python3 tests/chain/reset_reports.py workload realign "$build/realign.hex" &&
       python3 tests/chain/reset_reports.py workload realign "$build/realign_late.hex" --late; } \
     > "$build/expect.log" 2>&1; then
  echo "chain: model FAILED, see $build/expect.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run the list. A run that must fail counts as passed only when it ends in
# BENCH FAIL with a non-zero exit and shows every error named for it.
passed=0
failed=0
while IFS='|' read -r name plusargs expectation expect errors; do
  name=$(echo $name)
  case "$name" in
    ''|'#'*) continue ;;
  esac
  expect=$(echo $expect)
  expectation=$(echo $expectation)
  extra=""
  if [ -n "$expectation" ]; then
    extra="+expect=$build/$expectation.hex"
  fi
  log=$build/$name.log
  echo "chain: $name in the four-state simulator, seed $seed, expected to $expect"
  status=0
  poppy sim -f "$build/files.f" --top kippen_pcd_chain_tb --seed "$seed" --threads 1 -nospecify \
    $plusargs $extra +period_ns=8.51 < /dev/null > "$log" 2>&1 || status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
      echo "chain: $name passed"
      passed=$((passed + 1))
    else
      echo "chain: $name FAILED (exit $status, ${verdict:-no verdict}), see $log"
      failed=$((failed + 1))
    fi
  else
    missing=$(echo "$errors" | tr ';' '\n' | while read -r message; do
      if [ -n "$message" ] && ! grep "ERROR: " "$log" | grep -qF -- "$message"; then
        echo "$message"
      fi
    done)
    if [ $status -ne 0 ] && [ "$verdict" = "BENCH FAIL" ] && [ -z "$missing" ]; then
      echo "chain: $name failed as it must: $(grep -m 1 'ERROR: ' "$log")"
      passed=$((passed + 1))
    else
      echo "chain: $name was not caught (exit $status, ${verdict:-no verdict}, missing: ${missing:-none}), see $log"
      failed=$((failed + 1))
    fi
  fi
done < tests/chain/runs.txt
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
