#!/bin/sh
# Chained-copy testbench in Verilator
set -e
cd "$(dirname "$0")/../.."
build=${CHAIN_BUILD:-build/chain}/verilator
mkdir -p "$build"
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# CHAIN_RUNS names the runs to make (all by default). CHAIN_DESIGN lists
# other design files in place of the RTL, with CHAIN_BUILD_FLAGS and
# CHAIN_RUN_FLAGS for the simulator, and CHAIN_JOBS sets the build jobs.
runs=${CHAIN_RUNS:-}
design=$(cat rtl/files.f)
if [ -n "${CHAIN_DESIGN:-}" ]; then
  design=$(cat "$CHAIN_DESIGN") || { echo "chain: design list $CHAIN_DESIGN not found"; echo "0 passed, 1 failed"; exit 1; }
fi

# Build with larger C++ functions than the default. Verilator 5.046 splits
# the bench's long initial block and loses a fork's join in the second part.
echo "chain: building kippen_pcd_chain_tb, log in $build/build.log"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb --output-split-cfuncs 100000 ${CHAIN_BUILD_FLAGS:-} \
    --top-module kippen_pcd_chain_tb -Mdir "$build/obj" -j "${CHAIN_JOBS:-4}" \
    tests/chain/kippen_pcd_chain_tb.sv $design \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" tb/cells/sg13g2_slgcp_1.sv > "$build/build.log" 2>&1; then
  echo "chain: build FAILED, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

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
  if [ -n "$runs" ] && ! echo " $runs " | grep -qF " $name "; then
    continue
  fi
  expect=$(echo $expect)
  expectation=$(echo $expectation)
  extra=""
  if [ -n "$expectation" ]; then
    extra="+expect=$build/$expectation.hex"
  fi
  log=$build/$name.log
  echo "chain: $name in Verilator, expected to $expect"
  status=0
  start=$(date +%s)
  "$build/obj/Vkippen_pcd_chain_tb" $plusargs $extra +period_ns=8.51 ${CHAIN_RUN_FLAGS:-} < /dev/null > "$log" 2>&1 || status=$?
  echo "chain: $name took $(($(date +%s) - start)) s"
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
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
if [ $((passed + failed)) -eq 0 ]; then
  echo "chain: no run of runs.txt is named in CHAIN_RUNS ($runs)"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
