// Corner-turn SRAM wrapper

module kp_sram_1p_512x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        rd_en,
  input  logic        wr_en,
  input  logic [8:0]  addr,
  input  logic [63:0] wr_data,
  input  logic [1:0]  field_we,
  output logic [63:0] rd_data
);

  logic        enable_q;
  logic        rd_en_q;
  logic        wr_en_q;
  logic [8:0]  addr_q;
  logic [63:0] wr_data_q;
  logic        field_upper_q;
  logic        field_lower_q;
  logic        rd_done_q;
  logic [63:0] dout;
  logic        addr_clk;
  logic        din_clk;
  logic        dout_clk;

  // check the single port
  always_ff @(posedge clk) begin
    assert (!(rd_en && wr_en));
  end

  // register the enables
  always_ff @(posedge clk) begin
    enable_q <= rd_en | wr_en;
    rd_en_q <= rd_en;
    wr_en_q <= wr_en;
    rd_done_q <= rd_en_q;
  end

  // register the address and write pins only with an access
  // The macro ignores them while A_MEN is low, so they keep their old value.
  kp_clock_gate u_addr_gate (
    .clk     (clk),
    .en      (rd_en | wr_en),
    .test_en (test_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr_q <= addr;
  end

  kp_clock_gate u_din_gate (
    .clk     (clk),
    .en      (wr_en),
    .test_en (test_en),
    .gclk    (din_clk)
  );

  always_ff @(posedge din_clk) begin
    wr_data_q <= wr_data;
    field_upper_q <= field_we[1];
    field_lower_q <= field_we[0];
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

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (wr_en_q),
    .A_REN       (rd_en_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wr_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({{32{field_upper_q}}, {32{field_lower_q}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
