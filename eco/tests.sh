#!/bin/sh
# Tests of the CPI count change
#
# Set NETLIST to a netlist of kippen_pcd to run the re-alignment on it too,
# and NETLIST_EXPECT=fail for a netlist of release 1.1.
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
build=$root/${ECO_TESTS_BUILD:-build/eco/tests}
netlist=${NETLIST:-}
netlist_expect=${NETLIST_EXPECT:-pass}
passed=0
failed=0
mkdir -p "$build"

tally() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# A run that must fail passes here only when it ends in BENCH FAIL and shows
# the count write missing.
failed_on_count() {
  grep -q '^BENCH FAIL$' "$1" &&
    grep 'ERROR: ' "$1" | grep -q 'after COUNT 2 was written' &&
    grep 'ERROR: ' "$1" | grep -q 'after the re-alignment'
}

# frozen RTL with the test patch alone
frozen=$build/frozen
echo "eco-tests: release 1.1 RTL with the test patch in $frozen"
rm -rf "$frozen"
mkdir -p "$frozen"
cp -r rtl tb tests model design.json "$frozen"/
if ! patch -s -p1 -d "$frozen" < eco/bench.patch; then
  echo "eco-tests: FAIL, eco/bench.patch does not apply to the frozen sources"
  tally fail
else
  echo "eco-tests: realign on release 1.1, expected to end in BENCH FAIL"
  CHAIN_RUNS=realign CHAIN_BUILD=$frozen/chain sh "$frozen/tests/chain/run_chain.sh" > "$build/frozen.log" 2>&1
  log=$frozen/chain/verilator/realign.log
  if [ -f "$log" ] && failed_on_count "$log"; then
    echo "eco-tests: realign failed on release 1.1 as it must:"
    grep 'ERROR: ' "$log" | grep -m 3 'COUNT\|re-alignment' | sed 's/^/  /'
    tally pass
  else
    echo "eco-tests: FAIL, realign on release 1.1 did not fail on the count, see $build/frozen.log and $log"
    tally fail
  fi
fi

# patched copy, every chained run
patched=$build/patched
echo "eco-tests: patched copy in $patched"
if ! ECO_SOURCE=$patched sh eco/source.sh > "$build/source.log" 2>&1; then
  echo "eco-tests: FAIL, the patches do not apply, see $build/source.log"
  tally fail
else
  echo "eco-tests: reference model tests"
  if (cd "$patched" && python3 model/test_model.py) > "$build/model.log" 2>&1; then
    echo "eco-tests: $(tail -n 1 "$build/model.log") in the model tests"
    tally pass
  else
    echo "eco-tests: FAIL, model tests, see $build/model.log"
    tally fail
  fi

  echo "eco-tests: chained runs on the patched RTL"
  if CHAIN_BUILD=$patched/chain sh "$patched/tests/chain/run_chain.sh" > "$build/patched.log" 2>&1; then
    echo "eco-tests: chained runs: $(tail -n 1 "$build/patched.log")"
    tally pass
  else
    echo "eco-tests: FAIL, chained runs: $(tail -n 1 "$build/patched.log"), see $build/patched.log"
    grep 'FAILED\|not caught' "$build/patched.log" | sed 's/^/  /'
    tally fail
  fi

  # netlist in four copies
  if [ -n "$netlist" ]; then
    echo "eco-tests: realign on $netlist, expected to $netlist_expect"
    start=$(date +%s)
    sh tools/eco_chain_sim.sh "$patched" "$netlist" "$build/netlist" realign > "$build/netlist.log" 2>&1
    status=$?
    log=$build/netlist/verilator/realign.log
    echo "eco-tests: netlist run took $(($(date +%s) - start)) s"
    if [ "$netlist_expect" = fail ] && [ -f "$log" ] && failed_on_count "$log"; then
      echo "eco-tests: realign failed on the netlist as it must"
      tally pass
    elif [ "$netlist_expect" = pass ] && [ $status -eq 0 ]; then
      echo "eco-tests: realign passed on the netlist"
      tally pass
    else
      echo "eco-tests: FAIL, realign on the netlist (exit $status), see $build/netlist.log"
      tally fail
    fi
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
