// CPI and work-buffer sequencer

module kp_sequencer
  import kp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // registered timing bus
  input  logic         tb_pulse,
  input  logic         tb_cpi,
  input  logic [1:0]   tb_wave,

  // sample loader
  output logic         frame,
  input  logic         window_open,
  input  logic         window_done,

  // work-buffer roles, one bit per buffer
  output logic [WORK_BUFFERS-1:0] role_load,
  output logic [WORK_BUFFERS-1:0] role_unit0,
  output logic [WORK_BUFFERS-1:0] role_unit1,

  // range unit 0, which also runs the replica multiply
  output logic         rtu0_start,
  output logic         rtu0_inverse,
  output logic         rtu0_multiply,
  output logic         rtu0_use_b,
  input  logic         rtu0_busy,
  input  logic         rtu0_done,

  // range unit 1 and corner-turn writer
  output logic         rtu1_start,
  input  logic         rtu1_busy,
  input  logic         rtu1_done,
  output logic         ct_start,
  output logic [3:0]   ct_position,
  output logic         ct_pair_add,
  output logic         ct_half,
  input  logic         ct_busy,
  input  logic         ct_done,

  // post-CPI timeline
  output logic         doppler_start,
  output logic         cfar_start,
  output logic         post_half,
  output logic         post_pair,
  output logic [255:0] post_window,
  output logic [11:0]  post_threshold,
  output logic [3:0]   post_cpi,

  // parameter sets of both halves
  input  logic [255:0] set0_window,
  input  logic [255:0] set1_window,
  input  logic [11:0]  set0_threshold,
  input  logic [11:0]  set1_threshold,
  input  logic [1:0]   set0_wave,
  input  logic [1:0]   set1_wave,
  input  logic [3:0]   set0_cpi,
  input  logic [3:0]   set1_cpi,

  // register file
  output logic         cpi_load,
  output logic         cpi_half,
  output logic [1:0]   cpi_wave,
  output logic [3:0]   cpi_count,
  output logic [5:0]   status_set,
  output logic [1:0]   replica_busy,
  output logic [15:0]  cpi_state,
  output logic         cpi_dropped,
  output logic [3:0]   dropped_cpi,
  input  logic         count_write,
  input  logic [3:0]   count_value
);

  localparam bit SINGLE = RANGE_UNITS == 1;
  localparam logic [WORK_BUFFERS-1:0] FIRST_BUFFER = WORK_BUFFERS'(1);

  // Counters hold the cycle count from the CPI's last sample at the port.
  // The loader reports a window one cycle after the port (input register),
  // so the count is 2 in the cycle after that report.
  localparam int COUNT_AFTER_DONE = 2;
  localparam int DUE_WIDTH = $clog2(T_FWD_START);

  // late-window timer: a 7-bit LFSR (x^7 + x^6 + 1, period 127)
  localparam logic [6:0] LATE_SEED = 7'd1;

  function automatic logic [6:0] late_step(input logic [6:0] state);
    return {state[5:0], state[6] ^ state[5]};
  endfunction

  function automatic logic [6:0] late_state_after(input int steps);
    logic [6:0] state;
    state = LATE_SEED;
    for (int step = 0; step < steps; step++) begin
      state = late_step(state);
    end
    return state;
  endfunction

  localparam logic [6:0] LATE_LAST_STATE = late_state_after(LAST_LATE_LIMIT - 1);
  localparam int POST_WIDTH = $clog2(T_CFAR);

  typedef enum logic [2:0] {
    B_FREE,
    B_LOAD,
    B_READY,
    B_UNIT0,
    B_WAIT1,
    B_UNIT1
  } buffer_state_t;

  typedef enum logic [2:0] {
    S_IDLE,
    S_FWD,
    S_MULT,
    S_INV,
    S_CT
  } step_t;

  typedef struct packed {
    logic       use_b;
    logic [3:0] position;
    logic       pair_add;
    logic       half;
  } tag_t;

  buffer_state_t buffer_state [WORK_BUFFERS];
  tag_t          buffer_tag [WORK_BUFFERS];
  logic [WORK_BUFFERS-1:0] buffer_due;
  logic [WORK_BUFFERS-1:0] is_free;
  logic [WORK_BUFFERS-1:0] is_ready;
  logic [WORK_BUFFERS-1:0] is_waiting;
  logic [WORK_BUFFERS-1:0] load_ptr;
  logic [WORK_BUFFERS-1:0] unit0_ptr;
  logic [WORK_BUFFERS-1:0] unit1_ptr;
  logic [WORK_BUFFERS-1:0] ct_ptr;

  logic          framing;
  logic          complete;
  logic          any_cpi;
  logic          fill_half;
  logic [4:0]    window_count;

  logic          window_closing;
  logic          framing_on;
  logic          strobe_open;
  logic          strobe_free;
  logic          cpi_event;
  logic          cpi_reserved;
  logic          cpi_accept;
  logic          cpi_early;
  logic          pulse_extra;
  logic          pulse_event;
  logic [WORK_BUFFERS-1:0] frame_ptr;
  logic [WORK_BUFFERS-1:0] freed_now;
  logic          buffer_free;
  logic          overrun;
  logic          cpi_last_done;

  logic [3:0]    pulse_index;
  logic [1:0]    pulse_wave;
  logic          pulse_pair;
  tag_t          frame_tag;

  logic [DUE_WIDTH-1:0]  due_count;
  logic                  due_running;
  logic [WORK_BUFFERS-1:0] due_buffer;
  logic                  due_now;
  logic [6:0]            late_timer;
  logic                  due_late;
  logic                  due_same;
  logic                  window_late;

  step_t         unit0_step;
  logic          unit0_ending;
  logic          unit0_busy;
  logic          unit0_done;
  logic          unit0_end;
  logic          fwd_go;
  logic          fwd_due;
  logic          start_too_late;
  logic          fwd_run;
  logic          fwd_drop;
  logic          last_drop;
  logic          cpi_drop;
  logic          discard;
  logic          due_started;
  logic          unit0_release;
  logic          ct_start_unit0;

  logic          inv_go;
  logic          unit1_release;
  logic          ct_start_unit1;

  logic [POST_WIDTH-1:0] post_count;
  logic                  post_running;
  logic [1:0]            post_wave;
  logic                  lost_half;
  logic [3:0]            lost_cpi;

  // classify the strobe
  // A window ends in the cycle of its last sample, ahead of a strobe in that
  // cycle, because the copies below the top one see that strobe only after
  // the window. The strobe then finds the CPI, the half and the load pointer
  // as they stand after the window.
  assign window_closing = window_open & ~window_done;
  assign cpi_last_done = window_done & framing & (window_count == 5'(CPI_PULSES));
  assign framing_on = framing & ~cpi_last_done;
  assign strobe_open = tb_pulse & window_closing;
  assign strobe_free = tb_pulse & ~window_closing;
  assign cpi_event = strobe_free & tb_cpi;
  assign cpi_reserved = cpi_event & (tb_wave == WAVE_RESERVED);
  assign cpi_accept = cpi_event & ~cpi_reserved;
  assign cpi_early = cpi_event & framing_on;
  assign pulse_extra = strobe_free & ~tb_cpi & (complete | cpi_last_done);
  assign pulse_event = cpi_accept | (strobe_free & ~tb_cpi & framing_on);

  // find the buffer for the framed window
  // A discarded window frees its own buffer as it completes, and the load
  // pointer stays on it.
  assign frame_ptr = (window_done & ~discard) ? {load_ptr[WORK_BUFFERS-2:0], load_ptr[WORK_BUFFERS-1]} : load_ptr;
  assign freed_now = {WORK_BUFFERS{window_done & discard}} & load_ptr;
  assign buffer_free = |(frame_ptr & (is_free | freed_now));
  assign frame = pulse_event & buffer_free;
  assign overrun = pulse_event & ~buffer_free;

  // tag the framed pulse
  assign pulse_index = cpi_accept ? 4'd0 : window_count[3:0];
  assign pulse_wave = cpi_accept ? tb_wave : cpi_wave;
  assign pulse_pair = pulse_wave == WAVE_PAIR;
  assign frame_tag.use_b = (pulse_wave == WAVE_B) | (pulse_pair & pulse_index[0]);
  assign frame_tag.position = pulse_pair ? {1'b0, pulse_index[3:1]} : pulse_index;
  assign frame_tag.pair_add = pulse_pair & pulse_index[0];
  assign frame_tag.half = fill_half ^ cpi_last_done;

  // track the CPI being framed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing <= 1'b0;
      complete <= 1'b0;
      any_cpi <= 1'b0;
      fill_half <= 1'b0;
      window_count <= 5'd0;
      cpi_wave <= WAVE_A;
      cpi_count <= 4'd0;
      cpi_load <= 1'b0;
    end else begin
      cpi_load <= cpi_accept;
      if (cpi_last_done) begin
        fill_half <= ~fill_half;
      end
      if (cpi_accept) begin
        framing <= 1'b1;
        complete <= 1'b0;
        any_cpi <= 1'b1;
        window_count <= {4'd0, frame};
        cpi_wave <= tb_wave;
        if (any_cpi) begin
          cpi_count <= cpi_count + 4'd1;
        end
      end else if (cpi_reserved) begin
        framing <= 1'b0;
        complete <= 1'b0;
      end else if (cpi_last_done) begin
        framing <= 1'b0;
        complete <= 1'b1;
      end else if (frame) begin
        window_count <= window_count + 5'd1;
      end

      // end the framing of a CPI dropped while it is framed
      if (cpi_drop & ~cpi_accept) begin
        framing <= 1'b0;
      end

      // take the count from the host
      // The CPI accepted in the same cycle carries the written count.
      // Otherwise the next one does, so its increment is skipped.
      if (count_write) begin
        cpi_count <= count_value;
        any_cpi <= cpi_accept;
      end
    end
  end

  assign cpi_half = fill_half;
  assign cpi_state = {replica_busy, framing, fill_half, 3'd0, window_count, cpi_count};

  // discard the window that is loading when its CPI is dropped
  // Its buffer returns to free when the window completes, with no turn in
  // the range units, so that the next CPI's first strobe finds it. No strobe
  // is taken while that window is open, so the next tbi_cpi ends the discard.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (cpi_event) begin
      discard <= 1'b0;
    end else if (cpi_drop & (window_closing | frame)) begin
      discard <= 1'b1;
    end
  end

  // time the forward start of each completed window
  // Windows complete at least 2,048 cycles apart, so one timer serves them all.
  // A discarded window does not start the timer, because it never waits.
  assign due_now = due_running & (due_count == DUE_WIDTH'(T_FWD_START - 1));
  assign window_late = due_now & ~(fwd_go & |(unit0_ptr & due_buffer));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_count <= '0;
      due_running <= 1'b0;
      due_buffer <= '0;
    end else begin
      if (window_done) begin
        due_count <= DUE_WIDTH'(COUNT_AFTER_DONE);
        due_running <= ~discard;
        due_buffer <= load_ptr;
      end else if (due_now) begin
        due_running <= 1'b0;
      end else if (due_running) begin
        due_count <= due_count + 1'b1;
      end
    end
  end

  // time the wait of a due window for unit 0
  // The timer restarts in the due cycle, and due_late rises once the window
  // would start more than LAST_LATE_LIMIT cycles late. It is an LFSR, so
  // that each stage is one gate deep. due_late restarts in the cycle after
  // the window completes, which the due count marks. due_same is set in the
  // window's own completion cycle, so that a tbi_cpi in that cycle, which
  // comes after the window, leaves the window to the CPI before.
  assign due_started = due_running & (due_count == DUE_WIDTH'(COUNT_AFTER_DONE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_timer <= '0;
      due_late <= 1'b0;
      due_same <= 1'b0;
    end else begin
      late_timer <= due_now ? LATE_SEED : late_step(late_timer);
      if (due_started) begin
        due_late <= 1'b0;
      end else if (!due_running && late_timer == LATE_LAST_STATE) begin
        due_late <= 1'b1;
      end

      // a tbi_cpi after the window leaves the window's CPI behind
      if (cpi_event) begin
        due_same <= 1'b0;
      end else if (window_done & ~discard) begin
        due_same <= 1'b1;
      end
    end
  end

  // unit 0 steps: forward transform, multiply, and with one unit also the rest
  always_comb begin
    unit0_busy = 1'b0;
    unit0_done = 1'b0;
    case (unit0_step)
      S_FWD, S_MULT, S_INV: begin
        unit0_busy = rtu0_busy;
        unit0_done = rtu0_done;
      end
      S_CT: begin
        unit0_busy = ct_busy;
        unit0_done = ct_done;
      end
      default: begin
      end
    endcase
  end

  assign unit0_end = unit0_ending & ~unit0_busy;
  assign fwd_due = |(unit0_ptr & is_ready & (buffer_due | ({WORK_BUFFERS{due_now}} & due_buffer)));
  assign fwd_go = (unit0_step == S_IDLE) & fwd_due;

  // drop every window that would start too late
  // Unit 0 takes such a window straight to the end of its multiply step
  // without starting the transform, so no window starts more than the limit
  // late and no CPI inherits more lateness than that. With two units, the
  // only window that can start between these counts of the post-CPI
  // timeline is the CPI's last one, so its drop also stops the CPI's Doppler
  // and CFAR passes, and the corner-turn writer and the post clients never
  // meet on one half. The due count and the post-CPI count start together
  // at a CPI's last window, so due_late rises for that window in the cycle
  // in which start_too_late does. The drop of
  // an earlier window of the CPI being framed ends its framing. A window of
  // a CPI that a later tbi_cpi already ended is dropped without a flag.
  assign start_too_late = !SINGLE & post_running
                        & (post_count >= POST_WIDTH'(T_FWD_START + LAST_LATE_LIMIT))
                        & (post_count < POST_WIDTH'(NEXT_CPI_START));
  assign fwd_drop = fwd_go & due_late;
  assign fwd_run = fwd_go & ~due_late;
  assign last_drop = fwd_go & start_too_late;
  assign cpi_drop = fwd_drop & framing & due_same;

  // refuse one unit, where earlier windows of a CPI start in the range of
  // its last one and the rule was not worked out
  if (SINGLE) begin : g_one_unit_refused
    $fatal(1, "kp_sequencer: the late-window rule of revision 4 needs two range units (design review R26), RANGE_UNITS = 1 is not supported");
  end
  assign unit0_release = unit0_end & (SINGLE ? (unit0_step == S_CT) : (unit0_step == S_MULT));
  assign ct_start_unit0 = SINGLE & unit0_end & (unit0_step == S_INV);
  assign rtu0_inverse = unit0_step == S_INV;
  assign rtu0_multiply = unit0_step == S_MULT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit0_ending <= 1'b0;
      unit0_ptr <= FIRST_BUFFER;
    end else begin
      if (unit0_done | fwd_drop) begin
        unit0_ending <= 1'b1;
      end else if (unit0_end) begin
        unit0_ending <= 1'b0;
      end
      if (unit0_release) begin
        unit0_ptr <= {unit0_ptr[WORK_BUFFERS-2:0], unit0_ptr[WORK_BUFFERS-1]};
      end
    end
  end

  // The start and the step hold off host accesses to the replica RAM, whose
  // pin registers have no reset, so they reset on the clk edge alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit0_step <= S_IDLE;
      rtu0_start <= 1'b0;
    end else begin
      rtu0_start <= fwd_run | (unit0_end & (unit0_step == S_FWD)) | (SINGLE & unit0_end & (unit0_step == S_MULT));
      if (fwd_run) begin
        unit0_step <= S_FWD;
      end else if (fwd_drop) begin
        unit0_step <= S_MULT;
      end else if (unit0_end) begin
        case (unit0_step)
          S_FWD: unit0_step <= S_MULT;
          S_MULT: unit0_step <= SINGLE ? S_INV : S_IDLE;
          S_INV: unit0_step <= S_CT;
          default: unit0_step <= S_IDLE;
        endcase
      end
    end
  end

  // unit 1 steps: inverse transform, corner-turn output
  if (SINGLE) begin : g_one_unit
    assign inv_go = 1'b0;
    assign unit1_release = 1'b0;
    assign ct_start_unit1 = 1'b0;
    assign rtu1_start = 1'b0;
    assign unit1_ptr = '0;
    assign ct_ptr = unit0_ptr;
  end else begin : g_two_units
    step_t unit1_step;
    logic  unit1_ending;
    logic  unit1_busy;
    logic  unit1_done;
    logic  unit1_end;

    assign unit1_busy = (unit1_step == S_CT) ? ct_busy : rtu1_busy;
    assign unit1_done = (unit1_step == S_CT) ? ct_done : rtu1_done;
    assign unit1_end = unit1_ending & ~unit1_busy;
    assign inv_go = (unit1_step == S_IDLE) & |(unit1_ptr & is_waiting);
    assign unit1_release = unit1_end & (unit1_step == S_CT);
    assign ct_start_unit1 = unit1_end & (unit1_step == S_INV);
    assign ct_ptr = unit1_ptr;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        unit1_step <= S_IDLE;
        unit1_ending <= 1'b0;
        unit1_ptr <= FIRST_BUFFER;
        rtu1_start <= 1'b0;
      end else begin
        rtu1_start <= inv_go;
        if (unit1_done) begin
          unit1_ending <= 1'b1;
        end else if (unit1_end) begin
          unit1_ending <= 1'b0;
        end
        if (inv_go) begin
          unit1_step <= S_INV;
        end else if (unit1_end) begin
          unit1_step <= (unit1_step == S_INV) ? S_CT : S_IDLE;
        end
        if (unit1_release) begin
          unit1_ptr <= {unit1_ptr[WORK_BUFFERS-2:0], unit1_ptr[WORK_BUFFERS-1]};
        end
      end
    end
  end

  // corner-turn writer controls follow the tag of its buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_start <= 1'b0;
    end else begin
      ct_start <= ct_start_unit0 | ct_start_unit1;
    end
  end

  always_comb begin
    rtu0_use_b = 1'b0;
    ct_position = '0;
    ct_pair_add = 1'b0;
    ct_half = 1'b0;
    for (int b = 0; b < WORK_BUFFERS; b++) begin
      if (unit0_ptr[b]) begin
        rtu0_use_b = buffer_tag[b].use_b;
      end
      if (ct_ptr[b]) begin
        ct_position = buffer_tag[b].position;
        ct_pair_add = buffer_tag[b].pair_add;
        ct_half = buffer_tag[b].half;
      end
    end
  end

  // move buffers through their roles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_ptr <= FIRST_BUFFER;
      for (int b = 0; b < WORK_BUFFERS; b++) begin
        buffer_state[b] <= B_FREE;
        buffer_tag[b] <= '0;
        buffer_due[b] <= 1'b0;
      end
    end else begin
      load_ptr <= frame_ptr;
      for (int b = 0; b < WORK_BUFFERS; b++) begin
        case (buffer_state[b])
          B_FREE: begin
            if (frame & frame_ptr[b]) begin
              buffer_state[b] <= B_LOAD;
              buffer_tag[b] <= frame_tag;
            end
          end
          B_LOAD: begin
            if (window_done & load_ptr[b]) begin
              if (!discard) begin
                buffer_state[b] <= B_READY;
              end else if (!(frame & frame_ptr[b])) begin
                buffer_state[b] <= B_FREE;
              end else begin
                buffer_tag[b] <= frame_tag;
              end
            end
          end
          B_READY: begin
            if (due_now & due_buffer[b]) begin
              buffer_due[b] <= 1'b1;
            end
            if (fwd_go & unit0_ptr[b]) begin
              buffer_state[b] <= B_UNIT0;
              buffer_due[b] <= 1'b0;
            end
          end
          B_UNIT0: begin
            if (unit0_release & unit0_ptr[b]) begin
              buffer_state[b] <= SINGLE ? B_FREE : B_WAIT1;
            end
          end
          B_WAIT1: begin
            if (inv_go & unit1_ptr[b]) begin
              buffer_state[b] <= B_UNIT1;
            end
          end
          B_UNIT1: begin
            if (unit1_release & unit1_ptr[b]) begin
              buffer_state[b] <= B_FREE;
            end
          end
          default: begin
            buffer_state[b] <= B_FREE;
          end
        endcase
      end
    end
  end

  // decode buffer states
  always_comb begin
    for (int b = 0; b < WORK_BUFFERS; b++) begin
      is_free[b] = buffer_state[b] == B_FREE;
      is_ready[b] = buffer_state[b] == B_READY;
      is_waiting[b] = buffer_state[b] == B_WAIT1;
    end
  end

  // mark the replicas still in use
  // A replica is in use while the CPI being framed selects it, and while a
  // framed window that selects it has not ended its replica multiply: loading,
  // waiting for unit 0, or in unit 0 up to the end of the multiply.
  always_comb begin
    logic needs;
    replica_busy[0] = framing & ((cpi_wave == WAVE_A) | (cpi_wave == WAVE_PAIR));
    replica_busy[1] = framing & ((cpi_wave == WAVE_B) | (cpi_wave == WAVE_PAIR));
    for (int b = 0; b < WORK_BUFFERS; b++) begin
      needs = (buffer_state[b] == B_LOAD) | (buffer_state[b] == B_READY)
            | ((buffer_state[b] == B_UNIT0) & ((unit0_step == S_FWD) | (unit0_step == S_MULT)));
      replica_busy[0] = replica_busy[0] | (needs & ~buffer_tag[b].use_b);
      replica_busy[1] = replica_busy[1] | (needs & buffer_tag[b].use_b);
    end
  end

  // decode roles for the bank muxes
  // With one range unit the corner-turn writer takes the buffer in the
  // unit 1 role, because unit 0's clients are idle by then.
  always_comb begin
    for (int b = 0; b < WORK_BUFFERS; b++) begin
      role_load[b] = buffer_state[b] == B_LOAD;
      role_unit0[b] = (buffer_state[b] == B_UNIT0) & ~(SINGLE & (unit0_step == S_CT));
      role_unit1[b] = (buffer_state[b] == B_UNIT1) | (SINGLE & (buffer_state[b] == B_UNIT0) & (unit0_step == S_CT));
    end
  end

  // run the post-CPI timeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_count <= '0;
      post_running <= 1'b0;
      post_half <= 1'b0;
      doppler_start <= 1'b0;
      cfar_start <= 1'b0;
    end else begin
      doppler_start <= post_running & (post_count == POST_WIDTH'(T_DOPPLER - 1));
      cfar_start <= post_running & (post_count == POST_WIDTH'(T_CFAR - 1));
      if (cpi_last_done) begin
        post_count <= POST_WIDTH'(COUNT_AFTER_DONE);
        post_running <= 1'b1;
        post_half <= fill_half;
      end else if (post_running) begin
        post_count <= post_count + 1'b1;
        if (post_count == POST_WIDTH'(T_CFAR - 1)) begin
          post_running <= 1'b0;
        end
      end

      // stop the timeline of a dropped CPI
      if (last_drop) begin
        post_running <= 1'b0;
      end
    end
  end

  // name the CPI lost in the cycle before
  // Its count is still in its half's parameter set: a CPI dropped at its
  // last window is in the processed half, and a CPI that ended early, by a
  // tbi_cpi or by a drop while it is framed, is in the half being filled,
  // whose set is rewritten only at the end of this cycle.
  assign lost_half = status_set[ST_CPI_EARLY] ? fill_half : post_half;
  assign lost_cpi = lost_half ? set1_cpi : set0_cpi;

  // select the parameter set of the processed half
  assign post_wave = post_half ? set1_wave : set0_wave;
  assign post_pair = post_wave == WAVE_PAIR;
  assign post_window = post_half ? set1_window : set0_window;
  assign post_cpi = post_half ? set1_cpi : set0_cpi;

  // The threshold feeds the CFAR multiplier directly, so its select gets a
  // register. The set is stable long before the CFAR pass starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_threshold <= '0;
    end else begin
      post_threshold <= post_half ? set1_threshold : set0_threshold;
    end
  end

  // flag errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_set <= '0;
      cpi_dropped <= 1'b0;
      dropped_cpi <= 4'd0;
    end else begin
      cpi_dropped <= last_drop | cpi_drop | cpi_early;
      if (cpi_dropped) begin
        dropped_cpi <= lost_cpi;
      end
      status_set[ST_STROBE_IGNORED] <= strobe_open;
      status_set[ST_OVERRUN] <= overrun;
      status_set[ST_PULSE_EXTRA] <= pulse_extra;
      status_set[ST_CPI_EARLY] <= cpi_early | cpi_drop;
      status_set[ST_WAVE_RESERVED] <= cpi_reserved;
      status_set[ST_WINDOW_LATE] <= window_late;
    end
  end

endmodule
