// Samples and timing bus

longint drive_cycle = 0;
bit     stream_on = 1'b0;
int     sample_spacing = 8;
longint grid_origin = 0;
bit     noise_on = 1'b0;

// window feed, following the framing rule of the interface
bit     arm_pending = 1'b0;
int     arm_base = 0;
int     arm_tag = -1;
bit     feed_open = 1'b0;
int     feed_base = 0;
int     feed_count = 0;
int     feed_tag = -1;
int     windows_completed = 0;
longint window_done_cycle = -1;

// travels with the sample, read by the report checker
int     sample_tag = -1;

// progress shared with the register host
int     cpis_sent = 0;
int     jobs_done = 0;
int     clk_stage = 0;
int     host_stage = 0;

// pulse plan of the case player
int     pulse_interval = 2400;
int     strobe_lead = 4;
bit     strobe_aligned = 1'b1;
int     cpi_gap [MAX_CASE_CPIS];
int     stray_cpi = -1;
int     stray_pulse = -1;
bit     extra_pulse = 1'b0;
int     stray_sent = 0;
longint cpi_landing [MAX_CASE_CPIS];
int     extra_sent = 0;
bit     case_played = 1'b0;
int     cpi_gate = MAX_CASE_CPIS;
int     jitter_interval = -1;

// strobe request for the driver
bit         strobe_pending = 1'b0;
longint     strobe_cycle = 0;
bit         strobe_cpi = 1'b0;
logic [1:0] strobe_wave = 2'd0;
int         strobe_window = -1;
int         strobe_tag = -1;

// The driver runs at every clk edge and drives the inputs for the cycle that
// follows, numbered drive_cycle. The monitor sees them at the next edge with
// the same number.
always @(posedge clk) begin : driver
  logic [31:0] word;
  int tag_now;
  bit pulse;

  drive_cycle++;

  // drive the sample stream
  tag_now = -1;
  word = $urandom;
  if (stream_on && drive_cycle >= grid_origin && (drive_cycle - grid_origin) % sample_spacing == 0) begin
    if (arm_pending) begin
      feed_open = 1'b1;
      feed_base = arm_base;
      feed_count = 0;
      feed_tag = arm_tag;
      arm_pending = 1'b0;
    end
    if (feed_open) begin
      word = case_sample[feed_base + feed_count][31:0];
      feed_count++;
      if (feed_count == 256) begin
        feed_open = 1'b0;
        tag_now = feed_tag;
        windows_completed++;
        window_done_cycle = drive_cycle;
      end
    end
    smp_valid <= 1'b1;
  end else begin
    smp_valid <= 1'b0;
  end
  smp_i <= word[31:16];
  smp_q <= word[15:0];
  sample_tag <= tag_now;

  // drive the timing bus
  pulse = 1'b0;
  if (strobe_pending && strobe_cycle < drive_cycle) begin
    fail($sformatf("bench: strobe planned for cycle %0d, missed", strobe_cycle));
    strobe_pending = 1'b0;
  end
  word = $urandom;
  if (noise_on) begin
    if (strobe_pending && strobe_cycle == drive_cycle)
      strobe_pending = 1'b0;
    tbi_pulse <= word[0];
    tbi_cpi <= word[1];
    tbi_wave <= word[3:2];
  end else if (strobe_pending && strobe_cycle == drive_cycle) begin
    pulse = 1'b1;
    tbi_pulse <= 1'b1;
    tbi_cpi <= strobe_cpi;
    tbi_wave <= strobe_cpi ? strobe_wave : word[1:0];
  end else begin
    tbi_pulse <= 1'b0;
    tbi_cpi <= 1'b0;
    tbi_wave <= word[1:0];
  end

  // arm a window for the first sample after this cycle
  if (pulse) begin
    strobe_pending = 1'b0;
    if (strobe_window >= 0) begin
      if (feed_open || arm_pending)
        fail("bench: a window was armed while another one is open");
      arm_pending = 1'b1;
      arm_base = strobe_window;
      arm_tag = strobe_tag;
    end
  end
end

task automatic step();
  @(posedge clk);
endtask

task automatic step_until(input longint last_cycle);
  while (drive_cycle < last_cycle)
    step();
endtask

task automatic idle(input int cycles);
  repeat (cycles) step();
endtask

task automatic start_stream(input int spacing);
  sample_spacing = spacing;
  grid_origin = drive_cycle + 8;
  stream_on = 1'b1;
endtask

function automatic longint next_grid(input longint at);
  if (at <= grid_origin)
    return grid_origin;
  return grid_origin + ((at - grid_origin + sample_spacing - 1) / sample_spacing) * sample_spacing;
endfunction

// Strobe placed exactly lead cycles before the first grid sample at or after
// start + lead.
function automatic longint aligned_strobe(input longint start, input int lead);
  return next_grid(start + lead) - lead;
endfunction

// Returns after the edge that starts the strobe cycle.
task automatic strobe_at(input longint at, input bit cpi, input logic [1:0] wave,
                         input int window, input int tag);
  if (at <= drive_cycle + 1)
    fail($sformatf("bench: strobe planned for cycle %0d, already at %0d", at, drive_cycle));
  strobe_cycle = at;
  strobe_cpi = cpi;
  strobe_wave = wave;
  strobe_window = window;
  strobe_tag = tag;
  strobe_pending = 1'b1;
  while (strobe_pending)
    step();
endtask

task automatic clk_wait_host(input int stage);
  while (host_stage < stage)
    step();
endtask

// Cycles from a strobe to the end of its window, with the first sample
// strictly after the strobe cycle
function automatic longint strobe_to_done(input longint at);
  return next_grid(at + 1) + 255 * sample_spacing - at;
endfunction

// First unaligned strobe at or after planned whose 16th window completes
// interval cycles after its 15th. A 15th strobe in the cycle of a sample is
// skipped, which with 9-cycle samples and 2,400-cycle strobes keeps every
// strobe off a sample cycle.
function automatic longint phased_strobe(input longint planned, input int interval);
  longint at;
  longint lead;

  for (int shift = 0; shift < 2 * sample_spacing; shift++) begin
    at = planned + shift;
    lead = next_grid(at + 14 * pulse_interval + 1) - (at + 14 * pulse_interval);
    if (lead < sample_spacing
        && pulse_interval + strobe_to_done(at + 15 * pulse_interval) - strobe_to_done(at + 14 * pulse_interval) == interval)
      return at;
  end
  fail($sformatf("bench: no strobe phase gives a last window %0d cycles after the one before", interval));
  return planned;
endfunction

// Play every CPI of the loaded case. A CPI's first strobe waits for the host
// to finish that CPI's register writes, and for cpi_gate to pass it.
task automatic play_case(input longint first_strobe);
  longint planned;
  longint at;
  int pulse_index;
  int run_cpi;
  bit framed;

  planned = first_strobe;
  pulse_index = 0;
  for (int c = 0; c < case_cpis; c++) begin
    while (jobs_done <= c || c >= cpi_gate)
      step();
    for (int p = 0; p < cpi_pulses(c); p++) begin
      if (planned <= drive_cycle)
        planned = drive_cycle + 16;
      at = strobe_aligned ? aligned_strobe(planned, strobe_lead) : planned;
      if (c == 0 && p == 0 && !strobe_aligned && jitter_interval > 0)
        at = phased_strobe(planned, jitter_interval);
      framed = p < 16 && cpi_wave(c) != 2'd3;
      run_cpi = -1;
      if (framed && p == 15)
        run_cpi = expect_cpi(c, 1'b1);
      strobe_at(at, p == 0, cpi_wave(c), framed ? 256 * pulse_index : -1, run_cpi);
      if (p == 0) begin
        cpis_sent++;
        cpi_landing[c] = -1;
        if (run_cpis > 0 && rc_last_sample[run_cpis - 1] >= 0)
          cpi_landing[c] = at - rc_last_sample[run_cpis - 1];
        $display("[%0d] CPI %0d: tbi_cpi, wave %0d, %0d pulses every %0d cycles, %0d cycles after the last sample before",
                 drive_cycle, c, cpi_wave(c), cpi_pulses(c), pulse_interval, cpi_landing[c]);
      end
      pulse_index++;
      planned = at + pulse_interval;

      // stray strobe in the middle of this window
      if (c == stray_cpi && p == stray_pulse) begin
        strobe_at(at + 1000, 1'b0, 2'd0, -1, -1);
        stray_sent++;
      end
    end
    if (c + 1 < case_cpis)
      planned = at + cpi_gap[c + 1];
  end

  // 17th pulse of the last CPI
  if (extra_pulse) begin
    strobe_at(aligned_strobe(planned, strobe_lead), 1'b0, 2'd0, -1, -1);
    extra_sent++;
  end
  case_played = 1'b1;
endtask

// Play the first pulses of case CPI c from the planned cycle on.
task automatic play_cpi(input int c, input bit expect_reports, input int pulses,
                        inout longint planned, output int run_cpi);
  longint at;
  bit framed;

  run_cpi = -1;
  for (int p = 0; p < pulses; p++) begin
    if (planned <= drive_cycle + 1)
      planned = drive_cycle + 16;
    at = aligned_strobe(planned, strobe_lead);
    framed = p < 16;
    if (p == 15)
      run_cpi = expect_cpi(c, expect_reports);
    strobe_at(at, p == 0, cpi_wave(c), framed ? 256 * (case_pulse_first[c] + p) : -1, p == 15 ? run_cpi : -1);
    if (p == 0)
      $display("[%0d] case CPI %0d: tbi_cpi, wave %0d, reports %s", drive_cycle, c, cpi_wave(c),
               expect_reports ? "checked" : "not expected");
    planned = at + pulse_interval;
  end
endtask

// Strobes without tbi_cpi and without a window until the host reaches stage.
task automatic unframed_pulses(input int stage, inout longint planned);
  while (host_stage < stage) begin
    if (planned <= drive_cycle + 1)
      planned = drive_cycle + 16;
    strobe_at(aligned_strobe(planned, strobe_lead), 1'b0, 2'd0, -1, -1);
    planned = planned + pulse_interval;
    while (host_stage < stage && drive_cycle + 8 < planned)
      step();
  end
endtask
