#!/bin/sh
# Clock gate check on the workload run
cd "$(dirname "$0")/.."
mode=${1:-normal}
jobs=${JOBS:-3}

case "$mode" in
  normal)
    build=build/power/gates
    echo "gates: workload run with the gate monitor in $build"
    mkdir -p "$build"
    rm -f "$build/workload.log"
    run=0
    POWER_BUILD=$build JOBS=$jobs sh power/run_workload.sh > "$build/run.log" 2>&1 || run=1
    if [ "$run" -ne 0 ]; then
      cat "$build/run.log"
    fi
    python3 power/check_gates.py "$build/workload.log" || exit 1
    exit $run
    ;;
  --negative)
    ;;
  *)
    echo "usage: sh power/check_gates.sh [--negative]"
    exit 2
    ;;
esac

# copy the RTL with every new register clock gate forced open
build=build/power/gates_forced
rtl=$build/rtl
rm -rf "$rtl"
mkdir -p "$rtl"
cp rtl/*.sv rtl/files.f "$rtl/"
forced=0
for file in kp_sram_1p_512x64 kp_sram_2p_256x32 kp_rtu kp_cmul kp_cfg_port kp_sample_loader; do
  sed -i "s/^\( *\.en *\)(.*)/\1(1'b1)/" "$rtl/$file.sv"
  forced=$((forced + $(diff "rtl/$file.sv" "$rtl/$file.sv" | grep -c "^>")))
done

# Fifteen instances are forced, which elaborate to the 34 gates. A count
# that differs means the RTL moved and the copy no longer forces them all.
echo "gates: forced $forced clock gate instances open in $rtl"
if [ "$forced" -ne 15 ]; then
  echo "FAIL negative: forced $forced gate instances, expected 15"
  exit 1
fi

# run the workload on the copy
# The butterfly's holding registers lose their data with their gates open,
# so the testbench fails. Its error limit is raised so that the run still
# ends with the gate counts.
echo "gates: workload run on the forced copy in $build"
rm -f "$build/workload.log"
POWER_BUILD=$build POWER_RTL=$rtl POWER_ARGS=+verilator+error+limit+1000 JOBS=$jobs \
  sh power/run_workload.sh > "$build/run.log" 2>&1 || {
  echo "gates: the workload run on the forced copy reports a failure, see $build/run.log"
}
grep "^BENCH" "$build/workload.log" || true

# the checker must fail and name every gate
python3 power/check_gates.py "$build/workload.log" > "$build/check.log"
status=$?
cat "$build/check.log"
expected=$(python3 power/check_gates.py --list | wc -l)
named=$(sed -n 's/^FAIL gate \([^ :]*\):.*/\1/p' "$build/check.log" | sort -u | wc -l)
echo "gates: checker exit $status, $named of $expected gates named"
if [ "$status" -eq 1 ] && [ "$named" -eq "$expected" ]; then
  echo "PASS negative: the check fails on the forced copy and names all $expected gates"
  exit 0
fi
echo "FAIL negative: the check must fail on the forced copy and name all $expected gates"
exit 1
