// ----------------------------------------------------------------------------
// scan_shift_tb.v  Vector-driven scan shift and capture testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  parameter CHAINS = 2;
  parameter CYCLES = 1;

  localparam WIDTH     = 3 * CHAINS + 1;
  localparam HALF_NS   = 20;
  localparam MAX_SHOWN = 20;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // Each line holds, from the most significant bit: scan_en, scan_in,
  // the expected scan_out and the mask of scan_out bits to compare.
  reg [WIDTH-1:0] vectors [0:CYCLES-1];
  reg [1023:0]    vector_file;

  // ==========================================================================
  // Design
  // ==========================================================================

  reg               clk     = 1'b0;
  reg               scan_en = 1'b1;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #HALF_NS clk = ~clk;

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  integer cycle;
  integer chain;
  integer checked    = 0;
  integer mismatches = 0;

  reg [CHAINS-1:0] expected;
  reg [CHAINS-1:0] care;

  // Outputs are compared and inputs changed at the falling edge, half a
  // period away from the rising edge that shifts or captures.
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $display("SCAN FAIL no +vectors file given");
      $finish;
    end
    $readmemh(vector_file, vectors);

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      expected = vectors[cycle][2*CHAINS-1:CHAINS];
      care     = vectors[cycle][CHAINS-1:0];
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (care[chain]) begin
          checked = checked + 1;
          if (scan_out[chain] !== expected[chain]) begin
            mismatches = mismatches + 1;
            if (mismatches <= MAX_SHOWN) begin
              $display("MISMATCH cycle %0d chain %0d expected %b got %b",
                       cycle, chain, expected[chain], scan_out[chain]);
            end
          end
        end
      end
      scan_en = vectors[cycle][WIDTH-1];
      scan_in = vectors[cycle][3*CHAINS-1:2*CHAINS];
    end

    if (mismatches == 0) begin
      $display("SCAN PASS cycles %0d checked %0d", CYCLES, checked);
    end else begin
      $display("SCAN FAIL cycles %0d checked %0d mismatches %0d", CYCLES, checked, mismatches);
    end
    $finish;
  end

endmodule
