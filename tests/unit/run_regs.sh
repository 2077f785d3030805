#!/bin/sh
# Run the register-port and wrapper unit testbenches in Verilator.
set -e
cd "$(dirname "$0")/../.."
build=build/regs
mkdir -p "$build"
status=0

for bench in regs:tb_regs cfg_port:tb_cfg_port sram_wrappers:tb_sram_wrappers; do
  list=${bench%%:*}
  top=${bench##*:}
  echo "unit: building $top"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    -f tests/unit/$list.f --top "$top" -Mdir "$build/v_$list" -j 4 > "$build/$top.build.log" 2>&1
  echo "unit: running $top"
  if ! "$build/v_$list/V$top" > "$build/$top.log" 2>&1 || ! grep -q ": PASS" "$build/$top.log"; then
    echo "unit: $top FAILED, see $build/$top.log"
    status=1
  else
    echo "unit: $top passed"
  fi
done

exit $status
