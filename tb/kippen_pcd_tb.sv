// Kippen-PCD top-level testbench

module kippen_pcd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic        tbi_pulse = 1'b0;
  logic        tbi_cpi = 1'b0;
  logic [1:0]  tbi_wave = 2'd0;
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

  kippen_pcd dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .tbi_pulse (tbi_pulse),
    .tbi_cpi   (tbi_cpi),
    .tbi_wave  (tbi_wave),
    .tbo_pulse (tbo_pulse),
    .tbo_cpi   (tbo_cpi),
    .tbo_wave  (tbo_wave),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int    errors = 0;
  bit    finished = 1'b0;
  string test_name = "workload";
  string case_name = "";
  real   period_ns = 8.51;
  bit    reg_reset_done = 1'b0;

  `include "kippen_pcd_tb_case.svh"
  `include "kippen_pcd_tb_stimulus.svh"
  `include "kippen_pcd_tb_reports.svh"
  `include "kippen_pcd_tb_host.svh"
  `include "kippen_pcd_tb_runs.svh"

  // Collect errors and raise one $error at the end, because Verilator stops
  // at the first $error and the later messages help more than the first.
  function automatic void fail(input string message);
    errors++;
    $display("[%0d] ERROR: %s", cycle, message);
    if (errors == 20) begin
      $display("[%0d] too many errors, stopping", cycle);
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("[%0d] %s: %0d register accesses, slowest %0d reg_clk cycles, %0d reports",
             cycle, test_name, host_accesses, host_slowest, reports_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d errors", test_name, errors);
    end
    $finish(0);
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk at 40 ns, started at an unrelated phase
  initial begin
    #13.7;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // Pulse each reset twice at start, first at 1 ns, before any clock edge.
  // A two-state simulator starts the reset synchronizers at 0, so only the
  // second pulse gives a falling edge inside, which registers behind a closed
  // clock gate need.
  // The compute reset acts at the second clk edge that samples rst_n low,
  // and a four-state simulator sees unknown enables before it, so the
  // design's own assertions wait for that edge.
  initial begin
    $assertoff;
    #1.0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1.0;
    $asserton;
  end

  initial begin
    for (int pulse = 0; pulse < 2; pulse++) begin
      if (pulse == 0)
        #1.0;
      else
        #7.0;
      reg_rst_n = 1'b0;
      repeat (2) @(posedge reg_clk);
      reg_checks_on = 1'b1;
      repeat (2) @(posedge reg_clk);
      #7.0;
      reg_rst_n = 1'b1;
      repeat (3) @(posedge reg_clk);
    end
    reg_reset_done = 1'b1;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case_name = default_case(test_name);
    void'($value$plusargs("case=%s", case_name));
    $display("kippen_pcd_tb: test %s, case %s, clk %.3f ns, reg_clk 40 ns", test_name, case_name, period_ns);
    foreach (staged_window[p]) staged_window[p] = WINDOW_RESET;

    // compute reset at start
    for (int pulse = 0; pulse < 2; pulse++) begin
      if (pulse == 1) begin
        #(period_ns * 0.3);
        rst_n = 1'b0;
      end
      idle(3);
      checks_on = 1'b1;
      idle(9);
      #(period_ns * 0.4);
      rst_n = 1'b1;
      idle(4);
    end
    while (!reg_reset_done)
      step();
    idle(8);

    case (test_name)
      "workload", "chirp", "barker", "pair", "saturation", "cfar_edges":
        run_case_test(8, 1'b1);
      "jitter":
        run_case_test(9, 1'b0);
      "pri8000":
        run_case_test(8, 1'b1);
      "regs":
        run_regs();
      "resets":
        run_resets();
      "framing":
        run_framing();
      "port_reset":
        run_port_reset();
      "replica_busy":
        run_replica_busy();
      "late_kept":
        run_late_kept();
      "late_dropped":
        run_late_dropped();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
endmodule
