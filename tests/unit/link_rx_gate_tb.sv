// ----------------------------------------------------------------------------
// link_rx_gate_tb.sv  Link receiver entry gates at reset, full and empty
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module link_rx_gate_tb;

  localparam int N_DEC = 3;

  logic clk = 1'b0;

  always #4.2085 clk = ~clk;

  // Reset register as in the partition
  // The receiver's reset rises just after an edge, as the partition's reset
  // register releases it. Both are low from time zero, when a simulator
  // sees no falling edge of the reset.
  logic reset_pin_n = 1'b0;
  logic rst_n       = 1'b0;

  always_ff @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n)
      rst_n <= 1'b0;
    else
      rst_n <= 1'b1;
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic                    lnk_valid = 1'b0;
  wire                     lnk_ready;
  logic [2:0]              lnk_dec   = 3'd0;
  logic [1:0]              lnk_frame = 2'd0;
  logic [63:0]             lnk_data  = 64'd0;
  wire  [N_DEC - 1:0]      lnk_credit;
  wire  [N_DEC - 1:0]      word_valid;
  wire  [2 * N_DEC - 1:0]  word_frame;
  wire  [64 * N_DEC - 1:0] word_data;
  logic [N_DEC - 1:0]      word_pop  = '0;

  link_rx #(
    .N_DEC (N_DEC)
  ) u_link_rx (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .lnk_valid   (lnk_valid),
    .lnk_ready   (lnk_ready),
    .lnk_dec     (lnk_dec),
    .lnk_frame   (lnk_frame),
    .lnk_data    (lnk_data),
    .lnk_credit  (lnk_credit),
    .word_valid  (word_valid),
    .word_frame  (word_frame),
    .word_data   (word_data),
    .word_pop    (word_pop)
  );

  // ==========================================================================
  // Expected words per decoder
  // ==========================================================================

  int          errors = 0;
  int          sent     [N_DEC];
  int          received [N_DEC];
  logic [65:0] expected [N_DEC][256];

  task automatic check(string what, logic [65:0] got, logic [65:0] want);
    if (got !== want) begin
      $display("ERROR %s: got %x expected %x at %0t", what, got, want, $time);
      errors++;
    end
  endtask

  function automatic logic [65:0] head_of(int decoder);
    return {word_frame[2 * decoder +: 2], word_data[64 * decoder +: 64]};
  endfunction

  // Pins change after the falling edge, as from the top's registers. A cycle
  // without a word still carries fresh data and a decoder number, so that an
  // entry clocked without a push takes a word that was never sent.
  task automatic drive(logic valid, int decoder, logic [N_DEC - 1:0] drain = '0);
    @(negedge clk);
    word_pop  = drain & word_valid;
    lnk_valid = valid;
    lnk_dec   = valid ? 3'(decoder) : 3'($urandom_range(7));
    lnk_frame = 2'($urandom);
    lnk_data  = {$urandom, $urandom};
    if (valid) begin
      expected[decoder][sent[decoder] % 256] = {lnk_frame, lnk_data};
      sent[decoder]++;
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive(1'b0, 0);
  endtask

  // Pops are set after the falling edge and taken at the next edge
  always @(posedge clk) begin
    for (int d = 0; d < N_DEC; d++) begin
      if (rst_n && word_pop[d]) begin
        if (word_valid[d] !== 1'b1) begin
          $display("ERROR decoder %0d popped while empty at %0t", d, $time);
          errors++;
        end else if (received[d] >= sent[d]) begin
          $display("ERROR decoder %0d holds a word that was never sent at %0t", d, $time);
          errors++;
        end else begin
          check($sformatf("decoder %0d word %0d", d, received[d]), head_of(d), expected[d][received[d] % 256]);
          received[d]++;
        end
      end
    end
  end

  task automatic pop(int decoder);
    @(negedge clk);
    lnk_valid = 1'b0;
    word_pop  = '0;
    word_pop[decoder] = 1'b1;
    @(negedge clk);
    word_pop = '0;
  endtask

  task automatic reset_and_release;
    reset_pin_n = 1'b0;
    lnk_valid   = 1'b0;
    word_pop    = '0;
    for (int d = 0; d < N_DEC; d++)
      received[d] = sent[d];
    repeat (4) @(negedge clk);
    reset_pin_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    for (int d = 0; d < N_DEC; d++) begin
      sent[d]     = 0;
      received[d] = 0;
    end

    // A word in the last cycle of reset is dropped. One in the first cycle
    // after the release is stored in entry 0 two edges later.
    repeat (3) @(negedge clk);
    lnk_valid   = 1'b1;
    lnk_dec     = 3'd0;
    lnk_data    = 64'hDEAD_0000_0000_0001;
    reset_pin_n = 1'b1;
    @(posedge clk);
    #1;
    check("reset released", 66'(rst_n), 66'd1);
    drive(1'b1, 0);
    drive(1'b1, 1);
    idle(2);
    check("valid of decoder 0 after the first word", 66'(word_valid), 66'b011);
    check("entry 0 of decoder 0", head_of(0), expected[0][received[0] % 256]);
    pop(0);
    pop(1);
    idle(2);
    check("valid after the first pops", 66'(word_valid), 66'd0);

    // Empty: each word is written to the entry at the read pointer and read
    // at the first edge that shows it, around the ring three times
    for (int n = 0; n < 12; n++) begin
      drive(1'b1, 2);
      @(negedge clk);
      lnk_valid = 1'b0;
      @(posedge clk);
      #1;
      check($sformatf("decoder 2 valid after word %0d", n), 66'(word_valid[2]), 66'd1);
      check($sformatf("decoder 2 head after word %0d", n), head_of(2), expected[2][received[2] % 256]);
      pop(2);
    end
    idle(2);

    // Full: four words held while the other decoders take words and the
    // pins carry fresh data
    for (int n = 0; n < 4; n++)
      drive(1'b1, 1);
    for (int n = 0; n < 40; n++)
      drive(1'b1, (n % 2 == 0) ? 0 : 2, 3'b101);
    for (int n = 0; n < 4; n++)
      drive(1'b0, 0, 3'b101);
    idle(1);
    check("decoder 1 full", 66'(word_valid), 66'b010);

    // Full: a pop, its credit, and the word that the credit pays for,
    // written into the entry just read, eight times over
    for (int n = 0; n < 8; n++) begin
      pop(1);
      while (lnk_credit[1] !== 1'b1)
        @(posedge clk);
      drive(1'b1, 1);
    end
    idle(3);
    while (word_valid[1])
      drive(1'b0, 0, 3'b010);
    idle(1);

    // Reset in mid-traffic with words held, then a word at the first cycle
    for (int n = 0; n < 3; n++)
      drive(1'b1, n);
    idle(2);
    @(posedge clk);
    #2;
    reset_and_release;
    @(posedge clk);
    #1;
    check("valid after the second reset", 66'(word_valid), 66'd0);
    for (int d = 0; d < N_DEC; d++)
      check($sformatf("decoder %0d head after the second reset", d), head_of(d), 66'd0);
    drive(1'b1, 2);
    idle(2);
    check("decoder 2 first word after the second reset", head_of(2), expected[2][received[2] % 256]);
    pop(2);
    idle(2);

    for (int d = 0; d < N_DEC; d++) begin
      if (received[d] != sent[d]) begin
        $display("ERROR decoder %0d: %0d words not received", d, sent[d] - received[d]);
        errors++;
      end
    end
    $display("link_rx_gate_tb: %0d words checked, %0d errors", received[0] + received[1] + received[2], errors);
    if (errors == 0)
      $display("PASS link_rx_gate_tb");
    else
      $display("FAIL link_rx_gate_tb");
    $finish;
  end

endmodule
