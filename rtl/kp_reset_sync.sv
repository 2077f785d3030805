// Reset synchronizer

module kp_reset_sync #(
  parameter bit ASSERT_ON_EDGE = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  if (ASSERT_ON_EDGE) begin : g_edge
    // sample both edges, so that every clear of the domain starts just
    // after a clk edge and the tree settles within that cycle
    always_ff @(posedge clk) begin
      stage1 <= rst_n_in;
      stage2 <= stage1;
    end
  end else begin : g_async
    // assert at once, release on the second edge
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end

  // Hand the pin straight through in test mode, so that the scan
  // controller owns every asynchronous reset.
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
