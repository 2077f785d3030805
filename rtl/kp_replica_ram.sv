// Replica RAM and host port

module kp_replica_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reader_active,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [47:0] rd_data,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [8:0]  host_addr,
  input  logic [23:0] host_wdata,
  output logic        host_ack,
  output logic [23:0] host_rdata
);

  logic        host_launch;
  logic [1:0]  host_wait;

  logic        ram_rd_en;
  logic        ram_wr_en;
  logic [7:0]  ram_addr;

  // serve the host
  // reader_active is high from the multiply's start until its busy falls. A
  // host access starts only outside that window and takes the RAM for its
  // first cycle alone, which ends before the first multiply read one cycle
  // after start, so the multiply never waits. The acknowledge follows the
  // read data 3 cycles after the start of the access.
  assign host_launch = host_req & ~reader_active & ~(|host_wait) & ~host_ack;

  // reset on the edge, since the launch reaches the RAM's pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_wait <= '0;
      host_ack <= 1'b0;
    end else begin
      host_wait <= {host_wait[0], host_launch};
      host_ack <= host_wait[1];
    end
  end

  assign host_rdata = host_addr[8] ? rd_data[23:0] : rd_data[47:24];

  // share the RAM
  // Bin k of either replica is stored at address bitrev8(k), in the order
  // that the forward transform leaves its bins.
  assign ram_rd_en = rd_en | (host_launch & ~host_we);
  assign ram_wr_en = host_launch & host_we;
  assign ram_addr = rd_addr | (host_launch ? bit_reverse(host_addr[7:0]) : 8'd0);

  kp_sram_1p_256x48 u_ram (
    .clk      (clk),
    .rd_en    (ram_rd_en),
    .wr_en    (ram_wr_en),
    .addr     (ram_addr),
    .wr_data  ({host_wdata, host_wdata}),
    .field_we ({~host_addr[8], host_addr[8]}),
    .rd_data  (rd_data)
  );

  // check the priority
  always_ff @(posedge clk) begin
    assert (!(rd_en && host_launch));
  end

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      bit_reverse[i] = value[7 - i];
    end
  endfunction

endmodule
