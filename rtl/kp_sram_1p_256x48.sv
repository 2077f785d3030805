// Replica SRAM wrapper

module kp_sram_1p_256x48 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic        wr_en,
  input  logic [7:0]  addr,
  input  logic [47:0] wr_data,
  input  logic [1:0]  field_we,
  output logic [47:0] rd_data
);

  logic        enable_q;
  logic        rd_en_q;
  logic        wr_en_q;
  logic [7:0]  addr_q;
  logic [47:0] wr_data_q;
  logic        field_upper_q;
  logic        field_lower_q;
  logic [47:0] dout;

  // check the single port
  always_ff @(posedge clk) begin
    assert (!(rd_en && wr_en));
  end

  // register the pins
  always_ff @(posedge clk) begin
    enable_q <= rd_en | wr_en;
    rd_en_q <= rd_en;
    wr_en_q <= wr_en;
    addr_q <= addr;
    wr_data_q <= wr_data;
    field_upper_q <= field_we[1];
    field_lower_q <= field_we[0];
  end

  // register the read data
  always_ff @(posedge clk) begin
    rd_data <= dout;
  end

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (wr_en_q),
    .A_REN       (rd_en_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wr_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({{24{field_upper_q}}, {24{field_lower_q}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

endmodule
