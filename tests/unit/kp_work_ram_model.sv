// Work buffer model for unit tests

module kp_work_ram_model (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);

  // A write lands at the end of the cycle after wr_en, and read data comes
  // 3 cycles after rd_en, so a read one cycle after a write sees the new
  // word. Cycles without read data return a marker word.
  logic [31:0] memory [256];
  logic        read_valid [3];
  logic [7:0]  read_address;
  logic [31:0] read_word [2];
  logic        write_pending;
  logic [7:0]  write_address;
  logic [31:0] write_word;

  always @(posedge clk) begin
    read_valid[0] <= rd_en;
    read_valid[1] <= read_valid[0];
    read_valid[2] <= read_valid[1];
    read_address <= rd_addr;
    read_word[0] <= memory[read_address];
    read_word[1] <= read_word[0];
    write_pending <= wr_en;
    write_address <= wr_addr;
    write_word <= wr_data;
    if (write_pending) begin
      memory[write_address] <= write_word;
    end
  end

  assign rd_data = read_valid[2] ? read_word[1] : 32'hDEADBEEF;

endmodule
