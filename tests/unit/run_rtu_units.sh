#!/bin/sh
# Transform unit and replica multiply tests
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/rtu}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"

# write the vectors
echo "vectors into $build/vectors"
python3 tests/unit/rtu_vectors.py "$build/vectors"

# build and run the transform test on both kinds of unit
for replica in 0 1; do
  echo "building kp_rtu_tb with REPLICA = $replica"
  verilator --binary --timing --timescale 1ns/1ps --top-module kp_rtu_tb -GREPLICA=$replica \
    --Mdir "$build/sim_rtu$replica" -j 4 -o kp_rtu_tb \
    rtl/kp_clock_gate.sv tb/cells/sg13g2_slgcp_1.sv rtl/kp_twiddle_rom.sv rtl/kp_cmul.sv rtl/kp_rtu.sv \
    tests/unit/kp_work_ram_model.sv tests/unit/kp_rtu_tb.sv > "$build/sim_rtu$replica.log"
  "$build/sim_rtu$replica/kp_rtu_tb" +vectors="$build/vectors"
done

# build and run the replica multiply test on the kit's SRAM model
echo "building kp_replica_ram_tb"
verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal --top-module kp_replica_ram_tb \
  --Mdir "$build/sim_replica" -j 4 -o kp_replica_ram_tb \
  rtl/kp_clock_gate.sv tb/cells/sg13g2_slgcp_1.sv rtl/kp_twiddle_rom.sv rtl/kp_cmul.sv rtl/kp_rtu.sv rtl/kp_sram_1p_256x48.sv rtl/kp_replica_ram.sv \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  tests/unit/kp_work_ram_model.sv tests/unit/kp_replica_ram_tb.sv > "$build/sim_replica.log"
"$build/sim_replica/kp_replica_ram_tb" +vectors="$build/vectors"
