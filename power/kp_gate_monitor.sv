// Register clock gate monitor

module kp_gate_monitor (
  input logic       clk,
  input logic       reg_clk,
  input logic       rtu0_clk,
  input logic       rtu1_clk,
  input logic       scan_en,

  // corner-turn wrappers
  input logic [3:0] ct_read,
  input logic [3:0] ct_write,
  input logic [3:0] ct_address_clock,
  input logic [3:0] ct_write_clock,
  input logic [3:0] ct_read_data_clock,

  // work-buffer wrappers
  input logic [2:0] work_read,
  input logic [2:0] work_write,
  input logic [2:0] work_read_clock,
  input logic [2:0] work_write_clock,
  input logic [2:0] work_read_data_clock,

  // range units
  input logic [1:0] unit_count_odd,
  input logic [1:0] unit_inverse,
  input logic [1:0] unit_multiply,
  input logic [1:0] unit_top_clock,
  input logic [1:0] unit_top_sum_clock,
  input logic [1:0] unit_slice_clock,
  input logic [1:0] unit_product_sum_clock,

  // register port handshake
  input logic       reg_req,
  input logic       reg_ack,
  input logic       req_level,
  input logic       ack_sync,
  input logic       ready_sync,
  input logic       req_sync,
  input logic       armed,
  input logic       busy,
  input logic       ack_level,
  input logic       acc_done,
  input logic       hold_clock,
  input logic       read_data_clock,
  input logic       access_clock,
  input logic       respond_clock,

  // sample loader
  input logic       smp_valid,
  input logic       sample_clock
);

  localparam int GATES = 34;
  localparam string GATE_NAMES [GATES] = '{
    "u_ct_banks.g_bank[0].u_sram.u_addr_gate",
    "u_ct_banks.g_bank[0].u_sram.u_din_gate",
    "u_ct_banks.g_bank[0].u_sram.u_dout_gate",
    "u_ct_banks.g_bank[1].u_sram.u_addr_gate",
    "u_ct_banks.g_bank[1].u_sram.u_din_gate",
    "u_ct_banks.g_bank[1].u_sram.u_dout_gate",
    "u_ct_banks.g_bank[2].u_sram.u_addr_gate",
    "u_ct_banks.g_bank[2].u_sram.u_din_gate",
    "u_ct_banks.g_bank[2].u_sram.u_dout_gate",
    "u_ct_banks.g_bank[3].u_sram.u_addr_gate",
    "u_ct_banks.g_bank[3].u_sram.u_din_gate",
    "u_ct_banks.g_bank[3].u_sram.u_dout_gate",
    "u_work_banks.u_w0.u_rd_gate",
    "u_work_banks.u_w0.u_wr_gate",
    "u_work_banks.u_w0.u_dout_gate",
    "u_work_banks.u_w1.u_rd_gate",
    "u_work_banks.u_w1.u_wr_gate",
    "u_work_banks.u_w1.u_dout_gate",
    "u_work_banks.u_w2.u_rd_gate",
    "u_work_banks.u_w2.u_wr_gate",
    "u_work_banks.u_w2.u_dout_gate",
    "u_rtu0.u_top_gate",
    "u_rtu0.u_sum_gate",
    "u_rtu0.u_cmul.u_slice_gate",
    "u_rtu0.u_cmul.u_sum_gate",
    "g_unit1.u_rtu1.u_top_gate",
    "g_unit1.u_rtu1.u_sum_gate",
    "g_unit1.u_rtu1.u_cmul.u_slice_gate",
    "g_unit1.u_rtu1.u_cmul.u_sum_gate",
    "u_cfg_port.u_hold_gate",
    "u_cfg_port.u_rdata_gate",
    "u_cfg_port.u_access_gate",
    "u_cfg_port.u_respond_gate",
    "u_loader.u_sample_gate"
  };

  logic [GATES-1:0] source_clock;
  logic [GATES-1:0] gated_clock;
  logic [GATES-1:0] load;

  longint edges [GATES];
  longint loads [GATES];
  longint cycles [GATES];
  longint spare [GATES];
  longint missed [GATES];

  // gather the corner-turn wrappers
  for (genvar bank = 0; bank < 4; bank++) begin : g_ct
    assign source_clock[3 * bank +: 3] = {3{clk}};
    assign gated_clock[3 * bank +: 3] = {ct_read_data_clock[bank], ct_write_clock[bank], ct_address_clock[bank]};
    assign load[3 * bank +: 3] = {ct_read[bank], ct_write[bank], ct_read[bank] | ct_write[bank]};
  end

  // gather the work-buffer wrappers
  for (genvar bank = 0; bank < 3; bank++) begin : g_work
    assign source_clock[12 + 3 * bank +: 3] = {3{clk}};
    assign gated_clock[12 + 3 * bank +: 3] = {work_read_data_clock[bank], work_write_clock[bank],
                                              work_read_clock[bank]};
    assign load[12 + 3 * bank +: 3] = {work_read[bank], work_write[bank], work_read[bank]};
  end

  // gather the range units
  // The butterfly takes its top word at count[0] ^ inverse_q, its sum at
  // even counts and the product two cycles after its factors, so the
  // multiplier's slices load at odd counts and its sums at even ones.
  // The replica multiply loads both in every cycle.
  assign source_clock[21 +: 4] = {4{rtu0_clk}};
  assign source_clock[25 +: 4] = {4{rtu1_clk}};

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    assign gated_clock[21 + 4 * unit +: 4] = {unit_product_sum_clock[unit], unit_slice_clock[unit],
                                              unit_top_sum_clock[unit], unit_top_clock[unit]};
    assign load[21 + 4 * unit +: 4] = {!unit_count_odd[unit] | unit_multiply[unit],
                                       unit_count_odd[unit] | unit_multiply[unit],
                                       !unit_count_odd[unit],
                                       unit_count_odd[unit] ^ unit_inverse[unit]};
  end

  // gather the register port
  // Each step is decoded again from the handshake registers: issue and
  // complete on reg_clk, start and respond on clk.
  assign source_clock[29 +: 4] = {clk, clk, reg_clk, reg_clk};
  assign gated_clock[29 +: 4] = {respond_clock, access_clock, read_data_clock, hold_clock};
  assign load[29] = reg_req && !req_level && !reg_ack && ready_sync && !ack_sync;
  assign load[30] = req_level && ack_sync;
  assign load[31] = req_sync && armed && !busy && !ack_level;
  assign load[32] = busy && acc_done && req_sync && !armed;

  // gather the sample loader
  assign source_clock[33] = clk;
  assign gated_clock[33] = sample_clock;
  assign load[33] = smp_valid;

  // count each gate
  // A read-data register loads in the cycle after the macro read, which
  // is two edges after the read request reaches the wrapper.
  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    kp_gate_counter #(
      .DELAY (gate < 21 && gate % 3 == 2 ? 2 : 0)
    ) u_counter (
      .clk     (source_clock[gate]),
      .gclk    (gated_clock[gate]),
      .scan_en (scan_en),
      .load    (load[gate]),
      .edges   (edges[gate]),
      .loads   (loads[gate]),
      .cycles  (cycles[gate]),
      .spare   (spare[gate]),
      .missed  (missed[gate])
    );
  end

  // report the counts when the run ends
  final begin
    for (int gate = 0; gate < GATES; gate++) begin
      $display("GATE %s edges %0d loads %0d cycles %0d spare %0d missed %0d", GATE_NAMES[gate],
               edges[gate], loads[gate], cycles[gate], spare[gate], missed[gate]);
    end
    $display("GATES %0d", GATES);
  end

endmodule
