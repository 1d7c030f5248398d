// ----------------------------------------------------------------------------
// largs_idwt_tb.sv  Self-checking testbench of the decoder top
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module largs_idwt_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          STREAM_DEPTH     = 1 << 20;
  localparam int          QUAD_DEPTH       = 1 << 18;
  localparam real         REG_PERIOD_NS    = 20.0;
  localparam real         EDGE_MARGIN_NS   = 0.4;
  localparam int          REGISTER_TIMEOUT = 2000;
  localparam int          PROGRESS_TIMEOUT = 30000;
  localparam int          CYCLE_LIMIT      = 4000000;

  localparam logic [31:0] ID_VALUE         = 32'h4C49_4457;
  localparam logic [31:0] STEP_RESET       = 32'd16;
  localparam logic [31:0] WATCHDOG_RESET   = 32'd16384;
  localparam logic [31:0] ERRORS_PARITY    = 32'h0000_0004;
  localparam logic [31:0] ERRORS_STARVED   = 32'h0000_00F0;
  localparam logic [31:0] ERRORS_STOPPED   = 32'h0000_0100;
  localparam logic [63:0] LANE_SPARE_BITS  = 64'hF000_F000_F000_F000;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL     = 16'h0001;
  localparam logic [15:0] ADDR_STATUS      = 16'h0002;
  localparam logic [15:0] ADDR_ERRORS      = 16'h0003;
  localparam logic [15:0] ADDR_FRAMES      = 16'h0004;
  localparam logic [15:0] ADDR_WATCHDOG    = 16'h0005;
  localparam logic [15:0] ADDR_STEP        = 16'h0100;

  localparam int          RESET_CORE       = 1;
  localparam int          RESET_PORT       = 2;
  localparam int          RESET_BOTH       = 3;

  localparam int          ACCESS_ID        = 0;
  localparam int          ACCESS_WRITE     = 1;
  localparam int          ACCESS_READ      = 2;

  localparam int          READY_ALWAYS     = 0;
  localparam int          READY_RANDOM     = 1;
  localparam int          READY_PHASES     = 2;
  localparam int          READY_HELD       = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        reg_rst_n = 1'b0;

  logic        cs_valid  = 1'b0;
  wire         cs_ready;
  logic [63:0] cs_data   = 64'd0;

  wire         quad_valid;
  logic        quad_ready = 1'b0;
  wire  [63:0] quad_data;
  wire         quad_sof;
  wire         quad_eol;

  logic        reg_req   = 1'b0;
  wire         reg_ack;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr  = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire  [31:0] reg_rdata;

  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in   = 8'd0;
  wire  [7:0]  scan_out;

  largs_idwt dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .cs_valid   (cs_valid),
    .cs_ready   (cs_ready),
    .cs_data    (cs_data),
    .quad_valid (quad_valid),
    .quad_ready (quad_ready),
    .quad_data  (quad_data),
    .quad_sof   (quad_sof),
    .quad_eol   (quad_eol),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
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

  task automatic pass();
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     clk_period_ns = 8.417;
  real     clk_half_ns   = 4.2085;
  realtime clk_rise_ns   = 0.0;
  realtime reg_rise_ns   = 0.0;

  // The half period is rounded to the time precision first, so that reset
  // lengths counted in periods land exactly on the simulated edges.
  initial begin : clock_generator
    real requested;
    requested = 8.417;
    if ($value$plusargs("period_ns=%f", requested)) begin
      if (requested <= 0.0)
        requested = 8.417;
    end
    clk_half_ns   = $floor(requested * 500.0 + 0.5) / 1000.0;
    clk_period_ns = 2.0 * clk_half_ns;
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  // Register clock phase is offset from the core clock
  initial begin : register_clock_generator
    #3.1;
    forever begin
      reg_clk = ~reg_clk;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    clk_rise_ns = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_rise_ns = $realtime;
  end

  // Waits until the present instant is clear of both clocks' rising edges
  task automatic clear_of_edges();
    realtime since_clk;
    realtime since_reg;
    for (int attempt = 0; attempt < 200; attempt++) begin
      since_clk = $realtime - clk_rise_ns;
      since_reg = $realtime - reg_rise_ns;
      if (since_clk > EDGE_MARGIN_NS && since_clk < clk_period_ns - EDGE_MARGIN_NS &&
          since_reg > EDGE_MARGIN_NS && since_reg < REG_PERIOD_NS - EDGE_MARGIN_NS)
        return;
      #0.3;
    end
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  int unsigned cycle_count = 0;

  always @(posedge clk) begin
    cycle_count = cycle_count + 1;
    if (cycle_count > CYCLE_LIMIT)
      fail($sformatf("watchdog: no verdict after %0d clock cycles", CYCLE_LIMIT));
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [31:0] random_state = 32'h1234_5678;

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
  logic [31:0] params        [0:15];
  logic [31:0] step_values   [0:39];

  int unsigned stream_words  = 0;
  int unsigned quad_total    = 0;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};

    // Parameters
    for (int index = 0; index < 16; index++)
      params[index] = 32'd0;
    $readmemh({folder, "params.hex"}, params);
    stream_words = params[0];
    quad_total   = params[1];
    if (stream_words == 0 || quad_total == 0 || params[2] == 0)
      fail({"case ", name, ": params.hex is missing or empty"});
    if (stream_words + 64 > STREAM_DEPTH || quad_total + 1 > QUAD_DEPTH)
      fail({"case ", name, ": case larger than the bench memories"});

    // Stream words, with a guard word after the last one
    stream_memory[stream_words - 1] = '1;
    stream_memory[stream_words]     = '1;
    $readmemh({folder, "stream.hex"}, stream_memory);
    if (stream_memory[stream_words] !== '1)
      fail({"case ", name, ": stream.hex is longer than params.hex says"});
    if (stream_memory[stream_words - 1] === '1) begin
      stream_memory[stream_words - 1] = '0;
      $readmemh({folder, "stream.hex"}, stream_memory);
      if (stream_memory[stream_words - 1] === '0)
        fail({"case ", name, ": stream.hex is shorter than params.hex says"});
    end

    // Expected quads; a real line never has both top bits set
    quad_memory[quad_total - 1] = '1;
    quad_memory[quad_total]     = '1;
    $readmemh({folder, "quads.hex"}, quad_memory);
    if (quad_memory[quad_total - 1] === '1)
      fail({"case ", name, ": quads.hex is shorter than params.hex says"});
    if (quad_memory[quad_total] !== '1)
      fail({"case ", name, ": quads.hex is longer than params.hex says"});

    $display("case %s: %0d stream words, %0d quads, %0d frames, first frame %0d x %0d",
             name, stream_words, quad_total, params[2], params[3], params[4]);
  endtask

  task automatic load_steps(input string name);
    for (int index = 0; index < 40; index++)
      step_values[index] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", name, "/steps.hex"}, step_values);
    for (int index = 0; index < 40; index++) begin
      if (step_values[index] > 32'hFFFF)
        fail({"case ", name, ": steps.hex is missing, short or out of range"});
    end
  endtask

  // Index of the first quad of frame number (counting from 0)
  function automatic int unsigned first_quad_of_frame(input int unsigned frame);
    int unsigned seen;
    seen = 0;
    for (int unsigned index = 0; index < quad_total; index++) begin
      if (quad_memory[index][65]) begin
        if (seen == frame)
          return index;
        seen = seen + 1;
      end
    end
    return quad_total;
  endfunction

  // ==========================================================================
  // Compressed stream source
  // ==========================================================================

  bit          stream_enable       = 1'b0;
  int unsigned stream_limit        = 0;
  int unsigned cs_count            = 0;
  bit          restart_on_reset    = 1'b0;
  bit          random_gaps         = 1'b0;
  int unsigned gap_left            = 0;
  bit          core_check_armed    = 1'b0;
  int unsigned power_on_clk_edges  = 0;
  int unsigned watch_word          = 0;
  realtime     watch_ns            = 0.0;
  int unsigned watch_quad          = 0;
  realtime     watch_quad_ns       = 0.0;

  always @(posedge clk) begin : stream_source
    int unsigned next;
    bit          accepted;
    accepted = rst_n && cs_valid && cs_ready;

    // Transfers
    next = cs_count;
    if (accepted && cs_count == watch_word)
      watch_ns = $realtime;
    if (accepted)
      next = next + 1;
    if (!rst_n && restart_on_reset)
      next = 0;
    cs_count = next;

    // Gaps between words
    if (gap_left > 0)
      gap_left = gap_left - 1;
    else if (accepted && random_gaps && random_below(8) == 0)
      gap_left = 1 + random_below(24);

    cs_valid <= stream_enable && next < stream_limit && gap_left == 0;
    cs_data  <= stream_memory[next % STREAM_DEPTH];
  end

  // ==========================================================================
  // Quad sink and checker
  // ==========================================================================

  int unsigned quad_count      = 0;
  int unsigned column          = 0;
  realtime     first_quad_ns   = 0.0;
  realtime     last_quad_ns    = 0.0;
  int unsigned first_quad_cycle = 0;
  int unsigned last_quad_cycle  = 0;

  int          ready_mode      = READY_ALWAYS;
  bit          ready_level     = 1'b1;
  int unsigned ready_left      = 0;
  int unsigned stall_left      = 0;
  int unsigned stall_number    = 0;
  int unsigned since_stall     = 0;
  int unsigned stall_spacing   = 20;
  int unsigned stall_lengths [0:4] = '{1, 3, 17, 40, 90};
  bit          stall_seen    [0:19];

  bit          quad_waiting    = 1'b0;
  logic [65:0] quad_held       = 66'd0;

  int unsigned unspecified_first = 0;
  int unsigned unspecified_quads = 0;

  always @(posedge clk) begin : quad_sink
    logic [67:0] observed;
    logic [67:0] expected;

    // Power-on reset has acted after a few edges from any start state
    if (!rst_n && power_on_clk_edges < 4)
      power_on_clk_edges = power_on_clk_edges + 1;
    else if (!rst_n)
      core_check_armed = 1'b1;

    // No transfer while in reset
    if (!rst_n && core_check_armed) begin
      assert (!cs_ready)
        else fail("cs_ready high during core reset");
      assert (!quad_valid)
        else fail("quad_valid high during core reset");
    end

    // Quad held until accepted
    if (rst_n && quad_waiting) begin
      assert (quad_valid)
        else fail($sformatf("quad_valid fell before quad %0d was accepted", quad_count));
      assert ({quad_sof, quad_eol, quad_data} == quad_held)
        else fail($sformatf("quad %0d changed before it was accepted", quad_count));
    end
    quad_waiting = rst_n && quad_valid && !quad_ready;
    quad_held    = {quad_sof, quad_eol, quad_data};

    // Restart after core reset
    if (!rst_n && restart_on_reset) begin
      quad_count = 0;
      column     = 0;
    end

    // Compare with the model
    if (rst_n && quad_valid && quad_ready) begin
      observed = {2'b00, quad_sof, quad_eol, quad_data};
      if (quad_count >= quad_total) begin
        fail($sformatf("quad %0d is one more than the %0d expected: sof %b eol %b data %h",
                       quad_count, quad_total, quad_sof, quad_eol, quad_data));
      end else begin
        expected = quad_memory[quad_count];

        // Samples not specified: flags and the zero bits of each lane only
        if (quad_count >= unspecified_first && quad_count - unspecified_first < unspecified_quads) begin
          observed[63:0] = observed[63:0] & LANE_SPARE_BITS;
          expected[63:0] = 64'd0;
        end

        if (observed !== expected)
          fail($sformatf("quad %0d mismatch: expected sof %b eol %b data %h, got sof %b eol %b data %h",
                         quad_count, expected[65], expected[64], expected[63:0],
                         quad_sof, quad_eol, quad_data));
      end
      if (quad_count == 0) begin
        first_quad_ns    = $realtime;
        first_quad_cycle = cycle_count;
      end
      if (quad_count == watch_quad)
        watch_quad_ns = $realtime;
      last_quad_ns    = $realtime;
      last_quad_cycle = cycle_count;
      quad_count      = quad_count + 1;
      column          = quad_eol ? 0 : column + 1;
      since_stall     = since_stall + 1;
    end

    // Ready pattern
    case (ready_mode)
      READY_RANDOM: begin
        if (ready_left == 0) begin
          ready_level = !ready_level;
          if (ready_level)
            ready_left = 1 + random_below(200);
          else if (random_below(4) == 0)
            ready_left = 100 + random_below(1500);
          else
            ready_left = 1 + random_below(12);
        end
        ready_left = ready_left - 1;
        quad_ready <= ready_level;
      end
      READY_PHASES: begin
        if (stall_left > 0) begin
          stall_left = stall_left - 1;
          quad_ready <= 1'b0;
        end else if (since_stall >= stall_spacing && column % 4 == stall_number % 4) begin
          stall_seen[stall_number % 20] = 1'b1;
          stall_left    = stall_lengths[(stall_number / 4) % 5] - 1;
          stall_number  = stall_number + 1;
          since_stall   = 0;
          stall_spacing = 10 + random_below(50);
          quad_ready <= 1'b0;
        end else begin
          quad_ready <= 1'b1;
        end
      end
      READY_HELD: begin
        quad_ready <= 1'b0;
      end
      default: begin
        quad_ready <= 1'b1;
      end
    endcase
  end

  // Longest time in which a stream word and a quad are both offered and
  // neither is taken
  int unsigned hold_span    = 0;
  int unsigned hold_longest = 0;

  always @(posedge clk) begin : hold_monitor
    if (rst_n && cs_valid && !cs_ready && quad_valid && !quad_ready) begin
      hold_span = hold_span + 1;
      if (hold_span > hold_longest)
        hold_longest = hold_span;
    end else begin
      hold_span = 0;
    end
  end

  // ==========================================================================
  // Register port host and protocol checks
  // ==========================================================================

  bit          host_busy          = 1'b0;
  realtime     request_start_ns   = 0.0;
  bit          request_is_write   = 1'b0;
  realtime     core_reset_start_ns = 0.0;
  bit          port_check_armed   = 1'b0;
  int unsigned power_on_reg_edges = 0;
  bit          previous_req       = 1'b0;
  bit          previous_ack       = 1'b0;
  bit          previous_port_up   = 1'b0;
  logic [31:0] previous_rdata     = 32'd0;

  always @(negedge rst_n) begin
    core_reset_start_ns = $realtime;
  end

  always @(posedge reg_clk) begin : register_monitor
    // Power-on reset has acted after a few edges from any start state
    if (!reg_rst_n && power_on_reg_edges < 3)
      power_on_reg_edges = power_on_reg_edges + 1;
    else if (!reg_rst_n)
      port_check_armed = 1'b1;

    // No acknowledge in port reset
    if (!reg_rst_n && port_check_armed) begin
      assert (!reg_ack)
        else fail("reg_ack high during register port reset");
    end

    // Four-phase order
    if (reg_rst_n && previous_port_up) begin
      if (reg_ack && !previous_ack) begin
        assert (previous_req)
          else fail("reg_ack rose without a request");
        assert (rst_n || request_start_ns < core_reset_start_ns)
          else fail("reg_ack rose during core reset for a request raised in that reset");
      end
      if (!reg_ack && previous_ack) begin
        assert (!previous_req)
          else fail("reg_ack fell while reg_req was still high");
      end
      if (reg_ack && previous_ack && !request_is_write) begin
        assert (reg_rdata == previous_rdata)
          else fail("reg_rdata changed while reg_ack was high");
      end
    end

    previous_req     = reg_req;
    previous_ack     = reg_ack;
    previous_rdata   = reg_rdata;
    previous_port_up = reg_rst_n;
  end

  // One four-phase transfer, started at the present instant. The host
  // drives on the falling edge of reg_clk, because Verilator shows a value
  // assigned in a process woken by a rising edge to the design at that same
  // edge. A port reset cuts the transfer: the host drops its request as the
  // port does.
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit cut);
    int unsigned waited;
    cut       = 1'b0;
    read_data = 32'd0;
    host_busy = 1'b1;
    request_start_ns = $realtime;
    request_is_write = write;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;

    // Request phase
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        cut = 1'b1;
        break;
      end
      if (reg_ack)
        break;
      waited = waited + 1;
      if (waited > REGISTER_TIMEOUT)
        fail($sformatf("no reg_ack for the %s of address %h", write ? "write" : "read", address));
    end
    if (!cut)
      read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;

    // Release phase
    waited = 0;
    while (!cut) begin
      @(posedge reg_clk);
      if (!reg_rst_n || !reg_ack)
        break;
      waited = waited + 1;
      if (waited > REGISTER_TIMEOUT)
        fail($sformatf("reg_ack stayed high after the request for address %h ended", address));
    end
    host_busy = 1'b0;
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    bit cut;
    @(negedge reg_clk);
    register_access(1'b0, address, 32'd0, data, cut);
    if (cut)
      fail($sformatf("read of address %h cut by a port reset", address));
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          cut;
    @(negedge reg_clk);
    register_access(1'b1, address, data, ignored, cut);
    if (cut)
      fail($sformatf("write of address %h cut by a port reset", address));
  endtask

  task automatic register_expect(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string name);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (address %h) read %h, expected %h under mask %h", name, address, data, expected, mask));
  endtask

  function automatic logic [15:0] step_address(input int plane, input int band);
    return ADDR_STEP + 16'(16 * plane + band);
  endfunction

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_cycles(input int unsigned cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Waits until count quads have been checked, while the stream or the
  // quads keep moving.
  task automatic wait_quads(input int unsigned count, input string what);
    int unsigned idle;
    int unsigned last_quads;
    int unsigned last_words;
    idle       = 0;
    last_quads = quad_count;
    last_words = cs_count;
    while (quad_count < count) begin
      @(negedge clk);
      if (quad_count != last_quads || cs_count != last_words) begin
        idle       = 0;
        last_quads = quad_count;
        last_words = cs_count;
      end else begin
        idle = idle + 1;
      end
      if (idle > PROGRESS_TIMEOUT)
        fail($sformatf("%s: stopped at quad %0d of %0d, stream word %0d of %0d, for %0d cycles",
                       what, quad_count, count, cs_count, stream_limit, PROGRESS_TIMEOUT));
    end
  endtask

  task automatic wait_words(input int unsigned count, input string what);
    int unsigned idle;
    int unsigned last_quads;
    int unsigned last_words;
    idle       = 0;
    last_quads = quad_count;
    last_words = cs_count;
    while (cs_count < count) begin
      @(negedge clk);
      if (quad_count != last_quads || cs_count != last_words) begin
        idle       = 0;
        last_quads = quad_count;
        last_words = cs_count;
      end else begin
        idle = idle + 1;
      end
      if (idle > PROGRESS_TIMEOUT)
        fail($sformatf("%s: stream stopped at word %0d of %0d with %0d quads out, for %0d cycles",
                       what, cs_count, count, quad_count, PROGRESS_TIMEOUT));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets are low from time zero. The task returns just after the
  // later release, so that the next access starts in its first cycle.
  task automatic power_on();
    wait_cycles(12);
    clear_of_edges();
    rst_n = 1'b1;
    while ($realtime < 6.0 * REG_PERIOD_NS)
      #1.0;
    clear_of_edges();
    reg_rst_n = 1'b1;
  endtask

  // Asserts the chosen resets at one instant and releases each after its
  // own number of cycles of its own clock.
  task automatic pulse_resets(input int kind, input int core_cycles, input int port_cycles);
    realtime core_low_ns;
    realtime port_low_ns;
    core_low_ns = core_cycles * clk_period_ns;
    port_low_ns = port_cycles * REG_PERIOD_NS;
    clear_of_edges();
    if (kind == RESET_CORE) begin
      rst_n = 1'b0;
      #(core_low_ns);
      rst_n = 1'b1;
    end else if (kind == RESET_PORT) begin
      reg_rst_n = 1'b0;
      #(port_low_ns);
      reg_rst_n = 1'b1;
    end else if (core_low_ns <= port_low_ns) begin
      rst_n     = 1'b0;
      reg_rst_n = 1'b0;
      #(core_low_ns);
      rst_n = 1'b1;
      #(port_low_ns - core_low_ns);
      reg_rst_n = 1'b1;
    end else begin
      rst_n     = 1'b0;
      reg_rst_n = 1'b0;
      #(port_low_ns);
      reg_rst_n = 1'b1;
      #(core_low_ns - port_low_ns);
      rst_n = 1'b1;
    end
  endtask

  // ==========================================================================
  // Cycles after a core release
  // ==========================================================================

  // Edges after rst_n rises, and cycles between rows
  localparam int READY_EDGE         = 5;
  localparam int READY_EDGE_CAPTURE = 3;
  localparam int GAP_LEVEL1         = 11;
  localparam int GAP_EACH_LEVEL     = 8;

  int unsigned release_edge      = 0;
  bit          release_capture   = 1'b0;
  bit          ready_risen       = 1'b0;
  bit          quad_risen        = 1'b0;
  int unsigned ready_checks      = 0;
  int unsigned first_quad_checks = 0;

  // At each edge cs_ready and quad_valid still show what the edge before set
  always @(posedge clk) begin : release_timing
    int unsigned expected;
    if (!rst_n) begin
      release_edge    = 0;
      release_capture = scan_mode;
      ready_risen     = 1'b0;
      quad_risen      = 1'b0;
    end else begin
      release_edge = release_edge + 1;

      // First cs_ready
      if (!ready_risen && cs_ready) begin
        ready_risen  = 1'b1;
        ready_checks = ready_checks + 1;
        expected     = release_capture ? READY_EDGE_CAPTURE : READY_EDGE;
        if (release_edge - 1 != expected)
          fail($sformatf("cs_ready rose at edge %0d after rst_n, expected %0d%s", release_edge - 1, expected,
                         release_capture ? " in capture mode" : ""));
      end

      // First quad
      if (!quad_risen && quad_valid) begin
        quad_risen        = 1'b1;
        first_quad_checks = first_quad_checks + 1;
        if ((release_edge - 1) % 2 == 0)
          fail($sformatf("the first quad after rst_n was offered at edge %0d, an even edge", release_edge - 1));
      end
    end
  end

  // Row gaps are exact only while every decoder keeps ahead of its levels
  // and no quad waits in the merger, so they are checked in the runs below
  // and only while quad_ready has stayed 1 since the release.
  bit          row_gaps_armed  = 1'b0;
  bit          ready_kept      = 1'b0;
  int unsigned gap_quads_seen  = 0;
  bit          gap_frame_known = 1'b0;
  int unsigned gap_pairs       = 0;
  int unsigned gap_row         = 0;
  bit          gap_row_ended   = 1'b0;
  int unsigned gap_row_end     = 0;
  int unsigned row_gap_checks  = 0;

  initial begin : row_gap_runs
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "small";
    row_gaps_armed = name inside {"small", "frames", "change", "pause", "regs", "resets", "workload"};
  end

  always @(posedge clk) begin : ready_history
    if (!rst_n)
      ready_kept = 1'b1;
    else if (!quad_ready)
      ready_kept = 1'b0;
  end

  // Row r of a frame of 2 x pairs rows comes in slot B(r / 2) for an even r,
  // in A((r + 1) / 2) for an odd r and in F1 for the last row
  function automatic int unsigned expected_row_gap(input int unsigned row, input int unsigned pairs);
    int unsigned slot;
    if (row % 2 == 0 || row == 2 * pairs - 1)
      return GAP_LEVEL1;
    slot = (row + 1) / 2;
    if (slot % 2 == 1 && slot + 3 <= pairs)
      return GAP_LEVEL1 + 2 * GAP_EACH_LEVEL;
    return GAP_LEVEL1 + GAP_EACH_LEVEL;
  endfunction

  // Sampled between edges, after the quad sink has counted the edge's quad
  always @(negedge clk) begin : row_gaps
    int unsigned index;
    int unsigned rows;
    int unsigned gap;
    int unsigned expected;
    if (!rst_n || (quad_count != gap_quads_seen && quad_count != gap_quads_seen + 1) || quad_count > quad_total) begin
      gap_frame_known = 1'b0;
      gap_row_ended   = 1'b0;
    end else if (quad_count == gap_quads_seen + 1) begin
      index = quad_count - 1;

      // Frame start: its rows from the expected quads
      if (quad_memory[index][65]) begin
        rows = 0;
        for (int unsigned next = index; next < quad_total && (next == index || !quad_memory[next][65]); next++) begin
          if (quad_memory[next][64])
            rows = rows + 1;
        end
        gap_pairs       = rows / 2;
        gap_frame_known = rows % 8 == 0;
        gap_row         = 0;
        gap_row_ended   = 1'b0;
      end

      // First quad of a row
      if (gap_row_ended && !quad_memory[index][65]) begin
        gap_row       = gap_row + 1;
        gap           = cycle_count - gap_row_end;
        expected      = expected_row_gap(gap_row, gap_pairs);
        gap_row_ended = 1'b0;
        if (row_gaps_armed && ready_kept && gap_frame_known) begin
          row_gap_checks = row_gap_checks + 1;
          if (gap != expected)
            fail($sformatf("quad %0d, row %0d of its frame, came %0d cycles after the row before, expected %0d",
                           index, gap_row, gap, expected));
        end
      end

      // Last quad of a row
      if (quad_memory[index][64]) begin
        gap_row_ended = 1'b1;
        gap_row_end   = cycle_count;
      end
    end
    gap_quads_seen = quad_count;
  end

  // ==========================================================================
  // Final checks
  // ==========================================================================

  task automatic final_checks(input logic [31:0] frames, input logic [31:0] errors);
    final_checks_masked(frames, errors, 32'hFFFF_FFFF);
  endtask

  task automatic final_checks_masked(input logic [31:0] frames, input logic [31:0] errors,
                                     input logic [31:0] errors_mask);
    wait_words(stream_limit, "final checks");
    wait_cycles(300);
    if (quad_count != quad_total)
      fail($sformatf("%0d quads checked, %0d expected", quad_count, quad_total));
    if (cs_count != stream_limit)
      fail($sformatf("%0d stream words accepted, %0d offered", cs_count, stream_limit));
    register_expect(ADDR_ID,      ID_VALUE, 32'hFFFF_FFFF, "ID");
    register_expect(ADDR_CONTROL, 32'd1,    32'hFFFF_FFFF, "CONTROL");
    register_expect(ADDR_STATUS,  32'd0,    32'hFFFF_FFFF, "STATUS");
    register_expect(ADDR_FRAMES,  frames,   32'hFFFF_FFFF, "FRAMES");
    register_expect(ADDR_ERRORS,  errors,   errors_mask,   "ERRORS");
  endtask

  // ==========================================================================
  // Plain runs
  // ==========================================================================

  task automatic run_plain(input string name);
    load_case(name);
    stream_enable = 1'b1;
    stream_limit  = stream_words;
    power_on();
    wait_quads(quad_total, name);
    final_checks(params[2], 32'd0);
  endtask

  // The watchdog count holds while the sink holds a quad, so a sink stall
  // longer than WATCHDOG, with the parser waiting on a full region, must
  // not stop the stream. 512 is over nine times the longest conformant wait
  // without a quad or a region read at 64 pixels wide, 0.875 x 64 = 56 cycles.
  // The random stalls seldom last that long with the stream held, so one
  // held stall is placed in the first frame.
  localparam logic [31:0] WATCHDOG_STALLS   = 32'd512;
  localparam int          HELD_STALL_QUADS  = 256;
  localparam int          HELD_STALL_LIMIT  = 20000;

  task automatic run_stalls();
    int unsigned held_start;
    bit          held_past;
    logic [31:0] errors;

    load_case("stalls");
    stream_enable = 1'b1;
    stream_limit  = 0;
    power_on();
    register_write(ADDR_WATCHDOG, WATCHDOG_STALLS);
    register_expect(ADDR_WATCHDOG, WATCHDOG_STALLS, 32'hFFFF_FFFF, "WATCHDOG after a write");
    stream_limit = stream_words;

    // Held stall, until the stream has waited twice WATCHDOG behind it. A
    // stream word taken after the latest expiry means a drop.
    wait_quads(HELD_STALL_QUADS, "stalls: before the held stall");
    ready_mode = READY_HELD;
    held_start = cycle_count;
    held_past  = 1'b0;
    while (hold_span <= 2 * WATCHDOG_STALLS) begin
      @(negedge clk);
      if (held_past && hold_span == 0)
        fail("stalls: the stream moved on behind a held quad after WATCHDOG + 8 cycles");
      held_past = held_past || hold_span > WATCHDOG_STALLS + 8;
      if (cycle_count - held_start > HELD_STALL_LIMIT) begin
        register_read(ADDR_ERRORS, errors);
        fail($sformatf("stalls: the stream was not held for twice WATCHDOG behind the held stall within %0d cycles (longest %0d, ERRORS %h)",
                       HELD_STALL_LIMIT, hold_longest, errors));
      end
    end
    ready_mode = READY_RANDOM;

    wait_quads(quad_total, "stalls");
    final_checks(params[2], 32'd0);
    $display("stalls: a stream word and a quad held together for up to %0d cycles, WATCHDOG %0d",
             hold_longest, WATCHDOG_STALLS);
  endtask

  task automatic run_workload();
    real elapsed_us;
    real msps;
    run_plain("workload");
    if (ready_checks != 1 || first_quad_checks != 1 || row_gap_checks != quad_total / (params[3] / 2) - params[2])
      fail($sformatf("workload: %0d cs_ready rises, %0d first quads and %0d row gaps checked", ready_checks,
                     first_quad_checks, row_gap_checks));
    $display("workload: first cs_ready, first quad and %0d row gaps checked", row_gap_checks);
    elapsed_us = (last_quad_ns - first_quad_ns + clk_period_ns) / 1000.0;
    msps       = 4.0 * quad_count / elapsed_us;
    $display("workload: %0d quads in %0d cycles of %0.3f ns", quad_count,
             last_quad_cycle - first_quad_cycle + 1, clk_period_ns);
    $display("FIGURE msps %0.2f", msps);
    $display("FIGURE cycles %0d", last_quad_cycle - first_quad_cycle + 1);
  endtask

  // The stream stops after each pair of a truncated frame and the frame
  // after it. Once all their quads are out, ERRORS must hold exactly the
  // flags of that part of the stream, and is cleared for the next part.
  task automatic run_errors();
    logic [95:0] stops [0:15];
    logic [31:0] expected;
    logic [31:0] flags;
    int unsigned stop_count;
    int unsigned case_frames;

    load_case("errors");
    stop_count = params[7];
    if (stop_count == 0 || stop_count > 16)
      fail("case errors: params.hex gives no stops");
    for (int index = 0; index < 16; index++)
      stops[index] = '1;
    $readmemh("tests/cases/errors/stops.hex", stops);
    flags = 32'd0;
    for (int index = 0; index < stop_count; index++) begin
      if (stops[index] === '1)
        fail("case errors: stops.hex is shorter than params.hex says");
      flags = flags | stops[index][31:0];
    end
    expected = params[5] | (params[6] << 4);
    if (flags != expected || stops[stop_count - 1][95:64] != stream_words)
      fail("case errors: stops.hex does not agree with params.hex");

    stream_enable = 1'b1;
    power_on();
    for (int index = 0; index + 1 < stop_count; index++) begin
      stream_limit = stops[index][95:64];
      wait_words(stream_limit, "errors");
      wait_quads(stops[index][63:32], "errors");
      wait_cycles(300);
      if (quad_count != stops[index][63:32])
        fail($sformatf("errors: %0d quads at stop %0d, %0d expected", quad_count, index, stops[index][63:32]));
      register_expect(ADDR_ERRORS, stops[index][31:0], 32'hFFFF_FFFF, $sformatf("ERRORS at stop %0d", index));
      register_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    end
    stream_limit = stream_words;
    wait_quads(quad_total, "errors");
    final_checks(params[2], stops[stop_count - 1][31:0]);

    // Write one to clear
    register_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    register_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS after clearing");

    case_frames = params[2];
    run_zero_frame(case_frames);
    run_overrun(case_frames + 2);
  endtask

  // ==========================================================================
  // Frame of zero coefficients
  // ==========================================================================

  localparam int ZERO_WIDTH   = 32;
  localparam int ZERO_HEIGHT  = 32;
  localparam int ESCAPE_BITS  = 41;
  localparam int K_LIMIT      = 14;
  localparam int TAIL_SYMBOLS = 8;

  // Coefficients of one decoder in the zero frame: one band a level, and LL3
  // as well for decoder 0
  function automatic int unsigned zero_frame_coefficients(input int decoder);
    int unsigned coefficients;
    coefficients = 0;
    for (int level = 1; level <= 3; level++)
      coefficients = coefficients + ((ZERO_WIDTH / 2) >> level) * ((ZERO_HEIGHT / 2) >> level);
    if (decoder == 0)
      coefficients = coefficients + ((ZERO_WIDTH / 2) >> 3) * ((ZERO_HEIGHT / 2) >> 3);
    return coefficients;
  endfunction

  // Word of a decoder's substream in the zero frame. Its last symbols, the
  // last row of its level-1 band, are a 1 and k zeros each, with k from 14
  // down: a value of 0 that lowers k by one. A decoder whose k went past 14
  // would read the next symbol's 1 into a value.
  function automatic logic [63:0] zero_frame_word(input int decoder, input int unsigned word);
    logic [63:0] value;
    int unsigned position;
    value    = 64'd0;
    position = (zero_frame_coefficients(decoder) - TAIL_SYMBOLS) * ESCAPE_BITS;
    for (int symbol = 0; symbol < TAIL_SYMBOLS; symbol++) begin
      if (position / 64 == word)
        value[63 - position % 64] = 1'b1;
      position = position + 1 + K_LIMIT - symbol;
    end
    return value;
  endfunction

  function automatic int unsigned zero_frame_words(input int decoder);
    int unsigned bits;
    bits = (zero_frame_coefficients(decoder) - TAIL_SYMBOLS) * ESCAPE_BITS;
    for (int symbol = 0; symbol < TAIL_SYMBOLS; symbol++)
      bits = bits + 1 + K_LIMIT - symbol;
    return (bits + 63) / 64;
  endfunction

  // Every other symbol of this frame is an escape of value 0, so each
  // coefficient and sample is 0, and k climbs to its limit in the level-1
  // bands. The small case follows and must decode exactly, because its
  // contexts start again from k = 2.
  task automatic run_zero_frame(input int unsigned frames_before);
    int unsigned words [0:2];
    int unsigned total;
    int unsigned quads;
    int unsigned index;
    int unsigned left;
    int unsigned length;
    bit          parity;

    // Next case on an idle stream
    stream_limit = cs_count;
    wait_cycles(4);
    cs_count     = 0;
    quad_count   = 0;
    column       = 0;
    stream_limit = 0;
    load_case("small");
    parity = !stream_memory[0][56];

    // Frame header and packets, round robin over the substreams
    total = 1;
    for (int decoder = 0; decoder < 3; decoder++) begin
      words[decoder] = zero_frame_words(decoder);
      total = total + 4 * (words[decoder] + (words[decoder] + 7) / 8);
    end
    quads = (ZERO_WIDTH / 2) * (ZERO_HEIGHT / 2);
    if (stream_words + total + 64 > STREAM_DEPTH || quad_total + quads + 1 > QUAD_DEPTH)
      fail("zero frame: case larger than the bench memories");
    for (int word = int'(stream_words); word >= 0; word--)
      stream_memory[word + total] = stream_memory[word];
    stream_memory[0] = {4'hA, 3'b000, parity, 24'd0, 16'(ZERO_WIDTH), 16'(ZERO_HEIGHT)};
    index = 1;
    for (int packet = 0; 8 * packet < words[0]; packet++) begin
      for (int plane = 0; plane < 4; plane++) begin
        for (int decoder = 0; decoder < 3; decoder++) begin
          if (words[decoder] > 8 * packet) begin
            left   = words[decoder] - 8 * packet;
            length = (left > 8) ? 8 : left;
            stream_memory[index] = {4'h5, 3'b000, parity, 1'b0, 3'(plane), 1'b0, 3'(decoder), 44'd0, 4'(length)};
            index = index + 1;
            for (int word = 0; word < int'(length); word++) begin
              stream_memory[index] = zero_frame_word(decoder, 8 * packet + word);
              index = index + 1;
            end
          end
        end
      end
    end
    if (index != total)
      fail($sformatf("zero frame: %0d words written, %0d counted", index, total));
    stream_words = stream_words + total;

    // Zero quads ahead of the case's
    for (int quad = int'(quad_total); quad >= 0; quad--)
      quad_memory[quad + quads] = quad_memory[quad];
    for (int quad = 0; quad < int'(quads); quad++)
      quad_memory[quad] = {2'b00, quad == 0, quad % (ZERO_WIDTH / 2) == ZERO_WIDTH / 2 - 1, 64'd0};
    quad_total = quad_total + quads;

    stream_limit = stream_words;
    wait_quads(quad_total, "zero frame");
    final_checks(frames_before + 2, 32'd0);
  endtask

  // ==========================================================================
  // Packet that runs over the next frame header
  // ==========================================================================

  // A packet in the middle of the second frame has lost its last payload
  // word and the rest of its frame, so the parser takes the third frame's
  // header as that word. The third frame's packets carry the other parity
  // and are dropped, and its quads never come: the ports show the first,
  // second and fourth frames, each exactly the model's, FRAMES counts three
  // more, and ERRORS holds ERR_PARITY and every plane starved, because
  // every decoder of the second frame starves on the fourth frame's words.
  task automatic run_overrun(input int unsigned frames_before);
    int unsigned index;
    bit          swallowed;

    restart_case();
    load_case("overrun");

    // The frame header must lie inside a packet's payload
    index     = 0;
    swallowed = 1'b0;
    while (index < stream_words && index <= params[6]) begin
      swallowed = index != params[6];
      index = index + ((stream_memory[index][63:60] == 4'h5) ? 1 + stream_memory[index][3:0] : 1);
    end
    if (!swallowed || stream_memory[params[6]][63:60] != 4'hA || params[7] != params[2] + 1 ||
        params[5] != (ERRORS_PARITY | ERRORS_STARVED))
      fail("case overrun: params.hex does not give a frame header taken as payload");

    stream_limit = stream_words;
    wait_quads(quad_total, "overrun");
    final_checks(frames_before + params[2], params[5]);
    register_write(ADDR_ERRORS, 32'hFFFF_FFFF);
  endtask

  // ==========================================================================
  // Values above 16 bits in a damaged substream
  // ==========================================================================

  // A packet of plane 0, decoder 0 keeps two of its payload words and takes
  // the next frame header and the words after it as payload. The decoder
  // then reads misaligned bits and meets symbols whose value is above 16
  // bits, of which it keeps the low 16 (Largs-IDWT Interface, section 5.2).
  // The damaged frame is compared exactly with the model, whose quads differ
  // from those of a decoder that keeps every bit. The lost frame's quads
  // never come, and no stop may come either, so ERRORS must not show STOPPED.
  task automatic run_overflow();
    load_case("overflow");
    if (params[6] >= stream_words || stream_memory[params[6]][63:60] != 4'hA || params[7] != params[2] + 1 ||
        (params[5] & ERRORS_STOPPED) != 0)
      fail("case overflow: params.hex does not give a frame header taken as payload");
    stream_enable = 1'b1;
    stream_limit  = stream_words;
    power_on();
    wait_quads(quad_total, "overflow");
    final_checks(params[2], params[5]);
  endtask

  // ==========================================================================
  // Stream gap before the third frame
  // ==========================================================================

  task automatic run_frames();
    int unsigned before_gap;
    int unsigned gap_end;
    load_case("frames");
    before_gap    = first_quad_of_frame(2);
    stream_enable = 1'b1;
    stream_limit  = params[5];
    power_on();
    wait_words(params[5], "frames before the gap");

    // Gap: the second frame must finish without the third
    gap_end = cycle_count + 4000;
    while (quad_count < before_gap && cycle_count < gap_end)
      @(negedge clk);
    if (quad_count != before_gap)
      fail($sformatf("frames: %0d of the %0d quads before the gap came out during it", quad_count, before_gap));
    register_expect(ADDR_FRAMES, 32'd2, 32'hFFFF_FFFF, "FRAMES in the gap");
    register_expect(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS in the gap");
    while (cycle_count < gap_end)
      @(negedge clk);

    stream_limit = stream_words;
    wait_quads(quad_total, "frames");
    final_checks(params[2], 32'd0);
    run_sizes(params[2]);
  endtask

  // ==========================================================================
  // Next frame header around each cycle of a frame end
  // ==========================================================================

  localparam int SIZE_FRAMES     = 1024;
  localparam int SIZE_LEAD_QUADS = 32;
  localparam int SIZE_SPREAD     = 40;

  int unsigned header_index [0:SIZE_FRAMES];
  int unsigned frame_start  [0:SIZE_FRAMES];
  int unsigned header_count = 0;

  // Frame headers of a conformant stream, and the first quad of each frame
  task automatic find_frames();
    int unsigned index;
    int unsigned frame;
    header_count = 0;
    index        = 0;
    while (index < stream_words) begin
      if (stream_memory[index][63:60] == 4'hA) begin
        if (header_count == SIZE_FRAMES)
          fail("sizes: too many frames in the case");
        header_index[header_count] = index;
        header_count = header_count + 1;
        index = index + 1;
      end else if (stream_memory[index][63:60] == 4'h5) begin
        index = index + 1 + stream_memory[index][3:0];
      end else begin
        fail($sformatf("sizes: word %0d is no header", index));
      end
    end
    header_index[header_count] = stream_words;
    frame = 0;
    for (int unsigned quad = 0; quad < quad_total; quad++) begin
      if (quad_memory[quad][65]) begin
        frame_start[frame] = quad;
        frame = frame + 1;
      end
    end
    if (frame != header_count || frame != params[2])
      fail($sformatf("sizes: %0d headers and %0d frames of quads, %0d frames expected", header_count, frame, params[2]));
    frame_start[frame] = quad_total;
  endtask

  function automatic int cycles_between(input realtime from_ns, input realtime to_ns);
    return int'($floor((to_ns - from_ns) / clk_period_ns + 0.5));
  endfunction

  // Frames of two sizes in turn, each size always with the same picture.
  // Each frame's header is offered a chosen number of cycles before or after
  // the last quad of the frame ahead, counted from a quad a few rows before
  // that end. A slip in the frame bookkeeping at one offset shows only after
  // it repeats, so every offset of the window is met several times. A frame
  // that misses its offset is followed by one that corrects for the lag.
  task automatic run_sizes(input int unsigned frames_before);
    int          lead [0:1];
    int          lag;
    int          target;
    int          measured;
    int          first;
    int          last;
    int          wanted;
    int          earliest;
    int          latest;
    int unsigned met [-SIZE_SPREAD:SIZE_SPREAD];
    int unsigned paced;
    int unsigned rounds;
    int unsigned spare;
    int unsigned held;
    int unsigned stopped_at;
    realtime     end_ns;
    string       missed;

    // Next case on an idle stream
    stream_limit = cs_count;
    wait_cycles(4);
    cs_count     = 0;
    quad_count   = 0;
    column       = 0;
    stream_limit = 0;
    load_case("sizes");
    find_frames();
    paced  = params[5];
    first  = int'(params[6]);
    last   = int'(params[7]);
    rounds = (first <= last) ? (paced - 2) / (last - first + 1) : 0;
    if (paced < 3 || paced > header_count || first < -SIZE_SPREAD || last > SIZE_SPREAD || rounds == 0)
      fail("sizes: params.hex does not describe the paced frames");
    foreach (met[index])
      met[index] = 0;
    lag      = 2;
    spare    = 0;
    earliest = SIZE_SPREAD;
    latest   = -SIZE_SPREAD;

    // The first frame of each size runs alone and gives its lead
    stream_limit = header_index[1];
    for (int unsigned frame = 0; frame < paced; frame++) begin
      watch_quad = frame_start[frame + 1] - SIZE_LEAD_QUADS;
      watch_word = header_index[frame + 1];

      // Offset wanted: the one met least often, else one around the window
      wanted = first;
      for (int index = first; index <= last; index++) begin
        if (met[index] < met[wanted])
          wanted = index;
      end
      if (met[wanted] >= rounds) begin
        wanted = (spare % 2 == 0) ? first - 1 - int'(spare / 2) : last + 1 + int'(spare / 2);
        if (wanted < -SIZE_SPREAD || wanted > SIZE_SPREAD)
          wanted = first;
        spare = spare + 1;
      end

      // Next header at that offset from this frame's last quad
      if (frame >= 2 && frame + 1 < paced) begin
        target = lead[frame % 2] + wanted - lag;
        if (target < 1)
          fail($sformatf("sizes: offset %0d lies before the trigger quad", wanted));
        wait_quads(watch_quad + 1, "sizes: paced frame");
        repeat (target)
          @(negedge clk);
        stream_limit = header_index[frame + 2];
      end
      wait_quads(frame_start[frame + 1], "sizes: paced frame");
      end_ns = last_quad_ns;
      if (frame < 2) begin
        lead[frame] = cycles_between(watch_quad_ns, end_ns);
        stream_limit = header_index[frame + 2];
      end
      if (frame >= 2 && frame + 1 < paced) begin
        wait_words(header_index[frame + 1] + 1, "sizes: next header");
        measured = cycles_between(end_ns, watch_ns);
        if (measured >= -SIZE_SPREAD && measured <= SIZE_SPREAD)
          met[measured] = met[measured] + 1;
        if (measured < earliest)
          earliest = measured;
        if (measured > latest)
          latest = measured;
        lag = lag - (wanted - measured);
      end
    end

    missed = "";
    for (int index = first; index <= last; index++) begin
      if (met[index] < rounds)
        missed = {missed, $sformatf(" %0d (%0d times)", index, met[index])};
    end
    if (missed != "")
      fail({"sizes: a frame header came fewer times than wanted at offsets", missed});
    $display("sizes: each frame header %0d to %0d cycles from the last quad ahead, every offset from %0d to %0d at least %0d times",
             earliest, latest, first, last, rounds);

    // Burst of other sizes back to back, with the quads held from its start,
    // so four frames go in flight and the fifth header waits
    held = paced + 4;
    if (held >= header_count)
      fail("sizes: the burst is too short to hold a fifth frame header");
    ready_mode   = READY_HELD;
    stream_limit = stream_words;
    wait_words(header_index[held] + 1, "sizes: burst with the quads held");
    wait_cycles(100);
    stopped_at = cs_count;
    wait_cycles(400);
    register_expect(ADDR_STATUS, 32'd4, 32'hFFFF_FFFF, "STATUS with four frames in flight");
    register_expect(ADDR_FRAMES, frames_before + paced, 32'hFFFF_FFFF, "FRAMES with four frames in flight");
    if (cs_count != stopped_at || cs_count >= header_index[held + 1])
      fail($sformatf("sizes: the stream went on to word %0d with four frames in flight; the fifth header is word %0d",
                     cs_count, header_index[held]));
    ready_mode = READY_ALWAYS;

    wait_quads(quad_total, "sizes: burst");
    final_checks(frames_before + params[2], 32'd0);
    run_surplus(frames_before + params[2]);
  endtask

  // ==========================================================================
  // Surplus words and frames cut short
  // ==========================================================================

  localparam int SURPLUS_WORDS = 68;
  localparam int CUT_FRAMES    = 3;
  localparam int CUT_SIZE      = 16;

  // Surplus words of the last frame fill the FIFO and the region of plane 0,
  // decoder 0. Three frames follow with one zero word in each substream, so
  // every decoder starves after its first coefficient and each of them
  // decodes to zeros. Their words queue behind the surplus, which the decoder
  // drops as they arrive. The first paced frame comes last and must decode
  // exactly.
  task automatic run_surplus(input int unsigned frames_before);
    int unsigned index;
    int unsigned quads;
    int unsigned word;
    int unsigned length;
    bit          parity;

    // Surplus for plane 0, decoder 0
    index  = stream_words;
    parity = stream_memory[header_index[header_count - 1]][56];
    for (int left = SURPLUS_WORDS; left > 0; left = left - 8) begin
      length = (left > 8) ? 8 : left;
      stream_memory[index] = {4'h5, 3'b000, parity, 1'b0, 3'd0, 1'b0, 3'd0, 44'd0, 4'(length)};
      index = index + 1;
      repeat (length) begin
        stream_memory[index] = {32'hA5A5_5A5A, 32'(index)};
        index = index + 1;
      end
    end
    stream_limit = index;
    wait_words(index, "surplus words");
    wait_cycles(200);

    // Frames cut to one zero word a substream
    quads = quad_total;
    for (int frame = 0; frame < CUT_FRAMES; frame++) begin
      parity = !parity;
      stream_memory[index] = {4'hA, 3'b000, parity, 24'd0, 16'(CUT_SIZE), 16'(CUT_SIZE)};
      index = index + 1;
      for (int plane = 0; plane < 4; plane++) begin
        for (int decoder = 0; decoder < 3; decoder++) begin
          stream_memory[index]     = {4'h5, 3'b000, parity, 1'b0, 3'(plane), 1'b0, 3'(decoder), 44'd0, 4'd1};
          stream_memory[index + 1] = 64'd0;
          index = index + 2;
        end
      end
      for (int quad = 0; quad < (CUT_SIZE / 2) * (CUT_SIZE / 2); quad++) begin
        quad_memory[quads] = {2'b00, quad == 0, quad % (CUT_SIZE / 2) == CUT_SIZE / 2 - 1, 64'd0};
        quads = quads + 1;
      end
    end

    // First paced frame, with the parity in turn
    parity = !parity;
    word   = index;
    for (int unsigned source = header_index[0]; source < header_index[1]; source++) begin
      stream_memory[index] = stream_memory[source];
      index = index + 1;
    end
    while (word < index) begin
      stream_memory[word][56] = parity;
      word = word + ((stream_memory[word][63:60] == 4'h5) ? 1 + stream_memory[word][3:0] : 1);
    end
    for (int unsigned quad = frame_start[0]; quad < frame_start[1]; quad++) begin
      quad_memory[quads] = quad_memory[quad];
      quads = quads + 1;
    end

    if (index + 64 > STREAM_DEPTH || quads + 1 > QUAD_DEPTH)
      fail("surplus: case larger than the bench memories");
    stream_words = index;
    quad_total   = quads;
    stream_limit = stream_words;
    wait_quads(quad_total, "surplus");
    final_checks(frames_before + CUT_FRAMES + 1, 32'h0000_00F0);
  endtask

  // ==========================================================================
  // Frame cut short with full regions behind it
  // ==========================================================================

  localparam int          TRUNCATED_FRAME     = 1;
  localparam int          EXPIRY_SPAN         = 65536 + 8;
  localparam int          RESUME_MARGIN       = 16;
  localparam logic [31:0] ERRORS_CUT          = 32'h0000_0010;
  localparam logic [31:0] ERRORS_STOP_MASK    = 32'hFFFF_FF1F;

  // In a conformant stream the longest wait without a quad or a region read
  // is one lead-in or first level-1 pass, 0.875 x 128 = 112 cycles at this
  // width. 1,024 leaves over nine times that, where the reset value leaves
  // 4.6 times at 4096 pixels, and keeps the stop far inside the bound.
  localparam logic [31:0] WATCHDOG_TRUNCATION = 32'd1024;

  // Waits until no stream word or quad has moved for more than span cycles.
  // The cut frame must not be completed in that time.
  task automatic wait_stop(input int unsigned span, input int unsigned next_quad, input string what);
    int unsigned last_cycle;
    int unsigned last_quads;
    int unsigned last_words;
    last_cycle = cycle_count;
    last_quads = quad_count;
    last_words = cs_count;
    while (cycle_count - last_cycle <= span) begin
      @(negedge clk);
      if (quad_count != last_quads || cs_count != last_words) begin
        last_cycle = cycle_count;
        last_quads = quad_count;
        last_words = cs_count;
      end
      if (quad_count >= next_quad)
        fail($sformatf("truncation: the cut frame was completed %s, stream word %0d of %0d",
                       what, cs_count, stream_words));
    end
    $display("truncation: %s, no stream word or quad for %0d cycles, stream held at word %0d of %0d with the next frame's header at word %0d, quad %0d of %0d",
             what, cycle_count - last_cycle, cs_count, stream_words, params[6], quad_count, quad_total);
  endtask

  // Next pass of the same case, on an idle stream
  task automatic restart_case();
    stream_limit = cs_count;
    wait_cycles(4);
    cs_count     = 0;
    quad_count   = 0;
    column       = 0;
    stream_limit = 0;
  endtask

  // Plane 0, decoder 0 gets only the first packet of the second frame, and
  // every other substream of that frame has more words behind the cut than
  // its region and FIFO hold, so the parser waits on a full region that
  // cannot drain. With WATCHDOG at 0 the stream must stay stopped for longer
  // than any 16-bit value takes to expire, and a core reset then clears the
  // stop. The case then runs again with WATCHDOG at 1,024 and no reset. All
  // quads from the cut frame's header on must be out within twice the time
  // that those frames take alone, (PH + 3) slots of PW cycles each, and the
  // stop must last at least WATCHDOG cycles. The cut frame's samples are not
  // compared, and the frames around it must be exact. A third pass turns the
  // watchdog on during the stop.
  task automatic run_truncation();
    int unsigned frames_after;
    int unsigned bound;
    int unsigned start_cycle;
    int unsigned last_cycle;
    int unsigned last_quads;
    int unsigned last_words;
    int unsigned longest;
    int unsigned longest_end;
    int unsigned next_quad;

    load_case("truncation");
    frames_after = params[2] - TRUNCATED_FRAME;
    bound        = 2 * frames_after * (params[4] / 2 + 3) * (params[3] / 2);
    next_quad    = first_quad_of_frame(TRUNCATED_FRAME + 1);
    if (params[8] != first_quad_of_frame(TRUNCATED_FRAME) || params[8] + params[9] != next_quad)
      fail("case truncation: params.hex does not give the cut frame's quads");
    stream_enable = 1'b1;
    stream_limit  = 0;
    power_on();
    register_expect(ADDR_WATCHDOG, WATCHDOG_RESET, 32'hFFFF_FFFF, "WATCHDOG after reset");

    // Watchdog off
    register_write(ADDR_WATCHDOG, 32'd0);
    register_expect(ADDR_WATCHDOG, 32'd0, 32'hFFFF_FFFF, "WATCHDOG after a write of 0");
    stream_limit = stream_words;
    wait_quads(params[8], "truncation: first frame");
    wait_words(params[5] + 1, "truncation: header of the cut frame");
    wait_stop(EXPIRY_SPAN, next_quad, "with WATCHDOG at 0");
    register_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS in a stop with WATCHDOG at 0");

    // A core reset clears the stop, and the frames after the cut one decode
    // exactly from their header
    clear_of_edges();
    rst_n = 1'b0;
    wait_cycles(4);
    cs_count   = params[6];
    quad_count = next_quad;
    column     = 0;
    clear_of_edges();
    rst_n = 1'b1;
    wait_quads(quad_total, "truncation: frames after a core reset");
    wait_cycles(300);
    register_expect(ADDR_FRAMES, 32'(params[2] - TRUNCATED_FRAME - 1), 32'hFFFF_FFFF, "FRAMES after the core reset");
    register_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS after the core reset");
    register_expect(ADDR_WATCHDOG, WATCHDOG_RESET, 32'hFFFF_FFFF, "WATCHDOG after the core reset");

    // Watchdog on
    restart_case();
    register_write(ADDR_WATCHDOG, WATCHDOG_TRUNCATION);
    register_expect(ADDR_WATCHDOG, WATCHDOG_TRUNCATION, 32'hFFFF_FFFF, "WATCHDOG after a write");
    unspecified_first = params[8];
    unspecified_quads = params[9];
    stream_limit      = stream_words;
    wait_quads(params[8], "truncation: first frame with the watchdog on");
    wait_words(params[5] + 1, "truncation: header of the cut frame with the watchdog on");

    // Progress against the bound
    start_cycle = cycle_count;
    last_cycle  = cycle_count;
    last_quads  = quad_count;
    last_words  = cs_count;
    longest     = 0;
    longest_end = 0;
    while (quad_count < quad_total && cycle_count - start_cycle < bound) begin
      @(negedge clk);
      if (quad_count != last_quads || cs_count != last_words) begin
        if (cycle_count - last_cycle > longest) begin
          longest     = cycle_count - last_cycle;
          longest_end = cycle_count - start_cycle;
        end
        last_cycle = cycle_count;
        last_quads = quad_count;
        last_words = cs_count;
      end
    end
    if (quad_count != quad_total) begin
      fail($sformatf("truncation: quad %0d of %0d and stream word %0d of %0d, %0d cycles after the cut frame's header with WATCHDOG at %0d (bound %0d), last progress %0d cycles after it",
                     quad_count, quad_total, cs_count, stream_words, cycle_count - start_cycle,
                     WATCHDOG_TRUNCATION, bound, last_cycle - start_cycle));
      return;
    end
    $display("truncation: every quad out %0d cycles after the cut frame's header, bound %0d",
             last_cycle - start_cycle, bound);
    $display("truncation: longest time without a stream word or quad %0d cycles, ended %0d cycles after the header, WATCHDOG %0d",
             longest, longest_end, WATCHDOG_TRUNCATION);
    if (longest < WATCHDOG_TRUNCATION)
      fail($sformatf("truncation: the stream never stood for WATCHDOG cycles (longest %0d, WATCHDOG %0d)",
                     longest, WATCHDOG_TRUNCATION));

    // Plane 0 must show starved, because its decoder meets the next frame's
    // words. A stop may flag the other planes too.
    final_checks_masked(2 * params[2] - TRUNCATED_FRAME - 1, ERRORS_STOPPED | ERRORS_CUT, ERRORS_STOP_MASK);
    register_write(ADDR_ERRORS, ERRORS_STOPPED);
    register_expect(ADDR_ERRORS, ERRORS_CUT, ERRORS_STOP_MASK, "ERRORS after clearing STOPPED");
    register_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    register_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS after clearing all");

    // Watchdog turned on in a stop. The count may have run or not while it
    // was off, so the stop must end within WATCHDOG + 8 cycles of the write
    // taking effect, which is before its acknowledge.
    restart_case();
    register_write(ADDR_WATCHDOG, 32'd0);
    stream_limit = stream_words;
    wait_quads(params[8], "truncation: first frame, watchdog turned on later");
    wait_words(params[5] + 1, "truncation: header of the cut frame, watchdog turned on later");
    wait_stop(2 * WATCHDOG_TRUNCATION, next_quad, "with WATCHDOG at 0 until the stop");
    last_words = cs_count;
    register_write(ADDR_WATCHDOG, WATCHDOG_TRUNCATION);
    start_cycle = cycle_count;
    while (cs_count == last_words) begin
      @(negedge clk);
      if (cycle_count - start_cycle > WATCHDOG_TRUNCATION + RESUME_MARGIN)
        fail($sformatf("truncation: the stop lasted %0d cycles after WATCHDOG was written %0d in it",
                       cycle_count - start_cycle, WATCHDOG_TRUNCATION));
    end
    $display("truncation: the stream resumed %0d cycles after the write of WATCHDOG returned", cycle_count - start_cycle);
    wait_quads(quad_total, "truncation: frames after the watchdog was turned on");
    final_checks_masked(3 * params[2] - TRUNCATED_FRAME - 1, ERRORS_STOPPED | ERRORS_CUT, ERRORS_STOP_MASK);
    register_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    unspecified_quads = 0;

    reset_in_recovery(1'b0);
    reset_in_recovery(1'b1);

    run_markers(params[2] - TRUNCATED_FRAME - 1);
    run_recovery();
    run_consecutive();
    run_passed();
  endtask

  // ==========================================================================
  // Core reset in a recovery
  // ==========================================================================

  localparam int RESET_STOP_CYCLES = 512;
  localparam int RESET_DROP_WORDS  = 16;

  // Restarts the stream at a frame header and the quads at that frame's
  // first quad across a core reset of the minimum length
  task automatic reset_to_frame(input int unsigned word, input int unsigned quad);
    clear_of_edges();
    rst_n = 1'b0;
    wait_cycles(4);
    cs_count   = word;
    quad_count = quad;
    column     = 0;
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  // The truncation case with WATCHDOG at 1,024, and a core reset either in
  // the stop, after 512 cycles without a stream word or quad, while the
  // count runs, or after the expiry, 16 words into those that the parser
  // drops up to the next frame header. The frames from that header must
  // decode exactly, and ERRORS and WATCHDOG must read their reset values
  // (Largs-IDWT Interface, section 13.1).
  task automatic reset_in_recovery(input bit dropping);
    int unsigned next_quad;
    int unsigned held_word;
    int unsigned start_cycle;
    string       what;

    what      = dropping ? "while the cut frame's words are dropped" : "in the stop";
    next_quad = first_quad_of_frame(TRUNCATED_FRAME + 1);
    restart_case();
    register_write(ADDR_WATCHDOG, WATCHDOG_TRUNCATION);
    unspecified_first = params[8];
    unspecified_quads = params[9];
    stream_limit      = stream_words;
    wait_quads(params[8], {"truncation: first frame before a core reset ", what});
    wait_words(params[5] + 1, {"truncation: header of the cut frame before a core reset ", what});
    wait_stop(RESET_STOP_CYCLES, next_quad, {"before a core reset ", what});

    // Expiry, then the dropped words
    if (dropping) begin
      held_word   = cs_count;
      start_cycle = cycle_count;
      wait_words(held_word + RESET_DROP_WORDS, "truncation: words after the expiry");
      if (cycle_count - start_cycle + RESET_STOP_CYCLES < WATCHDOG_TRUNCATION)
        fail($sformatf("truncation: the stream resumed %0d cycles into a stop, before WATCHDOG (%0d)",
                       cycle_count - start_cycle + RESET_STOP_CYCLES, WATCHDOG_TRUNCATION));
      if (cs_count >= params[6])
        fail($sformatf("truncation: stream word %0d at the core reset is past the next frame header at word %0d",
                       cs_count, params[6]));
    end
    $display("truncation: core reset %s at stream word %0d, quad %0d", what, cs_count, quad_count);

    unspecified_quads = 0;
    reset_to_frame(params[6], next_quad);
    register_expect(ADDR_WATCHDOG, WATCHDOG_RESET, 32'hFFFF_FFFF, {"WATCHDOG after a core reset ", what});
    wait_quads(quad_total, {"truncation: frames after a core reset ", what});
    wait_cycles(300);
    register_expect(ADDR_FRAMES, 32'(params[2] - TRUNCATED_FRAME - 1), 32'hFFFF_FFFF, {"FRAMES after a core reset ", what});
    register_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, {"ERRORS after a core reset ", what});
    register_expect(ADDR_WATCHDOG, WATCHDOG_RESET, 32'hFFFF_FFFF, {"WATCHDOG at the end after a core reset ", what});
  endtask

  // ==========================================================================
  // Frames without words for one decoder
  // ==========================================================================

  // Three frames in a row hold no word for decoder 0 of plane 1, so only
  // the close markers keep the frame tags apart. No region can fill, so
  // every frame must be the model's, with that plane starved and no stop.
  task automatic run_markers(input int unsigned frames_before);
    restart_case();
    load_case("markers");
    if (params[5] == 0 || params[6] != 3)
      fail("case markers: params.hex gives no starved plane or no three empty frames");
    stream_limit = stream_words;
    wait_quads(quad_total, "markers");
    final_checks(frames_before + params[2], params[5]);
  endtask

  // ==========================================================================
  // Stop in the last decoder of a plane, one frame after it
  // ==========================================================================

  localparam int          RECOVERY_PASSES      = 2;
  localparam int          RECOVERY_START_EDGE  = 800;
  localparam int          EXPIRY_WINDOW        = 8;
  localparam logic [31:0] ERRORS_RECOVERY      = 32'h0000_0080;
  localparam logic [31:0] ERRORS_RECOVERY_MASK = 32'hFFFF_FF8F;

  // Both limits are over nine times the longest conformant wait at this
  // width, as in the truncation case
  localparam logic [31:0] WATCHDOG_RECOVERY [0:RECOVERY_PASSES-1] = '{32'd1024, 32'd2048};

  int unsigned recovery_stop_begin  [0:RECOVERY_PASSES-1];
  int unsigned recovery_stop_length [0:RECOVERY_PASSES-1];

  // One pass of the recovery case from a core reset, with the stream started
  // at a fixed edge after the release. A stop is a time without a quad or a
  // stream word, from the last of them to the first after it. The parser
  // takes no word while it waits and its count restarts at every quad, so
  // the stop before an expiry lasts at least WATCHDOG cycles. Exactly one
  // such stop must come, and it must end with a stream word, because the
  // waiting decoder needs a word of the last frame, which only the stream
  // can bring once the expiry has emptied the regions.
  // Every quad from the cut frame's header on must be out within twice the
  // time that the cut frame and the last take alone, (PH + 3) slots of PW
  // cycles each (Largs-IDWT Specification, section 5.3), plus WATCHDOG + 8
  // cycles for the expiry (Largs-IDWT Interface, section 4.7).
  task automatic recovery_pass(input int pass);
    logic [31:0] limit;
    int unsigned frames_after;
    int unsigned bound;
    int unsigned start_cycle;
    int unsigned header_cycle;
    int unsigned last_cycle;
    int unsigned last_quads;
    int unsigned last_words;
    int unsigned stops;
    bit          header_seen;

    limit = WATCHDOG_RECOVERY[pass];
    restart_case();
    pulse_resets(RESET_CORE, 4, 0);
    load_case("recovery");
    frames_after = params[2] - TRUNCATED_FRAME;
    bound        = 2 * frames_after * (params[4] / 2 + 3) * (params[3] / 2) + limit + EXPIRY_WINDOW;
    if (frames_after != 2 || params[8] != first_quad_of_frame(TRUNCATED_FRAME) ||
        params[8] + params[9] != first_quad_of_frame(TRUNCATED_FRAME + 1))
      fail("case recovery: params.hex does not give one frame after the cut one and the cut frame's quads");
    unspecified_first = params[8];
    unspecified_quads = params[9];
    register_write(ADDR_WATCHDOG, limit);
    register_expect(ADDR_WATCHDOG, limit, 32'hFFFF_FFFF, "WATCHDOG after a write");

    // Stream start
    if (release_edge >= RECOVERY_START_EDGE)
      fail($sformatf("recovery: edge %0d after the release is past the stream start", release_edge));
    while (release_edge < RECOVERY_START_EDGE)
      @(negedge clk);
    stream_limit = stream_words;
    start_cycle  = cycle_count;
    header_cycle = 0;
    header_seen  = 1'b0;
    last_cycle   = cycle_count;
    last_quads   = quad_count;
    last_words   = cs_count;
    stops        = 0;

    // Stops, and progress against the bound
    while (quad_count < quad_total) begin
      @(negedge clk);
      if (!header_seen && cs_count > params[5]) begin
        header_seen  = 1'b1;
        header_cycle = cycle_count;
      end
      if (quad_count != last_quads || cs_count != last_words) begin
        if (cycle_count - last_cycle >= limit) begin
          stops = stops + 1;
          recovery_stop_begin[pass]  = last_cycle - start_cycle;
          recovery_stop_length[pass] = cycle_count - last_cycle;
          if (cs_count == last_words)
            fail($sformatf("recovery: a stop of %0d cycles ended with quad %0d before any stream word",
                           cycle_count - last_cycle, quad_count - 1));
          else
            $display("recovery: WATCHDOG %0d, stop of %0d cycles from cycle %0d of the stream, ended by stream word %0d",
                     limit, cycle_count - last_cycle, last_cycle - start_cycle, last_words);
        end
        last_cycle = cycle_count;
        last_quads = quad_count;
        last_words = cs_count;
      end
      if ((header_seen && cycle_count - header_cycle > bound) || cycle_count - last_cycle > bound)
        fail($sformatf("recovery: quad %0d of %0d and stream word %0d of %0d, %0d cycles after the cut frame's header with WATCHDOG at %0d (bound %0d)",
                       quad_count, quad_total, cs_count, stream_words, cycle_count - header_cycle, limit, bound));
    end
    $display("recovery: every quad out %0d cycles after the cut frame's header, bound %0d",
             last_cycle - header_cycle, bound);
    if (stops != 1)
      fail($sformatf("recovery: %0d stops of WATCHDOG cycles or more, expected one (WATCHDOG %0d)", stops, limit));

    // Plane 3 must show starved, and STOPPED set
    final_checks_masked(params[2], ERRORS_STOPPED | ERRORS_RECOVERY, ERRORS_RECOVERY_MASK);
    register_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    unspecified_quads = 0;
  endtask

  // Plane 3, decoder 2 gets only the first packet of the second of three
  // frames, and the regions fill behind the cut. The case runs twice, with
  // WATCHDOG at 1,024 and at 2,048. The ports show neither the region reads
  // nor the cycle in which the parser starts to wait, nor the parser's
  // cycles from the expiry to the next stream word, so the expiry itself is
  // not seen. The passes are alike up to the expiry, which is all that
  // WATCHDOG changes, so the stops must start in the same cycle, and their
  // lengths must differ by the difference of the limits within the 8 cycles
  // in which the expiry may come.
  task automatic run_recovery();
    int difference;

    for (int pass = 0; pass < RECOVERY_PASSES; pass++)
      recovery_pass(pass);

    difference = int'(recovery_stop_length[1]) - int'(recovery_stop_length[0]) -
                 (int'(WATCHDOG_RECOVERY[1]) - int'(WATCHDOG_RECOVERY[0]));
    if (recovery_stop_begin[1] != recovery_stop_begin[0])
      fail($sformatf("recovery: the stops began in cycles %0d and %0d of the stream, so the passes are not alike up to the expiry",
                     recovery_stop_begin[0], recovery_stop_begin[1]));
    else if (difference < -EXPIRY_WINDOW || difference > EXPIRY_WINDOW)
      fail($sformatf("recovery: stops of %0d and %0d cycles with WATCHDOG at %0d and %0d, %0d cycles off the difference of the limits",
                     recovery_stop_length[0], recovery_stop_length[1], WATCHDOG_RECOVERY[0], WATCHDOG_RECOVERY[1],
                     difference));
    else
      $display("recovery: stops of %0d and %0d cycles with WATCHDOG at %0d and %0d, both from cycle %0d of the stream",
               recovery_stop_length[0], recovery_stop_length[1], WATCHDOG_RECOVERY[0], WATCHDOG_RECOVERY[1],
               recovery_stop_begin[0]);
  endtask

  // ==========================================================================
  // Stops across several frames
  // ==========================================================================

  localparam int MAX_STOPS = 8;

  int unsigned stop_count            = 0;
  int unsigned stop_word [0:MAX_STOPS-1];

  // Runs the loaded case from a core reset with WATCHDOG at limit until
  // every quad is out, and notes each stop of at least WATCHDOG cycles
  // without a quad or a stream word by the stream word at which it stood.
  // Each stop must end with a stream word, and every quad from the header
  // at word header_word on must be out within twice the time that the
  // frames from there take alone plus WATCHDOG + 8 cycles for each stop.
  task automatic run_with_stops(input logic [31:0] limit, input int unsigned header_word,
                                input int unsigned frames_after, input string what);
    int unsigned bound;
    int unsigned header_cycle;
    int unsigned last_cycle;
    int unsigned last_quads;
    int unsigned last_words;
    bit          header_seen;

    restart_case();
    pulse_resets(RESET_CORE, 4, 0);
    register_write(ADDR_WATCHDOG, limit);
    bound        = 2 * frames_after * (params[4] / 2 + 3) * (params[3] / 2) + MAX_STOPS * (limit + EXPIRY_WINDOW);
    stream_limit = stream_words;
    stop_count   = 0;
    header_cycle = cycle_count;
    header_seen  = 1'b0;
    last_cycle   = cycle_count;
    last_quads   = quad_count;
    last_words   = cs_count;
    while (quad_count < quad_total) begin
      @(negedge clk);
      if (!header_seen && cs_count > header_word) begin
        header_seen  = 1'b1;
        header_cycle = cycle_count;
      end
      if (quad_count != last_quads || cs_count != last_words) begin
        if (cycle_count - last_cycle >= limit) begin
          if (cs_count == last_words)
            fail($sformatf("%s: a stop of %0d cycles ended with quad %0d before any stream word", what,
                           cycle_count - last_cycle, quad_count - 1));
          if (stop_count == MAX_STOPS)
            fail($sformatf("%s: more than %0d stops", what, MAX_STOPS));
          $display("%s: WATCHDOG %0d, stop of %0d cycles at stream word %0d, quad %0d", what, limit,
                   cycle_count - last_cycle, last_words, last_quads);
          stop_word[stop_count] = last_words;
          stop_count = stop_count + 1;
        end
        last_cycle = cycle_count;
        last_quads = quad_count;
        last_words = cs_count;
      end
      if ((header_seen && cycle_count - header_cycle > bound) || cycle_count - last_cycle > bound)
        fail($sformatf("%s: quad %0d of %0d and stream word %0d of %0d, %0d cycles after word %0d (bound %0d)",
                       what, quad_count, quad_total, cs_count, stream_words, cycle_count - header_cycle,
                       header_word, bound));
    end
    $display("%s: every quad out %0d cycles after stream word %0d, bound %0d", what, last_cycle - header_cycle,
             header_word, bound);
  endtask

  // The parser holds up to four words in its input queue, so a stop at
  // stream word w stands in the frame whose header is before w - 4.
  function automatic bit stop_in_frame(input int unsigned word, input int unsigned header_word,
                                       input int unsigned next_header_word);
    return word > header_word + 4 && word <= next_header_word + 4;
  endfunction

  localparam logic [31:0] ERRORS_PLANE0_STOP_MASK = 32'hFFFF_FF1F;

  // Plane 0, decoder 0 keeps only the first packet of the second and of the
  // third of five frames, and the regions fill behind each cut. Each cut
  // frame must stop the stream once, in that frame, the frames after them
  // must be exact, FRAMES must count five and ERRORS must show STOPPED and
  // plane 0 starved.
  task automatic run_consecutive();
    load_case("consecutive");
    if (params[2] != 5 || params[8] != first_quad_of_frame(1) || params[8] + params[9] != first_quad_of_frame(3))
      fail("case consecutive: params.hex does not give two cut frames of five");
    unspecified_first = params[8];
    unspecified_quads = params[9];
    run_with_stops(WATCHDOG_TRUNCATION, params[5], params[2] - 1, "consecutive");
    if (stop_count != 2 || !stop_in_frame(stop_word[0], params[5], params[6]) ||
        !stop_in_frame(stop_word[1], params[6], params[7]))
      fail($sformatf("consecutive: %0d stops, first at word %0d and second at word %0d; the cut frames start at words %0d and %0d and end at word %0d",
                     stop_count, stop_word[0], stop_word[1], params[5], params[6], params[7]));
    final_checks_masked(params[2], ERRORS_STOPPED | ERRORS_CUT, ERRORS_PLANE0_STOP_MASK);
    register_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    unspecified_quads = 0;
  endtask

  // ==========================================================================
  // Stop after the damaged frame's end
  // ==========================================================================

  // The truncation frames with plane 3, decoder 2 keeping 9 of its 19
  // packets in the second frame. The parser passes that frame's end before
  // the regions fill, so the first stop must stand in the third frame. The
  // samples of the second and third frames are not specified, but every
  // quad of them must come with quad_sof and quad_eol, and the fourth frame
  // must be exact. FRAMES must count four and ERRORS must show STOPPED and
  // plane 3 starved (Largs-IDWT Interface, sections 4.7 and 15).
  task automatic run_passed();
    load_case("passed");
    if (params[2] != 4 || params[8] != first_quad_of_frame(1) || params[8] + params[9] != first_quad_of_frame(3))
      fail("case passed: params.hex does not give the quads of the second and third frames");
    unspecified_first = params[8];
    unspecified_quads = params[9];
    run_with_stops(WATCHDOG_TRUNCATION, params[5], params[2] - 1, "passed");
    if (stop_count == 0 || !stop_in_frame(stop_word[0], params[6], params[7]))
      fail($sformatf("passed: %0d stops, the first at stream word %0d, where the third frame runs from word %0d to %0d",
                     stop_count, stop_word[0], params[6], params[7]));
    final_checks_masked(params[2], ERRORS_STOPPED | ERRORS_RECOVERY, ERRORS_RECOVERY_MASK);
    register_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    unspecified_quads = 0;
  endtask

  // ==========================================================================
  // Step commit between frames
  // ==========================================================================

  task automatic run_change();
    load_case("change");
    load_steps("change");
    stream_enable = 1'b1;
    stream_limit  = params[5];
    power_on();
    wait_words(params[5], "change before the second header");

    // New steps and commit
    for (int plane = 0; plane < 4; plane++) begin
      for (int band = 0; band < 10; band++)
        register_write(step_address(plane, band), step_values[10 * plane + band]);
    end
    register_write(ADDR_CONTROL, 32'd3);
    register_expect(ADDR_CONTROL, 32'd3, 32'hFFFF_FFFF, "CONTROL with the commit pending");
    register_expect(ADDR_STATUS, 32'd8, 32'h0000_0008, "STATUS with the commit pending");

    stream_limit = stream_words;
    wait_quads(quad_total, "change");
    final_checks(params[2], 32'd0);
    for (int plane = 0; plane < 4; plane++) begin
      for (int band = 0; band < 10; band++)
        register_expect(step_address(plane, band), step_values[10 * plane + band], 32'hFFFF_FFFF,
                        $sformatf("STEP plane %0d band %0d", plane, band));
    end
    run_saturate(params[2]);
    commit_around_damage(1'b0);
    commit_around_damage(1'b1);
  endtask

  // ==========================================================================
  // Step commit around a damaged frame
  // ==========================================================================

  localparam logic [31:0] WATCHDOG_COMMIT   = 32'd1024;
  localparam int          COMMIT_STOP_CYCLES = 512;

  // Plane 0, decoder 0 keeps only the first packet of the second of four
  // frames, and the regions fill behind the cut. New steps are committed
  // before the cut frame's header, so that they go with it, or while its
  // stop holds the stream, so that they go with the third frame. The cut
  // frame's samples are not specified, and the third and fourth frames
  // must decode exactly with the new steps, after which COMMIT reads 0.
  task automatic commit_around_damage(input bit in_stop);
    int unsigned next_quad;
    string       what;

    what = in_stop ? "commit in the stop" : "commit before the cut frame";
    restart_case();
    pulse_resets(RESET_CORE, 4, 0);
    load_case("commit");
    load_steps("commit");
    next_quad = first_quad_of_frame(2);
    if (params[8] != first_quad_of_frame(1) || params[8] + params[9] != next_quad)
      fail("case commit: params.hex does not give the cut frame's quads");
    unspecified_first = params[8];
    unspecified_quads = params[9];
    register_write(ADDR_WATCHDOG, WATCHDOG_COMMIT);
    for (int plane = 0; plane < 4; plane++) begin
      for (int band = 0; band < 10; band++)
        register_write(step_address(plane, band), step_values[10 * plane + band]);
    end

    // Commit before the cut frame's header, or in its stop
    stream_limit = in_stop ? stream_words : params[5];
    wait_words(params[5] + (in_stop ? 1 : 0), {"commit: ", what});
    if (in_stop) begin
      wait_quads(params[8], {"commit: first frame, ", what});
      last_commit_stop();
    end
    register_write(ADDR_CONTROL, 32'd3);
    register_expect(ADDR_CONTROL, 32'd3, 32'hFFFF_FFFF, {"CONTROL with the commit pending, ", what});
    if (in_stop && quad_count >= next_quad)
      fail("commit: the cut frame was completed before the commit in its stop");
    stream_limit = stream_words;
    wait_quads(quad_total, {"commit: ", what});
    final_checks_masked(params[2], ERRORS_STOPPED | 32'h0000_0010, 32'hFFFF_FF1F);
    register_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    unspecified_quads = 0;
  endtask

  // Waits until no stream word or quad has moved for COMMIT_STOP_CYCLES
  task automatic last_commit_stop();
    int unsigned last_cycle;
    int unsigned last_quads;
    int unsigned last_words;
    last_cycle = cycle_count;
    last_quads = quad_count;
    last_words = cs_count;
    while (cycle_count - last_cycle < COMMIT_STOP_CYCLES) begin
      @(negedge clk);
      if (quad_count != last_quads || cs_count != last_words) begin
        last_cycle = cycle_count;
        last_quads = quad_count;
        last_words = cs_count;
      end
    end
  endtask

  // ==========================================================================
  // Saturating steps
  // ==========================================================================

  // The frame was coded with steps of 1.0 and is decoded with large steps
  // committed before its header, so every band of every plane dequantizes
  // past both ends of the 16-bit range.
  task automatic run_saturate(input int unsigned frames_before);
    int unsigned word;
    bit          parity;

    // Next case on an idle stream
    stream_limit = cs_count;
    wait_cycles(4);
    cs_count     = 0;
    quad_count   = 0;
    column       = 0;
    stream_limit = 0;
    load_case("saturate");
    load_steps("saturate");

    // Parity in turn after the frames before
    parity = frames_before % 2;
    word   = 0;
    while (word < stream_words) begin
      stream_memory[word][56] = parity;
      word = word + ((stream_memory[word][63:60] == 4'h5) ? 1 + stream_memory[word][3:0] : 1);
    end

    for (int plane = 0; plane < 4; plane++) begin
      for (int band = 0; band < 10; band++)
        register_write(step_address(plane, band), step_values[10 * plane + band]);
    end
    register_write(ADDR_CONTROL, 32'd3);

    stream_limit = stream_words;
    wait_quads(quad_total, "saturate");
    final_checks(frames_before + params[2], 32'd0);
  endtask

  // ==========================================================================
  // Stream pause after the next frame's first packets
  // ==========================================================================

  task automatic run_pause();
    load_case("pause");
    stream_enable = 1'b1;
    stream_limit  = params[5];
    power_on();
    wait_words(params[5], "pause before the pause");
    wait_quads(params[6], "pause: first frame during the pause");
    wait_cycles(1000);
    if (cs_count != params[5])
      fail("pause: a word was accepted during the pause");
    stream_limit = stream_words;
    wait_quads(quad_total, "pause");
    final_checks(params[2], 32'd0);
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  task automatic wait_parser(input int unsigned words);
    wait_words(words, "regs");
    wait_cycles(40);
  endtask

  task automatic run_regs();
    logic [15:0] unmapped [0:12];
    logic [31:0] pattern;
    int unsigned base;
    bit          parity;

    load_case("small");
    parity = stream_memory[0][56];

    // Invalid frame header ahead of the case, error packets after it
    for (int index = stream_words; index > 0; index--)
      stream_memory[index] = stream_memory[index - 1];
    stream_memory[0] = {4'hA, 3'b000, parity, 24'd0, 16'd0, 16'd32};
    base = stream_words + 1;
    stream_memory[base + 0]  = {4'h5, 3'b000, parity,  1'b0, 3'd4, 1'b0, 3'd0, 44'd0, 4'd1};
    stream_memory[base + 1]  = 64'h0123_4567_89AB_CDEF;
    stream_memory[base + 2]  = {4'h5, 3'b000, parity,  1'b0, 3'd0, 1'b0, 3'd7, 44'd0, 4'd2};
    stream_memory[base + 3]  = 64'hFEDC_BA98_7654_3210;
    stream_memory[base + 4]  = 64'h0F0F_0F0F_0F0F_0F0F;
    stream_memory[base + 5]  = {4'h5, 3'b000, !parity, 1'b0, 3'd1, 1'b0, 3'd1, 44'd0, 4'd1};
    stream_memory[base + 6]  = 64'h8000_0000_0000_0001;
    stream_memory[base + 7]  = 64'h3000_0000_0000_0000;
    stream_memory[base + 8]  = {4'h5, 3'b000, parity,  1'b0, 3'd0, 1'b0, 3'd0, 44'd0, 4'd0};
    stream_memory[base + 9]  = {4'h5, 3'b000, parity,  1'b0, 3'd2, 1'b0, 3'd3, 44'd0, 4'd9};

    power_on();

    // Reset values
    register_expect(ADDR_ID,      ID_VALUE, 32'hFFFF_FFFF, "ID");
    register_expect(ADDR_CONTROL, 32'd1,    32'hFFFF_FFFF, "CONTROL after reset");
    register_expect(ADDR_STATUS,  32'd0,    32'hFFFF_FFFF, "STATUS after reset");
    register_expect(ADDR_ERRORS,  32'd0,    32'hFFFF_FFFF, "ERRORS after reset");
    register_expect(ADDR_FRAMES,  32'd0,    32'hFFFF_FFFF, "FRAMES after reset");
    register_expect(ADDR_WATCHDOG, WATCHDOG_RESET, 32'hFFFF_FFFF, "WATCHDOG after reset");
    for (int plane = 0; plane < 4; plane++) begin
      for (int band = 0; band < 10; band++)
        register_expect(step_address(plane, band), STEP_RESET, 32'hFFFF_FFFF,
                        $sformatf("STEP plane %0d band %0d after reset", plane, band));
    end

    // Steps of every plane and band
    for (int plane = 0; plane < 4; plane++) begin
      for (int band = 0; band < 10; band++) begin
        pattern = {16'hA5A5 ^ 16'(band << 8), 16'h1234 ^ 16'(plane * 4369) ^ 16'(band * 771)};
        register_write(step_address(plane, band), pattern);
      end
    end
    for (int plane = 0; plane < 4; plane++) begin
      for (int band = 0; band < 10; band++) begin
        pattern = {16'd0, 16'h1234 ^ 16'(plane * 4369) ^ 16'(band * 771)};
        register_expect(step_address(plane, band), pattern, 32'hFFFF_FFFF,
                        $sformatf("STEP plane %0d band %0d", plane, band));
      end
    end

    // Watchdog limit, 16 bits
    register_write(ADDR_WATCHDOG, 32'hFFFF_A5A5);
    register_expect(ADDR_WATCHDOG, 32'h0000_A5A5, 32'hFFFF_FFFF, "WATCHDOG after a write");
    register_write(ADDR_WATCHDOG, 32'h0001_0000);
    register_expect(ADDR_WATCHDOG, 32'd0, 32'hFFFF_FFFF, "WATCHDOG after a write of 0");
    register_write(ADDR_WATCHDOG, WATCHDOG_RESET);
    register_expect(ADDR_WATCHDOG, WATCHDOG_RESET, 32'hFFFF_FFFF, "WATCHDOG restored");

    // Unmapped addresses
    unmapped = '{16'h0006, 16'h0007, 16'h00FF, 16'h010A, 16'h010F, 16'h013A,
                 16'h0140, 16'h0200, 16'h1001, 16'h4003, 16'h8000, 16'h8104, 16'hFFFF};
    foreach (unmapped[index])
      register_expect(unmapped[index], 32'd0, 32'hFFFF_FFFF, $sformatf("unmapped address %h", unmapped[index]));
    foreach (unmapped[index])
      register_write(unmapped[index], 32'hFFFF_FFFF);
    foreach (unmapped[index])
      register_expect(unmapped[index], 32'd0, 32'hFFFF_FFFF, $sformatf("unmapped address %h after a write", unmapped[index]));

    // Read-only registers
    register_write(ADDR_ID,     32'd0);
    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
    register_write(ADDR_FRAMES, 32'hFFFF_FFFF);
    register_expect(ADDR_ID,      ID_VALUE, 32'hFFFF_FFFF, "ID after writes");
    register_expect(ADDR_CONTROL, 32'd1,    32'hFFFF_FFFF, "CONTROL after writes elsewhere");
    register_expect(ADDR_STATUS,  32'd0,    32'hFFFF_FFFF, "STATUS after writes");
    register_expect(ADDR_ERRORS,  32'd0,    32'hFFFF_FFFF, "ERRORS after writes elsewhere");
    register_expect(ADDR_FRAMES,  32'd0,    32'hFFFF_FFFF, "FRAMES after writes");
    register_expect(ADDR_WATCHDOG, WATCHDOG_RESET, 32'hFFFF_FFFF, "WATCHDOG after writes elsewhere");
    for (int plane = 0; plane < 4; plane++) begin
      for (int band = 0; band < 10; band++) begin
        pattern = {16'd0, 16'h1234 ^ 16'(plane * 4369) ^ 16'(band * 771)};
        register_expect(step_address(plane, band), pattern, 32'hFFFF_FFFF,
                        $sformatf("STEP plane %0d band %0d after writes elsewhere", plane, band));
      end
    end

    // Steps back to their reset value
    for (int plane = 0; plane < 4; plane++) begin
      for (int band = 0; band < 10; band++)
        register_write(step_address(plane, band), STEP_RESET);
    end
    register_expect(step_address(3, 9), STEP_RESET, 32'hFFFF_FFFF, "STEP plane 3 band 9 restored");

    // Stream held off while disabled
    register_write(ADDR_CONTROL, 32'd0);
    register_expect(ADDR_CONTROL, 32'd0, 32'hFFFF_FFFF, "CONTROL disabled");
    stream_enable = 1'b1;
    stream_limit  = 1;
    wait_cycles(300);
    if (cs_count != 0)
      fail("regs: a stream word was accepted with CONTROL.ENABLE low");
    register_write(ADDR_CONTROL, 32'd1);
    register_expect(ADDR_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL enabled");

    // Invalid frame header
    wait_parser(1);
    register_expect(ADDR_ERRORS, 32'd1, 32'hFFFF_FFFF, "ERRORS after an invalid frame header");

    // Commit with the frame
    register_write(ADDR_CONTROL, 32'd3);
    register_expect(ADDR_CONTROL, 32'd3, 32'hFFFF_FFFF, "CONTROL with the commit pending");
    register_expect(ADDR_STATUS,  32'd8, 32'hFFFF_FFFF, "STATUS with the commit pending");
    stream_limit = 3;
    wait_parser(3);
    register_expect(ADDR_STATUS,  32'd9, 32'hFFFF_FFFF, "STATUS with one frame in flight");
    stream_limit = stream_words + 1;
    wait_quads(quad_total, "regs");
    wait_cycles(300);
    register_expect(ADDR_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL after the committed frame");
    register_expect(ADDR_STATUS,  32'd0, 32'hFFFF_FFFF, "STATUS after the frame");
    register_expect(ADDR_FRAMES,  32'd1, 32'hFFFF_FFFF, "FRAMES after the frame");
    register_expect(ADDR_ERRORS,  32'd1, 32'hFFFF_FFFF, "ERRORS after the frame");

    // Plane out of range
    stream_limit = base + 2;
    wait_parser(base + 2);
    register_expect(ADDR_ERRORS, 32'd3, 32'hFFFF_FFFF, "ERRORS after a plane out of range");
    register_write(ADDR_ERRORS, 32'd1);
    register_expect(ADDR_ERRORS, 32'd2, 32'hFFFF_FFFF, "ERRORS after clearing bit 0");
    register_write(ADDR_ERRORS, 32'd2);
    register_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS after clearing bit 1");

    // Decoder out of range
    stream_limit = base + 5;
    wait_parser(base + 5);
    register_expect(ADDR_ERRORS, 32'd2, 32'hFFFF_FFFF, "ERRORS after a decoder out of range");
    register_write(ADDR_ERRORS, 32'd2);
    register_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS after clearing bit 1");

    // Parity of another frame
    stream_limit = base + 7;
    wait_parser(base + 7);
    register_expect(ADDR_ERRORS, 32'd4, 32'hFFFF_FFFF, "ERRORS after a packet of the wrong parity");
    register_write(ADDR_ERRORS, 32'd0);
    register_expect(ADDR_ERRORS, 32'd4, 32'hFFFF_FFFF, "ERRORS after writing zero");
    register_write(ADDR_ERRORS, 32'hFFFF_FFFB);
    register_expect(ADDR_ERRORS, 32'd4, 32'hFFFF_FFFF, "ERRORS after clearing other bits");
    register_write(ADDR_ERRORS, 32'd4);
    register_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS after clearing bit 2");

    // Word that is no header
    stream_limit = base + 8;
    wait_parser(base + 8);
    register_expect(ADDR_ERRORS, 32'd8, 32'hFFFF_FFFF, "ERRORS after a word that is no header");
    register_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    register_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS after clearing all");

    // Lengths 0 and 9
    stream_limit = base + 9;
    wait_parser(base + 9);
    register_expect(ADDR_ERRORS, 32'd8, 32'hFFFF_FFFF, "ERRORS after a packet of length 0");
    register_write(ADDR_ERRORS, 32'd8);
    register_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS after clearing bit 3");
    stream_limit = base + 10;
    wait_parser(base + 10);
    register_expect(ADDR_ERRORS, 32'd8, 32'hFFFF_FFFF, "ERRORS after a packet of length 9");
    register_write(ADDR_ERRORS, 32'd8);

    // Nothing else moved
    stream_limit = base + 10;
    wait_cycles(100);
    register_expect(ADDR_ERRORS,  32'd0,    32'hFFFF_FFFF, "ERRORS at the end");
    register_expect(ADDR_FRAMES,  32'd1,    32'hFFFF_FFFF, "FRAMES at the end");
    register_expect(ADDR_STATUS,  32'd0,    32'hFFFF_FFFF, "STATUS at the end");
    register_expect(ADDR_CONTROL, 32'd1,    32'hFFFF_FFFF, "CONTROL at the end");
    register_expect(ADDR_ID,      ID_VALUE, 32'hFFFF_FFFF, "ID at the end");
    if (quad_count != quad_total)
      fail($sformatf("regs: %0d quads, %0d expected", quad_count, quad_total));
  endtask

  // ==========================================================================
  // Resets in traffic and across register transfers
  // ==========================================================================

  logic [15:0] step_model [0:39];
  realtime     transfer_ns = 0.0;
  int unsigned trial_number = 0;

  // A partition drops a configuration access in its first cycle out of
  // reset. The bench cannot see that bus, so it counts the accesses that
  // come first after a core reset and checks their effect: a step access
  // raised inside the reset, and the frame push of a header that waits at
  // the release. Each must take effect.
  int unsigned core_releases      = 0;
  int unsigned header_releases    = 0;
  int unsigned early_step_reads   = 0;
  int unsigned early_step_writes  = 0;
  bit          previous_core_up   = 1'b0;

  always @(posedge clk) begin : release_monitor
    if (rst_n && !previous_core_up) begin
      core_releases = core_releases + 1;
      if (cs_valid && cs_data[63:60] == 4'hA)
        header_releases = header_releases + 1;
    end
    previous_core_up = rst_n;
  end

  task automatic step_model_reset();
    for (int index = 0; index < 40; index++)
      step_model[index] = 16'd16;
  endtask

  // Waits until the quads of the present decode reach a target, if the
  // decode still has that far to go.
  task automatic wait_traffic(input int unsigned target);
    if (quad_count < quad_total && target < quad_total)
      wait_quads(target, "resets: waiting for traffic");
  endtask

  // A step read back after a trial: performed or not, and cleared by a
  // core reset
  function automatic bit step_allowed(input logic [31:0] data, input logic [15:0] previous,
                                      input logic [15:0] written, input bit may_be_old, input bit may_be_new,
                                      input bit may_be_reset);
    return (may_be_old && data == {16'd0, previous}) || (may_be_new && data == {16'd0, written}) ||
           (may_be_reset && data == STEP_RESET);
  endfunction

  // One trial: a register transfer starts two and a half register cycles
  // after the trial begins, and the resets fall at offset_ns from its start.
  // After the release, the next access starts at once: a read of the step
  // that the trial wrote, or of ID.
  task automatic reset_trial(input int kind, input real offset_ns, input int core_cycles, input int port_cycles,
                             input int access);
    int          index;
    logic [15:0] address;
    logic [15:0] follow_address;
    logic [15:0] previous;
    logic [15:0] written;
    logic [31:0] access_data;
    logic [31:0] follow_data;
    bit          cut;
    bit          follow_cut;
    bit          follow_up_done;
    bit          access_started;
    bit          core_hit;
    bit          completed_before;
    bit          raised_in_reset;
    bit          raised_after;
    realtime     request_ns;
    realtime     access_done_ns;
    realtime     reset_start_ns;
    realtime     reset_end_ns;
    string       what;

    index          = random_below(40);
    address        = (access == ACCESS_ID) ? ADDR_ID : step_address(index / 10, index % 10);
    follow_address = (access == ACCESS_WRITE) ? address : ADDR_ID;
    previous       = step_model[index];
    written        = 16'(random_below(65536));
    if (written == previous || written == 16'd16)
      written = written ^ 16'h8001;
    follow_up_done = 1'b0;
    access_started = 1'b0;
    follow_cut     = 1'b0;
    access_done_ns = 0.0;
    reset_start_ns = 0.0;
    reset_end_ns   = 0.0;
    request_ns     = 0.0;
    trial_number   = trial_number + 1;
    what = $sformatf("reset trial %0d (%0s reset, offset %0.1f ns, %0d/%0d cycles, %0s %h)", trial_number,
                     kind == RESET_CORE ? "core" : kind == RESET_PORT ? "port" : "both", offset_ns,
                     core_cycles, port_cycles, access == ACCESS_WRITE ? "write" : "read", address);

    @(posedge reg_clk);
    fork
      begin : access_branch
        repeat (2) @(posedge reg_clk);
        @(negedge reg_clk);
        request_ns     = $realtime;
        access_started = 1'b1;
        register_access(access == ACCESS_WRITE, address, {16'd0, written}, access_data, cut);
        access_done_ns = $realtime;
      end
      begin : reset_branch
        #(2.5 * REG_PERIOD_NS + offset_ns);
        reset_start_ns = $realtime;
        pulse_resets(kind, core_cycles, port_cycles);
        reset_end_ns = $realtime;

        // Access in the first register cycle after the reset ends
        if (access_started && !host_busy) begin
          follow_up_done = 1'b1;
          register_access(1'b0, follow_address, 32'd0, follow_data, follow_cut);
        end
      end
    join
    if (!follow_up_done) begin
      @(negedge reg_clk);
      register_access(1'b0, follow_address, 32'd0, follow_data, follow_cut);
    end
    if (follow_cut)
      fail($sformatf("%s: the access after the reset was cut", what));

    core_hit         = kind != RESET_PORT;
    completed_before = !cut && access_done_ns < reset_start_ns;
    raised_after     = request_ns > reset_end_ns;
    raised_in_reset  = kind == RESET_CORE && request_ns > reset_start_ns && !raised_after;
    if (core_hit)
      step_model_reset();
    if (raised_in_reset && access == ACCESS_READ)
      early_step_reads = early_step_reads + 1;
    if (raised_in_reset && access == ACCESS_WRITE)
      early_step_writes = early_step_writes + 1;

    // The transfer under reset
    if (!cut && access == ACCESS_ID && access_data != ID_VALUE)
      fail($sformatf("%s: ID read %h", what, access_data));
    if (!cut && access == ACCESS_READ) begin
      if (completed_before ? !step_allowed(access_data, previous, written, 1'b1, 1'b0, 1'b0) :
          raised_after     ? !step_allowed(access_data, previous, written, !core_hit, 1'b0, core_hit) :
          raised_in_reset  ? !step_allowed(access_data, previous, written, 1'b0, 1'b0, 1'b1) :
                             !step_allowed(access_data, previous, written, 1'b1, 1'b0, core_hit))
        fail($sformatf("%s: STEP read %h, held %h", what, access_data, previous));
    end

    // The access after it
    if (access != ACCESS_WRITE) begin
      if (follow_data != ID_VALUE)
        fail($sformatf("%s: ID read %h after the reset", what, follow_data));
    end else begin
      if (completed_before ? !step_allowed(follow_data, previous, written, 1'b0, !core_hit, core_hit) :
          raised_after || raised_in_reset ? !step_allowed(follow_data, previous, written, 1'b0, 1'b1, 1'b0) :
                             !step_allowed(follow_data, previous, written, !core_hit, 1'b1, core_hit))
        fail($sformatf("%s: STEP read %h after the reset; held %h, written %h", what, follow_data, previous, written));
      step_model[index] = follow_data[15:0];
    end
  endtask

  // Time of one register read and one step write, request to release
  task automatic measure_transfer();
    logic [31:0] data;
    bit          cut;
    realtime     start_ns;
    @(negedge reg_clk);
    start_ns = $realtime;
    register_access(1'b0, ADDR_ID, 32'd0, data, cut);
    transfer_ns = $realtime - start_ns;
    @(negedge reg_clk);
    start_ns = $realtime;
    register_access(1'b1, step_address(0, 0), STEP_RESET, data, cut);
    if ($realtime - start_ns > transfer_ns)
      transfer_ns = $realtime - start_ns;
    $display("resets: one register transfer takes %0.1f ns", transfer_ns);
  endtask

  // ID read offered in the first register cycle after a release
  task automatic first_cycle_read(input string what);
    logic [31:0] data;
    bit          cut;
    register_access(1'b0, ADDR_ID, 32'd0, data, cut);
    if (cut || data != ID_VALUE)
      fail($sformatf("ID read %h in the first cycle after %s", data, what));
  endtask

  // Cycles from the end of a core reset of the minimum length to cs_ready
  task automatic release_edges(output int edges);
    pulse_resets(RESET_CORE, 4, 0);
    edges = 0;
    while (!cs_ready) begin
      @(negedge clk);
      edges = edges + 1;
      if (edges > 16)
        fail("resets: cs_ready still low 16 cycles after a core reset");
    end
  endtask

  task automatic finish_decode(input string what);
    wait_quads(quad_total, what);
    wait_cycles(300);
    if (quad_count != quad_total)
      fail($sformatf("%s: %0d quads, %0d expected", what, quad_count, quad_total));
    register_expect(ADDR_FRAMES, 32'd1, 32'hFFFF_FFFF, {"FRAMES after ", what});
    register_expect(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, {"STATUS after ", what});
  endtask

  task automatic run_resets();
    real first_offset;
    real last_offset;
    int  kind;
    int  core_cycles;
    int  port_cycles;
    int  step;
    int  functional_edges;
    int  capture_edges;

    load_case("small");
    step_model_reset();
    stream_enable    = 1'b1;
    stream_limit     = stream_words;
    restart_on_reset = 1'b1;

    // Power-on, with an access in the first register cycle
    power_on();
    first_cycle_read("power-on");
    measure_transfer();

    // Port reset alone in traffic: the stream goes on
    wait_traffic(quad_total / 4);
    reset_trial(RESET_PORT, 0.5 * transfer_ns, 0, 7, ACCESS_WRITE);
    finish_decode("a port reset in traffic");

    // Core reset alone at its minimum, then in traffic
    reset_trial(RESET_CORE, 0.3 * transfer_ns, 4, 0, ACCESS_ID);
    wait_traffic(quad_total / 2);
    reset_trial(RESET_CORE, 0.5 * transfer_ns, 9, 0, ACCESS_WRITE);
    finish_decode("a core reset in traffic");

    // Requests raised inside a long core reset
    reset_trial(RESET_CORE, -2.4 * REG_PERIOD_NS, 24, 0, ACCESS_WRITE);
    reset_trial(RESET_CORE, -2.4 * REG_PERIOD_NS, 24, 0, ACCESS_READ);
    reset_trial(RESET_CORE, -2.4 * REG_PERIOD_NS, 30, 0, ACCESS_ID);

    // Both together, in traffic and at their minimum
    reset_trial(RESET_BOTH, 0.4 * transfer_ns, 12, 6, ACCESS_WRITE);
    wait_traffic(quad_total / 3);
    reset_trial(RESET_BOTH, 0.6 * transfer_ns, 4, 4, ACCESS_READ);
    finish_decode("both resets");

    // Each alone at its minimum in traffic
    reset_trial(RESET_CORE, 0.2 * transfer_ns, 4, 0, ACCESS_WRITE);
    wait_traffic(quad_total / 2);
    reset_trial(RESET_PORT, 0.7 * transfer_ns, 0, 4, ACCESS_READ);
    wait_traffic(3 * quad_total / 4);
    reset_trial(RESET_CORE, 0.9 * transfer_ns, 4, 0, ACCESS_ID);
    finish_decode("minimum resets");

    // Random instants from random states
    for (int trial = 0; trial < 10; trial++) begin
      kind         = 1 + random_below(3);
      core_cycles  = (kind == RESET_PORT) ? 0 : 4 + random_below(13);
      port_cycles  = (kind == RESET_CORE) ? 0 : 4 + random_below(9);
      first_offset = (kind == RESET_CORE) ? -2.4 * REG_PERIOD_NS : 0.0;
      last_offset  = transfer_ns + 2.0 * clk_period_ns;
      wait_traffic(random_below(quad_total));
      reset_trial(kind, first_offset + (last_offset - first_offset) * random_below(1000) / 1000.0,
                  core_cycles, port_cycles, random_below(3));
    end
    finish_decode("random resets");

    // Core reset swept across one transfer
    step = 0;
    for (real offset = -3.0 * clk_period_ns; offset <= transfer_ns + 2.0 * clk_period_ns; offset += clk_period_ns) begin
      wait_traffic(random_below(quad_total));
      reset_trial(RESET_CORE, offset, 4, 0, step % 3);
      step = step + 1;
    end
    finish_decode("the core reset sweep");

    // Port reset swept across one transfer, in traffic
    reset_trial(RESET_CORE, 0.0, 4, 0, ACCESS_ID);
    step = 0;
    for (real offset = 0.0; offset <= transfer_ns + 2.0 * clk_period_ns; offset += clk_period_ns) begin
      reset_trial(RESET_PORT, offset, 0, 4, (step % 2 == 0) ? ACCESS_WRITE : ACCESS_READ);
      step = step + 1;
    end
    finish_decode("the port reset sweep");

    // Capture mode, where each reset comes straight from its pin. The release
    // then skips the synchronizer's two or more edges.
    release_edges(functional_edges);
    scan_mode = 1'b1;
    release_edges(capture_edges);
    $display("resets: cs_ready %0d cycles after a core reset, %0d in capture mode", functional_edges, capture_edges);
    if (capture_edges + 2 > functional_edges)
      fail("resets: the core reset is not taken from its pin in capture mode");
    reset_trial(RESET_PORT, 0.5 * transfer_ns, 0, 4, ACCESS_WRITE);
    reset_trial(RESET_BOTH, 0.3 * transfer_ns, 4, 4, ACCESS_READ);
    finish_decode("capture mode");
    scan_mode = 1'b0;

    register_expect(ADDR_ERRORS,  32'd0,    32'hFFFF_FFFF, "ERRORS after the resets");
    register_expect(ADDR_CONTROL, 32'd1,    32'hFFFF_FFFF, "CONTROL after the resets");
    register_expect(ADDR_ID,      ID_VALUE, 32'hFFFF_FFFF, "ID after the resets");
    $display("resets: %0d trials", trial_number);
    $display("resets: %0d core releases, %0d with a frame header waiting, %0d step reads and %0d step writes raised inside a core reset",
             core_releases, header_releases, early_step_reads, early_step_writes);
    if (header_releases == 0 || early_step_reads == 0 || early_step_writes == 0)
      fail("resets: no configuration access came first after a core reset");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    string       test_name;
    int unsigned seed;
    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "small";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (random_state == 32'd0)
      random_state = 32'h1234_5678;
    $display("run %s", test_name);

    case (test_name)
      "small": begin
        run_plain("small");
      end
      "frames": begin
        run_frames();
      end
      "change": begin
        run_change();
      end
      "phases": begin
        foreach (stall_seen[index])
          stall_seen[index] = 1'b0;
        ready_mode = READY_PHASES;
        run_plain("phases");
        foreach (stall_seen[index]) begin
          if (!stall_seen[index])
            fail($sformatf("phases: no stall of %0d cycles at column phase %0d", stall_lengths[index / 4], index % 4));
        end
        $display("phases: %0d stalls of quad_ready", stall_number);
      end
      "stalls": begin
        ready_mode  = READY_RANDOM;
        random_gaps = 1'b1;
        run_stalls();
      end
      "errors": begin
        run_errors();
      end
      "truncation": begin
        run_truncation();
      end
      "overflow": begin
        run_overflow();
      end
      "pause": begin
        run_pause();
      end
      "resets": begin
        run_resets();
      end
      "regs": begin
        run_regs();
      end
      "workload": begin
        run_workload();
      end
      default: begin
        fail({"unknown run +test=", test_name});
      end
    endcase
    pass();
  end

endmodule
