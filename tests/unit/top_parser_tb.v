// ----------------------------------------------------------------------------
// top_parser_tb.v  Unit testbench of the stream parser
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_parser_tb;

    localparam N_DEC       = `N_DEC;
    localparam REGION_BITS = (256 / N_DEC >= 64) ? 6 : 5;
    localparam REGION      = 1 << REGION_BITS;
    localparam REGIONS     = 4 * N_DEC;
    localparam MAX_WORDS   = 20000;
    localparam PERIOD      = 8.417;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         cs_valid = 1'b0;
    wire        cs_ready;
    reg  [63:0] cs_data = 64'd0;
    reg         stream_enable = 1'b1;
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
    wire        error_header;
    wire        error_index;
    wire        error_parity;
    wire        error_length;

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
        .stream_enable        (stream_enable),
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
        .error_header         (error_header),
        .error_index          (error_index),
        .error_parity         (error_parity),
        .error_length         (error_length),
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

    // watchdog
    initial begin
        #(PERIOD * 200000);
        fail("time-out");
        $display("TEST FAIL (%0d errors)", failures);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Stream and reference model
    // ------------------------------------------------------------------------

    reg [63:0] stream [0:MAX_WORDS-1];
    integer    stream_words = 0;

    // expected payload writes: {region, frame tag, data}
    reg [63:0] expect_data   [0:MAX_WORDS-1];
    reg [4:0]  expect_region [0:MAX_WORDS-1];
    reg [1:0]  expect_frame  [0:MAX_WORDS-1];
    reg        expect_marker [0:MAX_WORDS-1];
    integer    expect_writes = 0;

    // expected pushes: {parity, height, width}
    reg [17:0] expect_push [0:MAX_WORDS-1];
    integer    expect_pushes = 0;

    integer expect_header = 0;
    integer expect_index  = 0;
    integer expect_parity_errors = 0;
    integer expect_length = 0;

    // model state
    integer model_state = 0;   // 0 header, 1 payload, 2 skip
    integer model_open = 0;
    integer model_parity = 0;
    integer model_frame = -1;  // number of the last frame accepted
    integer model_count = 0;
    integer model_keep = 0;
    integer model_region = 0;
    reg     model_fed [0:31];
    integer model_index;

    integer seed = 1;

    function size_valid;
        input [15:0] width;
        input [15:0] height;
        begin
            size_valid = (width % 16 == 0) && (width >= 16) && (width <= 4096) &&
                         (height % 16 == 0) && (height >= 16) && (height <= 2160);
        end
    endfunction

    // A frame header closes the open frame, and each region that got no word
    // of it first gets an all-zero marker word (Largs-IDWT Interface, 4.7).
    task model_close;
        begin
            if (model_open) begin
                for (model_index = 0; model_index < 4 * N_DEC; model_index = model_index + 1) begin
                    if (!model_fed[model_index]) begin
                        expect_data[expect_writes]   = 64'd0;
                        expect_region[expect_writes] = model_index;
                        expect_frame[expect_writes]  = model_frame[1:0];
                        expect_marker[expect_writes] = 1'b1;
                        expect_writes = expect_writes + 1;
                    end
                end
            end
            for (model_index = 0; model_index < 32; model_index = model_index + 1)
                model_fed[model_index] = 1'b0;
        end
    endtask

    task model_word;
        input [63:0] word;
        reg [3:0] tag;
        begin
            tag = word[63:60];
            if (model_state == 1) begin
                if (model_keep) begin
                    expect_data[expect_writes]   = word;
                    expect_region[expect_writes] = model_region;
                    expect_frame[expect_writes]  = model_frame[1:0];
                    expect_marker[expect_writes] = 1'b0;
                    expect_writes = expect_writes + 1;
                    model_fed[model_region] = 1'b1;
                end
                model_count = model_count - 1;
                if (model_count == 0)
                    model_state = 0;
            end else if (tag == 4'hA && size_valid(word[31:16], word[15:0])) begin
                model_close;
                expect_push[expect_pushes] = {word[56], word[11:4], word[28:20]};
                expect_pushes = expect_pushes + 1;
                model_open   = 1;
                model_parity = word[56];
                model_frame  = model_frame + 1;
                model_state  = 0;
            end else if (tag == 4'hA) begin
                model_close;
                expect_header = expect_header + 1;
                model_open    = 0;
                model_state   = 2;
            end else if (model_state == 0) begin
                if (tag == 4'h5 && word[3:0] >= 1 && word[3:0] <= 8) begin
                    model_count = word[3:0];
                    model_state = 1;
                    model_keep  = 0;
                    if (word[54:52] > 3 || word[50:48] >= N_DEC)
                        expect_index = expect_index + 1;
                    else if (!model_open || word[56] != model_parity)
                        expect_parity_errors = expect_parity_errors + 1;
                    else begin
                        model_keep   = 1;
                        model_region = word[53:52] * N_DEC + word[50:48];
                    end
                end else begin
                    expect_length = expect_length + 1;
                end
            end
        end
    endtask

    task add_word;
        input [63:0] word;
        begin
            stream[stream_words] = word;
            stream_words = stream_words + 1;
            model_word(word);
        end
    endtask

    task add_frame;
        input [15:0] width;
        input [15:0] height;
        input        parity;
        begin
            add_word({4'hA, 3'd0, parity, 24'd0, width, height});
        end
    endtask

    task add_packet;
        input [2:0] plane;
        input [2:0] decoder;
        input       parity;
        input [3:0] length;
        integer index;
        begin
            add_word({4'h5, 3'd0, parity, 1'b0, plane, 1'b0, decoder, 44'd0, length});
            for (index = 0; index < length && index < 8; index = index + 1)
                add_word({$random(seed), $random(seed)});
        end
    endtask

    // ------------------------------------------------------------------------
    // Stream source
    // ------------------------------------------------------------------------

    integer sent = 0;
    integer stream_limit = 0;
    integer valid_percent = 100;

    always @(posedge clk) begin
        if (cs_valid && cs_ready)
            sent = sent + 1;
        if (sent < stream_limit && rst_n && (($random(seed) % 100 + 100) % 100 < valid_percent)) begin
            cs_valid <= 1'b1;
            cs_data  <= stream[sent];
        end else begin
            cs_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Substream buffer model
    // ------------------------------------------------------------------------

    // Words written and not yet returned, per region; the parser must never
    // hold more than a region's size in one.
    integer occupancy [0:REGIONS-1];
    integer writes_seen = 0;
    integer markers_seen = 0;
    integer markers_before = 0;
    integer push_waits = 0;
    integer push_waits_before = 0;

    // cycles in which the parser holds a frame header for its push
    always @(posedge clk)
        if (rst_n && push_toggle != push_done_toggle)
            push_waits = push_waits + 1;
    integer return_percent = 50;
    integer region;
    integer lane;
    integer candidate;
    integer start;
    integer offset;
    integer inject_false_return = 0;

    always @(posedge clk) begin
        if (write_valid) begin
            region = write_plane * N_DEC + write_decoder;
            if (writes_seen >= expect_writes)
                fail("write beyond the expected list");
            else if (write_data !== expect_data[writes_seen] ||
                     region != expect_region[writes_seen] ||
                     write_frame !== expect_frame[writes_seen])
                fail("payload write differs from the model");
            else if (expect_marker[writes_seen])
                markers_seen = markers_seen + 1;
            writes_seen = writes_seen + 1;
            occupancy[region] = occupancy[region] + 1;
            if (occupancy[region] > REGION)
                fail("region written beyond its size");
        end

        // one returned word per SRAM lane a cycle, from a region holding one
        read_done <= 2'd0;
        for (lane = 0; lane < 2; lane = lane + 1) begin
            start = ($random(seed) % (2 * N_DEC) + 2 * N_DEC) % (2 * N_DEC);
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
    end

    // The injected fault reports reads that never happened while the region
    // of plane 2, decoder 1 is full.
    always @(posedge clk) begin
        if (inject_false_return && return_percent == 0 && occupancy[2 * N_DEC + 1] >= REGION / 2 &&
            ($random(seed) % 50 == 0)) begin
            read_done[0] <= 1'b1;
            read_done_plane_high[0] <= 1'b1;
            read_done_decoder[2:0] <= 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Frame push model
    // ------------------------------------------------------------------------

    integer pushes_seen = 0;
    integer push_delay = 0;
    integer push_hold = 0;
    reg     push_seen_toggle = 1'b0;

    always @(posedge clk) begin
        if (rst_n && push_toggle != push_seen_toggle) begin
            push_seen_toggle = push_toggle;
            if (pushes_seen >= expect_pushes)
                fail("push beyond the expected list");
            else if ({push_parity, push_height, push_width} !== expect_push[pushes_seen])
                fail("frame push differs from the model");
            pushes_seen = pushes_seen + 1;
            push_delay  = 4 + push_hold + (($random(seed) % 8 + 8) % 8);
        end
        if (push_delay > 0) begin
            push_delay = push_delay - 1;
            if (push_delay == 0)
                push_done_toggle <= push_seen_toggle;
        end
    end

    // no queued word is consumed while a frame push waits for its answer
    integer taken_while_pushing = 0;

    always @(posedge clk) begin
        if (rst_n && dut.state == 2'd1 && dut.pop)
            taken_while_pushing = taken_while_pushing + 1;
    end

    // ------------------------------------------------------------------------
    // Error counts
    // ------------------------------------------------------------------------

    integer seen_header = 0;
    integer seen_index = 0;
    integer seen_parity = 0;
    integer seen_length = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            seen_header = seen_header + error_header;
        seen_index  = seen_index + error_index;
        seen_parity = seen_parity + error_parity;
            seen_length = seen_length + error_length;
        end
    end

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    integer index;
    integer frame;
    integer packet;
    integer kind;
    integer gap_taken;

    // expected totals at the end of each phase
    integer phase_words [0:3];
    integer phase_writes [0:3];
    integer phase_pushes [0:3];
    integer phase_errors [0:3];

    task end_phase;
        input integer phase;
        begin
            phase_words[phase]  = stream_words;
            phase_writes[phase] = expect_writes;
            phase_pushes[phase] = expect_pushes;
            phase_errors[phase] = expect_header + expect_index + expect_parity_errors + expect_length;
        end
    endtask

    task run_phase;
        input integer phase;
        input [8*24-1:0] label;
        integer cycles;
        begin
            stream_limit = phase_words[phase];
            cycles = 0;
            while ((sent < stream_limit || writes_seen < phase_writes[phase]) && cycles < 30000) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            repeat (60) @(posedge clk);
            if (sent != stream_limit)
                fail("stream not taken");
            if (writes_seen != phase_writes[phase])
                fail("payload write count");
            if (pushes_seen != phase_pushes[phase])
                fail("frame push count");
            if (seen_header + seen_index + seen_parity + seen_length != phase_errors[phase])
                fail("error count");
            $display("%0s: words %0d writes %0d pushes %0d errors %0d %0d %0d %0d", label,
                     sent, writes_seen, pushes_seen, seen_header, seen_index, seen_parity, seen_length);
        end
    endtask

    initial begin
        if ($test$plusargs("false_return"))
            inject_false_return = 1;
        for (index = 0; index < REGIONS; index = index + 1)
            occupancy[index] = 0;

        // before the first frame header: packet and a word that is no header
        add_packet(0, 0, 0, 2);
        add_word(64'h1234_5678_9ABC_DEF0);

        // sizes at and beyond the limits
        add_frame(16'd4112, 16'd64, 0);
        add_packet(0, 0, 0, 3);
        add_frame(16'd64, 16'd2176, 0);
        add_frame(16'd0, 16'd64, 0);
        add_frame(16'd72, 16'd64, 0);
        add_frame(16'd64, 16'd0, 0);
        add_frame(16'd64, 16'd40, 0);
        add_frame(16'd4096, 16'd2160, 0);
        add_frame(16'd16, 16'd16, 1);

        // packet errors
        add_packet(4, 0, 1, 3);
        add_packet(7, 1, 1, 2);
        add_packet(1, N_DEC, 1, 4);
        add_packet(2, 7, 1, 1);
        add_packet(1, 1, 0, 5);
        add_word({4'h5, 3'd0, 1'b1, 1'b0, 3'd1, 1'b0, 3'd1, 44'd0, 4'd0});
        add_word({4'h5, 3'd0, 1'b1, 1'b0, 3'd1, 1'b0, 3'd1, 44'd0, 4'd9});
        add_word({4'h5, 3'd0, 1'b1, 1'b0, 3'd1, 1'b0, 3'd1, 44'd0, 4'd15});
        add_word(64'h3000_0000_0000_0000);
        add_packet(3, N_DEC - 1, 1, 8);
        add_packet(0, 0, 1, 1);

        // random frames with errors mixed in
        for (frame = 0; frame < 30; frame = frame + 1) begin
            add_frame(16 * (1 + (($random(seed) % 256 + 256) % 256)),
                      16 * (1 + (($random(seed) % 135 + 135) % 135)), frame % 2);
            for (packet = 0; packet < 30; packet = packet + 1) begin
                kind = ($random(seed) % 100 + 100) % 100;
                if (kind < 85)
                    add_packet(($random(seed) % 4 + 4) % 4, ($random(seed) % N_DEC + N_DEC) % N_DEC,
                               frame % 2, 1 + (($random(seed) % 8 + 8) % 8));
                else if (kind < 88)
                    add_packet(($random(seed) % 8 + 8) % 8, ($random(seed) % 8 + 8) % 8,
                               frame % 2, 1 + (($random(seed) % 8 + 8) % 8));
                else if (kind < 91)
                    add_packet(0, 1, !(frame % 2), 2);
                else if (kind < 94)
                    add_word({$random(seed), $random(seed)} & 64'h0FFF_FFFF_FFFF_FFFF);
                else if (kind < 96)
                    add_frame(16'd8, 16'd8, frame % 2);
                else
                    add_packet(1, 0, frame % 2, 8);
            end
        end
        end_phase(0);

        // one region filled without reads
        add_frame(16'd64, 16'd32, 0);
        for (packet = 0; packet < 3 * REGION / 8; packet = packet + 1)
            add_packet(2, 1, 0, 8);
        end_phase(1);

        // long run into one region at full rate
        add_frame(16'd64, 16'd32, 1);
        for (packet = 0; packet < 60; packet = packet + 1)
            add_packet(1, 0, 1, 8);
        end_phase(2);

        // disabled: nothing taken
        stream_limit = phase_words[0];
        stream_enable = 1'b0;
        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (100) @(posedge clk);
        if (sent != 0 || cs_ready)
            fail("stream taken while disabled");
        stream_enable = 1'b1;

        // errors and random frames, slow pushes, bursty source
        valid_percent = 70;
        push_hold = 30;
        run_phase(0, "errors and frames");
        if (taken_while_pushing != 0)
            fail("words consumed while a frame push was waiting");

        // region full: reads stop, so the stream must stop
        return_percent = 0;
        push_hold = 0;
        stream_limit = phase_words[1];
        repeat (600) @(posedge clk);
        if (occupancy[2 * N_DEC + 1] != REGION)
            fail("region not filled to its size");
        gap_taken = sent;
        repeat (50) @(posedge clk);
        if (sent != gap_taken)
            fail("words taken while the region was full");
        return_percent = 100;
        run_phase(1, "region full");

        // full rate
        valid_percent = 100;
        stream_limit = phase_words[2];
        // A frame header holds the stream while its push waits, and one that
        // closes a frame with empty regions for one cycle a marker
        // (Largs-IDWT Interface, 4.6 and 4.7). Every other cycle takes a word,
        // less the queue's few cycles after each hold.
        repeat (30) @(posedge clk);
        gap_taken = sent;
        markers_before = markers_seen;
        push_waits_before = push_waits;
        repeat (200) @(posedge clk);
        $display("full rate: %0d words, %0d markers and %0d push cycles in 200 cycles", sent - gap_taken,
                 markers_seen - markers_before, push_waits - push_waits_before);
        if (sent - gap_taken + markers_seen - markers_before + push_waits - push_waits_before < 190)
            fail("stream slower than one word a cycle");
        run_phase(2, "full rate");

        // reset in the middle of a packet
        stream_words = phase_words[2];
        add_frame(16'd32, 16'd32, 0);
        add_packet(0, 0, 0, 8);
        add_packet(1, 1, 0, 8);
        stream_limit = stream_words;
        wait (sent == phase_words[2] + 12);
        #1;
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        if (cs_ready || write_valid || error_header || error_index || error_parity || error_length)
            fail("port active in reset");
        #1;

        // a fresh stream from the first cycle after reset
        for (index = 0; index < REGIONS; index = index + 1)
            occupancy[index] = 0;
        push_done_toggle = 1'b0;
        push_seen_toggle = 1'b0;
        push_delay = 0;
        stream_words = 0;
        expect_writes = 0;
        expect_pushes = 0;
        writes_seen = 0;
        pushes_seen = 0;
        model_state = 0;
        model_open = 0;
        model_frame = -1;
        seen_header = 0;
        seen_index = 0;
        seen_parity = 0;
        seen_length = 0;
        expect_header = 0;
        expect_index = 0;
        expect_parity_errors = 0;
        expect_length = 0;
        sent = 0;
        add_frame(16'd32, 16'd32, 1);
        add_packet(3, 2, 1, 5);
        add_packet(3, 5, 1, 2);
        end_phase(3);
        rst_n = 1'b1;
        run_phase(3, "after reset");

        if (failures == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL (%0d errors)", failures);
        $finish;
    end

endmodule
