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

  // Every gate owns a frame of 32 slots, in which the butterfly runs the
  // stages of that gate back to back. The next gate is read and windowed in
  // the second half of the frame, and the magnitudes leave in the first
  // slots of the following frame. A frame ahead of gate 0 reads it, and a
  // frame after gate 127 drains the writes.
  localparam logic [4:0] FIRST_SLOT = 5'd14;
  localparam logic [7:0] LAST_FRAME = 8'd128;
  localparam logic [4:0] LAST_SLOT = 5'd7;

  typedef struct packed {
    logic signed [15:0] re;
    logic signed [15:0] im;
  } sample_t;

  typedef struct packed {
    logic       valid;
    logic       last_stage;
    logic       second;
    logic [2:0] word;
    logic [4:0] read_a;
    logic [4:0] read_b;
    logic [3:0] top;
    logic [3:0] bottom;
    logic [2:0] twiddle;
  } issue_t;

  typedef struct packed {
    logic       valid;
    logic [4:0] entry;
    logic [3:0] position;
  } window_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] word;
  } read_t;

  // position in the pass
  logic         pair_q;
  logic [4:0]   slot;
  logic [7:0]   frame;
  logic [4:0]   next_slot;
  logic [7:0]   next_frame;
  logic [7:0]   next_read_frame;
  logic         next_active;

  // register file, entries 16 and 17 stage positions 7 and 15
  sample_t      entry [18];

  // butterfly
  issue_t       issue;
  issue_t       tag1;
  issue_t       tag2;
  issue_t       tag3;
  sample_t      operand_a;
  sample_t      operand_b;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  sample_t      top_value;
  sample_t      bottom_value;
  sample_t      bottom_q;
  sample_t      short_value;
  logic         top_write;
  logic         short_write;

  // twiddle factor W(16 j) = (c, -s)
  logic signed [11:0] factor_c;
  logic signed [11:0] factor_s;
  logic signed [11:0] factor_ns;

  // reads and window multiplies
  read_t        next_read;
  window_t      next_window;
  logic         next_window_valid;
  logic signed [15:0] coefficient;
  logic [2:0]   read_valid_q;
  logic [63:0]  read_word;
  logic [63:0]  source_word;
  sample_t      sample;

  // complex multiplier
  logic         twiddle_next;
  logic signed [15:0] mult_x [4];
  logic signed [11:0] mult_f [4];
  logic signed [21:0] part_high [4];
  logic signed [22:0] part_low [4];
  logic signed [31:0] product [4];
  logic signed [32:0] mult_sum_re;
  logic signed [32:0] mult_sum_im;
  logic [1:0]   mult_twiddle;
  logic [3:0]   mult_valid;
  logic [4:0]   mult_entry [4];
  sample_t      mult_value;

  // magnitudes and write-back
  sample_t      final_top;
  sample_t      final_bottom;
  issue_t       final_top_tag;
  issue_t       final_bottom_tag;
  logic [15:0]  abs_top_re;
  logic [15:0]  abs_top_im;
  logic [15:0]  abs_bottom_re;
  logic [15:0]  abs_bottom_im;
  logic         top_re_larger;
  logic         bottom_re_larger;
  issue_t       abs_top_tag;
  issue_t       abs_bottom_tag;
  logic [15:0]  magnitude_top;
  logic [15:0]  magnitude_bottom;
  issue_t       magnitude_top_tag;
  issue_t       magnitude_bottom_tag;
  logic [15:0]  held_top;
  logic [15:0]  held_bottom;
  logic [6:0]   write_gate;
  logic         write_top;
  logic         write_bottom;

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

  // rne(x * 2047 / 2048) is x - rne(x / 2048) exactly, and never overflows
  function automatic logic signed [15:0] rne2048(input logic signed [15:0] value);
    logic signed [15:0] scaled;
    logic               round_up;
    scaled = value >>> 11;
    round_up = value[10] & ((value[9:0] != '0) | scaled[0]);
    return scaled + {15'd0, round_up};
  endfunction

  function automatic logic [15:0] abs16(input logic signed [15:0] value);
    return value[15] ? 16'(-value) : 16'(value);
  endfunction

  // max plus half the min, rounded half to even
  function automatic logic [15:0] magnitude(input logic [15:0] a, input logic [15:0] b, input logic a_larger);
    logic [15:0] larger;
    logic [15:0] smaller;
    larger = a_larger ? a : b;
    smaller = a_larger ? b : a;
    return larger + (smaller >> 1) + {15'd0, smaller[0] & smaller[1]};
  endfunction

  // twiddles W(0) and W(64) take the shortcut, the others the multiplier
  function automatic logic uses_multiplier(input logic [2:0] twiddle);
    return twiddle[1:0] != 2'd0;
  endfunction

  function automatic issue_t butterfly(input logic [4:0] read_a, input logic [4:0] read_b,
                                       input logic [3:0] top, input logic [3:0] bottom,
                                       input logic [2:0] twiddle);
    issue_t result;
    result = '0;
    result.valid = 1'b1;
    result.read_a = read_a;
    result.read_b = read_b;
    result.top = top;
    result.bottom = bottom;
    result.twiddle = twiddle;
    return result;
  endfunction

  // The last stage pairs butterflies (q, q+1) and (q+N/2, q+N/2+1), whose
  // tops fill one word of bins and whose bottoms fill another.
  function automatic issue_t last_butterfly(input logic [3:0] top, input logic second, input logic [2:0] word);
    issue_t result;
    result = butterfly({1'b0, top}, {1'b0, top + 4'd1}, top, top + 4'd1, 3'd0);
    result.last_stage = 1'b1;
    result.second = second;
    result.word = word;
    return result;
  endfunction

  // butterfly schedule, by slot of the gate's frame
  function automatic issue_t butterfly_at(input logic pair_mode, input logic [4:0] at);
    issue_t result;
    result = '0;
    if (pair_mode) begin
      case (at)
        5'd0: result = butterfly(5'd0, 5'd4, 4'd0, 4'd4, 3'd0);
        5'd1: result = butterfly(5'd1, 5'd5, 4'd1, 4'd5, 3'd2);
        5'd2: result = butterfly(5'd2, 5'd6, 4'd2, 4'd6, 3'd4);
        5'd3: result = butterfly(5'd3, 5'd7, 4'd3, 4'd7, 3'd6);
        5'd8: result = butterfly(5'd0, 5'd2, 4'd0, 4'd2, 3'd0);
        5'd9: result = butterfly(5'd1, 5'd3, 4'd1, 4'd3, 3'd4);
        5'd10: result = butterfly(5'd4, 5'd6, 4'd4, 4'd6, 3'd0);
        5'd11: result = butterfly(5'd5, 5'd7, 4'd5, 4'd7, 3'd4);
        5'd24: result = last_butterfly(4'd0, 1'b0, 3'd0);
        5'd25: result = last_butterfly(4'd4, 1'b1, 3'd0);
        5'd26: result = last_butterfly(4'd2, 1'b0, 3'd0);
        5'd27: result = last_butterfly(4'd6, 1'b1, 3'd1);
        default: result = '0;
      endcase
    end else begin
      case (at)
        5'd0: result = butterfly(5'd0, 5'd8, 4'd0, 4'd8, 3'd0);
        5'd1: result = butterfly(5'd1, 5'd9, 4'd1, 4'd9, 3'd1);
        5'd2: result = butterfly(5'd2, 5'd10, 4'd2, 4'd10, 3'd2);
        5'd3: result = butterfly(5'd3, 5'd11, 4'd3, 4'd11, 3'd3);
        5'd4: result = butterfly(5'd4, 5'd12, 4'd4, 4'd12, 3'd4);
        5'd5: result = butterfly(5'd5, 5'd13, 4'd5, 4'd13, 3'd5);
        5'd6: result = butterfly(5'd6, 5'd14, 4'd6, 4'd14, 3'd6);
        5'd7: result = butterfly(5'd16, 5'd17, 4'd7, 4'd15, 3'd7);
        5'd8: result = butterfly(5'd0, 5'd4, 4'd0, 4'd4, 3'd0);
        5'd9: result = butterfly(5'd8, 5'd12, 4'd8, 4'd12, 3'd0);
        5'd10: result = butterfly(5'd1, 5'd5, 4'd1, 4'd5, 3'd2);
        5'd11: result = butterfly(5'd2, 5'd6, 4'd2, 4'd6, 3'd4);
        5'd12: result = butterfly(5'd3, 5'd7, 4'd3, 4'd7, 3'd6);
        5'd13: result = butterfly(5'd9, 5'd13, 4'd9, 4'd13, 3'd2);
        5'd14: result = butterfly(5'd10, 5'd14, 4'd10, 4'd14, 3'd4);
        5'd15: result = butterfly(5'd11, 5'd15, 4'd11, 4'd15, 3'd6);
        5'd16: result = butterfly(5'd0, 5'd2, 4'd0, 4'd2, 3'd0);
        5'd17: result = butterfly(5'd1, 5'd3, 4'd1, 4'd3, 3'd4);
        5'd18: result = butterfly(5'd8, 5'd10, 4'd8, 4'd10, 3'd0);
        5'd19: result = butterfly(5'd9, 5'd11, 4'd9, 4'd11, 3'd4);
        5'd20: result = butterfly(5'd4, 5'd6, 4'd4, 4'd6, 3'd0);
        5'd21: result = butterfly(5'd5, 5'd7, 4'd5, 4'd7, 3'd4);
        5'd22: result = butterfly(5'd12, 5'd14, 4'd12, 4'd14, 3'd0);
        5'd23: result = butterfly(5'd13, 5'd15, 4'd13, 4'd15, 3'd4);
        5'd24: result = last_butterfly(4'd0, 1'b0, 3'd0);
        5'd25: result = last_butterfly(4'd8, 1'b1, 3'd0);
        5'd26: result = last_butterfly(4'd2, 1'b0, 3'd0);
        5'd27: result = last_butterfly(4'd10, 1'b1, 3'd2);
        5'd28: result = last_butterfly(4'd4, 1'b0, 3'd0);
        5'd29: result = last_butterfly(4'd12, 1'b1, 3'd1);
        5'd30: result = last_butterfly(4'd6, 1'b0, 3'd0);
        5'd31: result = last_butterfly(4'd14, 1'b1, 3'd3);
        default: result = '0;
      endcase
    end
    return result;
  endfunction

  // window schedule for the next gate, by multiplier slot
  // Positions 7 and 15 are windowed into the staging entries before the
  // last stage frees the register file, because only 15 multiplier slots
  // fall between that stage and the next gate's first stage.
  function automatic window_t window_at(input logic pair_mode, input logic [4:0] at);
    window_t result;
    result = '0;
    result.valid = 1'b1;
    if (pair_mode) begin
      case (at)
        5'd21: result.position = 4'd0;
        5'd22: result.position = 4'd1;
        5'd23: result.position = 4'd4;
        5'd24: result.position = 4'd5;
        5'd25: result.position = 4'd2;
        5'd26: result.position = 4'd3;
        5'd27: result.position = 4'd6;
        5'd28: result.position = 4'd7;
        default: result.valid = 1'b0;
      endcase
    end else begin
      case (at)
        5'd19: result.position = 4'd7;
        5'd20: result.position = 4'd15;
        5'd21: result.position = 4'd0;
        5'd22: result.position = 4'd1;
        5'd23: result.position = 4'd8;
        5'd24: result.position = 4'd9;
        5'd25: result.position = 4'd2;
        5'd26: result.position = 4'd3;
        5'd27: result.position = 4'd10;
        5'd28: result.position = 4'd11;
        5'd29: result.position = 4'd4;
        5'd30: result.position = 4'd5;
        5'd31: result.position = 4'd12;
        5'd0: result.position = 4'd13;
        5'd1: result.position = 4'd6;
        5'd2: result.position = 4'd14;
        default: result.valid = 1'b0;
      endcase
    end
    result.entry = {1'b0, result.position};
    if (!pair_mode && at == 5'd19) begin
      result.entry = 5'd16;
    end
    if (!pair_mode && at == 5'd20) begin
      result.entry = 5'd17;
    end
    return result;
  endfunction

  // read schedule for the next gate, by port slot
  // Each read comes four slots ahead of the first window multiply of its
  // word, and the read data register holds the word until the next read.
  function automatic read_t read_at(input logic pair_mode, input logic [4:0] at);
    read_t result;
    result = '0;
    result.valid = 1'b1;
    if (pair_mode) begin
      case (at)
        5'd17: result.word = 3'd0;
        5'd19: result.word = 3'd2;
        5'd21: result.word = 3'd1;
        5'd23: result.word = 3'd3;
        default: result.valid = 1'b0;
      endcase
    end else begin
      case (at)
        5'd15: result.word = 3'd3;
        5'd16: result.word = 3'd7;
        5'd17: result.word = 3'd0;
        5'd19: result.word = 3'd4;
        5'd21: result.word = 3'd1;
        5'd23: result.word = 3'd5;
        5'd25: result.word = 3'd2;
        5'd27: result.word = 3'd6;
        5'd29: result.word = 3'd3;
        5'd30: result.word = 3'd7;
        default: result.valid = 1'b0;
      endcase
    end
    return result;
  endfunction

  // count slots and frames
  always_comb begin
    next_active = 1'b0;
    next_slot = '0;
    next_frame = '0;
    if (start) begin
      next_active = 1'b1;
      next_slot = FIRST_SLOT;
      next_frame = 8'hFF;
    end else if (busy && !((frame == LAST_FRAME) && (slot == LAST_SLOT))) begin
      next_active = 1'b1;
      next_slot = slot + 5'd1;
      next_frame = frame + {7'd0, slot == 5'd31};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_q <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      slot <= '0;
      frame <= '0;
    end else begin
      if (start) begin
        pair_q <= pair;
      end
      busy <= next_active;
      done <= next_active && (next_frame == LAST_FRAME) && (next_slot == LAST_SLOT);
      slot <= next_slot;
      frame <= next_frame;
    end
  end

  // issue the butterfly of this slot
  // Frames before gate 0 and after gate 127 issue nothing.
  always_comb begin
    issue = butterfly_at(pair_q, slot);
    issue.valid = issue.valid & busy & ~frame[7];
  end

  always_ff @(posedge clk) begin
    operand_a <= entry[issue.read_a];
    operand_b <= entry[issue.read_b];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
    end else begin
      tag1 <= issue;
      tag2 <= tag1;
      tag3 <= tag2;
    end
  end

  // add and subtract
  always_ff @(posedge clk) begin
    sum_re <= 17'(operand_a.re) + 17'(operand_b.re);
    sum_im <= 17'(operand_a.im) + 17'(operand_b.im);
    diff_re <= 17'(operand_a.re) - 17'(operand_b.re);
    diff_im <= 17'(operand_a.im) - 17'(operand_b.im);
  end

  // halve, round and saturate
  assign top_value.re = round_sat(34'(sum_re), 1);
  assign top_value.im = round_sat(34'(sum_im), 1);
  assign bottom_value.re = round_sat(34'(diff_re), 1);
  assign bottom_value.im = round_sat(34'(diff_im), 1);
  assign top_write = tag2.valid & ~tag2.last_stage;

  always_ff @(posedge clk) begin
    bottom_q <= bottom_value;
  end

  // look up the twiddle factor
  always_comb begin
    case (tag2.twiddle)
      3'd1: begin
        factor_c = 12'sd1892;
        factor_s = 12'sd784;
      end
      3'd2: begin
        factor_c = 12'sd1448;
        factor_s = 12'sd1448;
      end
      3'd3: begin
        factor_c = 12'sd784;
        factor_s = 12'sd1892;
      end
      3'd5: begin
        factor_c = -12'sd784;
        factor_s = 12'sd1892;
      end
      3'd6: begin
        factor_c = -12'sd1448;
        factor_s = 12'sd1448;
      end
      3'd7: begin
        factor_c = -12'sd1892;
        factor_s = 12'sd784;
      end
      default: begin
        factor_c = 12'sd2047;
        factor_s = 12'sd0;
      end
    endcase
    factor_ns = -factor_s;
  end

  // apply W(0) = (2047, 0) or W(64) = (0, -2047) without the multiplier
  // The negated part of W(64) is formed as rne(x / 2048) - x, so that each
  // part takes a single subtraction.
  always_comb begin
    if (tag3.twiddle[2]) begin
      short_value.re = bottom_q.im - rne2048(bottom_q.im);
      short_value.im = rne2048(bottom_q.re) - bottom_q.re;
    end else begin
      short_value.re = bottom_q.re - rne2048(bottom_q.re);
      short_value.im = bottom_q.im - rne2048(bottom_q.im);
    end
  end

  assign short_write = tag3.valid & ~tag3.last_stage & ~uses_multiplier(tag3.twiddle);

  // schedule reads and windows one slot ahead
  assign next_read_frame = next_frame + 8'd1;

  always_comb begin
    next_read = read_at(pair_q, next_slot);
    if (start) begin
      next_read = read_at(pair, next_slot);
    end
    next_read.valid = next_read.valid & next_active & ~next_read_frame[7];
    next_window = window_at(pair_q, next_slot);
    next_window_valid = next_window.valid & next_active;
    // slots 0 to 2 window the gate of their own frame
    if (next_slot <= 5'd2) begin
      next_window_valid = next_window_valid & ~next_frame[7];
    end else begin
      next_window_valid = next_window_valid & ~next_read_frame[7];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= {read_valid_q[1:0], ct_rd_en};
    end
  end

  // register the read data
  always_ff @(posedge clk) begin
    if (read_valid_q[2]) begin
      read_word <= ct_rdata;
    end
  end

  // The first window multiply of a word takes it in the slot in which it
  // arrives, straight into the operand register.
  assign source_word = read_valid_q[2] ? ct_rdata : read_word;
  assign sample = next_window.position[0] ? source_word[63:32] : source_word[31:0];
  assign coefficient = window[next_window.position * 16 +: 16];

  // select the multiplier operands one slot ahead
  // The window coefficient w is split into w[15:4] and w[3:0], so that the
  // same four 16x12 multipliers form x.re w and x.im w.
  assign twiddle_next = tag2.valid & ~tag2.last_stage & uses_multiplier(tag2.twiddle);

  always_ff @(posedge clk) begin
    if (twiddle_next) begin
      mult_x[0] <= bottom_value.re;
      mult_x[1] <= bottom_value.im;
      mult_x[2] <= bottom_value.re;
      mult_x[3] <= bottom_value.im;
      mult_f[0] <= factor_c;
      mult_f[1] <= factor_s;
      mult_f[2] <= factor_ns;
      mult_f[3] <= factor_c;
    end else begin
      mult_x[0] <= sample.re;
      mult_x[1] <= sample.re;
      mult_x[2] <= sample.im;
      mult_x[3] <= sample.im;
      mult_f[0] <= coefficient[15:4];
      mult_f[1] <= {8'd0, coefficient[3:0]};
      mult_f[2] <= {8'd0, coefficient[3:0]};
      mult_f[3] <= coefficient[15:4];
    end
  end

  // multiply, first stage
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      part_high[index] <= mult_x[index] * $signed(mult_f[index][11:6]);
      part_low[index] <= mult_x[index] * $signed({1'b0, mult_f[index][5:0]});
    end
  end

  // multiply, second stage
  // Twiddle products are scaled by 16 so that both kinds round by 2^15.
  always_ff @(posedge clk) begin
    product[0] <= 32'((28'(part_high[0]) <<< 6) + 28'(part_low[0])) <<< 4;
    product[3] <= 32'((28'(part_high[3]) <<< 6) + 28'(part_low[3])) <<< 4;
    if (mult_twiddle[1]) begin
      product[1] <= 32'((28'(part_high[1]) <<< 6) + 28'(part_low[1])) <<< 4;
      product[2] <= 32'((28'(part_high[2]) <<< 6) + 28'(part_low[2])) <<< 4;
    end else begin
      product[1] <= 32'((28'(part_high[1]) <<< 6) + 28'(part_low[1]));
      product[2] <= 32'((28'(part_high[2]) <<< 6) + 28'(part_low[2]));
    end
  end

  // add the products
  always_ff @(posedge clk) begin
    mult_sum_re <= 33'(product[0]) + 33'(product[1]);
    mult_sum_im <= 33'(product[3]) + 33'(product[2]);
  end

  // track the multiplier destination
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_valid <= '0;
      mult_twiddle <= '0;
      for (int stage = 0; stage < 4; stage++) begin
        mult_entry[stage] <= '0;
      end
    end else begin
      mult_valid <= {mult_valid[2:0], twiddle_next | next_window_valid};
      mult_twiddle <= {mult_twiddle[0], twiddle_next};
      mult_entry[0] <= twiddle_next ? {1'b0, tag2.bottom} : next_window.entry;
      for (int stage = 1; stage < 4; stage++) begin
        mult_entry[stage] <= mult_entry[stage - 1];
      end
    end
  end

  // round and saturate the product
  assign mult_value.re = round_sat(34'(mult_sum_re), 15);
  assign mult_value.im = round_sat(34'(mult_sum_im), 15);

  // write the register file
  always_ff @(posedge clk) begin
    for (int index = 0; index < 18; index++) begin
      if (top_write && index < 16 && tag2.top == 4'(index)) begin
        entry[index] <= top_value;
      end else if (short_write && index < 16 && tag3.bottom == 4'(index)) begin
        entry[index] <= short_value;
      end else if (mult_valid[3] && mult_entry[3] == 5'(index)) begin
        entry[index] <= mult_value;
      end
    end
  end

  // check the schedule
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(twiddle_next && next_window_valid));
      assert (!(top_write && short_write && tag2.top == tag3.bottom));
      assert (!(top_write && mult_valid[3] && {1'b0, tag2.top} == mult_entry[3]));
      assert (!(short_write && mult_valid[3] && {1'b0, tag3.bottom} == mult_entry[3]));
    end
  end

  // take the last stage to the magnitudes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_top_tag <= '0;
      final_bottom_tag <= '0;
      abs_top_tag <= '0;
      abs_bottom_tag <= '0;
      magnitude_top_tag <= '0;
      magnitude_bottom_tag <= '0;
    end else begin
      final_top_tag <= (tag2.valid && tag2.last_stage) ? tag2 : '0;
      final_bottom_tag <= (tag3.valid && tag3.last_stage) ? tag3 : '0;
      abs_top_tag <= final_top_tag;
      abs_bottom_tag <= final_bottom_tag;
      magnitude_top_tag <= abs_top_tag;
      magnitude_bottom_tag <= abs_bottom_tag;
    end
  end

  always_ff @(posedge clk) begin
    final_top <= top_value;
    final_bottom <= short_value;
    abs_top_re <= abs16(final_top.re);
    abs_top_im <= abs16(final_top.im);
    abs_bottom_re <= abs16(final_bottom.re);
    abs_bottom_im <= abs16(final_bottom.im);
    top_re_larger <= abs16(final_top.re) >= abs16(final_top.im);
    bottom_re_larger <= abs16(final_bottom.re) >= abs16(final_bottom.im);
    magnitude_top <= magnitude(abs_top_re, abs_top_im, top_re_larger);
    magnitude_bottom <= magnitude(abs_bottom_re, abs_bottom_im, bottom_re_larger);
    if (magnitude_top_tag.valid && !magnitude_top_tag.second) begin
      held_top <= magnitude_top;
    end
    if (magnitude_bottom_tag.valid && !magnitude_bottom_tag.second) begin
      held_bottom <= magnitude_bottom;
    end
  end

  // latch the gate of the last stage, which writes into the next frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gate <= '0;
    end else if (issue.valid && slot == 5'd24) begin
      write_gate <= frame[6:0];
    end
  end

  // drive the corner turn
  // The tops of a pair leave one slot before its bottoms. Both bins of a
  // word are written at once, the lower bin into bits 31:0.
  assign write_top = magnitude_top_tag.valid & magnitude_top_tag.second;
  assign write_bottom = magnitude_bottom_tag.valid & magnitude_bottom_tag.second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_rd_en <= 1'b0;
      ct_wr_en <= 1'b0;
      ct_macro <= 1'b0;
      ct_addr <= '0;
      ct_wdata <= '0;
      ct_slot_we <= '0;
    end else begin
      ct_rd_en <= next_read.valid;
      ct_wr_en <= write_top | write_bottom;
      ct_slot_we <= {2{write_top | write_bottom}};
      if (next_read.valid) begin
        ct_macro <= next_read_frame[0];
        ct_addr <= {next_read_frame[6:1], next_read.word};
      end else if (write_top) begin
        ct_macro <= write_gate[0];
        ct_addr <= {write_gate[6:1], magnitude_top_tag.word};
      end else if (write_bottom) begin
        ct_macro <= write_gate[0];
        ct_addr <= {write_gate[6:1], magnitude_bottom_tag.word + (pair_q ? 3'd2 : 3'd4)};
      end else begin
        ct_macro <= 1'b0;
        ct_addr <= '0;
      end
      if (write_top) begin
        ct_wdata <= {16'd0, magnitude_top, 16'd0, held_top};
      end else if (write_bottom) begin
        ct_wdata <= {16'd0, magnitude_bottom, 16'd0, held_bottom};
      end else begin
        ct_wdata <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(next_read.valid && (write_top || write_bottom)));
      assert (!(write_top && write_bottom));
    end
  end

endmodule
