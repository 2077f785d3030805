// Corner-turn banks

module kp_ct_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        writer_half,
  input  logic        post_half,
  // corner-turn writer
  input  logic        w_rd_en,
  input  logic        w_wr_en,
  input  logic        w_macro,
  input  logic [8:0]  w_addr,
  input  logic        w_wr_macro,
  input  logic [8:0]  w_wr_addr,
  input  logic [63:0] w_wdata,
  input  logic [1:0]  w_slot_we,
  output logic [63:0] w_rdata,
  // Doppler engine
  input  logic        d_rd_en,
  input  logic        d_wr_en,
  input  logic        d_macro,
  input  logic [8:0]  d_addr,
  input  logic [63:0] d_wdata,
  input  logic [1:0]  d_slot_we,
  output logic [63:0] d_rdata,
  // CFAR detector
  input  logic        f_rd_en,
  input  logic        f_wr_en,
  input  logic        f_macro,
  input  logic [8:0]  f_addr,
  input  logic [63:0] f_wdata,
  input  logic [1:0]  f_slot_we,
  output logic [63:0] f_rdata
);

  logic        post_rd_en;
  logic        post_wr_en;
  logic        post_macro;
  logic [8:0]  post_addr;
  logic [63:0] post_wdata;
  logic [1:0]  post_slot_we;

  logic [3:0]  bank_rd_en;
  logic [3:0]  bank_wr_en;
  logic [8:0]  bank_addr [4];
  logic [63:0] half_wdata [2];
  logic [1:0]  half_slot_we [2];
  logic [63:0] bank_rd_data [4];

  logic [1:0]  w_source_q [3];
  logic [1:0]  post_source_q [3];

  // merge the idle post clients
  // The Doppler engine and the CFAR never run at once, and an idle client
  // drives zeros, so an OR is enough.
  assign post_rd_en = d_rd_en | f_rd_en;
  assign post_wr_en = d_wr_en | f_wr_en;
  assign post_macro = d_macro | f_macro;
  assign post_addr = d_addr | f_addr;
  assign post_wdata = d_wdata | f_wdata;
  assign post_slot_we = d_slot_we | f_slot_we;

  // steer requests by half and macro
  // Both clients are ORed into a half, so a client that points at the
  // other client's half while idle does no harm. The writer reads one
  // macro of its half while it writes the other, so it has its own write
  // address.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_rd_en[bank] = (w_rd_en & (writer_half == bank[1]) & (w_macro == bank[0]))
                       | (post_rd_en & (post_half == bank[1]) & (post_macro == bank[0]));
      bank_wr_en[bank] = (w_wr_en & (writer_half == bank[1]) & (w_wr_macro == bank[0]))
                       | (post_wr_en & (post_half == bank[1]) & (post_macro == bank[0]));
      bank_addr[bank] = ({9{writer_half == bank[1]}} & ((w_wr_en & (w_wr_macro == bank[0])) ? w_wr_addr : w_addr))
                      | ({9{post_half == bank[1]}} & post_addr);
    end
    for (int half = 0; half < 2; half++) begin
      half_wdata[half] = ({64{writer_half == half[0]}} & w_wdata)
                       | ({64{post_half == half[0]}} & post_wdata);
      half_slot_we[half] = ({2{writer_half == half[0]}} & w_slot_we)
                         | ({2{post_half == half[0]}} & post_slot_we);
    end
  end

  // macros C0 to C3
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    kp_sram_1p_512x64 u_sram (
      .clk      (clk),
      .test_en  (test_en),
      .rd_en    (bank_rd_en[bank]),
      .wr_en    (bank_wr_en[bank]),
      .addr     (bank_addr[bank]),
      .wr_data  (half_wdata[bank / 2]),
      .field_we (half_slot_we[bank / 2]),
      .rd_data  (bank_rd_data[bank])
    );
  end

  // track which macro each read went to
  // The wrapper holds the read data of a request made three cycles
  // earlier, so the select follows the request through three stages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        w_source_q[stage] <= '0;
        post_source_q[stage] <= '0;
      end
    end else begin
      w_source_q[0] <= {writer_half, w_macro};
      post_source_q[0] <= {post_half, post_macro};
      for (int stage = 1; stage < 3; stage++) begin
        w_source_q[stage] <= w_source_q[stage - 1];
        post_source_q[stage] <= post_source_q[stage - 1];
      end
    end
  end

  // select read data
  assign w_rdata = bank_rd_data[w_source_q[2]];
  assign d_rdata = bank_rd_data[post_source_q[2]];
  assign f_rdata = bank_rd_data[post_source_q[2]];

endmodule
