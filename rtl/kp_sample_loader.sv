// Sample loader

module kp_sample_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,

  input  logic        frame,
  output logic        window_open,
  output logic        window_done,

  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data
);

  logic        sample_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [7:0]  sample_count;
  logic        last_sample;
  logic        sample_clk;

  // register the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  kp_clock_gate u_sample_gate (
    .clk     (clk),
    .en      (smp_valid),
    .test_en (test_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  // write each framed sample at its arrival index
  assign wr_en = sample_valid & window_open;
  assign wr_addr = sample_count;
  assign wr_data = {sample_i, sample_q};

  assign last_sample = sample_count == 8'd255;
  assign window_done = wr_en & last_sample;

  // count samples of the open window
  // The count wraps to 0 with the last sample, so it needs no clear at framing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      sample_count <= 8'd0;
    end else begin
      if (frame) begin
        window_open <= 1'b1;
      end else if (window_done) begin
        window_open <= 1'b0;
      end
      if (wr_en) begin
        sample_count <= sample_count + 8'd1;
      end
    end
  end

endmodule
