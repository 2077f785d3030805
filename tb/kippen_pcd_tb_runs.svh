// Runs

function automatic string default_case(input string test);
  case (test)
    "regs", "resets", "framing", "jitter", "pri8000", "port_reset", "late_kept", "late_dropped": return "chirp";
    default: return test;
  endcase
endfunction

function automatic logic [7:0] case_flags();
  logic [7:0] flags;

  flags = '0;
  for (int c = 0; c < case_cpis; c++) begin
    if (cpi_pulses(c) > 16)
      flags |= PULSE_EXTRA;
    if (cpi_wave(c) == 2'd3)
      flags |= WAVE_RESERVED;
    if (c + 1 < case_cpis && cpi_pulses(c) < 16 && cpi_wave(c) != 2'd3)
      flags |= CPI_EARLY;
  end
  if (extra_pulse)
    flags |= PULSE_EXTRA;
  return flags;
endfunction

// replica that no CPI of the case uses, or -1
function automatic int free_replica();
  if (!replica_used(0))
    return 0;
  if (!replica_used(1))
    return 1;
  return -1;
endfunction

function automatic logic [23:0] replica_value(input int which, input int k);
  return case_replica[256 * which + k][23:0];
endfunction

function automatic logic [9:0] replica_address(input int which, input int k);
  return (which == 1 ? ADDR_REPLICA_B : ADDR_REPLICA_A) + 10'(k);
endfunction

// Budget for the watchdog: replica load, every CPI and the last reports.
function automatic longint case_budget(input int extra_cycles);
  return cycle + 80000 + 45000 * case_cpis + extra_cycles;
endfunction

// A case that cannot show what its run is for fails the run.
function automatic void check_case_shape();
  bit found;

  if ((test_name == "workload" || test_name == "jitter" || test_name == "pri8000") && case_cpis < 2)
    fail($sformatf("case %s: %s needs at least 2 CPIs", case_name, test_name));
  if (test_name == "workload") begin
    for (int c = 0; c < case_cpis; c++) begin
      if (!cpi_apply(c))
        fail($sformatf("case %s: CPI %0d does not change window and threshold", case_name, c));
      if (c > 0 && (cpi_wave(c) == cpi_wave(c - 1) || cpi_threshold(c) == cpi_threshold(c - 1)))
        fail($sformatf("case %s: CPI %0d keeps the wave select or threshold of the CPI before", case_name, c));
    end
  end
  if (test_name == "pair") begin
    found = 1'b0;
    for (int c = 1; c < case_cpis; c++) begin
      if (cpi_wave(c - 1) == 2'd2 && cpi_wave(c) < 2'd2)
        found = 1'b1;
    end
    if (!found)
      fail($sformatf("case %s: no pair CPI followed by a single-replica CPI", case_name));
  end
endfunction

// Jitter: with 9-cycle samples and 2,400-cycle strobes, windows complete
// 2,403, 2,403 and 2,394 cycles apart.
localparam int JITTER_SHORT = 2394;

// Read STATUS once the last window of each CPI has passed the cycle at which
// its forward transform must start.
task automatic window_late_polls();
  logic [31:0] data;

  for (int r = 0; r < case_cpis; r++) begin
    while (run_cpis <= r || rc_last_sample[r] < 0)
      @(posedge reg_clk);
    while (cycle < rc_last_sample[r] + 64)
      @(posedge reg_clk);
    reg_read(ADDR_STATUS, data);
    if (data[5] !== 1'b0)
      fail($sformatf("STATUS reads %03h %0d cycles after the last sample of run CPI %0d: WINDOW_LATE set",
                     data[11:0], cycle - rc_last_sample[r], r));
    else if ((data & STATUS_MASK) !== 32'h0)
      fail($sformatf("STATUS reads %03h after the last sample of run CPI %0d, expected 000", data[11:0], r));
    else
      $display("[%0d] host: STATUS 00 %0d cycles after the last sample of run CPI %0d", cycle,
               cycle - rc_last_sample[r], r);
  end
endtask

// Print the completion interval of every checked CPI's last window and the
// grid offsets of its windows, all taken from the ports. The offset of a
// window is its completion less its own tbi_pulse, less the smallest such
// lead of the run.
function automatic void jitter_report();
  longint least;
  longint interval;
  int found;
  int shown;
  string offsets;

  least = -1;
  for (int i = 0; i < port_window_done.size(); i++) begin
    if (least < 0 || port_window_done[i] - port_window_strobe[i] < least)
      least = port_window_done[i] - port_window_strobe[i];
  end
  shown = 0;
  for (int r = 0; r < run_cpis; r++) begin
    found = -1;
    for (int i = 0; i < port_window_done.size(); i++) begin
      if (port_window_done[i] == rc_last_sample[r])
        found = i;
    end
    if (found < 15) begin
      fail($sformatf("jitter: the last sample of run CPI %0d ends no 16th window framed at the ports", r));
      continue;
    end
    interval = port_window_done[found] - port_window_done[found - 1];
    offsets = "";
    for (int i = found - 15; i <= found; i++)
      offsets = {offsets, $sformatf(" %0d", port_window_done[i] - port_window_strobe[i] - least)};
    $display("jitter: run CPI %0d: last window completes %0d cycles after window 15, grid offsets of windows 1 to 16:%s",
             r, interval, offsets);
    if (rc_expect[r] && interval == JITTER_SHORT)
      shown++;
  end
  if (shown == 0)
    fail($sformatf("jitter: no checked CPI has a last window that completes %0d cycles after the one before",
                   JITTER_SHORT));
endfunction

// Cases played back to back
task automatic run_case_test(input int spacing, input bit aligned);
  logic [7:0] flags;
  longint latency;

  load_case(case_name);
  if (case_cpis == 0)
    return;
  check_case_shape();
  pulse_interval = 2400;
  strobe_aligned = aligned;
  foreach (cpi_gap[c]) cpi_gap[c] = pulse_interval;

  // The next tbi_cpi lands inside the Doppler pass, then inside the CFAR pass.
  if (test_name == "pri8000") begin
    foreach (cpi_gap[c]) cpi_gap[c] = c % 2 == 1 ? 8000 : 9800;
  end
  cycle_limit = case_budget(test_name == "pri8000" ? 8000 * case_cpis : 0);
  if (test_name == "jitter")
    jitter_interval = JITTER_SHORT;
  start_stream(spacing);

  fork
    begin
      load_replicas(replica_used(0), replica_used(1));
      host_cpi_jobs(1'b0);
    end
    begin
      play_case(drive_cycle + 64);
      wait_reports();
    end
    begin
      if (test_name == "jitter")
        window_late_polls();
    end
  join

  flags = case_flags();
  expect_status(flags, "STATUS after the last CPI");

  if (test_name == "pri8000") begin
    for (int c = 1; c < case_cpis; c++) begin
      if (c % 2 == 1 && (cpi_landing[c] < 4736 || cpi_landing[c] > 8864))
        fail($sformatf("CPI %0d: tbi_cpi %0d cycles after the last sample, outside the Doppler pass", c, cpi_landing[c]));
      if (c % 2 == 0 && (cpi_landing[c] < 8896 || cpi_landing[c] > 8896 + 22 + 129 * 15 + 127))
        fail($sformatf("CPI %0d: tbi_cpi %0d cycles after the last sample, outside the CFAR pass", c, cpi_landing[c]));
    end
  end

  if (test_name == "jitter")
    jitter_report();

  if (test_name == "workload") begin
    latency = largest_latency();
    if (shortest_interval <= 0 || latency < 0)
      fail("workload: no pulse interval or no report latency measured");
    $display("FIGURE range_line_cycles %0d", shortest_interval);
    $display("FIGURE report_latency_cycles %0d", latency);
  end
endtask

// Register map, replica RAM during processing and APPLY across tbi_cpi
int  traffic_accesses = 0;
bit  traffic_pause = 1'b0;
bit  traffic_stop = 1'b0;

task automatic replica_traffic();
  logic [31:0] data;
  logic [23:0] written;
  int free;
  int round;

  free = free_replica();
  round = 0;
  while (!traffic_stop || round == 0) begin
    for (int k = 0; k < 256; k++) begin
      if (traffic_stop && round > 0)
        break;
      while (traffic_pause)
        @(posedge reg_clk);
      for (int which = 0; which < 2; which++) begin
        if (which == free) begin
          written = replica_value(which, k) ^ 24'(32'h9E3779B9 * (round + 1));
          reg_write(replica_address(which, k), {8'hA5, written});
          reg_read(replica_address(which, k), data);
          if (data[23:0] !== written)
            fail($sformatf("replica %0d word %0d reads %06h during processing, written %06h", which, k, data[23:0], written));
          traffic_accesses += 2;
        end else begin
          reg_read(replica_address(which, k), data);
          if (data[23:0] !== replica_value(which, k))
            fail($sformatf("replica %0d word %0d reads %06h during processing, loaded %06h", which, k, data[23:0], replica_value(which, k)));
          traffic_accesses++;
        end
        // let a waiting CPI job take the port
        repeat (2) @(posedge reg_clk);
      end
      if (k % 32 == 31)
        reg_expect(ADDR_IDENT, IDENT_VALUE, 32'hFFFF_FFFF, "IDENT during processing");
    end
    round++;
    $display("[%0d] host: replica RAM pass %0d done, %0d accesses", cycle, round, traffic_accesses);
  end
endtask

task automatic regs_map();
  logic [31:0] data;
  logic [15:0] pattern;

  // reset values
  for (int p = 0; p < 16; p++)
    reg_expect(ADDR_WINDOW + 10'(p), {16'h0, WINDOW_RESET}, 32'hFFFF, "WINDOW reset value");
  reg_expect(ADDR_THRESHOLD, {20'h0, THRESHOLD_RESET}, 32'hFFF, "THRESHOLD reset value");
  reg_expect(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL reset value");
  reg_expect(ADDR_STATUS, 32'h0, STATUS_MASK, "STATUS reset value");
  reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
  reg_expect(ADDR_STATUS, 32'h0, STATUS_MASK, "STATUS after writing ones, DROPPED_CPI read-only");
  reg_expect(ADDR_CPI_STATE, 32'h0, CPI_STATE_MASK, "CPI_STATE reset value");
  reg_expect(ADDR_IDENT, IDENT_VALUE, 32'hFFFF_FFFF, "IDENT");

  // unused addresses read 0 and ignore writes
  for (int i = 0; i < 7; i++) begin
    logic [9:0] unused;
    unused = i == 0 ? 10'h215 : i == 1 ? 10'h216 : i == 2 ? 10'h21F : i == 3 ? 10'h220
           : i == 4 ? 10'h2FF : i == 5 ? 10'h300 : 10'h3FF;
    reg_write(unused, 32'hFFFF_FFFF);
    reg_expect(unused, 32'h0, 32'hFFFF_FFFF, $sformatf("unused address %03h", unused));
  end

  // read-only register
  reg_write(ADDR_IDENT, 32'h0);
  reg_expect(ADDR_IDENT, IDENT_VALUE, 32'hFFFF_FFFF, "IDENT after a write");

  // COUNT before the first CPI, with ones in the bits that the write ignores
  reg_write(ADDR_CPI_STATE, 32'hFFFF_FFFF);
  reg_expect(ADDR_CPI_STATE, 32'h0000_000F, CPI_STATE_MASK, "CPI_STATE after writing all ones");
  reg_write(ADDR_CPI_STATE, {28'hFFFF_FFF, REGS_FIRST_COUNT});
  reg_expect(ADDR_CPI_STATE, {28'h0, REGS_FIRST_COUNT}, CPI_STATE_MASK, "CPI_STATE after a count write");
  reg_expect(ADDR_STATUS, 32'h0, STATUS_MASK, "STATUS after writes elsewhere");

  // window and threshold patterns, all written before any is read back
  for (int pass = 0; pass < 2; pass++) begin
    for (int p = 0; p < 16; p++) begin
      pattern = {4'(p), ~4'(p), 4'(p) ^ 4'hA, 4'h5};
      if (pass == 1)
        pattern = ~pattern;
      reg_write(ADDR_WINDOW + 10'(p), {16'hDEAD, pattern});
    end
    for (int p = 0; p < 16; p++)
      reg_expect(ADDR_WINDOW + 10'(p), {16'h0, staged_window[p]}, 32'hFFFF, $sformatf("WINDOW[%0d] read back", p));
  end
  for (int i = 0; i < 4; i++) begin
    logic [11:0] value;
    value = i == 0 ? 12'hFFF : i == 1 ? 12'hA5A : i == 2 ? 12'h5A5 : 12'h000;
    reg_write(ADDR_THRESHOLD, {20'hBEEF0, value});
    reg_expect(ADDR_THRESHOLD, {20'h0, value}, 32'hFFF, "THRESHOLD read back");
  end
  reg_expect(ADDR_CONTROL, 32'h0, 32'h1, "APPLY after window writes");

  // replica RAM, with the upper byte written as ones
  $display("[%0d] host: loading both replicas", cycle);
  for (int k = 0; k < 256; k++) begin
    reg_write(replica_address(0, k), {8'hFF, replica_value(0, k)});
    reg_write(replica_address(1, k), {8'hFF, replica_value(1, k)});
  end
  for (int k = 0; k < 256; k += 51) begin
    reg_read(replica_address(0, k), data);
    if (data[23:0] !== replica_value(0, k))
      fail($sformatf("REPLICA_A[%0d] reads %06h, written %06h", k, data[23:0], replica_value(0, k)));
  end
endtask

task automatic regs_flags_and_state();
  logic [31:0] data;
  logic [31:0] written;
  logic half [2];

  // STATUS write 1 to clear, one flag at a time
  while (stray_sent == 0)
    @(posedge reg_clk);
  repeat (4) @(posedge reg_clk);
  expect_status(STROBE_IGNORED, "STROBE_IGNORED after a strobe inside a window");
  expect_status(STROBE_IGNORED, "STATUS read a second time");
  clear_status(7'h00);
  expect_status(STROBE_IGNORED, "STATUS after writing 0");
  clear_status(~STROBE_IGNORED);
  expect_status(STROBE_IGNORED, "STATUS after writing 1 to the other flags");
  clear_status(STROBE_IGNORED);
  expect_status(7'h00, "STATUS after writing 1 to STROBE_IGNORED");

  // CPI_STATE between the 5th and 6th window of the first two CPIs
  for (int c = 0; c < 2 && c < case_cpis; c++) begin
    while (windows_completed < 16 * c + 4)
      @(posedge reg_clk);
    traffic_pause = 1'b1;
    while (windows_completed < 16 * c + 5)
      @(posedge reg_clk);
    reg_read(ADDR_CPI_STATE, data);

    // A count written while CPI 0 is framed goes to CPI 1 and changes no other field.
    if (c == 0) begin
      reg_write(ADDR_CPI_STATE, {28'h5A5A_5A5, REGS_FRAMED_COUNT});
      reg_read(ADDR_CPI_STATE, written);
      if ((written & CPI_STATE_MASK) !== ({data[31:4], REGS_FRAMED_COUNT} & CPI_STATE_MASK))
        fail($sformatf("CPI_STATE reads %08h after COUNT %0d was written in CPI 0, %08h before, expected %08h under mask %08h",
                       written, REGS_FRAMED_COUNT, data, {data[31:4], REGS_FRAMED_COUNT}, CPI_STATE_MASK));
      else
        $display("[%0d] host: CPI_STATE %08h in CPI 0 after 5 windows, %08h after COUNT %0d was written",
                 cycle, data, written, REGS_FRAMED_COUNT);
    end
    traffic_pause = 1'b0;
    half[c] = data[12];
    if (data[3:0] !== 4'(planned_count[c]) || data[8:4] !== 5'd5 || data[13] !== 1'b1)
      fail($sformatf("CPI_STATE in CPI %0d after 5 windows reads %08h, expected count %0d, 5 windows, framing",
                     c, data, planned_count[c]));
    if (busy_bits(data) !== busy_of_wave(cpi_wave(c)))
      fail($sformatf("CPI_STATE in CPI %0d (wave %0d) after 5 windows reads %08h, busy bits B, A %b, expected %b",
                     c, cpi_wave(c), data, busy_bits(data), busy_of_wave(cpi_wave(c))));
    if (c == 1 && half[1] === half[0])
      fail("CPI_STATE: two CPIs in a row fill the same corner-turn half");
  end

  // PULSE_EXTRA after the 17th pulse
  while (extra_sent == 0)
    @(posedge reg_clk);
  repeat (4) @(posedge reg_clk);
  expect_status(PULSE_EXTRA, "PULSE_EXTRA after a 17th pulse");
  clear_status(~PULSE_EXTRA);
  expect_status(PULSE_EXTRA, "STATUS after writing 1 to the other flags");
  clear_status(PULSE_EXTRA);
  expect_status(7'h00, "STATUS after writing 1 to PULSE_EXTRA");
endtask

// Counts written before the first CPI, during framing and for a wrap
localparam logic [3:0] REGS_FIRST_COUNT = 4'hC;
localparam logic [3:0] REGS_FRAMED_COUNT = 4'h7;
localparam logic [3:0] REGS_WRAP_COUNT = 4'hF;
localparam int REGS_REPLAYS = 3;

// Play the case's last CPI three more times on its committed set. The first
// counts up from the last case CPI, a count written while it is framed goes
// to the second, and the third wraps to 0.
task automatic regs_count_replays();
  logic [31:0] data;
  longint planned;
  int run_cpi;
  int first_run;
  int base_windows;

  first_run = run_cpis;
  planned_count[first_run] = (planned_count[first_run - 1] + 1) % 16;
  planned_count[first_run + 1] = REGS_WRAP_COUNT;
  planned_count[first_run + 2] = 0;
  reg_expect(ADDR_CPI_STATE, {28'h0, 4'(planned_count[first_run - 1])}, 32'hF, "COUNT after the case's CPIs");
  base_windows = windows_completed;
  planned = drive_cycle + 64;
  fork
    begin
      for (int k = 0; k < REGS_REPLAYS; k++)
        play_cpi(case_cpis - 1, 1'b1, 16, planned, run_cpi);
      wait_reports();
    end
    begin
      while (windows_completed < base_windows + 5)
        @(posedge reg_clk);
      reg_expect(ADDR_CPI_STATE, {18'h0, 1'b1, 1'b0, 3'h0, 5'd5, 4'(planned_count[first_run])}, 32'h21FF,
                 "CPI_STATE in the first replay after 5 windows");
      reg_write(ADDR_CPI_STATE, {28'hFFFF_FFF, REGS_WRAP_COUNT});
      reg_expect(ADDR_CPI_STATE, {18'h0, 1'b1, 1'b0, 3'h0, 5'd5, REGS_WRAP_COUNT}, 32'h21FF,
                 "CPI_STATE after a count write in the first replay");
      while (windows_completed < base_windows + 16 + 5)
        @(posedge reg_clk);
      reg_expect(ADDR_CPI_STATE, {28'h0, REGS_WRAP_COUNT}, 32'hF, "COUNT in the second replay");
    end
  join
  reg_expect(ADDR_CPI_STATE, 32'h0, 32'hF, "COUNT after the wrap");
  $display("[%0d] host: replays %0d to %0d reported CPI counts %0d, %0d and %0d", cycle, first_run, first_run + 2,
           planned_count[first_run], planned_count[first_run + 1], planned_count[first_run + 2]);
endtask

task automatic run_regs();
  bit staged_then_applied;

  load_case(case_name);
  if (case_cpis == 0)
    return;
  staged_then_applied = 1'b0;
  for (int c = 1; c < case_cpis; c++) begin
    if (cpi_apply(c) && !cpi_apply(c - 1))
      staged_then_applied = 1'b1;
  end
  if (!staged_then_applied)
    fail($sformatf("case %s has no CPI with APPLY after one without, so APPLY across tbi_cpi is not tested", case_name));
  cycle_limit = case_budget(60000 + REGS_REPLAYS * 45000);
  for (int c = 0; c < case_cpis; c++)
    planned_count[c] = c == 0 ? REGS_FIRST_COUNT : (REGS_FRAMED_COUNT + c - 1) % 16;
  pulse_interval = 2400;
  strobe_aligned = 1'b1;
  foreach (cpi_gap[c]) cpi_gap[c] = pulse_interval;
  stray_cpi = 0;
  stray_pulse = 3;
  extra_pulse = 1'b1;
  start_stream(8);

  regs_map();
  fork
    host_cpi_jobs(1'b1);
    replica_traffic();
    regs_flags_and_state();
    begin
      play_case(drive_cycle + 64);
      traffic_stop = 1'b1;
      wait_reports();
    end
  join
  regs_count_replays();
  expect_status(7'h00, "STATUS at the end");
endtask

// Resets of each domain alone
int reset_index = 0;
int point_windows = 0;
int point_runs = 0;

// Raise a compute reset during a transfer started phase reg_clk cycles
// earlier (none for a negative phase), hold it, release it just after a
// reg_clk edge and access the port in the first cycle after that.
task automatic compute_reset_case(input int phase, input int kind);
  logic [31:0] data;
  logic [31:0] value;
  logic [9:0]  addr;
  bit          write;
  int          waited;
  int          free;
  int          k;
  realtime     released_at;
  realtime     started_at;
  realtime     held_ack_at;

  free = free_replica();
  k = 17 + 23 * reset_index;
  k = k % 256;
  value = {8'h00, 24'h3C0000 + 24'(reset_index)};

  // kind 0 writes the free replica, 1 reads IDENT, 2 reads a loaded replica,
  // 3 writes THRESHOLD, 4 writes a WINDOW coefficient
  if (kind == 0 && free < 0)
    kind = 4;
  write = kind == 0 || kind == 3 || kind == 4;
  case (kind)
    0: addr = replica_address(free, k);
    1: addr = ADDR_IDENT;
    2: addr = replica_address(free == 0 ? 1 : 0, k);
    3: addr = ADDR_THRESHOLD;
    default: addr = ADDR_WINDOW + 10'(reset_index % 16);
  endcase
  if (kind == 3)
    value = 32'h0000_05A5;
  if (kind == 4)
    value = 32'h0000_1357;

  host_acquire();
  fork
    begin
      if (phase >= 0) begin
        reg_transfer(write, addr, value, data, waited);
        if (kind == 1 && data !== IDENT_VALUE)
          fail($sformatf("compute reset %0d: IDENT read across the reset returns %08h", reset_index, data));
        if (kind == 2 && data[23:0] !== replica_value(free == 0 ? 1 : 0, k))
          fail($sformatf("compute reset %0d: replica read across the reset returns %06h, expected %06h",
                         reset_index, data[23:0], replica_value(free == 0 ? 1 : 0, k)));
      end
    end
    begin
      if (phase > 0)
        repeat (phase) @(posedge reg_clk);
      #(3.0 + 5.5 * (reset_index % 6));
      noise_on = 1'b1;
      rst_n = 1'b0;
      cut_reports(reset_entry_cycle());
      repeat (20 + 9 * reset_index) @(posedge clk);
      noise_on = 1'b0;
      repeat (3) @(posedge clk);
      @(posedge reg_clk);
      #1.0;
      rst_n = 1'b1;
      released_at = $realtime;
    end
  join

  // A request held by the reset is performed once it ends and takes at most
  // 8 reg_clk cycles, because the reset also stopped any replica multiply.
  held_ack_at = host_ack_at;
  if (phase >= 0 && held_ack_at > released_at && held_ack_at - released_at > 8 * 40.0 + 2.0)
    fail($sformatf("compute reset %0d: transfer held by the reset acknowledged %.1f ns after the release",
                   reset_index, held_ack_at - released_at));

  // access in the first reg_clk cycle after the reset, when the host is free
  started_at = $realtime;
  reg_transfer(1'b0, ADDR_WINDOW + 10'((reset_index + 5) % 16), 32'h0, data, waited);
  if (data[15:0] !== WINDOW_RESET)
    fail($sformatf("compute reset %0d: WINDOW read after the reset returns %04h, expected %04h",
                   reset_index, data[15:0], WINDOW_RESET));
  if (phase >= 0)
    $display("[%0d] compute reset %0d: transfer phase %0d kind %0d acknowledged %.1f ns, next access raised %.1f ns after the release",
             cycle, reset_index, phase, kind, held_ack_at - released_at, started_at - released_at);
  else
    $display("[%0d] compute reset %0d: no transfer, next access raised %.1f ns after the release",
             cycle, reset_index, started_at - released_at);

  // a write caught by the reset completes whole
  if (kind == 0) begin
    reg_transfer(1'b0, addr, 32'h0, data, waited);
    if (data[23:0] !== value[23:0])
      fail($sformatf("compute reset %0d: replica word written across the reset reads %06h, written %06h",
                     reset_index, data[23:0], value[23:0]));
  end
  if (kind == 3 || kind == 4) begin
    reg_transfer(1'b0, addr, 32'h0, data, waited);
    if (kind == 3 && data[11:0] !== value[11:0] && data[11:0] !== THRESHOLD_RESET)
      fail($sformatf("compute reset %0d: THRESHOLD reads %03h, neither written nor reset value", reset_index, data[11:0]));
    if (kind == 4 && data[15:0] !== value[15:0] && data[15:0] !== WINDOW_RESET)
      fail($sformatf("compute reset %0d: WINDOW reads %04h, neither written nor reset value", reset_index, data[15:0]));
  end
  host_release();
  reset_index++;
endtask

// Raise a register-port reset during a transfer started phase reg_clk cycles
// earlier, drop the request, and raise a new one in the first cycle after.
task automatic register_reset_case(input int index, input int phase);
  logic [31:0] data;
  int          waited;
  int          used;
  int          first;
  int          second;
  bit          old_write;

  used = free_replica() == 0 ? 1 : 0;
  first = (37 * index) % 256;
  second = first;
  for (int k = 0; k < 256; k++) begin
    if (second == first && replica_value(used, k) != replica_value(used, first))
      second = k;
  end
  old_write = index % 3 == 2;

  host_acquire();
  reg_we <= old_write;
  reg_addr <= old_write ? ADDR_WINDOW + 10'(index % 16) : replica_address(used, first);
  reg_wdata <= 32'h0000_2468;
  reg_req <= 1'b1;
  if (phase > 0)
    repeat (phase) @(posedge reg_clk);
  #(2.0 + 4.0 * (index % 9));
  reg_rst_n = 1'b0;
  reg_req <= 1'b0;
  repeat (2 + index % 3) @(posedge reg_clk);
  #1.5;
  reg_rst_n = 1'b1;

  if (second != first) begin
    reg_transfer(1'b0, replica_address(used, second), 32'h0, data, waited);
    if (data[23:0] !== replica_value(used, second))
      fail($sformatf("register reset %0d phase %0d: read after the reset returns %06h, expected %06h (old request read %06h)",
                     index, phase, data[23:0], replica_value(used, second), replica_value(used, first)));
  end else begin
    reg_transfer(1'b0, ADDR_IDENT, 32'h0, data, waited);
    if (data !== IDENT_VALUE)
      fail($sformatf("register reset %0d phase %0d: IDENT read after the reset returns %08h", index, phase, data));
  end

  // a dropped write may still have landed
  if (old_write) begin
    reg_transfer(1'b0, ADDR_WINDOW + 10'(index % 16), 32'h0, data, waited);
    if (data[15:0] !== 16'h2468 && data[15:0] !== staged_window[index % 16])
      fail($sformatf("register reset %0d: WINDOW[%0d] reads %04h, neither old %04h nor written 2468",
                     index, index % 16, data[15:0], staged_window[index % 16]));
    staged_window[index % 16] = data[15:0];
  end
  host_release();
endtask

// Points of the processing where a compute reset lands, each counted from a
// window completion or a CPI's last sample. The replica multiply starts about
// 32 + 2,112 cycles after its window completes and runs for about 263.
localparam int POINT_MULTIPLY = 0;
localparam int POINT_FORWARD_WAIT = 1;
localparam int POINT_CFAR = 2;
localparam int RESET_POINTS = 3;
localparam int MULTIPLY_OFFSET = 32 + 2112 + 90;
localparam int FORWARD_WAIT_OFFSET = 6;
localparam int CFAR_OFFSET = 8896 + 22 + 129 * 5;

// The CPI cut in its CFAR pass is the second after a reset, so it plays the
// case's second CPI, whose reports carry CPI count 1.
function automatic int cut_case(input int point);
  return point == POINT_CFAR && case_cpis > 1 ? 1 : 0;
endfunction

// Wait for the point, then reset. The clk side has just started a CPI whose
// first windows come from the base counts.
task automatic reset_at_point(input int point, input int window_base, input int run_base);
  logic [31:0] data;
  int          waited;
  int          used;
  longint      at;

  used = free_replica() == 0 ? 1 : 0;
  if (point == POINT_CFAR) begin
    while (run_cpis <= run_base || rc_last_sample[run_base] < 0)
      @(posedge reg_clk);
    at = rc_last_sample[run_base] + CFAR_OFFSET;
  end else begin
    while (windows_completed <= window_base + point)
      @(posedge reg_clk);
    at = window_done_cycle + (point == POINT_MULTIPLY ? MULTIPLY_OFFSET : FORWARD_WAIT_OFFSET);
  end
  while (cycle < at)
    @(posedge reg_clk);
  if (point == POINT_CFAR)
    $display("[%0d] host: compute reset in the CFAR pass, %0d cycles after the last sample",
             cycle, cycle - rc_last_sample[run_base]);
  else
    $display("[%0d] host: compute reset %0d cycles after window %0d completed", cycle, cycle - window_done_cycle,
             windows_completed);
  compute_reset_case(point == POINT_MULTIPLY ? 0 : -1, point == POINT_MULTIPLY ? 2 : 1);

  // No multiply runs after a reset, so a replica access takes the plain 4 to 8 cycles.
  host_acquire();
  reg_transfer(1'b0, replica_address(used, 5), 32'h0, data, waited);
  host_release();
  if (waited > 8)
    fail($sformatf("compute reset at point %0d: replica read after the reset took %0d reg_clk cycles, over 8",
                   point, waited));
  if (data[23:0] !== replica_value(used, 5))
    fail($sformatf("compute reset at point %0d: replica read after the reset returns %06h", point, data[23:0]));
endtask

task automatic run_resets();
  longint planned;
  int run_cpi;
  int index;
  int phases [9] = '{0, 1, 3, 5, 7, 8, 9, 10, 12};

  load_case(case_name);
  if (case_cpis == 0)
    return;
  cycle_limit = cycle + 80000 + 3 * 45000 + RESET_POINTS * 75000;
  pulse_interval = 2400;
  strobe_aligned = 1'b1;
  start_stream(8);
  planned = drive_cycle + 64;

  fork
    // register side
    begin
      load_replicas(replica_used(0), replica_used(1));
      write_params(0);
      if (cpi_apply(0))
        reg_write(ADDR_CONTROL, 32'h1);
      host_stage = 1;

      // compute reset in the Doppler pass of a complete CPI
      host_wait_clk(1);
      while (cycle < rc_last_sample[0] + 4900)
        @(posedge reg_clk);
      compute_reset_case(3, 0);
      write_params(0);
      if (cpi_apply(0))
        reg_write(ADDR_CONTROL, 32'h1);
      host_stage = 2;

      // compute resets while a CPI is framed, at several transfer phases
      host_wait_clk(2);
      compute_reset_case(0, 1);
      compute_reset_case(2, 0);
      compute_reset_case(5, 2);
      compute_reset_case(7, 3);
      compute_reset_case(9, 4);
      compute_reset_case(-1, 1);
      for (int p = 0; p < 16; p++)
        reg_expect(ADDR_WINDOW + 10'(p), {16'h0, WINDOW_RESET}, 32'hFFFF, "WINDOW after compute resets");
      reg_expect(ADDR_THRESHOLD, {20'h0, THRESHOLD_RESET}, 32'hFFF, "THRESHOLD after compute resets");
      reg_expect(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL after compute resets");
      expect_status(7'h00, "STATUS after compute resets and strobes without tbi_cpi");
      reg_expect(ADDR_CPI_STATE, 32'h0, CPI_STATE_MASK, "CPI_STATE after compute resets and strobes without tbi_cpi");
      write_params(0);
      foreach (staged_window[p]) staged_window[p] = case_window[p][15:0];
      if (cpi_apply(0))
        reg_write(ADDR_CONTROL, 32'h1);
      host_stage = 3;

      // register-port resets while the compute domain works
      host_wait_clk(3);
      index = 0;
      while (clk_stage < 4) begin
        register_reset_case(index, phases[index % 9]);
        index++;
        repeat (30 + (index * 7) % 23) @(posedge reg_clk);
      end
      $display("[%0d] host: %0d register-port resets done", cycle, index);
      expect_status(7'h00, "STATUS after register-port resets");

      // compute resets in a multiply, before a forward start and in a CFAR pass
      for (int point = 0; point < RESET_POINTS; point++) begin
        host_wait_clk(5 + 2 * point);
        if (cut_case(point) > 0 && cpi_apply(cut_case(point))) begin
          write_params(cut_case(point));
          reg_write(ADDR_CONTROL, 32'h1);
        end
        host_stage = 5 + 2 * point;
        reset_at_point(point, point_windows, point_runs);
        write_params(0);
        if (cpi_apply(0))
          reg_write(ADDR_CONTROL, 32'h1);
        host_stage = 6 + 2 * point;
        host_wait_clk(6 + 2 * point);
      end
      expect_status(7'h00, "STATUS at the end");
    end

    // compute side
    begin
      // a complete CPI, reset before its reports
      clk_wait_host(1);
      play_cpi(0, 1'b0, 16, planned, run_cpi);
      while (rc_last_sample[run_cpi] < 0)
        step();
      clk_stage = 1;
      unframed_pulses(2, planned);

      // a CPI cut by compute resets
      play_cpi(0, 1'b0, 7, planned, run_cpi);
      clk_stage = 2;
      unframed_pulses(3, planned);

      // a CPI after the resets, checked bit for bit
      play_cpi(0, 1'b1, 16, planned, run_cpi);
      clk_stage = 3;
      wait_reports();
      clk_stage = 4;

      // a CPI cut at each reset point, then a CPI checked bit for bit
      for (int point = 0; point < RESET_POINTS; point++) begin
        point_windows = windows_completed;
        point_runs = run_cpis;
        clk_stage = 5 + 2 * point;
        clk_wait_host(5 + 2 * point);
        play_cpi(cut_case(point), point == POINT_CFAR, point == POINT_CFAR ? 16 : 3, planned, run_cpi);
        unframed_pulses(6 + 2 * point, planned);
        play_cpi(0, 1'b1, 16, planned, run_cpi);
        wait_reports();
        clk_stage = 6 + 2 * point;
      end
    end
  join
endtask

// Framing rule and error cases

// count and corner-turn half of the CPI whose late window drops it while it
// is framed
logic [3:0] framing_early_count = 4'h0;
logic       framing_drop_half = 1'b0;

// The CPI after that drop starts 340 cycles after the discarded window's
// last sample, when the buffer of the dropped CPI's first window is still
// in range unit 1.
localparam int FRAMING_NEXT_AFTER = 340;
localparam int FRAMING_STATUS_AFTER = 500;
localparam int FRAMING_UNIT0_FREE = 32 + 2380;
localparam int UNIT1_HOLD = 2248;

task automatic run_framing();
  logic [31:0] data;
  longint planned;
  longint first_sample;
  longint at;
  longint done [4];
  longint next_at;
  longint busy_until;
  int run_cpi;
  int lead;

  load_case(case_name);
  if (case_cpis == 0)
    return;
  cycle_limit = case_budget(120000);
  pulse_interval = 2400;
  strobe_aligned = 1'b1;
  strobe_lead = 4;
  start_stream(8);
  planned = drive_cycle + 64;

  fork
    // register side
    begin
      load_replicas(replica_used(0), 1'b0);
      host_wait_clk(1);
      expect_status(7'h00, "STATUS after strobes before the first tbi_cpi");
      reg_expect(ADDR_CPI_STATE, 32'h0, CPI_STATE_MASK, "CPI_STATE after strobes before the first tbi_cpi");
      write_params(0);
      if (cpi_apply(0))
        reg_write(ADDR_CONTROL, 32'h1);
      host_stage = 1;

      host_wait_clk(2);
      expect_status(STROBE_IGNORED, "strobe inside a window");
      clear_status(STROBE_IGNORED);
      host_wait_clk(3);
      expect_status(STROBE_IGNORED, "tbi_pulse and tbi_cpi inside the last window of a CPI");
      clear_status(STROBE_IGNORED);
      host_wait_clk(4);
      expect_status(PULSE_EXTRA, "17th pulse");
      clear_status(PULSE_EXTRA);
      host_wait_clk(5);
      expect_status(WAVE_RESERVED, "tbi_cpi with tbi_wave = 3");
      clear_status(WAVE_RESERVED);

      // The interface does not say whether a tbi_cpi after a reserved one is
      // early, so CPI_EARLY is left out here.
      host_wait_clk(6);
      reg_expect(ADDR_STATUS, 32'h0, STATUS_MASK & ~32'(CPI_EARLY), "tbi_cpi after a reserved one");
      clear_status(7'h7F);

      // An early tbi_cpi drops the CPI being framed, whose count COUNT reads
      // until then.
      reg_read(ADDR_CPI_STATE, data);
      host_wait_clk(7);
      dropped_expected = data[3:0];
      expect_status(CPI_EARLY | CPI_DROPPED, "tbi_cpi after 3 windows");
      clear_status(CPI_EARLY | CPI_DROPPED);
      reg_read(ADDR_CPI_STATE, data);
      framing_early_count = data[3:0];
      framing_drop_half = data[12];

      // The drop may come from 97 cycles after the late window's last
      // sample on, so CPI_DROPPED is left out of this read.
      host_wait_clk(8);
      reg_expect(ADDR_STATUS, {24'h0, WINDOW_LATE}, STATUS_MASK & ~32'hF80,
                 "window 2,104 cycles after the previous one");
      $display("[%0d] host: STATUS bits 6:0 %02h checked, window 2,104 cycles after the previous one", cycle,
               WINDOW_LATE);
      clear_status(WINDOW_LATE);

      // dropped while the third window loads
      host_wait_clk(9);
      dropped_expected = framing_early_count;
      expect_status(CPI_EARLY | CPI_DROPPED, "CPI dropped by its second window, while the third one loads");
      reg_read(ADDR_CPI_STATE, data);
      if (data[FRAMING_BIT] !== 1'b0 || data[12] !== framing_drop_half || data[3:0] !== framing_early_count)
        fail($sformatf("CPI_STATE reads %04h after the drop of a framed CPI, expected framing 0, half %0d, COUNT %0d",
                       data[15:0], framing_drop_half, framing_early_count));
      clear_status(CPI_EARLY | CPI_DROPPED);

      // The discarded third window and the unframed 4th strobe set no flag.
      host_wait_clk(10);
      expect_status(8'h00, "4th pulse 2,104 cycles apart, after the discarded third window");

      // The next CPI finds the discarded window's buffer free.
      host_wait_clk(11);
      expect_status(8'h00, "tbi_cpi 340 cycles after the discarded window");
      reg_read(ADDR_CPI_STATE, data);
      if (data[FRAMING_BIT] !== 1'b1 || data[12] !== framing_drop_half || data[8:4] !== 5'd1
          || data[3:0] !== 4'(framing_early_count + 1))
        fail($sformatf("CPI_STATE reads %04h after the tbi_cpi that follows the dropped CPI, expected framing 1, half %0d, 1 window, COUNT %0d",
                       data[15:0], framing_drop_half, 4'(framing_early_count + 1)));
      host_wait_clk(12);
      expect_status(7'h00, "STATUS at the end");
      host_stage = 10;
    end

    // compute side
    begin
      // strobes before the first tbi_cpi are not framed
      for (int p = 0; p < 2; p++) begin
        at = aligned_strobe(planned, strobe_lead);
        strobe_at(at, 1'b0, 2'd0, -1, -1);
        planned = at + pulse_interval;
      end
      idle(400);
      clk_stage = 1;
      clk_wait_host(1);

      // Strobe 8 down to 1 cycles before the sample that starts each window.
      // Offset 8 puts the strobe in the cycle of the sample before, which
      // must not be framed.
      first_sample = next_grid(drive_cycle + 64);
      for (int p = 0; p < 16; p++) begin
        lead = 8 - p % 8;
        at = first_sample + pulse_interval * p - lead;
        run_cpi = p == 15 ? expect_cpi(0, 1'b1) : -1;
        strobe_at(at, p == 0, cpi_wave(0), 256 * (case_pulse_first[0] + p), run_cpi);
        if (p == 0)
          $display("[%0d] case CPI 0: tbi_cpi, strobes 8 to 1 cycles before the first sample", drive_cycle);

        // strobe inside window 5, framing goes on
        if (p == 5) begin
          strobe_at(at + 1000, 1'b0, 2'd0, -1, -1);
          idle(20);
          clk_stage = 2;
        end

        // tbi_pulse with tbi_cpi inside the last window
        if (p == 15) begin
          strobe_at(at + 1200, 1'b1, 2'd0, -1, -1);
          idle(20);
          clk_stage = 3;
        end
      end

      // 17th pulse, then a reserved wave select
      planned = first_sample + pulse_interval * 16 - strobe_lead;
      strobe_at(planned, 1'b0, 2'd0, -1, -1);
      idle(300);
      clk_stage = 4;
      planned += pulse_interval;
      strobe_at(planned, 1'b1, 2'd3, -1, -1);
      idle(300);
      clk_stage = 5;

      // three windows, then an early tbi_cpi
      planned += pulse_interval;
      for (int p = 0; p < 3; p++) begin
        strobe_at(planned, p == 0, 2'd0, 256 * (case_pulse_first[0] + p), -1);
        if (p == 0) begin
          idle(20);
          clk_stage = 6;
        end
        planned += pulse_interval;
      end

      // Windows 2,104 cycles apart: the second would start 276 cycles late,
      // so it drops its CPI while the third is loading, and the third is
      // discarded. The fourth strobe comes after the third window.
      planned += 7000;
      for (int p = 0; p < 4; p++) begin
        strobe_at(planned, p == 0, 2'd0, p < 3 ? 256 * (case_pulse_first[0] + p) : -1, -1);
        done[p] = next_grid(planned + 1) + 255 * sample_spacing;
        if (p == 0) begin
          idle(20);
          clk_stage = 7;
        end
        if (p == 2) begin
          step_until(done[1] + FRAMING_STATUS_AFTER);
          clk_stage = 9;
        end
        if (p == 3) begin
          idle(20);
          clk_stage = 10;
        end
        at = planned;
        planned = next_grid(planned + 2104 + strobe_lead) - strobe_lead;

        // WINDOW_LATE is set 32 cycles after window 1 completes
        if (p == 1) begin
          step_until(at + 2044 + 46);
          clk_stage = 8;
        end
      end

      // A next CPI 340 cycles after the discarded window. Had the window
      // kept its buffer or moved the load pointer on, the first strobe would
      // find the buffer of window 1 still in unit 1 (OVERRUN).
      next_at = aligned_strobe(done[2] + FRAMING_NEXT_AFTER, strobe_lead);
      busy_until = done[0] + FRAMING_UNIT0_FREE + UNIT1_HOLD;
      if (next_at + 50 > busy_until)
        fail($sformatf("bench: tbi_cpi at cycle %0d is too close to the release of window 1 at %0d", next_at,
                       busy_until));
      planned_count[run_cpis] = int'(4'(framing_early_count + 1));
      for (int p = 0; p < 16; p++) begin
        at = aligned_strobe(next_at + pulse_interval * p, strobe_lead);
        run_cpi = p == 15 ? expect_cpi(0, 1'b1) : -1;
        strobe_at(at, p == 0, cpi_wave(0), 256 * (case_pulse_first[0] + p), run_cpi);
        if (p == 0) begin
          $display("[%0d] case CPI 0: tbi_cpi %0d cycles after the discarded window, %0d before window 1 leaves unit 1",
                   drive_cycle, at - done[2], busy_until - at);
          idle(20);
          clk_stage = 11;
        end
      end
      idle(3000);
      wait_reports();
      clk_stage = 12;
      clk_wait_host(10);
    end
  join
  framing_late_cpis();
endtask

// Register-port resets while a replica write waits behind a multiply

// A window's replica multiply starts when its forward transform ends, 32 +
// 2,112 cycles after the window completes, and holds the RAM for 263.
localparam int MULTIPLY_START = 32 + 2112;
localparam int MULTIPLY_CYCLES = 263;
localparam int PLACED_WAIT_LEAST = 20;
localparam int PLACED_WAIT_NOMINAL = 56;

logic [23:0] free_word [256];
int          placed_wait = 0;
longint      placed_ack = 0;
int          port_resets = 0;
int          writes_landed = 0;

// Take the port and wait until the multiply of a window (counted from the
// start of the run at the ports) has started.
task automatic wait_multiply(input int window, output longint done);
  while (port_window_done.size() <= window)
    @(posedge reg_clk);
  done = port_window_done[window];
  host_acquire();
  while (cycle < done + MULTIPLY_START + 4)
    @(posedge reg_clk);
  #1.0;
endtask

// Measure how long a replica write placed in a multiply waits, without a reset.
task automatic placed_calibration(input int window, input int free);
  logic [31:0] data;
  logic [23:0] value;
  longint      done;
  int          waited;
  int          k;

  k = (11 + 64 * window) % 256;
  value = ~free_word[k];
  wait_multiply(window, done);
  reg_transfer(1'b1, replica_address(free, k), {8'h00, value}, data, waited);
  host_release();
  free_word[k] = value;
  placed_wait = waited;
  placed_ack = host_ack_cycle - done;
  $display("[%0d] host: replica write raised %0d cycles after window %0d completed, acknowledged after %0d reg_clk cycles, %0d cycles after the window",
           cycle, host_req_cycle - done, window, waited, placed_ack);
  if (waited < PLACED_WAIT_LEAST) begin
    fail($sformatf("replica write placed in the multiply of window %0d took %0d reg_clk cycles, so it did not wait",
                   window, waited));
    placed_wait = PLACED_WAIT_NOMINAL;
  end
  reg_read(replica_address(free, k), data);
  if (data[23:0] !== value)
    fail($sformatf("replica %0d word %0d reads %06h after a write placed in a multiply, written %06h",
                   free, k, data[23:0], value));
endtask

// Accesses of every kind after a register-port reset
task automatic port_series(input int free);
  logic [31:0] data;
  logic [23:0] value;
  int          k;

  for (int i = 0; i < 4; i++) begin
    k = (200 + 5 * port_resets + i) % 256;
    value = free_word[k] ^ 24'(32'h9E3779B9 * (4 * port_resets + i + 1));
    reg_write(replica_address(free, k), {8'h5A, value});
    free_word[k] = value;
    reg_read(replica_address(free, k), data);
    if (data[23:0] !== value)
      fail($sformatf("port reset %0d: replica %0d word %0d reads %06h, written %06h", port_resets, free, k,
                     data[23:0], value));
    reg_read(replica_address(1 - free, k), data);
    if (data[23:0] !== replica_value(1 - free, k))
      fail($sformatf("port reset %0d: replica %0d word %0d reads %06h, loaded %06h", port_resets, 1 - free, k,
                     data[23:0], replica_value(1 - free, k)));
    reg_read(ADDR_IDENT, data);
    if (data !== IDENT_VALUE)
      fail($sformatf("port reset %0d: IDENT reads %08h in the accesses after the reset", port_resets, data));
    reg_read(ADDR_WINDOW + 10'(i + 4 * (port_resets % 4)), data);
    if (data[15:0] !== staged_window[i + 4 * (port_resets % 4)])
      fail($sformatf("port reset %0d: WINDOW[%0d] reads %04h, staged %04h", port_resets, i + 4 * (port_resets % 4),
                     data[15:0], staged_window[i + 4 * (port_resets % 4)]));
  end
endtask

// Raise a replica write in a multiply, pulse reg_rst_n delay reg_clk cycles
// later for hold cycles, and read IDENT, STATUS and the word in the first
// cycles after. With write_first set, a write to another word of the same
// replica comes first, so that a port that gave the waiting write new fields
// shows it. With in_wait set, the first request must rise while the write
// still waits, going by the calibrated acknowledge.
task automatic placed_port_reset(input int window, input int free, input int delay, input int hold,
                                 input bit in_wait, input bit write_first);
  logic [31:0] data;
  logic [23:0] old_value;
  logic [23:0] new_value;
  logic [23:0] next_value;
  longint      done;
  longint      raised;
  longint      reset_at;
  longint      ident_raised;
  longint      ident_acked;
  int          ident_waited;
  int          waited;
  int          k;
  int          next_k;
  string       landed;

  k = (40 + 37 * port_resets) % 256;
  next_k = (k + 128) % 256;
  old_value = free_word[k];
  new_value = ~old_value;
  next_value = free_word[next_k] ^ 24'h3C_5A96;
  wait_multiply(window, done);
  raised = cycle;

  // write that waits behind the multiply
  reg_we <= 1'b1;
  reg_addr <= replica_address(free, k);
  reg_wdata <= {8'h00, new_value};
  reg_req <= 1'b1;
  repeat (delay) @(posedge reg_clk);
  #(2.0 + 7.0 * (port_resets % 5));
  if (reg_ack === 1'b1)
    fail($sformatf("port reset %0d: the write was acknowledged before the reset, so the reset missed the wait",
                   port_resets));

  // reset, dropping the request
  reg_rst_n = 1'b0;
  reg_req <= 1'b0;
  reset_at = cycle;
  repeat (hold) @(posedge reg_clk);
  #1.5;
  reg_rst_n = 1'b1;

  // a write to another word in the first cycle after the reset
  if (write_first) begin
    reg_transfer(1'b1, replica_address(free, next_k), {8'h00, next_value}, data, ident_waited);
    ident_raised = host_req_cycle;
    ident_acked = host_ack_cycle;
  end

  // IDENT and STATUS in the first cycles after the reset
  reg_transfer(1'b0, ADDR_IDENT, 32'h0, data, waited);
  if (!write_first) begin
    ident_raised = host_req_cycle;
    ident_acked = host_ack_cycle;
    ident_waited = waited;
  end
  if (data !== IDENT_VALUE)
    fail($sformatf("port reset %0d: IDENT read after the reset returns %08h%s", port_resets, data,
                   data === 32'h0 ? ", the waiting write's read data" : ""));
  reg_transfer(1'b0, ADDR_STATUS, 32'h0, data, waited);
  if ((data & STATUS_MASK) !== 32'h0)
    fail($sformatf("port reset %0d: STATUS reads %03h after the reset, expected 000", port_resets, data[11:0]));

  // the waiting write lands whole or not at all
  reg_transfer(1'b0, replica_address(free, k), 32'h0, data, waited);
  if (data[23:0] === new_value) begin
    landed = "landed";
    free_word[k] = new_value;
    writes_landed++;
  end else if (data[23:0] === old_value) begin
    landed = "dropped";
  end else begin
    landed = "mixed";
    fail($sformatf("port reset %0d: replica %0d word %0d reads %06h, neither old %06h nor new %06h",
                   port_resets, free, k, data[23:0], old_value, new_value));
  end
  if (write_first) begin
    reg_transfer(1'b0, replica_address(free, next_k), 32'h0, data, waited);
    if (data[23:0] !== next_value)
      fail($sformatf("port reset %0d: replica %0d word %0d reads %06h, written %06h after the reset",
                     port_resets, free, next_k, data[23:0], next_value));
    free_word[next_k] = next_value;
  end
  host_release();

  $display("[%0d] host: port reset %0d in window %0d: write raised +%0d, reset +%0d for %0d edges, %s raised +%0d and acknowledged +%0d after %0d reg_clk cycles, waiting write %s",
           cycle, port_resets, window, raised - done, reset_at - done, hold, write_first ? "write" : "IDENT",
           ident_raised - done, ident_acked - done, ident_waited, landed);

  // The calibrated write was acknowledged placed_ack cycles after its window,
  // two synchronizer stages after it ended. The next request must rise a
  // reg_clk cycle before that end to meet the waiting write.
  if (in_wait && ident_raised - done + 5 > placed_ack - 10)
    fail($sformatf("port reset %0d: next request raised %0d cycles after the window, the waiting write ends near %0d, so the case is not shown",
                   port_resets, ident_raised - done, placed_ack - 10));

  port_series(free);
  port_resets++;
endtask

task automatic run_port_reset();
  int free;
  int delays [7];

  load_case(case_name);
  if (case_cpis == 0)
    return;
  free = free_replica();
  if (free < 0) begin
    fail($sformatf("case %s: port_reset needs a replica that no CPI uses", case_name));
    return;
  end
  cycle_limit = case_budget(20000);
  pulse_interval = 2400;
  strobe_aligned = 1'b1;
  foreach (cpi_gap[c]) cpi_gap[c] = pulse_interval;
  foreach (free_word[k]) free_word[k] = replica_value(free, k);
  start_stream(8);

  fork
    begin
      load_replicas(1'b1, 1'b1);
      host_cpi_jobs(1'b0);
    end

    // one calibration and seven resets in each of the first two CPIs, the
    // second CPI with a write as the first request after each reset
    begin
      for (int c = 0; c < case_cpis && c < 2; c++) begin
        placed_calibration(16 * c + 1, free);
        delays = '{2, 3, placed_wait / 4, placed_wait / 2, 3 * placed_wait / 4, placed_wait - 9, placed_wait - 6};
        for (int i = 0; i < 7; i++)
          placed_port_reset(16 * c + 3 + 2 * i, free, delays[i], c == 0 ? 2 : 1, i < 6, c == 1);
      end
      $display("[%0d] host: %0d register-port resets in a replica wait, %0d waiting writes landed", cycle,
               port_resets, writes_landed);
    end

    begin
      play_case(drive_cycle + 64);
      wait_reports();
    end
  join

  if (port_resets < 7)
    fail($sformatf("only %0d register-port resets placed in a replica wait", port_resets));
  expect_status(7'h00, "STATUS at the end");
endtask

// Replica busy bits, the reload rule and REPLICA_CLASH

// The last window's multiply cannot end before 32 + 8 x 256 + 263 cycles
// after the CPI's last sample, because each of the 8 stages takes at least
// 256 cycles. It ends at most 2,410 cycles after, by the interface.
localparam int BUSY_HELD_LEAST = 32 + 8 * 256 + MULTIPLY_CYCLES;
localparam int BUSY_CLEAR_MOST = 32 + 2378;
localparam int BUSY_STILL_AT = 1000;
localparam int BUSY_POLL_END = BUSY_CLEAR_MOST + 500;
localparam int BUSY_FIRST_READ = 64;

function automatic bit stale_pair(input int c);
  return c + 1 < case_cpis && cpi_wave(c) < 2'd2 && cpi_wave(c + 1) < 2'd2 && cpi_wave(c) != cpi_wave(c + 1);
endfunction

function automatic string replica_name(input int which);
  return which == 0 ? "A" : "B";
endfunction

// Poll CPI_STATE from the tbi_cpi of CPI c + 1 until well past the latest end
// of CPI c's last multiply. A read samples between its request and its
// acknowledge.
task automatic poll_stale_replica(input int c);
  logic [31:0] data;
  longint      last;
  longint      raised;
  longint      acked;
  longint      set_last;
  longint      clear_first;
  longint      first_raised;
  int          stale;
  int          fresh;
  int          waited;
  int          reads;
  int          still;
  int          cleared;

  stale = int'(cpi_wave(c));
  fresh = int'(cpi_wave(c + 1));

  // Take the port from CPI c's last sample to the end of the poll. The writes
  // for CPI c + 2 start at the tbi_cpi and would otherwise hold the port for
  // about 550 cycles of the forward transform.
  while (run_cpis <= c || rc_last_sample[c] < 0 || jobs_done < c + 2)
    @(posedge reg_clk);
  host_acquire();
  while (cpis_sent < c + 2)
    @(posedge reg_clk);
  last = rc_last_sample[c];
  $display("[%0d] host: CPI %0d on replica %s started %0d cycles after the last sample of CPI %0d on replica %s, polling CPI_STATE",
           cycle, c + 1, replica_name(fresh), cpi_landing[c + 1], c, replica_name(stale));

  reads = 0;
  still = 0;
  cleared = 0;
  set_last = -1;
  clear_first = -1;
  while (cycle < last + BUSY_POLL_END) begin
    reg_transfer(1'b0, ADDR_CPI_STATE, 32'h0, data, waited);
    raised = host_req_cycle - last;
    acked = host_ack_cycle - last;
    reads++;
    if (reads == 1)
      first_raised = raised;
    if (reads == 1 && raised > cpi_landing[c + 1] + BUSY_FIRST_READ)
      fail($sformatf("bench: first CPI_STATE read raised %0d cycles after the tbi_cpi of CPI %0d, more than %0d",
                     raised - cpi_landing[c + 1], c + 1, BUSY_FIRST_READ));

    if (data[REPLICA_A_BUSY_BIT + stale] === 1'b1) begin
      if (clear_first >= 0)
        fail($sformatf("REPLICA_%s_BUSY set again %0d cycles after CPI %0d's last sample", replica_name(stale), raised, c));
      set_last = raised;
      if (raised >= BUSY_STILL_AT)
        still++;
    end else if (clear_first < 0) begin
      clear_first = acked;
    end
    if (acked <= BUSY_HELD_LEAST && data[REPLICA_A_BUSY_BIT + stale] !== 1'b1)
      fail($sformatf("CPI_STATE reads %08h %0d to %0d cycles after CPI %0d's last sample: REPLICA_%s_BUSY clear before its last multiply can end (%0d)",
                     data, raised, acked, c, replica_name(stale), BUSY_HELD_LEAST));
    if (raised >= BUSY_CLEAR_MOST) begin
      cleared++;
      if (data[REPLICA_A_BUSY_BIT + stale] !== 1'b0)
        fail($sformatf("CPI_STATE reads %08h %0d cycles after CPI %0d's last sample: REPLICA_%s_BUSY still set after %0d",
                       data, raised, c, replica_name(stale), BUSY_CLEAR_MOST));
    end
    if (data[REPLICA_A_BUSY_BIT + fresh] !== 1'b1 || data[FRAMING_BIT] !== 1'b1)
      fail($sformatf("CPI_STATE reads %08h while CPI %0d on replica %s is framed: REPLICA_%s_BUSY or framing clear",
                     data, c + 1, replica_name(fresh), replica_name(fresh)));

    @(posedge reg_clk);
  end
  host_release();

  if (still == 0)
    fail($sformatf("no CPI_STATE read showed REPLICA_%s_BUSY set %0d cycles or more after CPI %0d's last sample",
                   replica_name(stale), BUSY_STILL_AT, c));
  if (cleared == 0)
    fail($sformatf("no CPI_STATE read was raised %0d cycles or more after CPI %0d's last sample", BUSY_CLEAR_MOST, c));
  $display("[%0d] host: %0d CPI_STATE reads raised from %0d cycles after CPI %0d's last sample, REPLICA_%s_BUSY last seen set in a read raised at %0d, first seen clear in a read acknowledged at %0d",
           cycle, reads, first_raised, c, replica_name(stale), set_last, clear_first);
endtask

// Reload a replica with the other replica's words, as the host would load a
// new waveform, and restore it if a later CPI uses it.
task automatic reload_replica(input int which, input bit restore);
  logic [31:0] data;

  $display("[%0d] host: reloading replica %s", cycle, replica_name(which));
  for (int k = 0; k < 256; k++) begin
    reg_write(replica_address(which, k), {8'h00, replica_value(1 - which, k)});
    if (k % 8 == 7)
      @(posedge reg_clk);
  end
  for (int k = 0; k < 256; k += 15) begin
    reg_read(replica_address(which, k), data);
    if (data[23:0] !== replica_value(1 - which, k))
      fail($sformatf("replica %s word %0d reads %06h after the reload, written %06h", replica_name(which), k,
                     data[23:0], replica_value(1 - which, k)));
  end
  expect_status(7'h00, $sformatf("STATUS after reloading replica %s while it is not busy", replica_name(which)));
  if (!restore)
    return;
  for (int k = 0; k < 256; k++) begin
    reg_write(replica_address(which, k), {8'h00, replica_value(which, k)});
    if (k % 8 == 7)
      @(posedge reg_clk);
  end
  for (int k = 3; k < 256; k += 15) begin
    reg_read(replica_address(which, k), data);
    if (data[23:0] !== replica_value(which, k))
      fail($sformatf("replica %s word %0d reads %06h after the restore, written %06h", replica_name(which), k,
                     data[23:0], replica_value(which, k)));
  end
  expect_status(7'h00, $sformatf("STATUS after restoring replica %s", replica_name(which)));
endtask

// Busy bits of every CPI after its 8th window, long after the CPI before
// ended its last multiply
task automatic busy_mid_cpi_checks();
  logic [31:0] data;

  for (int c = 0; c < case_cpis; c++) begin
    while (port_window_done.size() <= 16 * c + 7)
      @(posedge reg_clk);
    reg_read(ADDR_CPI_STATE, data);
    if (data[FRAMING_BIT] !== 1'b1 || data[3:0] !== 4'(c) || busy_bits(data) !== busy_of_wave(cpi_wave(c)))
      fail($sformatf("CPI_STATE reads %08h after 8 windows of CPI %0d (wave %0d), expected count %0d, framing and busy bits B, A %b",
                     data, c, cpi_wave(c), c, busy_of_wave(cpi_wave(c))));
    else
      $display("[%0d] host: CPI_STATE %08h after 8 windows of CPI %0d, busy bits B, A %b", cycle, data, c,
               busy_bits(data));
  end
endtask

// Write a word of the replica that CPI c uses while it is framed, between two
// multiplies so that no report changes, and restore it.
task automatic clash_phase(input int c);
  logic [31:0] data;
  logic [23:0] value;
  longint      done;
  longint      restored;
  int          which;
  int          window;
  int          k;

  which = cpi_wave(c) == 2'd1 ? 1 : 0;
  window = 16 * c + 9;
  k = 77;
  value = replica_value(which, k);
  while (port_window_done.size() <= window)
    @(posedge reg_clk);
  done = port_window_done[window];
  while (cycle < done + MULTIPLY_START + MULTIPLY_CYCLES + 40)
    @(posedge reg_clk);

  // a read of a busy replica sets nothing
  reg_read(ADDR_CPI_STATE, data);
  if (data[REPLICA_A_BUSY_BIT + which] !== 1'b1)
    fail($sformatf("CPI_STATE reads %08h in CPI %0d: REPLICA_%s_BUSY clear, so no clash can be shown",
                   data, c, replica_name(which)));
  reg_read(replica_address(which, k), data);
  if (data[23:0] !== value)
    fail($sformatf("replica %s word %0d reads %06h, loaded %06h", replica_name(which), k, data[23:0], value));
  expect_status(7'h00, $sformatf("STATUS after a read of busy replica %s", replica_name(which)));

  // write a busy replica
  $display("[%0d] host: writing replica %s word %0d while it is busy, %0d cycles after window %0d completed",
           cycle, replica_name(which), k, cycle - done, window);
  reg_write(replica_address(which, k), {8'h00, ~value});
  reg_read(replica_address(which, k), data);
  if (data[23:0] !== ~value)
    fail($sformatf("replica %s word %0d reads %06h after a write while busy, written %06h", replica_name(which), k,
                   data[23:0], ~value));
  expect_status(REPLICA_CLASH, "REPLICA_CLASH after a write to a busy replica");
  clear_status(7'h00);
  expect_status(REPLICA_CLASH, "STATUS after writing 0");
  clear_status(~REPLICA_CLASH);
  expect_status(REPLICA_CLASH, "STATUS after writing 1 to the other flags");

  // restore the word before the next multiply
  reg_write(replica_address(which, k), {8'h00, value});
  restored = host_ack_cycle;
  reg_read(replica_address(which, k), data);
  if (data[23:0] !== value)
    fail($sformatf("replica %s word %0d reads %06h after the restore, written %06h", replica_name(which), k,
                   data[23:0], value));
  if (restored >= done + pulse_interval + MULTIPLY_START)
    fail($sformatf("bench: replica word restored %0d cycles after window %0d, inside the next multiply",
                   restored - done, window));
  clear_status(REPLICA_CLASH);
  expect_status(7'h00, "STATUS after writing 1 to REPLICA_CLASH");
endtask

task automatic run_replica_busy();
  logic [31:0] data;
  longint      planned;
  int          pairs [$];
  logic [2:0]  last_buffers;
  int          stale;
  int          run_cpi;
  int          base;
  bit          restore;

  load_case(case_name);
  if (case_cpis == 0)
    return;
  for (int c = 0; c < case_cpis; c++) begin
    if (stale_pair(c))
      pairs.push_back(c);
  end
  if (pairs.size() == 0) begin
    fail($sformatf("case %s has no CPI on one replica followed by a CPI on the other", case_name));
    return;
  end

  // A work buffer is free again three windows after its own, so window n
  // shares its buffer with window n + 3. The last windows of the earlier CPIs
  // must fill each of the three buffers once, because every buffer's tag
  // feeds the busy bits on its own.
  last_buffers = '0;
  foreach (pairs[i])
    last_buffers[(16 * pairs[i] + 15) % 3] = 1'b1;
  if (last_buffers !== 3'b111)
    fail($sformatf("case %s: the last windows of CPIs followed by a replica change reach work buffers %b only",
                   case_name, last_buffers));

  // A reload too early changes only the last pulse, so that pulse must carry
  // weight in the Doppler window for the reports to show it.
  foreach (pairs[i]) begin
    if (case_window[16 * pairs[i] + 15][15:0] < 16'h4000)
      fail($sformatf("case %s: CPI %0d weights its last pulse by %04h, so an early reload would not show in its reports",
                     case_name, pairs[i], case_window[16 * pairs[i] + 15][15:0]));
  end
  cycle_limit = case_budget(40000);
  pulse_interval = 2400;
  strobe_aligned = 1'b1;
  foreach (cpi_gap[c]) cpi_gap[c] = pulse_interval;
  cpi_gate = pairs[0] + 2;
  start_stream(8);

  fork
    // register writes of each CPI
    begin
      reg_expect(ADDR_CPI_STATE, 32'h0, CPI_STATE_MASK, "CPI_STATE after reset");
      expect_status(7'h00, "STATUS after reset");
      load_replicas(replica_used(0), replica_used(1));
      host_cpi_jobs(1'b0);
    end

    // busy bits, the reload rule, a clash and a compute reset
    begin
      foreach (pairs[i]) begin
        stale = int'(cpi_wave(pairs[i]));
        poll_stale_replica(pairs[i]);
        restore = 1'b0;
        for (int c = pairs[i] + 2; c < case_cpis; c++) begin
          if (cpi_wave(c) == 2'd2 || int'(cpi_wave(c)) == stale)
            restore = 1'b1;
        end
        reload_replica(stale, restore);
        cpi_gate = i + 1 < pairs.size() ? pairs[i + 1] + 2 : MAX_CASE_CPIS;
      end
      clash_phase(case_cpis - 1);

      // no replica is busy once every CPI has ended its multiplies
      host_wait_clk(1);
      reg_read(ADDR_CPI_STATE, data);
      if (busy_bits(data) !== 2'b00)
        fail($sformatf("CPI_STATE reads %08h after the last CPI, with no window left: busy bits B, A %b",
                       data, busy_bits(data)));
      else
        $display("[%0d] host: CPI_STATE %08h after the last CPI", cycle, data);
      host_stage = 1;

      host_wait_clk(2);
      while (cycle < window_done_cycle + 600)
        @(posedge reg_clk);
      reg_read(ADDR_CPI_STATE, data);
      if (busy_bits(data) !== busy_of_wave(cpi_wave(0)) || data[FRAMING_BIT] !== 1'b1)
        fail($sformatf("CPI_STATE reads %08h with 3 windows of a CPI on wave %0d framed, expected busy bits B, A %b",
                       data, cpi_wave(0), busy_of_wave(cpi_wave(0))));
      $display("[%0d] host: compute reset with CPI_STATE %08h", cycle, data);
      host_acquire();
      rst_n = 1'b0;
      cut_reports(reset_entry_cycle());
      repeat (30) @(posedge clk);
      @(posedge reg_clk);
      #1.0;
      rst_n = 1'b1;
      host_release();
      reg_expect(ADDR_CPI_STATE, 32'h0, CPI_STATE_MASK, "CPI_STATE after a compute reset with a replica busy");
      expect_status(7'h00, "STATUS after the compute reset");
      host_stage = 2;
    end

    begin
      busy_mid_cpi_checks();
    end

    // compute side
    begin
      play_case(drive_cycle + 64);
      wait_reports();
      clk_stage = 1;
      clk_wait_host(1);
      base = windows_completed;
      planned = drive_cycle + 64;
      play_cpi(0, 1'b0, 3, planned, run_cpi);
      while (windows_completed < base + 3)
        step();
      clk_stage = 2;
      clk_wait_host(2);
    end
  join
endtask

// Late windows

// A window's forward transform is due 32 cycles after the window completes,
// and starts no sooner than 2,380 cycles after the one before (the 2,378
// cycles of unit 0 and 2 of start-up). A window that would start more than
// 64 cycles late is not transformed and drops its CPI, and unit 0 is free
// again 2 cycles later.
localparam int FORWARD_DUE = 32;
localparam int UNIT0_INTERVAL = 2380;
localparam int DROP_HANDOVER = 2;
localparam int LATE_KEPT_MOST = 64;
localparam int LATE_STATUS_AT = 500;

// Lateness at which each window of the next played CPI is placed, 0 for the
// grid
int late_plan [16] = '{default: 0};

// Unframed strobes that the next played CPI sends after its 16th
int late_extra_pulses = 0;

// Port windows before late_port_base are left out of the lateness, and
// late_windows counts the windows strobed since. late_cpi_base is the first
// port window of the CPI being played.
int late_port_base = 0;
int late_windows = 0;
int late_cpi_base = 0;

// Measured lateness of each run CPI: its latest window, and whether any of
// its windows started late
int late_last [MAX_RUN_CPIS] = '{default: -1};
bit late_any [MAX_RUN_CPIS];
int late_dropped_at [MAX_RUN_CPIS] = '{default: 0};

// Cycle from which unit 0 is free for the window after port window i, from
// the completions measured at the ports
function automatic longint unit0_free(input int i);
  longint start;
  longint free_at;

  free_at = 0;
  for (int k = late_port_base; k <= i; k++) begin
    start = port_window_done[k] + FORWARD_DUE;
    if (free_at > start)
      start = free_at;
    if (start - port_window_done[k] - FORWARD_DUE > LATE_KEPT_MOST)
      free_at = start + DROP_HANDOVER;
    else
      free_at = start + UNIT0_INTERVAL;
  end
  return free_at;
endfunction

// Forward-transform start of port window i, or the cycle at which a dropped
// window is handed on
function automatic longint forward_start(input int i);
  longint start;

  start = port_window_done[i] + FORWARD_DUE;
  if (i > late_port_base && unit0_free(i - 1) > start)
    start = unit0_free(i - 1);
  return start;
endfunction

function automatic int window_lateness(input int i);
  return int'(forward_start(i) - port_window_done[i] - FORWARD_DUE);
endfunction

// Move the sample grid so that a sample falls in cycle first. The first
// sample of the new grid comes at least 16 cycles after the last of the old
// one, so samples stay at least 8 cycles apart.
task automatic move_grid(input longint first);
  if (feed_open || arm_pending || first < drive_cycle + 16) begin
    fail($sformatf("bench: sample grid cannot move to cycle %0d at cycle %0d", first, drive_cycle));
    return;
  end
  grid_origin = first - sample_spacing * ((first - drive_cycle - 16) / sample_spacing);
endtask

// Start counting lateness from the next window, once every earlier one has
// completed at the ports.
task automatic late_start();
  while (feed_open || arm_pending || port_open || port_armed)
    step();
  idle(2);
  late_port_base = port_window_done.size();
  late_windows = 0;
endtask

// Play case CPI c with its strobes every pulse_interval cycles from planned.
// A window with a lateness in late_plan is placed instead so that it starts
// that late, going by the measured completions of the windows before it,
// and the strobes after it follow it. The next CPI keeps the grid of the
// first strobe. The CPI is expected to report only if every window is
// measured at most 64 cycles late. Windows after one that drops the CPI are
// not framed, and their measured lateness is 0 because they keep the grid.
task automatic play_late_cpi(input int c, inout longint planned, output int run_cpi);
  longint cpi_first;
  longint at;
  longint first;
  longint gap;
  int     base;
  int     late;
  int     latest;
  int     dropped_at;
  string  placed;
  string  lateness;
  string  outcome;

  base = late_port_base + late_windows;
  late_cpi_base = base;
  run_cpi = -1;
  placed = "";
  for (int p = 0; p < 16; p++) begin
    if (late_plan[p] > 0)
      placed = {placed, $sformatf(" window %0d %0d cycles late", p + 1, late_plan[p])};
  end
  for (int p = 0; p < 16 + late_extra_pulses; p++) begin
    if (planned <= drive_cycle + 16)
      planned = drive_cycle + 32;
    at = aligned_strobe(planned, strobe_lead);
    if (p < 16 && late_plan[p] > 0) begin
      if (base + p == late_port_base)
        fail("bench: the first window of a run cannot be placed late");
      while (port_window_done.size() < base + p)
        step();
      first = unit0_free(base + p - 1) - FORWARD_DUE - late_plan[p] - 255 * sample_spacing;
      move_grid(first);
      at = first - strobe_lead;
    end
    if (p == 15)
      run_cpi = expect_cpi(c, 1'b1);
    if (p < 16) begin
      strobe_at(at, p == 0, cpi_wave(c), 256 * (case_pulse_first[c] + p), p == 15 ? run_cpi : -1);
      late_windows++;
    end else begin
      while (port_open || port_armed)
        step();
      strobe_at(at, 1'b0, 2'd0, -1, -1);
      late_windows++;
      $display("[%0d] case CPI %0d: strobe %0d", drive_cycle, c, p + 1);
    end
    if (p == 0) begin
      cpi_first = at;
      cpis_sent++;
      $display("[%0d] case CPI %0d: tbi_cpi, wave %0d,%s", drive_cycle, c, cpi_wave(c),
               placed == "" ? " every window on the grid" : placed);
    end
    planned = at + pulse_interval;
  end
  planned = cpi_first + (16 + late_extra_pulses) * pulse_interval;

  // measure the CPI's windows at the ports
  while (port_window_done.size() < base + 16 + late_extra_pulses)
    step();
  lateness = "";
  late_any[run_cpi] = 1'b0;
  latest = 0;
  dropped_at = 0;
  for (int p = 0; p < 16; p++) begin
    late = window_lateness(base + p);
    lateness = {lateness, $sformatf(" %0d", late)};
    if (late > 0)
      late_any[run_cpi] = 1'b1;
    if (late > latest)
      latest = late;
    if (late > LATE_KEPT_MOST && dropped_at == 0)
      dropped_at = p + 1;
    if (late_plan[p] > 0 && late != late_plan[p])
      fail($sformatf("bench: window %0d of run CPI %0d starts %0d cycles late, placed for %0d", p + 1, run_cpi,
                     late, late_plan[p]));
  end
  gap = port_window_done[base + 15] - port_window_done[base + 14];
  rc_expect[run_cpi] = dropped_at == 0;
  late_last[run_cpi] = latest;
  late_dropped_at[run_cpi] = dropped_at;
  outcome = rc_expect[run_cpi] ? "reports" : $sformatf("is dropped at window %0d", dropped_at);
  $display("[%0d] late: run CPI %0d: last window completes %0d cycles after window 15, latest window %0d cycles late, so the CPI %s; lateness of windows 1 to 16:%s",
           cycle, run_cpi, gap, latest, outcome, lateness);
endtask

// Read STATUS once run CPI r is past the latest drop of its last window, and
// check WINDOW_LATE, CPI_DROPPED and DROPPED_CPI against the measured
// lateness, with the flags in also set as well.
task automatic late_status_check(input int r, input logic [7:0] also);
  logic [7:0] flags;

  while (run_cpis <= r || late_last[r] < 0 || rc_last_sample[r] < 0)
    @(posedge reg_clk);
  while (cycle < rc_last_sample[r] + LATE_STATUS_AT)
    @(posedge reg_clk);
  if (rc_count[r] < 0)
    fail($sformatf("bench: run CPI %0d has no planned count", r));
  flags = also | (late_any[r] ? WINDOW_LATE : 8'h00);
  if (!rc_expect[r]) begin
    flags |= CPI_DROPPED;
    dropped_expected = 4'(rc_count[r]);
  end
  if (late_dropped_at[r] > 0 && late_dropped_at[r] < 16)
    flags |= CPI_EARLY;
  expect_status(flags, $sformatf("run CPI %0d (count %0d), latest window %0d cycles late", r, rc_count[r],
                                 late_last[r]));
endtask

// Reset the compute domain alone between CPIs and read STATUS in the first
// reg_clk cycle after.
task automatic late_compute_reset();
  host_acquire();
  rst_n = 1'b0;
  cut_reports(reset_entry_cycle());
  repeat (30) @(posedge clk);
  @(posedge reg_clk);
  #1.0;
  rst_n = 1'b1;
  host_release();
  dropped_expected = 4'h0;
  expect_status(8'h00, "STATUS in the first cycle after a compute reset");
endtask

// Counts of the run CPIs, so that DROPPED_CPI differs from its reset value
localparam logic [3:0] LATE_FIRST_COUNT = 4'h9;

// A last window 64 cycles late after one short gap, a normal CPI, and a
// last window 64 cycles late after a chain of late windows. The chain starts
// with window 9 64 cycles late, whose lateness carries to window 12, and
// ends with windows 15 and 16 30 and 64 cycles late.
task automatic run_late_kept();
  longint planned;
  int     run_cpi;

  load_case(case_name);
  if (case_cpis == 0)
    return;
  if (case_cpis < 2)
    fail($sformatf("case %s: late_kept needs at least 2 CPIs", case_name));
  cycle_limit = case_budget(45000);
  pulse_interval = 2400;
  for (int r = 0; r < 3; r++)
    planned_count[r] = r;
  start_stream(8);

  fork
    begin
      expect_status(8'h00, "STATUS after reset");
      load_replicas(replica_used(0), replica_used(1));
      host_cpi_jobs(1'b0);
    end

    begin
      late_status_check(0, 8'h00);
      clear_status(WINDOW_LATE);
      late_status_check(1, 8'h00);
      late_status_check(2, 8'h00);
      clear_status(WINDOW_LATE);
      expect_status(8'h00, "STATUS after writing 1 to WINDOW_LATE");
    end

    begin
      late_start();
      planned = drive_cycle + 64;
      for (int k = 0; k < 3; k++) begin
        while (k < case_cpis && jobs_done <= k)
          step();
        late_plan = '{default: 0};
        if (k != 1)
          late_plan[15] = LATE_KEPT_MOST;
        if (k == 2) begin
          late_plan[8] = LATE_KEPT_MOST;
          late_plan[14] = 30;
        end
        play_late_cpi(k == 0 ? 0 : 1, planned, run_cpi);
      end
      wait_reports();
    end
  join

  for (int r = 0; r < 3; r++) begin
    if (!rc_expect[r] || rc_matched[r] != cpi_reports(rc_case[r]))
      fail($sformatf("late_kept: run CPI %0d matched %0d of %0d reports", r, rc_matched[r], cpi_reports(rc_case[r])));
  end
  expect_status(8'h00, "STATUS at the end");
endtask

// Three dropped CPIs, each followed by a normal one. The first last window
// starts 65 cycles late after one short gap, the second after windows 15
// and 16 30 and 65 cycles late. Between them the run resets the register
// port alone and checks that DROPPED_CPI is read-only and CPI_DROPPED is
// cleared only by writing 1. The third CPI is dropped by its 9th window,
// 65 cycles late, and sends a 17th strobe. A compute reset at the end
// clears both fields.
localparam int LATE_EARLY_WINDOW = 9;

task automatic run_late_dropped();
  logic [31:0] data;
  longint planned;
  longint done;
  int     run_cpi;
  logic   half;

  load_case(case_name);
  if (case_cpis == 0)
    return;
  if (case_cpis < 2)
    fail($sformatf("case %s: late_dropped needs at least 2 CPIs", case_name));
  cycle_limit = case_budget(4 * 45000);
  pulse_interval = 2400;
  for (int r = 0; r < 6; r++)
    planned_count[r] = (int'(LATE_FIRST_COUNT) + r) % 16;
  start_stream(8);

  fork
    begin
      expect_status(8'h00, "STATUS after reset");
      reg_write(ADDR_CPI_STATE, {28'h0, LATE_FIRST_COUNT});
      load_replicas(replica_used(0), replica_used(1));
      host_cpi_jobs(1'b0);
    end

    begin
      late_status_check(0, 8'h00);

      // a register-port reset alone keeps both fields
      host_acquire();
      reg_rst_n = 1'b0;
      repeat (3) @(posedge reg_clk);
      #1.5;
      reg_rst_n = 1'b1;
      host_release();
      expect_status(WINDOW_LATE | CPI_DROPPED, "STATUS in the first cycle after a register-port reset");

      // only a 1 in bit 7 clears CPI_DROPPED, and DROPPED_CPI ignores writes
      clear_status(8'h00);
      expect_status(WINDOW_LATE | CPI_DROPPED, "STATUS after writing 0");
      reg_write(ADDR_STATUS, {20'h0, ~dropped_expected, 8'h7F});
      expect_status(CPI_DROPPED, "STATUS after writing 1 to the other flags and the complement of DROPPED_CPI");
      clear_status(CPI_DROPPED);
      expect_status(8'h00, "STATUS after writing 1 to CPI_DROPPED");

      late_status_check(1, 8'h00);
      late_status_check(2, 8'h00);
      clear_status(8'hFF);
      expect_status(8'h00, "STATUS after writing 1 to every flag");
      late_status_check(3, 8'h00);

      // CPI 4 while it is framed
      while (cpis_sent < 5)
        @(posedge reg_clk);
      reg_read(ADDR_CPI_STATE, data);
      half = data[12];
      if (data[FRAMING_BIT] !== 1'b1 || data[3:0] !== 4'(planned_count[4]))
        fail($sformatf("CPI_STATE reads %04h while run CPI 4 is framed, expected framing 1, COUNT %0d",
                       data[15:0], planned_count[4]));

      // dropped at once by its late 9th window, so framing has ended
      while (port_window_done.size() < late_cpi_base + LATE_EARLY_WINDOW)
        @(posedge reg_clk);
      done = port_window_done[late_cpi_base + LATE_EARLY_WINDOW - 1];
      while (cycle < done + LATE_STATUS_AT)
        @(posedge reg_clk);
      dropped_expected = 4'(planned_count[4]);
      expect_status(WINDOW_LATE | CPI_EARLY | CPI_DROPPED,
                    $sformatf("run CPI 4 after its window %0d, 65 cycles late", LATE_EARLY_WINDOW));
      reg_read(ADDR_CPI_STATE, data);
      if (data[FRAMING_BIT] !== 1'b0 || data[12] !== half || data[3:0] !== 4'(planned_count[4]))
        fail($sformatf("CPI_STATE reads %04h after run CPI 4 was dropped, expected framing 0, half %0d, COUNT %0d",
                       data[15:0], half, planned_count[4]));
      clear_status(WINDOW_LATE | CPI_EARLY | CPI_DROPPED);

      // its later strobes, the 17th included, set no flag
      host_wait_clk(1);
      expect_status(8'h00, "run CPI 4 after its 17th strobe");

      // the next tbi_cpi starts a CPI in the same half, no second CPI_EARLY
      while (cpis_sent < 6)
        @(posedge reg_clk);
      repeat (4) @(posedge reg_clk);
      expect_status(8'h00, "tbi_cpi of run CPI 5 after the drop of run CPI 4");
      reg_read(ADDR_CPI_STATE, data);
      if (data[FRAMING_BIT] !== 1'b1 || data[12] !== half || data[3:0] !== 4'(planned_count[5]))
        fail($sformatf("CPI_STATE reads %04h after the tbi_cpi of run CPI 5, expected framing 1, half %0d, COUNT %0d",
                       data[15:0], half, planned_count[5]));
      late_status_check(5, 8'h00);
      host_stage = 1;

      host_wait_clk(2);
      late_compute_reset();
      host_stage = 2;
    end

    begin
      late_start();
      planned = drive_cycle + 64;
      for (int k = 0; k < 6; k++) begin
        while (k < case_cpis && jobs_done <= k)
          step();
        late_plan = '{default: 0};
        late_extra_pulses = 0;
        if (k == 0 || k == 2)
          late_plan[15] = LATE_KEPT_MOST + 1;
        if (k == 2)
          late_plan[14] = 30;
        if (k == 4) begin
          late_plan[LATE_EARLY_WINDOW - 1] = LATE_KEPT_MOST + 1;
          late_extra_pulses = 1;
        end
        play_late_cpi(k == 0 ? 0 : 1, planned, run_cpi);
        if (k == 4) begin
          idle(100);
          clk_stage = 1;
        end
      end
      late_extra_pulses = 0;
      wait_reports();
      clk_stage = 2;
      clk_wait_host(2);
    end
  join

  for (int r = 0; r < 6; r++) begin
    if (rc_expect[r] != (r % 2 == 1))
      fail($sformatf("late_dropped: run CPI %0d %s", r, rc_expect[r] ? "was kept" : "was dropped"));
    else if (rc_expect[r] && rc_matched[r] != cpi_reports(rc_case[r]))
      fail($sformatf("late_dropped: run CPI %0d matched %0d of %0d reports", r, rc_matched[r], cpi_reports(rc_case[r])));
  end
endtask

// Framing ends with case CPI 0 played five more times on its committed
// set: with the last window 64 cycles late, 65 cycles late, on the grid and
// 300 cycles late, then, after a CPI whose first strobe overruns, on the
// grid.
localparam logic [3:0] FRAMING_LATE_COUNT = 4'h5;
localparam int FRAMING_DROP_LATE = 300;
localparam int FRAMING_OVERRUN_AFTER = 40;

task automatic framing_late_cpis();
  logic [31:0] data;
  longint planned;
  longint last_done;
  longint free_at;
  longint at;
  int     run_cpi;
  int     first_run;
  int     overrun_cpis;

  first_run = run_cpis;
  for (int k = 0; k < 5; k++)
    planned_count[first_run + k] = (int'(FRAMING_LATE_COUNT) + k + (k == 4 ? 1 : 0)) % 16;
  cycle_limit = cycle + 7 * 45000;
  overrun_cpis = -1;

  fork
    begin
      reg_write(ADDR_CPI_STATE, {28'h0, FRAMING_LATE_COUNT});
      host_stage = 11;
      while (cpis_sent == 0)
        @(posedge reg_clk);
      repeat (4) @(posedge reg_clk);

      // a new CPI in the other half, after the CPI that followed the drop
      expect_status(8'h00, "tbi_cpi after the CPI that followed the drop");
      reg_read(ADDR_CPI_STATE, data);
      if (data[FRAMING_BIT] !== 1'b1 || data[12] !== !framing_drop_half || data[3:0] !== FRAMING_LATE_COUNT)
        fail($sformatf("CPI_STATE reads %04h after the tbi_cpi that follows the normal CPI, expected framing 1, half %0d, COUNT %0d",
                       data[15:0], !framing_drop_half, FRAMING_LATE_COUNT));

      late_status_check(first_run, 8'h00);
      clear_status(WINDOW_LATE);
      late_status_check(first_run + 1, 8'h00);
      clear_status(WINDOW_LATE | CPI_DROPPED);
      late_status_check(first_run + 2, 8'h00);

      // The strobe after the 300-cycle drop finds no free buffer, so that
      // CPI starts with no window framed.
      late_status_check(first_run + 3, OVERRUN);
      reg_read(ADDR_CPI_STATE, data);
      if (data[FRAMING_BIT] !== 1'b1 || data[8:4] !== 5'd0 || data[3:0] !== 4'(rc_count[first_run + 3] + 1))
        fail($sformatf("CPI_STATE reads %04h after the overrun, expected framing 1, 0 windows, COUNT %0d",
                       data[15:0], 4'(rc_count[first_run + 3] + 1)));
      clear_status(8'hFF);

      // the next tbi_cpi drops the CPI that lost its first pulse
      while (overrun_cpis < 0 || cpis_sent <= overrun_cpis + 1)
        @(posedge reg_clk);
      repeat (4) @(posedge reg_clk);
      dropped_expected = 4'(rc_count[first_run + 3] + 1);
      expect_status(CPI_EARLY | CPI_DROPPED, "tbi_cpi after a CPI that lost its first pulse");
      clear_status(CPI_EARLY | CPI_DROPPED);
      late_status_check(first_run + 4, 8'h00);
    end

    begin
      clk_wait_host(11);
      late_start();
      planned = drive_cycle + 64;
      for (int k = 0; k < 4; k++) begin
        late_plan = '{default: 0};
        if (k < 2)
          late_plan[15] = LATE_KEPT_MOST + k;
        if (k == 3)
          late_plan[15] = FRAMING_DROP_LATE;
        play_late_cpi(0, planned, run_cpi);
      end

      // The buffer of the dropped CPI's 14th window is free only after unit 0
      // and unit 1 have held it, about 180 cycles after the last sample.
      last_done = port_window_done[late_port_base + late_windows - 1];
      free_at = forward_start(late_port_base + late_windows - 3) + UNIT0_INTERVAL - 2 + UNIT1_HOLD;
      at = last_done + FRAMING_OVERRUN_AFTER;
      if (at + 100 > free_at)
        fail($sformatf("bench: strobe at cycle %0d is too close to the buffer's release at %0d", at, free_at));
      for (int p = 0; p < 3; p++) begin
        strobe_at(at, p == 0, cpi_wave(0), -1, -1);
        if (p == 0) begin
          $display("[%0d] CPI after the drop: tbi_cpi %0d cycles after the last sample, %0d before the buffer is free",
                   drive_cycle, at - last_done, free_at - at);
          overrun_cpis = cpis_sent;
          cpis_sent++;
        end
        at = aligned_strobe(at + pulse_interval, strobe_lead);
      end
      planned = at;
      late_start();
      late_plan = '{default: 0};
      play_late_cpi(0, planned, run_cpi);
      wait_reports();
    end
  join
  expect_status(8'h00, "STATUS at the end, with DROPPED_CPI held");
endtask
