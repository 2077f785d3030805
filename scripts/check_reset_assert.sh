#!/bin/sh
# Compute-reset assertion into the replica RAM, on a sign-off run's layout
#
# usage: scripts/check_reset_assert.sh SIGNOFF_RUN_DIR REPORT_DIR [--negative]
set -eu
run=${1:?sign-off run folder}
reports=${2:?report folder}
negative=0
[ "${3:-}" = "--negative" ] && negative=1
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$reports"
status=0
corners=0

# time each corner in a session of its own, with the sign-off's own
# Liberty list, database and extraction
for script in "$run"/timing/func/*/sta.tcl; do
  test -s "$script" || continue
  corner=$(basename "$(dirname "$script")")
  libs=$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' "$script" | tr -d '"')
  odb=$(sed -n 's/^set ::so::odb "\(.*\)"$/\1/p' "$script")
  spef=$(sed -n 's/^set ::so::spef "\(.*\)"$/\1/p' "$script")
  period=$(sed -n 's/.*"CLK_PERIOD_NS" "\([0-9.]*\)".*/\1/p' "$script" | head -n 1)
  if [ -z "$libs" ] || [ ! -s "$odb" ] || [ ! -s "$spef" ] || [ -z "$period" ]; then
    echo "check_reset_assert: libraries, database, SPEF or period not found in $script"
    exit 1
  fi
  report=$reports/$corner.rpt
  echo "check_reset_assert: $corner at clk $period ns"
  rc=0
  LIB_FILES="$libs" ODB_FILE=$odb SPEF_FILE=$spef SDC_FILE=$root/constraints/kippen_pcd.sdc \
  CLK_PERIOD_NS=$period CORNER=$corner RESET_NEGATIVE=$negative REPORT_FILE=$report \
    openroad -no_init -exit "$root/flow/reset_assert.tcl" > "$report.log" 2>&1 || rc=$?
  if [ ! -s "$report" ] || [ "$(grep -c '^\(PASS\|FAIL\)' "$report")" -ne 2 ]; then
    tail -n 20 "$report.log"
    echo "check_reset_assert: $corner gave no complete report"
    exit 1
  fi
  cat "$report"
  [ $rc -ne 0 ] && status=1
  corners=$((corners + 1))
done

if [ $corners -lt 2 ]; then
  echo "check_reset_assert: FAIL, $corners corners found in $run/timing/func"
  exit 1
fi
if [ $negative -eq 1 ]; then
  if [ $status -ne 0 ] && grep -q '^FAIL asynchronous' "$reports"/*.rpt; then
    echo "check_reset_assert: the asynchronous assertion was found, as it must be"
    exit 0
  fi
  echo "check_reset_assert: FAIL, the asynchronous assertion was not found"
  exit 1
fi
[ $status -eq 0 ] && echo "check_reset_assert: passed at $corners corners" || echo "check_reset_assert: FAIL"
exit $status
