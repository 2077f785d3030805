#!/bin/sh
# Register, port, wrapper, sequencer, smoke and replica reset unit tests
#
# Usage: run_regs.sh [BUILD_DIR]
# Builds each testbench with Verilator into BUILD_DIR (build/regs by
# default) and runs it. Exits 1 if any fails.
set -e
cd "$(dirname "$0")/../.."
build=${1:-build/regs}
mkdir -p "$build"
status=0

for bench in regs:tb_regs cfg_port:tb_cfg_port sram_wrappers:tb_sram_wrappers \
             sequencer:sequencer_tb smoke:smoke_tb replica_reset:tb_replica_reset; do
  list=${bench%%:*}
  top=${bench##*:}
  echo "unit: building $top"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
       -f tests/unit/$list.f --top "$top" -Mdir "$build/v_$list" -j 4 > "$build/$top.build.log" 2>&1; then
    echo "unit: $top does not build, see $build/$top.build.log"
    status=1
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
