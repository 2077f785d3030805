#!/bin/sh
# Whole sign-off from the sources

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

# build the layout and the views; the views' parasitics come from a run of
# the sign-off's extraction alone, in build/signoff/parasitics
step layout make --no-print-directory final-def
step views make --no-print-directory views

# run the sign-off command, whose last line is its verdict
step signoff-run signoff run signoff/kippen_pcd.toml --out "$out" -j 8
grep -E '^(PASS|FAIL|ERROR|OPEN|N/A)|^SIGNOFF|figures:' "$logs/signoff-run.log"
if ! tail -n 1 "$logs/signoff-run.log" | grep -q '^SIGNOFF PASS'; then
  echo "signoff: the sign-off command did not give SIGNOFF PASS"
  case " $failures " in *" signoff-run "*) ;; *) failed=$((failed + 1)); passed=$((passed - 1)); failures="$failures signoff-run";; esac
fi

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
step views-match make --no-print-directory check-views
step views-router make --no-print-directory check-views-router
step views-negative make --no-print-directory check-views-negative
step views-negative-entry make --no-print-directory check-views-negative-entry
step current-density make --no-print-directory check-em SIGNOFF_DIR=$out
step equivalence make --no-print-directory equivalence
step pins make --no-print-directory check-pins
step pins-negative make --no-print-directory check-pins-negative

# The base as laid out must equal the one recorded at its sign-off, which
# the metal-only change of revision 3 starts from
step base-digests make --no-print-directory check-base

# Build revision 3 on that base with metal and vias only, and sign it off
# with its own configuration
eco_out=build/signoff/kippen_pcd_eco
step eco-layout make --no-print-directory eco-final-def
step eco-masks make --no-print-directory eco-mask-diff
step eco-timing make --no-print-directory eco-timing
step eco-views make --no-print-directory eco-views
step eco-signoff-run signoff run signoff/kippen_pcd_eco.toml --out "$eco_out" -j 8
grep -E '^(PASS|FAIL|ERROR|OPEN|N/A)|^SIGNOFF|figures:' "$logs/eco-signoff-run.log"
if ! tail -n 1 "$logs/eco-signoff-run.log" | grep -q '^SIGNOFF PASS'; then
  echo "signoff: the sign-off command did not give SIGNOFF PASS on the metal-only change"
  case " $failures " in *" eco-signoff-run "*) ;; *) failed=$((failed + 1)); passed=$((passed - 1)); failures="$failures eco-signoff-run";; esac
fi
step eco-clock-tree make --no-print-directory eco-clock-report
step eco-views-match make --no-print-directory eco-check-views
step eco-equivalence make --no-print-directory eco-equivalence
step eco-tests make --no-print-directory eco-tests

if [ -n "$failures" ]; then
  echo "signoff: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
