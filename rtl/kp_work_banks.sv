// Work buffers and bank muxes

module kp_work_banks (
  input  logic        clk,
  input  logic        test_en,

  input  logic [2:0]  role_load,
  input  logic [2:0]  role_unit0,
  input  logic [2:0]  role_unit1,

  // sample loader
  input  logic        load_wr_en,
  input  logic [7:0]  load_wr_addr,
  input  logic [31:0] load_wr_data,

  // range unit 0
  input  logic        rtu0_rd_en,
  input  logic [7:0]  rtu0_rd_addr,
  input  logic        rtu0_wr_en,
  input  logic [7:0]  rtu0_wr_addr,
  input  logic [31:0] rtu0_wr_data,

  // range unit 1
  input  logic        rtu1_rd_en,
  input  logic [7:0]  rtu1_rd_addr,
  input  logic        rtu1_wr_en,
  input  logic [7:0]  rtu1_wr_addr,
  input  logic [31:0] rtu1_wr_data,

  // corner-turn writer
  input  logic        ctw_rd_en,
  input  logic [7:0]  ctw_rd_addr,
  input  logic        ctw_wr_en,
  input  logic [7:0]  ctw_wr_addr,
  input  logic [31:0] ctw_wr_data,

  // read data of each role
  output logic [31:0] unit0_rd_data,
  output logic [31:0] unit1_rd_data
);

  logic        unit1_rd_en;
  logic [7:0]  unit1_rd_addr;
  logic        unit1_wr_en;
  logic [7:0]  unit1_wr_addr;
  logic [31:0] unit1_wr_data;

  logic        bank_rd_en [3];
  logic [7:0]  bank_rd_addr [3];
  logic [31:0] bank_rd_data [3];
  logic        bank_wr_en [3];
  logic [7:0]  bank_wr_addr [3];
  logic [31:0] bank_wr_data [3];

  // merge the clients of unit 1
  // The inverse transform and the corner-turn writer never run together and
  // drive zeros while idle.
  assign unit1_rd_en = rtu1_rd_en | ctw_rd_en;
  assign unit1_rd_addr = rtu1_rd_addr | ctw_rd_addr;
  assign unit1_wr_en = rtu1_wr_en | ctw_wr_en;
  assign unit1_wr_addr = rtu1_wr_addr | ctw_wr_addr;
  assign unit1_wr_data = rtu1_wr_data | ctw_wr_data;

  // steer each bank by its role
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      bank_rd_en[b] = (role_unit0[b] & rtu0_rd_en) | (role_unit1[b] & unit1_rd_en);
      bank_rd_addr[b] = ({8{role_unit0[b]}} & rtu0_rd_addr) | ({8{role_unit1[b]}} & unit1_rd_addr);
      bank_wr_en[b] = (role_load[b] & load_wr_en) | (role_unit0[b] & rtu0_wr_en) | (role_unit1[b] & unit1_wr_en);
      bank_wr_addr[b] = ({8{role_load[b]}} & load_wr_addr) | ({8{role_unit0[b]}} & rtu0_wr_addr) | ({8{role_unit1[b]}} & unit1_wr_addr);
      bank_wr_data[b] = ({32{role_load[b]}} & load_wr_data) | ({32{role_unit0[b]}} & rtu0_wr_data) | ({32{role_unit1[b]}} & unit1_wr_data);
    end
  end

  // return read data to each role
  // A role keeps its buffer until its clients are idle, so the current role
  // also selects the data of reads issued three cycles earlier.
  always_comb begin
    unit0_rd_data = '0;
    unit1_rd_data = '0;
    for (int b = 0; b < 3; b++) begin
      unit0_rd_data = unit0_rd_data | ({32{role_unit0[b]}} & bank_rd_data[b]);
      unit1_rd_data = unit1_rd_data | ({32{role_unit1[b]}} & bank_rd_data[b]);
    end
  end

  // work buffers W0, W1, W2
  kp_sram_2p_256x32 u_w0 (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr[0]),
    .rd_data (bank_rd_data[0]),
    .wr_en   (bank_wr_en[0]),
    .wr_addr (bank_wr_addr[0]),
    .wr_data (bank_wr_data[0])
  );

  kp_sram_2p_256x32 u_w1 (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr[1]),
    .rd_data (bank_rd_data[1]),
    .wr_en   (bank_wr_en[1]),
    .wr_addr (bank_wr_addr[1]),
    .wr_data (bank_wr_data[1])
  );

  kp_sram_2p_256x32 u_w2 (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (bank_rd_en[2]),
    .rd_addr (bank_rd_addr[2]),
    .rd_data (bank_rd_data[2]),
    .wr_en   (bank_wr_en[2]),
    .wr_addr (bank_wr_addr[2]),
    .wr_data (bank_wr_data[2])
  );

endmodule
