// ----------------------------------------------------------------------------
// idwt_plane_tb.sv  Testbench of one plane partition at its ports
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module idwt_plane_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          DECODERS       = 3;
  localparam int          FIFO_WORDS     = 4;
  localparam int          STREAM_DEPTH   = 1 << 16;
  localparam int          QUAD_DEPTH     = 1 << 16;
  localparam int          QUEUE_FRAMES   = 4;
  localparam int          STOP_SAMPLES   = 16;
  localparam int          RESET_CYCLES   = 4;
  localparam int          CYCLE_LIMIT    = 200000;
  localparam int          IDLE_LIMIT     = 20000;

  localparam logic [4:0]  CFG_FRAME_W    = 5'h10;
  localparam logic [4:0]  CFG_FRAME_PUSH = 5'h11;
  localparam logic [4:0]  CFG_STATUS     = 5'h18;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                clk        = 1'b0;
  logic                rst_n      = 1'b0;

  logic                lnk_valid  = 1'b0;
  wire                 lnk_ready;
  logic [2:0]          lnk_dec    = 3'd0;
  logic [1:0]          lnk_frame  = 2'd0;
  logic [63:0]         lnk_data   = 64'd0;
  wire  [DECODERS-1:0] lnk_credit;

  logic                cfg_valid  = 1'b0;
  logic                cfg_write  = 1'b0;
  logic [4:0]          cfg_addr   = 5'd0;
  logic [15:0]         cfg_wdata  = 16'd0;
  wire  [15:0]         cfg_rdata;

  wire                 pix_valid;
  logic                pix_ready  = 1'b1;
  wire  [11:0]         pix_data;
  wire                 pix_sof;

  logic                scan_en    = 1'b0;
  logic                scan_mode  = 1'b0;
  logic [1:0]          scan_in    = 2'd0;
  wire  [1:0]          scan_out;

  idwt_plane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lnk_valid  (lnk_valid),
    .lnk_ready  (lnk_ready),
    .lnk_dec    (lnk_dec),
    .lnk_frame  (lnk_frame),
    .lnk_data   (lnk_data),
    .lnk_credit (lnk_credit),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .pix_sof    (pix_sof),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%t ERROR %s", $realtime, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================

  initial begin : clock_generator
    real requested;
    real half_ns;
    requested = 8.417;
    if ($value$plusargs("period_ns=%f", requested)) begin
      if (requested <= 0.0)
        requested = 8.417;
    end
    half_ns = $floor(requested * 500.0 + 0.5) / 1000.0;
    forever begin
      #(half_ns);
      clk = ~clk;
    end
  end

  int unsigned cycle_count = 0;

  always @(posedge clk) begin
    cycle_count = cycle_count + 1;
    if (cycle_count > CYCLE_LIMIT)
      fail($sformatf("watchdog: no verdict after %0d clock cycles", CYCLE_LIMIT));
  end

  logic [31:0] random_state = 32'h2468_ACE1;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (limit == 0) ? 0 : random_state % limit;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [63:0] stream_memory [0:STREAM_DEPTH-1];
  logic [67:0] quad_memory   [0:QUAD_DEPTH-1];
  logic [31:0] params        [0:7];

  int unsigned stream_words = 0;
  int unsigned quad_total   = 0;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int index = 0; index < 8; index++)
      params[index] = 32'd0;
    $readmemh({folder, "params.hex"}, params);
    stream_words = params[0];
    quad_total   = params[1];
    if (stream_words == 0 || quad_total == 0 || params[2] == 0)
      fail({"case ", name, ": params.hex is missing or empty"});
    if (stream_words > STREAM_DEPTH || quad_total > QUAD_DEPTH || params[2] > QUEUE_FRAMES)
      fail({"case ", name, ": case larger than this bench takes"});
    stream_memory[stream_words - 1] = '1;
    quad_memory[quad_total - 1]     = '1;
    $readmemh({folder, "stream.hex"}, stream_memory);
    $readmemh({folder, "quads.hex"}, quad_memory);
    if (stream_memory[stream_words - 1] === '1 || quad_memory[quad_total - 1] === '1)
      fail({"case ", name, ": stream.hex or quads.hex is shorter than params.hex says"});
  endtask

  // ==========================================================================
  // Substreams of one plane
  // ==========================================================================

  // Words of each decoder with their frame tags, in stream order, as the
  // top's regions hold them
  localparam int LINK_DEPTH = 1 << 14;

  logic [65:0] link_words [DECODERS][0:LINK_DEPTH-1];
  int unsigned link_tail  [DECODERS];
  int unsigned link_head  [DECODERS];
  int unsigned frame_width  [0:QUEUE_FRAMES-1];
  int unsigned frame_height [0:QUEUE_FRAMES-1];
  int unsigned frame_count = 0;

  task automatic split_stream(input int plane);
    int unsigned index;
    int unsigned length;
    logic [63:0] word;
    index = 0;
    for (int decoder = 0; decoder < DECODERS; decoder++) begin
      link_tail[decoder] = 0;
      link_head[decoder] = 0;
    end
    while (index < stream_words) begin
      word = stream_memory[index];
      if (word[63:60] == 4'hA) begin
        frame_width[frame_count]  = word[31:16];
        frame_height[frame_count] = word[15:0];
        frame_count = frame_count + 1;
        index = index + 1;
      end else if (word[63:60] == 4'h5 && frame_count > 0) begin
        length = word[3:0];
        for (int unsigned offset = 1; offset <= length; offset++) begin
          if (word[54:52] == 3'(plane) && word[50:48] < DECODERS) begin
            if (link_tail[word[50:48]] == LINK_DEPTH)
              fail("a substream is longer than this bench holds");
            link_words[word[50:48]][link_tail[word[50:48]]] = {2'(frame_count - 1), stream_memory[index + offset]};
            link_tail[word[50:48]] = link_tail[word[50:48]] + 1;
          end
        end
        index = index + 1 + length;
      end else begin
        fail($sformatf("stream word %0d is no header", index));
      end
    end
    if (frame_count != params[2])
      fail($sformatf("%0d frame headers, %0d frames expected", frame_count, params[2]));
  endtask

  // ==========================================================================
  // Link sender
  // ==========================================================================

  int unsigned credit [DECODERS];
  int unsigned next_decoder = 0;
  bit          link_enable  = 1'b0;

  always @(posedge clk) begin : link_sender
    logic [65:0] entry;
    bit          sent;

    // The top's credit counters are set to 4 by reset.
    for (int decoder = 0; decoder < DECODERS; decoder++) begin
      if (!rst_n) begin
        credit[decoder] = FIFO_WORDS;
      end else if (lnk_credit[decoder]) begin
        credit[decoder] = credit[decoder] + 1;
        if (credit[decoder] > FIFO_WORDS)
          fail($sformatf("more lnk_credit pulses than words sent to decoder %0d", decoder));
      end
    end

    // one word a cycle, round robin over decoders with a credit
    sent = 1'b0;
    if (link_enable && lnk_ready) begin
      for (int turn = 0; turn < DECODERS && !sent; turn++) begin
        automatic int decoder = (next_decoder + turn) % DECODERS;
        if (credit[decoder] > 0 && link_head[decoder] < link_tail[decoder]) begin
          entry = link_words[decoder][link_head[decoder]];
          link_head[decoder] = link_head[decoder] + 1;
          credit[decoder] = credit[decoder] - 1;
          lnk_valid <= 1'b1;
          lnk_dec   <= 3'(decoder);
          lnk_frame <= entry[65:64];
          lnk_data  <= entry[63:0];
          next_decoder = decoder + 1;
          sent = 1'b1;
        end
      end
    end
    if (!sent)
      lnk_valid <= 1'b0;
  end

  // ==========================================================================
  // Sample checker
  // ==========================================================================

  int          plane_number    = 0;
  int unsigned sample_count    = 0;
  int unsigned after_stop      = 0;
  bit          random_ready    = 1'b0;
  int unsigned ready_left      = 0;
  int unsigned stop_requests   = 0;
  int unsigned powered_edges   = 0;

  always @(posedge clk) begin : sample_checker
    logic [11:0] expected;
    bit          first;

    // No transfer in reset, once reset has acted
    if (!rst_n && powered_edges < 4)
      powered_edges = powered_edges + 1;
    if (!rst_n && powered_edges >= 4) begin
      assert (!lnk_ready)
        else fail("lnk_ready high in reset");
      assert (!pix_valid)
        else fail("pix_valid high in reset");
    end

    // pix_sof with the first sample of a frame alone
    if (rst_n && !pix_valid) begin
      assert (!pix_sof)
        else fail($sformatf("pix_sof high without a sample, before sample %0d", sample_count));
    end
    if (rst_n && pix_valid) begin
      if (sample_count >= quad_total)
        fail($sformatf("sample %0d is one more than the %0d expected", sample_count, quad_total));
      expected = quad_memory[sample_count][16 * plane_number +: 12];
      first    = quad_memory[sample_count][65];
      if (pix_data !== expected)
        fail($sformatf("sample %0d: expected %h, got %h", sample_count, expected, pix_data));
      if (pix_sof !== first)
        fail($sformatf("sample %0d: pix_sof %b, expected %b", sample_count, pix_sof, first));
      sample_count = sample_count + 1;
    end

    // Stop request: at most 16 more samples from the first cycle it is low
    if (pix_ready) begin
      after_stop = 0;
    end else if (pix_valid) begin
      after_stop = after_stop + 1;
      if (after_stop > STOP_SAMPLES)
        fail($sformatf("sample %0d is the %0d-th after pix_ready fell", sample_count, after_stop));
    end

    // Ready pattern
    if (random_ready) begin
      if (ready_left == 0) begin
        pix_ready <= !pix_ready;
        if (!pix_ready)
          ready_left = 1 + random_below(60);
        else
          ready_left = 1 + random_below(40);
        if (pix_ready)
          stop_requests = stop_requests + 1;
      end else begin
        ready_left = ready_left - 1;
      end
    end
  end

  // ==========================================================================
  // Configuration bus
  // ==========================================================================

  // One access in the cycle that starts at this falling edge
  task automatic cfg_cycle(input bit write, input logic [4:0] address, input logic [15:0] data);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
  endtask

  task automatic cfg_access(input bit write, input logic [4:0] address, input logic [15:0] data);
    @(negedge clk);
    cfg_cycle(write, address, data);
  endtask

  // Value shown 3 cycles after the read cycle
  task automatic cfg_expect(input logic [4:0] address, input logic [15:0] value, input logic [15:0] mask,
                            input string name);
    cfg_access(1'b0, address, 16'd0);
    repeat (2) @(negedge clk);
    if ((cfg_rdata & mask) !== (value & mask))
      fail($sformatf("%s read %h, expected %h under mask %h", name, cfg_rdata, value, mask));
  endtask

  // ==========================================================================
  // Decode
  // ==========================================================================

  // Frame queue, as the parser fills it, from the first cycle in which
  // lnk_ready shows the partition out of reset
  task automatic push_frames();
    int unsigned edges;
    edges = 0;
    while (!lnk_ready) begin
      @(negedge clk);
      edges = edges + 1;
      if (edges > RESET_CYCLES)
        fail($sformatf("lnk_ready still low %0d cycles after the reset", edges));
    end
    for (int frame = 0; frame < int'(frame_count); frame++) begin
      if (frame == 0)
        cfg_cycle(1'b1, CFG_FRAME_W, 16'(frame_width[frame] / 16));
      else
        cfg_access(1'b1, CFG_FRAME_W, 16'(frame_width[frame] / 16));
      cfg_access(1'b1, CFG_FRAME_PUSH, 16'(frame_height[frame] / 16));
    end
    cfg_expect(CFG_STATUS, 16'(frame_count), 16'h000F, "STATUS with the frames queued");
  endtask

  // Every sample up to a target, while samples keep moving
  task automatic wait_samples(input int unsigned target);
    int unsigned idle;
    int unsigned last_count;
    idle       = 0;
    last_count = sample_count;
    while (sample_count < target) begin
      @(negedge clk);
      if (sample_count != last_count) begin
        idle       = 0;
        last_count = sample_count;
      end else begin
        idle = idle + 1;
        if (idle > IDLE_LIMIT)
          fail($sformatf("stopped at sample %0d of %0d", sample_count, quad_total));
      end
    end
  endtask

  // Core reset of the minimum length in traffic. The frames in flight are
  // lost, so the top sends every substream again from its first word.
  task automatic reset_in_traffic();
    $display("reset in traffic at sample %0d", sample_count);
    @(negedge clk);
    rst_n       = 1'b0;
    link_enable = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    for (int decoder = 0; decoder < DECODERS; decoder++)
      link_head[decoder] = 0;
    sample_count = 0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    string       case_name;
    int unsigned seed;
    int unsigned resets;
    int unsigned target;
    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("case=%s", case_name))
      case_name = "small";
    if (!$value$plusargs("plane=%d", plane_number))
      plane_number = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2468_ACE1 ^ (seed * 32'h9E37_79B9);
      random_ready = 1'b1;
    end
    if (random_state == 32'd0)
      random_state = 32'h2468_ACE1;
    if (!$value$plusargs("resets=%d", resets))
      resets = 0;
    if (plane_number < 0 || plane_number > 3)
      fail($sformatf("no plane %0d", plane_number));
    $display("run case %s, plane %0d", case_name, plane_number);

    load_case(case_name);
    split_stream(plane_number);
    for (int decoder = 0; decoder < DECODERS; decoder++)
      credit[decoder] = FIFO_WORDS;

    // Reset from the first edge
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Decode, with each reset at a random sample and the decode then
    // started again
    for (int attempt = 0; attempt <= int'(resets); attempt++) begin
      push_frames();
      link_enable = 1'b1;
      if (attempt < int'(resets)) begin
        target = random_below(quad_total);
        wait_samples(target);
        reset_in_traffic();
      end else begin
        wait_samples(quad_total);
      end
    end
    random_ready = 1'b0;
    pix_ready    = 1'b1;
    repeat (300) @(negedge clk);
    for (int decoder = 0; decoder < DECODERS; decoder++) begin
      if (link_head[decoder] != link_tail[decoder] || credit[decoder] != FIFO_WORDS)
        fail($sformatf("decoder %0d: %0d words unsent, %0d credits", decoder, link_tail[decoder] - link_head[decoder],
                       credit[decoder]));
    end
    cfg_expect(CFG_STATUS, 16'd0, 16'h010F, "STATUS after the frames");
    if (stop_requests > 0)
      $display("%0d stop requests", stop_requests);
    $display("%0d samples of plane %0d", sample_count, plane_number);
    $display("BENCH PASS");
    $finish;
  end

endmodule
