#!/bin/sh
# One-unit build refusal
#
# Usage: run_one_unit.sh [ROOT]
# Copies the RTL of ROOT (this checkout by default) twice into
# build/one_unit, with RANGE_UNITS set to 1 and to 2, and elaborates each
# copy in the linter and in the synthesis front end. With one unit both must
# stop with the message that names design review R26, and with two units
# both must pass. Exits 1 otherwise.
set -u
cd "$(dirname "$0")/../.."
project=$(pwd)
root=$(cd "${1:-.}" && pwd) || { echo "one-unit: FAIL, no folder ${1:-.}"; exit 1; }
build=${ONE_UNIT_BUILD:-build/one_unit}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
failed=0

for tool in verilator yosys; do
  command -v $tool > /dev/null || { echo "one-unit: FAIL, $tool not found"; exit 1; }
done
[ -f "$root/rtl/files.f" ] || { echo "one-unit: FAIL, $root/rtl/files.f not found"; exit 1; }

# judge one step by its exit code and its log
judge() {
  step=$1
  units=$2
  status=$3
  log=$4
  if [ "$units" -eq 1 ]; then
    if [ "$status" -ne 0 ] && grep -q "design review R26" "$log"; then
      echo "one-unit: $step refuses RANGE_UNITS = 1: $(grep -m 1 -o 'kp_sequencer: .*R26[^"]*' "$log")"
    else
      echo "one-unit: $step with RANGE_UNITS = 1 FAILED to stop with the R26 message (exit $status), see $log"
      failed=1
    fi
  elif [ "$status" -eq 0 ]; then
    echo "one-unit: $step passes RANGE_UNITS = $units"
  else
    echo "one-unit: $step with RANGE_UNITS = $units FAILED (exit $status), see $log"
    tail -n 5 "$log"
    failed=1
  fi
}

for units in 1 2; do
  copy=$build/units$units
  echo "one-unit: copying $root/rtl into $copy with RANGE_UNITS = $units"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$root"/rtl/*.sv "$copy/"

  # set the number of range units
  sed -i "s/parameter int RANGE_UNITS = [0-9]*;/parameter int RANGE_UNITS = $units;/" "$copy/kp_pkg.sv"
  if ! grep -q "parameter int RANGE_UNITS = $units;" "$copy/kp_pkg.sv"; then
    echo "one-unit: FAIL, no RANGE_UNITS parameter in $root/rtl/kp_pkg.sv"
    failed=1
    continue
  fi

  # list the design and the kit's macro models
  files=$(sed -e 's,//.*,,' -e 's,#.*,,' "$root/rtl/files.f" | awk -v copy="$copy" 'NF { sub(/^rtl\//, ""); print copy "/" $1 }')
  models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
          $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
          $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $project/tb/cells/sg13g2_slgcp_1.sv"

  # The kit's dual-port model truncates a 40-bit constant. That warning is
  # waived for its file alone, so every other warning still stops the lint.
  printf '`verilator_config\nlint_off -rule WIDTHTRUNC -file "*/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"\n' \
    > "$copy/kit.vlt"

  # lint the whole design
  echo "one-unit: linting with RANGE_UNITS = $units"
  status=0
  verilator --lint-only --timing -DFUNCTIONAL --top-module kippen_pcd "$copy/kit.vlt" $files $models \
    > "$copy/lint.log" 2>&1 || status=$?
  judge lint "$units" $status "$copy/lint.log"

  # elaborate in the synthesis front end
  echo "one-unit: elaborating in the synthesis front end with RANGE_UNITS = $units"
  status=0
  TMPDIR=/tmp yosys -p "read_slang -DFUNCTIONAL $(echo $files $models) --top kippen_pcd" \
    > "$copy/slang.log" 2>&1 || status=$?
  judge "synthesis front end" "$units" $status "$copy/slang.log"
done

if [ $failed -ne 0 ]; then
  echo "one-unit: FAIL"
  exit 1
fi
echo "one-unit: PASS"
