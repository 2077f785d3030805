#!/bin/sh
# SRAM capture registers on a sign-off run's routed layout, at slow
#
# usage: scripts/check_capture.sh SIGNOFF_RUN_DIR REPORT [--negative]
set -eu
run=${1:?sign-off run folder}
report=${2:?report file}
negative=0
[ "${3:-}" = "--negative" ] && negative=1
script=$run/timing/func/slow_1p08V_125C/sta.tcl
test -s "$script" || { echo "check_capture: no slow timing script in $run"; exit 1; }

# take the sign-off's own Liberty list, database and extraction
libs=$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' "$script" | tr -d '"')
odb=$(sed -n 's/^set ::so::odb "\(.*\)"$/\1/p' "$script")
spef=$(sed -n 's/^set ::so::spef "\(.*\)"$/\1/p' "$script")
period=$(sed -n 's/.*"CLK_PERIOD_NS" "\([0-9.]*\)".*/\1/p' "$script" | head -n 1)
test -n "$libs" && test -s "$odb" && test -s "$spef" && test -n "$period" \
  || { echo "check_capture: libraries, database, SPEF or period not found in $script"; exit 1; }

root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$(dirname "$report")"
echo "check_capture: $run at clk $period ns"
status=0
LIB_FILES="$libs" ODB_FILE=$odb SPEF_FILE=$spef SDC_FILE=$root/constraints/kippen_pcd.sdc \
CLK_PERIOD_NS=$period CAPTURE_NEGATIVE=$negative REPORT_FILE=$report \
  openroad -no_init -exit "$root/flow/check_capture.tcl" > "$report.log" 2>&1 || status=$?
grep -v '^#   ' "$report" 2>/dev/null || { tail -20 "$report.log"; echo "check_capture: no report"; exit 1; }
grep '^#   ' "$report" | head -10 || true
if [ $negative -eq 1 ]; then
  if [ $status -ne 0 ] && grep -q 'um away' "$report"; then
    echo "check_capture: the moved register was found, as it must be"
    exit 0
  fi
  echo "check_capture: FAIL, the moved register was not found"
  exit 1
fi
exit $status
