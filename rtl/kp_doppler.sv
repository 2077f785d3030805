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

  // The datapath carries one 16-bit part a cycle, the real part of a sample
  // and then its imaginary part, so a gate of 16 samples takes 32 cycles.
  // Ticks count from the cycle after start. Gate g is read at ticks
  // 32 g + 4 w + 1 (word w), sample p enters stage 0 at tick 32 g + 8 + 2 p,
  // and its magnitudes are written at ticks 32 g + 46 + 2 m (output m).
  // Reads fall on odd ticks and writes on even ticks.
  localparam int READ_TICKS = 4096;
  localparam int WRITE_DECODE = 45;
  localparam int LAST_TICK = 4141;

  // stage input offsets within a gate
  localparam int COEF_BASE = 4;
  localparam int STAGE0_BASE = 8;
  localparam int STAGE1_BASE = 25;
  localparam int STAGE2_BASE = 34;
  localparam int STAGE3_BASE = 39;

  // unit items, first part at the unit tap
  localparam int LANE_BASE = STAGE0_BASE + 3;
  localparam int SCALE0_BASE = STAGE0_BASE + 3;
  localparam int SCALE1_BASE = STAGE1_BASE + 2;

  // position in the pass
  logic         pair_q;
  logic [12:0]  tick;
  logic [12:0]  write_tick;
  logic         read_next;
  logic         write_next;
  logic [3:0]   write_item;
  logic [3:0]   write_bin;

  // input and window
  logic [63:0]  stream_word;
  logic [4:0]   coef_phase;
  logic signed [15:0] coefficient;
  logic signed [23:0] window_high;
  logic signed [23:0] window_low;
  logic signed [31:0] window_total;
  logic signed [17:0] window_product;
  logic         window_sticky;
  logic signed [15:0] windowed;

  // stage controls, decoded a tick ahead
  logic [4:0]   ahead0;
  logic [4:0]   ahead1;
  logic [4:0]   ahead2;
  logic [4:0]   ahead3;
  logic         second0;
  logic         second1;
  logic         second2;
  logic         second3;
  logic         scale0;
  logic         scale1;
  logic         swap_real0;
  logic         swap_real1;
  logic         swap_real2;
  logic         swap_imag0;
  logic         swap_imag1;
  logic         swap_imag2;

  // stages
  logic signed [16:0] raw0;
  logic signed [16:0] raw1;
  logic signed [16:0] raw2;
  logic signed [16:0] raw3;
  logic signed [15:0] delay0 [1:16];
  logic signed [15:0] delay1 [1:8];
  logic signed [15:0] delay2 [1:4];
  logic signed [15:0] delay3;
  logic signed [15:0] tap0;
  logic signed [15:0] tap1;
  logic signed [15:0] tap2;
  logic signed [15:0] stage0;
  logic signed [15:0] stage1;
  logic signed [15:0] stage2;
  logic signed [15:0] stage3;

  // lane unit, factors 1892 and 784
  logic [4:0]   lane_select_ahead;
  logic [4:0]   lane_add_ahead;
  logic [4:0]   lane_round_ahead;
  logic         lane_a_first;
  logic         lane_subtract;
  logic         lane_imag;
  logic         lane_write;
  logic         lane_negate;
  logic signed [20:0] lane_fifteen;
  logic signed [19:0] lane_seven;
  logic signed [24:0] lane_a;
  logic signed [21:0] lane_b;
  logic signed [24:0] lane_x;
  logic signed [24:0] lane_y;
  logic signed [24:0] lane_x1;
  logic signed [24:0] lane_y1;
  logic signed [24:0] lane_y2;
  logic signed [24:0] lane_operand;
  logic signed [25:0] lane_total;
  logic signed [17:0] lane_sum;
  logic         lane_sticky;
  logic signed [15:0] lane_result;

  // scale unit, factor 1448
  logic [4:0]   scale0_ahead [3];
  logic [4:0]   scale1_ahead [3];
  logic [2:0]   scale0_item;
  logic [2:0]   scale1_item;
  logic [2:0]   scale_w96;
  logic [2:0]   scale_part;
  logic         scale_take0;
  logic         scale_first;
  logic         scale_subtract;
  logic         scale_negate;
  logic         scale_write0;
  logic         scale_write1;
  logic signed [15:0] scale_tap;
  logic signed [15:0] scale_hold0;
  logic signed [15:0] scale_hold1;
  logic signed [16:0] scale_left;
  logic signed [16:0] scale_right;
  logic signed [16:0] scale_pre;
  logic signed [16:0] scale_pre1;
  logic signed [20:0] scale_nine;
  logic signed [24:0] scale_total;
  logic signed [17:0] scale_sum;
  logic         scale_sticky;
  logic signed [15:0] scale_result;

  // magnitude
  logic [15:0]  magnitude_abs;
  logic [15:0]  magnitude_prev;
  logic [15:0]  larger;
  logic [15:0]  smaller;
  logic [15:0]  magnitude_next;
  logic [15:0]  write_magnitude;

  // rne((a + b) / 2), with the round bit fed in as the carry
  // The sum a + b + bit 1 of (a + b) never leaves 17 bits, so no clamp.
  function automatic logic signed [15:0] half_sum(input logic signed [15:0] a, input logic signed [15:0] b);
    logic               carry;
    logic signed [16:0] total;
    carry = a[1] ^ b[1] ^ (a[0] & b[0]);
    total = 17'(a) + 17'(b) + 17'(carry);
    return total[16:1];
  endfunction

  // sat16(rne(value / 2))
  // The shift stands in a statement of its own, because next to the
  // unsigned round bit it would turn into a logical shift.
  function automatic logic signed [15:0] halve(input logic signed [16:0] value);
    logic signed [16:0] rounded;
    rounded = value >>> 1;
    rounded = rounded + 17'(value[0] & value[1]);
    if (rounded[16] != rounded[15]) begin
      return 16'sh7FFF;
    end
    return rounded[15:0];
  endfunction

  // twiddle by W(0) or W(64), or pass a value through
  // value - rne(value / 2048) is exactly rne(value * 2047 / 2048). The
  // negated form uses ~(value + ~r) = r - value, so one adder serves both.
  function automatic logic signed [15:0] exit_value(input logic signed [15:0] value, input logic scale,
                                                     input logic negate);
    logic               up;
    logic signed [5:0]  shrink;
    logic signed [16:0] total;
    up = value[10] & (value[11] | (value[9:0] != '0));
    shrink = 6'($signed(value[15:11])) + 6'(up);
    if (!scale) begin
      shrink = '0;
    end
    total = 17'(value) + 17'(~shrink) + 17'(!negate);
    return negate ? ~total[15:0] : total[15:0];
  endfunction

  // sat16 of rne, given floor, round bit and sticky bit, negated on request
  // ~f + ~up is -(f + up), so negation costs no second carry chain.
  function automatic logic signed [15:0] round_part(input logic signed [17:0] floor_value, input logic guard,
                                                    input logic sticky, input logic negate);
    logic               up;
    logic signed [17:0] total;
    up = guard & (sticky | floor_value[0]);
    total = (negate ? ~floor_value : floor_value) + 18'(negate ^ up);
    if (total[17:15] != {3{total[17]}}) begin
      return total[17] ? 16'sh8000 : 16'sh7FFF;
    end
    return total[15:0];
  endfunction

  function automatic logic [15:0] magnitude_of(input logic signed [15:0] value);
    return value[15] ? 16'(-value) : 16'(value);
  endfunction

  // count ticks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_q <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      tick <= '0;
    end else begin
      done <= busy && (tick == 13'(LAST_TICK - 1));
      if (start) begin
        pair_q <= pair;
        busy <= 1'b1;
        tick <= '0;
      end else if (busy) begin
        tick <= tick + 13'd1;
        if (tick == 13'(LAST_TICK)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // schedule reads and writes
  // Pair mode reads words 0 to 3 of a gate and writes outputs 0 to 7 only.
  assign read_next = busy && (tick < 13'(READ_TICKS)) && (tick[1:0] == 2'd0) && !(pair_q && tick[4]);
  assign write_tick = tick - 13'(WRITE_DECODE);
  assign write_next = busy && (tick >= 13'(WRITE_DECODE)) && (write_tick < 13'(READ_TICKS)) && !write_tick[0]
                      && !(pair_q && write_tick[4]);
  assign write_item = write_tick[4:1];
  assign write_bin = pair_q ? {1'b0, write_item[0], write_item[1], write_item[2]}
                            : {write_item[0], write_item[1], write_item[2], write_item[3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_rd_en <= 1'b0;
      ct_wr_en <= 1'b0;
      ct_macro <= 1'b0;
      ct_addr <= '0;
      ct_slot_we <= '0;
      write_magnitude <= '0;
    end else begin
      ct_rd_en <= read_next;
      ct_wr_en <= write_next;
      ct_macro <= (read_next & tick[5]) | (write_next & write_tick[5]);
      if (read_next) begin
        ct_addr <= {tick[11:6], tick[4:2]};
      end else if (write_next) begin
        ct_addr <= {write_tick[11:6], write_bin[3:1]};
      end else begin
        ct_addr <= '0;
      end
      if (write_next) begin
        ct_slot_we <= write_bin[0] ? 2'b10 : 2'b01;
        write_magnitude <= magnitude_next;
      end else begin
        ct_slot_we <= '0;
        write_magnitude <= '0;
      end
    end
  end

  assign ct_wdata = {16'd0, write_magnitude, 16'd0, write_magnitude};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ct_rd_en && ct_wr_en));
    end
  end

  // serialize the read words
  // A word arrives three ticks after its read, at a tick divisible by 4,
  // and leaves as re, im of the lower slot, then re, im of the upper slot.
  always_ff @(posedge clk) begin
    if (tick[1:0] == 2'd0) begin
      stream_word <= {ct_rdata[31:0], ct_rdata[63:32]};
    end else begin
      stream_word <= {stream_word[47:0], 16'd0};
    end
  end

  // pick the window coefficient
  assign coef_phase = tick[4:0] - 5'(COEF_BASE);

  always_ff @(posedge clk) begin
    coefficient <= window[coef_phase[4:1] * 16 +: 16];
  end

  // multiply by the window
  always_ff @(posedge clk) begin
    window_high <= $signed(stream_word[63:48]) * $signed(coefficient[15:8]);
    window_low <= $signed(stream_word[63:48]) * $signed({1'b0, coefficient[7:0]});
  end

  assign window_total = (32'(window_high) <<< 8) + 32'(window_low);

  always_ff @(posedge clk) begin
    window_product <= window_total[31:14];
    window_sticky <= window_total[13:0] != '0;
  end

  always_ff @(posedge clk) begin
    windowed <= round_part(window_product >>> 1, window_product[0], window_sticky, 1'b0);
  end

  // decode the stage controls
  // A stage is in the second half of its butterfly span when the bit of
  // the sample index that the stage pairs on is set. Stage 0 only delays
  // in pair mode, so that stages 1 to 3 form the 8-point transform. The
  // controls are registered from the phase of the next tick to keep the
  // tick counter off the datapath.
  assign ahead0 = tick[4:0] - 5'(STAGE0_BASE - 1);
  assign ahead1 = tick[4:0] - 5'(STAGE1_BASE - 1);
  assign ahead2 = tick[4:0] - 5'(STAGE2_BASE - 1);
  assign ahead3 = tick[4:0] - 5'(STAGE3_BASE - 1);

  always_ff @(posedge clk) begin
    second0 <= ahead0[4] && !pair_q;
    second1 <= ahead1[3];
    second2 <= ahead2[2];
    second3 <= ahead3[1];
    scale0 <= !pair_q && ahead0[2:1] == 2'd0;
    scale1 <= !ahead1[1];
    swap_real0 <= !pair_q && ahead0[3:1] == 3'd4 && !ahead0[0];
    swap_imag0 <= !pair_q && ahead0[3:1] == 3'd4 && ahead0[0];
    swap_real1 <= ahead1[2:1] == 2'd2 && !ahead1[0];
    swap_imag1 <= ahead1[2:1] == 2'd2 && ahead1[0];
    swap_real2 <= ahead2[1] && !ahead2[0];
    swap_imag2 <= ahead2[1] && ahead2[0];
  end

  // W(64) takes the imaginary part for the real slot and the negated real
  // part for the imaginary slot, one tap either side of the normal one.
  always_comb begin
    tap0 = delay0[15];
    tap1 = delay1[7];
    tap2 = delay2[3];
    if (swap_real0) begin
      tap0 = delay0[14];
    end
    if (swap_imag0) begin
      tap0 = delay0[16];
    end
    if (swap_real1) begin
      tap1 = delay1[6];
    end
    if (swap_imag1) begin
      tap1 = delay1[8];
    end
    if (swap_real2) begin
      tap2 = delay2[2];
    end
    if (swap_imag2) begin
      tap2 = delay2[4];
    end
  end

  // stage 0, span 8
  // Inputs enter the delay line doubled, so that its halving stage passes
  // them unchanged. Twiddled differences come back in at position 7.
  always_ff @(posedge clk) begin
    raw0 <= second0 ? 17'(delay0[15]) - 17'(windowed) : {windowed, 1'b0};
    delay0[1] <= halve(raw0);
    for (int step = 2; step < 7; step++) begin
      delay0[step] <= delay0[step - 1];
    end
    if (lane_write) begin
      delay0[7] <= lane_result;
    end else if (scale_write0) begin
      delay0[7] <= scale_result;
    end else begin
      delay0[7] <= delay0[6];
    end
    for (int step = 8; step < 17; step++) begin
      delay0[step] <= delay0[step - 1];
    end
    stage0 <= second0 ? half_sum(delay0[15], windowed) : exit_value(tap0, scale0, swap_imag0);
  end

  // stage 1, span 4
  always_ff @(posedge clk) begin
    raw1 <= second1 ? 17'(delay1[7]) - 17'(stage0) : {stage0, 1'b0};
    delay1[1] <= halve(raw1);
    for (int step = 2; step < 6; step++) begin
      delay1[step] <= delay1[step - 1];
    end
    delay1[6] <= scale_write1 ? scale_result : delay1[5];
    delay1[7] <= delay1[6];
    delay1[8] <= delay1[7];
    stage1 <= second1 ? half_sum(delay1[7], stage0) : exit_value(tap1, scale1, swap_imag1);
  end

  // stage 2, span 2
  always_ff @(posedge clk) begin
    raw2 <= second2 ? 17'(delay2[3]) - 17'(stage1) : {stage1, 1'b0};
    delay2[1] <= halve(raw2);
    for (int step = 2; step < 5; step++) begin
      delay2[step] <= delay2[step - 1];
    end
    stage2 <= second2 ? half_sum(delay2[3], stage1) : exit_value(tap2, 1'b1, swap_imag2);
  end

  // stage 3, span 1
  always_ff @(posedge clk) begin
    raw3 <= second3 ? 17'(delay3) - 17'(stage2) : {stage2, 1'b0};
    delay3 <= halve(raw3);
    stage3 <= second3 ? half_sum(delay3, stage2) : exit_value(delay3, 1'b1, 1'b0);
  end

  // lane unit for W(16), W(48), W(80) and W(112) of stage 0
  // Both lanes run on every part at tap 2. For a difference d and factor
  // (c, -s), re = c d.re + s d.im and im = c d.im - s d.re, where one lane
  // gives 1892 x and the other 784 x. W(80) and W(112) negate in the round.
  assign lane_select_ahead = tick[4:0] - 5'(LANE_BASE + 1);
  assign lane_add_ahead = tick[4:0] - 5'(LANE_BASE + 2);
  assign lane_round_ahead = tick[4:0] - 5'(LANE_BASE + 3);

  always_ff @(posedge clk) begin
    lane_a_first <= lane_select_ahead[2] == lane_select_ahead[3];
    lane_subtract <= lane_add_ahead[3] ^ lane_add_ahead[0];
    lane_imag <= lane_add_ahead[0];
    lane_write <= !pair_q && lane_round_ahead[4] && lane_round_ahead[1];
    lane_negate <= lane_round_ahead[3];
  end

  // form 473 x = 32 (15 x) - 7 x and 49 x = 8 (7 x) - 7 x
  always_ff @(posedge clk) begin
    lane_fifteen <= (21'(delay0[2]) <<< 4) - 21'(delay0[2]);
    lane_seven <= (20'(delay0[2]) <<< 3) - 20'(delay0[2]);
  end

  always_ff @(posedge clk) begin
    lane_a <= (25'(lane_fifteen) <<< 5) - 25'(lane_seven);
    lane_b <= (22'(lane_seven) <<< 3) - 22'(lane_seven);
  end

  // combine in quarters, so the result is rounded by 2^9
  assign lane_x = lane_a_first ? lane_a : (25'(lane_b) <<< 2);
  assign lane_y = lane_a_first ? (25'(lane_b) <<< 2) : lane_a;

  always_ff @(posedge clk) begin
    lane_x1 <= lane_x;
    lane_y1 <= lane_y;
    lane_y2 <= lane_y1;
  end

  assign lane_operand = lane_imag ? lane_y2 : lane_y;
  assign lane_total = lane_subtract ? 26'(lane_x1) - 26'(lane_operand) : 26'(lane_x1) + 26'(lane_operand);

  always_ff @(posedge clk) begin
    lane_sum <= lane_total[25:8];
    lane_sticky <= lane_total[7:0] != '0;
  end

  assign lane_result = round_part(lane_sum >>> 1, lane_sum[0], lane_sticky, lane_negate);

  // scale unit for W(32) and W(96) of stages 0 and 1
  // With c = s = 1448, W(32) gives 1448 (d.re + d.im), 1448 (d.im - d.re)
  // and W(96) gives 1448 (d.im - d.re), -1448 (d.re + d.im); 1448 x is
  // 8 (16 (9 x) + 4 (9 x) + x). Stage 0 items enter at tap 2 and stage 1 items at
  // tap 1, so that the two never meet in the unit.
  // Item controls are needed at unit steps 0, 1 and 4, each for two ticks.
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      scale0_ahead[index] = tick[4:0] - 5'(SCALE0_BASE - 1 + (index == 2 ? 4 : index));
      scale1_ahead[index] = tick[4:0] - 5'(SCALE1_BASE - 1 + (index == 2 ? 4 : index));
      scale0_item[index] = !pair_q && scale0_ahead[index][4] && scale0_ahead[index][2] && !scale0_ahead[index][1];
      scale1_item[index] = scale1_ahead[index][3] && scale1_ahead[index][1];
      scale_w96[index] = scale0_item[index] ? scale0_ahead[index][3] : scale1_ahead[index][2];
      scale_part[index] = scale0_item[index] ? scale0_ahead[index][0] : scale1_ahead[index][0];
    end
  end

  always_ff @(posedge clk) begin
    scale_take0 <= scale0_item[0];
    scale_first <= !scale_part[1];
    scale_subtract <= scale_part[1] ^ scale_w96[1];
    scale_negate <= scale_w96[2] && scale_part[2];
    scale_write0 <= scale0_item[2];
    scale_write1 <= scale1_item[2];
  end

  assign scale_tap = scale_take0 ? delay0[2] : delay1[1];
  assign scale_left = scale_first ? 17'(scale_tap) : 17'(scale_hold0);
  assign scale_right = scale_first ? 17'(scale_hold0) : 17'(scale_hold1);

  always_ff @(posedge clk) begin
    scale_hold0 <= scale_tap;
    scale_hold1 <= scale_hold0;
    scale_pre <= scale_subtract ? scale_left - scale_right : scale_left + scale_right;
  end

  always_ff @(posedge clk) begin
    scale_nine <= (21'(scale_pre) <<< 3) + 21'(scale_pre);
    scale_pre1 <= scale_pre;
  end

  assign scale_total = (25'(scale_nine) <<< 4) + (25'(scale_nine) <<< 2) + 25'(scale_pre1);

  always_ff @(posedge clk) begin
    scale_sum <= scale_total[24:7];
    scale_sticky <= scale_total[6:0] != '0;
  end

  assign scale_result = round_part(scale_sum >>> 1, scale_sum[0], scale_sticky, scale_negate);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(scale0_item[0] && scale1_item[0]));
    end
  end

  // magnitude, max plus half the min
  always_ff @(posedge clk) begin
    magnitude_abs <= magnitude_of(stage3);
    magnitude_prev <= magnitude_abs;
    if (magnitude_abs >= magnitude_prev) begin
      larger <= magnitude_abs;
      smaller <= magnitude_prev;
    end else begin
      larger <= magnitude_prev;
      smaller <= magnitude_abs;
    end
  end

  assign magnitude_next = larger + (smaller >> 1) + 16'(smaller[0] & smaller[1]);

endmodule
