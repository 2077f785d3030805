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
  localparam int DROP_LATEST = 430;
  localparam int DROP_HANDOVER_MOST = 2;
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
  int visit_from [3] = '{default: -1};
  int drop_visits [$];
  int drop_framed [$];
  int drops_since_reset = 0;
  int dropped_counts [$];
  int frames [$];
  int unit0_starts [$];
  int early_flags [$];
  int load_buffer [$];
  int load_from [$];
  int load_to [$];
  int unit0_entry_buffer [$];
  int unit0_entry_at [$];
  logic [2:0] role_load_before = '0;
  logic [2:0] role_unit0_before = '0;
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
    if (status_set[ST_CPI_EARLY]) begin
      early_flags.push_back(cycle);
    end
    if (frame) begin
      frames.push_back(cycle);
    end
    if (rtu0_start) begin
      unit0_starts.push_back(cycle);
    end

    // record the load and unit 0 roles of each buffer
    for (int b = 0; b < 3; b++) begin
      if (role_load[b] && !role_load_before[b]) begin
        load_buffer.push_back(b);
        load_from.push_back(cycle);
        load_to.push_back(-1);
      end
      if (!role_load[b] && role_load_before[b]) begin
        for (int i = load_buffer.size() - 1; i >= 0; i--) begin
          if (load_buffer[i] == b && load_to[i] < 0) begin
            load_to[i] = cycle;
            break;
          end
        end
      end
      if (role_unit0[b] && !role_unit0_before[b]) begin
        unit0_entry_buffer.push_back(b);
        unit0_entry_at.push_back(cycle);
      end
    end
    role_load_before = role_load;
    role_unit0_before = role_unit0;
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
  int handover_at = -1;
  logic [2:0] handover_buffer;
  int unit0_hold_max = 0;
  int rtu1_starts = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      unit0_started.delete();
      unit0_buffer.delete();
      mult_dones = 0;
      handover_at = -1;
      rtu1_starts = 0;
    end else begin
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
        if (rtu1_starts > mult_dones + drops_since_reset) begin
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
  bit   framing_model = 1'b0;
  int   cpi_serial = 0;
  int   multiply_queue [$];
  int   window_cpi [$];
  int   window_index [$];
  int   multiply_use = -1;
  int   discard_use = -1;
  int   discard_index = -1;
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
    window_cpi.delete();
    window_index.delete();
    framing_model = 1'b0;
    cpi_use = -1;
    multiply_use = -1;
    discard_use = -1;
    discard_index = -1;
    pulse_index = 0;
    generation++;
  endtask

  // note a strobe sent in port cycle at, and return its pulse index, or -1
  // for a strobe that must not be framed
  function automatic int note_strobe(input int at, input logic cpi, input logic [1:0] wave);
    logic use_b;
    if (cpi) begin
      if (cpi_use >= 0) begin
        uses[cpi_use].to = at + 1;
        cpi_use = -1;
      end
      cpi_serial++;
      framing_model = wave != WAVE_RESERVED;
      if (wave == WAVE_RESERVED) begin
        return -1;
      end
      framing_wave = wave;
      pulse_index = 0;
      cpi_use = open_use(at + 2, wave != WAVE_B, wave != WAVE_A);
    end
    if (!framing_model) begin
      return -1;
    end
    use_b = (framing_wave == WAVE_B) || (framing_wave == WAVE_PAIR && pulse_index[0]);
    multiply_queue.push_back(open_use(at + 2, !use_b, use_b));
    window_cpi.push_back(cpi_serial);
    window_index.push_back(pulse_index);
    pulse_index++;
    return pulse_index - 1;
  endfunction

  // note the last sample of a window of the CPI being framed
  function automatic void note_window_end(input int at, input int index, input int of_generation);
    if (of_generation == generation && discard_use >= 0 && index == discard_index) begin
      uses[discard_use].to = at + 1;
      discard_use = -1;
      discard_index = -1;
    end
    if (of_generation == generation && index == CPI_PULSES - 1 && cpi_use >= 0) begin
      uses[cpi_use].to = at + 1;
      cpi_use = -1;
      framing_model = 1'b0;
    end
  endfunction

  // record each buffer's stay in the unit 0 role
  // A window that is not transformed stays at most two cycles. Its replica
  // use ends in its last cycle there, and if it is an earlier window of the
  // CPI being framed, that CPI's framing ends in the cycle before. A window
  // of that CPI framed after it is discarded, and its use ends in the cycle
  // after its last sample.
  task automatic watch_unit0();
    int length;
    int use_index;
    for (int b = 0; b < 3; b++) begin
      if (!rst_n) begin
        visit_from[b] = -1;
        drops_since_reset = 0;
      end else if (role_unit0[b] && visit_from[b] < 0) begin
        visit_from[b] = cycle;
      end else if (!role_unit0[b] && visit_from[b] >= 0) begin
        length = cycle - visit_from[b];
        if (length <= DROP_HANDOVER_MOST) begin
          drop_visits.push_back(visit_from[b]);
          drops_since_reset++;
          $display("sequencer: cycle %0d, buffer %0d passed unit 0 in %0d cycles without a transform", visit_from[b], b, length);
          if (track && multiply_queue.size() > 0) begin
            use_index = multiply_queue.pop_front();
            uses[use_index].to = cycle - 1;
            if (framing_model && window_cpi[0] == cpi_serial && window_index[0] != CPI_PULSES - 1) begin
              drop_framed.push_back(visit_from[b]);
              framing_model = 1'b0;
              if (cpi_use >= 0) begin
                uses[cpi_use].to = cycle - 2;
                cpi_use = -1;
              end
              if (multiply_queue.size() > 0 && window_cpi.size() > 1 && window_cpi[1] == cpi_serial) begin
                discard_use = multiply_queue.pop_front();
                discard_index = window_index[1];
                window_cpi.delete(1);
                window_index.delete(1);
              end
            end
            void'(window_cpi.pop_front());
            void'(window_index.pop_front());
          end
        end
        visit_from[b] = -1;
      end
    end
  endtask

  always @(negedge clk) begin
    logic [1:0] expected;
    if (!rst_n) begin
      forget_uses();
    end
    watch_unit0();
    if (track && rst_n) begin
      if (rtu0_start && rtu0_multiply) begin
        if (multiply_queue.size() == 0) begin
          $display("ERROR cycle %0d: multiply of a window that was not sent", cycle);
          errors++;
        end else begin
          multiply_use = multiply_queue.pop_front();
          void'(window_cpi.pop_front());
          void'(window_index.pop_front());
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
    if (track && index < 0 && frame) begin
      $display("ERROR cycle %0d: strobe of cycle %0d framed a window with no CPI being framed", cycle, at);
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
    drop_visits.delete();
    drop_framed.delete();
    frames.delete();
    unit0_starts.delete();
    early_flags.delete();
    load_buffer.delete();
    load_from.delete();
    load_to.delete();
    unit0_entry_buffer.delete();
    unit0_entry_at.delete();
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
  // A window that would start more than LAST_LATE_MOST cycles late does not
  // start, unit 0 hands it on within two cycles, and its CPI is dropped at
  // once, so the later strobes are not framed. Windows n cycles apart gain
  // 2,380 - n cycles of lateness each.
  task automatic check_spaced(input string step, input int spacing, input int pulses);
    int due;
    int free_at;
    int start;
    int late = 0;
    int starts = 0;
    int dropped = -1;
    int expected_late;
    expected_late = 0;
    for (int n = 1; n < pulses && spacing < UNIT0_RESTART; n++) begin
      expected_late++;
      if (n * (UNIT0_RESTART - spacing) > LAST_LATE_MOST) begin
        break;
      end
    end
    free_at = 0;
    for (int n = 0; n < pulses && dropped < 0; n++) begin
      due = window_end[n] + T_FWD_START;
      start = (due > free_at) ? due : free_at;
      if (start > due) begin
        late++;
      end
      if (start - due > LAST_LATE_MOST) begin
        dropped = n;
        $display("sequencer: %s, window %0d would start %0d cycles late and is dropped", step, n, start - due);
        if (drop_visits.size() != 1 || drop_visits[0] < due + LAST_LATE_MOST + 1 || drop_visits[0] > start) begin
          $display("ERROR %s: window %0d passes unit 0 at %p, expected once between cycles %0d and %0d", step, n,
                   drop_visits, due + LAST_LATE_MOST + 1, start);
          errors++;
        end
        if (drops.size() > 0 && drops[0] - window_end[n] > DROP_LATEST) begin
          $display("ERROR %s: CPI dropped %0d cycles after the window's last sample", step, drops[0] - window_end[n]);
          errors++;
        end
      end else if (n < fwd_starts.size()) begin
        expect_count($sformatf("%s: window %0d forward start", step, n), fwd_starts[n], start);
        free_at = fwd_starts[n] + UNIT0_RESTART;
        starts++;
      end
    end
    expect_count({step, ": forward starts"}, fwd_starts.size(), starts);
    expect_count({step, ": late windows"}, late, expected_late);
    expect_count({step, ": WINDOW_LATE flags"}, late_flags.size(), late);
    expect_count({step, ": dropped CPIs"}, drops.size(), (dropped >= 0) ? 1 : 0);
    expect_count({step, ": CPIs dropped while framed"}, drop_framed.size(), (dropped >= 0 && dropped < CPI_PULSES - 1) ? 1 : 0);
    expect_count({step, ": Doppler starts"}, doppler_starts.size(), (pulses == CPI_PULSES && dropped < 0) ? 1 : 0);
    if (dropped >= 0) begin
      expect_count({step, ": framing after the drop"}, int'(cpi_state[13]), 0);
    end
    expect_flags(step, ((late > 0) ? 6'b100000 : 6'b000000) | ((dropped >= 0 && dropped < CPI_PULSES - 1) ? 6'b001000 : 6'b000000));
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
    expect_count({step, ": windows passed on without a transform"}, drop_visits.size(), dropped ? 1 : 0);
    expect_count({step, ": CPIs dropped while framed"}, drop_framed.size(), 0);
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

  // check that a drop while framed sets CPI_EARLY in its own cycle, and the
  // next tbi_cpi no second time
  task automatic check_early_once(input string step);
    expect_count({step, ": CPI_EARLY flags"}, early_flags.size(), 1);
    if (early_flags.size() == 1 && drops.size() == 1) begin
      expect_count({step, ": CPI_EARLY after the drop"}, early_flags[0] - drops[0], 0);
    end
  endtask

  // check the CPI that follows a drop: on time, in the dropped CPI's half
  task automatic check_next_cpi(input string step, input int first_window, input int first_start);
    int last;
    last = window_end[first_window + CPI_PULSES - 1];
    expect_count({step, ": forward starts"}, fwd_starts.size(), first_start + CPI_PULSES);
    for (int n = 0; n < CPI_PULSES && first_start + n < fwd_starts.size(); n++) begin
      expect_count($sformatf("%s: next CPI window %0d forward start", step, n),
                   fwd_starts[first_start + n] - window_end[first_window + n], T_FWD_START);
    end
    expect_count({step, ": CPI loads"}, cpi_loads.size(), 2);
    if (cpi_loads.size() == 2) begin
      expect_count({step, ": half of the next CPI"}, cpi_loads[1][6], cpi_loads[0][6]);
    end
    expect_count({step, ": Doppler starts"}, doppler_starts.size(), 1);
    expect_count({step, ": CFAR starts"}, cfar_starts.size(), 1);
    if (doppler_starts.size() == 1 && cfar_starts.size() == 1) begin
      expect_count({step, ": Doppler start"}, doppler_starts[0] - last, T_DOPPLER);
      expect_count({step, ": CFAR start"}, cfar_starts[0] - last, T_CFAR);
    end
  endtask

  // Windows 1 to 4 on a 2,400-cycle grid and window 5 65 cycles late, which
  // drops the CPI while it is framed, with CPI_EARLY. Strobes 6 to 17 follow
  // on the grid and must frame nothing and set no flag, and the next tbi_cpi
  // starts a CPI in the same half without a second CPI_EARLY.
  task automatic framed_drop_run(input int start);
    int strobe5;
    int due;
    int free_at;
    string step;
    step = "window 5 65 cycles late";
    for (int n = 0; n < 4; n++) begin
      pulse(start + 2400 * n, n == 0, WAVE_A);
    end
    strobe5 = start + 2400 * 3 + UNIT0_RESTART - LAST_LATE_MOST - 1;
    pulse(strobe5, 1'b0, WAVE_A);
    for (int n = 1; n <= 12; n++) begin
      pulse(strobe5 + 2400 * n, 1'b0, WAVE_A);
    end
    expect_count({step, ": framing after the drop"}, int'(cpi_state[13]), 0);
    for (int n = 0; n < CPI_PULSES; n++) begin
      pulse(strobe5 + 2400 * (13 + n), n == 0, WAVE_A);
    end
    wait_cycle(window_end[$] + T_CFAR + 10);

    due = window_end[4] + T_FWD_START;
    free_at = fwd_starts[3] + UNIT0_RESTART;
    expect_count({step, ": lateness"}, free_at - due, LAST_LATE_MOST + 1);
    expect_count({step, ": windows passed on without a transform"}, drop_visits.size(), 1);
    if (drop_visits.size() == 1 && (drop_visits[0] < due + LAST_LATE_MOST + 1 || drop_visits[0] > free_at)) begin
      $display("ERROR %s: window 5 passes unit 0 at cycle %0d, expected from %0d to %0d", step, drop_visits[0],
               due + LAST_LATE_MOST + 1, free_at);
      errors++;
    end
    expect_count({step, ": dropped CPIs"}, drops.size(), 1);
    expect_count({step, ": CPIs dropped while framed"}, drop_framed.size(), 1);
    if (drops.size() == 1) begin
      if (drops[0] - window_end[4] > DROP_LATEST) begin
        $display("ERROR %s: CPI dropped %0d cycles after the window's last sample", step, drops[0] - window_end[4]);
        errors++;
      end
      expect_count({step, ": dropped CPI count"}, dropped_counts[0], cpi_loads[0][6] ? 6 : 5);
      $display("sequencer: %s, CPI %0d dropped %0d cycles after the window's last sample", step, dropped_counts[0],
               drops[0] - window_end[4]);
    end
    expect_count({step, ": WINDOW_LATE flags"}, late_flags.size(), 1);
    expect_count({step, ": corner-turn writes"}, ct_tags.size(), 5 + CPI_PULSES);
    check_early_once(step);
    check_next_cpi(step, 4 + 13, 4);
    expect_flags(step, 6'b101000);
  endtask

  // Windows 1 to 4 on a 2,400-cycle grid and window 5 80 cycles late, with
  // the next CPI's tbi_cpi 60 cycles after window 5's last sample, after
  // WINDOW_LATE and before the drop. The early tbi_cpi drops the first CPI,
  // and window 5 is dropped without a flag.
  task automatic ended_drop_run(input int start);
    int due;
    int free_at;
    string step;
    step = "window 5 of an ended CPI";
    for (int n = 0; n < 5; n++) begin
      pulse(start + 2400 * n - ((n == 4) ? 2400 - (UNIT0_RESTART - 80) : 0), n == 0, WAVE_A);
    end
    for (int n = 0; n < CPI_PULSES; n++) begin
      pulse(window_end[4] + 60 + 2400 * n, n == 0, WAVE_A);
    end
    wait_cycle(window_end[$] + T_CFAR + 10);

    due = window_end[4] + T_FWD_START;
    free_at = fwd_starts[3] + UNIT0_RESTART;
    expect_count({step, ": lateness"}, free_at - due, 80);
    expect_count({step, ": windows passed on without a transform"}, drop_visits.size(), 1);
    if (drop_visits.size() == 1 && (drop_visits[0] < due + LAST_LATE_MOST + 1 || drop_visits[0] > free_at)) begin
      $display("ERROR %s: window 5 passes unit 0 at cycle %0d, expected from %0d to %0d", step, drop_visits[0],
               due + LAST_LATE_MOST + 1, free_at);
      errors++;
    end
    expect_count({step, ": dropped CPIs"}, drops.size(), 1);
    expect_count({step, ": CPIs dropped while framed"}, drop_framed.size(), 0);
    if (drops.size() == 1 && (drops[0] - (window_end[4] + 60) < 1 || drops[0] - (window_end[4] + 60) > 3)) begin
      $display("ERROR %s: early drop %0d cycles after the tbi_cpi", step, drops[0] - (window_end[4] + 60));
      errors++;
    end
    expect_count({step, ": WINDOW_LATE flags"}, late_flags.size(), 1);
    expect_count({step, ": corner-turn writes"}, ct_tags.size(), 5 + CPI_PULSES);
    check_next_cpi(step, 5, 4);
    expect_flags(step, 6'b101000);
  endtask

  // Windows 1 to 4 on a 2,400-cycle grid and window 5 65 cycles late, which
  // drops the CPI while window 6 is framed. Window 6 is strobed 20 cycles
  // after window 5's last sample, or so that its strobe reaches the
  // sequencer in the drop's own cycle. It is discarded: its buffer leaves
  // the load role at its last sample and takes no other role, unit 0 starts
  // nothing, and it sets no flag. The next CPI's tbi_cpi comes 20 cycles
  // after window 6's last sample, when the other two buffers are still in
  // unit 1, and must frame its first window in window 6's buffer.
  task automatic discard_run(input int start, input bit in_drop_cycle);
    int strobe5;
    int strobe6;
    int due;
    int free_at;
    int last6;
    int buffer6;
    int next_first;
    int stray;
    string step;
    step = in_drop_cycle ? "window 6 framed in the drop's cycle" : "window 6 loading at the drop";
    for (int n = 0; n < 4; n++) begin
      pulse(start + 2400 * n, n == 0, WAVE_A);
    end
    strobe5 = start + 2400 * 3 + UNIT0_RESTART - LAST_LATE_MOST - 1;
    pulse(strobe5, 1'b0, WAVE_A);

    // The registered strobe reaches the sequencer one cycle after the port,
    // and the drop comes in the cycle before unit 0 would have started.
    free_at = fwd_starts[3] + UNIT0_RESTART;
    strobe6 = in_drop_cycle ? free_at - 2 : window_end[4] + 20;
    pulse(strobe6, 1'b0, WAVE_A);
    last6 = window_end[5];
    for (int n = 0; n < CPI_PULSES; n++) begin
      pulse(last6 + 20 + 2400 * n, n == 0, WAVE_A);
    end
    wait_cycle(window_end[$] + T_CFAR + 10);

    due = window_end[4] + T_FWD_START;
    expect_count({step, ": lateness of window 5"}, free_at - due, LAST_LATE_MOST + 1);
    expect_count({step, ": dropped CPIs"}, drops.size(), 1);
    expect_count({step, ": CPIs dropped while framed"}, drop_framed.size(), 1);
    expect_count({step, ": windows passed on without a transform"}, drop_visits.size(), 1);
    if (drops.size() == 1) begin
      expect_count({step, ": dropped CPI count"}, dropped_counts[0], cpi_loads[0][6] ? 6 : 5);
      if (in_drop_cycle) begin
        expect_count({step, ": frames in the drop's cycle"}, int'(frames.size() > 5 && frames[5] == drops[0] - 1), 1);
      end else begin
        expect_count({step, ": window 6 framed before the drop"}, int'(frames.size() > 5 && frames[5] < drops[0] - 1), 1);
      end
      $display("sequencer: %s, CPI %0d dropped %0d cycles after window 5's last sample, window 6 framed at cycle %0d",
               step, dropped_counts[0], drops[0] - window_end[4], frames.size() > 5 ? frames[5] : -1);
    end

    // window 6 back to free, its buffer reused by the next CPI's first window
    expect_count({step, ": loads"}, load_buffer.size(), 6 + CPI_PULSES);
    if (load_buffer.size() >= 7) begin
      buffer6 = load_buffer[5];
      expect_count({step, ": window 6 leaves the load role after its last sample"}, load_to[5] - last6, 2);
      expect_count({step, ": buffer of the next CPI's first window"}, load_buffer[6], buffer6);
      for (int i = 0; i < unit0_entry_buffer.size(); i++) begin
        if (unit0_entry_buffer[i] == buffer6 && unit0_entry_at[i] > load_from[5] && unit0_entry_at[i] < load_from[6]) begin
          $display("ERROR %s: buffer %0d of the discarded window enters unit 0 at cycle %0d", step, buffer6,
                   unit0_entry_at[i]);
          errors++;
        end
      end
      $display("sequencer: %s, window 6 in buffer %0d, free %0d cycles after its last sample, reloaded at cycle %0d",
               step, buffer6, load_to[5] - last6, load_from[6]);
    end

    // unit 0 idle from the drop until the next CPI's first window
    stray = 0;
    if (drops.size() == 1 && fwd_starts.size() > 4) begin
      foreach (unit0_starts[i]) begin
        if (unit0_starts[i] >= drops[0] - 1 && unit0_starts[i] < fwd_starts[4]) begin
          stray++;
        end
      end
    end
    expect_count({step, ": unit 0 starts between the drop and the next CPI"}, stray, 0);
    expect_count({step, ": multiplies"}, mult_selects.size(), 4 + CPI_PULSES);
    expect_count({step, ": WINDOW_LATE flags"}, late_flags.size(), 1);
    expect_count({step, ": corner-turn writes"}, ct_tags.size(), 5 + CPI_PULSES);
    check_early_once(step);
    check_next_cpi(step, 6, 4);
    expect_flags(step, 6'b101000);
  endtask

  // A last window 300 cycles late is dropped in the cycle in which the
  // tbi_cpi of a third CPI ends the second one early. The second CPI's
  // tbi_cpi comes 10 cycles after the first CPI's last sample, finds no free
  // buffer and frames nothing. STATUS must then show one drop, with the
  // second CPI's count (design review R40), and the third CPI is kept.
  task automatic same_cycle_run(input int start);
    int last;
    int late;
    int third;
    string step;
    step = "last window's drop with an early tbi_cpi";
    late = 300;
    for (int n = 0; n < CPI_PULSES; n++) begin
      pulse(start + 2400 * n - ((n == CPI_PULSES - 1) ? 2400 - (UNIT0_RESTART - late) : 0), n == 0, WAVE_A);
    end
    last = window_end[CPI_PULSES - 1];
    strobe_only(last + 10, 1'b1, WAVE_A);
    third = fwd_starts[CPI_PULSES - 2] + UNIT0_RESTART - 2;
    for (int n = 0; n < CPI_PULSES; n++) begin
      pulse(third + 2400 * n, n == 0, WAVE_A);
    end
    wait_cycle(window_end[$] + T_CFAR + 10);

    expect_count({step, ": lateness"}, fwd_starts[CPI_PULSES - 2] + UNIT0_RESTART - (last + T_FWD_START), late);
    expect_count({step, ": CPI loads"}, cpi_loads.size(), 3);
    expect_count({step, ": cpi_dropped pulses"}, drops.size(), 1);
    expect_count({step, ": CPI_EARLY flags"}, early_flags.size(), 1);
    if (drops.size() == 1 && early_flags.size() == 1 && cpi_loads.size() == 3) begin
      expect_count({step, ": CPI_EARLY in the cycle of the drop"}, early_flags[0] - drops[0], 0);
      expect_count({step, ": drop after the last sample"}, drops[0] - last, T_FWD_START + late);
      expect_count({step, ": dropped CPI count"}, dropped_counts[0], cpi_loads[1][6] ? 6 : 5);
      expect_count({step, ": half of the second CPI"}, cpi_loads[1][6], 1 - cpi_loads[0][6]);
      $display("sequencer: %s, one drop at cycle %0d, %0d cycles after the last sample, DROPPED_CPI %0d",
               step, drops[0], drops[0] - last, dropped_counts[0]);
    end
    expect_count({step, ": windows passed on without a transform"}, drop_visits.size(), 1);
    expect_count({step, ": forward starts"}, fwd_starts.size(), 2 * CPI_PULSES - 1);
    for (int n = 0; n < CPI_PULSES && CPI_PULSES - 1 + n < fwd_starts.size(); n++) begin
      expect_count($sformatf("%s: third CPI window %0d forward start", step, n),
                   fwd_starts[CPI_PULSES - 1 + n] - window_end[CPI_PULSES + n], T_FWD_START);
    end
    expect_count({step, ": Doppler starts"}, doppler_starts.size(), 1);
    expect_count({step, ": CFAR starts"}, cfar_starts.size(), 1);
    if (doppler_starts.size() == 1 && cfar_starts.size() == 1) begin
      expect_count({step, ": Doppler start"}, doppler_starts[0] - window_end[$], T_DOPPLER);
      expect_count({step, ": CFAR start"}, cfar_starts[0] - window_end[$], T_CFAR);
    end
    expect_flags(step, 6'b101010);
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

    // The early tbi_cpi drops the B CPI. The A CPI's second window would
    // start 310 cycles late, so it drops the A CPI while framed: its third
    // strobe overruns before the drop, and its fourth is not framed.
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
    expect_count("forward starts", fwd_starts.size(), 16 + 3 + 1);
    expect_count("CPI_STATE busy, framing, half and count", int'(cpi_state & 16'hF00F), 16'h1002);
    expect_count("Doppler starts", doppler_starts.size(), 1);
    expect_count("dropped CPIs", drops.size(), 2);
    expect_count("windows passed on without a transform", drop_visits.size(), 1);
    if (dropped_counts.size() == 2) begin
      expect_count("count of the CPI dropped while framed", dropped_counts[1], 6);
    end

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

    $display("sequencer: window 5 of a CPI 65 cycles late");
    compute_reset(cycle + 5, 4);
    clear_records();
    framed_drop_run(cycle + 100);

    $display("sequencer: window 5 80 cycles late, after an early tbi_cpi");
    compute_reset(cycle + 5, 4);
    clear_records();
    ended_drop_run(cycle + 100);

    $display("sequencer: window 6 loading when window 5 drops its CPI");
    compute_reset(cycle + 5, 4);
    clear_records();
    discard_run(cycle + 100, 1'b0);

    $display("sequencer: window 6 framed in the cycle in which window 5 drops its CPI");
    compute_reset(cycle + 5, 4);
    clear_records();
    discard_run(cycle + 100, 1'b1);

    // The second CPI's first strobe overruns, which the replica model does
    // not follow, so it is left out for this step.
    $display("sequencer: last window dropped in the cycle of an early tbi_cpi");
    compute_reset(cycle + 5, 4);
    clear_records();
    track = 1'b0;
    same_cycle_run(cycle + 100);
    compute_reset(cycle + 5, 4);
    track = 1'b1;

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
