#!/bin/sh
# Late-window sweep on netlists

set -u
cd "$(dirname "$0")/../.."
results=build/flow/results/ihp-sg13g2/kippen_pcd/base
synthesized=${1:-$results/1_2_yosys.v}
routed=${2:-$results/6_final.v}
logs=build/late_window/netlists
mkdir -p "$logs"
passed=0
failed=0
failures=""

# Hold one netlist to the rule of revision 4, which leaves no known miss
sweep() {
  kind=$1
  netlist=$2
  log=$logs/$kind.log
  echo "netlists: $kind netlist $netlist, log in $log"
  start=$(date +%s)
  if sh tests/late_window/run.sh --netlist "$netlist" --strict > "$log" 2>&1; then
    passed=$((passed + 1))
    verdict=passed
  else
    failed=$((failed + 1))
    failures="$failures $kind"
    verdict=FAILED
  fi
  grep -E '^late_window: [a-z0-9_ ]+ (passed|FAILED)|not found' "$log" | sed 's/^late_window: /netlists: /'
  misses=$(sed -n 's/^late_window: \([0-9]*\) known misses$/\1/p' "$log")
  echo "netlists: $kind $verdict in $(($(date +%s) - start)) s: $(tail -n 1 "$log"), ${misses:-0} known misses"
}

sweep synthesized "$synthesized"
sweep routed "$routed"

if [ -n "$failures" ]; then
  echo "netlists: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
