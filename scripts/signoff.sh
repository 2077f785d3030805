#!/bin/sh
# Whole sign-off of the metal-only change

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

# Build the base and hold it to the digests recorded when release 1.5
# signed it off at both grades. The base's own checks are in
# scripts/signoff_base.sh (make signoff-base).
step layout make --no-print-directory final-def
step base-digests make --no-print-directory check-base

# take the sign-off's extraction of the base, which the ECO's own timing
# keeps for every net that the patch leaves alone
step base-parasitics make --no-print-directory handoff-spef

# Build revision 4 on the base with metal and vias only
step eco-layout make --no-print-directory eco-final-def
step eco-masks make --no-print-directory eco-mask-diff
step eco-spares make --no-print-directory eco-spare-report
step eco-timing make --no-print-directory eco-timing
step eco-views make --no-print-directory eco-views VIEW_GRADE=117
step eco-views-135 make --no-print-directory eco-views VIEW_GRADE=135

# Sign it off at each grade, one run at a time
eco_out=build/signoff/kippen_pcd_eco
eco_out_135=build/signoff/kippen_pcd_eco_135
signoff_run eco-signoff-run signoff/kippen_pcd_eco.toml "$eco_out"
signoff_run eco-signoff-run-135 signoff/kippen_pcd_eco_135.toml "$eco_out_135"

# Run the project's own checks on the ECO'd layout
step eco-clock-tree make --no-print-directory eco-clock-report
step eco-capture make --no-print-directory check-capture CAPTURE_RUN=$eco_out_135
step eco-capture-negative make --no-print-directory check-capture-negative CAPTURE_RUN=$eco_out_135
step eco-current-density make --no-print-directory check-em SIGNOFF_DIR=$eco_out_135 VIEWS_DIR=$PWD/build/views_eco_135
step eco-views-match make --no-print-directory eco-check-views VIEW_GRADE=117
step eco-views-match-135 make --no-print-directory eco-check-views VIEW_GRADE=135
step eco-views-router make --no-print-directory eco-check-views-router VIEW_GRADE=117
step eco-views-router-135 make --no-print-directory eco-check-views-router VIEW_GRADE=135
step eco-pins make --no-print-directory eco-check-pins
step eco-equivalence make --no-print-directory eco-equivalence
step eco-tests make --no-print-directory eco-tests

if [ -n "$failures" ]; then
  echo "signoff: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
