// Doppler engine

module kp_doppler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         pair,
  input  logic [255:0] window,
  output logic         busy,
  output logic         done,
  // corner turn
  output logic         ct_rd_en,
  output logic         ct_wr_en,
  output logic         ct_macro,
  output logic [8:0]   ct_addr,
  output logic [63:0]  ct_wdata,
  output logic [1:0]   ct_slot_we,
  input  logic [63:0]  ct_rdata
);

  // A gate takes a slot of 16 cycles. Its reads fall on the even cycles of
  // its own slot and its writes on the odd cycles of the slot two later, so
  // no macro ever sees a read and a write together. Two slots after the
  // last gate drain the pipeline.
  localparam logic [7:0] LAST_READ_SLOT = 8'd127;
  localparam logic [7:0] FIRST_WRITE_SLOT = 8'd2;
  localparam logic [7:0] LAST_SLOT = 8'd129;

  // stream times, in cycles after the first read of a gate
  localparam int T_COEF = 3;
  localparam int T_STAGE0 = 7;
  localparam int T_TWIDDLE0 = 9;
  localparam int T_ROUND0 = 11;
  localparam int T_STAGE1 = 12;
  localparam int T_FIFO1 = 17;
  localparam int T_TWIDDLE1 = 21;
  localparam int T_STAGE2 = 21;
  localparam int T_FIFO2 = 23;
  localparam int T_TWIDDLE2 = 26;
  localparam int T_STAGE3 = 26;

  typedef struct packed {
    logic signed [15:0] re;
    logic signed [15:0] im;
  } sample_t;

  // position in the pass
  logic         pair_q;
  logic         pair_now;
  logic [7:0]   slot;
  logic [3:0]   cycle;
  logic [7:0]   next_slot;
  logic [3:0]   next_cycle;
  logic         next_active;
  logic [5:0]   write_pair;
  logic         next_read;
  logic         next_write;
  logic [2:0]   read_step;
  logic [2:0]   read_word;
  logic [2:0]   write_word;

  // input words and window
  logic [63:0]  word_a;
  logic [31:0]  word_b_upper;
  logic [3:0]  coef_item;
  logic [3:0]   coef_position;
  logic signed [15:0] coef;
  sample_t      window_in;
  logic signed [23:0] part_re_high;
  logic signed [23:0] part_re_low;
  logic signed [23:0] part_im_high;
  logic signed [23:0] part_im_low;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  sample_t      windowed;

  // stage 0
  // Each stage decodes only the bits of its stream index that it needs.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   item0;
  logic [3:0]   item0_twiddle;
  logic [3:0]   item0_round;
  sample_t      held0;
  sample_t      sum0;
  sample_t      diff0;
  sample_t      sum0_delay [2];
  logic signed [11:0] twiddle_c;
  logic signed [11:0] twiddle_s;
  logic signed [11:0] factor_x;
  logic signed [11:0] factor_y;
  logic signed [15:0] operand_x;
  logic signed [15:0] operand_y;
  logic signed [21:0] part_x_high;
  logic signed [21:0] part_x_low;
  logic signed [21:0] part_y_high;
  logic signed [21:0] part_y_low;
  logic signed [27:0] product0;
  logic signed [15:0] rounded0;
  logic signed [15:0] real0;
  sample_t      stage0;

  // stage 1
  logic [3:0]   item1;
  logic [3:0]   item1_fifo;
  logic [3:0]   item1_op;
  logic [3:0]   item1_scale;
  logic [3:0]   item1_sign;
  sample_t      delay1 [5];
  sample_t      fifo1 [3];
  sample_t      diff1;
  logic signed [16:0] op1_re;
  logic signed [16:0] op1_im;
  logic signed [16:0] op1_re_q;
  logic signed [16:0] op1_im_q;
  logic signed [16:0] op1_re_d;
  logic signed [16:0] op1_im_d;
  logic signed [26:0] scale1_re;
  logic signed [26:0] scale1_im;
  logic signed [27:0] product1_re;
  logic signed [27:0] product1_im;
  sample_t      twiddled1;
  sample_t      stage1;

  // stage 2
  logic [3:0]   item2;
  logic [3:0]   item2_fifo;
  logic [3:0]   item2_twiddle;
  sample_t      delay2 [2];
  sample_t      fifo2 [2];
  sample_t      diff2;
  sample_t      twiddled2;
  sample_t      stage2;

  // stage 3
  logic [3:0]   item3;
  /* verilator lint_on UNUSEDSIGNAL */
  sample_t      delay3 [2];
  sample_t      diff3;
  sample_t      twiddled3;
  sample_t      stage3;

  // magnitude
  logic [15:0]  abs_re;
  logic [15:0]  abs_im;
  logic [15:0]  magnitude;
  logic [15:0]  magnitude_prev;

  // arithmetic helpers
  // rne(value / 2^shift) with ties to even, then clamped to 16 bits
  function automatic logic signed [15:0] round_sat(input logic signed [33:0] value, input int shift);
    logic signed [33:0] quotient;
    logic               round_up;
    quotient = value >>> shift;
    round_up = value[shift - 1] & ((value & ((34'sd1 <<< (shift - 1)) - 34'sd1)) != '0 | quotient[0]);
    quotient = quotient + {33'd0, round_up};
    if (quotient[33:15] != {19{quotient[33]}}) begin
      return quotient[33] ? 16'sh8000 : 16'sh7FFF;
    end
    return quotient[15:0];
  endfunction

  function automatic sample_t half_sum(input sample_t a, input sample_t b);
    sample_t result;
    result.re = round_sat(34'(a.re) + 34'(b.re), 1);
    result.im = round_sat(34'(a.im) + 34'(b.im), 1);
    return result;
  endfunction

  function automatic sample_t half_diff(input sample_t a, input sample_t b);
    sample_t result;
    result.re = round_sat(34'(a.re) - 34'(b.re), 1);
    result.im = round_sat(34'(a.im) - 34'(b.im), 1);
    return result;
  endfunction

  // rne(x * 2047 / 2048) is x - rne(x / 2048) exactly, and never overflows
  function automatic logic signed [15:0] scale2047(input logic signed [15:0] value);
    logic signed [33:0] scaled;
    logic               round_up;
    scaled = 34'(value) >>> 11;
    round_up = value[10] & ((value[9:0] != '0) | scaled[0]);
    return value - (16'(scaled) + {15'd0, round_up});
  endfunction

  function automatic logic [15:0] abs16(input logic signed [15:0] value);
    return value[15] ? 16'(-value) : 16'(value);
  endfunction

  // count slots and cycles
  assign pair_now = start ? pair : pair_q;

  always_comb begin
    next_active = 1'b0;
    next_slot = '0;
    next_cycle = '0;
    if (start) begin
      next_active = 1'b1;
    end else if (busy && !((slot == LAST_SLOT) && (cycle == 4'd15))) begin
      next_active = 1'b1;
      next_cycle = cycle + 4'd1;
      next_slot = slot + {7'd0, cycle == 4'd15};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_q <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      slot <= '0;
      cycle <= '0;
    end else begin
      pair_q <= pair_now;
      busy <= next_active;
      done <= next_active && (next_slot == LAST_SLOT) && (next_cycle == 4'd15);
      slot <= next_slot;
      cycle <= next_cycle;
    end
  end

  // schedule reads and writes
  // Reads take words 0, 4, 1, 5, 2, 6, 3, 7 of the gate, so that positions
  // p and p + 8 reach the first butterfly one cycle apart. Pair mode skips
  // the words of positions 8 to 15.
  assign read_step = next_cycle[3:1];
  assign read_word = {read_step[0], read_step[2:1]};
  assign next_read = next_active && !next_cycle[0] && (next_slot <= LAST_READ_SLOT) && !(pair_now && read_step[0]);
  assign write_pair = next_slot[6:1] - FIRST_WRITE_SLOT[6:1];
  assign next_write = next_active && next_cycle[0] && (next_slot >= FIRST_WRITE_SLOT);

  // Bins leave in the order {t1, t2, t3, t0} of the stream index t, so the
  // two bins of a word leave together in 16-point mode. In pair mode a word
  // holds bins {t1, t2, 0} and {t1, t2, 1}, eight items apart, so each bin
  // is written into its own slot.
  assign write_word = pair_q ? {1'b0, next_cycle[1], next_cycle[2]} : {next_cycle[1], next_cycle[2], next_cycle[3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_rd_en <= 1'b0;
      ct_wr_en <= 1'b0;
      ct_macro <= 1'b0;
      ct_addr <= '0;
      ct_wdata <= '0;
      ct_slot_we <= '0;
    end else begin
      ct_rd_en <= next_read;
      ct_wr_en <= next_write;
      ct_macro <= (next_read | next_write) & next_slot[0];
      if (next_read) begin
        ct_addr <= {next_slot[6:1], read_word};
      end else if (next_write) begin
        ct_addr <= {write_pair, write_word};
      end else begin
        ct_addr <= '0;
      end
      if (next_write) begin
        ct_wdata <= {16'd0, pair_q ? magnitude_prev : magnitude, 16'd0, magnitude_prev};
        ct_slot_we <= pair_q ? {next_cycle[3], ~next_cycle[3]} : 2'b11;
      end else begin
        ct_wdata <= '0;
        ct_slot_we <= '0;
      end
    end
  end

  // hold the input words
  // Word A of each pair of reads is used twice over the next four cycles,
  // and the upper sample of word B once, two cycles after it arrives.
  always_ff @(posedge clk) begin
    if (cycle[1:0] == 2'd3) begin
      word_a <= ct_rdata;
    end
    if (cycle[1:0] == 2'd1) begin
      word_b_upper <= ct_rdata[63:32];
    end
  end

  // pick the window coefficient
  // Stream item t holds position {t0, t3, t2, t1}. Pair mode repeats each
  // position, so the first butterfly passes it through unchanged.
  assign coef_item = cycle - 4'(T_COEF);
  assign coef_position = {coef_item[0] & ~pair_q, coef_item[3], coef_item[2], coef_item[1]};

  always_ff @(posedge clk) begin
    coef <= window[coef_position * 16 +: 16];
  end

  // select the sample
  // The lower sample of word B goes straight from the read data into the
  // multiplier, because registering it would cost the cycle that keeps the
  // writes on odd cycles.
  always_comb begin
    case (cycle[1:0])
      2'd0: window_in = word_a[31:0];
      2'd1: window_in = pair_q ? word_a[31:0] : ct_rdata[31:0];
      2'd2: window_in = word_a[63:32];
      default: window_in = pair_q ? word_a[63:32] : word_b_upper;
    endcase
  end

  // multiply by the window
  always_ff @(posedge clk) begin
    part_re_high <= window_in.re * $signed(coef[15:8]);
    part_re_low <= window_in.re * $signed({1'b0, coef[7:0]});
    part_im_high <= window_in.im * $signed(coef[15:8]);
    part_im_low <= window_in.im * $signed({1'b0, coef[7:0]});
  end

  always_ff @(posedge clk) begin
    product_re <= (32'(part_re_high) <<< 8) + 32'(part_re_low);
    product_im <= (32'(part_im_high) <<< 8) + 32'(part_im_low);
  end

  always_ff @(posedge clk) begin
    windowed.re <= round_sat(34'(product_re), 15);
    windowed.im <= round_sat(34'(product_im), 15);
  end

  // stage 0 butterfly, positions p and p + 8
  assign item0 = cycle - 4'(T_STAGE0);

  always_ff @(posedge clk) begin
    if (!item0[0]) begin
      held0 <= windowed;
    end
    if (item0[0]) begin
      sum0 <= half_sum(held0, windowed);
      diff0 <= half_diff(held0, windowed);
    end
    sum0_delay[0] <= sum0;
    sum0_delay[1] <= sum0_delay[0];
  end

  // stage 0 twiddle, W(16 i)
  // One multiplier pair forms the real part and then the imaginary part,
  // since a difference arrives only every other cycle. The factors are
  // c(16 i) and s(16 i) of the twiddle table.
  assign item0_twiddle = cycle - 4'(T_TWIDDLE0);

  always_comb begin
    case (item0_twiddle[3:1])
      3'd0: begin
        twiddle_c = 12'sd2047;
        twiddle_s = 12'sd0;
      end
      3'd1: begin
        twiddle_c = 12'sd1892;
        twiddle_s = 12'sd784;
      end
      3'd2: begin
        twiddle_c = 12'sd1448;
        twiddle_s = 12'sd1448;
      end
      3'd3: begin
        twiddle_c = 12'sd784;
        twiddle_s = 12'sd1892;
      end
      3'd4: begin
        twiddle_c = 12'sd0;
        twiddle_s = 12'sd2047;
      end
      3'd5: begin
        twiddle_c = -12'sd784;
        twiddle_s = 12'sd1892;
      end
      3'd6: begin
        twiddle_c = -12'sd1448;
        twiddle_s = 12'sd1448;
      end
      default: begin
        twiddle_c = -12'sd1892;
        twiddle_s = 12'sd784;
      end
    endcase
  end

  // real part re c + im s, then imaginary part im c - re s
  assign operand_x = item0_twiddle[0] ? diff0.im : diff0.re;
  assign operand_y = item0_twiddle[0] ? diff0.re : diff0.im;
  assign factor_x = twiddle_c;
  assign factor_y = item0_twiddle[0] ? -twiddle_s : twiddle_s;

  always_ff @(posedge clk) begin
    part_x_high <= operand_x * $signed(factor_x[11:6]);
    part_x_low <= operand_x * $signed({1'b0, factor_x[5:0]});
    part_y_high <= operand_y * $signed(factor_y[11:6]);
    part_y_low <= operand_y * $signed({1'b0, factor_y[5:0]});
  end

  always_ff @(posedge clk) begin
    product0 <= ((28'(part_x_high) + 28'(part_y_high)) <<< 6) + 28'(part_x_low) + 28'(part_y_low);
  end

  assign item0_round = cycle - 4'(T_ROUND0);
  assign rounded0 = round_sat(34'(product0), 11);

  always_ff @(posedge clk) begin
    if (!item0_round[0]) begin
      real0 <= rounded0;
      stage0 <= sum0_delay[1];
    end else begin
      stage0 <= {real0, rounded0};
    end
  end

  // stage 1, positions p and p + 4, delay 8
  // The twiddle pipeline runs inside the delay line: inputs wait five
  // cycles before the shared three-entry FIFO, and differences enter it
  // after the difference register and four multiplier stages.
  assign item1 = cycle - 4'(T_STAGE1);
  assign item1_fifo = cycle - 4'(T_FIFO1);

  always_ff @(posedge clk) begin
    delay1[0] <= stage0;
    for (int step = 1; step < 5; step++) begin
      delay1[step] <= delay1[step - 1];
    end
    fifo1[0] <= item1_fifo[3] ? twiddled1 : delay1[4];
    fifo1[1] <= fifo1[0];
    fifo1[2] <= fifo1[1];
    stage1 <= item1[3] ? half_sum(fifo1[2], stage0) : fifo1[2];
    diff1 <= half_diff(fifo1[2], stage0);
  end

  // stage 1 twiddle, W(32 i)
  // c(32) = s(32) = 1448, and c(0) = s(64) = 2047 after the clamp, so
  // every product is 1448 or 2047 times a sum, a difference or a part.
  assign item1_op = cycle - 4'(T_TWIDDLE1);
  assign item1_scale = item1_op - 4'd1;
  assign item1_sign = item1_op - 4'd2;

  always_comb begin
    case (item1_op[2:1])
      2'd0: begin
        op1_re = 17'(diff1.re);
        op1_im = 17'(diff1.im);
      end
      2'd1: begin
        op1_re = 17'(diff1.re) + 17'(diff1.im);
        op1_im = 17'(diff1.im) - 17'(diff1.re);
      end
      2'd2: begin
        op1_re = 17'(diff1.im);
        op1_im = 17'(diff1.re);
      end
      default: begin
        op1_re = 17'(diff1.im) - 17'(diff1.re);
        op1_im = 17'(diff1.re) + 17'(diff1.im);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    op1_re_q <= op1_re;
    op1_im_q <= op1_im;
  end

  // 1448 x = 2048 x - 600 x and 2047 x = 2048 x - x
  always_ff @(posedge clk) begin
    if (item1_scale[1]) begin
      scale1_re <= (27'(op1_re_q) <<< 9) + (27'(op1_re_q) <<< 6) + (27'(op1_re_q) <<< 4) + (27'(op1_re_q) <<< 3);
      scale1_im <= (27'(op1_im_q) <<< 9) + (27'(op1_im_q) <<< 6) + (27'(op1_im_q) <<< 4) + (27'(op1_im_q) <<< 3);
    end else begin
      scale1_re <= 27'(op1_re_q);
      scale1_im <= 27'(op1_im_q);
    end
    op1_re_d <= op1_re_q;
    op1_im_d <= op1_im_q;
  end

  // W(64) and W(96) negate the imaginary product
  always_ff @(posedge clk) begin
    product1_re <= (28'(op1_re_d) <<< 11) - 28'(scale1_re);
    if (item1_sign[2]) begin
      product1_im <= 28'(scale1_im) - (28'(op1_im_d) <<< 11);
    end else begin
      product1_im <= (28'(op1_im_d) <<< 11) - 28'(scale1_im);
    end
  end

  always_ff @(posedge clk) begin
    twiddled1.re <= round_sat(34'(product1_re), 11);
    twiddled1.im <= round_sat(34'(product1_im), 11);
  end

  // stage 2, positions p and p + 2, delay 4
  assign item2 = cycle - 4'(T_STAGE2);
  assign item2_fifo = cycle - 4'(T_FIFO2);
  assign item2_twiddle = cycle - 4'(T_TWIDDLE2);

  always_ff @(posedge clk) begin
    delay2[0] <= stage1;
    delay2[1] <= delay2[0];
    fifo2[0] <= item2_fifo[2] ? twiddled2 : delay2[1];
    fifo2[1] <= fifo2[0];
    stage2 <= item2[2] ? half_sum(fifo2[1], stage1) : fifo2[1];
    diff2 <= half_diff(fifo2[1], stage1);
  end

  // stage 2 twiddle, W(0) or W(64)
  always_ff @(posedge clk) begin
    if (item2_twiddle[1]) begin
      twiddled2.re <= scale2047(diff2.im);
      twiddled2.im <= -scale2047(diff2.re);
    end else begin
      twiddled2.re <= scale2047(diff2.re);
      twiddled2.im <= scale2047(diff2.im);
    end
  end

  // stage 3, positions p and p + 1, delay 2, twiddle W(0)
  assign item3 = cycle - 4'(T_STAGE3);

  always_ff @(posedge clk) begin
    delay3[0] <= stage2;
    delay3[1] <= delay3[0];
    stage3 <= item3[1] ? half_sum(delay3[1], stage2) : twiddled3;
    diff3 <= half_diff(delay3[1], stage2);
    twiddled3.re <= scale2047(diff3.re);
    twiddled3.im <= scale2047(diff3.im);
  end

  // magnitude, max plus half the min
  always_ff @(posedge clk) begin
    abs_re <= abs16(stage3.re);
    abs_im <= abs16(stage3.im);
  end

  always_ff @(posedge clk) begin
    if (abs_re >= abs_im) begin
      magnitude <= abs_re + (abs_im >> 1) + {15'd0, abs_im[0] & abs_im[1]};
    end else begin
      magnitude <= abs_im + (abs_re >> 1) + {15'd0, abs_re[0] & abs_re[1]};
    end
    magnitude_prev <= magnitude;
  end

endmodule
