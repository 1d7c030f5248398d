// ----------------------------------------------------------------------------
// gr_decoder_harness.sv  One decoder with its word, queue and band models
// ----------------------------------------------------------------------------

module gr_decoder_harness #(
  parameter int N_DEC = 4,
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  output logic done,
  output int   total_errors,
  output int   gated_cycles
);

  localparam int WORD_LIMIT   = 8192;
  localparam int FRAME_LIMIT  = 24;
  localparam int EXPECT_LIMIT = 16384;
  localparam int PAUSE_FRAME  = 5;
  localparam int PAUSE_CYCLES = 300;

  int errors;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [67:0] words  [WORD_LIMIT];
  logic [31:0] frames [FRAME_LIMIT * 13];
  logic [43:0] expect_list [EXPECT_LIMIT];
  logic [31:0] counts [4];

  int word_total;
  int frame_total;
  int expect_total;
  int starved_total;

  initial begin
    string directory;
    string prefix;
    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/front/vectors";
    prefix = $sformatf("%s/decoder_%0d_%0d", directory, N_DEC, INDEX);
    $readmemh({prefix, "_words.hex"}, words);
    $readmemh({prefix, "_frames.hex"}, frames);
    $readmemh({prefix, "_expect.hex"}, expect_list);
    $readmemh({prefix, "_counts.hex"}, counts);
    word_total    = int'(counts[0]);
    frame_total   = int'(counts[1]);
    expect_total  = int'(counts[2]);
    starved_total = int'(counts[3]);
  end

  // ==========================================================================
  // Decoder
  // ==========================================================================

  // band set, the decoder table of the specification
  function automatic logic [9:0] band_set(int decoders, int index);
    band_set = 10'b0;
    case (decoders)
      3: case (index)
           0: band_set = 10'b00_1001_0011;
           1: band_set = 10'b01_0010_0100;
           2: band_set = 10'b10_0100_1000;
         endcase
      4: case (index)
           0: band_set = 10'b00_0000_0001;
           1: band_set = 10'b00_1001_0010;
           2: band_set = 10'b01_0010_0100;
           3: band_set = 10'b10_0100_1000;
         endcase
      5: case (index)
           0: band_set = 10'b00_0000_1111;
           1: band_set = 10'b00_1000_0000;
           2: band_set = 10'b01_0000_0000;
           3: band_set = 10'b10_0000_0000;
           4: band_set = 10'b00_0111_0000;
         endcase
      6: case (index)
           0: band_set = 10'b00_0000_1111;
           1: band_set = 10'b00_1000_0000;
           2: band_set = 10'b01_0000_0000;
           3: band_set = 10'b10_0000_0000;
           4: band_set = 10'b00_0011_0000;
           5: band_set = 10'b00_0100_0000;
         endcase
    endcase
  endfunction

  localparam logic [9:0] BANDS = band_set(N_DEC, INDEX);

  logic          word_valid;
  logic [1:0]    word_frame;
  logic [63:0]   word_data;
  logic          word_pop;
  logic [35:0]   fq_width;
  logic [31:0]   fq_height;
  logic [3:0]    fq_commit;
  logic [2:0]    fq_write_ptr;
  logic [159:0]  step_committed;
  logic [9:0]    coef_pop;
  logic          out_valid;
  logic [3:0]    out_band;
  logic [15:0]   out_q;
  logic [15:0]   out_step;
  logic          starved;

  gr_decoder #(
    .BANDS    (BANDS),
    .DEPTH_L1 (16),
    .DEPTH_L2 (8),
    .DEPTH_L3 (8)
  ) u_decoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .word_valid     (word_valid),
    .word_frame     (word_frame),
    .word_data      (word_data),
    .word_pop       (word_pop),
    .fq_width       (fq_width),
    .fq_height      (fq_height),
    .fq_commit      (fq_commit),
    .fq_write_ptr   (fq_write_ptr),
    .step_committed (step_committed),
    .coef_pop       (coef_pop),
    .out_valid      (out_valid),
    .out_band       (out_band),
    .out_q          (out_q),
    .out_step       (out_step),
    .starved        (starved)
  );

  // ==========================================================================
  // Word FIFO model: at most four words held, arrival with random gaps
  // ==========================================================================

  int word_index;
  int word_arrived;

  assign word_valid  = (word_index < word_arrived);
  assign word_frame  = words[word_index][65:64];
  assign word_data   = words[word_index][63:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index   <= 0;
      word_arrived <= 0;
    end else begin
      if (word_pop) begin
        if (!word_valid) begin
          $display("ERROR decoder %0d/%0d: pop of an empty FIFO", N_DEC, INDEX);
          errors <= errors + 1;
        end
        word_index <= word_index + 1;
      end
      if (word_arrived < word_total && word_arrived - word_index - int'(word_pop) < 4 && $urandom_range(3) != 0)
        word_arrived <= word_arrived + 1;
    end
  end

  // ==========================================================================
  // Frame queue model
  // ==========================================================================

  int frame_pushed;
  int output_count;
  int pause_left;
  logic pause_over;

  // frame of the next expected coefficient, and of the last one seen
  wire [7:0] next_frame = (output_count < expect_total) ? expect_list[output_count][43:36] : 8'(frame_total);
  wire [7:0] last_frame = (output_count > 0) ? expect_list[output_count - 1][43:36] : 8'd0;

  // Entry f is pushed while fewer than four frames are unfinished. As the
  // parser does, a commit waits until the frame of the previous commit has
  // begun, so it can overtake frames that keep their steps. Before frame
  // PAUSE_FRAME the queue runs empty for a while, so the decoder gates its clock.
  function automatic int previous_commit(int frame);
    previous_commit = -1;
    for (int f = 0; f < frame; f++)
      if (frames[13 * f + 2][0])
        previous_commit = f;
  endfunction

  wire pause_hold   = (frame_pushed == PAUSE_FRAME) && !pause_over;
  wire commit_ready = (frames[13 * frame_pushed + 2][0] == 1'b0) || (previous_commit(frame_pushed) < 0) ||
                      (output_count > 0 && int'(last_frame) >= previous_commit(frame_pushed));
  wire push_allowed = (frame_pushed < frame_total) &&
                      (frame_pushed < int'(next_frame) + 4) &&
                      commit_ready && !pause_hold;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pushed   <= 0;
      fq_width       <= '0;
      fq_height      <= '0;
      fq_commit      <= '0;
      fq_write_ptr   <= '0;
      step_committed <= {10{16'd16}};
      pause_left     <= PAUSE_CYCLES;
      pause_over     <= 1'b0;
    end else begin
      if (pause_hold && int'(next_frame) >= PAUSE_FRAME) begin
        pause_left <= pause_left - 1;
        if (pause_left == 0)
          pause_over <= 1'b1;
      end

      if (push_allowed && $urandom_range(1) == 0) begin
        fq_width[9 * fq_write_ptr[1:0] +: 9]  <= 9'(frames[13 * frame_pushed + 0]);
        fq_height[8 * fq_write_ptr[1:0] +: 8] <= 8'(frames[13 * frame_pushed + 1]);
        fq_commit[fq_write_ptr[1:0]]          <= frames[13 * frame_pushed + 2][0];
        if (frames[13 * frame_pushed + 2][0]) begin
          for (int band = 0; band < 10; band++)
            step_committed[16 * band +: 16] <= 16'(frames[13 * frame_pushed + 3 + band]);
        end
        fq_write_ptr <= fq_write_ptr + 3'd1;
        frame_pushed <= frame_pushed + 1;
      end
    end
  end

  // ==========================================================================
  // Band FIFO model and output check
  // ==========================================================================

  int occupancy [10];
  int depth [10];
  int starved_seen;

  initial begin
    for (int band = 0; band < 10; band++)
      depth[band] = (band >= 7) ? 16 : 8;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= 0;
      errors       <= 0;
      starved_seen <= 0;
      gated_cycles <= 0;
      coef_pop     <= '0;
      for (int band = 0; band < 10; band++)
        occupancy[band] = 0;
    end else begin
      // reader: random pops, long stalls on some bands
      for (int band = 0; band < 10; band++) begin
        if (coef_pop[band])
          occupancy[band] = occupancy[band] - 1;
      end
      for (int band = 0; band < 10; band++)
        coef_pop[band] <= (occupancy[band] > 0) && ($urandom_range(7) < ((band == 0) ? 1 : 6));

      if (out_valid) begin
        if (output_count >= expect_total) begin
          $display("ERROR decoder %0d/%0d: extra coefficient band %0d", N_DEC, INDEX, out_band);
          errors <= errors + 1;
        end else if ({out_band, out_q, out_step} != expect_list[output_count][35:0]) begin
          if (errors < 10)
            $display("ERROR decoder %0d/%0d: coefficient %0d frame %0d: got band %0d q %0d step %04x, expected band %0d q %0d step %04x",
                     N_DEC, INDEX, output_count, expect_list[output_count][43:36], out_band, $signed(out_q),
                     out_step, expect_list[output_count][35:32], $signed(expect_list[output_count][31:16]),
                     expect_list[output_count][15:0]);
          errors <= errors + 1;
        end
        occupancy[out_band] = occupancy[out_band] + 1;
        if (occupancy[out_band] > depth[out_band]) begin
          $display("ERROR decoder %0d/%0d: band %0d FIFO overflow", N_DEC, INDEX, out_band);
          errors <= errors + 1;
        end
        output_count <= output_count + 1;
      end

      if (starved)
        starved_seen <= starved_seen + 1;
      if (!u_decoder.gate_enable)
        gated_cycles <= gated_cycles + 1;
    end
  end

  assign done = (output_count == expect_total) && (frame_pushed == frame_total) && !u_decoder.in_frame;

  // checks at the end of the run
  final begin
    if (starved_seen != starved_total)
      $display("ERROR decoder %0d/%0d: %0d starved frames, expected %0d", N_DEC, INDEX, starved_seen, starved_total);
  end

  // offset copies agree with the binary offset
  int copy_errors;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_errors <= 0;
    end else if (u_decoder.offset_byte_before != (8'd1 << u_decoder.offset[5:3]) ||
                 u_decoder.offset_byte_high   != u_decoder.offset_byte_before ||
                 u_decoder.offset_byte_low    != u_decoder.offset_byte_before ||
                 u_decoder.offset_bit_before  != (8'd1 << u_decoder.offset[2:0]) ||
                 u_decoder.offset_bit_high    != u_decoder.offset_bit_before ||
                 u_decoder.offset_bit_low     != u_decoder.offset_bit_before) begin
      if (copy_errors < 10)
        $display("ERROR decoder %0d/%0d: offset copies differ from the offset", N_DEC, INDEX);
      copy_errors <= copy_errors + 1;
    end
  end

  assign total_errors = errors + copy_errors + int'(starved_seen != starved_total) + int'(word_index > word_total);

endmodule
