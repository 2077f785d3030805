// Clock gate cell model for RTL simulation

// The kit's own model drives its internal nets from timing checks only, which
// RTL simulators drop. This model has the same pins and function.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  // hold the enable while the clock is high
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
