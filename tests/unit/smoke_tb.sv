// Whole-design smoke testbench

`timescale 1ns / 1ps

module smoke_tb #(
  parameter int PRI = 2400,
  parameter logic [1:0] WAVE = 2'd0
);

  import kp_pkg::*;

  localparam int SAMPLE_SPACING = 8;
  localparam int FIRST_SAMPLE_OFFSET = 8;
  localparam int WINDOW_SAMPLES = 256;
  localparam int THRESHOLD_VALUE = 8;
  localparam int TIME_LIMIT = 30000 + CPI_PULSES * PRI + T_CFAR + 4000;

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

  int cycle = 0;
  int errors = 0;
  int last_sample_cycle = -1;
  int window_end [CPI_PULSES];
  int fwd_starts [$];
  int doppler_starts [$];
  int cfar_starts [$];
  int unit0_start = -1;
  int unit1_start = -1;
  int unit0_hold = 0;
  int unit1_hold = 0;
  int report_count = 0;
  int last_report_cycle = -1;
  logic [3:0] tbi_previous;

  kippen_pcd dut (.*);

  // clocks: 117.5 MHz compute, 25 MHz register port
  // Both resets fall at 1 ns, before the first clock edge. A four-state
  // simulator then sees no clock on unknown state, and a two-state one needs
  // its state to start at ones (+verilator+rand+reset+1) to see the falling
  // edge behind the reset synchronizers.
  initial begin
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #1;
    forever begin
      #4.255 clk = ~clk;
    end
  end

  // The compute reset acts at the second clk edge after it falls, and the
  // state before that is the ones of the start, so the RTL's assertions
  // wait for it.
  initial begin
    $assertoff;
    #1;
    repeat (3) @(posedge clk);
    $asserton;
  end

  initial begin
    #2;
    forever begin
      #20 reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The testbench drives and samples on the falling edge, so a value seen
  // there with count c belongs to cycle c at the ports.
  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // access the register port
  task automatic reg_access(input logic write, input logic [9:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (!reg_ack && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    if (!reg_ack) begin
      $error("register access 0x%03h got no acknowledge", address);
      errors++;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  // watch the timing-bus stage
  always @(negedge clk) begin
    if (cycle > 2 && {tbo_pulse, tbo_cpi, tbo_wave} !== tbi_previous) begin
      $error("cycle %0d: timing bus out %b, expected %b", cycle, {tbo_pulse, tbo_cpi, tbo_wave}, tbi_previous);
      errors++;
    end
    tbi_previous = {tbi_pulse, tbi_cpi, tbi_wave};
  end

  // record unit starts and reports
  always @(negedge clk) begin
    if (dut.u_rtu0.start && !dut.u_rtu0.inverse && !dut.u_rtu0.multiply) begin
      fwd_starts.push_back(cycle);
      unit0_start = cycle;
    end
    if (dut.u_sequencer.rtu1_start) begin
      unit1_start = cycle;
    end
    if (dut.u_sequencer.unit0_release && cycle - unit0_start > unit0_hold) begin
      unit0_hold = cycle - unit0_start;
    end
    if (dut.u_sequencer.unit1_release && cycle - unit1_start > unit1_hold) begin
      unit1_hold = cycle - unit1_start;
    end
    if (dut.u_doppler.start) begin
      doppler_starts.push_back(cycle);
    end
    if (dut.u_cfar.start) begin
      cfar_starts.push_back(cycle);
    end
    if (rpt_valid) begin
      check_report(cycle, rpt_data);
    end
  end

  // check a report against its slot
  task automatic check_report(input int at, input logic [31:0] data);
    int bin;
    int gate;
    int expected;
    bin = int'(data[27:24]);
    gate = int'(data[23:17]);
    expected = last_sample_cycle + T_CFAR + CFAR_REPORT_DELAY + 129 * bin + gate;
    report_count++;
    last_report_cycle = at;
    if (last_sample_cycle < 0 || at != expected) begin
      $error("report bin %0d gate %0d at cycle %0d, expected %0d", bin, gate, at, expected);
      errors++;
    end
    if (data[31:28] != 4'd0 || data[16] != (WAVE == WAVE_PAIR) || (WAVE == WAVE_PAIR && bin > 7)) begin
      $error("report 0x%08h: CPI count, pair flag or bin wrong", data);
      errors++;
    end
  endtask

  // send one pulse of random samples
  task automatic send_pulse(input int pulse, input int start);
    wait_cycle(start);
    tbi_pulse = 1'b1;
    tbi_cpi = pulse == 0;
    tbi_wave = WAVE;
    @(negedge clk);
    tbi_pulse = 1'b0;
    tbi_cpi = 1'b0;
    for (int n = 0; n < WINDOW_SAMPLES; n++) begin
      wait_cycle(start + FIRST_SAMPLE_OFFSET + SAMPLE_SPACING * n);
      smp_valid = 1'b1;
      smp_i = 16'($urandom);
      smp_q = 16'($urandom);
      if (n == WINDOW_SAMPLES - 1) begin
        window_end[pulse] = cycle;
      end
      @(negedge clk);
      smp_valid = 1'b0;
    end
  endtask

  initial begin
    logic [31:0] value;
    int first_pulse;

    $display("smoke: reset");
    repeat (4) @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);

    $display("smoke: IDENT and replicas");
    reg_access(1'b0, 10'h214, 32'd0, value);
    if (value != 32'h4B50_0005) begin
      $error("IDENT reads 0x%08h", value);
      errors++;
    end
    // Flat replica spectra pass each window through, so the noise reaches
    // the CFAR and gives reports in many slots. B is turned by a quarter
    // cycle, so a swapped replica shows in the pair sums.
    for (int k = 0; k < 256; k++) begin
      reg_write(10'(k), 32'h7FF000);
      reg_write(10'(256 + k), 32'h0007FF);
    end
    reg_write(10'h210, THRESHOLD_VALUE);
    reg_write(10'h211, 32'd1);

    $display("smoke: one CPI of %0d pulses, wave %0d, PRI %0d, from cycle %0d", CPI_PULSES, WAVE, PRI, cycle);
    first_pulse = cycle + 16;
    fork
      for (int pulse = 0; pulse < CPI_PULSES; pulse++) begin
        send_pulse(pulse, first_pulse + PRI * pulse);
      end
      begin
        wait_cycle(first_pulse + PRI * 8 + 100);
        reg_access(1'b0, 10'h213, 32'd0, value);
        if (value != {16'd0, (WAVE == WAVE_A) ? 2'b01 : ((WAVE == WAVE_B) ? 2'b10 : 2'b11), 14'h2090}) begin
          $error("CPI_STATE reads 0x%08h in the ninth window", value);
          errors++;
        end
      end
    join
    last_sample_cycle = window_end[CPI_PULSES - 1];
    $display("smoke: last sample in cycle %0d", last_sample_cycle);

    // The last window's replica stays busy until its multiply ends.
    wait_cycle(last_sample_cycle + 1000);
    reg_access(1'b0, 10'h213, 32'd0, value);
    if (value != {16'd0, (WAVE == WAVE_A) ? 2'b01 : 2'b10, 14'h1100}) begin
      $error("CPI_STATE reads 0x%08h 1,000 cycles after the last sample", value);
      errors++;
    end

    wait_cycle(last_sample_cycle + T_CFAR + CFAR_REPORT_DELAY + 129 * 16 + 8);

    $display("smoke: checking the timeline");
    if (fwd_starts.size() != CPI_PULSES) begin
      $error("%0d forward transforms started, expected %0d", fwd_starts.size(), CPI_PULSES);
      errors++;
    end
    for (int pulse = 0; pulse < CPI_PULSES && pulse < fwd_starts.size(); pulse++) begin
      if (fwd_starts[pulse] - window_end[pulse] != T_FWD_START) begin
        $error("pulse %0d: forward transform started %0d cycles after its last sample", pulse, fwd_starts[pulse] - window_end[pulse]);
        errors++;
      end
    end
    if (doppler_starts.size() != 1 || doppler_starts[0] - last_sample_cycle != T_DOPPLER) begin
      $error("Doppler starts %p, expected one at %0d", doppler_starts, last_sample_cycle + T_DOPPLER);
      errors++;
    end
    if (cfar_starts.size() != 1 || cfar_starts[0] - last_sample_cycle != T_CFAR) begin
      $error("CFAR starts %p, expected one at %0d", cfar_starts, last_sample_cycle + T_CFAR);
      errors++;
    end
    if (report_count == 0) begin
      $error("no reports");
      errors++;
    end

    $display("smoke: checking STATUS and CPI_STATE");
    reg_access(1'b0, 10'h212, 32'd0, value);
    if (value != 32'd0) begin
      $error("STATUS reads 0x%08h", value);
      errors++;
    end
    reg_access(1'b0, 10'h213, 32'd0, value);
    if (value != 32'h0000_1100) begin
      $error("CPI_STATE reads 0x%08h, expected 0x00001100", value);
      errors++;
    end

    $display("FIGURE doppler_start_cycles %0d", doppler_starts.size() > 0 ? doppler_starts[0] - last_sample_cycle : -1);
    $display("FIGURE cfar_start_cycles %0d", cfar_starts.size() > 0 ? cfar_starts[0] - last_sample_cycle : -1);
    $display("FIGURE unit0_hold_cycles %0d", unit0_hold);
    $display("FIGURE unit1_hold_cycles %0d", unit1_hold);
    $display("FIGURE reports %0d", report_count);
    $display("FIGURE last_report_cycles %0d", last_report_cycle - last_sample_cycle);
    if (errors != 0) begin
      $fatal(1, "smoke: FAIL with %0d errors", errors);
    end
    $display("smoke: PASS");
    $finish;
  end

  // stop a hung run
  initial begin
    wait (cycle == TIME_LIMIT);
    $fatal(1, "smoke: FAIL, time limit");
  end

endmodule
