#!/bin/sh
# Setup paths by class, from a sign-off run's layout and slow extraction
#
# usage: scripts/path_classes.sh SIGNOFF_RUN_DIR PERIOD_NS REPORT [SLACK_NS]
set -eu
run=${1:?sign-off run folder}
period=${2:?clk period in ns}
report=${3:?report file}
slack=${4:-0.5}
script=$run/timing/func/slow_1p08V_125C/sta.tcl
test -s "$script" || { echo "path_classes: no slow timing script in $run"; exit 1; }

# take the sign-off's own Liberty list, database and extraction
libs=$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' "$script" | tr -d '"')
odb=$(sed -n 's/^set ::so::odb "\(.*\)"$/\1/p' "$script")
spef=$(sed -n 's/^set ::so::spef "\(.*\)"$/\1/p' "$script")
test -n "$libs" && test -s "$odb" && test -s "$spef" || { echo "path_classes: libraries, database or SPEF not found in $script"; exit 1; }

root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$(dirname "$report")"
LIB_FILES="$libs" ODB_FILE=$odb SPEF_FILE=$spef SDC_FILE=$root/constraints/kippen_pcd.sdc SIGNOFF_MODE=func \
CLK_PERIOD_NS=$period CLASS_SLACK_NS=$slack REPORT_FILE=$report \
  openroad -no_init -exit "$root/flow/path_classes.tcl" > "$report.log" 2>&1 \
  || { tail -20 "$report.log"; exit 1; }
grep '^path_classes' "$report.log"
sed -n '1,16p' "$report"
