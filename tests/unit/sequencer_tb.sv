// Sequencer and loader testbench

`timescale 1ns / 1ps

module sequencer_tb;

  import kp_pkg::*;

  // Unit 0 holds a buffer for 2,378 cycles: the transform, the multiply and
  // the 3 cycles of hand-over that the sequencer adds.
  localparam int RTU_CYCLES = 2112;
  localparam int MULT_CYCLES = 263;
  localparam int UNIT0_HOLD = 2378;
  localparam int UNIT0_RESTART = UNIT0_HOLD + 2;
  localparam int CT_CYCLES = 144;
  localparam int LAST_LATE_MOST = 64;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tbi_pulse = 1'b0;
  logic        tbi_cpi = 1'b0;
  logic [1:0]  tbi_wave = '0;
  logic        tb_pulse;
  logic        tb_cpi;
  logic [1:0]  tb_wave;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;

  logic        frame;
  logic        window_open;
  logic        window_done;
  logic        load_wr_en;
  logic [7:0]  load_wr_addr;
  logic [31:0] load_wr_data;
  logic [2:0]  role_load;
  logic [2:0]  role_unit0;
  logic [2:0]  role_unit1;
  logic        rtu0_start;
  logic        rtu0_inverse;
  logic        rtu0_multiply;
  logic        rtu0_use_b;
  logic        rtu0_busy;
  logic        rtu0_done;
  logic        rtu1_start;
  logic        rtu1_busy;
  logic        rtu1_done;
  logic        ct_start;
  logic [3:0]  ct_position;
  logic        ct_pair_add;
  logic        ct_half;
  logic        ct_busy;
  logic        ct_done;
  logic        doppler_start;
  logic        cfar_start;
  logic        post_half;
  logic        post_pair;
  logic [255:0] post_window;
  logic [11:0] post_threshold;
  logic [3:0]  post_cpi;
  logic        cpi_load;
  logic        cpi_half;
  logic [1:0]  cpi_wave;
  logic [3:0]  cpi_count;
  logic [5:0]  status_set;
  logic [1:0]  replica_busy;
  logic [15:0] cpi_state;
  logic        cpi_dropped;
  logic [3:0]  dropped_cpi;

  int cycle = 0;
  int errors = 0;
  logic [5:0] flags = '0;
  int window_end [$];
  int fwd_starts [$];
  int doppler_starts [$];
  int cfar_starts [$];
  int cpi_loads [$];
  int mult_selects [$];
  int ct_tags [$];
  int late_flags [$];
  int drops [$];
  int dropped_counts [$];
  bit drop_pending = 1'b0;
  int drop_early = -1;
  int state_mismatches = 0;

  kp_timing_bus u_timing_bus (
    .clk       (clk),
    .tbi_pulse (tbi_pulse),
    .tbi_cpi   (tbi_cpi),
    .tbi_wave  (tbi_wave),
    .tbo_pulse (tb_pulse),
    .tbo_cpi   (tb_cpi),
    .tbo_wave  (tb_wave)
  );

  kp_sample_loader u_loader (
    .clk         (clk),
    .test_en     (1'b0),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .frame       (frame),
    .window_open (window_open),
    .window_done (window_done),
    .wr_en       (load_wr_en),
    .wr_addr     (load_wr_addr),
    .wr_data     (load_wr_data)
  );

  kp_sequencer u_sequencer (
    .set0_window    ({16{16'h1111}}),
    .set1_window    ({16{16'h2222}}),
    .set0_threshold (12'h111),
    .set1_threshold (12'h222),
    .set0_wave      (2'd2),
    .set1_wave      (2'd0),
    .set0_cpi       (4'd5),
    .set1_cpi       (4'd6),
    .count_write    (1'b0),
    .count_value    (4'd0),
    .*
  );

  // model each unit by its fixed duration: busy from the cycle after start,
  // done in its last busy cycle
  int rtu0_left = 0;
  int rtu1_left = 0;
  int ct_left = 0;
  logic rtu0_in_multiply = 1'b0;

  assign rtu0_busy = rtu0_left > 0;
  assign rtu0_done = rtu0_left == 1;
  assign rtu1_busy = rtu1_left > 0;
  assign rtu1_done = rtu1_left == 1;
  assign ct_busy = ct_left > 0;
  assign ct_done = ct_left == 1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rtu0_left <= 0;
      rtu1_left <= 0;
      ct_left <= 0;
      rtu0_in_multiply <= 1'b0;
    end else begin
      if ((rtu0_start && rtu0_busy) || (rtu1_start && rtu1_busy) || (ct_start && ct_busy)) begin
        $display("ERROR cycle %0d: a unit started while busy", cycle);
        errors++;
      end
      rtu0_left <= rtu0_start ? (rtu0_multiply ? MULT_CYCLES : RTU_CYCLES) : (rtu0_left > 0 ? rtu0_left - 1 : 0);
      rtu1_left <= rtu1_start ? RTU_CYCLES : (rtu1_left > 0 ? rtu1_left - 1 : 0);
      ct_left <= ct_start ? CT_CYCLES : (ct_left > 0 ? ct_left - 1 : 0);
      if (rtu0_start) begin
        rtu0_in_multiply <= rtu0_multiply;
      end
    end
  end

  always #4.255 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // record what the sequencer does, by port-level cycle
  always @(negedge clk) begin
    flags = flags | status_set;
    if (status_set != 0) begin
      $display("sequencer: cycle %0d, status set %06b", cycle, status_set);
    end
    if (status_set[ST_WINDOW_LATE]) begin
      late_flags.push_back(cycle);
    end
    // STATUS shows a drop in the cycle after the pulse, so take the count
    // there. An early tbi_cpi drops the CPI of the half that it refills.
    if (drop_pending) begin
      $display("sequencer: cycle %0d, CPI %0d dropped", cycle - 1, dropped_cpi);
      dropped_counts.push_back(int'(dropped_cpi));
      if (drop_early >= 0) begin
        $display("sequencer: the drop was early");
      end
      if (drop_early >= 0 && int'(dropped_cpi) != drop_early) begin
        $display("ERROR cycle %0d: early CPI dropped with count %0d, its half's count is %0d", cycle - 1,
                 dropped_cpi, drop_early);
        errors++;
      end
      drop_pending = 1'b0;
    end
    if (status_set[ST_CPI_EARLY] && !cpi_dropped) begin
      $display("ERROR cycle %0d: an early tbi_cpi without cpi_dropped", cycle);
      errors++;
    end
    if (cpi_dropped) begin
      drops.push_back(cycle);
      drop_pending = 1'b1;
      drop_early = -1;
      if (status_set[ST_CPI_EARLY]) begin
        drop_early = (cpi_loads.size() > 0 && cpi_loads[$][6]) ? 6 : 5;
      end
    end
    if (RANGE_UNITS > 1 && rtu0_start && rtu0_inverse) begin
      $display("ERROR cycle %0d: inverse transform started on unit 0 with two units", cycle);
      errors++;
    end
    if (rtu0_start && !rtu0_inverse && !rtu0_multiply) begin
      fwd_starts.push_back(cycle);
    end
    if (doppler_start) begin
      doppler_starts.push_back(cycle);
      if (post_half ? (post_pair || post_window[15:0] != 16'h2222 || post_cpi != 4'd6)
                    : (!post_pair || post_window[15:0] != 16'h1111 || post_cpi != 4'd5)) begin
        $display("ERROR cycle %0d: Doppler start with a parameter set that is not its half's", cycle);
        errors++;
      end
    end
    if (cfar_start) begin
      cfar_starts.push_back(cycle);
      if (post_threshold != (post_half ? 12'h222 : 12'h111)) begin
        $display("ERROR cycle %0d: CFAR start with the threshold of the other half", cycle);
        errors++;
      end
    end
    if (cpi_load) begin
      cpi_loads.push_back({cpi_half, cpi_wave, cpi_count});
    end
    if (rtu0_start && rtu0_multiply) begin
      mult_selects.push_back(int'(rtu0_use_b));
    end
    if (ct_start) begin
      ct_tags.push_back({ct_half, ct_pair_add, ct_position});
    end
    if ((role_load & role_unit0) != 0 || (role_load & role_unit1) != 0 || (role_unit0 & role_unit1) != 0) begin
      $display("ERROR cycle %0d: a buffer has two roles", cycle);
      errors++;
    end
    if (cpi_state[15:14] !== replica_busy) begin
      state_mismatches++;
      if (state_mismatches <= REPORT_LIMIT) begin
        $display("ERROR cycle %0d: CPI_STATE bits 15:14 are %b, replica_busy %b", cycle, cpi_state[15:14], replica_busy);
      end
      errors++;
    end
  end

  // check that unit 0 keeps each buffer through its whole multiply
  // Each forward start is matched with the multiply that follows it, and the
  // buffer must stay in the unit 0 role until the cycle after that multiply's
  // done, and leave it in the next.
  int unit0_started [$];
  logic [2:0] unit0_buffer [$];
  int mult_dones = 0;
  int windows_dropped = 0;
  int handover_at = -1;
  logic [2:0] handover_buffer;
  int unit0_hold_max = 0;
  int rtu1_starts = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      unit0_started.delete();
      unit0_buffer.delete();
      mult_dones = 0;
      windows_dropped = 0;
      handover_at = -1;
      rtu1_starts = 0;
    end else begin
      // A dropped last window skips the transform and goes on to unit 1.
      if (cpi_dropped && !status_set[ST_CPI_EARLY]) begin
        windows_dropped++;
      end
      if (RANGE_UNITS > 1 && rtu0_start && !rtu0_inverse && !rtu0_multiply) begin
        if (unit0_started.size() != 0) begin
          $display("ERROR cycle %0d: forward transform started before the last multiply ended", cycle);
          errors++;
        end
        unit0_started.push_back(cycle);
        unit0_buffer.push_back(role_unit0);
        if ($countones(role_unit0) != 1) begin
          $display("ERROR cycle %0d: forward start with unit 0 roles %b", cycle, role_unit0);
          errors++;
        end
      end
      if (RANGE_UNITS > 1 && rtu0_start && rtu0_multiply && unit0_started.size() != 1) begin
        $display("ERROR cycle %0d: multiply started without its forward transform", cycle);
        errors++;
      end
      if (handover_at >= 0 && cycle == handover_at && role_unit0 != handover_buffer) begin
        $display("ERROR cycle %0d: unit 0 roles %b in the cycle after the multiply, expected %b", cycle, role_unit0, handover_buffer);
        errors++;
      end
      if (handover_at >= 0 && cycle == handover_at + 1) begin
        if ((role_unit0 & handover_buffer) != 0) begin
          $display("ERROR cycle %0d: unit 0 kept its buffer after the hand-over", cycle);
          errors++;
        end
        handover_at = -1;
      end
      if (RANGE_UNITS > 1 && rtu0_done && rtu0_in_multiply) begin
        if (unit0_started.size() == 0) begin
          $display("ERROR cycle %0d: multiply done with no forward start", cycle);
          errors++;
        end else begin
          if (cycle + 1 - unit0_started[0] != UNIT0_HOLD) begin
            $display("ERROR cycle %0d: unit 0 held its buffer %0d cycles, expected %0d", cycle,
                   cycle + 1 - unit0_started[0], UNIT0_HOLD);
            errors++;
          end
          if (role_unit0 != unit0_buffer[0]) begin
            $display("ERROR cycle %0d: multiply done with unit 0 roles %b, expected %b", cycle, role_unit0, unit0_buffer[0]);
            errors++;
          end
          if (cycle + 1 - unit0_started[0] > unit0_hold_max) begin
            unit0_hold_max = cycle + 1 - unit0_started[0];
          end
          handover_at = cycle + 1;
          handover_buffer = unit0_buffer[0];
          void'(unit0_started.pop_front());
          void'(unit0_buffer.pop_front());
        end
        mult_dones++;
      end
      if (RANGE_UNITS > 1 && rtu1_start) begin
        rtu1_starts++;
        if (rtu1_starts > mult_dones + windows_dropped) begin
          $display("ERROR cycle %0d: inverse transform of a buffer whose multiply has not ended", cycle);
          errors++;
        end
      end
    end
  end

  // model the replica busy bits from the stimulus
  // Each use is a span of cycles in which a replica must read busy: a CPI
  // from the cycle its registered tbi_cpi is taken to the cycle after its
  // last sample, and a window from the cycle its registered strobe frames it
  // to the cycle after its multiply's done, when unit 0 hands it on.
  typedef struct {
    int   from;
    int   to;
    logic use_a;
    logic use_b;
  } use_t;

  bit   track = 1'b0;
  int   generation = 0;
  use_t uses [$];
  int   cpi_use = -1;
  int   pulse_index = 0;
  logic [1:0] framing_wave = WAVE_A;
  int   multiply_queue [$];
  int   multiply_use = -1;
  int   busy_mismatches = 0;
  int   busy_checked = 0;
  int   busy_seen [2][$];

  function automatic int open_use(input int from, input logic use_a, input logic use_b);
    use_t entry;
    entry.from = from;
    entry.to = -1;
    entry.use_a = use_a;
    entry.use_b = use_b;
    uses.push_back(entry);
    return uses.size() - 1;
  endfunction

  task automatic forget_uses();
    uses.delete();
    multiply_queue.delete();
    cpi_use = -1;
    multiply_use = -1;
    pulse_index = 0;
    generation++;
  endtask

  // note a strobe sent in port cycle at, and return its pulse index
  function automatic int note_strobe(input int at, input logic cpi, input logic [1:0] wave);
    logic use_b;
    if (cpi) begin
      if (cpi_use >= 0) begin
        uses[cpi_use].to = at + 1;
        cpi_use = -1;
      end
      if (wave == WAVE_RESERVED) begin
        return -1;
      end
      framing_wave = wave;
      pulse_index = 0;
      cpi_use = open_use(at + 2, wave != WAVE_B, wave != WAVE_A);
    end
    use_b = (framing_wave == WAVE_B) || (framing_wave == WAVE_PAIR && pulse_index[0]);
    multiply_queue.push_back(open_use(at + 2, !use_b, use_b));
    pulse_index++;
    return pulse_index - 1;
  endfunction

  // note the last sample of a window of the CPI being framed
  function automatic void note_window_end(input int at, input int index, input int of_generation);
    if (of_generation == generation && index == CPI_PULSES - 1 && cpi_use >= 0) begin
      uses[cpi_use].to = at + 1;
      cpi_use = -1;
    end
  endfunction

  always @(negedge clk) begin
    logic [1:0] expected;
    if (!rst_n) begin
      forget_uses();
    end
    if (track && rst_n) begin
      // Unit 0 hands a dropped window on in the cycle of cpi_dropped, which
      // ends its replica's use.
      if (cpi_dropped && !status_set[ST_CPI_EARLY] && multiply_queue.size() > 0) begin
        uses[multiply_queue.pop_front()].to = cycle;
      end
      if (rtu0_start && rtu0_multiply) begin
        if (multiply_queue.size() == 0) begin
          $display("ERROR cycle %0d: multiply of a window that was not sent", cycle);
          errors++;
        end else begin
          multiply_use = multiply_queue.pop_front();
          if (rtu0_use_b !== uses[multiply_use].use_b) begin
            $display("ERROR cycle %0d: multiply with replica %s, the window selects %s", cycle,
                   rtu0_use_b ? "B" : "A", uses[multiply_use].use_b ? "B" : "A");
            errors++;
          end
        end
      end
      if (rtu0_done && rtu0_in_multiply && multiply_use >= 0) begin
        uses[multiply_use].to = cycle + 1;
        multiply_use = -1;
      end
    end
    if (track) begin
      expected = 2'b00;
      foreach (uses[i]) begin
        if (cycle >= uses[i].from && (uses[i].to < 0 || cycle <= uses[i].to)) begin
          expected |= {uses[i].use_b, uses[i].use_a};
        end
      end
      busy_checked++;
      if (replica_busy !== expected) begin
        busy_mismatches++;
        if (busy_mismatches <= REPORT_LIMIT) begin
          $display("ERROR cycle %0d: replica_busy %b, expected %b", cycle, replica_busy, expected);
        end
        errors++;
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (replica_busy[r] && (busy_seen[r].size() == 0 || busy_seen[r][$] != cycle - 1)) begin
        busy_seen[r].push_back(cycle);
        busy_seen[r].push_back(cycle);
      end else if (replica_busy[r]) begin
        busy_seen[r][$] = cycle;
      end
    end
  end

  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // send a strobe in port cycle at and return its pulse index
  task automatic strobe(input int at, input logic cpi, input logic [1:0] wave, output int index);
    wait_cycle(at);
    index = -1;
    if (track) begin
      index = note_strobe(at, cpi, wave);
    end
    stream_index = index;
    stream_window = 1'b1;
    tbi_pulse = 1'b1;
    tbi_cpi = cpi;
    tbi_wave = wave;
    @(negedge clk);
    tbi_pulse = 1'b0;
    tbi_cpi = 1'b0;
    if (track && index >= 0 && !frame) begin
      $display("ERROR cycle %0d: strobe of cycle %0d did not frame a window", cycle, at);
      errors++;
    end
  endtask

  task automatic strobe_only(input int at, input logic cpi, input logic [1:0] wave);
    int unused;
    strobe(at, cpi, wave, unused);
  endtask

  // send a pulse strobe and 256 samples every 8 cycles from 8 cycles later
  task automatic pulse(input int at, input logic cpi, input logic [1:0] wave);
    int index;
    int sent_in;
    sent_in = generation;
    strobe(at, cpi, wave, index);
    for (int n = 0; n < 256; n++) begin
      wait_cycle(at + 8 + 8 * n);
      smp_valid = 1'b1;
      if (n == 255) begin
        window_end.push_back(cycle);
        note_window_end(cycle, index, sent_in);
      end
      @(negedge clk);
      smp_valid = 1'b0;
    end
  endtask

  // send samples every 9 cycles from cycle first until cycle last
  // A strobe opens a window at the next sample, and the 256th sample of that
  // window is its last.
  bit stream_window = 1'b0;
  int stream_index = -1;

  task automatic stream(input int first, input int last);
    bit in_window = 1'b0;
    int count = 0;
    int index = -1;
    int sent_in = 0;
    stream_window = 1'b0;
    for (int at = first; at <= last; at += 9) begin
      wait_cycle(at);
      if (stream_window) begin
        stream_window = 1'b0;
        in_window = 1'b1;
        count = 0;
        index = stream_index;
        sent_in = generation;
      end
      smp_valid = 1'b1;
      smp_i = 16'(at);
      if (in_window) begin
        count++;
        if (count == 256) begin
          window_end.push_back(cycle);
          note_window_end(cycle, index, sent_in);
          in_window = 1'b0;
        end
      end
      @(negedge clk);
      smp_valid = 1'b0;
    end
  endtask

  // Drive the reset a little after the falling edge, so that the checks on
  // that edge see the cycle before it.
  task automatic compute_reset(input int at, input int length);
    wait_cycle(at);
    #1;
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic expect_flags(input string step, input logic [5:0] expected);
    if (flags != expected) begin
      $display("ERROR %s: status set %06b, expected %06b", step, flags, expected);
      errors++;
    end
    flags = '0;
  endtask

  task automatic expect_count(input string step, input int seen, input int expected);
    if (seen != expected) begin
      $display("ERROR %s: %0d, expected %0d", step, seen, expected);
      errors++;
    end
  endtask

  task automatic clear_records();
    window_end.delete();
    fwd_starts.delete();
    doppler_starts.delete();
    cfar_starts.delete();
    cpi_loads.delete();
    mult_selects.delete();
    ct_tags.delete();
    late_flags.delete();
    drops.delete();
    dropped_counts.delete();
    busy_seen[0].delete();
    busy_seen[1].delete();
    flags = '0;
  endtask

  // last cycle of the busy span of replica r that covers cycle at
  function automatic int busy_until(input int r, input int at);
    for (int i = 0; i < busy_seen[r].size(); i += 2) begin
      if (busy_seen[r][i] <= at && at <= busy_seen[r][i + 1]) begin
        return busy_seen[r][i + 1];
      end
    end
    return -1;
  endfunction

  // run back-to-back CPIs at a 2,400-cycle pulse interval with a sample
  // every 9 cycles, so that windows complete 2,403, 2,403 and 2,394 apart
  task automatic jitter_run(input int start, input int cpis);
    int last;
    int gap;
    $display("sequencer: %0d CPIs, 2,400-cycle pulses, a sample every 9 cycles", cpis);
    fork
      stream(start, start + 2400 * CPI_PULSES * cpis + 2400);
      for (int n = 0; n < CPI_PULSES * cpis; n++) begin
        strobe_only(start + 2400 * n - 1, n % CPI_PULSES == 0, 2'((n / CPI_PULSES) % 3));
      end
    join
    last = window_end[$];
    wait_cycle(last + T_CFAR + 10);

    expect_flags("9-cycle samples", 6'b000000);
    expect_count("windows completed", window_end.size(), CPI_PULSES * cpis);
    expect_count("forward starts", fwd_starts.size(), CPI_PULSES * cpis);
    for (int n = 1; n < window_end.size(); n++) begin
      gap = window_end[n] - window_end[n - 1];
      expect_count($sformatf("window %0d completes after the one before", n), gap, (n % 3 == 0) ? 2394 : 2403);
    end
    for (int n = 0; n < window_end.size() && n < fwd_starts.size(); n++) begin
      expect_count($sformatf("window %0d forward start", n), fwd_starts[n] - window_end[n], T_FWD_START);
    end
    expect_count("Doppler starts", doppler_starts.size(), cpis);
    expect_count("CFAR starts", cfar_starts.size(), cpis);
    for (int k = 0; k < cpis && k < doppler_starts.size() && k < cfar_starts.size(); k++) begin
      last = window_end[CPI_PULSES * k + CPI_PULSES - 1];
      $display("sequencer: CPI %0d ends at grid offset %0d after %0d", k,
               (last - window_end[0]) % 2400, (window_end[CPI_PULSES * k + CPI_PULSES - 2] - window_end[0]) % 2400);
      expect_count($sformatf("CPI %0d Doppler start", k), doppler_starts[k] - last, T_DOPPLER);
      expect_count($sformatf("CPI %0d CFAR start", k), cfar_starts[k] - last, T_CFAR);
    end
  endtask

  // send windows a fixed number of cycles apart, 8-cycle samples
  task automatic spaced_run(input int start, input int spacing, input int pulses);
    for (int n = 0; n < pulses; n++) begin
      pulse(start + spacing * n, n == 0, WAVE_A);
    end
    wait_cycle(window_end[$] + 40 + UNIT0_RESTART * pulses);
  endtask

  // check forward starts against the rule that a window waits for unit 0
  // The last window of a CPI that would start more than LAST_LATE_MOST
  // cycles late does not start, and the CPI is dropped.
  task automatic check_spaced(input string step, input int spacing, input int pulses);
    int due;
    int free_at;
    int late = 0;
    int starts;
    starts = pulses;
    if (pulses == CPI_PULSES && fwd_starts.size() >= CPI_PULSES - 1) begin
      due = window_end[CPI_PULSES - 1] + T_FWD_START;
      free_at = fwd_starts[CPI_PULSES - 2] + UNIT0_RESTART;
      if (free_at - due > LAST_LATE_MOST) begin
        starts = CPI_PULSES - 1;
        late++;
      end
    end
    expect_count({step, ": forward starts"}, fwd_starts.size(), starts);
    for (int n = 0; n < starts && n < fwd_starts.size(); n++) begin
      due = window_end[n] + T_FWD_START;
      free_at = (n == 0) ? 0 : fwd_starts[n - 1] + UNIT0_RESTART;
      expect_count($sformatf("%s: window %0d forward start", step, n), fwd_starts[n], (due > free_at) ? due : free_at);
      if (free_at > due) begin
        late++;
      end
    end
    expect_count({step, ": late windows"}, late, (spacing < UNIT0_RESTART) ? pulses - 1 : 0);
    expect_count({step, ": WINDOW_LATE flags"}, late_flags.size(), late);
    expect_count({step, ": dropped CPIs"}, drops.size(), (starts < pulses) ? 1 : 0);
    expect_count({step, ": Doppler starts"}, doppler_starts.size(), (pulses == CPI_PULSES && starts == pulses) ? 1 : 0);
    expect_flags(step, (late > 0) ? 6'b100000 : 6'b000000);
  endtask

  // send 15 windows 2,400 cycles apart and a 16th gap cycles after the 15th
  task automatic last_gap_run(input int start, input int gap);
    for (int n = 0; n < CPI_PULSES; n++) begin
      pulse(start + 2400 * n - ((n == CPI_PULSES - 1) ? 2400 - gap : 0), n == 0, WAVE_A);
    end
    wait_cycle(window_end[$] + T_CFAR + 10);
  endtask

  // The last window starts late cycles late. Up to LAST_LATE_MOST the CPI
  // keeps its timeline, and beyond it the CPI is dropped: the window does
  // not start, no Doppler or CFAR pass follows, and the sequencer pulses
  // cpi_dropped once with the count of the CPI's half.
  task automatic check_last_gap(input string step, input int late);
    int last;
    int count;
    bit dropped;
    last = window_end[CPI_PULSES - 1];
    dropped = late > LAST_LATE_MOST;
    count = (cpi_loads.size() > 0 && cpi_loads[$][6]) ? 6 : 5;
    expect_count({step, ": windows"}, window_end.size(), CPI_PULSES);
    expect_count({step, ": forward starts"}, fwd_starts.size(), dropped ? CPI_PULSES - 1 : CPI_PULSES);
    expect_count({step, ": last window late"}, fwd_starts[CPI_PULSES - 2] + UNIT0_RESTART - (last + T_FWD_START), late);
    if (!dropped && fwd_starts.size() == CPI_PULSES) begin
      expect_count({step, ": last forward start"}, fwd_starts[CPI_PULSES - 1] - last, T_FWD_START + late);
    end
    expect_count({step, ": dropped CPIs"}, drops.size(), dropped ? 1 : 0);
    if (dropped && drops.size() == 1) begin
      expect_count({step, ": dropped CPI count"}, dropped_counts[0], count);
      $display("sequencer: %s, CPI %0d dropped %0d cycles after its last sample", step, dropped_counts[0], drops[0] - last);
    end
    expect_count({step, ": Doppler starts"}, doppler_starts.size(), dropped ? 0 : 1);
    expect_count({step, ": CFAR starts"}, cfar_starts.size(), dropped ? 0 : 1);
    if (!dropped && doppler_starts.size() == 1 && cfar_starts.size() == 1) begin
      expect_count({step, ": Doppler start"}, doppler_starts[0] - last, T_DOPPLER);
      expect_count({step, ": CFAR start"}, cfar_starts[0] - last, T_CFAR);
    end
    expect_flags(step, 6'b100000);
  endtask

  // check that a replica stays busy until the last multiply of a CPI
  task automatic expect_busy_until(input string step, input int r, input int at, input int last_sample);
    int busy_end;
    busy_end = busy_until(r, at);
    $display("sequencer: %s busy until %0d cycles after the CPI's last sample", step, busy_end - last_sample);
    expect_count({step, ": last busy cycle after the CPI's last sample"}, busy_end - last_sample, T_FWD_START + UNIT0_HOLD);
  endtask

  initial begin
    int start;
    int last;
    int first_last;
    int second_tbi_cpi;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    $display("sequencer: pulse before the first CPI");
    pulse(20, 1'b0, WAVE_A);
    wait_cycle(2200);
    expect_count("windows framed before any CPI", fwd_starts.size(), 0);
    expect_flags("pulse before the first CPI", 6'b000000);
    window_end.delete();

    $display("sequencer: pair CPI of 16 pulses, a strobe inside a window");
    start = 3000;
    for (int n = 0; n < 16; n++) begin
      if (n == 3) begin
        fork
          pulse(start + 2400 * n, 1'b0, WAVE_A);
          strobe_only(start + 2400 * n + 500, 1'b1, WAVE_B);
        join
      end else begin
        pulse(start + 2400 * n, n == 0, WAVE_PAIR);
      end
    end
    last = window_end[15];
    wait_cycle(last + T_CFAR + 10);
    expect_flags("pair CPI", 6'b000001);
    for (int n = 0; n < 16; n++) begin
      expect_count($sformatf("pulse %0d forward start", n), fwd_starts[n] - window_end[n], T_FWD_START);
      expect_count($sformatf("pulse %0d replica", n), mult_selects[n], n % 2);
      expect_count($sformatf("pulse %0d corner-turn tag", n), ct_tags[n], {1'b0, 1'(n % 2), 4'(n / 2)});
    end
    expect_count("Doppler start", doppler_starts[0] - last, T_DOPPLER);
    expect_count("CFAR start", cfar_starts[0] - last, T_CFAR);
    expect_count("CPI loads", cpi_loads.size(), 1);
    expect_count("CPI load 0", cpi_loads[0], {1'b0, WAVE_PAIR, 4'd0});
    expect_count("CPI_STATE", int'(cpi_state), 16'h1100);

    $display("sequencer: 17th pulse");
    pulse(last + 8000, 1'b0, WAVE_A);
    wait_cycle(last + 10300);
    expect_flags("17th pulse", 6'b000100);
    expect_count("forward starts", fwd_starts.size(), 16);

    $display("sequencer: reserved wave, then an early CPI");
    start = last + 11000;
    pulse(start, 1'b1, WAVE_RESERVED);
    pulse(start + 2400, 1'b0, WAVE_A);
    expect_flags("reserved wave", 6'b010000);
    expect_count("CPI loads after the reserved wave", cpi_loads.size(), 1);
    for (int n = 0; n < 3; n++) begin
      pulse(start + 4800 + 2400 * n, n == 0, WAVE_B);
    end
    expect_flags("three pulses of a B CPI", 6'b000000);

    $display("sequencer: early CPI with late windows and an overrun");
    start = start + 4800 + 7200;
    for (int n = 0; n < 4; n++) begin
      pulse(start + 2070 * n, n == 0, WAVE_A);
    end
    wait_cycle(start + 20000);
    expect_flags("early CPI", 6'b101010);
    expect_count("CPI loads", cpi_loads.size(), 3);
    expect_count("CPI load 1", cpi_loads[1], {1'b1, WAVE_B, 4'd1});
    expect_count("CPI load 2", cpi_loads[2], {1'b1, WAVE_A, 4'd2});
    expect_count("forward starts", fwd_starts.size(), 16 + 3 + 3);
    expect_count("CPI_STATE", int'(cpi_state), 16'h7032);
    expect_count("Doppler starts", doppler_starts.size(), 1);

    $display("sequencer: compute reset clears the busy bits");
    compute_reset(cycle + 5, 4);
    expect_count("CPI_STATE after a compute reset", int'(cpi_state), 16'h0000);
    track = 1'b1;
    clear_records();
    start = cycle + 100;

    // follow a long-interval pair CPI with an A CPI and a B CPI
    $display("sequencer: pair CPI at a 5,000-cycle pulse interval");
    for (int n = 0; n < 16; n++) begin
      pulse(start + 5000 * n, n == 0, WAVE_PAIR);
    end
    first_last = window_end[15];

    $display("sequencer: A CPI 352 cycles after the pair CPI");
    start = first_last + 352 - 2400;
    for (int n = 1; n <= 16; n++) begin
      pulse(start + 2400 * n, n == 1, WAVE_A);
    end
    last = window_end[31];
    expect_busy_until("pair CPI, replica B", 1, first_last + 10, first_last);
    expect_count("replica A free after the pair CPI's last sample",
                 busy_until(0, first_last + 1), first_last + 1);

    $display("sequencer: B CPI 352 cycles after the A CPI");
    second_tbi_cpi = last + 352;
    start = second_tbi_cpi - 2400;
    for (int n = 1; n <= 16; n++) begin
      pulse(start + 2400 * n, n == 1, WAVE_B);
    end
    expect_busy_until("A CPI, replica A", 0, second_tbi_cpi + 2, last);
    last = window_end[47];

    $display("sequencer: early B CPI after 3 windows of an A CPI");
    start = last + 400;
    for (int n = 0; n < 3; n++) begin
      pulse(start + 2400 * n, n == 0, WAVE_A);
    end
    for (int n = 3; n < 19; n++) begin
      pulse(start + 2400 * n, n == 3, WAVE_B);
    end
    last = window_end[$];
    wait_cycle(last + T_CFAR + 10);
    expect_flags("early B CPI", 6'b001000);
    expect_count("CPI_STATE after the early B CPI", int'(cpi_state[15:13]), 0);

    $display("sequencer: compute reset inside a pair CPI");
    start = cycle + 100;
    fork
      for (int n = 0; n < 6; n++) begin
        pulse(start + 2400 * n, n == 0, WAVE_PAIR);
      end
      compute_reset(start + 2400 * 5 + 700, 6);
    join
    expect_count("busy bits after the reset", int'(replica_busy), 0);
    wait_cycle(cycle + 3000);
    expect_count("busy bits 3,000 cycles after the reset", int'(replica_busy), 0);
    start = cycle + 10;
    for (int n = 0; n < 16; n++) begin
      pulse(start + 2400 * n, n == 0, WAVE_B);
    end
    wait_cycle(window_end[$] + T_CFAR + 10);
    expect_count("CPI_STATE after a B CPI", int'(cpi_state[15:13]), 0);

    $display("sequencer: case 1 of the review");
    compute_reset(cycle + 5, 4);
    clear_records();
    jitter_run(cycle + 100, 3);
    expect_count("unit 0 hold", unit0_hold_max, UNIT0_HOLD);

    $display("sequencer: windows 2,380 cycles apart");
    compute_reset(cycle + 5, 4);
    clear_records();
    spaced_run(cycle + 100, UNIT0_RESTART, 5);
    check_spaced("2,380 apart", UNIT0_RESTART, 5);

    $display("sequencer: windows 2,379 cycles apart");
    compute_reset(cycle + 5, 4);
    clear_records();
    spaced_run(cycle + 100, UNIT0_RESTART - 1, 5);
    check_spaced("2,379 apart", UNIT0_RESTART - 1, 5);

    $display("sequencer: windows 2,370 cycles apart");
    compute_reset(cycle + 5, 4);
    clear_records();
    spaced_run(cycle + 100, 2370, 16);
    check_spaced("2,370 apart", 2370, 16);

    $display("sequencer: last window 64 cycles late");
    compute_reset(cycle + 5, 4);
    clear_records();
    last_gap_run(cycle + 100, UNIT0_RESTART - LAST_LATE_MOST);
    check_last_gap("last window 64 cycles late", LAST_LATE_MOST);

    $display("sequencer: last window 65 cycles late");
    compute_reset(cycle + 5, 4);
    clear_records();
    last_gap_run(cycle + 100, UNIT0_RESTART - LAST_LATE_MOST - 1);
    check_last_gap("last window 65 cycles late", LAST_LATE_MOST + 1);
    expect_count("dropped count held after the drop", int'(dropped_cpi), dropped_counts.size() > 0 ? dropped_counts[0] : -1);
    compute_reset(cycle + 5, 4);
    expect_count("dropped count after a compute reset", int'(dropped_cpi), 0);

    $display("sequencer: replica_busy checked in %0d cycles, %0d mismatches, %0d CPI_STATE mismatches",
             busy_checked, busy_mismatches, state_mismatches);
    $display("sequencer: longest unit 0 hold %0d cycles", unit0_hold_max);
    if (errors != 0) begin
      $fatal(1, "sequencer: FAIL with %0d errors", errors);
    end
    $display("sequencer: PASS");
    $finish;
  end

endmodule
