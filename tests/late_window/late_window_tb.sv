// Late windows and dropped CPIs

module late_window_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real    PERIOD_NS = 8.51;
  localparam int     PULSE_INTERVAL = 2400;
  localparam int     SAMPLE_SPACING = 8;
  localparam int     WINDOW_SPAN = 255 * SAMPLE_SPACING;
  localparam int     SHORTEST_GAP = 256 * SAMPLE_SPACING;
  localparam int     OPERATING_GAP = 2380;
  localparam int     LONGEST_GAP = 2500;
  localparam int     STROBE_LEAD = 4;
  localparam int     FORWARD_START = 32;
  localparam int     LATE_LIMIT = 64;
  localparam int     NEXT_STROBE_MARGIN = 340;
  localparam int     NEXT_LEAD_LIMIT = 48;
  localparam int     CORNER_TURN_END = 4659;
  localparam int     DOPPLER_START = 4736;
  localparam int     REPORT_OFFSET = 8896 + 22;
  localparam int     MAX_CPIS = 24;
  localparam int     MAX_PULSES = 16 * MAX_CPIS;
  localparam int     CASE_CPIS = 8;
  localparam int     CASE_REPORTS = CASE_CPIS * 64;
  localparam int     POLL_DELAY = 100;
  localparam int     EVENT_SLACK = 8;
  localparam int     ACK_LIMIT = 200;
  localparam int     RESET_CYCLES = 6;
  localparam longint CYCLE_LIMIT = 2000000;

  // Forward starts of consecutive windows lie at least 2,380 cycles apart:
  // unit 0 holds a window for 2,378 cycles and takes 2 to start the next.
  localparam int     UNIT0_SPACING = 2380;

  // A window that waits for no unit ends its corner turn this many cycles
  // after its forward start. A kept CPI's windows wait in unit 1 at most up
  // to its fourth window.
  localparam int     TURN_LATENCY = CORNER_TURN_END - FORWARD_START;
  localparam int     FIRST_UNWAITED = 4;

  // The specification does not fix the cycle in which a drop and a strobe
  // meet, so a strobe this close to a drop may fall on either side of it.
  localparam int     DECIDE_SLACK = 4;

  localparam logic [9:0] ADDR_REPLICA_B = 10'h100;
  localparam logic [9:0] ADDR_WINDOW = 10'h200;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h210;
  localparam logic [9:0] ADDR_CONTROL = 10'h211;
  localparam logic [9:0] ADDR_STATUS = 10'h212;
  localparam logic [9:0] ADDR_CPI_STATE = 10'h213;
  localparam logic [9:0] ADDR_IDENT = 10'h214;
  localparam logic [15:0] WINDOW_RESET = 16'h7FFF;
  localparam logic [11:0] THRESHOLD_RESET = 12'h0C0;

  // STATUS bits
  localparam int STROBE_IGNORED = 0;
  localparam int OVERRUN = 1;
  localparam int PULSE_EXTRA = 2;
  localparam int CPI_EARLY = 3;
  localparam int WAVE_RESERVED = 4;
  localparam int WINDOW_LATE = 5;
  localparam int CPI_DROPPED = 7;

  // CPI outcomes
  localparam int PENDING = 0;
  localparam int REPORTED = 1;
  localparam int DROPPED = 2;
  localparam int INCOMPLETE = 3;
  localparam int LOST = 4;
  localparam int NOT_FRAMED = 5;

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
  string       run_name = "run";
  string       case_name = "chirp";
  int          cpis = 2;
  int          pulses = 32;
  int          late_pulse = 15;
  int          expect_late = -1;
  bit          stress = 1'b0;
  bit          early_drops = 1'b0;
  int          revision = 3;
  string       outcome_plan = "";
  string       overrun_plan = "";
  string       read_at = "";
  string       omit_plan = "";
  string       reserved_plan = "";
  string       extra_plan = "";
  int          at_last_planned = -1;
  longint      read_time = -1;
  bit          read_done = 1'b0;
  int          reset_offset = 0;
  int          seed = 1;
  int          short_most = 5;
  string       reset_kind = "";
  int          reset_cpi = -1;
  string       reset_point = "";
  logic [31:0] ident_expected = 32'h4B50_0002;
  string       report_file = "";
  string       trace_file = "";
  int          report_handle = 0;
  int          trace_handle = 0;

  // case files, bit 32 marks a line that the file did not fill
  logic [32:0] case_meta [1];
  logic [32:0] case_cpi [CASE_CPIS];
  logic [32:0] case_count [CASE_CPIS];
  logic [32:0] case_replica [512];
  logic [32:0] case_window [CASE_CPIS * 16];
  logic [32:0] case_sample [CASE_CPIS * 16 * 256];
  logic [32:0] case_report [CASE_REPORTS];
  int          case_cpis = 0;
  int          case_first [CASE_CPIS];

  // pulse plan
  int          gap_plan [MAX_PULSES];
  int          lead_plan [MAX_PULSES];
  bit          plan_on = 1'b0;
  longint      first_sample [MAX_PULSES];
  longint      last_sample [MAX_PULSES];
  longint      strobe_at [MAX_PULSES];
  int          next_window = 0;
  int          window_fill = 0;
  int          next_strobe = 0;
  int          last_strobe = -1;

  // Pulses left out of the plan shorten their CPI, a reserved CPI's tbi_cpi
  // carries tbi_wave 3, and extra strobes come on top of the plan.
  bit          omitted [MAX_PULSES] = '{default: 1'b0};
  bit          reserved [MAX_CPIS] = '{default: 1'b0};
  longint      extra_at [$];
  int          extra_flag [$];
  int          next_extra = 0;
  int          strobes_at_last = 0;
  int          state_reads = 0;

  // sample stream
  bit          monitor_on = 1'b0;
  longint      cycle = 0;
  bit          stream_on = 1'b0;
  longint      grid_origin = 0;
  longint      last_valid = -100;

  // what the polls found and what the rule makes of it
  int          framed [MAX_PULSES];
  bit          pulse_lost [MAX_PULSES] = '{default: 1'b0};
  bit          modelled [MAX_PULSES] = '{default: 1'b0};
  longint      start_model [MAX_PULSES];
  bit          drop_model [MAX_PULSES] = '{default: 1'b0};
  bit          discarded [MAX_PULSES] = '{default: 1'b0};
  bit          unframed_by_rule [MAX_PULSES] = '{default: 1'b0};
  bit          overran [MAX_PULSES] = '{default: 1'b0};
  longint      unit0_free = 0;
  longint      poll_at [MAX_PULSES];

  // CPIs
  int          cpi_case [MAX_CPIS] = '{default: 0};
  int          cpi_count [MAX_CPIS] = '{default: 0};
  int          outcome [MAX_CPIS] = '{default: 0};
  longint      lost_at [MAX_CPIS] = '{default: -1};
  longint      drop_at [MAX_CPIS] = '{default: -1};
  int          drop_window [MAX_CPIS] = '{default: -1};
  bit          framing_cut [MAX_CPIS] = '{default: 1'b0};
  bit          same_cycle = 1'b0;
  int          cpi_at_drop_seen = 0;
  bit          params_done [MAX_CPIS] = '{default: 1'b0};
  longint      params_at [MAX_CPIS];
  bit          checked [MAX_CPIS] = '{default: 1'b0};
  logic [31:0] status_at_check [MAX_CPIS];
  int          count_base = 0;

  // unit events seen inside the RTL
  bit          frame_seen [MAX_PULSES] = '{default: 1'b0};
  longint      start_seen [MAX_PULSES];
  longint      turn_end_seen [MAX_PULSES];
  longint      doppler_seen [MAX_CPIS];
  int          unit0_queue [$];
  int          turn_queue [$];
  longint      most_unit1_wait = -1;

  // bank collisions at the macro pins
  int          collisions = 0;
  int          collision_cycles = 0;
  longint      first_collision = -1;
  int          bank_collisions [4] = '{default: 0};
  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [3:0]  bank_enable;

  // reports
  logic [31:0] expected [longint];
  bit          seen [longint];
  int          expected_count [MAX_CPIS] = '{default: 0};
  int          matched [MAX_CPIS] = '{default: 0};
  int          wrong [MAX_CPIS] = '{default: 0};
  int          missing [MAX_CPIS] = '{default: 0};
  int          extra [MAX_CPIS] = '{default: 0};
  int          misplaced [MAX_CPIS] = '{default: 0};
  int          stray_reports = 0;

  // STATUS bookkeeping
  typedef struct {
    int     flag;
    longint at;
    int     count;
    bit     optional;
  } flag_event_t;

  flag_event_t flag_events [$];
  longint      clear_start [8];
  longint      clear_end [8];
  logic [7:0]  keep_mask = '0;
  int          status_reads = 0;
  longint      reset_fall = -1;
  longint      reset_rise = -1;
  bit          ident_on_port = 1'b0;
  bit          write_on_port = 1'b0;
  logic [31:0] ident_read = '0;

  int          errors = 0;
  string       reasons = "";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60)
      $display("[%0d] ERROR: %s", cycle, message);
  endfunction

  function automatic void add_reason(input string reason);
    reasons = reasons == "" ? reason : {reasons, ", ", reason};
  endfunction

  function automatic string flag_name(input int flag);
    case (flag)
      0: return "STROBE_IGNORED";
      1: return "OVERRUN";
      2: return "PULSE_EXTRA";
      3: return "CPI_EARLY";
      4: return "WAVE_RESERVED";
      5: return "WINDOW_LATE";
      6: return "REPLICA_CLASH";
      default: return "CPI_DROPPED";
    endcase
  endfunction

  function automatic string outcome_name(input int value);
    case (value)
      PENDING: return "pending";
      REPORTED: return "kept";
      DROPPED: return "dropped";
      INCOMPLETE: return "incomplete";
      LOST: return "lost to the reset";
      default: return "not framed (reserved wave)";
    endcase
  endfunction

  // xorshift, so that a seed draws the same plan in every simulator
  int unsigned draw_state = 32'h1234_5678;

  function automatic int draw(input int low, input int high);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return low + int'(draw_state % 32'(high - low + 1));
  endfunction

  function automatic logic [1:0] case_wave(input int m);
    return case_cpi[m][1:0];
  endfunction

  function automatic int case_bins(input int m);
    return case_wave(m) == 2'd2 ? 8 : 16;
  endfunction

  function automatic longint reference(input int k);
    return last_sample[16 * k + 15];
  endfunction

  function automatic longint last_slot(input int k);
    return reference(k) + REPORT_OFFSET + 129 * (case_bins(cpi_case[k]) - 1) + 127;
  endfunction

  function automatic bit complete(input int k);
    for (int p = 16 * k; p < 16 * k + 16; p++)
      if (framed[p] != 1)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string report_text(input logic [31:0] word);
    return $sformatf("%08h (count %0d bin %0d gate %0d magnitude %0d)",
                     word, word[31:28], word[27:24], word[23:17], word[15:0]);
  endfunction

  function automatic string after_reference(input longint at);
    int found = -1;
    for (int k = 0; k < cpis; k++)
      if (reference(k) <= at)
        found = k;
    if (found < 0)
      return "before any CPI's last sample";
    return $sformatf("%0d cycles after CPI %0d's last sample", at - reference(found), found);
  endfunction

  // lateness of a framed window, as started in the RTL where it was seen
  function automatic longint lateness(input int p);
    if (framed[p] != 1 || !modelled[p] || discarded[p])
      return -1;
    if (start_seen[p] >= 0)
      return start_seen[p] - last_sample[p] - FORWARD_START;
    return start_model[p] - last_sample[p] - FORWARD_START;
  endfunction

  // window and threshold that a case CPI runs on
  function automatic int case_set(input int m);
    for (int j = m; j >= 0; j--)
      if (case_cpi[j][2])
        return j;
    return -1;
  endfunction

  // read and check the case
  task automatic load_case();
    string folder = {"tests/cases/", case_name, "/"};
    int first = 0;
    int count;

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

    if (case_meta[0][32] || case_meta[0][31:0] == 0 || case_meta[0][31:0] > CASE_CPIS) begin
      fail($sformatf("case %s: meta.hex gives no CPI count from 1 to %0d", case_name, CASE_CPIS));
      return;
    end
    case_cpis = int'(case_meta[0][31:0]);
    if (case_replica[511][32])
      fail($sformatf("case %s: replica.hex holds fewer than 512 lines", case_name));
    if (case_sample[case_cpis * 16 * 256 - 1][32])
      fail($sformatf("case %s: samples.hex holds fewer than %0d lines", case_name, case_cpis * 16 * 256));
    for (int m = 0; m < case_cpis; m++) begin
      if (case_cpi[m][32] || case_count[m][32]) begin
        fail($sformatf("case %s: no line for CPI %0d in cpis.hex or counts.hex", case_name, m));
        return;
      end
      if (case_cpi[m][20:16] != 5'd16 || case_wave(m) == 2'd3)
        fail($sformatf("case %s: CPI %0d must be a framed CPI of 16 pulses", case_name, m));
      if (case_cpi[m][2] && case_window[16 * m + 15][32])
        fail($sformatf("case %s: window.hex has no coefficients for CPI %0d", case_name, m));
      count = int'(case_count[m][15:0]);
      case_first[m] = first;
      first += count;
      if (case_report[first - 1][32])
        fail($sformatf("case %s: reports.hex ends before the reports of CPI %0d", case_name, m));
    end
  endtask

  // Expect the reports of case CPI m for played CPI k, with the count that
  // k carries.
  function automatic void expect_reports(input int k);
    int m = cpi_case[k];
    logic [31:0] word;

    expected_count[k] = int'(case_count[m][15:0]);
    for (int j = case_first[m]; j < case_first[m] + expected_count[k]; j++) begin
      word = case_report[j][31:0];
      word[31:28] = 4'(cpi_count[k]);
      expected[2048 * longint'(k) + longint'(word[27:17])] = word;
    end
  endfunction

  // Read one list of window gaps, such as 15:2315 or 29-31:2330,48:12000,
  // or of strobe leads in the same form.
  function automatic void parse_plan(input string text, input bit leads);
    int start = 0;
    string item;
    int colon;
    int dash;
    int first;
    int last;
    int gap;

    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text.getc(i) != ",")
        continue;
      item = text.substr(start, i - 1);
      start = i + 1;
      colon = -1;
      dash = -1;
      for (int j = 0; j < item.len(); j++) begin
        if (item.getc(j) == ":")
          colon = j;
        if (item.getc(j) == "-")
          dash = j;
      end
      if (colon < 1 || colon == item.len() - 1 || dash == 0 || dash > colon) begin
        fail($sformatf("bench: cannot read the %s %s", leads ? "lead" : "gap", item));
        continue;
      end
      first = item.substr(0, (dash > 0 ? dash : colon) - 1).atoi();
      last = dash > 0 ? item.substr(dash + 1, colon - 1).atoi() : first;
      gap = item.substr(colon + 1, item.len() - 1).atoi();
      if (first < 1 || last >= MAX_PULSES || first > last || !leads && gap < SHORTEST_GAP
          || leads && gap < STROBE_LEAD) begin
        fail($sformatf("bench: %s %s is outside pulses 1 to %0d or shorter than %0d cycles", leads ? "lead" : "gap",
                       item, MAX_PULSES - 1, leads ? STROBE_LEAD : SHORTEST_GAP));
        continue;
      end
      for (int p = first; p <= last; p++)
        if (leads)
          lead_plan[p] = gap;
        else
          gap_plan[p] = gap;
    end
  endfunction

  // Read a list of pulses or CPIs to leave out or to reserve, such as
  // 21-31 or 2,5.
  function automatic void parse_marks(input string text, input bit cpi_marks);
    int start = 0;
    string item;
    int dash;
    int first;
    int last;

    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text.getc(i) != ",")
        continue;
      item = text.substr(start, i - 1);
      start = i + 1;
      dash = -1;
      for (int j = 0; j < item.len(); j++)
        if (item.getc(j) == "-")
          dash = j;
      first = item.substr(0, (dash > 0 ? dash : item.len()) - 1).atoi();
      last = dash > 0 ? item.substr(dash + 1, item.len() - 1).atoi() : first;
      if (item.len() == 0 || dash == 0 || first > last || first < 1
          || cpi_marks && last >= MAX_CPIS || !cpi_marks && last >= MAX_PULSES) begin
        fail($sformatf("bench: cannot read the %s %s", cpi_marks ? "reserved CPI" : "omitted pulse", item));
        continue;
      end
      for (int n = first; n <= last; n++) begin
        if (cpi_marks) begin
          reserved[n] = 1'b1;
        end else if (n % 16 == 0) begin
          fail($sformatf("bench: pulse %0d is the first of its CPI and cannot be omitted", n));
        end else begin
          omitted[n] = 1'b1;
        end
      end
    end
  endfunction

  // Place the extra strobes, each given as PULSE:OFFSET from the last sample
  // of that pulse's window. One inside the open window must set
  // STROBE_IGNORED. One from the last sample of a CPI's 16th window up to
  // the next strobe is a 17th strobe and must set PULSE_EXTRA.
  function automatic void place_extras(input string text);
    int start = 0;
    string item;
    int colon;
    int p;
    longint at;
    int flag;

    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text.getc(i) != ",")
        continue;
      item = text.substr(start, i - 1);
      start = i + 1;
      colon = -1;
      for (int j = 0; j < item.len(); j++)
        if (item.getc(j) == ":")
          colon = j;
      if (colon < 1 || colon == item.len() - 1) begin
        fail($sformatf("bench: cannot read the extra strobe %s", item));
        continue;
      end
      p = item.substr(0, colon - 1).atoi();
      if (p < 0 || p >= pulses || omitted[p]) begin
        fail($sformatf("bench: extra strobe %s names no played pulse", item));
        continue;
      end
      at = last_sample[p] + item.substr(colon + 1, item.len() - 1).atoi();
      if (at > strobe_at[p] && at < last_sample[p])
        flag = STROBE_IGNORED;
      else if (p % 16 == 15 && at >= last_sample[p] && (p + 1 >= pulses || at < strobe_at[p + 1]))
        flag = PULSE_EXTRA;
      else begin
        fail($sformatf("bench: extra strobe %s is neither inside its window nor after a 16th window", item));
        continue;
      end
      for (int j = 0; j < extra_at.size(); j++)
        if (extra_at[j] >= at)
          fail($sformatf("bench: extra strobe %s is not later than the one before", item));
      extra_at.push_back(at);
      extra_flag.push_back(flag);
      add_event(flag, at + 3, 0);
      $display("late_window: extra strobe at %0d, %0d cycles after the first sample of pulse %0d, must set %s",
               at, at - first_sample[p], p, flag_name(flag));
    end
  endfunction

  // Draw the gaps of a stress run. Two CPIs in three get a block of one to
  // short_most windows that complete less than 2,380 cycles after the one
  // before, mostly one or two, and half of them within 80 cycles of it so
  // that last windows near the limit of 64 cycles are frequent. The last CPI
  // stays inside the operating condition.
  function automatic void draw_plan();
    int shorts;
    int last;
    int first;
    int roll;

    draw_state = 32'h9E37_79B9 ^ 32'(seed * 7919 + 1);
    for (int k = 0; k < cpis; k++) begin
      for (int w = 0; w < 16; w++)
        gap_plan[16 * k + w] = draw(OPERATING_GAP, LONGEST_GAP);
      if (k < cpis - 1 && short_most > 0 && draw(0, 2) != 0) begin
        roll = draw(0, 9);
        shorts = roll < 4 ? 1 : roll < 7 ? 2 : roll < 9 ? 3 : draw(4, 5);
        if (shorts > short_most)
          shorts = short_most;
        last = draw(0, 1) == 0 ? 15 : draw(0, 15);
        first = last - shorts + 1;
        if (first < (k == 0 ? 1 : 0))
          first = k == 0 ? 1 : 0;
        for (int w = first; w <= last; w++)
          gap_plan[16 * k + w] = draw(0, 1) == 0 ? draw(SHORTEST_GAP, OPERATING_GAP - 1)
                                                 : draw(OPERATING_GAP - 80, OPERATING_GAP - 1);
      end
    end
  endfunction

  // An omitted pulse takes no time, so the next gap counts from the last
  // window played. A strobe may come in the cycle of the last sample before
  // it, as the interface allows.
  function automatic void place_pulses(input longint origin);
    for (int p = 0; p < pulses; p++) begin
      if (omitted[p]) begin
        last_sample[p] = last_sample[p - 1];
        first_sample[p] = last_sample[p] - WINDOW_SPAN;
        strobe_at[p] = last_sample[p];
        poll_at[p] = strobe_at[p] + POLL_DELAY;
        continue;
      end
      last_sample[p] = p == 0 ? origin + WINDOW_SPAN : last_sample[p - 1] + gap_plan[p];
      first_sample[p] = last_sample[p] - WINDOW_SPAN;
      strobe_at[p] = first_sample[p] - lead_plan[p];
      if (p > 0 && strobe_at[p] < last_sample[p - 1])
        fail($sformatf("bench: strobe of pulse %0d leads its first sample by %0d cycles, before pulse %0d ends",
                       p, lead_plan[p], p - 1));
      poll_at[p] = strobe_at[p] + POLL_DELAY;
    end
  endfunction

  // CPI k is inside the operating condition when none of its windows
  // completes less than 2,380 cycles after the window before. With revision
  // 4 the first window counts from the last window framed before it. After
  // a CPI whose last framed window was late, the first strobe must also
  // come at least 340 cycles after that window's last sample, and after
  // such a CPI or a dropped or incomplete one the second to fourth strobes
  // may lead their first sample by at most 48 cycles.
  function automatic bit inside_condition(input int k);
    int previous = -1;

    if (reserved[k])
      return 1'b0;
    for (int p = 16 * k + 1; p < 16 * k + 16; p++)
      if (gap_plan[p] < OPERATING_GAP || omitted[p])
        return 1'b0;
    if (k == 0)
      return 1'b1;
    if (revision < 4)
      return gap_plan[16 * k] >= OPERATING_GAP;

    // a compute reset forgets the windows before it
    for (int p = 0; p < 16 * k; p++)
      if (framed[p] == 1 && !pulse_lost[p] && !(reset_fall >= 0 && strobe_at[p] < reset_fall
                                                && strobe_at[16 * k] > reset_fall))
        previous = p;
    if (previous < 0)
      return 1'b1;
    if (last_sample[16 * k] - last_sample[previous] < OPERATING_GAP)
      return 1'b0;
    if ((lateness(previous) > 0 || drop_model[previous])
        && strobe_at[16 * k] - last_sample[previous] < NEXT_STROBE_MARGIN)
      return 1'b0;
    if (lateness(previous) > 0 || drop_model[previous] || outcome[k - 1] == DROPPED || outcome[k - 1] == INCOMPLETE)
      for (int p = 16 * k + 1; p < 16 * k + 4; p++)
        if (lead_plan[p] > NEXT_LEAD_LIMIT)
          return 1'b0;
    return 1'b1;
  endfunction

  // clocks
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #13.7;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // place the samples and strobes of the cycle that follows each edge
  task automatic drive_cycle();
    logic [31:0] noise = $urandom;
    logic [31:0] word = $urandom;
    bit valid = 1'b0;
    bit window_next = plan_on && next_window < pulses;
    bit window_ends = 1'b0;
    int ended = -1;
    bit strobe = 1'b0;
    int k;

    // window samples, and noise on the grid between windows
    if (window_next && cycle == first_sample[next_window] + SAMPLE_SPACING * window_fill) begin
      valid = 1'b1;
      k = next_window / 16;
      word = case_sample[256 * (16 * cpi_case[k] + next_window % 16) + window_fill][31:0];
      window_fill++;
      if (window_fill == 256) begin
        if (cycle != last_sample[next_window])
          fail($sformatf("bench: pulse %0d ended at %0d, planned %0d", next_window, cycle, last_sample[next_window]));
        window_fill = 0;
        window_ends = 1'b1;
        ended = next_window;
        next_window++;
        while (next_window < pulses && omitted[next_window])
          next_window++;
      end
    end else if (stream_on && (cycle - grid_origin) % SAMPLE_SPACING == 0 && cycle >= last_valid + SAMPLE_SPACING
                 && !(window_next && (cycle > first_sample[next_window] - SAMPLE_SPACING
                                      || cycle >= strobe_at[next_window]))) begin
      valid = 1'b1;
    end
    if (valid)
      last_valid = cycle;
    smp_valid <= valid;
    smp_i <= word[31:16];
    smp_q <= word[15:0];

    // strobe each pulse STROBE_LEAD cycles before its first sample
    tbi_pulse <= 1'b0;
    tbi_cpi <= 1'b0;
    tbi_wave <= noise[1:0];
    if (plan_on && next_strobe < pulses && cycle == strobe_at[next_strobe]) begin
      if (next_window != next_strobe)
        fail($sformatf("bench: strobe of pulse %0d while pulse %0d is open", next_strobe, next_window));
      tbi_pulse <= 1'b1;
      strobe = 1'b1;
      if (next_strobe % 16 == 0) begin
        k = next_strobe / 16;
        tbi_cpi <= 1'b1;
        tbi_wave <= reserved[k] ? 2'd3 : case_wave(cpi_case[k]);
        $display("[%0d] CPI %0d: tbi_cpi, case CPI %0d, wave %0d", cycle, k, cpi_case[k],
                 reserved[k] ? 2'd3 : case_wave(cpi_case[k]));
      end
      if (window_ends)
        $display("[%0d] strobe of pulse %0d in the cycle of the last sample of pulse %0d", cycle, next_strobe, ended);
      last_strobe = next_strobe;
      next_strobe++;
      while (next_strobe < pulses && omitted[next_strobe])
        next_strobe++;
    end

    // an extra tbi_pulse without tbi_cpi
    if (plan_on && next_extra < extra_at.size() && cycle == extra_at[next_extra]) begin
      if (strobe)
        fail($sformatf("bench: extra strobe at %0d meets the strobe of pulse %0d", cycle, last_strobe));
      tbi_pulse <= 1'b1;
      tbi_cpi <= 1'b0;
      strobe = 1'b1;
      $display("[%0d] extra strobe%0s", cycle,
               window_ends ? $sformatf(" in the cycle of the last sample of pulse %0d", ended) : "");
      next_extra++;
    end
    if (strobe && window_ends)
      strobes_at_last++;
  endtask

  // check one report against the expected list of its CPI and its slot
  task automatic watch_report(input logic [31:0] word);
    int k = -1;
    longint key;
    longint slot;

    if (rst_n !== 1'b1)
      fail($sformatf("report %s while rst_n is low", report_text(word)));
    for (int j = 0; j < cpis; j++)
      if (complete(j) && cycle >= reference(j) + REPORT_OFFSET && cycle <= last_slot(j))
        k = j;
    if (report_handle != 0)
      $fdisplay(report_handle, "%0d %0d %08h", k, k < 0 ? cycle : cycle - reference(k), word);
    if (k < 0) begin
      stray_reports++;
      fail($sformatf("report %s outside the slots of every CPI", report_text(word)));
      return;
    end

    key = 2048 * longint'(k) + longint'(word[27:17]);
    slot = reference(k) + REPORT_OFFSET + 129 * int'(word[27:24]) + int'(word[23:17]);
    if (outcome[k] == DROPPED || outcome[k] == INCOMPLETE || (outcome[k] == LOST && cycle > lost_at[k])) begin
      extra[k]++;
      fail($sformatf("report %s of CPI %0d, which is %s", report_text(word), k, outcome_name(outcome[k])));
      return;
    end
    if (cycle != slot) begin
      misplaced[k]++;
      fail($sformatf("report %s of CPI %0d left %0d cycles after the last sample, its slot is %0d",
                     report_text(word), k, cycle - reference(k), slot - reference(k)));
    end
    if (!expected.exists(key) || seen.exists(key)) begin
      extra[k]++;
      fail($sformatf("report %s of CPI %0d is not expected%s", report_text(word), k,
                     word[15:0] > 16'd49152 ? ", and its magnitude is above 49,152" : ""));
    end else begin
      seen[key] = 1'b1;
      if (word == expected[key]) begin
        matched[k]++;
      end else begin
        wrong[k]++;
        fail($sformatf("report %s of CPI %0d, expected %s", report_text(word), k, report_text(expected[key])));
      end
    end
  endtask

  // Read and write enables at the pins of the corner-turn macros. A macro
  // takes its pins one cycle after the wrapper's enables, where the wrapper's
  // own assertion looks, so both count the same cycles.
`ifdef NETLIST
  assign bank_enable = {dut.\u_ct_banks.g_bank[3].u_sram.u_macro .A_MEN, dut.\u_ct_banks.g_bank[2].u_sram.u_macro .A_MEN,
                        dut.\u_ct_banks.g_bank[1].u_sram.u_macro .A_MEN, dut.\u_ct_banks.g_bank[0].u_sram.u_macro .A_MEN};
  assign bank_read = {dut.\u_ct_banks.g_bank[3].u_sram.u_macro .A_REN, dut.\u_ct_banks.g_bank[2].u_sram.u_macro .A_REN,
                      dut.\u_ct_banks.g_bank[1].u_sram.u_macro .A_REN, dut.\u_ct_banks.g_bank[0].u_sram.u_macro .A_REN};
  assign bank_write = {dut.\u_ct_banks.g_bank[3].u_sram.u_macro .A_WEN, dut.\u_ct_banks.g_bank[2].u_sram.u_macro .A_WEN,
                       dut.\u_ct_banks.g_bank[1].u_sram.u_macro .A_WEN, dut.\u_ct_banks.g_bank[0].u_sram.u_macro .A_WEN};
`else
  assign bank_enable = {dut.u_ct_banks.g_bank[3].u_sram.u_macro.A_MEN, dut.u_ct_banks.g_bank[2].u_sram.u_macro.A_MEN,
                        dut.u_ct_banks.g_bank[1].u_sram.u_macro.A_MEN, dut.u_ct_banks.g_bank[0].u_sram.u_macro.A_MEN};
  assign bank_read = {dut.u_ct_banks.g_bank[3].u_sram.u_macro.A_REN, dut.u_ct_banks.g_bank[2].u_sram.u_macro.A_REN,
                      dut.u_ct_banks.g_bank[1].u_sram.u_macro.A_REN, dut.u_ct_banks.g_bank[0].u_sram.u_macro.A_REN};
  assign bank_write = {dut.u_ct_banks.g_bank[3].u_sram.u_macro.A_WEN, dut.u_ct_banks.g_bank[2].u_sram.u_macro.A_WEN,
                       dut.u_ct_banks.g_bank[1].u_sram.u_macro.A_WEN, dut.u_ct_banks.g_bank[0].u_sram.u_macro.A_WEN};
`endif

  task automatic watch_banks();
    int hits = 0;

    for (int b = 0; b < 4; b++) begin
      if (bank_enable[b] === 1'b1 && bank_read[b] === 1'b1 && bank_write[b] === 1'b1) begin
        hits++;
        collisions++;
        bank_collisions[b]++;
        if (collisions <= 6)
          $display("[%0d] collision in corner-turn bank C%0d, %s", cycle, b, after_reference(cycle));
      end
    end
    if (hits > 0) begin
      collision_cycles++;
      if (first_collision < 0)
        first_collision = cycle;
    end
  endtask

`ifndef NETLIST
  // log the unit events of the RTL that the rule is stated in
  task automatic watch_units();
    int p;

    if (dut.frame === 1'b1 && last_strobe >= 0) begin
      frame_seen[last_strobe] = 1'b1;
      unit0_queue.push_back(last_strobe);
      turn_queue.push_back(last_strobe);
    end

    // A window that the rule drops never starts, so it leaves the queue
    // once its start has passed.
    while (unit0_queue.size() > 0 && modelled[unit0_queue[0]] && drop_model[unit0_queue[0]]
           && cycle > start_model[unit0_queue[0]] + 2)
      void'(unit0_queue.pop_front());

    // A discarded window takes no turn in either unit.
    for (int i = unit0_queue.size() - 1; i >= 0; i--)
      if (discarded[unit0_queue[i]])
        unit0_queue.delete(i);
    for (int i = turn_queue.size() - 1; i >= 0; i--)
      if (discarded[turn_queue[i]])
        turn_queue.delete(i);

    // note a tbi_cpi that the sequencer takes in the cycle of a drop
`ifndef NO_DROP
    if (dut.u_sequencer.cpi_event === 1'b1 && dut.u_sequencer.fwd_drop === 1'b1) begin
      cpi_at_drop_seen++;
      $display("[%0d] the sequencer takes a tbi_cpi in the cycle of a drop", cycle);
    end
`endif

    if (dut.rtu0_start === 1'b1 && dut.rtu0_multiply === 1'b0 && dut.rtu0_inverse === 1'b0) begin
      if (unit0_queue.size() == 0) begin
        fail("forward transform starts with no framed window waiting");
      end else begin
        p = unit0_queue.pop_front();
        start_seen[p] = cycle;
        if (cycle - last_sample[p] - FORWARD_START != 0 || p % 16 == 15)
          $display("[%0d] forward transform of pulse %0d starts %0d cycles after its last sample",
                   cycle, p, cycle - last_sample[p]);
      end
    end

    if (dut.ct_done === 1'b1) begin
      if (turn_queue.size() == 0) begin
        fail("corner turn ends with no framed window in the range units");
      end else begin
        p = turn_queue.pop_front();
        turn_end_seen[p] = cycle;
        if (!drop_model[p] && (start_seen[p] < 0 || cycle < start_seen[p] + TURN_LATENCY))
          fail($sformatf("corner turn of pulse %0d ends %0d cycles after its forward start, less than %0d",
                         p, start_seen[p] < 0 ? -1 : cycle - start_seen[p], TURN_LATENCY));
        else if (!drop_model[p] && cycle > start_seen[p] + TURN_LATENCY)
          $display("[%0d] corner turn of pulse %0d ends %0d cycles after its forward start, after a wait of %0d in unit 1",
                   cycle, p, cycle - start_seen[p], cycle - start_seen[p] - TURN_LATENCY);
        else if (drop_model[p])
          $display("[%0d] corner turn of dropped pulse %0d ends %0d cycles after its drop",
                   cycle, p, cycle - start_model[p]);
      end
    end

    if (dut.doppler_start === 1'b1) begin
      p = -1;
      for (int k = 0; k < cpis; k++)
        if (complete(k) && reference(k) < cycle)
          p = k;
      $display("[%0d] Doppler pass starts, %s", cycle, after_reference(cycle));
      if (p < 0)
        fail("Doppler pass starts before any CPI has completed");
      else if (doppler_seen[p] >= 0)
        fail($sformatf("second Doppler pass for CPI %0d", p));
      else
        doppler_seen[p] = cycle;
    end
  endtask
`endif

  // record the ports, for a comparison of two runs cycle by cycle
  logic [46:0] clk_ports_last = '0;
  logic [32:0] reg_ports_last = '0;

  always @(posedge clk) begin
    if (monitor_on && trace_handle != 0 && {rpt_valid, rpt_data, tbo_pulse, tbo_cpi, tbo_wave, scan_out} !== clk_ports_last) begin
      clk_ports_last = {rpt_valid, rpt_data, tbo_pulse, tbo_cpi, tbo_wave, scan_out};
      $fdisplay(trace_handle, "%0d clk %b %08h %b%b%b %03h", cycle, rpt_valid, rpt_data, tbo_pulse, tbo_cpi, tbo_wave, scan_out);
    end
  end

  // IDENT and the read data of a write acknowledge differ between
  // revisions, so they are left out until a read of another register is
  // acknowledged. The host looks 1 ns after the edge, this 2 ns.
  always @(posedge reg_clk) begin
    logic [32:0] now;
    #2.0;
    now = {reg_ack, (ident_on_port || write_on_port) ? 32'h0 : reg_rdata};
    if (monitor_on && trace_handle != 0 && now !== reg_ports_last) begin
      reg_ports_last = now;
      $fdisplay(trace_handle, "%0d reg %b %08h", cycle, now[32], now[31:0]);
    end
    if (monitor_on && reg_rst_n === 1'b0 && reg_ack !== 1'b0)
      fail("reg_ack is not low while reg_rst_n is low");
  end

  // The monitors read the cycle that ends at this edge, then the driver
  // places the next one.
  // A netlist starts from random values, so the monitors wait for the resets.
  always @(posedge clk) begin
    if (monitor_on) begin
      if (rpt_valid === 1'b1)
        watch_report(rpt_data);
      watch_banks();
`ifndef NETLIST
      watch_units();
`endif
    end
    cycle++;
    drive_cycle();
    if (cycle >= CYCLE_LIMIT) begin
      fail($sformatf("run did not end within %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  task automatic wait_cycle(input longint at);
    while (cycle < at)
      @(posedge clk);
  endtask

  // One four-phase transfer, raised at once. It returns 1 ns after the edge
  // that shows reg_ack low again. The cycles of the request and of the
  // acknowledge bound the moment at which the compute side performed it.
  task automatic transfer(input bit write, input logic [9:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output longint requested, output longint acknowledged,
                          output int waited);
    int counted = 0;

    rdata = 'x;
    requested = cycle;
    if (addr == ADDR_IDENT)
      ident_on_port = 1'b1;
    if (write)
      write_on_port = 1'b1;
    reg_we <= write;
    reg_addr <= addr;
    reg_wdata <= write ? data : $urandom;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #1.0;
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    acknowledged = cycle;
    if (addr != ADDR_IDENT)
      ident_on_port = 1'b0;
    if (!write)
      write_on_port = 1'b0;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register %s of %03h: no reg_ack in %0d cycles", write ? "write" : "read", addr, ACK_LIMIT));
      reg_req <= 1'b0;
      return;
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    do begin
      @(posedge reg_clk);
      #1.0;
      counted++;
    end while (reg_ack !== 1'b0 && counted < ACK_LIMIT);
    if (reg_ack !== 1'b0)
      fail($sformatf("register %s of %03h: reg_ack still high", write ? "write" : "read", addr));
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    longint requested;
    longint acknowledged;
    int waited;

    @(negedge reg_clk);
    transfer(1'b1, addr, data, ignored, requested, acknowledged, waited);
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] data);
    longint requested;
    longint acknowledged;
    int waited;

    @(negedge reg_clk);
    transfer(1'b0, addr, 32'd0, data, requested, acknowledged, waited);
  endtask

  // Add a flag event that the rule or the error table gives. An optional
  // event may set its flag but need not.
  function automatic void add_event(input int flag, input longint at, input int count,
                                    input bit optional = 1'b0);
    flag_event_t entry;
    entry.flag = flag;
    entry.at = at;
    entry.count = count;
    entry.optional = optional;
    flag_events.push_back(entry);
  endfunction

  // Check one STATUS read against the events since each flag was last
  // cleared. An event before the request must show, a flag without an event
  // before the acknowledge must not. OVERRUN is what the polls measure.
  function automatic void check_status(input logic [31:0] value, input longint requested,
                                       input longint acknowledged, input string what);
    bit must_set;
    bit may_set;
    int settled = 0;
    longint settled_at = -1;
    bit allowed;

    status_reads++;
    for (int b = 0; b < 8; b++) begin
      if (b == OVERRUN)
        continue;
      must_set = 1'b0;
      may_set = 1'b0;
      foreach (flag_events[i]) begin
        if (flag_events[i].flag != b)
          continue;
        if (!flag_events[i].optional && flag_events[i].at + EVENT_SLACK < requested
            && flag_events[i].at - EVENT_SLACK > clear_end[b])
          must_set = 1'b1;
        if (flag_events[i].at - EVENT_SLACK < acknowledged && flag_events[i].at + EVENT_SLACK > clear_start[b])
          may_set = 1'b1;
      end
      if (must_set && !value[b])
        fail($sformatf("%s: STATUS reads %03h, %s is not set", what, value, flag_name(b)));
      if (value[b] && !may_set)
        fail($sformatf("%s: STATUS reads %03h, %s is set", what, value, flag_name(b)));
    end

    // DROPPED_CPI holds the count of the last dropped CPI
    foreach (flag_events[i])
      if (flag_events[i].flag == CPI_DROPPED && flag_events[i].at + EVENT_SLACK < requested
          && flag_events[i].at > settled_at) begin
        settled = flag_events[i].count;
        settled_at = flag_events[i].at;
      end
    allowed = int'(value[11:8]) == settled;
    foreach (flag_events[i])
      if (flag_events[i].flag == CPI_DROPPED && flag_events[i].at + EVENT_SLACK >= requested
          && flag_events[i].at - EVENT_SLACK <= acknowledged && int'(value[11:8]) == flag_events[i].count)
        allowed = 1'b1;
    if (!allowed)
      fail($sformatf("%s: STATUS reads %03h, DROPPED_CPI %0d, expected %0d", what, value, value[11:8], settled));
    if (value[31:12] != 0)
      fail($sformatf("%s: STATUS reads %08h, bits 31:12 are not 0", what, value));
  endfunction

  // Clear the flags that a read found set, except OVERRUN outside the polls
  // and the flags that the run keeps. Ones go to DROPPED_CPI as well, which
  // must ignore them.
  task automatic clear_flags(input logic [31:0] value, input bit poll);
    logic [7:0] flags = value[7:0] & ~keep_mask;
    logic [31:0] ignored;
    longint requested;
    longint acknowledged;
    int waited;

    if (!poll)
      flags[OVERRUN] = 1'b0;
    if (flags == 0)
      return;
    @(negedge reg_clk);
    transfer(1'b1, ADDR_STATUS, {20'd0, 4'hF, flags}, ignored, requested, acknowledged, waited);
    for (int b = 0; b < 8; b++)
      if (flags[b]) begin
        clear_start[b] = requested;
        clear_end[b] = acknowledged;
      end
  endtask

  task automatic status_check(input string what, input bit poll, output logic [31:0] value,
                              output longint requested);
    longint acknowledged;
    int waited;

    @(negedge reg_clk);
    transfer(1'b0, ADDR_STATUS, 32'd0, value, requested, acknowledged, waited);
    check_status(value, requested, acknowledged, what);
    clear_flags(value, poll);
  endtask

  // The tbi_cpi after an incomplete CPI flags CPI_EARLY, and with
  // +early_drops also CPI_DROPPED with that CPI's count.
  function automatic void early_event(input int k);
    add_event(CPI_EARLY, strobe_at[16 * k + 16] + 3, 0);
    if (early_drops)
      add_event(CPI_DROPPED, strobe_at[16 * k + 16] + 3, cpi_count[k]);
  endfunction

  // Apply the rule to one pulse once its poll has told whether it was
  // framed. A dropped window leaves unit 0 free at once, since otherwise the
  // next CPI inside the operating condition would start late. Revision 3
  // drops the last window of a complete CPI only, revision 4 every window.
  // A window that revision 4 framed before it ended its CPI's framing was
  // loading at the drop, so it is discarded: no unit takes it and it sets
  // no flag.
  function automatic void model_pulse(input int p);
    int k = p / 16;
    longint due = last_sample[p] + FORWARD_START;
    longint start;
    longint next_cpi;

    modelled[p] = 1'b1;
    if (pulse_lost[p])
      return;
    if (framed[p] != 1) begin
      if (p % 16 == 15 && outcome[k] == PENDING && reserved[k]) begin
        outcome[k] = NOT_FRAMED;
      end else if (p % 16 == 15 && outcome[k] == PENDING) begin
        outcome[k] = INCOMPLETE;
        if (k + 1 < cpis && !pulse_lost[p + 1])
          early_event(k);
      end
      return;
    end
    if (framing_cut[k] && p > drop_window[k]) begin
      discarded[p] = 1'b1;
      $display("[%0d] pulse %0d was framed before the drop of CPI %0d and is discarded", cycle, p, k);
      return;
    end
    start = due > unit0_free ? due : unit0_free;
    start_model[p] = start;
    if (start > due)
      add_event(WINDOW_LATE, due + 1, 0);
    if (start - due > LATE_LIMIT && (revision >= 4 || p % 16 == 15 && complete(k))) begin
      drop_model[p] = 1'b1;
      unit0_free = start;
    end else begin
      unit0_free = start + UNIT0_SPACING;
    end

    // A window of a CPI that is already dropped changes nothing more.
    if (outcome[k] != PENDING)
      return;

    // The last window of a complete CPI drops it, whenever the next tbi_cpi
    // comes.
    if (p % 16 == 15 && complete(k)) begin
      outcome[k] = drop_model[p] ? DROPPED : REPORTED;
      if (drop_model[p]) begin
        drop_at[k] = start;
        drop_window[k] = p;
        add_event(CPI_DROPPED, start + 1, cpi_count[k]);
      end
      return;
    end

    // An earlier window drops the CPI at once and ends its framing, unless
    // a tbi_cpi has ended the CPI first. Either way the CPI ends early and
    // CPI_EARLY rises once. Only the 16th strobe can see a tbi_cpi before
    // its drop, since the next strobe comes 2,048 or more cycles later.
    if (drop_model[p]) begin
      next_cpi = p % 16 == 15 && k + 1 < cpis && !pulse_lost[p + 1] ? strobe_at[p + 1] : -1;
      if (next_cpi < 0 || next_cpi > start + DECIDE_SLACK) begin
        framing_cut[k] = 1'b1;
        add_event(CPI_DROPPED, start + 1, cpi_count[k]);
        add_event(CPI_EARLY, start + 1, 0);
      end else if (next_cpi >= start - DECIDE_SLACK) begin
        add_event(CPI_DROPPED, start + 1 > next_cpi + 3 ? start + 1 : next_cpi + 3, cpi_count[k]);
        add_event(CPI_EARLY, start + 1 > next_cpi + 3 ? start + 1 : next_cpi + 3, 0);
        add_event(CPI_EARLY, start + 1 < next_cpi + 3 ? start + 1 : next_cpi + 3, 0, 1'b1);
        $display("[%0d] tbi_cpi of CPI %0d comes %0d cycles after the drop of pulse %0d, either may come first",
                 cycle, k + 1, next_cpi - start, p);
      end
      if (next_cpi < 0 || next_cpi >= start - DECIDE_SLACK) begin
        outcome[k] = DROPPED;
        drop_at[k] = start;
        drop_window[k] = p;
        return;
      end
    end

    if (p % 16 == 15) begin
      outcome[k] = INCOMPLETE;
      if (k + 1 < cpis && !pulse_lost[p + 1])
        early_event(k);
    end
  endfunction

  // Poll STATUS after each strobe to learn whether the pulse was framed.
  // After revision 4 has ended the framing of a CPI, its later strobes are
  // not framed and must set no flag.
  task automatic poll_pulse(input int p);
    logic [31:0] value;
    longint requested;
    int k = p / 16;
    int rule = 0;

    if (pulse_lost[p]) begin
      modelled[p] = 1'b1;
      return;
    end
    if (omitted[p]) begin
      framed[p] = 0;
      model_pulse(p);
      return;
    end
    if (reserved[k])
      rule = 3;
    else if (framing_cut[k] && p > drop_window[k]) begin
      if (strobe_at[p] > drop_at[k] + DECIDE_SLACK)
        rule = 1;
      else if (strobe_at[p] >= drop_at[k] - DECIDE_SLACK)
        rule = 2;
    end

    status_check($sformatf("poll of pulse %0d", p), 1'b1, value, requested);
    if (value[7:0] != 0)
      $display("[%0d] poll of pulse %0d: STATUS reads %03h", cycle, p, value[11:0]);
    if (p + 1 < pulses && requested >= strobe_at[p + 1])
      fail($sformatf("bench: poll of pulse %0d raised after the next strobe", p));
    if (rule == 1) begin
      framed[p] = 0;
      unframed_by_rule[p] = 1'b1;
      if (value[OVERRUN])
        fail($sformatf("poll of pulse %0d: STATUS reads %03h, OVERRUN is set after CPI %0d was dropped",
                       p, value, k));
    end else if (rule == 3) begin
      framed[p] = 0;
      if (value[OVERRUN])
        fail($sformatf("poll of pulse %0d: STATUS reads %03h, OVERRUN is set in CPI %0d, whose tbi_wave is reserved",
                       p, value, k));
    end else if (rule == 2) begin
`ifdef NETLIST
      fail($sformatf("bench: strobe of pulse %0d is %0d cycles from the drop of CPI %0d, which a netlist cannot tell",
                     p, strobe_at[p] - drop_at[k], k));
      framed[p] = value[OVERRUN] ? 0 : 1;
`else
      framed[p] = frame_seen[p];
      unframed_by_rule[p] = !frame_seen[p] && !value[OVERRUN];
      $display("[%0d] strobe of pulse %0d comes %0d cycles after the drop of CPI %0d, the sequencer %sframed it",
               cycle, p, strobe_at[p] - drop_at[k], k, frame_seen[p] ? "" : "not ");
`endif
    end else begin
      framed[p] = value[OVERRUN] ? 0 : 1;
    end
    overran[p] = value[OVERRUN];
`ifndef NETLIST
    if (frame_seen[p] != framed[p])
      fail($sformatf("pulse %0d: %s %sframed, the sequencer %sframed it", p,
                     rule == 1 ? "the rule says" : "STATUS says", framed[p] ? "" : "not ", frame_seen[p] ? "" : "not "));
`endif
    if (unframed_by_rule[p])
      $display("[%0d] pulse %0d not framed: CPI %0d is dropped", cycle, p, k);
    else if (rule == 3)
      $display("[%0d] pulse %0d not framed: CPI %0d has tbi_wave 3", cycle, p, k);
    else if (!framed[p])
      $display("[%0d] pulse %0d not framed: OVERRUN", cycle, p);
    model_pulse(p);
    if (p % 16 == 0 && reset_kind == "")
      state_check(k);
  endtask

  // A CPI's 16th window that completes while the CPI is still framed turns
  // the corner-turn half over. A CPI that a drop or a tbi_cpi ended early,
  // or one with a reserved wave, refills the same half.
  function automatic bit half_turned(input int k);
    return complete(k) && !framing_cut[k] && !reserved[k];
  endfunction

  // Read CPI_STATE after the poll of a CPI's first pulse. A CPI that was
  // taken shows its count, bit 13 and one framed window or none after an
  // OVERRUN. A reserved tbi_cpi takes no CPI, so COUNT stays and bit 13 is
  // clear.
  task automatic state_check(input int k);
    logic [31:0] value;
    longint requested;
    longint acknowledged;
    int waited;
    logic [3:0] count = reserved[k] ? 4'(cpi_count[k - 1]) : 4'(cpi_count[k]);
    bit half = 1'b0;
    int windows = framed[16 * k] == 1 ? 1 : 0;

    for (int j = 0; j < k; j++)
      half ^= half_turned(j);
    @(negedge reg_clk);
    transfer(1'b0, ADDR_CPI_STATE, 32'd0, value, requested, acknowledged, waited);
    state_reads++;
    $display("[%0d] CPI %0d: CPI_STATE reads %04h %0d cycles after its tbi_cpi", cycle, k, value[15:0],
             requested - strobe_at[16 * k]);
    if (value[3:0] != count)
      fail($sformatf("CPI %0d: CPI_STATE reads %04h, COUNT %0d, expected %0d", k, value[15:0], value[3:0], count));
    if (value[13] != !reserved[k])
      fail($sformatf("CPI %0d: CPI_STATE reads %04h, bit 13 (a CPI is being framed) %0d, expected %0d",
                     k, value[15:0], value[13], !reserved[k]));
    if (value[12] != half)
      fail($sformatf("CPI %0d: CPI_STATE reads %04h, bit 12 (half being filled) %0d, expected %0d",
                     k, value[15:0], value[12], half));
    if (!reserved[k] && int'(value[8:4]) != windows)
      fail($sformatf("CPI %0d: CPI_STATE reads %04h, %0d windows framed, expected %0d",
                     k, value[15:0], value[8:4], windows));
  endtask

  // write the window, the threshold and APPLY for CPI k
  task automatic write_parameters(input int k);
    int set = case_set(cpi_case[k]);
    logic [15:0] coefficient;
    logic [11:0] threshold;

    for (int i = 0; i < 16; i++) begin
      coefficient = set < 0 ? WINDOW_RESET : case_window[16 * set + i][15:0];
      reg_write(ADDR_WINDOW + 10'(i), {16'd0, coefficient});
    end
    threshold = set < 0 ? THRESHOLD_RESET : case_cpi[set][15:4];
    reg_write(ADDR_THRESHOLD, {20'd0, threshold});
    reg_write(ADDR_CONTROL, 32'd1);
    params_done[k] = 1'b1;
    if (plan_on && cycle >= strobe_at[16 * k])
      fail($sformatf("bench: parameters of CPI %0d written after its tbi_cpi", k));
  endtask

  // read STATUS once the rule has decided the CPI
  task automatic check_cpi(input int k);
    logic [31:0] value;
    longint requested;

    status_check($sformatf("CPI %0d", k), 1'b0, value, requested);
    status_at_check[k] = value;
    checked[k] = 1'b1;
    $display("[%0d] CPI %0d: STATUS reads %03h %0d cycles after its last sample, outcome %s",
             cycle, k, value, requested - reference(k), outcome_name(outcome[k]));
  endtask

  function automatic longint check_time(input int k);
    longint at = reference(k) + 100;
    int p = 16 * k + 15;
    if (framed[p] == 1 && start_model[p] + 64 > at)
      at = start_model[p] + 64;
    return at;
  endfunction

  // cut everything in flight at a compute reset
  function automatic void cut_at_reset(input longint fall);
    int next_cpi = -1;

    for (int k = 0; k < cpis; k++) begin
      if (strobe_at[16 * k] > fall)
        ;
      else if (outcome[k] == PENDING || outcome[k] == REPORTED && last_slot(k) >= fall
               || outcome[k] == DROPPED && drop_at[k] + 1 >= fall) begin
        outcome[k] = LOST;
        lost_at[k] = fall;
      end
      if (next_cpi < 0 && strobe_at[16 * k] > fall)
        next_cpi = k;
    end
    for (int p = 0; p < pulses; p++)
      if (strobe_at[p] >= fall - 4 && (next_cpi < 0 || p < 16 * next_cpi))
        pulse_lost[p] = 1'b1;
    flag_events.delete();
    unit0_queue.delete();
    turn_queue.delete();
    if (next_cpi >= 0) begin
      count_base = next_cpi;
      for (int k = next_cpi; k < cpis; k++) begin
        cpi_count[k] = (k - count_base) % 16;
        params_done[k] = 1'b0;
        for (longint key = 2048 * longint'(k); key < 2048 * longint'(k + 1); key++)
          if (expected.exists(key))
            expected.delete(key);
        expect_reports(k);
      end
    end
  endfunction

  // Pulse the compute reset alone and read STATUS in the first reg_clk
  // cycle after it ends. Everything of the compute domain must read its
  // reset value, CPI_DROPPED and DROPPED_CPI included.
  task automatic compute_reset();
    logic [31:0] value;
    longint requested;
    longint acknowledged;
    int waited;
    int k;

    #($urandom_range(0, 8000) * 0.001);
    rst_n = 1'b0;
    reset_fall = cycle;
    $display("[%0d] compute reset asserted, %s", cycle, after_reference(cycle));
    cut_at_reset(cycle);
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge reg_clk);
    #1.0;
    rst_n = 1'b1;
    reset_rise = cycle;
    for (int b = 0; b < 8; b++) begin
      clear_start[b] = reset_fall;
      clear_end[b] = reset_rise + 4;
    end
    unit0_free = reset_rise;
    transfer(1'b0, ADDR_STATUS, 32'd0, value, requested, acknowledged, waited);
    $display("[%0d] compute reset released at %0d, STATUS reads %03h, acknowledged %0d reg_clk cycles after the release",
             cycle, reset_rise, value, waited);
    if (waited > 10)
      fail($sformatf("STATUS read raised at the compute reset's release acknowledged after %0d reg_clk cycles", waited));
    if (value[11:0] != 0)
      fail($sformatf("STATUS reads %03h in the first access after the compute reset, expected 000", value[11:0]));
    check_status(value, requested, acknowledged, "first access after the compute reset");
    keep_mask = '0;

    // the reset returned the window and threshold to their reset values
    for (k = 0; k < cpis; k++)
      if (!params_done[k] && strobe_at[16 * k] > cycle)
        params_at[k] = cycle;
  endtask

  // Pulse the register-port reset alone while a STATUS read waits, and read
  // STATUS again in the first reg_clk cycle after it ends. The flags live in
  // the compute domain and must stay.
  task automatic port_reset();
    logic [31:0] value;
    longint requested;
    longint acknowledged;
    int waited;

    @(negedge reg_clk);
    reg_we <= 1'b0;
    reg_addr <= ADDR_STATUS;
    reg_req <= 1'b1;
    repeat (2) @(posedge reg_clk);
    #7.0;
    reg_rst_n = 1'b0;
    reg_req <= 1'b0;
    $display("[%0d] register-port reset asserted with a STATUS read waiting, %s", cycle, after_reference(cycle));
    repeat (2) @(posedge reg_clk);
    #1.5;
    reg_rst_n = 1'b1;
    transfer(1'b0, ADDR_STATUS, 32'd0, value, requested, acknowledged, waited);
    $display("[%0d] register-port reset released, STATUS reads %03h, acknowledged %0d reg_clk cycles after the release",
             cycle, value, waited);
    if (waited > 9)
      fail($sformatf("STATUS read raised at the register-port reset's release acknowledged after %0d reg_clk cycles", waited));
    check_status(value, requested, acknowledged, "first access after the register-port reset");
    keep_mask = '0;
    clear_flags(value, 1'b0);
  endtask

  function automatic longint reset_time();
    int p = 16 * reset_cpi + 15;
    if (reset_point == "before")
      return reference(reset_cpi) + 60;
    if (reset_point == "drop")
      return start_model[late_pulse] + reset_offset;
    if (framed[p] == 1 && start_model[p] > reference(reset_cpi))
      return start_model[p] + 300;
    return reference(reset_cpi) + 600;
  endfunction

  function automatic longint end_time();
    longint at = last_sample[pulses - 1] + 1000;
    for (int k = 0; k < cpis; k++)
      if (outcome[k] == REPORTED && last_slot(k) + 64 > at)
        at = last_slot(k) + 64;
    return at;
  endfunction

  // Run the host's work in time order: a poll after every strobe, the
  // parameters of each CPI after the tbi_cpi of the one before, a STATUS
  // check once each CPI is decided, and the reset of a reset run.
  task automatic run_host();
    int next_poll = 0;
    bit reset_pending = reset_kind != "";
    longint when;
    int action;
    int index;

    forever begin
      when = -1;
      action = 0;
      index = -1;
      if (next_poll < pulses) begin
        when = poll_at[next_poll];
        action = 1;
        index = next_poll;
      end
      for (int k = 1; k < cpis; k++)
        if (!params_done[k] && (when < 0 || params_at[k] < when)) begin
          when = params_at[k];
          action = 2;
          index = k;
        end
      for (int k = 0; k < cpis; k++)
        if (!checked[k] && modelled[16 * k + 15] && outcome[k] != LOST && (when < 0 || check_time(k) < when)) begin
          when = check_time(k);
          action = 3;
          index = k;
        end
      if (reset_pending && modelled[reset_point == "drop" ? late_pulse : 16 * reset_cpi + 15]
          && (when < 0 || reset_time() <= when)) begin
        when = reset_time();
        action = 4;
      end
      if (read_time >= 0 && !read_done && (when < 0 || read_time < when)) begin
        when = read_time;
        action = 5;
      end
      if (action == 0)
        break;

      wait_cycle(when);
      case (action)
        1: begin
          poll_pulse(index);
          next_poll++;
        end
        2: write_parameters(index);
        3: check_cpi(index);
        5: begin
          logic [31:0] value;
          longint requested;
          read_done = 1'b1;
          status_check("extra read", 1'b0, value, requested);
          $display("[%0d] STATUS reads %03h, requested %s", cycle, value, after_reference(requested));
        end
        default: begin
          reset_pending = 1'b0;
          if (cycle > when + 8)
            fail($sformatf("bench: reset placed %0d cycles after its time", cycle - when));
          if (reset_kind == "compute")
            compute_reset();
          else
            port_reset();
        end
      endcase
    end
  endtask

  // Hold the outcomes and the overruns to the run's plan, with one letter
  // for each CPI (k kept, d dropped, i incomplete, l lost to a reset) and
  // the pulses that must overrun, or none.
  function automatic void check_plan();
    string letters = "kdilr";
    int outcomes [5] = '{REPORTED, DROPPED, INCOMPLETE, LOST, NOT_FRAMED};
    bit planned [MAX_PULSES] = '{default: 1'b0};
    int start = 0;
    int value;

    for (int k = 0; k < cpis && outcome_plan.len() == cpis; k++) begin
      value = -1;
      for (int j = 0; j < 5; j++)
        if (outcome_plan.getc(k) == letters.getc(j))
          value = outcomes[j];
      if (value < 0)
        fail($sformatf("bench: +outcomes=%s, letter %0d is none of k, d, i, l and r", outcome_plan, k));
      else if (outcome[k] != value)
        fail($sformatf("CPI %0d is %s, the run is placed for %s", k, outcome_name(outcome[k]), outcome_name(value)));
    end

    if (overrun_plan == "")
      return;
    if (overrun_plan != "none")
      for (int i = 0; i <= overrun_plan.len(); i++) begin
        if (i < overrun_plan.len() && overrun_plan.getc(i) != ",")
          continue;
        value = overrun_plan.substr(start, i - 1).atoi();
        start = i + 1;
        if (value >= 0 && value < pulses)
          planned[value] = 1'b1;
      end
    for (int p = 0; p < pulses; p++)
      if (!pulse_lost[p] && overran[p] != planned[p])
        fail($sformatf("pulse %0d %s, the run is placed for %s", p, overran[p] ? "overran" : "did not overrun",
                       planned[p] ? "an overrun" : "none"));
  endfunction

  function automatic void summarize();
    int mismatches = 0;
    int tally [6] = '{default: 0};
    int kept_late = 0;
    longint most_kept = -1;
    longint least_dropped = -1;
    longint late;
    int discards = 0;
    int p;
    string seen_text;

    // missing reports
    foreach (expected[key]) begin
      int k = int'(key / 2048);
      longint slot = reference(k) + REPORT_OFFSET + 129 * int'(expected[key][27:24]) + int'(expected[key][23:17]);
      if (seen.exists(key))
        continue;
      if (outcome[k] == REPORTED || (outcome[k] == LOST && slot < lost_at[k] - 1)) begin
        missing[k]++;
        fail($sformatf("report %s of CPI %0d missing", report_text(expected[key]), k));
      end
    end

    foreach (discarded[q])
      discards += discarded[q];
    for (int k = 0; k < cpis; k++) begin
      p = 16 * k + 15;
      late = lateness(p);
      tally[outcome[k]]++;
      if (outcome[k] == REPORTED && late > 0)
        kept_late++;
      if (outcome[k] == REPORTED && late > most_kept)
        most_kept = late;
      if (outcome[k] == DROPPED && (least_dropped < 0 || lateness(drop_window[k]) < least_dropped))
        least_dropped = lateness(drop_window[k]);
      seen_text = "";
`ifndef NETLIST
      seen_text = $sformatf(", corner turn of the last window ends at %0d, Doppler pass at %0d",
                            turn_end_seen[p] < 0 ? -1 : turn_end_seen[p] - reference(k),
                            doppler_seen[k] < 0 ? -1 : doppler_seen[k] - reference(k));
`endif
      $display("late_window: CPI %0d: case CPI %0d, count %0d, %0s%0s, last window %0s%0s",
               k, cpi_case[k], cpi_count[k], outcome_name(outcome[k]),
               drop_window[k] >= 0 && drop_window[k] != p
                 ? $sformatf(" at pulse %0d, %0d cycles late", drop_window[k], lateness(drop_window[k])) : "",
               discarded[p] ? "discarded" : framed[p] == 1 ? $sformatf("%0d cycles late", late) : "not framed",
               seen_text);
      $display("late_window: CPI %0d reports: %0d expected, %0d matched, %0d wrong, %0d missing, %0d not expected, %0d out of slot; STATUS %03h at check",
               k, outcome[k] == REPORTED ? expected_count[k] : 0, matched[k], wrong[k], missing[k],
               extra[k], misplaced[k], status_at_check[k]);
      mismatches += wrong[k] + missing[k] + extra[k] + misplaced[k];

      // a CPI inside the operating condition must be normal
      if (inside_condition(k) && outcome[k] != REPORTED && outcome[k] != LOST)
        fail($sformatf("CPI %0d is inside the operating condition but %s", k, outcome_name(outcome[k])));
      if (outcome[k] == PENDING)
        fail($sformatf("bench: CPI %0d was never decided", k));
      if (outcome[k] != LOST && outcome[k] != PENDING && !checked[k])
        fail($sformatf("bench: STATUS was not checked after CPI %0d", k));

`ifndef NETLIST
      // the RTL's own timeline against the rule
      for (int q = 16 * k; q <= p; q++) begin
        if (pulse_lost[q] || framed[q] != 1)
          continue;
        if (discarded[q] && start_seen[q] >= 0)
          fail($sformatf("pulse %0d: the window of CPI %0d is discarded, but it started %0d cycles late",
                         q, k, start_seen[q] - last_sample[q] - FORWARD_START));
        else if (drop_model[q] && start_seen[q] >= 0)
          fail($sformatf("pulse %0d: the rule drops the window of CPI %0d, but it started %0d cycles late",
                         q, k, start_seen[q] - last_sample[q] - FORWARD_START));
        else if (!drop_model[q] && !discarded[q] && start_seen[q] != start_model[q] && outcome[k] != LOST)
          fail($sformatf("pulse %0d: forward transform started at %0d after its last sample, the rule gives %0d",
                         q, start_seen[q] < 0 ? -1 : start_seen[q] - last_sample[q], start_model[q] - last_sample[q]));

        // wait in unit 1
        if (outcome[k] == LOST || drop_model[q] || discarded[q] || start_seen[q] < 0 || turn_end_seen[q] < 0)
          continue;
        if (turn_end_seen[q] - start_seen[q] - TURN_LATENCY > most_unit1_wait)
          most_unit1_wait = turn_end_seen[q] - start_seen[q] - TURN_LATENCY;
        if (outcome[k] == REPORTED && q % 16 >= FIRST_UNWAITED && turn_end_seen[q] != start_seen[q] + TURN_LATENCY)
          fail($sformatf("pulse %0d: window %0d of kept CPI %0d waited %0d cycles in unit 1",
                         q, q % 16 + 1, k, turn_end_seen[q] - start_seen[q] - TURN_LATENCY));
      end
      if (outcome[k] == REPORTED) begin
        if (doppler_seen[k] - reference(k) != DOPPLER_START)
          fail($sformatf("CPI %0d: Doppler pass started %0d cycles after the last sample, not %0d",
                         k, doppler_seen[k] < 0 ? -1 : doppler_seen[k] - reference(k), DOPPLER_START));
        if (turn_end_seen[p] < 0 || turn_end_seen[p] - reference(k) != CORNER_TURN_END + (late > 0 ? late : 0))
          fail($sformatf("CPI %0d: corner turn of the last window ended %0d cycles after the last sample, not %0d",
                         k, turn_end_seen[p] < 0 ? -1 : turn_end_seen[p] - reference(k),
                         CORNER_TURN_END + (late > 0 ? late : 0)));
        if (turn_end_seen[p] < 0 || doppler_seen[k] < 0 || turn_end_seen[p] >= doppler_seen[k])
          fail($sformatf("CPI %0d: corner turn of the last window ended at %0d, not before the Doppler pass at %0d",
                         k, turn_end_seen[p] < 0 ? -1 : turn_end_seen[p] - reference(k),
                         doppler_seen[k] < 0 ? -1 : doppler_seen[k] - reference(k)));
      end else if (doppler_seen[k] >= 0) begin
        fail($sformatf("CPI %0d is %s, but its Doppler pass started %0d cycles after the last sample",
                       k, outcome_name(outcome[k]), doppler_seen[k] - reference(k)));
      end
`endif
    end
    mismatches += stray_reports;

    late = lateness(late_pulse);
    if (expect_late >= 0 && late != expect_late)
      fail($sformatf("bench: pulse %0d started %0d cycles late, the run is placed for %0d", late_pulse, late, expect_late));
    check_plan();
    if (at_last_planned >= 0 && strobes_at_last != at_last_planned)
      fail($sformatf("bench: %0d strobes came in the cycle of a last sample, the run is placed for %0d",
                     strobes_at_last, at_last_planned));

    // The sequencer's cycle is not seen at the ports, so a netlist cannot
    // hold a run to it, and revision 2 has no drop.
    if (same_cycle) begin
`ifdef NETLIST
      fail("bench: +same_cycle needs the RTL, a netlist cannot show the sequencer's cycle");
`elsif NO_DROP
      fail("bench: +same_cycle needs a revision with a drop rule");
`else
      if (cpi_at_drop_seen == 0)
        fail("bench: no tbi_cpi reached the sequencer in the cycle of a drop, the run is placed for one");
`endif
    end
    if (ident_read !== ident_expected)
      fail($sformatf("IDENT reads %08h, expected %08h", ident_read, ident_expected));

    $display("late_window: collisions %0d in %0d cycles, by bank C0 %0d, C1 %0d, C2 %0d, C3 %0d%0s",
             collisions, collision_cycles, bank_collisions[0], bank_collisions[1], bank_collisions[2],
             bank_collisions[3], first_collision < 0 ? "" : $sformatf(", first %s", after_reference(first_collision)));
    $display("late_window: result run=%0s ident=%08h cpis=%0d kept=%0d kept_late=%0d dropped=%0d incomplete=%0d lost=%0d most_kept_late=%0d least_dropped_late=%0d pulse=%0d gap=%0d late=%0d discarded=%0d unit1_wait=%0d collisions=%0d report_mismatches=%0d status_reads=%0d expected_drops=%0d state_reads=%0d at_last=%0d",
             run_name, ident_read, cpis, tally[REPORTED], kept_late, tally[DROPPED], tally[INCOMPLETE], tally[LOST],
             most_kept, least_dropped, late_pulse, gap_plan[late_pulse], late, discards, most_unit1_wait, collisions,
             mismatches, status_reads, tally[DROPPED], state_reads, strobes_at_last);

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
    if (trace_handle != 0)
      $fclose(trace_handle);
    if (reasons == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s", reasons);
    $finish;
  endfunction

  initial begin : main
    string gaps = "";
    string leads = "";
    logic [31:0] value;
    bit uses_b = 1'b0;
    int legacy_gap = -1;
    int taken = 0;

    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cpis=%d", cpis));
    void'($value$plusargs("gap=%d", legacy_gap));
    void'($value$plusargs("gaps=%s", gaps));
    void'($value$plusargs("leads=%s", leads));
    void'($value$plusargs("late_pulse=%d", late_pulse));
    void'($value$plusargs("expect_late=%d", expect_late));
    stress = $test$plusargs("stress");
    early_drops = $test$plusargs("early_drops");
    same_cycle = $test$plusargs("same_cycle");
    void'($value$plusargs("revision=%d", revision));
    void'($value$plusargs("outcomes=%s", outcome_plan));
    void'($value$plusargs("overruns=%s", overrun_plan));
    void'($value$plusargs("read_at=%s", read_at));
    void'($value$plusargs("omit=%s", omit_plan));
    void'($value$plusargs("reserved=%s", reserved_plan));
    void'($value$plusargs("extra=%s", extra_plan));
    void'($value$plusargs("at_last=%d", at_last_planned));
    void'($value$plusargs("reset_offset=%d", reset_offset));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("short_most=%d", short_most));
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("reset_cpi=%d", reset_cpi));
    void'($value$plusargs("reset_point=%s", reset_point));
    void'($value$plusargs("ident=%h", ident_expected));
    void'($value$plusargs("report_file=%s", report_file));
    void'($value$plusargs("trace_file=%s", trace_file));

    // the plan
    if (cpis < 1 || cpis > MAX_CPIS) begin
      fail($sformatf("bench: %0d CPIs, 1 to %0d can be played", cpis, MAX_CPIS));
      cpis = cpis < 1 ? 1 : MAX_CPIS;
    end
    pulses = 16 * cpis;
    for (int p = 0; p < MAX_PULSES; p++) begin
      gap_plan[p] = PULSE_INTERVAL;
      lead_plan[p] = STROBE_LEAD;
      framed[p] = -1;
      start_model[p] = -1;
      start_seen[p] = -1;
      turn_end_seen[p] = -1;
    end
    if (stress)
      draw_plan();
    if (legacy_gap >= 0)
      parse_plan($sformatf("15:%0d", legacy_gap), 1'b0);
    if (gaps != "")
      parse_plan(gaps, 1'b0);
    if (leads != "")
      parse_plan(leads, 1'b1);
    if (omit_plan != "")
      parse_marks(omit_plan, 1'b0);
    if (reserved_plan != "")
      parse_marks(reserved_plan, 1'b1);
    if ((omit_plan != "" || reserved_plan != "") && (stress || reset_kind != ""))
      fail("bench: +omit and +reserved are not made with +stress or a reset");
    if (late_pulse < 0 || late_pulse >= pulses)
      fail($sformatf("bench: late_pulse %0d is not played", late_pulse));
    if (reset_kind != "" && (reset_kind != "compute" && reset_kind != "port" || reset_cpi < 0 || reset_cpi >= cpis
                             || reset_point != "before" && reset_point != "after" && reset_point != "drop"))
      fail("bench: a reset needs +reset=compute or port, +reset_cpi of a played CPI and +reset_point=before, after or drop");
    if (revision < 3 || revision > 4)
      fail($sformatf("bench: +revision=%0d, the rule of revision 3 or 4 can be modelled", revision));
    if (outcome_plan != "" && outcome_plan.len() != cpis)
      fail($sformatf("bench: +outcomes=%s does not give one letter for each of the %0d CPIs", outcome_plan, cpis));
    if (reset_kind == "port" && reset_point == "before")
      fail("bench: the register-port reset is placed after the drop only");
    if (reset_kind != "")
      keep_mask = 8'h80;

    if (report_file != "") begin
      report_handle = $fopen(report_file, "w");
      if (report_handle == 0)
        fail($sformatf("cannot write %s", report_file));
    end
    if (trace_file != "") begin
      trace_handle = $fopen(trace_file, "w");
      if (trace_handle == 0)
        fail($sformatf("cannot write %s", trace_file));
    end
    load_case();
    if (errors > 0)
      finish_run();

    // CPIs play the case's CPIs in turn, and a reserved tbi_cpi takes no count
    for (int k = 0; k < cpis; k++) begin
      cpi_case[k] = k % case_cpis;
      cpi_count[k] = taken % 16;
      if (!reserved[k])
        taken++;
      outcome[k] = PENDING;
      doppler_seen[k] = -1;
      checked[k] = 1'b0;
      status_at_check[k] = '0;
      uses_b |= case_wave(cpi_case[k]) != 2'd0;
      expect_reports(k);
    end
    $display("late_window: run %0s, case %s with %0d CPIs, %0d CPIs played%0s", run_name, case_name, case_cpis,
             cpis, stress ? $sformatf(", stress seed %0d", seed) : "");
    for (int p = 1; p < pulses; p++) begin
      if (gap_plan[p] != PULSE_INTERVAL)
        $display("late_window: pulse %0d (CPI %0d window %0d) completes %0d cycles after the one before",
                 p, p / 16, p % 16, gap_plan[p]);
      if (lead_plan[p] != STROBE_LEAD)
        $display("late_window: pulse %0d (CPI %0d window %0d) has its strobe %0d cycles before its first sample",
                 p, p / 16, p % 16, lead_plan[p]);
    end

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
    for (int b = 0; b < 8; b++) begin
      clear_start[b] = cycle;
      clear_end[b] = cycle;
    end
    grid_origin = cycle + 8;
    stream_on = 1'b1;
    monitor_on = 1'b1;
    $display("[%0d] resets released, sample stream on", cycle);

    // identify the block, then load the replicas and CPI 0's parameters
    reg_read(ADDR_IDENT, ident_read);
    $display("[%0d] IDENT reads %08h", cycle, ident_read);
    for (int k = 0; k < 256; k++)
      reg_write(10'(k), case_replica[k][31:0]);
    if (uses_b)
      for (int k = 0; k < 256; k++)
        reg_write(ADDR_REPLICA_B + 10'(k), case_replica[256 + k][31:0]);
    $display("[%0d] replica %s loaded", cycle, uses_b ? "A and B" : "A");
    write_parameters(0);
    reg_read(ADDR_STATUS, value);
    if (value != 0)
      fail($sformatf("STATUS reads %08h before the first CPI", value));

    // place the pulses
    @(posedge clk);
    place_pulses(cycle + 64);
    for (int k = 1; k < cpis; k++) begin
      params_done[k] = 1'b0;
      params_at[k] = strobe_at[16 * (k - 1)] + 16;
      if (reserved[k])
        add_event(WAVE_RESERVED, strobe_at[16 * k] + 3, 0);
    end
    if (extra_plan != "")
      place_extras(extra_plan);
    plan_on = 1'b1;
    $display("[%0d] pulses placed, first strobe at %0d, last pulse ends at %0d", cycle, strobe_at[0],
             last_sample[pulses - 1]);

    // one more STATUS read at a planned cycle, as PULSE:OFFSET
    if (read_at != "") begin
      int colon = -1;
      int read_pulse;
      for (int i = 0; i < read_at.len(); i++)
        if (read_at.getc(i) == ":")
          colon = i;
      read_pulse = colon > 0 ? read_at.substr(0, colon - 1).atoi() : -1;
      if (read_pulse < 0 || read_pulse >= pulses || colon == read_at.len() - 1)
        fail($sformatf("bench: cannot read +read_at=%s", read_at));
      else
        read_time = last_sample[read_pulse] + read_at.substr(colon + 1, read_at.len() - 1).atoi();
    end

    run_host();
    wait_cycle(end_time());

    // nothing may be left but DROPPED_CPI
    begin
      logic [31:0] last;
      longint requested;
      status_check("end of run", 1'b1, last, requested);
      $display("[%0d] STATUS reads %03h at the end", cycle, last);
    end
    finish_run();
  end

endmodule
