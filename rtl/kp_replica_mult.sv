// Replica multiplier

module kp_replica_mult (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        use_b,
  output logic        busy,
  output logic        done,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [8:0]  host_addr,
  input  logic [23:0] host_wdata,
  output logic        host_ack,
  output logic [23:0] host_rdata
);

  // Replica bin bitrev8(n) is stored at address n, so the replica RAM is read
  // 2 cycles after the work buffer at the same address and both words arrive
  // together. The product is written 7 cycles after its work-buffer read.
  localparam logic [8:0] REPLICA_DELAY = 9'd2;
  localparam logic [8:0] WRITE_DELAY = 9'd7;
  localparam logic [8:0] LAST_WRITE = 9'd262;

  logic        use_b_q;
  logic [8:0]  count;
  logic        active;
  logic        reading;
  logic        replica_reading;
  logic        writing;
  logic [7:0]  replica_count;
  logic [7:0]  write_count;

  logic        host_launch;
  logic [1:0]  host_wait;

  logic        replica_rd_en;
  logic        replica_wr_en;
  logic [7:0]  replica_addr;
  logic [47:0] replica_word;
  logic [23:0] factor;

  logic [31:0] read_q;
  logic signed [15:0] product_re;
  logic signed [15:0] product_im;

  // count the bins
  assign active = start | (busy & ~done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_b_q <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      if (start) begin
        use_b_q <= use_b;
      end
      busy <= start | (busy & ~done);
      done <= busy & (count == LAST_WRITE);
      count <= active ? count + 9'd1 : 9'd0;
    end
  end

  assign reading = active & ~count[8];
  assign replica_reading = busy & (count >= REPLICA_DELAY) & (count < REPLICA_DELAY + 9'd256);
  assign writing = busy & ~done & (count >= WRITE_DELAY);
  assign replica_count = 8'(count - REPLICA_DELAY);
  assign write_count = 8'(count - WRITE_DELAY);

  // drive the work buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
      wr_en <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
    end else begin
      rd_en <= reading;
      rd_addr <= reading ? count[7:0] : 8'd0;
      wr_en <= writing;
      wr_addr <= writing ? write_count : 8'd0;
      wr_data <= writing ? {product_re, product_im} : 32'd0;
    end
  end

  // serve the host
  // A host access starts only while the multiplier is idle and takes the
  // replica RAM for its first cycle alone, which ends before the multiplier's
  // first replica read 2 cycles after start. The acknowledge follows the read
  // data 3 cycles after the start of the access.
  assign host_launch = host_req & ~start & ~busy & ~(|host_wait) & ~host_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait <= '0;
      host_ack <= 1'b0;
    end else begin
      host_wait <= {host_wait[0], host_launch};
      host_ack <= host_wait[1];
    end
  end

  assign host_rdata = host_addr[8] ? replica_word[23:0] : replica_word[47:24];

  // share the replica RAM
  assign replica_rd_en = replica_reading | (host_launch & ~host_we);
  assign replica_wr_en = host_launch & host_we;
  assign replica_addr = (replica_reading ? replica_count : 8'd0) | (host_launch ? bit_reverse(host_addr[7:0]) : 8'd0);

  kp_sram_1p_256x48 u_replica_ram (
    .clk      (clk),
    .rd_en    (replica_rd_en),
    .wr_en    (replica_wr_en),
    .addr     (replica_addr),
    .wr_data  ({host_wdata, host_wdata}),
    .field_we ({~host_addr[8], host_addr[8]}),
    .rd_data  (replica_word)
  );

  // multiply by the conjugate replica
  always_ff @(posedge clk) begin
    read_q <= rd_data;
  end

  assign factor = use_b_q ? replica_word[23:0] : replica_word[47:24];

  kp_cmul u_cmul (
    .clk  (clk),
    .conj (1'b1),
    .d_re (read_q[31:16]),
    .d_im (read_q[15:0]),
    .f_re (factor[23:12]),
    .f_im (factor[11:0]),
    .p_re (product_re),
    .p_im (product_im)
  );

  // check the handshake
  always_ff @(posedge clk) begin
    assert (!(start && busy));
  end

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      bit_reverse[i] = value[7 - i];
    end
  endfunction

endmodule
