// Clock gate edge and load counter

module kp_gate_counter #(
  parameter int DELAY = 0
) (
  input  logic   clk,
  input  logic   gclk,
  input  logic   scan_en,
  input  logic   load,
  output longint edges,
  output longint loads,
  output longint cycles,
  output longint spare,
  output longint missed
);

  logic due;
  logic counting;
  logic expected;
  int   warmup;
  int   edges_now;

  // delay the load condition to the edge that loads
  if (DELAY == 0) begin : g_now
    assign due = load;
  end else begin : g_delayed
    logic [DELAY-1:0] history;

    initial begin
      history = '0;
    end

    always @(posedge clk) begin
      history <= DELAY'({history, load});
    end

    assign due = history[DELAY-1];
  end

  initial begin
    edges = 0;
    loads = 0;
    cycles = 0;
    spare = 0;
    missed = 0;
    counting = 1'b0;
    expected = 1'b0;
    warmup = 2;
    edges_now = 0;
  end

  // count the gated edges
  always @(posedge gclk) begin
    if (counting && !scan_en) begin
      edges++;
      edges_now++;
    end
  end

  // count the cycles and the loads due
  always @(posedge clk) begin
    if (counting && !scan_en) begin
      cycles++;
      if (due) begin
        loads++;
      end
      expected = due;
    end
    if (warmup > 0) begin
      warmup--;
    end
  end

  // compare edges and loads cycle by cycle
  // This runs at the falling edge, after every rising edge of the cycle
  // has been counted. Counting starts only at the third rising edge,
  // because the wrappers' enable registers have no reset and can open a
  // gate at random in the first two.
  always @(negedge clk) begin
    if (counting) begin
      if (edges_now > int'(expected)) begin
        spare += edges_now - int'(expected);
      end
      if (expected && edges_now == 0) begin
        missed++;
      end
    end
    edges_now = 0;
    expected = 1'b0;
    counting = warmup == 0;
  end

endmodule
