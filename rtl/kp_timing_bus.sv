// Timing-bus register stage

module kp_timing_bus (
  input  logic       clk,
  input  logic       tbi_pulse,
  input  logic       tbi_cpi,
  input  logic [1:0] tbi_wave,
  output logic       tbo_pulse,
  output logic       tbo_cpi,
  output logic [1:0] tbo_wave
);

  // These flops have no reset, so a reset of this copy never stops the
  // strobes to the copies below it.
  always_ff @(posedge clk) begin
    tbo_pulse <= tbi_pulse;
    tbo_cpi <= tbi_cpi;
    tbo_wave <= tbi_wave;
  end

endmodule
