#!/bin/sh
# Run the register-port, wrapper, sequencer and smoke unit testbenches in Poppy.
set -e
cd "$(dirname "$0")/.."
build=build/regs
mkdir -p "$build"
seed=${1:-1}
status=0

for bench in regs:tb_regs cfg_port:tb_cfg_port sram_wrappers:tb_sram_wrappers sequencer:sequencer_tb smoke:smoke_tb; do
  list=${bench%%:*}
  top=${bench##*:}
  echo "unit: running $top, seed $seed"
  if ! poppy sim -f tests/unit/$list.f --top "$top" --seed "$seed" > "$build/$top.poppy.log" 2>&1 \
     || ! grep -q ": PASS" "$build/$top.poppy.log"; then
    echo "unit: $top FAILED, see $build/$top.poppy.log"
    status=1
  else
    echo "unit: $top passed"
  fi
done

exit $status
