// SRAM wrapper testbench

`timescale 1ns / 1ps

module tb_sram_wrappers;

  logic        clk = 1'b0;
  logic        w_rd_en = 1'b0;
  logic [7:0]  w_rd_addr = '0;
  logic [31:0] w_rd_data;
  logic        w_wr_en = 1'b0;
  logic [7:0]  w_wr_addr = '0;
  logic [31:0] w_wr_data = '0;
  logic        c_rd_en = 1'b0;
  logic        c_wr_en = 1'b0;
  logic [8:0]  c_addr = '0;
  logic [63:0] c_wr_data = '0;
  logic [1:0]  c_field_we = '0;
  logic [63:0] c_rd_data;
  int          errors = 0;

  always #4.255 clk = ~clk;

  kp_sram_2p_256x32 u_work (
    .clk     (clk),
    .test_en (1'b0),
    .rd_en   (w_rd_en),
    .rd_addr (w_rd_addr),
    .rd_data (w_rd_data),
    .wr_en   (w_wr_en),
    .wr_addr (w_wr_addr),
    .wr_data (w_wr_data)
  );

  kp_sram_1p_512x64 u_corner (
    .clk      (clk),
    .test_en  (1'b0),
    .rd_en    (c_rd_en),
    .wr_en    (c_wr_en),
    .addr     (c_addr),
    .wr_data  (c_wr_data),
    .field_we (c_field_we),
    .rd_data  (c_rd_data)
  );

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("ERROR %s: got %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  initial begin
    $display("sram: work buffer write, then read after three cycles");
    @(posedge clk);
    #1;
    w_wr_en = 1'b1;
    w_wr_addr = 8'h21;
    w_wr_data = 32'hCAFE_0021;
    @(posedge clk);
    #1;
    w_wr_en = 1'b0;
    w_rd_en = 1'b1;
    w_rd_addr = 8'h21;
    @(posedge clk);
    #1;
    w_rd_en = 1'b0;
    @(posedge clk);
    #1;
    check("work data one cycle early", {32'd0, w_rd_data} === {32'd0, 32'hCAFE_0021} ? 64'd1 : 64'd0, 64'd0);
    @(posedge clk);
    #1;
    check("work data at t+3", {32'd0, w_rd_data}, {32'd0, 32'hCAFE_0021});

    $display("sram: corner-turn slots");
    @(posedge clk);
    #1;
    c_wr_en = 1'b1;
    c_addr = 9'h1A5;
    c_field_we = 2'b11;
    c_wr_data = 64'h1111_2222_3333_4444;
    @(posedge clk);
    #1;
    c_field_we = 2'b01;
    c_wr_data = 64'hAAAA_BBBB_CCCC_DDDD;
    @(posedge clk);
    #1;
    c_field_we = 2'b10;
    c_addr = 9'h0A5;
    c_wr_data = 64'h5555_6666_7777_8888;
    @(posedge clk);
    #1;
    c_wr_en = 1'b0;
    c_rd_en = 1'b1;
    c_addr = 9'h1A5;
    @(posedge clk);
    #1;
    c_rd_en = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    check("lower slot only", c_rd_data, 64'h1111_2222_CCCC_DDDD);

    if (errors == 0) begin
      $display("sram: PASS");
    end else begin
      $error("sram: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
