// Four chained copies of kippen_pcd

module kippen_pcd_chain_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int COPIES = 4;
  localparam int SPACING = 8;
  localparam int PULSE_INTERVAL = 2400;
  localparam int REPORT_OFFSET = 8896 + 22;
  localparam int ACK_LIMIT = 150;
  localparam int ERROR_LIMIT = 20;

  localparam logic [9:0] ADDR_REPLICA_A = 10'h000;
  localparam logic [9:0] ADDR_REPLICA_B = 10'h100;
  localparam logic [9:0] ADDR_WINDOW = 10'h200;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h210;
  localparam logic [9:0] ADDR_CONTROL = 10'h211;
  localparam logic [9:0] ADDR_STATUS = 10'h212;
  localparam logic [9:0] ADDR_CPI_STATE = 10'h213;
  localparam logic [9:0] ADDR_IDENT = 10'h214;

  localparam logic [11:0] THRESHOLD_RESET = 12'h0C0;
  localparam logic [31:0] IDENT_VALUE = 32'h4B50_0005;

  // reset runs
  localparam int RESET_COPY = 2;
  localparam int CPI_KEPT = 0;
  localparam int CPI_CUT = 1;
  localparam int CPI_LOST = 2;
  localparam int RESET_CPI = 1;
  localparam int HELD_ACK_LIMIT = 10;
  localparam int FIRST_ACK_LIMIT = 9;
  localparam int PORT_RESETS = 6;

  // Re-alignment runs. Early, the reset lands 14,000 cycles after CPI 0's
  // last sample and the host re-aligns the copy in the middle of CPI 1. Late,
  // it lands 2,200 cycles before the tbi_cpi of CPI 2, and the host reads the
  // count 120 cycles before that tbi_cpi and writes it after.
  localparam int REALIGN_RESET_OFFSET = 14000;
  localparam int LATE_RESET_LEAD = 2200;
  localparam int LATE_READ_LEAD = 120;
  localparam logic [27:0] COUNT_WRITE_NOISE = 28'hA5A5_A5A;

  // Short compute resets in the middle of CPI 1, each delay ns after a
  // request and held for hold cycles. A reset of 1 to 8 cycles, 40 to 110 ns
  // into a request, takes longest to acknowledge the held request.
  localparam int SHORT_RESETS = 12;
  localparam real SHORT_DELAY [SHORT_RESETS] = '{40.0, 60.0, 80.0, 90.0, 100.0, 110.0, 120.0, 200.0, 280.0, 5.0, 20.0, 45.0};
  localparam int SHORT_HOLD [SHORT_RESETS] = '{1, 2, 8, 6, 3, 4, 1, 12, 3, 24, 40, 5};

  // shared inputs
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic        tbi_pulse = 1'b0;
  logic        tbi_cpi = 1'b0;
  logic [1:0]  tbi_wave = 2'd0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  // resets of one copy alone, and requests to some copies only
  logic [COPIES-1:0] copy_rst_n = '1;
  logic [COPIES-1:0] copy_reg_rst_n = '1;
  logic [COPIES-1:0] copy_req_mask = '1;

  // Element n of the bus is the tbi_* of copy n, and element COPIES is the
  // tbo_* of the bottom copy.
  wire         bus_pulse [COPIES + 1];
  wire         bus_cpi [COPIES + 1];
  wire [1:0]   bus_wave [COPIES + 1];

  wire         rpt_valid [COPIES];
  wire [31:0]  rpt_data [COPIES];
  wire         reg_ack [COPIES];
  wire [31:0]  reg_rdata [COPIES];
  wire [8:0]   scan_out [COPIES];

  assign bus_pulse[0] = tbi_pulse;
  assign bus_cpi[0] = tbi_cpi;
  assign bus_wave[0] = tbi_wave;

  for (genvar n = 0; n < COPIES; n++) begin : copy
    kippen_pcd dut (
      .clk       (clk),
      .rst_n     (rst_n & copy_rst_n[n]),
      .smp_valid (smp_valid),
      .smp_i     (smp_i),
      .smp_q     (smp_q),
      .rpt_valid (rpt_valid[n]),
      .rpt_data  (rpt_data[n]),
      .tbi_pulse (bus_pulse[n]),
      .tbi_cpi   (bus_cpi[n]),
      .tbi_wave  (bus_wave[n]),
      .tbo_pulse (bus_pulse[n + 1]),
      .tbo_cpi   (bus_cpi[n + 1]),
      .tbo_wave  (bus_wave[n + 1]),
      .reg_clk   (reg_clk),
      .reg_rst_n (reg_rst_n & copy_reg_rst_n[n]),
      .reg_req   (reg_req & copy_req_mask[n]),
      .reg_we    (reg_we),
      .reg_addr  (reg_addr),
      .reg_wdata (reg_wdata),
      .reg_ack   (reg_ack[n]),
      .reg_rdata (reg_rdata[n]),
      .test_mode (1'b0),
      .scan_en   (1'b0),
      .scan_in   (9'h000),
      .scan_out  (scan_out[n])
    );
  end

  longint cycle = 0;
  longint cycle_limit = 400000;
  int     errors = 0;
  bit     finished = 1'b0;
  bit     checks_on = 1'b0;
  bit     reg_reset_done = 1'b0;
  string  case_name = "workload";
  int     strobe_lead = 4;
  real    period_ns = 8.51;

  `include "kippen_pcd_tb_case.svh"

  // Count errors and raise a single $error at the end. Verilator stops at its
  // first $error, and the later messages often tell more.
  function automatic void fail(input string message);
    errors++;
    $display("[%0d] ERROR: %s", cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("[%0d] too many errors, stopping", cycle);
      finish_run();
    end
  endfunction

  // sample stream and window feed
  bit     stream_on = 1'b0;
  longint grid_origin = 0;
  bit     window_armed = 1'b0;
  longint window_start = 0;
  int     window_base = 0;
  int     window_first_of = -1;
  int     window_last_of = -1;
  bit     feed_open = 1'b0;
  int     feed_base = 0;
  int     feed_count = 0;
  int     feed_last_of = -1;
  longint opened_cycle = -1;
  int     opened_first_of = -1;

  // strobe request from the player to the driver
  bit         strobe_armed = 1'b0;
  longint     strobe_cycle = 0;
  bit         strobe_cpi = 1'b0;
  logic [1:0] strobe_wave = 2'd0;
  longint     strobe_start = 0;
  int         strobe_base = 0;
  int         strobe_first_of = -1;
  int         strobe_last_of = -1;

  // Strobes placed in the cycle of the last sample before them, with no
  // sample between the strobe and the window (+at_last=CPI:PULSE,...).
  bit         at_last [MAX_CASE_CPIS][16];
  int         at_last_planned = 0;
  int         at_last_sent = 0;
  bit         strobe_muted = 1'b0;
  bit         window_muted = 1'b0;
  longint     last_fed = -1;

  // progress shared between the clk and reg_clk sides
  int cpis_sent = 0;
  int jobs_done = 0;
  bit replicas_loaded = 1'b0;

  // report checking, one set of counters for each copy
  longint last_sample [MAX_CASE_CPIS];
  bit     cpi_closed [MAX_CASE_CPIS];
  int     next_report [COPIES][MAX_CASE_CPIS];
  int     matched [COPIES][MAX_CASE_CPIS];
  longint last_delta [COPIES][MAX_CASE_CPIS];
  int     reports_seen [COPIES];
  longint differing_cycles = 0;
  longint first_difference = -1;

  // timing bus history
  logic [3:0] bus_last [COPIES + 1];
  longint     strobe_seen [COPIES];

  // host counters
  int host_accesses = 0;
  int host_slowest = 0;
  logic [11:0] shadow_threshold [COPIES];

  // reset runs and the reset copy's own expected reports
  string  reset_kind = "";
  string  expect_file = "";
  string  wrong = "";
  logic [32:0] copy_expect [2 + MAX_CASE_CPIS + MAX_CASE_REPORTS];
  bit     copy_listed = 1'b0;
  bit     copy_apart = 1'b0;
  int     copy_state [MAX_CASE_CPIS];
  int     copy_reports [MAX_CASE_CPIS];
  int     copy_first [MAX_CASE_CPIS];
  logic [15:0] copy_final_state = 16'd0;
  longint cut_cycle = -1;
  int     resets_done = 0;
  int     traffic_count = 0;
  bit     port_reset_due = 1'b0;
  int     port_reset_phase = 0;
  int     strobe_edge = 3;

  // re-alignment of the reset copy
  bit     realign_late = 1'b0;
  bit     realign_due = 1'b0;
  int     align_cpi = -1;
  int     realign_rewrites = 0;
  int     aligned_reports [COPIES];

  // monitors of the reset copy
  bit     compute_blocked = 1'b0;
  bit     port_blocked = 1'b0;
  longint reg_edges = 0;
  longint compute_assert_edge = 0;
  longint port_release_edge = -1;
  bit     release_watch = 1'b0;
  longint release_edge = 0;
  int     release_limit = 0;
  string  release_text = "";
  logic   ack_before = 1'b0;
  int     blocked_hits [4];

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("[%0d] chain, lead %0d: %0d register accesses, slowest %0d reg_clk cycles, reports %0d %0d %0d %0d, %0d cycles with copies apart",
             cycle, strobe_lead, host_accesses, host_slowest,
             reports_seen[0], reports_seen[1], reports_seen[2], reports_seen[3], differing_cycles);
    if (reset_kind != "")
      $display("[%0d] copy %0d: %0d %s resets, blocked-port hits %0d %0d %0d %0d (reports, samples, compute acknowledge, port acknowledge)",
               cycle, RESET_COPY, resets_done, reset_kind, blocked_hits[0], blocked_hits[1], blocked_hits[2], blocked_hits[3]);
    if (reset_kind == "realign")
      $display("[%0d] from CPI %0d on: reports %0d %0d %0d %0d, %0d count rewrites",
               cycle, align_cpi, aligned_reports[0], aligned_reports[1], aligned_reports[2], aligned_reports[3],
               realign_rewrites);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("chain, lead %0d: %0d errors", strobe_lead, errors);
    end
    $finish(0);
  endfunction

  function automatic longint next_grid(input longint at);
    if (at <= grid_origin)
      return grid_origin;
    return grid_origin + ((at - grid_origin + SPACING - 1) / SPACING) * SPACING;
  endfunction

  function automatic int cpi_bins(input int c);
    return cpi_wave(c) == 2'd2 ? 8 : 16;
  endfunction

  function automatic longint last_slot(input int c);
    return last_sample[c] + REPORT_OFFSET + 129 * (cpi_bins(c) - 1) + 127;
  endfunction

  function automatic string report_text(input logic [31:0] data);
    return $sformatf("%08h (cpi %0d bin %0d gate %0d pair %0d magnitude %0d)",
                     data, data[31:28], data[27:24], data[23:17], data[16], data[15:0]);
  endfunction

  function automatic string port_text(input int n);
    if (rpt_valid[n] === 1'b1)
      return $sformatf("copy %0d %s", n, report_text(rpt_data[n]));
    return $sformatf("copy %0d rpt_valid %b rpt_data %h", n, rpt_valid[n], rpt_data[n]);
  endfunction

  // The reset copy may have its own list of expected reports.
  function automatic bit listed(input int n);
    return copy_listed && n == RESET_COPY;
  endfunction

  function automatic int expected_reports(input int n, input int c);
    return listed(n) ? copy_reports[c] : cpi_reports(c);
  endfunction

  function automatic logic [31:0] expected_report(input int n, input int c, input int j);
    if (listed(n))
      return copy_expect[copy_first[c] + j][31:0];
    return case_report[case_report_first[c] + j][31:0];
  endfunction

  function automatic longint report_slot(input int c, input logic [31:0] data);
    return last_sample[c] + REPORT_OFFSET + 129 * int'(data[27:24]) + int'(data[23:17]);
  endfunction

  // A report of a cut CPI is due only when its slot comes before the reset.
  function automatic bit report_due(input int n, input int c, input int j);
    if (!listed(n) || copy_state[c] == CPI_KEPT)
      return 1'b1;
    if (copy_state[c] == CPI_LOST)
      return 1'b0;
    return cut_cycle < 0 || report_slot(c, expected_report(n, c, j)) < cut_cycle;
  endfunction

  // A copy that its expected reports treat as reset leaves the comparison
  // with the others from its first reset on. A re-aligned copy rejoins it
  // after the slots of the CPI before the one from which it must be aligned.
  function automatic bit compared(input int n);
    if (reset_kind == "realign" && align_cpi > 0 && last_sample[align_cpi - 1] >= 0
        && cycle > last_slot(align_cpi - 1))
      return 1'b1;
    return !(copy_apart && n == RESET_COPY && cut_cycle >= 0 && cycle >= cut_cycle);
  endfunction

  // CPI whose report slots hold this cycle, or -1
  function automatic int slot_cpi(input longint at);
    for (int i = 0; i < case_cpis; i++) begin
      if (last_sample[i] >= 0 && at >= last_sample[i] + REPORT_OFFSET && at <= last_slot(i))
        return i;
    end
    return -1;
  endfunction

  // From the CPI of the re-alignment on, every copy reports in the same
  // cycles as copy 0 and with the same CPI count.
  function automatic void check_alignment();
    int c;

    c = slot_cpi(cycle);
    if (c < align_cpi)
      return;
    for (int n = 0; n < COPIES; n++) begin
      if (rpt_valid[n] === 1'b1)
        aligned_reports[n]++;
      if (n == 0)
        continue;
      if (rpt_valid[n] !== rpt_valid[0])
        fail($sformatf("copy %0d: rpt_valid %b in CPI %0d after the re-alignment, copy 0 %b",
                       n, rpt_valid[n], c, rpt_valid[0]));
      else if (rpt_valid[n] === 1'b1 && rpt_data[n][31:28] !== rpt_data[0][31:28])
        fail($sformatf("copy %0d: report %s carries CPI count %0d in CPI %0d after the re-alignment, copy 0 count %0d",
                       n, report_text(rpt_data[n]), rpt_data[n][31:28], c, rpt_data[0][31:28]));
    end
  endfunction

  // Report each kind of blocked-port error once and count the rest.
  function automatic void blocked_hit(input int kind, input string message);
    if (blocked_hits[kind] == 0)
      fail(message);
    blocked_hits[kind]++;
  endfunction

  // Check one copy's report against its slot and the expected list.
  function automatic void check_report(input int n, input logic [31:0] data, input longint at);
    int c;
    int found;
    longint delta;
    longint slot;

    reports_seen[n]++;

    // find the CPI whose slots hold this cycle
    c = -1;
    for (int i = 0; i < case_cpis; i++) begin
      if (c < 0 && last_sample[i] >= 0 && !cpi_closed[i]
          && at >= last_sample[i] + REPORT_OFFSET && at <= last_slot(i))
        c = i;
    end
    if (c < 0) begin
      fail($sformatf("copy %0d: report %s outside the slots of every CPI", n, report_text(data)));
      return;
    end

    // nothing of a CPI that the reset dropped, or of a cut one after the reset
    if (listed(n) && copy_state[c] == CPI_LOST) begin
      fail($sformatf("copy %0d: report %s in the slots of CPI %0d, which its reset dropped", n, report_text(data), c));
      return;
    end
    if (listed(n) && copy_state[c] == CPI_CUT && cut_cycle >= 0 && at >= cut_cycle) begin
      fail($sformatf("copy %0d: report %s of CPI %0d after its reset in cycle %0d", n, report_text(data), c, cut_cycle));
      return;
    end

    // slot of bin b and gate g
    delta = at - last_sample[c];
    slot = REPORT_OFFSET + 129 * int'(data[27:24]) + int'(data[23:17]);
    if (delta != slot)
      fail($sformatf("copy %0d: report %s of CPI %0d left %0d cycles after the last sample, slot is %0d",
                     n, report_text(data), c, delta, slot));
    last_delta[n][c] = delta;

    // match the expected reports in order
    found = -1;
    for (int j = next_report[n][c]; j < expected_reports(n, c); j++) begin
      if (found < 0 && expected_report(n, c, j) == data)
        found = j;
    end
    if (found < 0) begin
      fail($sformatf("copy %0d: report %s of CPI %0d matches no expected report", n, report_text(data), c));
      return;
    end
    for (int j = next_report[n][c]; j < found; j++) begin
      if (report_due(n, c, j))
        fail($sformatf("copy %0d: CPI %0d misses report %s", n, c, report_text(expected_report(n, c, j))));
    end
    next_report[n][c] = found + 1;
    matched[n][c]++;
  endfunction

  function automatic void close_cpi(input int c);
    int due;

    cpi_closed[c] = 1'b1;
    for (int n = 0; n < COPIES; n++) begin
      due = 0;
      for (int j = 0; j < expected_reports(n, c); j++) begin
        if (report_due(n, c, j))
          due++;
      end
      for (int j = next_report[n][c]; j < expected_reports(n, c); j++) begin
        if (report_due(n, c, j))
          fail($sformatf("copy %0d: CPI %0d misses report %s", n, c, report_text(expected_report(n, c, j))));
      end
      $display("[%0d] copy %0d, CPI %0d: %0d of %0d reports matched, last %0d cycles after the last sample",
               cycle, n, c, matched[n][c], due, last_delta[n][c]);
    end
  endfunction

  // A strobe older than a pulse interval belongs to the pulse before.
  function automatic string lead_text(input int n);
    if (strobe_seen[n] < 0 || cycle - strobe_seen[n] >= PULSE_INTERVAL)
      return "no";
    return $sformatf("%0d", cycle - strobe_seen[n]);
  endfunction

  // Check the ports of the cycle that ends at this edge.
  function automatic void check_cycle();
    bit apart;
    string text;

    // note each copy's strobe
    for (int n = 0; n < COPIES; n++) begin
      if (bus_pulse[n] === 1'b1)
        strobe_seen[n] = cycle;
    end

    // first sample of each CPI's first window
    if (cycle == opened_cycle && opened_first_of >= 0)
      $display("[%0d] CPI %0d: first sample; copies 0 to 3 saw tbi_pulse %s, %s, %s and %s cycles before it",
               cycle, opened_first_of, lead_text(0), lead_text(1), lead_text(2), lead_text(3));

    if (checks_on) begin
      // each copy's tbo_* repeats its tbi_* one cycle later
      for (int n = 0; n < COPIES; n++) begin
        if ({bus_pulse[n + 1], bus_cpi[n + 1], bus_wave[n + 1]} !== bus_last[n])
          fail($sformatf("copy %0d: tbo_* = %b, tbi_* of the cycle before was %b",
                         n, {bus_pulse[n + 1], bus_cpi[n + 1], bus_wave[n + 1]}, bus_last[n]));
      end

      // all copies report alike
      apart = 1'b0;
      for (int n = 0; n < COPIES; n++) begin
        if ($isunknown(rpt_valid[n]))
          fail($sformatf("copy %0d: rpt_valid is unknown", n));
        if (rpt_valid[n] === 1'b1 && $isunknown(rpt_data[n]))
          fail($sformatf("copy %0d: rpt_data is unknown while rpt_valid is high", n));
        if (compared(n) && (rpt_valid[n] !== rpt_valid[0] || rpt_data[n] !== rpt_data[0]))
          apart = 1'b1;
      end
      if (apart) begin
        differing_cycles++;
        if (first_difference < 0)
          first_difference = cycle;
        text = port_text(0);
        for (int n = 1; n < COPIES; n++)
          text = {text, ", ", port_text(n)};
        fail($sformatf("copies report apart: %s", text));
      end

      // each copy against the expected reports
      for (int n = 0; n < COPIES; n++) begin
        if (rpt_valid[n] === 1'b1)
          check_report(n, rpt_data[n], cycle);
      end
      if (reset_kind == "realign")
        check_alignment();

      // The sample port is checked at the loader's write enable, because no
      // output shows a framed sample until its CPI reports.
      // A netlist has no loader signal to probe.
      if (compute_blocked) begin
        if (rpt_valid[RESET_COPY] !== 1'b0)
          blocked_hit(0, $sformatf("copy %0d: rpt_valid is %b, reported while its compute domain is in reset",
                                   RESET_COPY, rpt_valid[RESET_COPY]));
`ifndef NETLIST
        if (copy[RESET_COPY].dut.load_wr_en !== 1'b0)
          blocked_hit(1, $sformatf("copy %0d framed a sample while its compute domain is in reset", RESET_COPY));
`endif
      end
    end

    // close CPIs whose last slot has passed
    for (int c = 0; c < case_cpis; c++) begin
      if (!cpi_closed[c] && last_sample[c] >= 0 && cycle > last_slot(c))
        close_cpi(c);
    end

    for (int n = 0; n <= COPIES; n++)
      bus_last[n] = {bus_pulse[n], bus_cpi[n], bus_wave[n]};
  endfunction

  // One edge: check the cycle that ends, then drive the next one.
  always @(posedge clk) begin : clock_step
    logic [31:0] word;
    bit valid;

    check_cycle();
    cycle++;
    if (cycle == cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end

    // drive the sample stream
    word = $urandom;
    valid = 1'b0;
    if (stream_on && cycle >= grid_origin && (cycle - grid_origin) % SPACING == 0
        && !(window_armed && window_muted && cycle < window_start)) begin
      valid = 1'b1;
      if (window_armed && cycle > window_start) begin
        fail($sformatf("bench: window planned for cycle %0d, missed", window_start));
        window_armed = 1'b0;
      end
      if (window_armed && cycle == window_start) begin
        feed_open = 1'b1;
        feed_base = window_base;
        feed_count = 0;
        feed_last_of = window_last_of;
        window_armed = 1'b0;
        opened_cycle = cycle;
        opened_first_of = window_first_of;
      end
      if (feed_open) begin
        word = case_sample[feed_base + feed_count][31:0];
        feed_count++;
        if (feed_count == 256) begin
          feed_open = 1'b0;
          last_fed = cycle;
          if (feed_last_of >= 0) begin
            last_sample[feed_last_of] = cycle;
            $display("[%0d] CPI %0d: last sample, reports due from cycle %0d to %0d",
                     cycle, feed_last_of, cycle + REPORT_OFFSET, last_slot(feed_last_of));
          end
        end
      end
    end
    smp_valid <= valid;
    smp_i <= word[31:16];
    smp_q <= word[15:0];

    // drive the top copy's timing bus, with noise on tbi_wave outside tbi_cpi
    word = $urandom;
    if (strobe_armed && cycle > strobe_cycle) begin
      fail($sformatf("bench: strobe planned for cycle %0d, missed", strobe_cycle));
      strobe_armed = 1'b0;
    end
    if (strobe_armed && cycle == strobe_cycle) begin
      tbi_pulse <= 1'b1;
      tbi_cpi <= strobe_cpi;
      tbi_wave <= strobe_cpi ? strobe_wave : word[1:0];
      if (feed_open || window_armed)
        fail("bench: a window was armed while another one is open");
      if (strobe_muted && last_fed != cycle)
        fail($sformatf("bench: strobe at %0d is not in the cycle of the last sample before it (%0d)", cycle, last_fed));
      if (strobe_muted) begin
        at_last_sent++;
        $display("[%0d] tbi_pulse%s into the top copy in the cycle of the last sample, window from cycle %0d",
                 cycle, strobe_cpi ? " and tbi_cpi" : "", strobe_start);
      end
      window_muted = strobe_muted;
      window_armed = 1'b1;
      window_start = strobe_start;
      window_base = strobe_base;
      window_first_of = strobe_first_of;
      window_last_of = strobe_last_of;
      strobe_armed = 1'b0;
    end else begin
      tbi_pulse <= 1'b0;
      tbi_cpi <= 1'b0;
      tbi_wave <= word[1:0];
    end
  end

  task automatic step();
    @(posedge clk);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  // Plan one pulse whose window starts with the sample of cycle start, with
  // the strobe into the top copy strobe_lead cycles earlier.
  // With at, the strobe goes in that cycle instead, and no sample comes
  // between it and the window.
  task automatic send_pulse(input longint start, input bit first, input logic [1:0] wave,
                            input int base, input int first_of, input int last_of, input longint at = -1);
    if ((at < 0 ? start - strobe_lead : at) < cycle + 3)
      fail($sformatf("bench: pulse for cycle %0d planned too late, at %0d", start, cycle));
    strobe_cycle = at < 0 ? start - strobe_lead : at;
    strobe_muted = at >= 0;
    strobe_cpi = first;
    strobe_wave = wave;
    strobe_start = start;
    strobe_base = base;
    strobe_first_of = first_of;
    strobe_last_of = last_of;
    strobe_armed = 1'b1;
    while (strobe_armed)
      step();
  endtask

  // Send 16 pulses for each CPI of the case, 2,400 cycles apart. A CPI's
  // first pulse waits for the host to finish that CPI's register writes.
  task automatic play_case();
    longint start;
    longint previous_last = -1;

    while (!replicas_loaded)
      step();
    start = next_grid(cycle + 64);
    for (int c = 0; c < case_cpis; c++) begin
      while (jobs_done <= c)
        step();
      if (start - strobe_lead < cycle + 16)
        start = next_grid(cycle + 16 + strobe_lead);
      for (int p = 0; p < 16; p++) begin
        send_pulse(start, p == 0, cpi_wave(c), 256 * (case_pulse_first[c] + p),
                   p == 0 ? c : -1, p == 15 ? c : -1, at_last[c][p] ? previous_last : -1);
        previous_last = start + 255 * SPACING;
        if (p == 0) begin
          cpis_sent++;
          $display("[%0d] CPI %0d: tbi_cpi into the top copy, wave %0d, window from cycle %0d",
                   cycle, c, cpi_wave(c), start);
        end
        start += PULSE_INTERVAL;
      end
    end
  endtask

  // Wait until every CPI has passed its last report slot.
  task automatic wait_reports();
    bit open;

    while (feed_open || window_armed)
      step();
    open = 1'b1;
    while (open) begin
      open = 1'b0;
      for (int c = 0; c < case_cpis; c++) begin
        if (!cpi_closed[c])
          open = 1'b1;
      end
      if (open)
        step();
    end
  endtask

  // Read the port 1 ns after each edge. Simulators differ in whether a thread
  // woken by the edge sees the outputs from before or after it.
  task automatic reg_edge();
    @(posedge reg_clk);
    #1.0;
  endtask

  function automatic bit all_acks(input logic level, input logic [COPIES-1:0] mask = '1);
    for (int n = 0; n < COPIES; n++) begin
      if (mask[n] && reg_ack[n] !== level)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Read data that each copy must return. THRESHOLD reads the staging value,
  // which a compute reset of that copy alone returns to its reset value.
  function automatic logic [31:0] expected_read(input int n, input logic [9:0] addr);
    if (addr == ADDR_THRESHOLD)
      return {20'h0, shadow_threshold[n]};
    if (addr == ADDR_IDENT)
      return IDENT_VALUE;
    if (addr == ADDR_CPI_STATE && listed(n))
      return {reg_rdata[0][31:13], copy_final_state[12], reg_rdata[0][11:4], copy_final_state[3:0]};
    return reg_rdata[0];
  endfunction

  function automatic string ack_text();
    return $sformatf("%b%b%b%b", reg_ack[0], reg_ack[1], reg_ack[2], reg_ack[3]);
  endfunction

  // One four-phase transfer into all copies at once. Returns the top copy's
  // read data, after checking each copy's read data.
  task automatic reg_transfer(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waited;

    rdata = 'x;
    copy_req_mask = '1;
    reg_we <= write;
    reg_addr <= addr;
    reg_wdata <= write ? wdata : $urandom;
    reg_req <= 1'b1;

    // wait for every acknowledge
    waited = 0;
    do begin
      reg_edge();
      waited++;
    end while (!all_acks(1'b1) && waited < ACK_LIMIT);
    if (!all_acks(1'b1)) begin
      fail($sformatf("register %s of %03h: reg_ack of copies 0 to 3 is %s after %0d cycles",
                     write ? "write" : "read", addr, ack_text(), waited));
      reg_req <= 1'b0;
      return;
    end
    rdata = reg_rdata[0];
    if (!write) begin
      for (int n = 0; n < COPIES; n++) begin
        if ($isunknown(reg_rdata[n]) || reg_rdata[n] !== expected_read(n, addr))
          fail($sformatf("register read of %03h: copy %0d returns %08h, expected %08h",
                         addr, n, reg_rdata[n], expected_read(n, addr)));
      end
    end
    if (write && addr == ADDR_THRESHOLD) begin
      foreach (shadow_threshold[n])
        shadow_threshold[n] = wdata[11:0];
    end
    reg_req <= 1'b0;

    // wait for every acknowledge to fall
    do begin
      reg_edge();
      waited++;
    end while (!all_acks(1'b0) && waited < 2 * ACK_LIMIT);
    if (!all_acks(1'b0))
      fail($sformatf("register %s of %03h: reg_ack of copies 0 to 3 is %s after reg_req fell",
                     write ? "write" : "read", addr, ack_text()));
    host_accesses++;
    if (waited > host_slowest)
      host_slowest = waited;
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] unused;

    reg_transfer(1'b1, addr, data, unused);
  endtask

  // One four-phase transfer into copy n alone. The other copies see reg_req
  // low and must not acknowledge. Returns copy n's read data unchecked.
  task automatic copy_transfer(input int n, input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata);
    logic [COPIES-1:0] others;
    int waited;

    rdata = 'x;
    others = '1;
    others[n] = 1'b0;
    copy_req_mask = '0;
    copy_req_mask[n] = 1'b1;
    reg_we <= write;
    reg_addr <= addr;
    reg_wdata <= write ? wdata : $urandom;
    reg_req <= 1'b1;

    // wait for the acknowledge of copy n
    waited = 0;
    do begin
      reg_edge();
      waited++;
      if (!all_acks(1'b0, others))
        fail($sformatf("register %s of %03h into copy %0d alone: reg_ack of copies 0 to 3 is %s",
                       write ? "write" : "read", addr, n, ack_text()));
    end while (reg_ack[n] !== 1'b1 && waited < ACK_LIMIT);
    if (reg_ack[n] !== 1'b1) begin
      fail($sformatf("register %s of %03h into copy %0d alone: no reg_ack after %0d cycles",
                     write ? "write" : "read", addr, n, waited));
      reg_req <= 1'b0;
      return;
    end
    rdata = reg_rdata[n];
    if (!write && $isunknown(rdata))
      fail($sformatf("register read of %03h from copy %0d alone: reg_rdata %08h unknown", addr, n, rdata));
    if (write && addr == ADDR_THRESHOLD)
      shadow_threshold[n] = wdata[11:0];
    reg_req <= 1'b0;

    // wait for the acknowledge to fall
    do begin
      reg_edge();
      waited++;
    end while (reg_ack[n] !== 1'b0 && waited < 2 * ACK_LIMIT);
    if (reg_ack[n] !== 1'b0)
      fail($sformatf("register %s of %03h into copy %0d alone: reg_ack still high after reg_req fell",
                     write ? "write" : "read", addr, n));
    copy_req_mask = '1;
    host_accesses++;
    if (waited > host_slowest)
      host_slowest = waited;
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] data);
    reg_transfer(1'b0, addr, 32'h0, data);
  endtask

  task automatic load_replicas();
    bit load_a;
    bit load_b;
    string names;

    load_a = replica_used(0);
    load_b = replica_used(1);
    names = "";
    if (load_a)
      names = {names, " A"};
    if (load_b)
      names = {names, " B"};
    $display("[%0d] host: loading replica%s into all copies", cycle, names);
    for (int k = 0; k < 256; k++) begin
      if (load_a)
        reg_write(ADDR_REPLICA_A + 10'(k), {8'h0, case_replica[k][23:0]});
      if (load_b)
        reg_write(ADDR_REPLICA_B + 10'(k), {8'h0, case_replica[256 + k][23:0]});
    end
    $display("[%0d] host: replicas loaded", cycle);
    replicas_loaded = 1'b1;
  endtask

  // Window and threshold of each CPI with apply, written after the tbi_cpi
  // of the CPI before so that copy does not take them.
  task automatic host_cpi_jobs();
    for (int c = 0; c < case_cpis; c++) begin
      while (cpis_sent < c) begin
        if (reset_kind != "")
          host_traffic();
        else
          @(posedge reg_clk);
      end
      if (cpi_apply(c)) begin
        for (int p = 0; p < 16; p++)
          reg_write(ADDR_WINDOW + 10'(p), {16'h0, case_window[16 * c + p][15:0]});
        reg_write(ADDR_THRESHOLD, {20'h0, cpi_threshold(c)});
        reg_write(ADDR_CONTROL, 32'h1);
        $display("[%0d] host: window, threshold and APPLY written for CPI %0d", cycle, c);
      end
      jobs_done = c + 1;
    end
  endtask

  // Keep a transfer going in the reset runs, so that every reset catches one.
  task automatic host_traffic();
    logic [31:0] data;

    if (port_reset_due) begin
      port_reset_transfer();
      return;
    end
    if (realign_due) begin
      realign_transfer();
      return;
    end
    reg_read(traffic_count % 2 == 0 || reset_kind == "realign" ? ADDR_THRESHOLD : ADDR_IDENT, data);
    traffic_count++;
  endtask

  // Write the count c + 1 into the reset copy, with noise in the bits that
  // the write ignores, and read it back.
  task automatic write_count(input logic [3:0] count);
    logic [31:0] data;

    copy_transfer(RESET_COPY, 1'b1, ADDR_CPI_STATE, {COUNT_WRITE_NOISE, count}, data);
    copy_transfer(RESET_COPY, 1'b0, ADDR_CPI_STATE, 32'h0, data);
    if (data[3:0] !== count)
      fail($sformatf("copy %0d: CPI_STATE reads %08h after COUNT %0d was written, expected COUNT %0d",
                     RESET_COPY, data, count, count));
    else
      $display("[%0d] host: copy %0d CPI_STATE reads %08h after COUNT %0d was written", cycle, RESET_COPY, data, count);
  endtask

  // Re-align the reset copy by its register port alone: the next CPI's
  // window, threshold and APPLY, then the count of the CPI that copy 0 frames
  // plus 1, written again if copy 0 took a tbi_cpi in between.
  task automatic realign_transfer();
    logic [31:0] data;
    logic [3:0] count;
    logic [3:0] count_again;
    int c;

    c = RESET_CPI + 1;
    if (cpis_sent != c || jobs_done != c + 1)
      fail($sformatf("bench: re-alignment with %0d CPIs sent and %0d host jobs done, planned %0d and %0d",
                     cpis_sent, jobs_done, c, c + 1));

    // window, threshold and APPLY of the next CPI
    for (int p = 0; p < 16; p++)
      copy_transfer(RESET_COPY, 1'b1, ADDR_WINDOW + 10'(p), {16'h0, case_window[16 * c + p][15:0]}, data);
    copy_transfer(RESET_COPY, 1'b1, ADDR_THRESHOLD, {20'h0, cpi_threshold(c)}, data);
    copy_transfer(RESET_COPY, 1'b1, ADDR_CONTROL, 32'h1, data);
    $display("[%0d] host: window, threshold and APPLY of CPI %0d written into copy %0d alone", cycle, c, RESET_COPY);

    // Late, read just before the tbi_cpi of CPI c and write after it.
    if (realign_late) begin
      if (!(strobe_armed && strobe_cpi && strobe_first_of == c))
        fail($sformatf("bench: late re-alignment, the tbi_cpi of CPI %0d is not planned yet", c));
      if (cycle > strobe_cycle - LATE_READ_LEAD)
        fail($sformatf("bench: late re-alignment reached cycle %0d, after the planned read at %0d",
                       cycle, strobe_cycle - LATE_READ_LEAD));
      while (cycle < strobe_cycle - LATE_READ_LEAD)
        @(posedge reg_clk);
    end
    copy_transfer(0, 1'b0, ADDR_CPI_STATE, 32'h0, data);
    count = data[3:0];
    $display("[%0d] host: copy 0 CPI_STATE reads %08h, COUNT %0d", cycle, data, count);
    if (realign_late) begin
      while (cpis_sent <= c)
        @(posedge reg_clk);
      repeat (2) @(posedge reg_clk);
    end
    write_count(count + 4'd1);

    // read copy 0 again, and write again if its count moved on
    copy_transfer(0, 1'b0, ADDR_CPI_STATE, 32'h0, data);
    count_again = data[3:0];
    $display("[%0d] host: copy 0 CPI_STATE reads %08h again, COUNT %0d", cycle, data, count_again);
    if (count_again !== count) begin
      realign_rewrites++;
      write_count(count_again + 4'd1);
    end
    if (realign_late != (realign_rewrites > 0))
      fail($sformatf("bench: %0d count rewrites in the %s re-alignment", realign_rewrites,
                     realign_late ? "late" : "early"));

    // revision of the reset copy
    copy_transfer(RESET_COPY, 1'b0, ADDR_IDENT, 32'h0, data);
    if (data !== IDENT_VALUE)
      fail($sformatf("copy %0d: IDENT reads %08h, expected %08h", RESET_COPY, data, IDENT_VALUE));
    realign_due = 1'b0;
  endtask

  // Reset the register port of the reset copy port_reset_phase reg_clk
  // cycles into a THRESHOLD write of the staged value, finish the transfer in
  // the other copies, and read THRESHOLD from the first cycle after the
  // release.
  task automatic port_reset_transfer();
    logic [31:0] data;
    logic [COPIES-1:0] others;
    int waited;
    int held;

    others = '1;
    others[RESET_COPY] = 1'b0;
    reg_we <= 1'b1;
    reg_addr <= ADDR_THRESHOLD;
    reg_wdata <= {20'h0, shadow_threshold[0]};
    reg_req <= 1'b1;
    repeat (port_reset_phase) reg_edge();
    #2.0;
    copy_reg_rst_n[RESET_COPY] = 1'b0;
    port_blocked = 1'b1;
    port_release_edge = -1;
    if (cut_cycle < 0)
      cut_cycle = cycle;
    if (wrong == "first")
      shadow_threshold[RESET_COPY] = THRESHOLD_RESET;
    $display("[%0d] copy %0d: reg_rst_n asserted %0d reg_clk cycles into a THRESHOLD write, reg_ack %b",
             cycle, RESET_COPY, port_reset_phase, reg_ack[RESET_COPY]);

    // finish the transfer in the other copies
    waited = 0;
    do begin
      reg_edge();
      waited++;
    end while (!all_acks(1'b1, others) && waited < ACK_LIMIT);
    if (!all_acks(1'b1, others))
      fail($sformatf("register write of %03h: reg_ack of copies 0 to 3 is %s during the port reset", ADDR_THRESHOLD, ack_text()));
    reg_req <= 1'b0;
    do begin
      reg_edge();
      waited++;
    end while (!all_acks(1'b0, others) && waited < 2 * ACK_LIMIT);
    if (!all_acks(1'b0, others))
      fail($sformatf("register write of %03h: reg_ack of copies 0 to 3 is %s after reg_req fell", ADDR_THRESHOLD, ack_text()));

    // hold the reset for 6 reg_clk cycles at least, and release it just after an edge
    held = waited;
    while (held < 6) begin
      reg_edge();
      held++;
    end
    reg_edge();
    #0.5;
    copy_reg_rst_n[RESET_COPY] = 1'b1;
    port_release_edge = reg_edges;
    release_edge = reg_edges;
    release_limit = wrong == "first" ? 2 : FIRST_ACK_LIMIT;
    release_text = "read raised in the first cycle after reg_rst_n rose";
    release_watch = 1'b1;
    $display("[%0d] copy %0d: reg_rst_n released after %0d reg_clk cycles", cycle, RESET_COPY, held + 1);

    // read from the first cycle after the release
    reg_edge();
    reg_read(ADDR_THRESHOLD, data);
    resets_done++;
    port_reset_due = 1'b0;
  endtask

  // Hand one register-port reset to the host at cycle at.
  task automatic port_reset_at(input longint at, input int phase);
    while (cycle < at)
      step();
    port_reset_phase = phase;
    port_reset_due = 1'b1;
    while (port_reset_due)
      step();
  endtask

  // Reset the compute domain of the reset copy delay ns after the host raises
  // a request for addr, hold it for hold cycles, and release it. With
  // to_sample the release falls in a cycle with smp_valid high, so the first
  // edge after it samples a sample.
  task automatic compute_reset(input longint at, input logic [9:0] addr, input real delay,
                               input int hold, input bit to_sample);
    logic was_low;

    while (cycle < at)
      step();

    // wait for a new request for addr
    was_low = 1'b0;
    forever begin
      @(posedge reg_clk);
      #1.5;
      if (was_low && reg_req === 1'b1 && reg_we === 1'b0 && reg_addr === addr)
        break;
      was_low = reg_req === 1'b0;
    end
    #(delay);
    assert_compute($sformatf("%.1f ns after a request for %03h", delay, addr));

    // Hold, then release mid-cycle. Reading the bench's signals a quarter
    // period after each edge keeps the wait clear of their update at the edge.
    idle(hold);
    #(period_ns * 0.25);
    while (to_sample && smp_valid !== 1'b1) begin
      step();
      #(period_ns * 0.25);
    end
    #(period_ns * 0.25);
    release_compute($sformatf("smp_valid %b", smp_valid));
  endtask

  // Assert the reset copy's rst_n and watch its ports.
  task automatic assert_compute(input string when);
    copy_rst_n[RESET_COPY] = 1'b0;
    $display("[%0d] copy %0d: rst_n asserted %s, reg_ack %b", cycle, RESET_COPY, when, reg_ack[RESET_COPY]);
    fork
      enter_compute_reset();
    join_none
  endtask

  // The synchronizer puts the domain into reset just after the second clk
  // edge that samples rst_n low, and a shorter pulse leaves it running. The
  // checks of a domain in reset and the cut of its reports start there.
  task automatic enter_compute_reset();
    repeat (2) begin
      @(posedge clk);
      if (copy_rst_n[RESET_COPY] !== 1'b0) begin
        $display("[%0d] copy %0d: rst_n rose before its compute domain entered reset", cycle, RESET_COPY);
        return;
      end
    end
    #1.0;
    compute_blocked = 1'b1;
    compute_assert_edge = reg_edges;
    if (cut_cycle < 0)
      cut_cycle = cycle;
    if (wrong != "first")
      shadow_threshold[RESET_COPY] = THRESHOLD_RESET;
    $display("[%0d] copy %0d: compute domain in reset", cycle, RESET_COPY);
  endtask

  // Release the reset copy's rst_n and time the acknowledge of a request that
  // the reset held.
  task automatic release_compute(input string when);
    bit held;

    copy_rst_n[RESET_COPY] = 1'b1;
    held = reg_req === 1'b1 && reg_ack[RESET_COPY] !== 1'b1;
    release_edge = reg_edges;
    release_limit = wrong == "first" ? 2 : HELD_ACK_LIMIT;
    release_text = "request held by the compute reset";
    release_watch = held;
    $display("[%0d] copy %0d: rst_n released, %s, request %s", cycle, RESET_COPY, when, held ? "held" : "none");

    // The synchronizer holds the domain in reset for 2 more edges.
    idle(2);
    #1.0;
    if (wrong != "blocked")
      compute_blocked = 1'b0;
    resets_done++;
  endtask

  // Reset the reset copy shortly before the tbi_cpi of CPI c reaches it, and
  // release it so that the edge_count-th clk edge after the release samples
  // that tbi_cpi.
  task automatic strobe_reset(input int c, input int edge_count);
    longint reach;

    while (!(strobe_armed && strobe_cpi && strobe_first_of == c))
      step();

    // Copy n samples the top copy's tbi_cpi n + 1 edges after the bench drives it.
    reach = strobe_cycle + RESET_COPY + 1;
    while (cycle < reach - edge_count - 30)
      step();
    #(period_ns * 0.3);
    assert_compute($sformatf("before the tbi_cpi of CPI %0d", c));

    // release mid-cycle
    while (cycle < reach - edge_count) begin
      step();
      #(period_ns * 0.25);
    end
    #(period_ns * 0.25);
    release_compute($sformatf("clk edge %0d after it samples the tbi_cpi of CPI %0d", edge_count, c));
  endtask

  // Resets of the reset copy, counted from CPI 0's last sample. CPI 1's
  // windows start about 360 cycles after it, and CPI 0's reports leave from
  // 8,918 to 10,980.
  task automatic reset_plan();
    longint base;

    while (last_sample[0] < 0)
      step();
    base = last_sample[0];
    if (reset_kind == "compute") begin
      compute_reset(base + REPORT_OFFSET + 129 * 7 + 50, ADDR_THRESHOLD, 3.5, 40, 1'b1);
      for (int k = 0; k < SHORT_RESETS; k++)
        compute_reset(base + 14000 + 1200 * k, k % 2 == 0 ? ADDR_IDENT : ADDR_THRESHOLD, SHORT_DELAY[k],
                      SHORT_HOLD[k], 1'b0);
      strobe_reset(RESET_CPI + 1, strobe_edge);
    end else if (reset_kind == "realign") begin
      if (realign_late) begin
        while (!(strobe_armed && strobe_cpi && strobe_first_of == RESET_CPI + 1))
          step();
        compute_reset(strobe_cycle - LATE_RESET_LEAD, ADDR_THRESHOLD, 3.5, 40, 1'b0);
      end else begin
        compute_reset(base + REALIGN_RESET_OFFSET, ADDR_THRESHOLD, 3.5, 40, 1'b0);
      end
      realign_due = 1'b1;
      while (realign_due)
        step();
    end else begin
      for (int k = 0; k < PORT_RESETS; k++)
        port_reset_at(base + 14000 + 2000 * k, k);
    end
  endtask

  // Watch the reset copy's register port one ns after each reg_clk edge.
  always @(posedge reg_clk) begin : port_monitor
    longint latency;

    #1.0;
    reg_edges++;

    // no acknowledge from a port in reset
    if (port_blocked && reg_ack[RESET_COPY] !== 1'b0)
      blocked_hit(3, $sformatf("copy %0d: reg_ack is %b while its register port is in reset",
                               RESET_COPY, reg_ack[RESET_COPY]));
    if (port_blocked && port_release_edge >= 0 && reg_edges >= port_release_edge + 2 && wrong != "blocked")
      port_blocked = 1'b0;

    // An access performed before a compute reset may still be acknowledged
    // in the first 2 edges after it, while the acknowledge crosses.
    if (compute_blocked && reg_edges > compute_assert_edge + 2 && reg_ack[RESET_COPY] === 1'b1 && ack_before !== 1'b1)
      blocked_hit(2, $sformatf("copy %0d raised reg_ack while its compute domain is in reset", RESET_COPY));

    // first acknowledge after a release
    if (release_watch && reg_ack[RESET_COPY] === 1'b1 && ack_before !== 1'b1) begin
      latency = reg_edges - release_edge;
      $display("[%0d] copy %0d: %s acknowledged %0d reg_clk cycles after the release", cycle, RESET_COPY,
               release_text, latency);
      if (latency > release_limit)
        fail($sformatf("copy %0d: %s acknowledged %0d reg_clk cycles after the release, over the limit of %0d",
                       RESET_COPY, release_text, latency, release_limit));
      release_watch = 1'b0;
    end
    ack_before = reg_ack[RESET_COPY];
  end

  // Checks at the end of a run, after every CPI has closed
  task automatic end_checks();
    logic [31:0] data;

    if (reset_kind != "" && resets_done != planned_resets())
      fail($sformatf("bench: %0d %s resets of copy %0d done, planned %0d", resets_done, reset_kind, RESET_COPY,
                     planned_resets()));
    if (reset_kind == "realign" && (aligned_reports[0] == 0 || realign_due))
      fail($sformatf("bench: re-alignment %s, %0d reports of copy 0 from CPI %0d on",
                     realign_due ? "not done" : "done", aligned_reports[0], align_cpi));

    // no flag in any copy
    reg_read(ADDR_STATUS, data);
    if (data[11:0] !== 12'h000)
      fail($sformatf("STATUS reads %08h after the last CPI, expected no flag", data));
    reg_read(ADDR_CPI_STATE, data);
    $display("[%0d] host: STATUS and CPI_STATE (%08h) as expected in every copy", cycle, data);

    if (first_difference >= 0)
      $display("[%0d] copies first reported apart in cycle %0d, %0d cycles apart in all",
               cycle, first_difference, differing_cycles);
  endtask

  function automatic int planned_resets();
    if (reset_kind == "compute")
      return SHORT_RESETS + 2;
    if (reset_kind == "port")
      return PORT_RESETS;
    return 1;
  endfunction

  // Read the reset copy's own expected reports, written by the model.
  task automatic load_expectation(input string path);
    int total;

    foreach (copy_expect[i]) copy_expect[i] = 33'h1_0000_0000;
    $readmemh(path, copy_expect);
    if (copy_expect[0][32] || int'(copy_expect[0][31:0]) != case_cpis) begin
      fail($sformatf("expectation %s does not hold the %0d CPIs of case %s", path, case_cpis, case_name));
      return;
    end
    copy_final_state = copy_expect[1][15:0];
    total = 2 + case_cpis;
    for (int c = 0; c < case_cpis; c++) begin
      copy_state[c] = int'(copy_expect[2 + c][17:16]);
      copy_reports[c] = int'(copy_expect[2 + c][15:0]);
      copy_first[c] = total;
      total += copy_reports[c];
      if (copy_state[c] != CPI_KEPT)
        copy_apart = 1'b1;
      if (copy_state[c] == CPI_KEPT)
        $display("copy %0d, CPI %0d: kept, %0d reports expected", RESET_COPY, c, copy_reports[c]);
      else if (copy_state[c] == CPI_CUT)
        $display("copy %0d, CPI %0d: cut by the reset, %0d reports expected before it", RESET_COPY, c, copy_reports[c]);
      else
        $display("copy %0d, CPI %0d: dropped by the reset", RESET_COPY, c);
    end
    if (total > $size(copy_expect) || copy_expect[total - 1][32] || (total < $size(copy_expect) && !copy_expect[total][32])) begin
      fail($sformatf("expectation %s does not hold %0d words", path, total));
      return;
    end
    copy_listed = 1'b1;
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The compute reset acts at the second clk edge that samples rst_n low,
  // and a four-state simulator sees unknown enables before it, so the
  // design's own assertions wait for that edge.
  initial begin
    $assertoff;
    #1.0;
    repeat (3) @(posedge clk);
    #1.0;
    $asserton;
  end

  // reg_clk at 40 ns, started at an unrelated phase
  initial begin
    #13.7;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // Pulse each reset twice. A two-state simulator starts the reset
  // synchronizers at 0, so only the second pulse gives a falling edge inside,
  // which registers behind a closed clock gate need.
  initial begin
    for (int pulse = 0; pulse < 2; pulse++) begin
      #(pulse == 0 ? 1.0 : 7.0);
      reg_rst_n = 1'b0;
      repeat (4) @(posedge reg_clk);
      #7.0;
      reg_rst_n = 1'b1;
      repeat (3) @(posedge reg_clk);
    end
    reg_reset_done = 1'b1;
  end

  initial begin : main
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("lead=%d", strobe_lead));
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("expect=%s", expect_file));
    void'($value$plusargs("wrong=%s", wrong));
    void'($value$plusargs("strobe_edge=%d", strobe_edge));
    if ($test$plusargs("realign=late"))
      realign_late = 1'b1;
    foreach (at_last[c, p]) at_last[c][p] = 1'b0;
    begin
      string text = "";
      string item;
      int start = 0;
      int colon;
      int c;
      int p;
      void'($value$plusargs("at_last=%s", text));
      for (int i = 0; text != "" && i <= text.len(); i++) begin
        if (i < text.len() && text.getc(i) != ",")
          continue;
        item = text.substr(start, i - 1);
        start = i + 1;
        colon = -1;
        for (int j = 0; j < item.len(); j++)
          if (item.getc(j) == ":")
            colon = j;
        c = colon > 0 ? item.substr(0, colon - 1).atoi() : -1;
        p = colon > 0 && colon < item.len() - 1 ? item.substr(colon + 1, item.len() - 1).atoi() : -1;
        if (c < 0 || c >= MAX_CASE_CPIS || p < 0 || p > 15 || c == 0 && p == 0) begin
          fail($sformatf("bench: cannot place +at_last item %s, CPI:PULSE after the first pulse is needed", item));
          continue;
        end
        at_last[c][p] = 1'b1;
        at_last_planned++;
      end
    end
    $display("kippen_pcd_chain_tb: %0d copies, case %s, strobe lead %0d cycles, clk %.3f ns",
             COPIES, case_name, strobe_lead, period_ns);
    foreach (last_sample[c]) last_sample[c] = -1;
    foreach (cpi_closed[c]) cpi_closed[c] = 1'b0;
    foreach (strobe_seen[n]) strobe_seen[n] = -1;
    foreach (shadow_threshold[n]) shadow_threshold[n] = THRESHOLD_RESET;
    foreach (blocked_hits[k]) blocked_hits[k] = 0;
    foreach (reports_seen[n]) reports_seen[n] = 0;
    foreach (aligned_reports[n]) aligned_reports[n] = 0;
    foreach (next_report[n, c]) begin
      next_report[n][c] = 0;
      matched[n][c] = 0;
      last_delta[n][c] = -1;
    end

    // compute reset
    #1.0;
    rst_n = 1'b0;
    for (int pulse = 0; pulse < 2; pulse++) begin
      if (pulse == 1) begin
        #(period_ns * 0.3);
        rst_n = 1'b0;
      end
      idle(12);
      #(period_ns * 0.4);
      rst_n = 1'b1;
      idle(4);
    end
    while (!reg_reset_done)
      step();
    idle(8);
    checks_on = 1'b1;

    // case and plan
    load_case(case_name);
    if (case_cpis == 0)
      finish_run();
    if (case_cpis < 2)
      fail($sformatf("case %s: the run needs at least 2 CPIs", case_name));
    for (int c = 0; c < case_cpis; c++) begin
      if (cpi_pulses(c) != 16 || cpi_wave(c) == 2'd3)
        fail($sformatf("case %s: CPI %0d is not 16 pulses with a valid wave select", case_name, c));
      if (cpi_reports(c) == 0)
        fail($sformatf("case %s: CPI %0d expects no report, so it cannot show the copies aligned", case_name, c));
    end
    if (strobe_lead < 1 || strobe_lead > 3 * SPACING)
      fail($sformatf("bench: strobe lead %0d out of range", strobe_lead));
    if (reset_kind != "") begin
      if (reset_kind != "compute" && reset_kind != "port" && reset_kind != "realign")
        fail($sformatf("bench: +reset=%s, expected compute, port or realign", reset_kind));
      if (wrong != "" && wrong != "blocked" && wrong != "first" && !(wrong == "aligned" && reset_kind == "realign"))
        fail($sformatf("bench: +wrong=%s, expected blocked or first, or aligned with realign", wrong));

      // The copy must report like the others from the CPI after the
      // re-alignment, or one later when the count is rewritten. The wrong
      // expectation takes the earlier CPI for the late case too.
      if (reset_kind == "realign")
        align_cpi = RESET_CPI + (realign_late && wrong != "aligned" ? 2 : 1);
      if (expect_file == "")
        fail("bench: +reset needs +expect with the reset copy's expected reports");
      else
        load_expectation(expect_file);
      $display("copy %0d: %s resets in CPI %0d%s%s", RESET_COPY, reset_kind, RESET_CPI,
               reset_kind == "realign" ? $sformatf(", aligned from CPI %0d", align_cpi) : "",
               wrong != "" ? {", wrong expectation: ", wrong} : "");
    end
    cycle_limit = cycle + 60000 + 45000 * case_cpis;
    grid_origin = cycle + 8;
    stream_on = 1'b1;

    fork
      begin
        load_replicas();
        host_cpi_jobs();
      end
      begin
        play_case();
        wait_reports();
      end
      begin
        if (reset_kind != "")
          reset_plan();
      end
    join
    if (at_last_sent != at_last_planned)
      fail($sformatf("bench: %0d strobes came in the cycle of a last sample, %0d were planned", at_last_sent, at_last_planned));
    end_checks();
    finish_run();
  end
endmodule
