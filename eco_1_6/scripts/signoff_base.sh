#!/bin/sh
# Whole sign-off of the base layout from the sources

cd "$(dirname "$0")/.."
mkdir -p build/signoff/logs
logs=build/signoff/logs
out=build/signoff/kippen_pcd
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

# build the layout and the views of both grades; the views' parasitics come
# from a run of the sign-off's extraction alone, in build/signoff/parasitics
step layout make --no-print-directory final-def
step views make --no-print-directory views VIEW_GRADE=117
step views-135 make --no-print-directory views VIEW_GRADE=135

# run the sign-off command at each grade, one run at a time; its last line
# is the verdict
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
signoff_run signoff-run signoff/kippen_pcd.toml "$out"
out_135=build/signoff/kippen_pcd_135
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
step views-negative make --no-print-directory check-views-negative
step views-negative-entry make --no-print-directory check-views-negative-entry
step current-density make --no-print-directory check-em SIGNOFF_DIR=$out_135
step equivalence make --no-print-directory equivalence
step pins make --no-print-directory check-pins
step pins-negative make --no-print-directory check-pins-negative
step late-window-netlists make --no-print-directory netlist-tests
step late-window-revision2 sh tests/late_window/run.sh --strict --runs same_ports
step capture make --no-print-directory check-capture CAPTURE_RUN=$out_135
step capture-negative make --no-print-directory check-capture-negative CAPTURE_RUN=$out_135

# The base as laid out must equal the one recorded at its sign-off, which
# a metal-only change starts from
step base-digests make --no-print-directory check-base

if [ -n "$failures" ]; then
  echo "signoff: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
