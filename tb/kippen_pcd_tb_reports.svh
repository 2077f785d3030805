// Report checker and port monitor

localparam int REPORT_OFFSET = 8896 + 22;
localparam int LATENCY_LIMIT = 12000;
longint cycle = 0;
longint cycle_limit = 600000;
bit     checks_on = 1'b0;
int     reports_seen = 0;
int     reports_unexpected = 0;

// timing-bus history for tbo_* and the pulse interval
logic [3:0] tbi_last = '0;
longint last_strobe = -1;
longint shortest_interval = 0;

// Windows framed at the ports, by the framing rule alone. The model knows no
// CPI state, so only runs that frame every strobe read it.
bit     port_armed = 1'b0;
bit     port_open = 1'b0;
int     port_count = 0;
longint port_strobe = -1;
longint port_window_strobe [$];
longint port_window_done [$];

function automatic int expect_cpi(input int case_index, input bit expect_reports);
  int r;

  r = run_cpis;
  if (r >= MAX_RUN_CPIS) begin
    fail("bench: too many CPIs in one run");
    return 0;
  end
  rc_case[r] = case_index;
  rc_expect[r] = expect_reports;
  rc_bins[r] = cpi_wave(case_index) == 2'd2 ? 8 : 16;
  rc_last_sample[r] = -1;
  rc_next[r] = 0;
  rc_matched[r] = 0;
  rc_closed[r] = 1'b0;
  rc_last_delta[r] = -1;
  rc_cut[r] = -1;
  rc_count[r] = planned_count[r];
  run_cpis++;
  return r;
endfunction

function automatic longint last_slot(input int r);
  return rc_last_sample[r] + REPORT_OFFSET + 129 * (rc_bins[r] - 1) + 127;
endfunction

function automatic longint report_slot(input int r, input logic [31:0] data);
  return rc_last_sample[r] + REPORT_OFFSET + 129 * int'(data[27:24]) + int'(data[23:17]);
endfunction

// A compute reset cuts the reports of every open CPI at the cycle in which
// the domain enters reset. The report register may or may not load in that
// cycle, so slots within one cycle of the cut are free either way.
function automatic void cut_reports(input longint at);
  for (int r = 0; r < run_cpis; r++) begin
    if (!rc_closed[r] && rc_cut[r] < 0)
      rc_cut[r] = at;
  end
endfunction

// Expected report j of run CPI r, with the CPI count that the run wrote
function automatic logic [31:0] expected_report(input int r, input int j);
  logic [31:0] word;

  word = case_report[case_report_first[rc_case[r]] + j][31:0];
  if (rc_count[r] >= 0)
    word[31:28] = 4'(rc_count[r]);
  return word;
endfunction

function automatic string report_text(input logic [31:0] data);
  return $sformatf("%08h (cpi %0d bin %0d gate %0d pair %0d magnitude %0d)",
                   data, data[31:28], data[27:24], data[23:17], data[16], data[15:0]);
endfunction

function automatic void check_report(input logic [31:0] data, input longint at);
  int r;
  int found;
  longint delta;
  longint slot;

  reports_seen++;

  // fields in range
  if (data[16] && data[27:24] > 4'd7)
    fail($sformatf("report %s: bin out of range for a pair CPI", report_text(data)));
  if (data[15:0] > 16'd49152)
    fail($sformatf("report %s: magnitude above 49,152", report_text(data)));

  // find the CPI whose report slots hold this cycle
  r = -1;
  for (int i = 0; i < run_cpis; i++) begin
    if (r < 0 && rc_last_sample[i] >= 0 && !rc_closed[i]
        && at >= rc_last_sample[i] + REPORT_OFFSET && at <= last_slot(i))
      r = i;
  end
  if (r < 0) begin
    reports_unexpected++;
    fail($sformatf("report %s at cycle %0d outside the slots of every checked CPI", report_text(data), at));
    return;
  end
  if (!rc_expect[r]) begin
    reports_unexpected++;
    fail($sformatf("report %s at cycle %0d from CPI %0d, which must not report", report_text(data), at, r));
    return;
  end
  if (rc_cut[r] >= 0 && at > rc_cut[r]) begin
    reports_unexpected++;
    fail($sformatf("report %s at cycle %0d from CPI %0d, after the compute reset at %0d",
                   report_text(data), at, r, rc_cut[r]));
    return;
  end

  // slot of bin b and gate g
  delta = at - rc_last_sample[r];
  slot = REPORT_OFFSET + 129 * int'(data[27:24]) + int'(data[23:17]);
  if (delta != slot)
    fail($sformatf("report %s of CPI %0d left %0d cycles after the last sample, slot is %0d",
                   report_text(data), r, delta, slot));
  if (delta > LATENCY_LIMIT)
    fail($sformatf("report %s of CPI %0d left %0d cycles after the last sample, over %0d",
                   report_text(data), r, delta, LATENCY_LIMIT));
  rc_last_delta[r] = delta;

  // match against the expected list in order
  found = -1;
  for (int j = rc_next[r]; j < cpi_reports(rc_case[r]); j++) begin
    if (found < 0 && expected_report(r, j) == data)
      found = j;
  end
  if (found < 0) begin
    if (rc_next[r] < cpi_reports(rc_case[r]))
      fail($sformatf("report %s of CPI %0d matches nothing, next expected %s",
                     report_text(data), r, report_text(expected_report(r, rc_next[r]))));
    else
      fail($sformatf("report %s of CPI %0d matches nothing, all expected reports seen",
                     report_text(data), r));
    return;
  end
  for (int j = rc_next[r]; j < found; j++)
    fail($sformatf("CPI %0d: missing report %s", r, report_text(expected_report(r, j))));
  rc_next[r] = found + 1;
  rc_matched[r]++;
endfunction

function automatic void close_cpi(input int r);
  rc_closed[r] = 1'b1;
  if (!rc_expect[r]) begin
    $display("[%0d] run CPI %0d: no report, as expected", cycle, r);
    return;
  end
  for (int j = rc_next[r]; j < cpi_reports(rc_case[r]); j++) begin
    if (rc_cut[r] < 0 || report_slot(r, expected_report(r, j)) < rc_cut[r] - 1)
      fail($sformatf("CPI %0d: missing report %s", r, report_text(expected_report(r, j))));
  end
  if (rc_cut[r] >= 0)
    $display("[%0d] run CPI %0d: reports cut by the compute reset at cycle %0d", cycle, r, rc_cut[r]);
  $display("[%0d] run CPI %0d (case CPI %0d%s): %0d of %0d reports matched, last %0d cycles after the last sample",
           cycle, r, rc_case[r], rc_count[r] >= 0 ? $sformatf(", CPI count %0d", rc_count[r]) : "",
           rc_matched[r], cpi_reports(rc_case[r]), rc_last_delta[r]);
endfunction

// Wait in the clock thread until every checked CPI has passed its last slot.
task automatic wait_reports();
  bit open;

  // let the bench finish its own last window first
  while (feed_open || arm_pending)
    step();
  idle(2);
  open = 1'b1;
  while (open) begin
    open = 1'b0;
    for (int r = 0; r < run_cpis; r++) begin
      if (!rc_closed[r] && rc_last_sample[r] >= 0)
        open = 1'b1;
    end
    if (open)
      step();
  end
  for (int r = 0; r < run_cpis; r++) begin
    if (rc_expect[r] && rc_last_sample[r] < 0)
      fail($sformatf("run CPI %0d: its last sample was never driven", r));
  end
endtask

function automatic longint largest_latency();
  longint largest;

  largest = -1;
  for (int r = 0; r < run_cpis; r++) begin
    if (rc_expect[r] && rc_last_delta[r] > largest)
      largest = rc_last_delta[r];
  end
  return largest;
endfunction

// The compute domain enters reset just after the second clk edge that
// samples rst_n low and leaves it just after the second that samples it high.
// The bench follows rst_n by the same rule, so a report may still leave in
// the two cycles after rst_n falls.
logic core_sampled = 1'b0;
logic core_running = 1'b0;

always @(posedge clk) begin
  core_sampled <= rst_n;
  core_running <= core_sampled;
end

// cycle of the first clk edge at which the domain is in reset, for a fall
// of rst_n now, between two edges
function automatic longint reset_entry_cycle();
  return cycle + 2;
endfunction

// clk-domain monitor
always @(posedge clk) begin
  // last sample of a checked CPI
  if (smp_valid && sample_tag >= 0) begin
    rc_last_sample[sample_tag] = cycle;
    $display("[%0d] run CPI %0d: last sample, reports due from cycle %0d to %0d",
             cycle, sample_tag, cycle + REPORT_OFFSET, last_slot(sample_tag));
  end

  if (checks_on) begin
    // tbo_* repeats tbi_* one cycle later, reset or not
    if ({tbo_pulse, tbo_cpi, tbo_wave} !== tbi_last)
      fail($sformatf("tbo_* = %b, expected tbi_* of the cycle before, %b",
                     {tbo_pulse, tbo_cpi, tbo_wave}, tbi_last));

    // reports
    if ($isunknown(rpt_valid))
      fail("rpt_valid is unknown");
    if (rpt_valid === 1'b1) begin
      if ($isunknown(rpt_data))
        fail("rpt_data is unknown while rpt_valid is high");
      if (core_running !== 1'b1)
        fail("report during compute reset");
      check_report(rpt_data, cycle);
    end
  end

  // close CPIs whose last slot has passed
  for (int r = 0; r < run_cpis; r++) begin
    if (!rc_closed[r] && rc_last_sample[r] >= 0 && cycle > last_slot(r))
      close_cpi(r);
  end

  // frame windows from the port signals
  if (smp_valid === 1'b1 && (port_open || port_armed)) begin
    if (port_armed) begin
      port_open = 1'b1;
      port_armed = 1'b0;
      port_count = 0;
      port_window_strobe.push_back(port_strobe);
    end
    port_count++;
    if (port_count == 256) begin
      port_open = 1'b0;
      port_window_done.push_back(cycle);
    end
  end
  if (tbi_pulse === 1'b1 && !port_open) begin
    port_armed = 1'b1;
    port_strobe = cycle;
  end

  // pulse interval at the port
  if (tbi_pulse === 1'b1) begin
    if (last_strobe >= 0 && (shortest_interval == 0 || cycle - last_strobe < shortest_interval))
      shortest_interval = cycle - last_strobe;
    last_strobe = cycle;
  end

  tbi_last = {tbi_pulse, tbi_cpi, tbi_wave};
  cycle++;

  if (cycle == cycle_limit) begin
    fail($sformatf("watchdog: run still going after %0d cycles", cycle));
    finish_run();
  end
end
