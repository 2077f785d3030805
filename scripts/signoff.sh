#!/bin/sh
# Whole sign-off of the layout from the sources

cd "$(dirname "$0")/.."
mkdir -p build/signoff/logs
logs=build/signoff/logs
passed=0
failed=0
failures=""

# run one named step, logging to build/signoff/logs/NAME.log
step() {
  name=$1
  shift
  echo "signoff: $name: $*"
  start=$(date +%s)
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "signoff: $name FAILED in $(( $(date +%s) - start )) s; last lines of $logs/$name.log:"
    tail -n 20 "$logs/$name.log"
  fi
}

# run the sign-off command on one configuration; its last line is the verdict
signoff_run() {
  name=$1
  config=$2
  out=$3
  step "$name" signoff run "$config" --out "$out" -j 8
  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A)|^SIGNOFF|figures:' "$logs/$name.log"
  if ! tail -n 1 "$logs/$name.log" | grep -q '^SIGNOFF PASS'; then
    echo "signoff: $config did not give SIGNOFF PASS"
    case " $failures " in *" $name "*) ;; *) failed=$((failed + 1)); passed=$((passed - 1)); failures="$failures $name";; esac
  fi
}

# build the layout and the views of both grades; the views' parasitics come
# from a run of the sign-off's extraction alone, in build/signoff/parasitics
step layout make --no-print-directory final-def
step views make --no-print-directory views VIEW_GRADE=117
step views-135 make --no-print-directory views VIEW_GRADE=135

# sign it off at each grade, one run at a time
out=build/signoff/kippen_pcd
out_135=build/signoff/kippen_pcd_135
signoff_run signoff-run signoff/kippen_pcd.toml "$out"
signoff_run signoff-run-135 signoff/kippen_pcd_135.toml "$out_135"

# run the project's own checks
step clock-tree make --no-print-directory clock-report
step spare-report make --no-print-directory spare-report
step placed-gate make --no-print-directory check-placed
step layout-check make --no-print-directory check-layout
step scan-shift make --no-print-directory scan-shift
step scan-shift-negative make --no-print-directory scan-shift-negative
step scan-chains-negative make --no-print-directory scan-shift-negative-chains
step handoff-sdc-negative make --no-print-directory check-handoff-sdc-negative
step handoff-spef make --no-print-directory compare-handoff-spef HANDOFF_SIGNOFF_DIR=$out
step handoff-spef-negative make --no-print-directory check-handoff-spef-negative
step reset-check make --no-print-directory reset-check-netlists
step views-match make --no-print-directory check-views VIEW_GRADE=117
step views-match-135 make --no-print-directory check-views VIEW_GRADE=135
step views-router make --no-print-directory check-views-router VIEW_GRADE=117
step views-router-135 make --no-print-directory check-views-router VIEW_GRADE=135
step views-negative make --no-print-directory check-views-negative
step views-negative-entry make --no-print-directory check-views-negative-entry
step views-negative-reset make --no-print-directory check-views-negative-reset
step current-density make --no-print-directory check-em SIGNOFF_DIR=$out_135
step equivalence make --no-print-directory equivalence
step pins make --no-print-directory check-pins
step pins-negative make --no-print-directory check-pins-negative
step late-window-netlists make --no-print-directory netlist-tests
step capture make --no-print-directory check-capture CAPTURE_RUN=$out_135
step capture-negative make --no-print-directory check-capture-negative CAPTURE_RUN=$out_135
step reset-assert make --no-print-directory check-reset-assert RESET_RUN=$out_135
step reset-assert-negative make --no-print-directory check-reset-assert-negative RESET_RUN=$out_135

if [ -n "$failures" ]; then
  echo "signoff: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
