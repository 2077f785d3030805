// Four-state reset check

`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime CLK_HALF = 4.255ns;
  localparam realtime REG_CLK_HALF = 20ns;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int PORT_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int ACK_TIMEOUT = 50;
  localparam int REPORT_LIMIT = 20;

  // Every input starts unknown. Data inputs stay unknown whenever their
  // strobe is low, and tbi_* only becomes known during the reset.
  logic        clk = 1'b0;
  logic        rst_n;
  logic        smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic        tbi_pulse;
  logic        tbi_cpi;
  logic [1:0]  tbi_wave;
  logic        tbo_pulse;
  logic        tbo_cpi;
  logic [1:0]  tbo_wave;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  bit check_timing_bus = 1'b0;
  bit check_outputs = 1'b0;
  int unknowns = 0;
  int errors = 0;

  kippen_pcd dut (.*);

  // run the two clocks out of phase
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #3ns;
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  // report an unknown output
  task automatic flag_unknown(input string name, input logic [31:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("xcheck: %t %s is unknown (%b)", $realtime, name, value);
    end
  endtask

  // sample the outputs in the middle of each clock phase
  task automatic check_now();
    if (check_timing_bus && $isunknown({tbo_pulse, tbo_cpi, tbo_wave})) begin
      flag_unknown("tbo_pulse, tbo_cpi, tbo_wave", {28'd0, tbo_pulse, tbo_cpi, tbo_wave});
    end
    if (!check_outputs) begin
      return;
    end
    if ($isunknown(rpt_valid)) begin
      flag_unknown("rpt_valid", rpt_valid);
    end
    if (rpt_valid === 1'b1 && $isunknown(rpt_data)) begin
      flag_unknown("rpt_data", rpt_data);
    end
    if ($isunknown(reg_ack)) begin
      flag_unknown("reg_ack", reg_ack);
    end
    if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
      flag_unknown("reg_rdata", reg_rdata);
    end
    if ($isunknown(scan_out)) begin
      flag_unknown("scan_out", scan_out);
    end
  endtask

  always @(negedge clk) begin
    check_now();
  end

  always @(negedge reg_clk) begin
    check_now();
  end

  // release the register-port fields while no request is up
  task automatic idle_register_port();
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  // run one four-phase access and return its read data
  task automatic register_access(input logic we, input logic [9:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    int cycles = 0;
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      $display("xcheck: access to %h not acknowledged in %0d reg_clk cycles", addr, ACK_TIMEOUT);
      errors++;
    end
    rdata = reg_rdata;
    idle_register_port();
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b0) begin
      $display("xcheck: acknowledge of %h never dropped", addr);
      errors++;
    end
  endtask

  // read a register and compare it
  task automatic expect_register(input string name, input logic [9:0] addr, input logic [31:0] want);
    logic [31:0] rdata;
    register_access(1'b0, addr, 32'd0, rdata);
    $display("xcheck: read %s = %h", name, rdata);
    if (rdata !== want) begin
      $display("xcheck: %s reads %h, expected %h", name, rdata, want);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] unused;

    $timeformat(-9, 2, " ns", 10);

    // Assert the resets ahead of the first clock edge. The compute reset
    // acts at the second clk edge after it falls, so the design's own
    // assertions wait for that edge, since they would see unknown enables
    // before it.
    $assertoff;
    #1ns;
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    smp_valid = 1'b0;
    idle_register_port();
    $display("xcheck: both resets asserted, data inputs unknown, clocks running");
    repeat (3) @(posedge clk);
    #1ns;
    $asserton;

    // drive the timing bus known, one edge before it is checked
    repeat (2) @(negedge clk);
    tbi_pulse = 1'b0;
    tbi_cpi = 1'b0;
    tbi_wave = 2'd0;
    @(posedge clk);
    @(negedge clk);
    check_timing_bus = 1'b1;
    $display("xcheck: tbi_* driven to 0, checking tbo_* from %t", $realtime);

    // release each reset away from its own clock edge
    fork
      begin
        repeat (PORT_RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    check_outputs = 1'b1;
    $display("xcheck: both resets released, checking every output from %t", $realtime);

    repeat (IDLE_CYCLES) @(negedge clk);
    $display("xcheck: %0d idle clk cycles done", IDLE_CYCLES);

    expect_register("IDENT", 10'h214, 32'h4B50_0005);
    expect_register("STATUS", 10'h212, 32'd0);
    expect_register("CPI_STATE", 10'h213, 32'd0);
    expect_register("WINDOW[0]", 10'h200, 32'h0000_7FFF);
    expect_register("THRESHOLD", 10'h210, 32'h0000_00C0);
    $display("xcheck: write REPLICA_A[3]");
    register_access(1'b1, 10'h003, 32'h0012_3456, unused);
    expect_register("REPLICA_A[3]", 10'h003, 32'h0012_3456);
    expect_register("STATUS after an idle replica write", 10'h212, 32'd0);
    expect_register("CPI_STATE after an idle replica write", 10'h213, 32'd0);

    repeat (100) @(negedge clk);

    if (unknowns == 0 && errors == 0) begin
      $display("xcheck: PASS");
    end else begin
      $error("xcheck: FAIL with %0d unknown output samples and %0d other errors", unknowns, errors);
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #200us;
    $error("xcheck: FAIL, time limit reached");
    $finish;
  end

endmodule
