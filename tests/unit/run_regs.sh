#!/bin/sh
# Register, port, wrapper, sequencer, smoke, replica reset and power-up unit tests
#
# Usage: run_regs.sh [BUILD_DIR]
# Builds each testbench with Verilator into BUILD_DIR (build/regs by
# default) and runs it. The power-up bench runs from POWER_UP_SEEDS random
# start states (64 by default). Exits 1 if any fails.
set -e
cd "$(dirname "$0")/../.."
build=${1:-build/regs}
mkdir -p "$build"
status=0

for bench in regs:tb_regs cfg_port:tb_cfg_port sram_wrappers:tb_sram_wrappers \
             sequencer:sequencer_tb smoke:smoke_tb replica_reset:tb_replica_reset power_up:tb_power_up; do
  list=${bench%%:*}
  top=${bench##*:}
  echo "unit: building $top"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
       -f tests/unit/$list.f --top "$top" -Mdir "$build/v_$list" -j 4 > "$build/$top.build.log" 2>&1; then
    echo "unit: $top does not build, see $build/$top.build.log"
    status=1
    continue
  fi

  # Start the power-up bench from every seed's random state, once with only
  # register traffic and once with a window right after the release.
  if [ "$top" = tb_power_up ]; then
    failed=0
    : > "$build/$top.log"
    for seed in $(seq 1 "${POWER_UP_SEEDS:-64}"); do
      for run in port window; do
        echo "power-up: seed $seed, $run run" >> "$build/$top.log"
        if ! timeout 60 "$build/v_$list/V$top" +verilator+rand+reset+2 "+verilator+seed+$seed" "+$run" \
             > "$build/$top.run.log" 2>&1 || ! grep -q "^power-up: PASS" "$build/$top.run.log"; then
          failed=$((failed + 1))
          echo "unit: $top FAILED from seed $seed ($run run)"
          grep -E "ERROR|Error|FAIL" "$build/$top.run.log" | head -n 5 || true
        fi
        cat "$build/$top.run.log" >> "$build/$top.log"
      done
    done
    if [ $failed -ne 0 ]; then
      echo "unit: $top FAILED in $failed runs, see $build/$top.log"
      status=1
    else
      echo "unit: $top passed from ${POWER_UP_SEEDS:-64} seeds"
    fi
    continue
  fi

  # The smoke bench needs its two-state start at ones to see the reset edge.
  options=""
  if [ "$top" = smoke_tb ]; then
    options="+verilator+rand+reset+1"
  fi
  echo "unit: running $top"
  if ! timeout 600 "$build/v_$list/V$top" $options > "$build/$top.log" 2>&1 || ! grep -q ": PASS" "$build/$top.log"; then
    echo "unit: $top FAILED, see $build/$top.log"
    grep -E "ERROR|Error|FAIL" "$build/$top.log" | head -n 10 || true
    status=1
  else
    echo "unit: $top passed"
  fi
done

exit $status
