// ----------------------------------------------------------------------------
// link_rx_tb.sv  Unit testbench of the link receiver
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module link_rx_tb;

  localparam int N_DEC       = 6;
  localparam int WORDS       = 3000;
  localparam int CYCLE_LIMIT = 40000;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4.2085 clk = ~clk;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic                   lnk_valid = 1'b0;
  wire                    lnk_ready;
  logic [2:0]             lnk_dec   = 3'd0;
  logic [1:0]             lnk_frame = 2'd0;
  logic [63:0]            lnk_data  = 64'd0;
  wire  [N_DEC - 1:0]     lnk_credit;
  wire  [N_DEC - 1:0]     word_valid;
  wire  [2 * N_DEC - 1:0] word_frame;
  wire  [64 * N_DEC - 1:0] word_data;
  logic [N_DEC - 1:0]     word_pop  = '0;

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
  // Sender with a credit counter per decoder, reader with random pops
  // ==========================================================================

  int          errors;
  int          sent      [N_DEC];
  int          received  [N_DEC];
  int          credits   [N_DEC];
  logic [N_DEC - 1:0] pop_last;
  int          total_sent;
  int          cycles;
  logic        fast;

  // word of decoder d, number n: frame tag and data follow from both
  function automatic logic [65:0] word_of(int decoder, int number);
    logic [63:0] data;
    data = {8'(decoder), 24'(number), 32'(number * 32'h9E3779B1 + decoder)};
    return {2'(number / 5), data};
  endfunction

  initial begin
    errors     = 0;
    total_sent = 0;
    fast       = 1'b0;
    for (int d = 0; d < N_DEC; d++) begin
      sent[d]     = 0;
      received[d] = 0;
      credits[d]  = 4;
    end

    // ready stays low in reset
    repeat (4) @(posedge clk);
    if (lnk_ready !== 1'b0) begin
      $display("ERROR lnk_ready high in reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (lnk_ready !== 1'b1) begin
      $display("ERROR lnk_ready low after reset");
      errors++;
    end

    // random traffic, then a stretch at the full word rate
    cycles = 0;
    while (total_sent < WORDS && cycles < CYCLE_LIMIT) begin
      int decoder;
      @(negedge clk);
      cycles++;
      if (cycles == CYCLE_LIMIT / 8)
        fast = 1'b1;
      lnk_valid = 1'b0;
      decoder = $urandom_range(N_DEC - 1);
      if (credits[decoder] > 0 && (fast || $urandom_range(3) != 0)) begin
        logic [65:0] word;
        word = word_of(decoder, sent[decoder]);
        lnk_valid = 1'b1;
        lnk_dec   = 3'(decoder);
        lnk_frame = word[65:64];
        lnk_data  = word[63:0];
        sent[decoder]++;
        credits[decoder]--;
        total_sent++;
      end else begin
        lnk_dec  = 3'($urandom_range(7));
        lnk_data = {$urandom, $urandom};
      end
    end
    @(negedge clk);
    lnk_valid = 1'b0;
    repeat (40) @(posedge clk);

    for (int d = 0; d < N_DEC; d++) begin
      if (received[d] != sent[d]) begin
        $display("ERROR decoder %0d: %0d words sent, %0d received", d, sent[d], received[d]);
        errors++;
      end
      if (credits[d] != 4) begin
        $display("ERROR decoder %0d: %0d credits back at the end", d, credits[d]);
        errors++;
      end
    end
    $display("link_rx_tb: %0d words in %0d cycles, %0d errors", total_sent, cycles, errors);
    if (errors == 0)
      $display("PASS link_rx_tb");
    else
      $display("FAIL link_rx_tb");
    $finish;
  end

  // reader pops and credit check
  always @(posedge clk) begin
    if (rst_n) begin
      for (int d = 0; d < N_DEC; d++) begin
        // one credit pulse for each pop, one cycle later
        if (lnk_credit[d] !== pop_last[d]) begin
          $display("ERROR decoder %0d: credit %b after pop %b", d, lnk_credit[d], pop_last[d]);
          errors++;
        end
        if (lnk_credit[d])
          credits[d]++;

        if (word_pop[d]) begin
          if (received[d] >= sent[d]) begin
            $display("ERROR decoder %0d: word with nothing sent", d);
            errors++;
          end else if ({word_frame[2 * d +: 2], word_data[64 * d +: 64]} !== word_of(d, received[d])) begin
            $display("ERROR decoder %0d word %0d: got %x expected %x", d, received[d],
                     {word_frame[2 * d +: 2], word_data[64 * d +: 64]}, word_of(d, received[d]));
            errors++;
          end
          received[d]++;
        end
      end
      pop_last <= word_pop;
    end else begin
      pop_last <= '0;
    end
  end

  always @(negedge clk) begin
    for (int d = 0; d < N_DEC; d++)
      word_pop[d] <= word_valid[d] && (fast || $urandom_range(2) == 0);
  end

endmodule
