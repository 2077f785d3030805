#!/bin/sh
# Late windows and dropped CPIs, in Verilator

set -u
here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../.."
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

usage() {
  echo "usage: $0 [--rtl ROOT | --netlist FILE] [--strict | --revision 2|3|4] [--all] [--early-drops]"
  echo "       [--base ROOT] [--no-revision2] [--runs 'NAME ...'] [--seeds 'N ...']"
}

root=.
netlist=""
revision=2
all=0
only=""
compare=1
base=""
seeds="1 2 3"
early=""
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) root=${2:?}; shift 2 ;;
    --netlist) netlist=${2:?}; shift 2 ;;
    --strict) revision=5; shift ;;
    --revision) revision=${2:?}; shift 2 ;;
    --all) all=1; shift ;;
    --early-drops) early=+early_drops; shift ;;
    --base) base=${2:?}; shift 2 ;;
    --runs) only=${2:?}; shift 2 ;;
    --no-revision2) compare=0; shift ;;
    --seeds) seeds=${2:?}; shift 2 ;;
    *) usage; exit 2 ;;
  esac
done

# Revision 2 (0x4B500002, release 1.3) has no drop rule, so the bench's
# rule only tells its known misses. Revision 3 (0x4B500003, releases 1.4
# and 1.5) drops a complete CPI's late last window and flags a CPI that an
# early tbi_cpi drops. Revision 4 (0x4B500004, release 1.6) drops every
# window that would start 65 or more cycles late. Revision 5 (0x4B500005,
# release 1.7) takes a strobe in the cycle of a window's last sample after
# that window.
defines=""
case $revision in
  2) ident=4b500002; strict=0; rule=+revision=3; defines="-DNO_DROP" ;;
  3) ident=4b500003; strict=1; rule=+revision=3; early=+early_drops ;;
  4) ident=4b500004; strict=1; rule=+revision=4; early=+early_drops ;;
  5) ident=4b500005; strict=1; rule=+revision=4; early=+early_drops ;;
  *) usage; exit 2 ;;
esac

# name the build after what it simulates
if [ -n "$netlist" ]; then
  target=$netlist
else
  target=$root/rtl
fi
label=$(echo "$target" | sed -e 's,^\./,,' -e 's,[^A-Za-z0-9],_,g')
build=build/late_window/$label
mkdir -p "$build"
echo "late_window: $target, revision $revision expected, build and logs in $build"

# list the design, with cell models from the kit's Liberty for a netlist
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v tb/cells/sg13g2_slgcp_1.sv"
if [ -n "$netlist" ]; then
  if [ ! -s "$netlist" ]; then
    echo "late_window: netlist $netlist not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "late_window: cell models from $liberty"
  if ! yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $build/cells.v" \
      > "$build/cells.log" 2>&1; then
    echo "late_window: cell models FAILED, see $build/cells.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  design="$netlist $build/cells.v"
  defines="$defines -DNETLIST --x-initial unique --x-assign unique"
else
  if [ ! -s "$root/rtl/files.f" ]; then
    echo "late_window: $root/rtl/files.f not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
  design=$(sed -e 's,//.*,,' -e 's,#.*,,' "$root/rtl/files.f" | awk -v root="$root" 'NF { print root "/" $1 }')
fi

# build with assertions on, two jobs and one model thread
build_bench() {
  echo "late_window: building $2, log in $2.log"
  mkdir -p "$(dirname "$2")"
  start=$(date +%s)
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 --threads 1 $3 \
      --top-module late_window_tb -Mdir "$2" -o sim tests/late_window/late_window_tb.sv $1 $models \
      > "$2.log" 2>&1; then
    echo "late_window: build FAILED, see $2.log"
    return 1
  fi
  echo "late_window: built in $(($(date +%s) - start)) s"
}
if ! build_bench "$design" "$build/obj" "$defines"; then
  echo "0 passed, 1 failed"
  exit 1
fi

# A netlist starts from random register values, the RTL from zeros.
start_values=""
if [ -n "$netlist" ]; then
  start_values=+verilator+rand+reset+2
fi

# read one key of the bench's result line
field() {
  sed -n "s/^late_window: result .*[ ]$1=\([-0-9a-f]*\).*/\1/p" "$2" | tail -n 1
}

passed=0
failed=0
missed=0

# Run one case of the bench and classify it. A failed run counts as a known
# miss on revision 2 when the rule drops a CPI in it, which revision 2
# cannot do (design review, R24), or, before revision 4, when it is marked
# as one of the runs whose next CPI inherits lateness from an incomplete CPI
# and fails only in that next CPI's outcome (design review, R31).
run() {
  name=$1
  class=$2
  shift 2
  log=$build/$name.log
  echo "late_window: $name: $*"
  status=0
  start=$(date +%s)
  "$build/obj/sim" +run="$name" +ident=$ident $rule $early "$@" +report_file="$build/$name.reports" \
    +verilator+seed+1 $start_values +verilator+error+limit+1000000 < /dev/null > "$log" 2>&1 || status=$?
  took=$(($(date +%s) - start))
  bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  asserts=$(grep -c 'Assertion failed' "$log")
  bank_asserts=$(grep 'Assertion failed' "$log" | grep -c 'kp_sram_1p_512x64')
  collisions=$(field collisions "$log")
  drops=$(field expected_drops "$log")
  verdict=fail
  reason=""
  bench_fail=0

  if [ -z "$bench" ] || [ -z "$collisions" ]; then
    reason="no verdict or no result line"
  elif [ $status -ne 0 ]; then
    reason="simulator exit $status"
  elif [ -z "$netlist" ] && [ "$bank_asserts" -ne "$collisions" ]; then
    reason="the bench counts $collisions collisions and the wrappers' assertion $bank_asserts"
  elif [ "$asserts" -ne "$bank_asserts" ]; then
    reason="$((asserts - bank_asserts)) other assertions failed"
  elif [ "$bench" = "BENCH PASS" ]; then
    verdict=pass
  else
    reason=${bench#BENCH FAIL: }
    bench_fail=1
  fi

  grep -E '^late_window: (CPI [0-9]+|collisions)' "$log"
  sed -n 's/^late_window: result /late_window: '"$name"': /p' "$log"
  if [ -z "$netlist" ]; then
    echo "late_window: $name: wrapper assertion failures $bank_asserts, bench collisions $collisions, in $took s"
  else
    echo "late_window: $name: bench collisions $collisions at the macro pins (no wrapper assertion in a netlist), in $took s"
  fi

  if [ "$verdict" = pass ]; then
    echo "late_window: $name passed"
    passed=$((passed + 1))
  elif [ $bench_fail -eq 1 ] && [ "$class" = carry ] && [ $revision -lt 4 ] && [ $all -eq 0 ] && [ "$collisions" -eq 0 ] \
       && [ "$(field report_mismatches "$log")" = 0 ] \
       && [ "$(grep 'ERROR' "$log" | grep -vc 'is inside the operating condition but')" -eq 0 ]; then
    echo "late_window: $name FAILED: $reason, known miss (design review R31, lateness carried from an incomplete CPI)"
    missed=$((missed + 1))
  elif [ $strict -eq 0 ] && [ $bench_fail -eq 1 ] && [ "${drops:-0}" -gt 0 ]; then
    echo "late_window: $name FAILED: $reason, known miss (design review R24, CPIs that the rule drops: $drops)"
    missed=$((missed + 1))
  else
    echo "late_window: $name FAILED: $reason, see $log"
    failed=$((failed + 1))
  fi
}

selected() {
  [ -z "$only" ] || echo " $only " | grep -qF " $1 "
}

# The runs, by name, class, plusargs and the plusargs of revisions 2 and 3
# and of revision 4, where the two rules differ. A run marked "-" is not
# made for that revision. The late window sits in CPI 1, so that
# DROPPED_CPI reads 1 and not its reset value, and CPI 2 is the next CPI.
while IFS='|' read -r name class plusargs earlier latest; do
  case "$name" in
    ''|'#'*) continue ;;
  esac
  extra=$earlier
  [ $revision -ge 4 ] && extra=$latest
  if [ "$extra" = "-" ] || ! selected "$name"; then
    continue
  fi

  # hold back a run placed by the sequencer's cycle, which a netlist hides
  if [ -n "$netlist" ] && echo " $plusargs " | grep -qF ' +same_cycle '; then
    echo "late_window: $name is not made on a netlist, which cannot show the sequencer's cycle"
    continue
  fi
  run "$name" "$class" $plusargs $extra
done <<'RUNS'
control|pass|+cpis=3||
keep64|pass|+cpis=3 +gaps=31:2316 +late_pulse=31 +expect_late=64||
drop65|r24|+cpis=3 +gaps=31:2315 +late_pulse=31 +expect_late=65||
gap2200|r24|+cpis=3 +gaps=31:2200 +late_pulse=31 +expect_late=180||
gap2048|r24|+cpis=3 +gaps=31:2048 +late_pulse=31 +expect_late=332||
first_late|pass|+cpis=3 +gaps=16:2048 +late_pulse=16 +expect_late=332||+outcomes=kdk +overruns=none
several_keep|pass|+cpis=3 +gaps=29-31:2359 +late_pulse=31 +expect_late=63||
several_drop|r24|+cpis=3 +gaps=29-31:2330|+late_pulse=31 +expect_late=150|+late_pulse=30 +expect_late=100 +outcomes=kdk
overrun|pass|+cpis=3 +gaps=28-31:2200|+late_pulse=29 +expect_late=360|+late_pulse=28 +expect_late=180 +outcomes=kdk +overruns=none
all_shortest|pass|+cpis=3 +gaps=17-31:2048|+late_pulse=29 +expect_late=664|+late_pulse=17 +expect_late=332 +outcomes=kdk +overruns=18
carry_drop|carry|+cpis=4 +gaps=18-21:2048,29-31:2330,32-47:2380|+late_pulse=31 +expect_late=342|+late_pulse=18 +expect_late=332 +outcomes=kdkk +overruns=19
carry_overrun|carry|+cpis=4 +gaps=19-31:2048|+late_pulse=31 +expect_late=664|+late_pulse=19 +expect_late=332 +outcomes=kdkk +overruns=20
reset_before_drop|r24|+cpis=4 +gaps=31:2200,47:2200,48:12000 +late_pulse=47 +reset=compute +reset_cpi=2 +reset_point=before||
reset_after_drop|r24|+cpis=3 +gaps=31:2200,32:12000 +late_pulse=31 +reset=compute +reset_cpi=1 +reset_point=after||
port_reset_drop|r24|+cpis=3 +gaps=31:2200 +late_pulse=31 +reset=port +reset_cpi=1 +reset_point=after||
early_keep64|pass|+cpis=3 +gaps=20:2316 +late_pulse=20 +expect_late=64|-|+outcomes=kkk +overruns=none
early_drop65|pass|+cpis=3 +gaps=20:2315 +late_pulse=20 +expect_late=65|-|+outcomes=kdk +overruns=none
early_drop|pass|+cpis=3 +gaps=20:2200 +late_pulse=20 +expect_late=180|-|+outcomes=kdk +overruns=none
early_drop_15th|pass|+cpis=3 +gaps=30:2300,31:2048 +late_pulse=30 +expect_late=80|-|+outcomes=kdk +overruns=none
overrun_first|pass|+cpis=4 +gaps=29:2316,30:2380,31:2048,32:2300 +late_pulse=31 +expect_late=396|-|+outcomes=kdik +overruns=32
next_strobe340|pass|+cpis=3 +gaps=29:2316,30:2380,31:2048,32:2384 +late_pulse=31 +expect_late=396|-|+outcomes=kdk +overruns=none
overrun_last|pass|+cpis=3 +gaps=29:2316,30:2300,31:2048 +late_pulse=30 +expect_late=144|-|+outcomes=kdk +overruns=31
overrun_back_to_back|pass|+cpis=5 +gaps=29:2316,30:2380,31:2048,32:2300,45:2316,46:2380,47:2048,48:2300 +late_pulse=47 +expect_late=396|-|+outcomes=kdiik +overruns=32,48
overrun_then_late|pass|+cpis=5 +gaps=29:2316,30:2380,31:2048,32:2300,63:2200 +late_pulse=63 +expect_late=180|-|+outcomes=kdidk +overruns=32
cpi_during_drop|pass|+cpis=4 +gaps=13:2316,14:2380,15:2048,16:2300,29:2336,30:2380,31:2048,32:2194 +late_pulse=31 +expect_late=376 +read_at=31:165|-|+outcomes=diik +overruns=16,32
cpi_before_drop|pass|+cpis=4 +gaps=13:2316,14:2380,15:2048,16:2300,29:2336,30:2380,31:2048,32:2394 +late_pulse=31 +expect_late=376|-|+outcomes=dikk +overruns=16
cpi_at_drop|pass|+cpis=4 +gaps=13:2316,14:2380,15:2048,16:2300,29:2336,30:2380,31:2048,32:2451 +late_pulse=31 +expect_late=376|-|+outcomes=ddkk +overruns=16
cpi_in_drop_cycle|pass|+cpis=4 +gaps=13:2316,14:2380,15:2048,16:2300,29:2336,30:2380,31:2048,32:2450 +late_pulse=31 +expect_late=376 +same_cycle|-|+outcomes=ddkk +overruns=16
reset_during_drop|pass|+cpis=3 +gaps=20:2200 +late_pulse=20 +reset=compute +reset_cpi=1 +reset_point=drop|-|+outcomes=klk +overruns=none
port_reset_during_drop|pass|+cpis=3 +gaps=20:2200 +late_pulse=20 +reset=port +reset_cpi=1 +reset_point=drop|-|+outcomes=kdk +overruns=none
leftover|pass|+cpis=3 +gaps=29:2500,30:2048,31:2200 +late_pulse=30 +expect_late=332|-|+outcomes=kdk +overruns=none
leftover_bound|pass|+cpis=3 +gaps=29:2700,30:2048,31:2048,32:2380 +late_pulse=30 +expect_late=332|-|+outcomes=kdk +overruns=none
lead_after_late|pass|+cpis=3 +gaps=28:2500,29:2380,30:2316,31:2048,32:2384,33-47:2380 +leads=33-35:48 +late_pulse=31 +expect_late=396|-|+outcomes=kdk +overruns=none
lead_overrun|pass|+cpis=4 +gaps=28:2500,29:2380,30:2316,31:2048,32:2384,33-47:2380 +leads=33:339 +late_pulse=31 +expect_late=396|-|+outcomes=kdik +overruns=33
cpi_at_last|pass|+cpis=3 +gaps=16:2380,32:2380 +leads=16:340,32:340 +at_last=2|-|+outcomes=kkk +overruns=none
pulse_at_last|pass|+cpis=3 +gaps=5:2400,20:2400 +leads=5:360,20:360 +at_last=2|-|+outcomes=kkk +overruns=none
early_cpi_at_last|pass|+cpis=3 +omit=21-31 +gaps=32:2380 +leads=32:340 +at_last=1|-|+outcomes=kik +overruns=none
extra_at_last|pass|+cpis=3 +extra=15:1,31:0 +at_last=1|-|+outcomes=kkk +overruns=none
reserved_at_last|pass|+cpis=4 +reserved=2 +gaps=32:2380 +leads=32:340 +at_last=1|-|+outcomes=kkrk +overruns=none
discard_cpi_at_last|pass|+cpis=3 +gaps=29:2500,30:2048,31:2200,32:2380 +leads=32:340 +late_pulse=30 +expect_late=332 +at_last=1|-|+outcomes=kdk +overruns=none
late_cpi_at_last|pass|+cpis=3 +gaps=31:2300,32:2380 +leads=32:340 +late_pulse=31 +expect_late=80 +at_last=1|-|
ignored_in_window|pass|+cpis=3 +extra=18:-2042,19:-2040,20:-1 +gaps=22:2400 +leads=22:360 +at_last=1|-|+outcomes=kkk +overruns=none
RUNS

# random window spacing, several windows of a CPI short at once
for seed in $seeds; do
  if selected "stress$seed" || selected stress; then
    run "stress$seed" stress +case=workload +cpis=12 +stress +seed=$seed
  fi
done

# Where every window completes at least 2,380 cycles after the one before,
# a revision must equal the one before it at every port in every cycle,
# IDENT and the read data of write acknowledges aside. With --strict the RTL
# is therefore also run against the revision before, and the port traces
# are compared. Each revision before is taken from rtl/ of a commit that
# holds it, or of --base ROOT: revision 2 from d98a501 (release 1.4),
# revision 3 from 408ccb4 (release 1.5) and revision 4 from 50f36cd. CI
# leaves this comparison to make signoff (--no-revision2).
if [ $strict -eq 1 ] && [ -z "$netlist" ] && selected same_ports && [ $compare -eq 0 ]; then
  echo "late_window: the port comparison with revision $((revision - 1)) is not run here (--no-revision2)"
elif [ $strict -eq 1 ] && [ -z "$netlist" ] && selected same_ports; then
  previous=build/late_window/revision$((revision - 1))
  frozen=$previous/obj/sim
  case $revision in
    3) commit=d98a501; previous_args="+ident=4b500002 +revision=3" ;;
    4) commit=408ccb4; previous_args="+ident=4b500003 +revision=3 +early_drops" ;;
    5) commit=50f36cd; previous_args="+ident=4b500004 +revision=4 +early_drops" ;;
  esac
  if [ -n "$base" ]; then
    previous_root=$(cd "$base" && pwd)
    echo "late_window: revision $((revision - 1)) from $previous_root/rtl"
  else
    previous_root=$previous
    if [ "$(cat $previous/commit 2>/dev/null)" != "$commit" ] || [ ! -s $previous/rtl/files.f ]; then
      echo "late_window: revision $((revision - 1)) RTL from commit $commit into $previous"
      rm -rf $previous
      mkdir -p $previous
      if git archive -o $previous/rtl.tar $commit rtl && tar -x -C $previous -f $previous/rtl.tar; then
        echo $commit > $previous/commit
      else
        echo "late_window: revision $((revision - 1)) could not be taken from the history, so the port traces cannot be compared"
        rm -rf $previous/rtl
      fi
      rm -f $previous/rtl.tar
    fi
  fi
  previous_files=$previous_root/rtl/files.f

  # rebuild when the tree of the revision before changes
  mkdir -p $previous
  if [ "$(cat $previous/root 2>/dev/null)" != "$previous_root" ] \
     || [ -n "$(find "$previous_root/rtl" -newer $frozen 2>/dev/null)" ]; then
    rm -f $frozen
  fi
  echo "$previous_root" > $previous/root
  if [ -n "$previous_root" ] && [ -s "$previous_files" ] \
     && { [ ! -x $frozen ] || [ -n "$(find tests/late_window/late_window_tb.sv -newer $frozen)" ]; }; then
    previous_defines=""
    [ $revision -eq 3 ] && previous_defines=-DNO_DROP
    build_bench "$(sed -e 's,//.*,,' -e 's,#.*,,' "$previous_files" | awk -v root="$previous_root" 'NF { print root "/" $1 }')" \
      $previous/obj "$previous_defines" || rm -f $frozen
  fi
  for check in "control|+cpis=3" "inside1|+case=workload +cpis=6 +stress +seed=1 +short_most=0" \
               "inside2|+case=workload +cpis=6 +stress +seed=2 +short_most=0"; do
    name=same_ports_${check%%|*}
    plusargs=${check#*|}
    echo "late_window: $name: $plusargs, against revision $((revision - 1))"
    rm -f "$build/$name.trace" "$build/$name.frozen.log" "$build/$name.frozen.trace"
    [ -n "$previous_root" ] && [ -x $frozen ] && $frozen +run=$name $previous_args $plusargs \
      +trace_file=$build/$name.frozen.trace +verilator+seed+1 < /dev/null > "$build/$name.frozen.log" 2>&1
    "$build/obj/sim" +run=$name +ident=$ident $rule $early $plusargs +trace_file=$build/$name.trace \
      +verilator+seed+1 < /dev/null > "$build/$name.log" 2>&1
    lines=$(cat "$build/$name.trace" 2>/dev/null | wc -l)
    if [ -z "$previous_root" ] || [ ! -x $frozen ]; then
      echo "late_window: $name FAILED, no bench of revision $((revision - 1)) to compare with"
      failed=$((failed + 1))
    elif grep -qs '^BENCH PASS$' "$build/$name.frozen.log" && grep -q '^BENCH PASS$' "$build/$name.log" \
       && [ "$lines" -gt 100 ] && cmp -s "$build/$name.trace" "$build/$name.frozen.trace"; then
      echo "late_window: $name passed, $lines port changes alike"
      passed=$((passed + 1))
    else
      echo "late_window: $name FAILED, see $build/$name.trace and $build/$name.frozen.trace"
      failed=$((failed + 1))
    fi
  done
fi

if [ $((passed + failed + missed)) -eq 0 ]; then
  echo "late_window: no run is named in --runs ($only)"
  failed=1
fi
if [ $missed -gt 0 ]; then
  echo "late_window: $missed known misses"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
