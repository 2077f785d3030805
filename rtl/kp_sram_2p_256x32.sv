// Work buffer SRAM wrapper

module kp_sram_2p_256x32 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);

  logic        rd_en_q;
  logic [7:0]  rd_addr_q;
  logic        wr_en_q;
  logic [7:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        rd_done_q;
  logic [31:0] dout;
  logic        rd_clk;
  logic        wr_clk;
  logic        dout_clk;

  // register the enables
  always_ff @(posedge clk) begin
    rd_en_q <= rd_en;
    wr_en_q <= wr_en;
    rd_done_q <= rd_en_q;
  end

  // register each port's address and data only with its access
  // The macro ignores a port's pins while its enable is low, so they keep
  // their old value.
  kp_clock_gate u_rd_gate (
    .clk     (clk),
    .en      (rd_en),
    .test_en (test_en),
    .gclk    (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_addr_q <= rd_addr;
  end

  kp_clock_gate u_wr_gate (
    .clk     (clk),
    .en      (wr_en),
    .test_en (test_en),
    .gclk    (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
  end

  // register the read data in the cycle after each read
  // A_DOUT changes only at a read, so the register holds what an ungated
  // copy would load.
  kp_clock_gate u_dout_gate (
    .clk     (clk),
    .en      (rd_done_q),
    .test_en (test_en),
    .gclk    (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    rd_data <= dout;
  end

  // Port A reads and port B writes whole words, so neither mask needs a
  // register.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en_q),
    .A_WEN       (1'b0),
    .A_REN       (rd_en_q),
    .A_ADDR      (rd_addr_q),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (wr_en_q),
    .B_WEN       (wr_en_q),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr_q),
    .B_DIN       (wr_data_q),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
