// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v  Clock gate cell model for scan simulation
// ----------------------------------------------------------------------------

// The cell library's Liberty describes this cell by a state table, which
// Yosys does not turn into a model, so the scan simulation reads this one.
// The enable latch is open while CLK is low and holds GATE or SCE.

module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable_latched;

  always @(*) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
