// Complex multiply, 16 x 12

module kp_cmul (
  input  logic               clk,
  input  logic               test_en,
  input  logic               load_slices,
  input  logic               load_sums,
  input  logic               conj,
  input  logic signed [15:0] d_re,
  input  logic signed [15:0] d_im,
  input  logic signed [11:0] f_re,
  input  logic signed [11:0] f_im,
  output logic signed [15:0] p_re,
  output logic signed [15:0] p_im
);

  // The factor is split into a low unsigned and a high signed 6-bit slice, so
  // that each real product spans two register stages as a pair of 16 x 6
  // products and one four-operand sum.
  logic signed [6:0]  f_re_low;
  logic signed [5:0]  f_re_high;
  logic signed [6:0]  f_im_low;
  logic signed [5:0]  f_im_high;

  logic signed [21:0] rr_low_q;
  logic signed [21:0] rr_high_q;
  logic signed [21:0] ii_low_q;
  logic signed [21:0] ii_high_q;
  logic signed [21:0] ir_low_q;
  logic signed [21:0] ir_high_q;
  logic signed [21:0] ri_low_q;
  logic signed [21:0] ri_high_q;
  logic               conj_q;

  logic signed [21:0] invert_re;
  logic signed [21:0] invert_im;
  logic signed [28:0] offset_re;
  logic signed [28:0] offset_im;
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;
  logic signed [28:0] sum_re_q;
  logic signed [28:0] sum_im_q;
  logic               slice_clk;
  logic               sum_clk;

  // split the factor
  assign f_re_low = {1'b0, f_re[5:0]};
  assign f_re_high = f_re[11:6];
  assign f_im_low = {1'b0, f_im[5:0]};
  assign f_im_high = f_im[11:6];

  // form the slice products
  // A product that is subtracted is stored inverted. Adding ~x_low and
  // ~x_high << 6 and then 65 equals subtracting x_low + (x_high << 6), so
  // one adder serves both signs.
  assign invert_re = {22{~conj}};
  assign invert_im = {22{conj}};

  kp_clock_gate u_slice_gate (
    .clk     (clk),
    .en      (load_slices),
    .test_en (test_en),
    .gclk    (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    rr_low_q <= 22'(d_re * f_re_low);
    rr_high_q <= 22'(d_re * f_re_high);
    ii_low_q <= 22'(d_im * f_im_low) ^ invert_re;
    ii_high_q <= 22'(d_im * f_im_high) ^ invert_re;
    ir_low_q <= 22'(d_im * f_re_low);
    ir_high_q <= 22'(d_im * f_re_high);
    ri_low_q <= 22'(d_re * f_im_low) ^ invert_im;
    ri_high_q <= 22'(d_re * f_im_high) ^ invert_im;
    conj_q <= conj;
  end

  // sum the slices
  assign offset_re = conj_q ? 29'sd0 : 29'sd65;
  assign offset_im = conj_q ? 29'sd65 : 29'sd0;
  assign sum_re = 29'(rr_low_q) + (29'(rr_high_q) <<< 6) + 29'(ii_low_q) + (29'(ii_high_q) <<< 6) + offset_re;
  assign sum_im = 29'(ir_low_q) + (29'(ir_high_q) <<< 6) + 29'(ri_low_q) + (29'(ri_high_q) <<< 6) + offset_im;

  kp_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (load_sums),
    .test_en (test_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re_q <= sum_re;
    sum_im_q <= sum_im;
  end

  // round and saturate
  assign p_re = round_product(sum_re_q);
  assign p_im = round_product(sum_im_q);

  function automatic logic signed [15:0] round_product(input logic signed [28:0] sum);
    logic signed [17:0] quotient;
    logic signed [17:0] round_up;
    quotient = sum[28:11];
    round_up = {17'd0, sum[10] & ((|sum[9:0]) | sum[11])};
    quotient = quotient + round_up;
    if (quotient > 18'sd32767) begin
      return 16'sh7FFF;
    end
    if (quotient < -18'sd32768) begin
      return 16'sh8000;
    end
    return quotient[15:0];
  endfunction

endmodule
