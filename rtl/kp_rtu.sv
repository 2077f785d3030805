// Range transform unit

module kp_rtu #(
  parameter bit REPLICA = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        start,
  input  logic        inverse,
  input  logic        multiply,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        use_b,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        busy,
  output logic        done,
  output logic        multiplying,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        replica_rd_en,
  output logic [7:0]  replica_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] replica_rd_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  // A stage issues 256 reads and then drains for 8 cycles. The write of the
  // top result leaves 8 cycles after the first read of its butterfly.
  localparam logic [8:0] LAST_COUNT = 9'd263;
  localparam logic [8:0] WRITE_DELAY = 9'd8;

  // The replica multiply is one pass of 256 reads. Its product is written 7
  // cycles after the read, so that done comes 263 cycles after start.
  localparam logic [8:0] MULTIPLY_WRITE_DELAY = 9'd7;
  localparam logic [8:0] MULTIPLY_LAST_COUNT = 9'd262;

  logic        inverse_q;
  logic        multiply_q;
  logic [2:0]  stage;
  logic [8:0]  count;
  logic        active;
  logic        mode;
  logic        multiply_mode;
  logic        last_count;
  logic [2:0]  position;
  logic [2:0]  shift;
  logic        reading;
  logic        writing;
  logic [8:0]  write_delay;
  logic [7:0]  write_count;
  logic [7:0]  read_address;
  logic [7:0]  write_address;
  logic [6:0]  twiddle_index;
  logic [6:0]  k_q;
  logic signed [11:0] c;
  logic signed [11:0] s;
  logic signed [11:0] factor_re;
  logic signed [11:0] factor_im;

  logic [31:0] read_q;
  logic [31:0] top_q;
  logic [31:0] top_sum_q;
  logic [31:0] bottom_q;
  logic [31:0] other;
  logic [31:0] top_sum;
  logic [31:0] bottom_difference;
  logic [31:0] factor_input;
  logic signed [15:0] product_re;
  logic signed [15:0] product_im;
  logic [31:0] write_word;
  logic        top_clk;
  logic        sum_clk;

  // sequence the stages
  assign active = start | (busy & ~done);
  assign mode = start ? inverse : inverse_q;
  assign last_count = multiply_q ? (count == MULTIPLY_LAST_COUNT) : ((stage == 3'd7) & (count == LAST_COUNT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_q <= 1'b0;
      done <= 1'b0;
      count <= '0;
      stage <= '0;
    end else begin
      if (start) begin
        inverse_q <= inverse;
      end
      done <= busy & last_count;
      count <= (active && count != LAST_COUNT) ? count + 9'd1 : 9'd0;
      if (active && count == LAST_COUNT) begin
        stage <= stage + 3'd1;
      end
    end
  end

  // Busy holds off host accesses to the replica RAM, whose pin registers
  // have no reset, so it resets on the clk edge alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= start | (busy & ~done);
    end
  end

  // The two words of a butterfly differ in address bit `position`: 7 - stage
  // for decimation in frequency and stage for decimation in time.
  assign position = mode ? stage : ~stage;
  assign shift = mode ? ~stage : stage;

  // address the butterflies
  // The forward transform reads the top word first and the inverse reads the
  // bottom word first, so that its twiddle multiply can start a cycle earlier.
  // Both write the top result first. The multiply streams in address order.
  assign write_delay = multiply_q ? MULTIPLY_WRITE_DELAY : WRITE_DELAY;
  assign reading = active & ~count[8];
  assign writing = busy & ~done & (count >= write_delay);
  assign write_count = 8'(count - write_delay);
  assign read_address = multiply_mode ? count[7:0] : insert_bit(count[7:1], position, count[0] ^ mode);
  assign write_address = multiply_q ? write_count : insert_bit(write_count[7:1], position, write_count[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
      wr_en <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
    end else begin
      rd_en <= reading;
      rd_addr <= reading ? read_address : 8'd0;
      wr_en <= writing;
      wr_addr <= writing ? write_address : 8'd0;
      wr_data <= write_word;
    end
  end

  // look up the twiddle
  // The factor reaches the multiplier 2 cycles after k_q is loaded, in the
  // cycle that the butterfly's multiplier operand arrives.
  assign twiddle_index = count[7:1] - (mode ? 7'd1 : 7'd2);

  always_ff @(posedge clk) begin
    k_q <= twiddle_index << shift;
  end

  kp_twiddle_rom u_twiddle_rom (
    .clk (clk),
    .k   (k_q),
    .c   (c),
    .s   (s)
  );

  // read the replica
  // Replica bin bitrev8(n) lies at address n, so the replica RAM is read at
  // the work-buffer address in the same cycle, and its registered word meets
  // the work word at the multiplier. The multiplier conjugates the replica
  // itself, because negating an imaginary part of -2048 overflows 12 bits.
  if (REPLICA) begin : g_replica
    logic        use_b_q;
    logic [23:0] replica_q;

    assign multiply_mode = start ? multiply : multiply_q;

    // reset on the edge, since these registers reach the RAM's pin registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        multiply_q <= 1'b0;
        use_b_q <= 1'b0;
        replica_rd_en <= 1'b0;
        replica_rd_addr <= '0;
      end else begin
        if (start) begin
          multiply_q <= multiply;
          use_b_q <= use_b;
        end
        replica_rd_en <= reading & multiply_mode;
        replica_rd_addr <= (reading & multiply_mode) ? count[7:0] : 8'd0;
      end
    end

    always_ff @(posedge clk) begin
      replica_q <= use_b_q ? replica_rd_data[23:0] : replica_rd_data[47:24];
    end

    assign factor_re = multiply_q ? replica_q[23:12] : c;
    assign factor_im = multiply_q ? replica_q[11:0] : s;

    // multiplying holds off host accesses to the replica RAM and keeps its
    // clock running, from the start of a multiply until busy falls.
    assign multiplying = (start & multiply) | (busy & multiply_q);
  end else begin : g_no_replica
    assign multiply_mode = 1'b0;
    assign multiply_q = 1'b0;
    assign replica_rd_en = 1'b0;
    assign replica_rd_addr = '0;
    assign factor_re = c;
    assign factor_im = s;
    assign multiplying = 1'b0;
  end

  // capture the words
  // top_q keeps the top word until the butterfly adder takes it: one cycle
  // later in the forward transform, three in the inverse.
  always_ff @(posedge clk) begin
    read_q <= rd_data;
  end

  kp_clock_gate u_top_gate (
    .clk     (clk),
    .en      (count[0] ^ inverse_q),
    .test_en (test_en),
    .gclk    (top_clk)
  );

  always_ff @(posedge top_clk) begin
    top_q <= read_q;
  end

  // add and subtract
  assign other = inverse_q ? bottom_q : read_q;
  assign top_sum = {half_sum(top_q[31:16], other[31:16]), half_sum(top_q[15:0], other[15:0])};
  assign bottom_difference = {half_difference(top_q[31:16], other[31:16]), half_difference(top_q[15:0], other[15:0])};

  // bottom_q alternates between the butterfly difference (even counts) and
  // the twiddle product (odd counts), which the inverse adds in the cycle
  // between.
  kp_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (!count[0]),
    .test_en (test_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    top_sum_q <= top_sum;
  end

  always_ff @(posedge clk) begin
    bottom_q <= count[0] ? {product_re, product_im} : bottom_difference;
  end

  // multiply by the twiddle or the replica
  // The inverse twiddle and the replica multiply take the word as read, the
  // forward twiddle takes the butterfly difference.
  assign factor_input = (inverse_q | multiply_q) ? read_q : bottom_q;

  // The butterflies take a product only in odd counts, two cycles after its
  // factors, so its slices load in odd counts and its sums in even ones.
  // The replica multiply takes one in every cycle.
  kp_cmul u_cmul (
    .clk         (clk),
    .test_en     (test_en),
    .load_slices (count[0] | multiply_q),
    .load_sums   (~count[0] | multiply_q),
    .conj        (~inverse_q),
    .d_re        (factor_input[31:16]),
    .d_im        (factor_input[15:0]),
    .f_re        (factor_re),
    .f_im        (factor_im),
    .p_re        (product_re),
    .p_im        (product_im)
  );

  // select the result to write
  always_comb begin
    if (!writing) begin
      write_word = '0;
    end else if (count[0] | multiply_q) begin
      write_word = inverse_q ? bottom_q : {product_re, product_im};
    end else begin
      write_word = inverse_q ? top_sum : top_sum_q;
    end
  end

  // check the handshake
  always_ff @(posedge clk) begin
    assert (!(start && busy));
    assert (!(start && multiply && inverse));
  end

  function automatic logic [7:0] insert_bit(input logic [6:0] index, input logic [2:0] bit_position, input logic value);
    logic [7:0] low_mask;
    logic [7:0] high_mask;
    low_mask = (8'd1 << bit_position) - 8'd1;
    high_mask = ~((8'd2 << bit_position) - 8'd1);
    return ({index, 1'b0} & high_mask) | ({1'b0, index} & low_mask) | (8'(value) << bit_position);
  endfunction

  // The sum of two 16-bit words halved with rounding to even stays within
  // -32768 .. 32767, so only the difference saturates.
  function automatic logic [15:0] half_sum(input logic signed [15:0] x, input logic signed [15:0] y);
    logic signed [16:0] total;
    logic signed [16:0] round_up;
    total = 17'(x) + 17'(y);
    round_up = {16'd0, total[0] & total[1]};
    return 16'((total >>> 1) + round_up);
  endfunction

  function automatic logic [15:0] half_difference(input logic signed [15:0] x, input logic signed [15:0] y);
    logic signed [16:0] total;
    logic signed [16:0] round_up;
    logic signed [16:0] rounded;
    total = 17'(x) - 17'(y);
    round_up = {16'd0, total[0] & total[1]};
    rounded = (total >>> 1) + round_up;
    if (rounded > 17'sd32767) begin
      return 16'h7FFF;
    end
    return rounded[15:0];
  endfunction

endmodule
