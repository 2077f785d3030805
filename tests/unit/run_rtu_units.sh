#!/bin/sh
# Transform unit and replica multiplier tests
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/rtu}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"

# write the vectors
echo "vectors into $build/vectors"
python3 tests/unit/rtu_vectors.py "$build/vectors"

# build and run the transform unit test
echo "building kp_rtu_tb"
verilator --binary --timing --timescale 1ns/1ps --top-module kp_rtu_tb \
  --Mdir "$build/sim_rtu" -j 4 -o kp_rtu_tb \
  rtl/kp_twiddle_rom.sv rtl/kp_cmul.sv rtl/kp_rtu.sv \
  tests/unit/kp_work_ram_model.sv tests/unit/kp_rtu_tb.sv > "$build/sim_rtu.log"
"$build/sim_rtu/kp_rtu_tb" +vectors="$build/vectors"

# build and run the replica multiplier test on the kit's SRAM model
echo "building kp_replica_mult_tb"
verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal --top-module kp_replica_mult_tb \
  --Mdir "$build/sim_replica" -j 4 -o kp_replica_mult_tb \
  rtl/kp_cmul.sv rtl/kp_sram_1p_256x48.sv rtl/kp_replica_mult.sv \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  tests/unit/kp_work_ram_model.sv tests/unit/kp_replica_mult_tb.sv > "$build/sim_replica.log"
"$build/sim_replica/kp_replica_mult_tb" +vectors="$build/vectors"
