// Test case files

localparam int MAX_CASE_CPIS = 8;
localparam int MAX_CASE_PULSES = MAX_CASE_CPIS * 32;
localparam int MAX_CASE_REPORTS = MAX_CASE_CPIS * 2048;

// Bit 24, 32 or 16 of each word marks an entry that no file line filled.
logic [24:0] case_replica [512];
logic [32:0] case_cpi [MAX_CASE_CPIS];
logic [16:0] case_window [MAX_CASE_CPIS * 16];
logic [32:0] case_sample [MAX_CASE_PULSES * 256];
logic [32:0] case_report [MAX_CASE_REPORTS];
logic [16:0] case_count [MAX_CASE_CPIS];
logic [16:0] case_meta [1];

localparam int MAX_RUN_CPIS = 32;

// CPIs of this run whose reports are checked
int     run_cpis = 0;
int     rc_case [MAX_RUN_CPIS];
bit     rc_expect [MAX_RUN_CPIS];
int     rc_bins [MAX_RUN_CPIS];
longint rc_last_sample [MAX_RUN_CPIS];
int     rc_next [MAX_RUN_CPIS];
int     rc_matched [MAX_RUN_CPIS];
bit     rc_closed [MAX_RUN_CPIS];
longint rc_last_delta [MAX_RUN_CPIS];
longint rc_cut [MAX_RUN_CPIS];

// CPI count that each run CPI must report, -1 for the case's own
int     rc_count [MAX_RUN_CPIS];
int     planned_count [MAX_RUN_CPIS] = '{default: -1};

int case_cpis = 0;
int case_pulse_first [MAX_CASE_CPIS];
int case_report_first [MAX_CASE_CPIS];

function automatic logic [1:0] cpi_wave(int c);
  return case_cpi[c][1:0];
endfunction

function automatic bit cpi_apply(int c);
  return case_cpi[c][2];
endfunction

function automatic logic [11:0] cpi_threshold(int c);
  return case_cpi[c][15:4];
endfunction

function automatic int cpi_pulses(int c);
  return int'(case_cpi[c][20:16]);
endfunction

function automatic int cpi_reports(int c);
  return int'(case_count[c][15:0]);
endfunction

function automatic bit replica_used(int which);
  for (int c = 0; c < case_cpis; c++) begin
    if (cpi_wave(c) == 2'd2 || int'(cpi_wave(c)) == which)
      return 1'b1;
  end
  return 1'b0;
endfunction

task automatic load_case(input string name);
  string folder;
  int pulses;
  int reports;

  folder = {"tests/cases/", name, "/"};

  // mark every entry unfilled
  foreach (case_replica[i]) case_replica[i] = 25'h100_0000;
  foreach (case_cpi[i]) case_cpi[i] = 33'h1_0000_0000;
  foreach (case_window[i]) case_window[i] = 17'h1_0000;
  foreach (case_sample[i]) case_sample[i] = 33'h1_0000_0000;
  foreach (case_report[i]) case_report[i] = 33'h1_0000_0000;
  foreach (case_count[i]) case_count[i] = 17'h1_0000;
  case_meta[0] = 17'h1_0000;

  $readmemh({folder, "meta.hex"}, case_meta);
  $readmemh({folder, "cpis.hex"}, case_cpi);
  $readmemh({folder, "counts.hex"}, case_count);
  $readmemh({folder, "replica.hex"}, case_replica);
  $readmemh({folder, "window.hex"}, case_window);
  $readmemh({folder, "samples.hex"}, case_sample);
  $readmemh({folder, "reports.hex"}, case_report);

  // check sizes against meta and cpis
  if (case_meta[0][16]) begin
    fail($sformatf("case %s: meta.hex missing or empty", name));
    return;
  end
  case_cpis = int'(case_meta[0][15:0]);
  if (case_cpis < 1 || case_cpis > MAX_CASE_CPIS) begin
    fail($sformatf("case %s: %0d CPIs, the bench takes 1 to %0d", name, case_cpis, MAX_CASE_CPIS));
    case_cpis = 0;
    return;
  end
  if (case_cpi[case_cpis - 1][32] || (case_cpis < MAX_CASE_CPIS && !case_cpi[case_cpis][32]))
    fail($sformatf("case %s: cpis.hex does not hold %0d lines", name, case_cpis));
  if (case_count[case_cpis - 1][16] || (case_cpis < MAX_CASE_CPIS && !case_count[case_cpis][16]))
    fail($sformatf("case %s: counts.hex does not hold %0d lines", name, case_cpis));
  if (case_replica[511][24])
    fail($sformatf("case %s: replica.hex holds fewer than 512 lines", name));

  pulses = 0;
  reports = 0;
  for (int c = 0; c < case_cpis; c++) begin
    case_pulse_first[c] = pulses;
    case_report_first[c] = reports;
    pulses += cpi_pulses(c);
    reports += cpi_reports(c);
    if (cpi_pulses(c) == 0)
      fail($sformatf("case %s: CPI %0d has no pulses", name, c));
    if (cpi_apply(c) && case_window[16 * c + 15][16])
      fail($sformatf("case %s: window.hex has no coefficients for CPI %0d", name, c));
  end
  if (pulses > MAX_CASE_PULSES || reports > MAX_CASE_REPORTS) begin
    fail($sformatf("case %s: %0d pulses and %0d reports exceed the bench's arrays", name, pulses, reports));
    case_cpis = 0;
    return;
  end
  if (case_sample[256 * pulses - 1][32] || (pulses < MAX_CASE_PULSES && !case_sample[256 * pulses][32]))
    fail($sformatf("case %s: samples.hex does not hold %0d lines", name, 256 * pulses));
  if ((reports > 0 && case_report[reports - 1][32]) || (reports < MAX_CASE_REPORTS && !case_report[reports][32]))
    fail($sformatf("case %s: reports.hex does not hold %0d lines", name, reports));

  $display("case %s: %0d CPIs, %0d pulses, %0d expected reports", name, case_cpis, pulses, reports);
  for (int c = 0; c < case_cpis; c++)
    $display("  CPI %0d: wave %0d, %0d pulses, apply %0d, threshold %0d, %0d reports",
             c, cpi_wave(c), cpi_pulses(c), cpi_apply(c), cpi_threshold(c), cpi_reports(c));
endtask
