// Late last window of a CPI

module late_window_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real    PERIOD_NS = 8.51;
  localparam int     PULSE_INTERVAL = 2400;
  localparam int     SAMPLE_SPACING = 8;
  localparam int     STROBE_LEAD = 4;
  localparam int     FORWARD_START = 32;
  localparam int     CORNER_TURN_END = 4680;
  localparam int     DOPPLER_START = 4736;
  localparam int     REPORT_OFFSET = 8896 + 22;
  localparam int     CPIS = 2;
  localparam int     WINDOWS = 16 * CPIS;
  localparam int     CASE_CPIS = 8;
  localparam int     CASE_REPORTS = CASE_CPIS * 64;
  localparam int     ACK_LIMIT = 200;
  localparam longint CYCLE_LIMIT = 400000;

  localparam logic [9:0] ADDR_REPLICA_B = 10'h100;
  localparam logic [9:0] ADDR_WINDOW = 10'h200;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h210;
  localparam logic [9:0] ADDR_CONTROL = 10'h211;
  localparam logic [9:0] ADDR_STATUS = 10'h212;
  localparam logic [31:0] WINDOW_LATE = 32'h20;
  localparam logic [31:0] STATUS_FLAGS = 32'h7F;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic        tbi_pulse = 1'b0;
  logic        tbi_cpi = 1'b0;
  logic [1:0]  tbi_wave = '0;
  logic        tbo_pulse;
  logic        tbo_cpi;
  logic [1:0]  tbo_wave;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  kippen_pcd dut (.*);

  // settings
  int     gap = PULSE_INTERVAL;
  int     expect_late = -1;
  string  case_name = "chirp";
  string  report_file = "";
  int     report_handle = 0;

  // case files, bit 32 marks a line that the file did not fill
  logic [32:0] case_meta [1];
  logic [32:0] case_cpi [CASE_CPIS];
  logic [32:0] case_count [CASE_CPIS];
  logic [32:0] case_replica [512];
  logic [32:0] case_window [CASE_CPIS * 16];
  logic [32:0] case_sample [WINDOWS * 256];
  logic [32:0] case_report [CASE_REPORTS];

  // pulse plan, by window
  bit     plan_on = 1'b0;
  longint first_sample [WINDOWS];
  longint last_sample [WINDOWS];
  longint completed [WINDOWS] = '{default: -1};
  int     next_window = 0;
  int     window_fill = 0;
  int     next_strobe = 0;

  // sample stream
  longint cycle = 0;
  bit     stream_on = 1'b0;
  longint grid_origin = 0;
  longint last_valid = -100;

  // unit events, counted from reset
  longint forward_start [WINDOWS] = '{default: -1};
  longint turn_start [WINDOWS] = '{default: -1};
  longint turn_done [WINDOWS] = '{default: -1};
  longint doppler_begin [CPIS] = '{default: -1};
  int     forwards = 0;
  int     turns = 0;
  int     turn_ends = 0;
  int     dopplers = 0;

  // bank collisions
  int     collisions = 0;
  int     collision_cycles = 0;
  longint first_collision = -1;
  longint last_collision = -1;
  int     bank_collisions [4] = '{default: 0};

  // reports
  logic [31:0] expected [int];
  bit          seen [int];
  int     expected_count [CPIS] = '{default: 0};
  int     matched [CPIS] = '{default: 0};
  int     wrong [CPIS] = '{default: 0};
  int     missing [CPIS] = '{default: 0};
  int     extra [CPIS] = '{default: 0};
  int     misplaced [CPIS] = '{default: 0};
  int     stray_reports = 0;

  // register reads of STATUS, one after each CPI's last window
  logic [31:0] status_read [CPIS] = '{default: '0};

  int     errors = 0;
  string  reasons = "";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("[%0d] ERROR: %s", cycle, message);
  endfunction

  function automatic void add_reason(input string reason);
    reasons = reasons == "" ? reason : {reasons, ", ", reason};
  endfunction

  function automatic logic [1:0] cpi_wave(input int c);
    return case_cpi[c][1:0];
  endfunction

  function automatic int cpi_bins(input int c);
    return cpi_wave(c) == 2'd2 ? 8 : 16;
  endfunction

  function automatic longint reference(input int c);
    return last_sample[16 * c + 15];
  endfunction

  function automatic longint last_slot(input int c);
    return reference(c) + REPORT_OFFSET + 129 * (cpi_bins(c) - 1) + 127;
  endfunction

  function automatic string report_text(input logic [31:0] word);
    return $sformatf("%08h (cpi %0d bin %0d gate %0d magnitude %0d)",
                     word, word[31:28], word[27:24], word[23:17], word[15:0]);
  endfunction

  // latest CPI whose last sample is at or before a cycle
  function automatic int cpi_before(input longint at);
    int found = -1;
    for (int c = 0; c < CPIS; c++) begin
      if (completed[16 * c + 15] >= 0 && completed[16 * c + 15] <= at)
        found = c;
    end
    return found;
  endfunction

  function automatic string after_last_sample(input longint at);
    int c = cpi_before(at);
    if (c < 0)
      return "before any CPI's last sample";
    return $sformatf("%0d cycles after CPI %0d's last sample", at - reference(c), c);
  endfunction

  // Cycles that a window's forward transform started after its due cycle
  function automatic longint lateness(input int w);
    if (w >= forwards)
      return -1;
    return forward_start[w] - last_sample[w] - FORWARD_START;
  endfunction

  // read and check the case
  task automatic load_case();
    string folder = {"tests/cases/", case_name, "/"};
    int first;
    int count;
    logic [31:0] word;

    foreach (case_meta[i]) case_meta[i] = {1'b1, 32'd0};
    foreach (case_cpi[i]) case_cpi[i] = {1'b1, 32'd0};
    foreach (case_count[i]) case_count[i] = {1'b1, 32'd0};
    foreach (case_replica[i]) case_replica[i] = {1'b1, 32'd0};
    foreach (case_window[i]) case_window[i] = {1'b1, 32'd0};
    foreach (case_sample[i]) case_sample[i] = {1'b1, 32'd0};
    foreach (case_report[i]) case_report[i] = {1'b1, 32'd0};

    $readmemh({folder, "meta.hex"}, case_meta);
    $readmemh({folder, "cpis.hex"}, case_cpi);
    $readmemh({folder, "counts.hex"}, case_count);
    $readmemh({folder, "replica.hex"}, case_replica);
    $readmemh({folder, "window.hex"}, case_window);
    $readmemh({folder, "samples.hex"}, case_sample);
    $readmemh({folder, "reports.hex"}, case_report);

    if (case_meta[0][32] || case_meta[0][31:0] < CPIS) begin
      fail($sformatf("case %s: needs %0d CPIs, meta.hex gives %0s", case_name, CPIS,
                     case_meta[0][32] ? "none" : $sformatf("%0d", case_meta[0][31:0])));
      return;
    end
    if (case_replica[511][32])
      fail($sformatf("case %s: replica.hex holds fewer than 512 lines", case_name));
    if (case_sample[WINDOWS * 256 - 1][32])
      fail($sformatf("case %s: samples.hex holds fewer than %0d lines", case_name, WINDOWS * 256));

    // expected reports by CPI, bin and gate
    first = 0;
    for (int c = 0; c < CPIS; c++) begin
      if (case_cpi[c][32] || case_count[c][32]) begin
        fail($sformatf("case %s: no line for CPI %0d in cpis.hex or counts.hex", case_name, c));
        return;
      end
      if (case_cpi[c][20:16] != 5'd16 || cpi_wave(c) == 2'd3)
        fail($sformatf("case %s: CPI %0d must be a framed CPI of 16 pulses", case_name, c));
      if (case_cpi[c][2] && case_window[16 * c + 15][32])
        fail($sformatf("case %s: window.hex has no coefficients for CPI %0d", case_name, c));
      count = int'(case_count[c][15:0]);
      for (int j = first; j < first + count; j++) begin
        word = case_report[j][31:0];
        if (case_report[j][32])
          fail($sformatf("case %s: reports.hex ends before report %0d", case_name, j));
        else
          expected[2048 * c + int'(word[27:17])] = word;
      end
      expected_count[c] = count;
      first += count;
    end
    $display("late_window: case %s, CPI 0 wave %0d with %0d reports, CPI 1 wave %0d with %0d reports",
             case_name, cpi_wave(0), expected_count[0], cpi_wave(1), expected_count[1]);
  endtask

  // clocks
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #13.7;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // drive the samples and strobes of the cycle that follows each edge
  task automatic drive_cycle();
    logic [31:0] noise = $urandom;
    logic [31:0] word = $urandom;
    bit valid = 1'b0;
    bit window_next = plan_on && next_window < WINDOWS;

    // place the window samples, and noise on the grid between windows
    if (window_next && cycle == first_sample[next_window] + SAMPLE_SPACING * window_fill) begin
      valid = 1'b1;
      word = case_sample[256 * next_window + window_fill][31:0];
      window_fill++;
      if (window_fill == 256) begin
        completed[next_window] = cycle;
        if (cycle != last_sample[next_window])
          fail($sformatf("bench: window %0d ended at %0d, planned %0d", next_window, cycle, last_sample[next_window]));
        $display("[%0d] window %0d complete", cycle, next_window);
        window_fill = 0;
        next_window++;
      end
    end else if (stream_on && (cycle - grid_origin) % SAMPLE_SPACING == 0 && cycle >= last_valid + SAMPLE_SPACING
                 && !(window_next && cycle > first_sample[next_window] - SAMPLE_SPACING)) begin
      valid = 1'b1;
    end
    if (valid)
      last_valid = cycle;
    smp_valid <= valid;
    smp_i <= word[31:16];
    smp_q <= word[15:0];

    // strobe each window STROBE_LEAD cycles before its first sample
    tbi_pulse <= 1'b0;
    tbi_cpi <= 1'b0;
    tbi_wave <= noise[1:0];
    if (plan_on && next_strobe < WINDOWS && cycle == first_sample[next_strobe] - STROBE_LEAD) begin
      if (next_window != next_strobe)
        fail($sformatf("bench: strobe of window %0d while window %0d is open", next_strobe, next_window));
      tbi_pulse <= 1'b1;
      if (next_strobe % 16 == 0) begin
        tbi_cpi <= 1'b1;
        tbi_wave <= cpi_wave(next_strobe / 16);
        $display("[%0d] CPI %0d: tbi_cpi, wave %0d", cycle, next_strobe / 16, cpi_wave(next_strobe / 16));
      end
      next_strobe++;
    end
  endtask

  // check one report against the case's expected list and its slot
  task automatic watch_report(input logic [31:0] word);
    int c = -1;
    int key;
    longint slot;

    for (int k = 0; k < CPIS; k++) begin
      if (completed[16 * k + 15] >= 0 && cycle >= reference(k) + REPORT_OFFSET && cycle <= last_slot(k))
        c = k;
    end
    if (report_handle != 0)
      $fdisplay(report_handle, "%0d %0d %08h", c, c < 0 ? cycle : cycle - reference(c), word);
    if (c < 0) begin
      stray_reports++;
      fail($sformatf("report %s outside the slots of both CPIs", report_text(word)));
      return;
    end

    key = 2048 * c + int'(word[27:17]);
    slot = reference(c) + REPORT_OFFSET + 129 * int'(word[27:24]) + int'(word[23:17]);
    if (cycle != slot) begin
      misplaced[c]++;
      fail($sformatf("report %s of CPI %0d left %0d cycles after the last sample, its slot is %0d",
                     report_text(word), c, cycle - reference(c), slot - reference(c)));
    end
    if (!expected.exists(key) || seen.exists(key)) begin
      extra[c]++;
      fail($sformatf("report %s of CPI %0d is not expected%s", report_text(word), c,
                     word[15:0] > 16'd49152 ? ", and its magnitude is above 49,152" : ""));
    end else begin
      seen[key] = 1'b1;
      if (word == expected[key]) begin
        matched[c]++;
      end else begin
        wrong[c]++;
        fail($sformatf("report %s of CPI %0d, expected %s", report_text(word), c, report_text(expected[key])));
      end
    end
  endtask

  // Count read and write enables of one corner-turn bank in the same cycle.
  // The wrapper's assertion sees the same enables at the same edge.
  task automatic watch_banks();
    int hits = 0;

    for (int b = 0; b < 4; b++) begin
      if (dut.u_ct_banks.bank_rd_en[b] && dut.u_ct_banks.bank_wr_en[b]) begin
        hits++;
        collisions++;
        bank_collisions[b]++;
        if (collisions <= 6)
          $display("[%0d] collision in corner-turn bank C%0d, %s: writer rd %b wr %b half %b, Doppler rd %b wr %b, CFAR rd %b wr %b, post half %b",
                   cycle, b, after_last_sample(cycle), dut.w_rd_en, dut.w_wr_en, dut.ct_half,
                   dut.d_rd_en, dut.d_wr_en, dut.f_rd_en, dut.f_wr_en, dut.post_half);
      end
    end
    if (hits > 0) begin
      collision_cycles++;
      if (first_collision < 0)
        first_collision = cycle;
      last_collision = cycle;
    end
  endtask

  // log the unit starts that the post-CPI timeline is made of
  task automatic watch_units();
    if (dut.rtu0_start && !dut.rtu0_multiply && !dut.rtu0_inverse && forwards < WINDOWS) begin
      forward_start[forwards] = cycle;
      if (forwards % 16 == 15 || lateness(forwards) != 0)
        $display("[%0d] forward transform of window %0d starts %0d cycles after its last sample",
                 cycle, forwards, cycle - last_sample[forwards]);
      forwards++;
    end
    if (dut.ct_start && turns < WINDOWS) begin
      turn_start[turns] = cycle;
      turns++;
    end
    if (dut.ct_done && turn_ends < WINDOWS) begin
      turn_done[turn_ends] = cycle;
      if (turn_ends % 16 == 15)
        $display("[%0d] corner turn of window %0d ends, %s", cycle, turn_ends, after_last_sample(cycle));
      turn_ends++;
    end
    if (dut.doppler_start && dopplers < CPIS) begin
      doppler_begin[dopplers] = cycle;
      $display("[%0d] Doppler pass on half %0d starts, %s", cycle, dut.post_half, after_last_sample(cycle));
      dopplers++;
    end
    if (dut.u_sequencer.window_late)
      $display("[%0d] WINDOW_LATE raised, %s", cycle, after_last_sample(cycle));
  endtask

  // The monitors read the cycle that ends at this edge, then the driver
  // places the next one.
  always @(posedge clk) begin
    if (rpt_valid)
      watch_report(rpt_data);
    watch_banks();
    watch_units();
    cycle++;
    drive_cycle();
    if (cycle >= CYCLE_LIMIT) begin
      fail($sformatf("run did not end within %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // one four-phase register transfer, driven and sampled at falling edges
  task automatic reg_access(input bit write, input logic [9:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited = 0;

    rdata = 'x;
    @(negedge reg_clk);
    reg_we <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    reg_req <= 1'b1;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b1)
      fail($sformatf("register %s of %03h: no reg_ack in %0d cycles", write ? "write" : "read", addr, ACK_LIMIT));
    rdata = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b0)
      fail($sformatf("register %s of %03h: reg_ack still high", write ? "write" : "read", addr));
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, addr, data, ignored);
  endtask

  task automatic wait_cycle(input longint at);
    while (cycle < at)
      @(posedge clk);
  endtask

  task automatic write_parameters(input int c);
    for (int p = 0; p < 16; p++)
      reg_write(ADDR_WINDOW + 10'(p), {16'd0, case_window[16 * c + p][15:0]});
    reg_write(ADDR_THRESHOLD, {20'd0, case_cpi[c][15:4]});
    reg_write(ADDR_CONTROL, 32'd1);
    $display("[%0d] window and threshold of CPI %0d written, APPLY set", cycle, c);
  endtask

  // Place every window on the 2,400-cycle grid except CPI 0's last, which
  // completes gap cycles after the one before.
  function automatic void place_pulses(input longint origin);
    for (int w = 0; w < WINDOWS; w++) begin
      first_sample[w] = origin + longint'(PULSE_INTERVAL) * w;
      if (w == 15)
        first_sample[w] = first_sample[14] + gap;
      last_sample[w] = first_sample[w] + 255 * SAMPLE_SPACING;
      completed[w] = -1;
    end
  endfunction

  function automatic void summarize();
    int late_last = int'(lateness(15));
    int mismatches = 0;
    bit flag_expected;
    bit flag_read;

    // missing reports
    foreach (expected[key]) begin
      if (!seen.exists(key)) begin
        missing[key / 2048]++;
        fail($sformatf("report %s of CPI %0d missing", report_text(expected[key]), key / 2048));
      end
    end

    for (int c = 0; c < CPIS; c++) begin
      int w = 16 * c + 15;
      $display("late_window: CPI %0d timeline after its last sample: forward start %0d (%0d late), corner turn of the last pulse %0d to %0d, Doppler pass %0d",
               c, forward_start[w] - reference(c), lateness(w), turn_start[w] - reference(c),
               turn_done[w] - reference(c), doppler_begin[c] - reference(c));
      if (doppler_begin[c] - reference(c) != DOPPLER_START)
        fail($sformatf("CPI %0d: Doppler pass started %0d cycles after the last sample, not %0d",
                       c, doppler_begin[c] - reference(c), DOPPLER_START));
      if (turn_done[w] - reference(c) > CORNER_TURN_END + (lateness(w) > 0 ? lateness(w) : 0))
        fail($sformatf("CPI %0d: corner turn of the last pulse ended %0d cycles after the last sample, over %0d and its lateness",
                       c, turn_done[w] - reference(c), CORNER_TURN_END));

      // WINDOW_LATE must be set exactly when a window of this CPI started late
      flag_expected = 1'b0;
      for (int k = 16 * c; k <= w; k++)
        flag_expected |= lateness(k) > 0;
      flag_read = (status_read[c] & WINDOW_LATE) != 0;
      $display("late_window: CPI %0d STATUS %02h, WINDOW_LATE %0d, expected %0d", c, status_read[c], flag_read, flag_expected);
      if (flag_read != flag_expected)
        fail($sformatf("CPI %0d: WINDOW_LATE reads %0d, its windows started %0s", c, flag_read,
                       flag_expected ? "late" : "on time"));
      if ((status_read[c] & STATUS_FLAGS & ~WINDOW_LATE) != 0)
        fail($sformatf("CPI %0d: STATUS %02h has a flag other than WINDOW_LATE", c, status_read[c]));

      $display("late_window: CPI %0d reports: %0d expected, %0d matched, %0d wrong, %0d missing, %0d not expected, %0d out of slot",
               c, expected_count[c], matched[c], wrong[c], missing[c], extra[c], misplaced[c]);
      mismatches += wrong[c] + missing[c] + extra[c] + misplaced[c];
    end
    mismatches += stray_reports;

    if (forwards < WINDOWS || turn_ends < WINDOWS || dopplers < CPIS)
      fail($sformatf("bench: %0d forward starts, %0d corner turns and %0d Doppler passes seen, %0d, %0d and %0d expected",
                     forwards, turn_ends, dopplers, WINDOWS, WINDOWS, CPIS));
    if (expect_late >= 0 && late_last != expect_late)
      fail($sformatf("bench: the last window of CPI 0 started %0d cycles late, the run is placed for %0d", late_last, expect_late));

    $display("late_window: collisions %0d in %0d cycles, by bank C0 %0d, C1 %0d, C2 %0d, C3 %0d",
             collisions, collision_cycles, bank_collisions[0], bank_collisions[1], bank_collisions[2], bank_collisions[3]);
    if (collisions > 0)
      $display("late_window: first collision at cycle %0d, %s, last at cycle %0d",
               first_collision, after_last_sample(first_collision), last_collision);
    $display("late_window: result gap=%0d late=%0d collisions=%0d collision_cycles=%0d first_collision=%0d first_collision_after_last_sample=%0d window_late=%0d report_mismatches=%0d",
             gap, late_last, collisions, collision_cycles, first_collision,
             first_collision < 0 ? -1 : first_collision - reference(0), (status_read[0] & WINDOW_LATE) != 0, mismatches);

    if (collisions > 0)
      add_reason($sformatf("corner-turn bank collisions %0d", collisions));
    if (mismatches > 0)
      add_reason($sformatf("report mismatches %0d", mismatches));
    if (errors > mismatches)
      add_reason($sformatf("other errors %0d", errors - mismatches));
  endfunction

  function automatic void finish_run();
    summarize();
    if (report_handle != 0)
      $fclose(report_handle);
    if (reasons == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s", reasons);
    $finish;
  endfunction

  initial begin : main
    logic [31:0] value;
    longint origin;

    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("expect_late=%d", expect_late));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("report_file=%s", report_file));
    $display("late_window: case %s, windows 15 and 16 of CPI 0 complete %0d cycles apart, all others %0d",
             case_name, gap, PULSE_INTERVAL);
    if (gap < 256 * SAMPLE_SPACING || gap > 2 * PULSE_INTERVAL)
      fail($sformatf("gap %0d outside %0d to %0d", gap, 256 * SAMPLE_SPACING, 2 * PULSE_INTERVAL));
    if (report_file != "") begin
      report_handle = $fopen(report_file, "w");
      if (report_handle == 0)
        fail($sformatf("cannot write %s", report_file));
    end
    load_case();
    if (errors > 0)
      finish_run();

    // pulse both resets twice
    // A two-state start leaves the synchronizers at 0, so only the second
    // pulse gives the falling edge that registers behind a clock gate need.
    for (int pulse = 0; pulse < 2; pulse++) begin
      #1.0;
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      repeat (4) @(posedge reg_clk);
      #7.0;
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      repeat (3) @(posedge reg_clk);
    end
    grid_origin = cycle + 8;
    stream_on = 1'b1;
    $display("[%0d] resets released, sample stream on", cycle);

    // load the replicas that the CPIs use
    for (int replica = 0; replica < 2; replica++) begin
      bit used;
      used = 1'b0;
      for (int c = 0; c < CPIS; c++)
        used |= cpi_wave(c) == 2'd2 || int'(cpi_wave(c)) == replica;
      if (used) begin
        for (int k = 0; k < 256; k++)
          reg_write(ADDR_REPLICA_B * replica + 10'(k), case_replica[256 * replica + k][31:0]);
        $display("[%0d] replica %s loaded", cycle, replica ? "B" : "A");
      end
    end
    if (case_cpi[0][2])
      write_parameters(0);

    // place the pulses
    @(posedge clk);
    origin = cycle + 64;
    place_pulses(origin);
    plan_on = 1'b1;
    $display("[%0d] pulses placed, first strobe at %0d, CPI 0's last strobe at %0d, CPI 1's first at %0d",
             cycle, first_sample[0] - STROBE_LEAD, first_sample[15] - STROBE_LEAD, first_sample[16] - STROBE_LEAD);

    // commit CPI 1's set once CPI 0 has taken its own
    wait_cycle(first_sample[0] + 8);
    if (case_cpi[1][2]) begin
      write_parameters(1);
      if (cycle >= first_sample[16] - STROBE_LEAD)
        fail("bench: CPI 1's window and threshold were written after its tbi_cpi");
    end

    // read and clear STATUS after each CPI's last window
    for (int c = 0; c < CPIS; c++) begin
      wait_cycle(last_sample[16 * c + 15] + 100);
      reg_access(1'b0, ADDR_STATUS, 32'd0, value);
      status_read[c] = value;
      $display("[%0d] STATUS reads %02h after CPI %0d's last window", cycle, value, c);
      reg_write(ADDR_STATUS, STATUS_FLAGS);
    end

    wait_cycle(last_slot(CPIS - 1) + 64);
    finish_run();
  end

endmodule
