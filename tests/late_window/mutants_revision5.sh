#!/bin/sh
# Mutants of the late-window, discard and strobe-order logic

set -u
script=$(cd "$(dirname "$0")" && pwd)/$(basename "$0")
cd "$(dirname "$0")/../.."
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=${MUTANTS_BUILD:-build/late_window/mutants_revision5}
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Every mutant is run unless names are given. The control mutant
# (control_rewritten_run) rewrites one line into an equal form and is run
# only by name, to see this script fail on a survivor.
mutants="late_bound_lower late_bound_higher late_seed_zero timer_not_restarted
  due_late_never_set due_late_never_cleared late_while_due_counting started_without_running
  due_same_never_set due_same_never_cleared cpi_drop_without_framing cpi_drop_without_same
  framing_kept_on_drop framing_ended_on_accept drop_last_window_only late_rule_revision_3
  run_on_drop last_drop_from_window_drop post_stopped_by_window_drop
  dropped_without_cpi_drop dropped_without_last_drop early_without_cpi_drop early_on_every_drop
  lost_half_unregistered discard_never_set discard_never_ended discard_without_frame
  discard_starts_timer discard_moves_load discard_transformed ident_revision_3 one_unit_accepted
  closing_without_done strobe_open_in_last_cycle cpi_early_with_framing pulse_event_with_framing
  pulse_extra_without_last_done free_test_on_load_ptr load_on_load_ptr freed_now_dropped
  half_without_last_done half_not_flipped_on_accept discard_on_window_open discard_reframed_freed
  due_same_at_start due_same_on_discard
  rtu0_gate_shut_in_reset rtu1_gate_shut_in_reset replica_gate_shut_in_reset host_req_not_reset
  host_ack_not_reset rtu_busy_not_reset rtu0_start_not_reset unit0_step_not_reset"
selected=${*:-$mutants}

# The edge-reset mutants show only from a power-up state, so they try the
# power-up bench and the four-state reset check first.
edge_mutants="rtu0_gate_shut_in_reset rtu1_gate_shut_in_reset replica_gate_shut_in_reset host_req_not_reset
  host_ack_not_reset rtu_busy_not_reset rtu0_start_not_reset unit0_step_not_reset"
power_up_seeds=64

# The testbench's late runs, and its reset runs for the edge resets
bench_runs="framing late_kept late_dropped resets port_reset"

# the late-window runs of the strobe rule, which must be there
strobe_runs="cpi_at_last pulse_at_last early_cpi_at_last extra_at_last reserved_at_last
  discard_cpi_at_last late_cpi_at_last ignored_in_window"
chain_runs="cpi_at_last pulse_at_last"

# A survivor listed here changes nothing at the ports, for the reason given.
unobservable() {
  case $1 in
    due_same_on_discard)
      echo "due_same set by a discarded window's completion is never read: a discarded window completes while no CPI is framed, because the drop that set the discard ended the framing, and the tbi_cpi that starts the next framing clears due_same in its own cycle, so cpi_drop, which needs both, cannot see it"
      ;;
    discard_on_window_open)
      echo "the mutant sets the discard where a CPI drop meets the last sample of a window and frames nothing, and no window completes before the next tbi_cpi clears it again: the completing window is judged before the discard is set, the drop ended the framing, and only a tbi_cpi can frame the next window"
      ;;
    started_without_running)
      echo "the due count rests at 2 without running only after a discarded window, and no window waits for unit 0 from then until the next window completes, which restarts due_late: windows complete at least 2,048 cycles apart and a drop comes at most about 430 cycles after the dropped window's last sample, so the discarded window is the only one after the drop (Kippen-PCD specification, section Late last window)"
      ;;
    rtu1_gate_shut_in_reset)
      echo "busy is the only register of range unit 1 that resets on the clk edge alone, and it is a term of the gate's enable, so a busy unit 1 still takes the reset edge and an idle one has busy at 0 already; its other registers clear asynchronously or are data-path registers without reset, which the unit loads after each start before any result that depends on them is written, as it must after every earlier transform"
      ;;
  esac
}

# apply one sed script to one RTL file of the scratch copy
edit() {
  mutant_file=$1
  target=$copy/rtl/$1
  cp "$target" "$target.orig"
  sed -e "$2" "$target.orig" > "$target"
  if cmp -s "$target" "$target.orig"; then
    echo "its edit does not apply"
    return 1
  fi
  diff "$target.orig" "$target" > "$copy/mutant.diff"
  rm -f "$target.orig"

  # Each mutant changes exactly one line.
  changed=$(grep -c "^<" "$copy/mutant.diff")
  added=$(grep -c "^>" "$copy/mutant.diff")
  if [ "$changed" -ne 1 ] || [ "$added" -gt 1 ]; then
    echo "its edit changes $changed lines into $added"
    return 1
  fi
}

# place one mutant in the scratch copy
mutate() {
  case $1 in
    none)
      mutant_file=""
      ;;

    # revision 4: late-window timer and drop
    late_bound_lower)
      edit kp_sequencer.sv "s/LATE_LAST_STATE = late_state_after(LAST_LATE_LIMIT - 1);/LATE_LAST_STATE = late_state_after(LAST_LATE_LIMIT - 2);/"
      ;;
    late_bound_higher)
      edit kp_sequencer.sv "s/LATE_LAST_STATE = late_state_after(LAST_LATE_LIMIT - 1);/LATE_LAST_STATE = late_state_after(LAST_LATE_LIMIT);/"
      ;;
    late_seed_zero)
      edit kp_sequencer.sv "s/LATE_SEED = 7'd1;/LATE_SEED = 7'd0;/"
      ;;
    timer_not_restarted)
      edit kp_sequencer.sv "s/late_timer <= due_now ? LATE_SEED : late_step(late_timer);/late_timer <= late_step(late_timer);/"
      ;;
    due_late_never_set)
      edit kp_sequencer.sv "s/due_late <= 1'b1;/due_late <= 1'b0;/"
      ;;
    due_late_never_cleared)
      edit kp_sequencer.sv "/if (due_started) begin/{n;/due_late <= 1'b0;/d;}"
      ;;
    late_while_due_counting)
      edit kp_sequencer.sv "s/else if (!due_running \&\& late_timer == LATE_LAST_STATE)/else if (late_timer == LATE_LAST_STATE)/"
      ;;
    started_without_running)
      edit kp_sequencer.sv "s/assign due_started = due_running & (due_count/assign due_started = (due_count/"
      ;;
    due_same_never_set)
      edit kp_sequencer.sv "s/due_same <= 1'b1;/due_same <= 1'b0;/"
      ;;
    due_same_never_cleared)
      edit kp_sequencer.sv "/if (cpi_event) begin/{n;/due_same <= 1'b0;/d;}"
      ;;
    cpi_drop_without_framing)
      edit kp_sequencer.sv "s/assign cpi_drop = fwd_drop & framing & due_same;/assign cpi_drop = fwd_drop \& due_same;/"
      ;;
    cpi_drop_without_same)
      edit kp_sequencer.sv "s/assign cpi_drop = fwd_drop & framing & due_same;/assign cpi_drop = fwd_drop \& framing;/"
      ;;
    framing_kept_on_drop)
      edit kp_sequencer.sv "s/if (cpi_drop & ~cpi_accept) begin/if (1'b0) begin/"
      ;;
    framing_ended_on_accept)
      edit kp_sequencer.sv "s/if (cpi_drop & ~cpi_accept) begin/if (cpi_drop) begin/"
      ;;
    drop_last_window_only)
      edit kp_sequencer.sv "s/assign fwd_drop = fwd_go & due_late;/assign fwd_drop = fwd_go \& start_too_late;/"
      ;;
    late_rule_revision_3)
      edit kp_sequencer.sv "s/due_late <= 1'b1;/due_late <= post_running \& (post_count < POST_WIDTH'(NEXT_CPI_START));/"
      ;;
    run_on_drop)
      edit kp_sequencer.sv "s/assign fwd_run = fwd_go & ~due_late;/assign fwd_run = fwd_go \& ~start_too_late;/"
      ;;
    last_drop_from_window_drop)
      edit kp_sequencer.sv "s/assign last_drop = fwd_go & start_too_late;/assign last_drop = fwd_drop;/"
      ;;
    post_stopped_by_window_drop)
      edit kp_sequencer.sv "s/if (last_drop) begin/if (fwd_drop) begin/"
      ;;

    # revision 4: flags of a drop
    dropped_without_cpi_drop)
      edit kp_sequencer.sv "s/cpi_dropped <= last_drop | cpi_drop | cpi_early;/cpi_dropped <= last_drop | cpi_early;/"
      ;;
    dropped_without_last_drop)
      edit kp_sequencer.sv "s/cpi_dropped <= last_drop | cpi_drop | cpi_early;/cpi_dropped <= cpi_drop | cpi_early;/"
      ;;
    early_without_cpi_drop)
      edit kp_sequencer.sv "s/status_set\[ST_CPI_EARLY\] <= cpi_early | cpi_drop;/status_set[ST_CPI_EARLY] <= cpi_early;/"
      ;;
    early_on_every_drop)
      edit kp_sequencer.sv "s/status_set\[ST_CPI_EARLY\] <= cpi_early | cpi_drop;/status_set[ST_CPI_EARLY] <= cpi_early | fwd_drop;/"
      ;;
    lost_half_unregistered)
      edit kp_sequencer.sv "s/assign lost_half = status_set\[ST_CPI_EARLY\] ?/assign lost_half = (cpi_early | cpi_drop) ?/"
      ;;

    # revision 4: discard of the loading window
    discard_never_set)
      edit kp_sequencer.sv "s/discard <= 1'b1;/discard <= 1'b0;/"
      ;;
    discard_never_ended)
      edit kp_sequencer.sv "/else if (cpi_event) begin/{n;/discard <= 1'b0;/d;}"
      ;;
    discard_without_frame)
      edit kp_sequencer.sv "s/else if (cpi_drop & (window_closing | frame)) begin/else if (cpi_drop \& window_closing) begin/"
      ;;
    discard_starts_timer)
      edit kp_sequencer.sv "s/due_running <= ~discard;/due_running <= 1'b1;/"
      ;;
    discard_moves_load)
      edit kp_sequencer.sv "s/assign frame_ptr = (window_done & ~discard) ?/assign frame_ptr = window_done ?/"
      ;;
    discard_transformed)
      edit kp_sequencer.sv "s/if (!discard) begin/if (1'b1) begin/"
      ;;
    ident_revision_3)
      edit kp_regs.sv "s/32'h4B50_0005;/32'h4B50_0003;/"
      ;;
    one_unit_accepted)
      edit kp_sequencer.sv "/\$fatal(1, \"kp_sequencer: the late-window rule/d"
      ;;

    # revision 5: a strobe in the cycle of a window's last sample
    closing_without_done)
      edit kp_sequencer.sv "s/assign window_closing = window_open & ~window_done;/assign window_closing = window_open;/"
      ;;
    strobe_open_in_last_cycle)
      edit kp_sequencer.sv "s/assign strobe_open = tb_pulse & window_closing;/assign strobe_open = tb_pulse \& window_open;/"
      ;;
    cpi_early_with_framing)
      edit kp_sequencer.sv "s/assign cpi_early = cpi_event & framing_on;/assign cpi_early = cpi_event \& framing;/"
      ;;
    pulse_event_with_framing)
      edit kp_sequencer.sv "s/(strobe_free & ~tb_cpi & framing_on);/(strobe_free \& ~tb_cpi \& framing);/"
      ;;
    pulse_extra_without_last_done)
      edit kp_sequencer.sv "s/& (complete | cpi_last_done);/\& complete;/"
      ;;
    free_test_on_load_ptr)
      edit kp_sequencer.sv "s/assign buffer_free = |(frame_ptr &/assign buffer_free = |(load_ptr \&/"
      ;;
    load_on_load_ptr)
      edit kp_sequencer.sv "/B_FREE: begin/{n;s/if (frame & frame_ptr\[b\]) begin/if (frame \& load_ptr[b]) begin/;}"
      ;;
    freed_now_dropped)
      edit kp_sequencer.sv "s/(is_free | freed_now)/is_free/"
      ;;
    half_without_last_done)
      edit kp_sequencer.sv "s/assign frame_tag.half = fill_half ^ cpi_last_done;/assign frame_tag.half = fill_half;/"
      ;;
    half_not_flipped_on_accept)
      edit kp_sequencer.sv "/cpi_load <= cpi_accept;/{n;s/if (cpi_last_done) begin/if (cpi_last_done \& ~cpi_accept) begin/;}"
      ;;
    discard_on_window_open)
      edit kp_sequencer.sv "s/else if (cpi_drop & (window_closing | frame)) begin/else if (cpi_drop \& (window_open | frame)) begin/"
      ;;
    discard_reframed_freed)
      edit kp_sequencer.sv "s/end else if (!(frame & frame_ptr\[b\])) begin/end else if (1'b1) begin/"
      ;;
    due_same_at_start)
      edit kp_sequencer.sv "s/end else if (window_done & ~discard) begin/end else if (due_started) begin/"
      ;;
    due_same_on_discard)
      edit kp_sequencer.sv "s/end else if (window_done & ~discard) begin/end else if (window_done) begin/"
      ;;

    # revision 5: registers reset on the clk edge, under gates held open
    rtu0_gate_shut_in_reset)
      edit kippen_pcd.sv "s/(rtu0_start | rtu0_busy | ~core_rst_n)/(rtu0_start | rtu0_busy)/"
      ;;
    rtu1_gate_shut_in_reset)
      edit kippen_pcd.sv "s/(rtu1_start | rtu1_busy | ~core_rst_n)/(rtu1_start | rtu1_busy)/"
      ;;
    replica_gate_shut_in_reset)
      edit kippen_pcd.sv "s/(rtu0_multiplying | host_req | ~core_rst_n)/(rtu0_multiplying | host_req)/"
      ;;
    host_req_not_reset)
      edit kp_regs.sv "/always_ff @(posedge clk) begin/,/end else/{/host_req <= 1'b0;/d;}"
      ;;
    host_ack_not_reset)
      edit kp_replica_ram.sv "/always_ff @(posedge clk) begin/,/end else/{/host_ack <= 1'b0;/d;}"
      ;;
    rtu_busy_not_reset)
      edit kp_rtu.sv "/always_ff @(posedge clk) begin/,/end else/{/busy <= 1'b0;/d;}"
      ;;
    rtu0_start_not_reset)
      edit kp_sequencer.sv "/always_ff @(posedge clk) begin/,/end else/{/rtu0_start <= 1'b0;/d;}"
      ;;
    unit0_step_not_reset)
      edit kp_sequencer.sv "/always_ff @(posedge clk) begin/,/end else/{/unit0_step <= S_IDLE;/d;}"
      ;;

    control_rewritten_run)
      edit kp_sequencer.sv "s/assign fwd_run = fwd_go & ~due_late;/assign fwd_run = ~(~fwd_go | due_late);/"
      ;;
    *)
      echo "no such mutant"
      return 1
      ;;
  esac
}

# Build the top-level testbench as the sign-off does, with assertions on.
# Optimization is lowered to shorten the build.
build_bench() {
  {
    echo tb/kippen_pcd_tb.sv
    sed -e 's,//.*,,' -e 's,#.*,,' rtl/files.f | awk 'NF'
    for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v; do
      echo "$sram/$model"
    done
    echo tb/cells/sg13g2_slgcp_1.sv
  } > bench.f
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -Itb \
    --top-module kippen_pcd_tb -Mdir bench -j 1 --threads 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -f bench.f > bench.build.log 2>&1
}

# build one unit testbench as tests/unit/run_regs.sh does
build_unit() {
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -f "tests/unit/$1.f" --top "$2" \
    -Mdir "unit_$1" -j 1 --threads 1 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" > "$2.build.log" 2>&1
}

# note one killer, and whether it hung
add_killer() {
  killers="$killers|$1"
  [ "$2" -eq 124 ] && killers="$killers (hung)"
}

# Run control and the strobe runs one at a time, up to the first that
# fails, and the other late-window runs in one call. The first call builds
# the bench with two jobs, so one lane at a time makes it, under a lock, and
# the calls after it find the bench built.
run_batches() {
  : > sweep.log
  batches=$(printf '%s\n' $sweep_first "$sweep_rest")
  set -- flock "$work/build.lock"
  newline='
'
  IFS=$newline
  for batch in $batches; do
    IFS=' '
    status=0
    "$@" timeout 900 sh tests/late_window/run.sh --strict --rtl . --runs "$batch" >> sweep.log 2>&1 || status=$?
    set --
    if grep -q "^late_window: build FAILED" sweep.log; then
      error="the late-window bench does not build, see $copy/sweep.log"
      return
    fi
    for run in $batch; do
      if grep -q "^late_window: $run passed$" sweep.log; then
        continue
      elif grep -q "^late_window: $run FAILED" sweep.log; then
        add_killer "late_window $run" 0
      elif [ "$status" -eq 124 ] && grep -q "^late_window: $run: " sweep.log; then
        add_killer "late_window $run" 124
      elif [ "$status" -ne 124 ]; then
        error="the late-window run $run (exit $status) gave no verdict, see $copy/sweep.log"
        return
      fi
    done
    if [ -n "$killers" ] && [ "$name" != none ]; then
      return
    fi
    IFS=$newline
  done
}

# keep the word splitting of the rest of the script
run_sweep() {
  words=$IFS
  run_batches
  IFS=$words
}

# run the top-level testbench
run_bench() {
  if ! build_bench; then
    error="the testbench does not build, see $copy/bench.build.log"
    return
  fi
  for run in $bench_runs; do
    status=0
    timeout 300 bench/Vkippen_pcd_tb "+test=$run" +period_ns=8.51 < /dev/null > "$run.log" 2>&1 || status=$?
    if [ $status -ne 0 ] || ! grep -q "^BENCH PASS$" "$run.log" || grep -q "^BENCH FAIL" "$run.log" \
       || grep -q "^%Error" "$run.log"; then
      add_killer "$run" $status
    fi
  done
}

# run the unit tests and the one-unit check
run_units() {
  # A unit testbench runs only where the mutated file is among its sources.
  for unit in sequencer:sequencer_tb regs:tb_regs; do
    list=${unit%%:*}
    top=${unit##*:}
    if [ -n "$mutant_file" ] && ! grep -qx "rtl/$mutant_file" "tests/unit/$list.f"; then
      continue
    fi
    if ! build_unit "$list" "$top"; then
      error="$top does not build, see $copy/$top.build.log"
      return
    fi
    status=0
    timeout 300 "unit_$list/V$top" < /dev/null > "$top.log" 2>&1 || status=$?
    if [ $status -ne 0 ] || ! grep -q ": PASS$" "$top.log" || grep -q "FAIL" "$top.log"; then
      add_killer "$top" $status
    fi
  done

  # elaborate with one range unit, which must be refused
  status=0
  ONE_UNIT_BUILD=one_unit timeout 300 sh tests/unit/run_one_unit.sh . > one_unit.log 2>&1 || status=$?
  if [ $status -ne 0 ] || ! grep -q "^one-unit: PASS$" one_unit.log; then
    add_killer one_unit $status
  fi
}

# run the power-up bench from every seed, once with register traffic and
# once with a window after the release
run_powerup() {
  if ! build_unit power_up tb_power_up; then
    error="tb_power_up does not build, see $copy/tb_power_up.build.log"
    return
  fi
  : > tb_power_up.log
  for seed in $(seq 1 $power_up_seeds); do
    for run in port window; do
      status=0
      timeout 60 unit_power_up/Vtb_power_up +verilator+rand+reset+2 "+verilator+seed+$seed" "+$run" < /dev/null \
        > power_up.run.log 2>&1 || status=$?
      cat power_up.run.log >> tb_power_up.log
      if [ $status -ne 0 ] || ! grep -q "^power-up: PASS$" power_up.run.log; then
        add_killer "tb_power_up seed $seed $run" $status
        return
      fi
    done
  done
}

# Run the four-state reset check on the RTL. Its simulator takes four
# threads, so it runs on two cores under the lock of the late-window build.
run_xcheck() {
  status=0
  flock "$work/build.lock" taskset -c 0,1 timeout 600 sh tools/xcheck.sh rtl/files.f > xcheck.log 2>&1 || status=$?
  if grep -q "^xcheck: files passed$" xcheck.log && [ $status -eq 0 ]; then
    return
  elif grep -q "^xcheck: FAIL with" build/xcheck/files/sim.log 2>/dev/null || grep -q "^ERROR: .*xcheck: FAIL" build/xcheck/files/sim.log 2>/dev/null; then
    add_killer xcheck $status
  else
    error="the four-state reset check (exit $status) gave no verdict, see $copy/xcheck.log"
  fi
}

# run the chained copies' strobe runs, built with one job
run_chain() {
  status=0
  CHAIN_BUILD=chain CHAIN_JOBS=1 CHAIN_RUNS="$chain_runs" timeout 1200 sh tests/chain/run_chain.sh > chain.log 2>&1 \
    || status=$?
  if grep -q "^chain: build FAILED" chain.log; then
    error="the chain bench does not build, see $copy/chain.log"
    return
  fi
  for run in $chain_runs; do
    if grep -q "^chain: $run passed" chain.log; then
      continue
    elif grep -q "^chain: $run FAILED" chain.log || [ "$status" = 124 ]; then
      add_killer "chain $run" "$status"
    else
      error="the chain run $run (exit $status) gave no verdict, see $copy/chain.log"
    fi
  done
}

# Judge one mutant, or one group of killers of the unmutated copy, in its
# own copy. A mutant goes through the groups in order and stops at the
# first that kills it.
judge_one() {
  name=${1%@*}
  groups="sweep bench units chain"
  if echo " $(echo $edge_mutants) " | grep -qF " $name "; then
    groups="powerup xcheck $groups"
  fi
  copy=$work/$name
  if [ "$1" != "$name" ]; then
    groups=${1#*@}
    copy=$work/${name}_$groups
  fi
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl tb tests model tools "$copy"/
  if ! mutate "$name" > "$copy/mutate.log"; then
    echo "mutant $name: ERROR, $(cat "$copy/mutate.log")"
    echo error > "$copy/verdict"
    return
  fi

  start=$(date +%s)
  (
    cd "$copy" || exit 1
    killers=""
    error=""
    for group in $groups; do
      "run_$group"
      [ -n "$killers" ] || [ -n "$error" ] && [ "$name" != none ] && break
    done
    killers=$(echo "$killers" | sed -e 's/^|//' -e 's/|/, /g')
    echo "$killers" > killers
    echo "$error" > error
  ) > /dev/null 2>&1
  killers=$(cat "$copy/killers" 2>/dev/null)
  error=$(cat "$copy/error" 2>/dev/null || echo "no result, see $copy")
  took=$(($(date +%s) - start))
  rm -rf "$copy/bench" "$copy"/unit_* "$copy/one_unit" "$copy/build/xcheck" "$copy/build/late_window/rtl/obj" "$copy/chain/verilator/obj"

  # the unmutated copy must pass every killer
  if [ "$name" = none ]; then
    if [ -n "$error" ] || [ -n "$killers" ]; then
      echo "mutants: without a mutant ($groups, $took s): ${error:-these fail: $killers}, so no mutant can be judged"
      echo error > "$copy/verdict"
    else
      echo "mutants: without a mutant ($groups, $took s): every run passes"
      echo pass > "$copy/verdict"
    fi
    return
  fi

  where="rtl/$mutant_file, $took s"
  reason=$(unobservable "$name")
  if [ -n "$error" ]; then
    echo "mutant $name ($where): ERROR, $error"
    echo error > "$copy/verdict"
  elif [ -n "$killers" ] && [ -n "$reason" ]; then
    echo "mutant $name ($where): killed by $killers, although listed as unobservable"
    echo error > "$copy/verdict"
  elif [ -n "$killers" ]; then
    echo "mutant $name ($where): killed by $killers"
    echo killed > "$copy/verdict"
  elif [ -n "$reason" ]; then
    echo "mutant $name ($where): survived, unobservable: $reason"
    echo unobservable > "$copy/verdict"
  else
    echo "mutant $name ($where): SURVIVED"
    echo survived > "$copy/verdict"
  fi
}

# take the late-window runs of the current rule
run_list=tests/late_window/run.sh
for file in rtl/files.f rtl/kp_sequencer.sv tb/kippen_pcd_tb.sv tests/unit/sequencer.f tests/unit/regs.f \
            tests/unit/run_one_unit.sh $run_list tests/chain/run_chain.sh tests/chain/runs.txt \
            tests/unit/power_up.f tests/unit/tb_power_up.sv tools/xcheck.sh tests/xcheck/xcheck_tb.sv; do
  if [ ! -s "$file" ]; then
    echo "mutants: $file not found, so the killers cannot run"
    exit 1
  fi
done
table=$(sed -n "/<<'RUNS'/,/^RUNS\$/p" "$run_list" \
  | awk -F'|' '$1 !~ /^#/ && NF >= 5 && $5 != "-" { print $1 }')
for run in $strobe_runs; do
  if ! echo "$table" | grep -qx "$run"; then
    echo "mutants: $run_list has no strobe run $run, so the strobe mutants cannot be judged"
    exit 1
  fi
done
for run in $chain_runs; do
  if ! grep -q "^$run |" tests/chain/runs.txt; then
    echo "mutants: tests/chain/runs.txt has no strobe run $run, so the strobe mutants cannot be judged"
    exit 1
  fi
done

# The strobe runs go first after control, because most mutants of the
# strobe order pass every other run.
sweep_first="control $(echo $strobe_runs)"
sweep_rest=""
for run in $table stress1 stress2 stress3; do
  echo " $sweep_first " | grep -qF " $run " || sweep_rest="$sweep_rest $run"
done
sweep_rest=$(echo $sweep_rest)

# one lane's work, when this script calls itself
if [ "${MUTANTS_LANE:-}" = 1 ]; then
  judge_one "$1"
  exit 0
fi

start_time=$(date +%s)
echo "mutants: $(echo $sweep_first $sweep_rest | wc -w) late-window runs from $run_list"
echo "mutants: scratch copies and logs in $work/NAME, two at a time"

# Two lanes take one thread each. The lock on the late-window build, which
# uses two jobs, keeps the total at three.
lanes() {
  printf '%s\n' "$@" | MUTANTS_LANE=1 xargs -P 2 -I NAME sh "$script" NAME
}

# check the sources without a mutant first
lanes none@sweep none@bench none@units none@chain none@powerup none@xcheck
for group in sweep bench units chain powerup xcheck; do
  if [ "$(cat "$work/none_$group/verdict" 2>/dev/null)" != pass ]; then
    echo "mutants: the unmutated copy fails, see $work/none_$group"
    exit 1
  fi
done

lanes $selected

failures=0
killed=0
total=0
for name in $selected; do
  total=$((total + 1))
  verdict=$(cat "$work/$name/verdict" 2>/dev/null || echo none)
  case $verdict in
    killed) killed=$((killed + 1)) ;;
    unobservable) ;;
    *) failures=$((failures + 1)) ;;
  esac
done

echo "mutants: $(($(date +%s) - start_time)) s in all"
echo "$killed of $total killed, $failures survived or failed"
[ $failures -eq 0 ]
