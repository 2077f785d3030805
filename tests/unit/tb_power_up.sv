// Power-up from an arbitrary state

`timescale 1ns / 1ps

module tb_power_up;

  import kp_pkg::*;

  localparam realtime CLK_HALF = 4.255;
  localparam realtime REG_HALF = 20.0;
  localparam int      RESET_EDGES = 4;
  localparam int      ACK_FIRST = 4;
  localparam int      ACK_LAST = 8;
  localparam int      ACK_AFTER_RESET = 10;
  localparam int      ACK_LIMIT = 200;
  localparam int      SAMPLE_OFFSET = 8;
  localparam int      SAMPLE_SPACING = 8;
  localparam int      WINDOW_SAMPLES = 256;
  localparam int      TRANSFORM_CYCLES = 2112;
  localparam int      EXTRA_WORDS = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic        tbi_pulse = 1'b0;
  logic        tbi_cpi = 1'b0;
  logic [1:0]  tbi_wave = WAVE_A;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic        tbo_pulse;
  logic        tbo_cpi;
  logic [1:0]  tbo_wave;
  logic [8:0]  scan_out;

  bit          window_run;
  bit          in_reset_checked = 1'b0;
  int          errors = 0;
  int          cycle = 0;
  int          release_cycle = -1;
  int          release_reg_edge = -1;
  int          reg_edges = 0;
  int          last_sample_cycle = -1;
  int          forward_start = -1;
  int          forward_done = -1;
  realtime     reg_phase;
  logic [3:0]  tbi_previous;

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
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  // assert both resets from power-up
  // A two-state simulator clears a register with an asynchronous reset only
  // on a falling edge of that reset. Where a synchronizer output starts low,
  // it is lifted for a moment, so that its fall clears those registers as
  // the low level does in silicon.
  initial begin
    $assertoff;
    #0.5;
    if (dut.core_rst_n === 1'b0) begin
      force dut.core_rst_n = 1'b1;
    end
    if (dut.port_rst_n === 1'b0) begin
      force dut.port_rst_n = 1'b1;
    end
    #0.5;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #0.2;
    release dut.core_rst_n;
    release dut.port_rst_n;
  end

  // run the clocks, the register clock at a phase of its own
  initial begin
    reg_phase = 0.1 * ($urandom % 400);
    #2;
    fork
      forever begin
        #(CLK_HALF) clk = ~clk;
      end
      begin
        #(reg_phase);
        forever begin
          #(REG_HALF) reg_clk = ~reg_clk;
        end
      end
    join
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge reg_clk) begin
    reg_edges <= reg_edges + 1;
  end

  // The domain enters reset at the second clk edge after rst_n falls and
  // its edge resets act at the third, so the RTL's assertions start after
  // that.
  initial begin
    #1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    in_reset_checked = 1'b1;
    $asserton;
  end

  // watch the ports that need no access
  always @(negedge clk) begin
    if (in_reset_checked && rpt_valid !== 1'b0) begin
      $display("ERROR power-up: cycle %0d: rpt_valid is %b with no CPI", cycle, rpt_valid);
      errors++;
    end
    if (cycle > 1 && {tbo_pulse, tbo_cpi, tbo_wave} !== tbi_previous) begin
      $display("ERROR power-up: cycle %0d: timing bus out %b, expected %b", cycle,
               {tbo_pulse, tbo_cpi, tbo_wave}, tbi_previous);
      errors++;
    end
    tbi_previous = {tbi_pulse, tbi_cpi, tbi_wave};
  end

  task automatic reg_edge();
    @(posedge reg_clk);
    #1;
  endtask

  // one four-phase transfer, with its acknowledge counted in reg_clk edges
  task automatic transfer(input bit write, input logic [9:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int edges);
    string name;
    name = $sformatf("%s 0x%03h", write ? "write" : "read", address);
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    edges = 0;
    while (reg_ack !== 1'b1 && edges < ACK_LIMIT) begin
      reg_edge();
      edges++;
    end
    rdata = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("ERROR power-up: %s is not acknowledged", name);
      errors++;
    end else if (edges < ACK_FIRST || edges > ACK_LAST) begin
      $display("ERROR power-up: %s is acknowledged %0d reg_clk edges after the request", name, edges);
      errors++;
    end
    if (write && rdata !== 32'd0) begin
      $display("ERROR power-up: %s returns read data 0x%08h", name, rdata);
      errors++;
    end
    reg_req = 1'b0;
    while (reg_ack === 1'b1) begin
      reg_edge();
    end
  endtask

  task automatic check_read(input logic [9:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    int          edges;
    transfer(1'b0, address, 32'd0, value, edges);
    if (value !== expected) begin
      $display("ERROR power-up: %s reads 0x%08h, expected 0x%08h", name, value, expected);
      errors++;
    end
  endtask

  // release both resets together, after RESET_EDGES reg_clk edges
  task automatic release_resets();
    wait (in_reset_checked);
    repeat (RESET_EDGES) reg_edge();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    release_cycle = cycle;
    release_reg_edge = reg_edges;
    $display("power-up: resets released at cycle %0d, reg_clk phase %.1f ns", cycle, reg_phase);
  endtask

  // The register side leaves reset at the second reg_clk edge after the
  // pin rises, so the first request is raised in the cycle after it.
  task automatic first_access();
    logic [31:0] value;
    int          edges;
    repeat (2) reg_edge();
    transfer(1'b0, 10'h214, 32'd0, value, edges);
    if (value !== 32'h4B50_0005) begin
      $display("ERROR power-up: IDENT reads 0x%08h first", value);
      errors++;
    end
    if (reg_edges - release_reg_edge > ACK_AFTER_RESET + 1) begin
      $display("ERROR power-up: the first access is acknowledged %0d reg_clk edges after the release",
               reg_edges - release_reg_edge - 1);
      errors++;
    end
  endtask

  // write words of both replicas, then read every one back
  // Word 0 and the words of one address bit each come first: a stuck read
  // address in the RAM makes two of them share a line, and the later write
  // then shows in the earlier word.
  task automatic replica_words();
    logic [9:0]  words [$];
    logic [23:0] values [$];
    logic [9:0]  word;
    logic [31:0] value;
    logic [31:0] unused;
    int          edges;

    for (int replica = 0; replica < 2; replica++) begin
      words.push_back(10'(replica * 256));
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        words.push_back(10'(replica * 256 + (1 << bit_index)));
      end
      words.push_back(10'(replica * 256 + 255));
    end
    while (words.size() < 20 + 2 * EXTRA_WORDS) begin
      word = 10'($urandom % 512);
      if (!(word inside {words})) begin
        words.push_back(word);
      end
    end
    words.shuffle();

    $display("power-up: writing %0d replica words", words.size());
    foreach (words[index]) begin
      value = $urandom;
      values.push_back(value[23:0]);
      transfer(1'b1, words[index], value, unused, edges);
    end

    $display("power-up: reading the replica words back");
    foreach (words[index]) begin
      transfer(1'b0, words[index], 32'd0, value, edges);
      if (value !== {8'd0, values[index]}) begin
        $display("ERROR power-up: REPLICA_%s[%02h] reads 0x%08h, written 0x%06h", words[index][8] ? "B" : "A",
                 words[index][7:0], value, values[index]);
        errors++;
      end
    end
  endtask

  // port run: the first accesses and the replica RAM
  task automatic port_run();
    first_access();
    check_read(10'h212, 32'd0, "STATUS");
    check_read(10'h213, 32'd0, "CPI_STATE");
    replica_words();
    check_read(10'h212, 32'd0, "STATUS at the end");
  endtask

  // window run: a CPI taken at the third clk edge after the release
  // Its first window completes about 2,090 cycles later, so its forward
  // transform starts before a transform that the power-up state could have
  // left running would end.
  task automatic window_run_stimulus();
    wait (cycle >= release_cycle + 2);
    @(negedge clk);
    tbi_pulse = 1'b1;
    tbi_cpi = 1'b1;
    tbi_wave = WAVE_A;
    @(negedge clk);
    tbi_pulse = 1'b0;
    tbi_cpi = 1'b0;
    repeat (SAMPLE_OFFSET - 1) @(negedge clk);
    for (int n = 0; n < WINDOW_SAMPLES; n++) begin
      smp_valid = 1'b1;
      smp_i = 16'($urandom);
      smp_q = 16'($urandom);
      @(negedge clk);
      last_sample_cycle = cycle - 1;
      smp_valid = 1'b0;
      repeat (SAMPLE_SPACING - 1) @(negedge clk);
    end
  endtask

  // follow the first forward transform of unit 0
  always @(posedge clk) begin
    if (window_run && in_reset_checked && dut.core_rst_n) begin
      if (dut.u_rtu0.start && !dut.u_rtu0.inverse && !dut.u_rtu0.multiply && forward_start < 0) begin
        forward_start = cycle;
        if (dut.u_rtu0.busy !== 1'b0) begin
          $display("ERROR power-up: cycle %0d: the forward transform starts while unit 0 is busy", cycle);
          errors++;
        end
      end
      if (dut.u_rtu0.done && forward_start >= 0 && forward_done < 0) begin
        forward_done = cycle;
      end
    end
  end

  task automatic check_window();
    wait (forward_done >= 0 || cycle > release_cycle + 3 * TRANSFORM_CYCLES);
    if (forward_start < 0) begin
      $display("ERROR power-up: no forward transform started");
      errors++;
    end else if (forward_start - last_sample_cycle != T_FWD_START) begin
      $display("ERROR power-up: the forward transform starts %0d cycles after the last sample, expected %0d",
               forward_start - last_sample_cycle, T_FWD_START);
      errors++;
    end
    if (forward_done < 0) begin
      $display("ERROR power-up: the forward transform never ends");
      errors++;
    end else if (forward_done - forward_start != TRANSFORM_CYCLES) begin
      $display("ERROR power-up: the forward transform ends %0d cycles after its start, expected %0d",
               forward_done - forward_start, TRANSFORM_CYCLES);
      errors++;
    end else begin
      $display("power-up: forward transform from cycle %0d to %0d", forward_start, forward_done);
    end
  endtask

  initial begin
    string run_name;
    window_run = $test$plusargs("window");
    run_name = window_run ? "window" : "port";
    $display("power-up: %0s run, reset for %0d reg_clk edges", run_name, RESET_EDGES);
    release_resets();
    if (window_run) begin
      fork
        window_run_stimulus();
        first_access();
      join
      check_window();
    end else begin
      port_run();
    end

    if (errors != 0) begin
      $fatal(1, "power-up: FAIL with %0d errors", errors);
    end
    $display("power-up: PASS");
    $finish;
  end

  // stop a hung run
  initial begin
    #1ms;
    $fatal(1, "power-up: FAIL, time limit");
  end

endmodule
