// ----------------------------------------------------------------------------
// top_quad_restart_tb.sv  Quads without holes after the planes restart
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module top_quad_restart_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int STREAM_DEPTH      = 1 << 14;
  localparam int QUAD_DEPTH        = 1 << 15;
  localparam int PARAM_COUNT       = 16;
  localparam int PROGRESS_TIMEOUT  = 30000;
  localparam int CYCLE_LIMIT       = 600000;
  localparam int RESTART_LISTED    = 400;
  localparam int PAUSES_LISTED     = 400;

  localparam int STOPS             = 40;
  localparam int STOP_FIRST_COLUMN = 40;
  localparam int STOP_LAST_COLUMN  = 200;
  localparam int STOP_SHORTEST     = 100;
  localparam int STOP_LONGEST      = 500;
  localparam int RUN_AFTER_STOP    = 300;

  localparam int RESETS            = 2;
  localparam int RESET_SHORTEST    = 4;
  localparam int RESET_LONGEST     = 16;

  localparam int STARVE_CYCLES     = 8000;

  localparam int RESTART_WINDOW    = 32;
  localparam int FRAMES_LISTED     = 8;
  localparam int unsigned NEVER    = 32'hFFFF_FFFF;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;
  logic        reg_clk    = 1'b0;
  logic        reg_rst_n  = 1'b0;

  logic        cs_valid   = 1'b0;
  wire         cs_ready;
  logic [63:0] cs_data    = 64'd0;

  wire         quad_valid;
  logic        quad_ready = 1'b1;
  wire  [63:0] quad_data;
  wire         quad_sof;
  wire         quad_eol;

  wire         reg_ack;
  wire  [31:0] reg_rdata;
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
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #4.2085 clk = ~clk;
  always #10.0 reg_clk = ~reg_clk;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit failed = 1'b0;

  task automatic fail(input string message);
    $display("%t ERROR %s", $realtime, message);
    if (!failed) begin
      failed = 1'b1;
      $display("TEST FAIL");
      $finish;
    end
  endtask

  int unsigned cycle_count = 0;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [31:0] random_state = 32'h2468_ACE1;

  function automatic int unsigned random_between(input int unsigned low, input int unsigned high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return low + random_state % (high - low + 1);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [63:0] stream_memory [0:STREAM_DEPTH-1];
  logic [67:0] quad_memory   [0:QUAD_DEPTH-1];
  logic [31:0] params        [0:PARAM_COUNT-1];

  int unsigned stream_words = 0;
  int unsigned quad_total   = 0;
  int unsigned pause_count  = 0;

  task automatic load_case(input string folder);
    for (int index = 0; index < PARAM_COUNT; index++)
      params[index] = 32'd0;
    $readmemh({folder, "/params.hex"}, params);
    stream_words = params[0];
    quad_total   = params[1];
    pause_count  = params[5];
    if (stream_words == 0 || quad_total == 0 || params[2] == 0)
      fail({"case ", folder, ": params.hex is missing or empty"});
    if (stream_words + 1 > STREAM_DEPTH || quad_total + 1 > QUAD_DEPTH || 6 + 2 * pause_count > PARAM_COUNT)
      fail({"case ", folder, ": case larger than the bench memories"});

    // Stream words and expected quads, each with a guard entry after the last
    stream_memory[stream_words - 1] = '1;
    stream_memory[stream_words]     = '1;
    $readmemh({folder, "/stream.hex"}, stream_memory);
    if (stream_memory[stream_words] !== '1 || stream_memory[stream_words - 1] === '1)
      fail({"case ", folder, ": stream.hex does not hold the words that params.hex gives"});
    quad_memory[quad_total - 1] = '1;
    quad_memory[quad_total]     = '1;
    $readmemh({folder, "/quads.hex"}, quad_memory);
    if (quad_memory[quad_total] !== '1 || quad_memory[quad_total - 1] === '1)
      fail({"case ", folder, ": quads.hex does not hold the quads that params.hex gives"});

    $display("case %s: %0d stream words, %0d quads, %0d frames, first frame %0d x %0d", folder, stream_words,
             quad_total, params[2], params[3], params[4]);
  endtask

  // ==========================================================================
  // Compressed stream source
  // ==========================================================================

  // The source offers a word in every cycle up to word_limit. A core reset
  // starts the stream again at its first word.
  int unsigned word_count   = 0;
  int unsigned word_limit   = 0;
  int unsigned starve_word  = 0;
  int unsigned starve_left  = 0;
  bit          starve_armed = 1'b0;

  always @(posedge clk) begin : stream_source
    int unsigned next;
    next = word_count;
    if (rst_n && cs_valid && cs_ready)
      next = next + 1;
    if (!rst_n)
      next = 0;
    word_count = next;

    // Words withheld once in the starve run
    if (starve_armed && next == starve_word) begin
      starve_armed = 1'b0;
      starve_left  = STARVE_CYCLES;
    end
    if (starve_left > 0)
      starve_left = starve_left - 1;

    cs_valid <= rst_n && next < word_limit && starve_left == 0;
    cs_data  <= stream_memory[next];
  end

  // ==========================================================================
  // Partition sample pins
  // ==========================================================================

  // Per plane and sample since the last core reset: the cycle at the pins,
  // and the cycles since pix_ready was last 0 there
  wire [3:0] pin_valid = {dut.u_plane3.pix_valid, dut.u_plane2.pix_valid, dut.u_plane1.pix_valid,
                          dut.u_plane0.pix_valid};
  wire [3:0] pin_ready = {dut.u_plane3.pix_ready, dut.u_plane2.pix_ready, dut.u_plane1.pix_ready,
                          dut.u_plane0.pix_ready};

  int unsigned sample_count    [0:3];
  int unsigned ready_low_cycle [0:3];
  bit          ready_was_low   [0:3];
  int unsigned sample_cycle    [0:4*QUAD_DEPTH-1];
  int unsigned sample_low_age  [0:4*QUAD_DEPTH-1];

  wire [3:0] pin_sof = {dut.u_plane3.pix_sof, dut.u_plane2.pix_sof, dut.u_plane1.pix_sof, dut.u_plane0.pix_sof};

  int unsigned sof_count [0:3];
  int unsigned sof_cycle [0:4*FRAMES_LISTED-1];

  task automatic watch_pins();
    int unsigned index;
    for (int plane = 0; plane < 4; plane++) begin
      if (!rst_n) begin
        sample_count[plane] = 0;
      end else begin
        if (!pin_ready[plane]) begin
          ready_low_cycle[plane] = cycle_count;
          ready_was_low[plane]   = 1'b1;
        end
        if (pin_valid[plane]) begin
          if (sample_count[plane] < QUAD_DEPTH) begin
            index                 = plane * QUAD_DEPTH + sample_count[plane];
            sample_cycle[index]   = cycle_count;
            sample_low_age[index] = ready_was_low[plane] ? cycle_count - ready_low_cycle[plane] : NEVER;
          end
          sample_count[plane] = sample_count[plane] + 1;
        end
        if (pin_valid[plane] && pin_sof[plane]) begin
          if (sof_count[plane] < FRAMES_LISTED)
            sof_cycle[plane * FRAMES_LISTED + sof_count[plane]] = cycle_count;
          sof_count[plane] = sof_count[plane] + 1;
        end
      end
    end
  endtask

  // ==========================================================================
  // Quad sink, holes and quad_ready pattern
  // ==========================================================================

  // A hole is a run of cycles inside a row, after the transfer of the row's
  // first quad and before the transfer of its last (quad_eol), in which
  // quad_ready is 1 and quad_valid is 0. The cycles between rows and before
  // a frame's first quad follow the slot schedule and are not holes.
  //
  // The late plane of a hole is the one whose sample of the missing quad
  // reached its pins last. A hole is a restart hole, and a fault, if
  // pix_ready had been 0 at the late plane's pin within RESTART_WINDOW
  // cycles before that sample. Otherwise the partition paused with
  // pix_ready at 1, for its decoders or for the stream, and the hole is
  // listed but not a fault.
  int unsigned quad_count       = 0;
  int unsigned row_count        = 0;
  int unsigned frame_number     = 0;
  int unsigned frame_row        = 0;
  int unsigned column           = 0;
  bit          in_row           = 1'b0;
  bit          row_stopped      = 1'b0;
  bit          quad_waiting     = 1'b0;
  logic [65:0] quad_held        = 66'd0;
  int unsigned first_quad_cycle = 0;
  int unsigned last_quad_cycle  = 0;

  bit          previous_ready   = 1'b1;
  int unsigned ready_rise_cycle = 0;

  localparam int STREAM_FLOWING   = 0;
  localparam int STREAM_HELD_BACK = 1;
  localparam int STREAM_ALL_IN    = 2;
  localparam int STREAM_WITHHELD  = 3;

  bit          hole_open        = 1'b0;
  int unsigned hole_quad        = 0;
  int unsigned hole_length      = 0;
  int unsigned hole_frame       = 0;
  int unsigned hole_row         = 0;
  int unsigned hole_column      = 0;
  int unsigned hole_since_ready = 0;
  bit          hole_after_stop  = 1'b0;
  int          hole_stream      = 0;

  int unsigned holes            = 0;
  int unsigned hole_cycles      = 0;
  int unsigned restart_holes    = 0;
  int unsigned restart_cycles   = 0;
  int unsigned restart_shortest = 0;
  int unsigned restart_longest  = 0;
  int unsigned restart_age_low  = 0;
  int unsigned restart_age_high = 0;
  int unsigned stop_holes       = 0;
  int unsigned since_first      = 0;
  int unsigned since_last       = 0;
  int unsigned pause_holes      = 0;
  int unsigned pause_cycles     = 0;
  int unsigned pause_withheld   = 0;
  int unsigned holes_held_back  = 0;

  // quad_ready pattern
  localparam int READY_FLOW  = 0;
  localparam int READY_HELD  = 1;
  localparam int READY_AFTER = 2;

  bit          stops_enabled    = 1'b0;
  int          ready_state      = READY_FLOW;
  int unsigned ready_left       = 0;
  int unsigned stops_done       = 0;
  int unsigned stop_column      = 0;
  int unsigned stop_length      = 0;
  int unsigned stop_shortest    = 0;
  int unsigned stop_longest     = 0;
  int unsigned stop_first_seen  = 0;
  int unsigned stop_last_seen   = 0;

  task automatic choose_stop();
    stop_column = random_between(STOP_FIRST_COLUMN, STOP_LAST_COLUMN);
    stop_length = random_between(STOP_SHORTEST, STOP_LONGEST);
  endtask

  // Late plane of the hole before quad hole_quad, and its pix_ready age.
  // A sample still missing at the close counts from the present cycle.
  task automatic late_plane(output int plane_out, output int unsigned age_out);
    int unsigned index;
    int unsigned arrival;
    int unsigned latest;
    int unsigned age;
    latest    = 0;
    plane_out = 0;
    age_out   = NEVER;
    for (int plane = 0; plane < 4; plane++) begin
      index = plane * QUAD_DEPTH + hole_quad;
      if (hole_quad >= QUAD_DEPTH) begin
        arrival = cycle_count;
        age     = 0;
      end else if (sample_count[plane] <= hole_quad) begin
        arrival = cycle_count;
        age     = ready_was_low[plane] ? cycle_count - ready_low_cycle[plane] : NEVER;
      end else begin
        arrival = sample_cycle[index];
        age     = sample_low_age[index];
      end
      if (arrival > latest || (arrival == latest && age < age_out)) begin
        latest    = arrival;
        plane_out = plane;
        age_out   = age;
      end
    end
  endtask

  task automatic close_hole();
    int          plane;
    int unsigned age;
    bit          restart;
    string       cause;
    string       stream_text;
    string       stop_text;
    hole_open = 1'b0;
    late_plane(plane, age);
    restart     = age <= RESTART_WINDOW;
    holes       = holes + 1;
    hole_cycles = hole_cycles + hole_length;
    if (hole_stream == STREAM_HELD_BACK)
      holes_held_back = holes_held_back + 1;

    if (restart) begin
      restart_holes  = restart_holes + 1;
      restart_cycles = restart_cycles + hole_length;
      if (restart_holes == 1 || hole_length < restart_shortest)
        restart_shortest = hole_length;
      if (hole_length > restart_longest)
        restart_longest = hole_length;
      if (restart_holes == 1 || age < restart_age_low)
        restart_age_low = age;
      if (age > restart_age_high)
        restart_age_high = age;
      if (hole_after_stop) begin
        stop_holes = stop_holes + 1;
        if (stop_holes == 1 || hole_since_ready < since_first)
          since_first = hole_since_ready;
        if (hole_since_ready > since_last)
          since_last = hole_since_ready;
      end
      cause = $sformatf("restart hole: plane %0d late, %0d cycles after its pix_ready was 0", plane, age);
    end else begin
      pause_holes  = pause_holes + 1;
      pause_cycles = pause_cycles + hole_length;
      if (hole_stream == STREAM_WITHHELD)
        pause_withheld = pause_withheld + 1;
      if (age == NEVER)
        cause = $sformatf("plane %0d paused with pix_ready at 1 since the reset", plane);
      else
        cause = $sformatf("plane %0d paused, %0d cycles after its pix_ready was 0", plane, age);
    end

    stream_text = (hole_stream == STREAM_HELD_BACK) ? "stream held back" :
                  (hole_stream == STREAM_ALL_IN)    ? "stream all in" :
                  (hole_stream == STREAM_WITHHELD)  ? "stream withheld" : "stream flowing";
    if (hole_after_stop)
      stop_text = $sformatf("%0d cycles after quad_ready rose", hole_since_ready);
    else
      stop_text = "no stop in the row";
    if (restart ? restart_holes <= RESTART_LISTED : pause_holes <= PAUSES_LISTED)
      $display("hole %0d: frame %0d row %0d column %0d, %0d cycles, %s, %s, %s", holes, hole_frame, hole_row,
               hole_column, hole_length, stop_text, stream_text, cause);
  endtask

  always @(posedge clk) begin : monitor
    logic [67:0] observed;
    logic [67:0] expected;

    cycle_count = cycle_count + 1;
    if (cycle_count > CYCLE_LIMIT)
      fail($sformatf("no verdict after %0d cycles", CYCLE_LIMIT));
    watch_pins();

    if (quad_ready && !previous_ready)
      ready_rise_cycle = cycle_count;
    previous_ready = quad_ready;

    if (!rst_n) begin
      if (hole_open)
        close_hole();
      quad_count   = 0;
      frame_number = 0;
      column       = 0;
      in_row       = 1'b0;
      row_stopped  = 1'b0;
      quad_waiting = 1'b0;
      if (quad_valid && cycle_count > 4)
        fail("quad_valid high during core reset");
    end else begin

      // Quad held until taken
      if (quad_waiting) begin
        if (!quad_valid)
          fail($sformatf("quad_valid fell before quad %0d was taken", quad_count));
        else if ({quad_sof, quad_eol, quad_data} != quad_held)
          fail($sformatf("quad %0d changed before it was taken", quad_count));
      end
      quad_waiting = quad_valid && !quad_ready;
      quad_held    = {quad_sof, quad_eol, quad_data};

      // Holes
      if (in_row && quad_ready && !quad_valid) begin
        if (!hole_open) begin
          hole_open        = 1'b1;
          hole_quad        = quad_count;
          hole_length      = 0;
          hole_frame       = frame_number;
          hole_row         = frame_row;
          hole_column      = column;
          hole_after_stop  = row_stopped;
          hole_since_ready = cycle_count - ready_rise_cycle;
          hole_stream      = (starve_left > 0)              ? STREAM_WITHHELD :
                             (word_count >= stream_words)   ? STREAM_ALL_IN :
                             (cs_valid && !cs_ready)        ? STREAM_HELD_BACK : STREAM_FLOWING;
        end
        hole_length = hole_length + 1;
      end else if (hole_open) begin
        close_hole();
      end

      // Transfers
      if (quad_valid && quad_ready) begin
        observed = {2'b00, quad_sof, quad_eol, quad_data};
        if (quad_count >= quad_total)
          fail($sformatf("quad %0d is one more than the %0d expected", quad_count, quad_total));
        expected = quad_memory[quad_count];
        if (observed !== expected)
          fail($sformatf("quad %0d mismatch: expected sof %b eol %b data %h, got sof %b eol %b data %h", quad_count,
                         expected[65], expected[64], expected[63:0], quad_sof, quad_eol, quad_data));
        if (first_quad_cycle == 0)
          first_quad_cycle = cycle_count;
        last_quad_cycle = cycle_count;
        quad_count      = quad_count + 1;
        if (quad_sof) begin
          frame_number = frame_number + 1;
          frame_row    = 0;
        end
        if (quad_eol) begin
          in_row      = 1'b0;
          row_stopped = 1'b0;
          column      = 0;
          row_count   = row_count + 1;
          frame_row   = frame_row + 1;
        end else begin
          in_row = 1'b1;
          column = column + 1;
        end
      end
    end

    // Stops in mid-row
    if (stops_enabled) begin
      case (ready_state)
        READY_FLOW: begin
          if (stops_done < STOPS && rst_n && in_row && column == stop_column) begin
            quad_ready <= 1'b0;
            ready_left  = stop_length;
            ready_state = READY_HELD;
            row_stopped = 1'b1;
            if (stops_done == 0 || stop_length < stop_shortest)
              stop_shortest = stop_length;
            if (stop_length > stop_longest)
              stop_longest = stop_length;
            if (stops_done == 0 || stop_column < stop_first_seen)
              stop_first_seen = stop_column;
            if (stop_column > stop_last_seen)
              stop_last_seen = stop_column;
          end
        end
        READY_HELD: begin
          ready_left = ready_left - 1;
          if (ready_left == 0) begin
            quad_ready <= 1'b1;
            ready_left  = RUN_AFTER_STOP;
            ready_state = READY_AFTER;
          end
        end
        default: begin
          ready_left = ready_left - 1;
          if (ready_left == 0) begin
            stops_done  = stops_done + 1;
            ready_state = READY_FLOW;
            choose_stop();
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Waits and resets
  // ==========================================================================

  task automatic wait_cycles(input int unsigned cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Waits until count quads have been taken, while the stream or the quads
  // keep moving.
  task automatic wait_quads(input int unsigned count, input string what);
    int unsigned idle;
    int unsigned last_quads;
    int unsigned last_words;
    idle       = 0;
    last_quads = quad_count;
    last_words = word_count;
    while (quad_count < count) begin
      @(negedge clk);
      if (quad_count != last_quads || word_count != last_words) begin
        idle       = 0;
        last_quads = quad_count;
        last_words = word_count;
      end else begin
        idle = idle + 1;
      end
      if (idle > PROGRESS_TIMEOUT)
        fail($sformatf("%s: stopped at quad %0d of %0d, stream word %0d of %0d, for %0d cycles", what, quad_count,
                       count, word_count, word_limit, PROGRESS_TIMEOUT));
    end
  endtask

  task automatic power_on();
    wait_cycles(12);
    rst_n = 1'b1;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int unsigned cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Intact frames with quad_ready stopped once in each row
  task automatic run_stops();
    choose_stop();
    stops_enabled = 1'b1;
    word_limit    = stream_words;
    power_on();
    wait_quads(quad_total, "stops");
    $display("stops: %0d stops of %0d to %0d cycles at columns %0d to %0d, each followed by %0d cycles at 1",
             stops_done, stop_shortest, stop_longest, stop_first_seen, stop_last_seen, RUN_AFTER_STOP);
    if (stops_done < STOPS)
      fail($sformatf("stops: %0d of %0d stops made", stops_done, STOPS));
  endtask

  // The stream held after each later frame's header and first packets until
  // the frames before it are out
  task automatic run_pause();
    int unsigned pause_word;
    int unsigned quads_before;
    if (pause_count == 0)
      fail("pause: the case gives no pause");
    word_limit = params[6];
    power_on();
    for (int pause = 0; pause < pause_count; pause++) begin
      pause_word   = params[6 + 2 * pause];
      quads_before = params[7 + 2 * pause];
      wait_quads(quads_before, "pause: frames before the pause");
      if (word_count != pause_word)
        fail($sformatf("pause %0d: %0d words taken at the end of the frame before, %0d offered", pause + 1,
                       word_count, pause_word));
      $display("pause %0d: stream held at word %0d until quad %0d, cycle %0d", pause + 1, pause_word, quads_before,
               cycle_count);
      word_limit = (pause + 1 < pause_count) ? params[8 + 2 * pause] : stream_words;
    end
    wait_quads(quad_total, "pause");
  endtask

  // Core resets in the middle of the frames, each followed by the case
  // from its first word
  task automatic run_reset();
    int unsigned reset_quad;
    int unsigned reset_cycles;
    word_limit = stream_words;
    power_on();
    for (int reset = 0; reset < RESETS; reset++) begin
      reset_quad   = random_between(quad_total / 8, quad_total / 2);
      reset_cycles = random_between(RESET_SHORTEST, RESET_LONGEST);
      wait_quads(reset_quad, "reset: traffic before the reset");
      $display("reset %0d: %0d cycles at quad %0d, frame %0d row %0d", reset + 1, reset_cycles, quad_count,
               frame_number, frame_row);
      core_reset(reset_cycles);
    end
    wait_quads(quad_total, "reset");
  endtask

  // Intact frames with the stream withheld once inside the first frame, so
  // that its planes pause with pix_ready at 1
  task automatic run_starve();
    starve_armed = 1'b1;
    starve_word  = stream_words / 4;
    word_limit   = stream_words;
    power_on();
    wait_quads(quad_total, "starve");
    $display("starve: stream withheld for %0d cycles at word %0d", STARVE_CYCLES, starve_word);
    if (pause_withheld == 0)
      fail("starve: no hole came while the stream was withheld");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  task automatic report();
    int unsigned first;
    int unsigned last;
    int unsigned cycle;
    for (int frame = 0; frame < FRAMES_LISTED; frame++) begin
      if (frame < sof_count[0] && frame < sof_count[1] && frame < sof_count[2] && frame < sof_count[3]) begin
        first = NEVER;
        last  = 0;
        for (int plane = 0; plane < 4; plane++) begin
          cycle = sof_cycle[plane * FRAMES_LISTED + frame];
          if (cycle < first)
            first = cycle;
          if (cycle > last)
            last = cycle;
        end
        $display("frame start %0d: first samples at cycles %0d, %0d, %0d and %0d, %0d cycles apart", frame + 1,
                 sof_cycle[frame], sof_cycle[FRAMES_LISTED + frame], sof_cycle[2 * FRAMES_LISTED + frame],
                 sof_cycle[3 * FRAMES_LISTED + frame], last - first);
      end
    end
    $display("quads: %0d rows, %0d quads, cycles %0d to %0d", row_count, quad_count, first_quad_cycle,
             last_quad_cycle);
    $display("holes: %0d inside rows, %0d cycles, %0d with the stream held back by the block", holes, hole_cycles,
             holes_held_back);
    $display("holes: %0d restart holes, %0d cycles", restart_holes, restart_cycles);
    if (restart_holes > 0)
      $display("holes: restart holes of %0d to %0d cycles, the late sample %0d to %0d cycles after pix_ready was 0",
               restart_shortest, restart_longest, restart_age_low, restart_age_high);
    if (stop_holes > 0)
      $display("holes: %0d restart holes in rows with a stop, first cycle %0d to %0d cycles after quad_ready rose",
               stop_holes, since_first, since_last);
    $display("holes: %0d partition pauses with pix_ready at 1, %0d cycles, %0d while the stream was withheld",
             pause_holes, pause_cycles, pause_withheld);
  endtask

  initial begin : main
    string       test_name;
    string       folder;
    int unsigned seed;
    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stops";
    if (!$value$plusargs("cases=%s", folder))
      folder = "build/top/unit/restart";
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 32'd0)
      random_state = 32'h2468_ACE1;
    $display("run %s", test_name);

    load_case({folder, "/", (test_name == "pause") ? "pause" : "rows"});

    // Fault: one expected quad changed
    if ($test$plusargs("corrupt"))
      quad_memory[quad_total / 2] = quad_memory[quad_total / 2] ^ 68'd1;

    if (test_name == "stops")
      run_stops();
    else if (test_name == "pause")
      run_pause();
    else if (test_name == "reset")
      run_reset();
    else if (test_name == "starve")
      run_starve();
    else
      fail({"unknown run +test=", test_name});

    // No quad after the last
    wait_cycles(300);
    if (hole_open)
      close_hole();
    report();
    if (restart_holes > 0)
      fail($sformatf("%0d restart holes inside rows while quad_ready was 1", restart_holes));
    if (!failed)
      $display("TEST PASS");
    $finish;
  end

endmodule
