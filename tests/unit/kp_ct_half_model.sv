// Corner-turn half model for unit tests

module kp_ct_half_model (
  input  logic        clk,
  input  logic        ct_rd_en,
  input  logic        ct_wr_en,
  input  logic        ct_macro,
  input  logic [8:0]  ct_addr,
  input  logic [63:0] ct_wdata,
  input  logic [1:0]  ct_slot_we,
  output logic [63:0] ct_rdata
);

  // Read data comes three cycles after the request, and a write lands at
  // the end of the cycle after the request, as through the banks and the
  // wrapper. Cycles without read data return a marker word.
  logic [63:0] memory [1024];
  logic        read_valid [3];
  logic [9:0]  read_index;
  logic [63:0] read_word [2];
  logic        write_pending;
  logic [9:0]  write_index;
  logic [63:0] write_word;
  logic [1:0]  write_slots;
  int          reads;
  int          writes;

  always @(posedge clk) begin
    assert (!(ct_rd_en && ct_wr_en)) else $error("read and write in one cycle");
    read_valid[0] <= ct_rd_en;
    read_valid[1] <= read_valid[0];
    read_valid[2] <= read_valid[1];
    read_index <= {ct_macro, ct_addr};
    read_word[0] <= memory[read_index];
    read_word[1] <= read_word[0];
    write_pending <= ct_wr_en;
    write_index <= {ct_macro, ct_addr};
    write_word <= ct_wdata;
    write_slots <= ct_slot_we;
    if (write_pending && write_slots[0]) begin
      memory[write_index][31:0] <= write_word[31:0];
    end
    if (write_pending && write_slots[1]) begin
      memory[write_index][63:32] <= write_word[63:32];
    end
    reads <= reads + int'(ct_rd_en);
    writes <= writes + int'(ct_wr_en);
  end

  assign ct_rdata = read_valid[2] ? read_word[1] : 64'hDEADBEEF_DEADBEEF;

endmodule
