#!/bin/sh
# Continuous-integration run

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

# run one named step, logging to build/ci/NAME.log
step() {
  name=$1
  shift
  echo "ci: $name: $*"
  start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s; last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
  fi
}

# start the source-only sign-off checks beside the flow, with the bench at
# both grades
echo "ci: function checks start in the background"
rm -f build/ci/function.rc build/ci/function-135.rc
( make --no-print-directory function SIGNOFF_CORES=4 > build/ci/function.log 2>&1; echo $? > build/ci/function.rc
  make --no-print-directory function-135 SIGNOFF_CORES=4 > build/ci/function-135.log 2>&1
  echo $? > build/ci/function-135.rc ) &
function_job=$!

step model make --no-print-directory model
step unit make --no-print-directory unit
step reset-check sh tools/xcheck.sh rtl/files.f 1
step chain sh tests/chain/run_chain.sh
step chain-four-state sh tools/chain_sim.sh

# The Doppler tie case runs here only, since the sign-off bench is full.
step doppler-ties sh tools/bench_sim.sh saturation:doppler_ties

# Each power clock gate must open exactly in the cycles that its registers
# load, and the check must fail with the gates forced open.
step gates sh power/check_gates.sh
step gates-negative sh power/check_gates.sh --negative

# Late windows must pass. Each mutant script first runs its tests on an
# unmutated copy, which is the only place in CI where the bench's late_kept
# and late_dropped runs are made. The second holds the mutants of the drop,
# the discard, the strobe order and the edge resets.
step late-window sh tests/late_window/run.sh --strict --no-revision2
step mutants-late-window sh tests/late_window/mutants.sh
step mutants-revision5 sh tests/late_window/mutants_revision5.sh

step place make --no-print-directory place-def
step placed-gate make --no-print-directory placed-gate
step layout-check make --no-print-directory layout-check
step equivalence make --no-print-directory equivalence
step early make --no-print-directory early
step early-135 make --no-print-directory early CONFIG=signoff/kippen_pcd_135.toml EARLY_OUT=build/signoff/early_135
step design-135 make --no-print-directory check-design-135

# collect the function checks
wait $function_job
for name in function function-135; do
  if [ "$(cat build/ci/$name.rc 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED; last lines of build/ci/$name.log:"
    tail -n 30 build/ci/$name.log
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A)|^SIGNOFF|figures:' build/ci/$name.log || true
done

if [ -n "$failures" ]; then
  echo "ci: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
