// ----------------------------------------------------------------------------
// top_parser_queue_tb.v  Parser input queue words at reset and back-pressure
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_parser_queue_tb;

    localparam N_DEC       = 3;
    localparam REGION_BITS = 6;
    localparam REGION      = 1 << REGION_BITS;
    localparam REGIONS     = 4 * N_DEC;
    localparam PERIOD      = 8.417;
    localparam MAX_WORDS   = 8192;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         cs_valid = 1'b0;
    wire        cs_ready;
    reg  [63:0] cs_data = 64'd0;
    wire        write_valid;
    wire [1:0]  write_plane;
    wire [2:0]  write_decoder;
    wire [1:0]  write_frame;
    wire [63:0] write_data;
    reg  [1:0]  read_done = 2'd0;
    reg  [1:0]  read_done_plane_high = 2'd0;
    reg  [5:0]  read_done_decoder = 6'd0;
    wire        push_toggle;
    wire [8:0]  push_width;
    wire [7:0]  push_height;
    wire        push_parity;
    reg         push_done_toggle = 1'b0;

    stream_parser #(
        .N_DEC       (N_DEC),
        .REGION_BITS (REGION_BITS)
    ) dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .cs_valid             (cs_valid),
        .cs_ready             (cs_ready),
        .cs_data              (cs_data),
        .stream_enable        (1'b1),
        .watchdog_serial      (1'b0),
        .watchdog_last        (1'b0),
        .output_moved         (1'b0),
        .output_held          (1'b0),
        .write_valid          (write_valid),
        .write_plane          (write_plane),
        .write_decoder        (write_decoder),
        .write_frame          (write_frame),
        .write_data           (write_data),
        .read_done            (read_done),
        .read_done_plane_high (read_done_plane_high),
        .read_done_decoder    (read_done_decoder),
        .push_toggle          (push_toggle),
        .push_width           (push_width),
        .push_height          (push_height),
        .push_parity          (push_parity),
        .push_done_toggle     (push_done_toggle),
        .error_header         (),
        .error_index          (),
        .error_parity         (),
        .error_length         (),
        .error_stopped        (),
        .flush_start          ()
    );

    always #(PERIOD / 2.0) clk = ~clk;

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    integer failures = 0;

    task fail;
        input [8*96-1:0] message;
        begin
            if (failures < 8)
                $display("%t ERROR %0s", $realtime, message);
            failures = failures + 1;
        end
    endtask

    initial begin
        #(PERIOD * 100000);
        fail("time-out");
        $display("TEST FAIL (%0d errors)", failures);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Stream: one frame header, then packets to random regions
    // ------------------------------------------------------------------------

    reg [63:0] stream [0:MAX_WORDS-1];
    reg [63:0] payload [0:MAX_WORDS-1];
    reg [4:0]  payload_region [0:MAX_WORDS-1];
    integer    stream_words = 0;
    integer    payload_words = 0;
    integer    seed = 9;

    task build_stream;
        input integer packets;
        integer packet;
        integer word;
        integer plane;
        integer decoder;
        integer length;
        begin
            stream_words  = 0;
            payload_words = 0;
            stream[stream_words] = {4'hA, 3'd0, 1'b0, 24'd0, 16'd256, 16'd64};
            stream_words = stream_words + 1;
            for (packet = 0; packet < packets; packet = packet + 1) begin
                plane   = ($random(seed) % 4 + 4) % 4;
                decoder = ($random(seed) % N_DEC + N_DEC) % N_DEC;
                length  = 1 + ($random(seed) % 8 + 8) % 8;
                stream[stream_words] = {4'h5, 3'd0, 1'b0, 1'b0, plane[2:0], 1'b0, decoder[2:0], 44'd0,
                                        length[3:0]};
                stream_words = stream_words + 1;
                for (word = 0; word < length; word = word + 1) begin
                    stream[stream_words] = {$random(seed), $random(seed)};
                    payload[payload_words] = stream[stream_words];
                    payload_region[payload_words] = plane * N_DEC + decoder;
                    stream_words = stream_words + 1;
                    payload_words = payload_words + 1;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Stream source
    // ------------------------------------------------------------------------

    integer sent = 0;
    integer valid_percent = 100;
    integer stalled_offers = 0;

    always @(posedge clk) begin
        if (rst_n && cs_valid && cs_ready)
            sent = sent + 1;
        if (rst_n && cs_valid && !cs_ready)
            stalled_offers = stalled_offers + 1;
        if (sent < stream_words && (($random(seed) % 100 + 100) % 100 < valid_percent)) begin
            cs_valid <= 1'b1;
            cs_data  <= stream[sent];
        end else begin
            cs_valid <= 1'b0;
            cs_data  <= {$random(seed), $random(seed)};
        end
    end

    // ------------------------------------------------------------------------
    // Substream buffer and partition models
    // ------------------------------------------------------------------------

    integer occupancy [0:REGIONS-1];
    integer written = 0;
    integer return_percent = 50;
    integer pushes = 0;
    integer push_delay = 0;
    integer region;
    integer lane;
    integer start;
    integer offset;
    integer candidate;

    always @(posedge clk) begin
        if (rst_n && write_valid) begin
            region = write_plane * N_DEC + write_decoder;
            if (written >= payload_words)
                fail("write beyond the stream's payload");
            else if (write_data !== payload[written] || region != payload_region[written])
                fail("payload word differs from the stream");
            written = written + 1;
            occupancy[region] = occupancy[region] + 1;
            if (occupancy[region] > REGION)
                fail("region written beyond its size");
        end

        read_done <= 2'd0;
        for (lane = 0; lane < 2; lane = lane + 1) begin
            start  = ($random(seed) % (2 * N_DEC) + 2 * N_DEC) % (2 * N_DEC);
            region = -1;
            for (offset = 0; offset < 2 * N_DEC; offset = offset + 1) begin
                candidate = (start + offset) % (2 * N_DEC);
                candidate = ((candidate / N_DEC) * 2 + lane) * N_DEC + candidate % N_DEC;
                if (region < 0 && occupancy[candidate] > 0)
                    region = candidate;
            end
            if (rst_n && region >= 0 && (($random(seed) % 100 + 100) % 100 < return_percent)) begin
                occupancy[region] = occupancy[region] - 1;
                read_done[lane] <= 1'b1;
                read_done_plane_high[lane] <= region / N_DEC / 2;
                read_done_decoder[3*lane +: 3] <= region % N_DEC;
            end
        end

        // frame push answered after a while
        if (rst_n && push_toggle != push_done_toggle && push_delay == 0)
            push_delay = 12;
        if (push_delay > 0) begin
            push_delay = push_delay - 1;
            if (push_delay == 0) begin
                push_done_toggle <= push_toggle;
                pushes = pushes + 1;
                if (push_width !== 9'd16 || push_height !== 8'd4)
                    fail("frame push size");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Queue and gate checks
    // ------------------------------------------------------------------------

    // A word's gated clock rises only with clk. A write meets the read index
    // only into an empty queue, so no word is written while it waits to be
    // read, and the queue never holds more than four.
    realtime clock_rise = 0.0;
    integer  full_cycles = 0;
    integer  empty_writes = 0;
    integer  empty_pops = 0;
    reg      wrote_empty = 1'b0;

    always @(posedge clk)
        clock_rise = $realtime;

    genvar check_place;
    generate
        for (check_place = 0; check_place < 4; check_place = check_place + 1) begin : place_check
            always @(posedge dut.g_queue_place[check_place].place_clk) begin
                if ($realtime != clock_rise || clk !== 1'b1)
                    fail("gated clock rises apart from clk");
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst_n) begin
            if (dut.take && dut.queue_write_index == dut.queue_read_index && dut.queue_fill != 0)
                fail("write into the word being read");
            if (dut.queue_fill > 4)
                fail("queue beyond four words");
            if (dut.queue_fill == 4)
                full_cycles = full_cycles + 1;
            if (wrote_empty && dut.pop)
                empty_pops = empty_pops + 1;
            wrote_empty = dut.take && (dut.queue_fill == 0);
            empty_writes = empty_writes + wrote_empty;
        end
    end

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    integer index;
    integer trial;
    integer cycles;

    // Core reset at a phase of the clock, then a fresh stream whose frame
    // header is offered in the first cycle after the release
    task restart;
        input real low_phase;
        input integer packets;
        begin
            @(posedge clk);
            #(PERIOD * low_phase);
            rst_n = 1'b0;
            repeat (4) @(posedge clk);
            if (cs_ready || write_valid)
                fail("port active in reset");
            build_stream(packets);
            for (index = 0; index < REGIONS; index = index + 1)
                occupancy[index] = 0;
            sent = 0;
            written = 0;
            pushes = 0;
            push_delay = 0;
            push_done_toggle = 1'b0;
            #(PERIOD / 8.0);
            rst_n    = 1'b1;
            cs_valid = 1'b1;
            cs_data  = stream[0];
        end
    endtask

    task finish_stream;
        input [8*24-1:0] label;
        begin
            return_percent = 100;
            cycles = 0;
            while ((sent < stream_words || written < payload_words) && cycles < 20000) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            repeat (20) @(posedge clk);
            if (sent != stream_words || written != payload_words || pushes != 1)
                fail("stream not written in full");
            $display("%0s: %0d words, %0d payload words written", label, sent, written);
        end
    endtask

    initial begin
        // Frame header in the first cycle after the release, full rate
        repeat (3) @(posedge clk);
        restart(0.5, 200);
        valid_percent = 100;
        return_percent = 100;
        finish_stream("after reset");

        // Back-pressure: no reads fill a region, so the queue fills and
        // cs_ready falls, then reads resume; gaps in cs_valid throughout
        restart(0.25, 1000);
        for (trial = 0; trial < 6; trial = trial + 1) begin
            valid_percent = 100 - 15 * trial;
            return_percent = 0;
            repeat (800) @(posedge clk);
            return_percent = 60;
            repeat (300) @(posedge clk);
        end
        finish_stream("back-pressure");

        // Random gaps and reads, with resets at several phases of the clock
        for (trial = 0; trial < 8; trial = trial + 1) begin
            restart(0.0625 + 0.125 * trial, 150);
            valid_percent = 30 + 10 * trial;
            return_percent = 20 + 10 * trial;
            repeat (400) @(posedge clk);
        end
        finish_stream("random");

        $display("queue: %0d cycles full, %0d offers held by cs_ready, %0d writes into an empty queue, %0d read in the next cycle",
                 full_cycles, stalled_offers, empty_writes, empty_pops);
        if (full_cycles == 0 || stalled_offers == 0 || empty_pops == 0)
            fail("a queue case was not reached");

        if (failures == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL (%0d errors)", failures);
        $finish;
    end

endmodule
