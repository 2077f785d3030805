// Register file testbench

`timescale 1ns / 1ps

module tb_regs;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         acc_req = 1'b0;
  logic         acc_we = 1'b0;
  logic [9:0]   acc_addr = '0;
  logic [31:0]  acc_wdata = '0;
  logic         acc_done;
  logic [31:0]  acc_rdata;
  logic         host_req;
  logic         host_we;
  logic [8:0]   host_addr;
  logic [23:0]  host_wdata;
  logic         host_ack = 1'b0;
  logic [23:0]  host_rdata = '0;
  logic         cpi_load = 1'b0;
  logic         cpi_half = 1'b0;
  logic [1:0]   cpi_wave = '0;
  logic [3:0]   cpi_count = '0;
  logic [5:0]   status_set = '0;
  logic         cpi_dropped = 1'b0;
  logic [3:0]   dropped_cpi = '0;
  logic [1:0]   replica_busy = '0;
  logic [13:0]  cpi_fields = '0;
  logic [15:0]  cpi_state;
  logic [255:0] set0_window;
  logic [255:0] set1_window;
  logic [11:0]  set0_threshold;
  logic [11:0]  set1_threshold;
  logic [1:0]   set0_wave;
  logic [1:0]   set1_wave;
  logic [3:0]   set0_cpi;
  logic [3:0]   set1_cpi;
  logic         count_write;

  int errors = 0;
  int host_delay = 3;
  int replica_writes = 0;
  logic [23:0] replica [512];

  // The sequencer drives the busy bits into both ports.
  assign cpi_state = {replica_busy, cpi_fields};

  kp_regs dut (.*);

  always #4.255 clk = ~clk;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("ERROR %s: got %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  // answer the host port a few cycles late, as the multiplier would
  initial begin
    forever begin
      @(posedge clk);
      if (host_req && !host_ack) begin
        repeat (host_delay) @(posedge clk);
        #1;
        host_ack = 1'b1;
        host_rdata = replica[host_addr];
        if (host_we) begin
          replica[host_addr] = host_wdata;
          replica_writes++;
        end
        @(posedge clk);
        #1;
        host_ack = 1'b0;
      end
    end
  end

  // run one access and return its read data
  task automatic access(input logic we, input logic [9:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int cycles;
    @(posedge clk);
    #1;
    acc_req = 1'b1;
    acc_we = we;
    acc_addr = addr;
    acc_wdata = wdata;
    @(posedge clk);
    #1;
    acc_req = 1'b0;
    cycles = 0;
    while (!acc_done) begin
      @(posedge clk);
      #1;
      cycles++;
      if (cycles > 100 + host_delay) begin
        $display("ERROR access to %h never completed", addr);
        errors++;
        break;
      end
    end
    rdata = acc_rdata;
  endtask

  task automatic write_reg(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_reg(input logic [9:0] addr, input logic [31:0] want);
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, rdata);
    check($sformatf("read %h", addr), rdata, want);
  endtask

  // pulse cpi_load, optionally with an access in the same cycle
  task automatic load_cpi(input logic half, input logic [1:0] wave, input logic [3:0] count,
                          input logic with_write, input logic [9:0] addr, input logic [31:0] wdata);
    @(posedge clk);
    #1;
    cpi_load = 1'b1;
    cpi_half = half;
    cpi_wave = wave;
    cpi_count = count;
    acc_req = with_write;
    acc_we = with_write;
    acc_addr = addr;
    acc_wdata = wdata;
    @(posedge clk);
    #1;
    cpi_load = 1'b0;
    acc_req = 1'b0;
    @(posedge clk);
    #1;
  endtask

  // write a replica word while the busy bits change partway through the wait
  task automatic write_during(input logic [9:0] addr, input logic [31:0] wdata,
                              input logic [1:0] busy_first, input logic [1:0] busy_then);
    $display("regs: write %h while the busy bits go from %b to %b", addr, busy_first, busy_then);
    replica_busy = busy_first;
    fork
      write_reg(addr, wdata);
      begin
        repeat (host_delay / 2) @(posedge clk);
        #1;
        replica_busy = busy_then;
      end
    join
  endtask

  // check one replica write against the busy bits and the clash rule
  task automatic clash_case(input string what, input logic [9:0] addr, input logic [1:0] busy,
                            input logic clash);
    logic [31:0] word;
    word = {8'd0, 24'(addr) * 24'h0123_45 ^ 24'h5A_A5A5};
    replica_busy = busy;
    write_reg(addr, word);
    expect_reg(addr, word);
    $display("regs: %s", what);
    expect_reg(10'h212, clash ? 32'h40 : 32'h00);
    write_reg(10'h212, 32'h40);
  endtask

  function automatic logic [255:0] window_of(input logic [15:0] base);
    logic [255:0] value;
    for (int p = 0; p < 16; p++) begin
      value[p * 16 +: 16] = base + 16'(p);
    end
    return value;
  endfunction

  initial begin
    logic [31:0] rdata;
    logic [255:0] staged;
    logic [255:0] committed;

    for (int k = 0; k < 512; k++) begin
      replica[k] = 24'(k * 24'h3011);
    end
    cpi_fields = 14'h2A5C;
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    $display("regs: reset values");
    for (int p = 0; p < 16; p++) begin
      expect_reg(10'h200 + 10'(p), 32'h0000_7FFF);
    end
    expect_reg(10'h210, 32'h0000_00C0);
    expect_reg(10'h211, 32'd0);
    expect_reg(10'h212, 32'd0);
    expect_reg(10'h213, 32'h0000_2A5C);
    expect_reg(10'h214, 32'h4B50_0005);
    check("set0 window", set0_window[31:0], 32'h7FFF_7FFF);
    check("set1 threshold", set1_threshold, 32'h0C0);

    $display("regs: unused addresses");
    for (int a = 'h215; a < 'h400; a += 37) begin
      write_reg(10'(a), 32'hFFFF_FFFF);
      expect_reg(10'(a), 32'd0);
    end
    write_reg(10'h213, 32'hFFFF_FFFF);
    write_reg(10'h214, 32'hFFFF_FFFF);
    expect_reg(10'h213, 32'h0000_2A5C);
    expect_reg(10'h214, 32'h4B50_0005);
    expect_reg(10'h211, 32'd0);

    $display("regs: read data of write completions");
    begin
      logic [9:0] targets [24] = '{10'h200, 10'h201, 10'h202, 10'h203, 10'h204, 10'h205, 10'h206, 10'h207,
                                   10'h208, 10'h209, 10'h20A, 10'h20B, 10'h20C, 10'h20D, 10'h20E, 10'h20F,
                                   10'h210, 10'h211, 10'h212, 10'h213, 10'h214, 10'h215, 10'h3FF, 10'h103};
      logic [31:0] values [24];
      for (int i = 0; i < 24; i++) begin
        values[i] = (i == 17) ? 32'd0 : 32'h0000_7FFF;
      end
      values[16] = 32'h0000_00C0;
      values[23] = {8'd0, replica[9'h103]};
      @(posedge clk);
      #1;
      status_set = 6'b00_0011;
      @(posedge clk);
      #1;
      status_set = 6'd0;
      values[18] = 32'h0000_0003;
      for (int i = 0; i < 24; i++) begin
        access(1'b1, targets[i], values[i], rdata);
        check($sformatf("acc_rdata with the completion of a write of %h", targets[i]), rdata, 32'd0);
      end
    end

    $display("regs: window and threshold");
    staged = window_of(16'h1200);
    for (int p = 0; p < 16; p++) begin
      write_reg(10'h200 + 10'(p), {16'hDEAD, staged[p * 16 +: 16]});
    end
    write_reg(10'h210, 32'hFFFF_F123);
    for (int p = 0; p < 16; p++) begin
      expect_reg(10'h200 + 10'(p), {16'd0, staged[p * 16 +: 16]});
    end
    expect_reg(10'h210, 32'h0000_0123);

    $display("regs: replica access");
    for (int k = 0; k < 512; k += 1) begin
      expect_reg(10'(k), {8'd0, replica[k]});
    end
    write_reg(10'h005, 32'hFF65_4321);
    write_reg(10'h105, 32'h00AB_CDEF);
    expect_reg(10'h005, 32'h0065_4321);
    expect_reg(10'h105, 32'h00AB_CDEF);

    $display("regs: copy without APPLY");
    load_cpi(1'b0, 2'd2, 4'd7, 1'b0, 10'd0, 32'd0);
    check("set0 window kept committed", set0_window[255:224], {16'h7FFF, 16'h7FFF});
    check("set0 threshold", set0_threshold, 32'h0C0);
    check("set0 wave", set0_wave, 32'd2);
    check("set0 cpi", set0_cpi, 32'd7);

    $display("regs: copy with APPLY");
    write_reg(10'h211, 32'd0);
    expect_reg(10'h211, 32'd0);
    write_reg(10'h211, 32'd1);
    expect_reg(10'h211, 32'd1);
    load_cpi(1'b1, 2'd1, 4'd8, 1'b0, 10'd0, 32'd0);
    check("set1 window", set1_window[127:0], staged[127:0]);
    check("set1 window high", set1_window[255:128], staged[255:128]);
    check("set1 threshold", set1_threshold, 32'h123);
    check("set1 wave", set1_wave, 32'd1);
    check("set1 cpi", set1_cpi, 32'd8);
    check("set0 untouched", set0_cpi, 32'd7);
    expect_reg(10'h211, 32'd0);
    committed = staged;

    $display("regs: window write meets a copy");
    load_cpi(1'b0, 2'd0, 4'd9, 1'b1, 10'h203, 32'h0000_5555);
    check("set0 takes committed", set0_window[63:48], committed[63:48]);
    expect_reg(10'h203, 32'h0000_5555);
    staged[63:48] = 16'h5555;
    load_cpi(1'b1, 2'd0, 4'd10, 1'b0, 10'd0, 32'd0);
    check("staging not committed", set1_window[63:48], committed[63:48]);

    $display("regs: APPLY meets a copy");
    load_cpi(1'b0, 2'd3, 4'd11, 1'b1, 10'h211, 32'd1);
    check("copy before APPLY", set0_window[63:48], committed[63:48]);
    expect_reg(10'h211, 32'd1);
    load_cpi(1'b1, 2'd3, 4'd12, 1'b0, 10'd0, 32'd0);
    check("copy after APPLY", set1_window[63:48], 32'h5555);
    expect_reg(10'h211, 32'd0);
    committed = staged;

    $display("regs: window write meets an applied copy");
    write_reg(10'h211, 32'd1);
    load_cpi(1'b0, 2'd0, 4'd13, 1'b1, 10'h20F, 32'h0000_7777);
    check("applied copy takes staging before the write", set0_window[255:240], staged[255:240]);
    expect_reg(10'h20F, 32'h0000_7777);
    expect_reg(10'h211, 32'd0);

    staged[255:240] = 16'h7777;
    committed = staged;

    $display("regs: early CPI refills the same half");
    write_reg(10'h200, 32'h0000_1111);
    write_reg(10'h211, 32'd1);
    staged[15:0] = 16'h1111;
    load_cpi(1'b1, 2'd1, 4'd14, 1'b0, 10'd0, 32'd0);
    check("set1 applied", set1_window[15:0], 32'h1111);
    load_cpi(1'b1, 2'd2, 4'd15, 1'b0, 10'd0, 32'd0);
    check("set1 refilled keeps its window", set1_window[15:0], 32'h1111);
    check("set1 refilled keeps its window high", set1_window[255:240], 32'h7777);
    check("set1 refilled wave", set1_wave, 32'd2);
    check("set1 refilled cpi", set1_cpi, 32'd15);
    check("set0 untouched by refill", set0_window[15:0], committed[15:0]);
    load_cpi(1'b0, 2'd0, 4'd0, 1'b0, 10'd0, 32'd0);
    check("set0 takes the refilled set", set0_window[15:0], 32'h1111);
    check("set0 takes the refilled set high", set0_window[255:240], 32'h7777);

    write_reg(10'h200, 32'h0000_2222);
    write_reg(10'h210, 32'h0000_0456);
    write_reg(10'h211, 32'd1);
    staged[15:0] = 16'h2222;
    load_cpi(1'b0, 2'd1, 4'd1, 1'b0, 10'd0, 32'd0);
    check("set0 applied on refill", set0_window[15:0], 32'h2222);
    check("set0 threshold applied on refill", set0_threshold, 32'h456);
    check("set1 keeps the older set", set1_window[15:0], 32'h1111);
    load_cpi(1'b0, 2'd1, 4'd2, 1'b0, 10'd0, 32'd0);
    check("set0 refilled again", set0_window[15:0], 32'h2222);
    check("set0 threshold refilled again", set0_threshold, 32'h456);
    load_cpi(1'b1, 2'd1, 4'd3, 1'b0, 10'd0, 32'd0);
    check("set1 takes the set of half 0", set1_window[15:0], 32'h2222);
    check("set1 threshold of half 0", set1_threshold, 32'h456);

    $display("regs: APPLY written again in an applied copy");
    write_reg(10'h201, 32'h0000_3333);
    write_reg(10'h211, 32'd1);
    load_cpi(1'b0, 2'd0, 4'd4, 1'b1, 10'h211, 32'd1);
    check("applied copy with APPLY write", set0_window[31:16], 32'h3333);
    expect_reg(10'h211, 32'd1);
    write_reg(10'h201, 32'h0000_4444);
    load_cpi(1'b1, 2'd0, 4'd5, 1'b0, 10'd0, 32'd0);
    check("APPLY kept for the next copy", set1_window[31:16], 32'h4444);
    check("half 0 keeps its copy", set0_window[31:16], 32'h3333);
    expect_reg(10'h211, 32'd0);

    $display("regs: status");
    @(posedge clk);
    #1;
    status_set = 6'b10_1010;
    @(posedge clk);
    #1;
    status_set = 6'd0;
    expect_reg(10'h212, 32'h2A);
    write_reg(10'h212, 32'h0000_0022);
    expect_reg(10'h212, 32'h08);
    @(posedge clk);
    #1;
    acc_req = 1'b1;
    acc_we = 1'b1;
    acc_addr = 10'h212;
    acc_wdata = 32'h3F;
    status_set = 6'b00_0101;
    @(posedge clk);
    #1;
    acc_req = 1'b0;
    status_set = 6'd0;
    @(posedge clk);
    #1;
    expect_reg(10'h212, 32'h05);
    expect_reg(10'h212, 32'h05);
    write_reg(10'h212, 32'hFFFF_FFFF);
    expect_reg(10'h212, 32'h00);

    $display("regs: CPI_STATE busy bits");
    for (int busy = 0; busy < 4; busy++) begin
      replica_busy = 2'(busy);
      expect_reg(10'h213, {16'd0, 2'(busy), 14'h2A5C});
    end
    replica_busy = 2'b00;

    $display("regs: REPLICA_CLASH by each replica and busy bit");
    write_reg(10'h212, 32'h7F);
    expect_reg(10'h212, 32'h00);
    clash_case("A while nothing is busy", 10'h010, 2'b00, 1'b0);
    clash_case("B while nothing is busy", 10'h110, 2'b00, 1'b0);
    clash_case("B while only A is busy", 10'h107, 2'b01, 1'b0);
    clash_case("A while only B is busy", 10'h009, 2'b10, 1'b0);
    clash_case("A while A is busy", 10'h0FF, 2'b01, 1'b1);
    clash_case("B while B is busy", 10'h100, 2'b10, 1'b1);
    clash_case("A while both are busy", 10'h000, 2'b11, 1'b1);
    clash_case("B while both are busy", 10'h1FF, 2'b11, 1'b1);

    $display("regs: reads and other writes never set REPLICA_CLASH");
    replica_busy = 2'b11;
    expect_reg(10'h044, {8'd0, replica[9'h044]});
    expect_reg(10'h144, {8'd0, replica[9'h144]});
    write_reg(10'h20C, 32'h0000_0C0C);
    write_reg(10'h210, 32'h0000_0123);
    write_reg(10'h213, 32'hFFFF_FFFF);
    write_reg(10'h3FF, 32'hFFFF_FFFF);
    expect_reg(10'h212, 32'h00);
    replica_busy = 2'b00;

    $display("regs: REPLICA_CLASH clears only by writing 1");
    replica_busy = 2'b01;
    write_reg(10'h033, 32'h00AB_0033);
    replica_busy = 2'b00;
    expect_reg(10'h212, 32'h40);
    expect_reg(10'h212, 32'h40);
    write_reg(10'h212, 32'hFFFF_FFBF);
    expect_reg(10'h212, 32'h40);
    @(posedge clk);
    #1;
    status_set = 6'b10_0001;
    @(posedge clk);
    #1;
    status_set = 6'd0;
    expect_reg(10'h212, 32'h61);
    write_reg(10'h212, 32'h0000_0040);
    expect_reg(10'h212, 32'h21);
    write_reg(10'h212, 32'h0000_007F);
    expect_reg(10'h212, 32'h00);

    // The sequencer holds DROPPED_CPI and pulses cpi_dropped for one cycle.
    $display("regs: CPI_DROPPED and DROPPED_CPI");
    dropped_cpi = 4'hA;
    expect_reg(10'h212, 32'h0000_0A00);
    @(posedge clk);
    #1;
    cpi_dropped = 1'b1;
    @(posedge clk);
    #1;
    cpi_dropped = 1'b0;
    expect_reg(10'h212, 32'h0000_0A80);
    expect_reg(10'h212, 32'h0000_0A80);
    write_reg(10'h212, 32'h0000_0000);
    expect_reg(10'h212, 32'h0000_0A80);
    write_reg(10'h212, 32'hFFFF_FF7F);
    expect_reg(10'h212, 32'h0000_0A80);
    write_reg(10'h212, 32'h0000_0080);
    expect_reg(10'h212, 32'h0000_0A00);
    @(posedge clk);
    #1;
    acc_req = 1'b1;
    acc_we = 1'b1;
    acc_addr = 10'h212;
    acc_wdata = 32'h0000_0080;
    cpi_dropped = 1'b1;
    dropped_cpi = 4'h5;
    @(posedge clk);
    #1;
    acc_req = 1'b0;
    cpi_dropped = 1'b0;
    @(posedge clk);
    #1;
    expect_reg(10'h212, 32'h0000_0580);
    write_reg(10'h212, 32'h0000_0080);
    dropped_cpi = 4'h0;
    expect_reg(10'h212, 32'h00);

    $display("regs: busy bits that change while a replica write waits");
    host_delay = 40;
    write_during(10'h021, 32'h0012_0021, 2'b00, 2'b01);
    expect_reg(10'h212, 32'h40);
    write_reg(10'h212, 32'h40);
    write_during(10'h022, 32'h0012_0022, 2'b01, 2'b00);
    expect_reg(10'h212, 32'h00);
    write_during(10'h123, 32'h0012_0123, 2'b01, 2'b11);
    expect_reg(10'h212, 32'h40);
    write_reg(10'h212, 32'h40);
    write_during(10'h124, 32'h0012_0124, 2'b10, 2'b01);
    expect_reg(10'h212, 32'h00);
    replica_busy = 2'b00;
    write_reg(10'h212, 32'h7F);
    expect_reg(10'h021, 32'h0012_0021);
    expect_reg(10'h022, 32'h0012_0022);
    expect_reg(10'h123, 32'h0012_0123);
    expect_reg(10'h124, 32'h0012_0124);
    host_delay = 3;

    $display("regs: REPLICA_CLASH set before a compute reset");
    replica_busy = 2'b10;
    write_reg(10'h1A0, 32'h0000_01A0);
    replica_busy = 2'b00;
    expect_reg(10'h212, 32'h40);
    @(posedge clk);
    #1;
    cpi_dropped = 1'b1;
    @(posedge clk);
    #1;
    cpi_dropped = 1'b0;
    expect_reg(10'h212, 32'hC0);

    $display("regs: reset in use");
    write_reg(10'h211, 32'd1);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    #1;
    check("window after reset", set0_window[15:0], 32'h7FFF);
    check("threshold after reset", set1_threshold, 32'h0C0);
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    expect_reg(10'h211, 32'd0);
    expect_reg(10'h212, 32'h00);
    expect_reg(10'h20F, 32'h7FFF);
    expect_reg(10'h005, 32'h0065_4321);
    load_cpi(1'b1, 2'd1, 4'd0, 1'b0, 10'd0, 32'd0);
    check("copy after reset", set1_window[31:16], 32'h7FFF);
    check("threshold copy after reset", set1_threshold, 32'h0C0);
    load_cpi(1'b0, 2'd1, 4'd1, 1'b0, 10'd0, 32'd0);
    check("second copy after reset", set0_window[255:240], 32'h7FFF);

    if (errors == 0) begin
      $display("regs: PASS");
    end else begin
      $error("regs: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
