// ----------------------------------------------------------------------------
// top_buffer_tb.v  Unit testbench of the substream buffer and links
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_buffer_tb;

    localparam N_DEC       = `N_DEC;
    localparam REGION_BITS = (256 / N_DEC >= 64) ? 6 : 5;
    localparam REGION      = 1 << REGION_BITS;
    localparam REGIONS     = 4 * N_DEC;
    localparam PERIOD      = 8.417;
    localparam HISTORY     = 1 << 16;

    // ------------------------------------------------------------------------
    // Devices under test
    // ------------------------------------------------------------------------

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          scan_en = 1'b0;
    reg          write_valid = 1'b0;
    reg  [1:0]   write_plane = 2'd0;
    reg  [2:0]   write_decoder = 3'd0;
    reg  [1:0]   write_frame = 2'd0;
    reg  [63:0]  write_data = 64'd0;
    wire [1:0]   lane_valid;
    wire [1:0]   lane_plane_high;
    wire [5:0]   lane_decoder;
    wire [3:0]   lane_frame;
    wire [127:0] lane_data;
    wire [1:0]   read_done;
    wire [1:0]   read_done_plane_high;
    wire [5:0]   read_done_decoder;
    wire [4*N_DEC-1:0] region_ready;
    wire [3:0]   read_request;
    wire [11:0]  read_request_decoder;
    wire [3:0]   read_grant;
    wire [3:0]   response_next;
    wire [3:0]   response_valid;
    wire [127:0] response_data;
    wire [5:0]   response_decoder;
    wire [3:0]   response_frame;

    wire [3:0]   lnk_valid;
    reg  [3:0]   lnk_ready = 4'd0;
    wire [11:0]  lnk_dec;
    wire [7:0]   lnk_frame;
    wire [255:0] lnk_data;
    reg  [4*N_DEC-1:0] lnk_credit = {4*N_DEC{1'b0}};

    // One write lane per SRAM, split by plane. The lane without a word
    // carries the inverted fields, so a word taken from the wrong lane shows.
    wire         odd_plane = write_plane[0];

    assign lane_valid      = {write_valid & odd_plane, write_valid & ~odd_plane};
    assign lane_plane_high = odd_plane ? {write_plane[1], ~write_plane[1]} : {~write_plane[1], write_plane[1]};
    assign lane_decoder    = odd_plane ? {write_decoder, ~write_decoder} : {~write_decoder, write_decoder};
    assign lane_frame      = odd_plane ? {write_frame, ~write_frame} : {~write_frame, write_frame};
    assign lane_data       = odd_plane ? {write_data, ~write_data} : {~write_data, write_data};

    substream_buffer #(
        .N_DEC       (N_DEC),
        .REGION_BITS (REGION_BITS)
    ) dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .write_valid          (lane_valid),
        .write_plane_high     (lane_plane_high),
        .write_decoder        (lane_decoder),
        .write_frame          (lane_frame),
        .write_data           (lane_data),
        .read_done            (read_done),
        .read_done_plane_high (read_done_plane_high),
        .read_done_decoder    (read_done_decoder),
        .region_ready         (region_ready),
        .region_drop          (),
        .flush_start          (1'b0),
        .read_request         (read_request),
        .read_request_decoder (read_request_decoder),
        .read_grant           (read_grant),
        .response_next        (response_next),
        .response_valid       (response_valid),
        .response_data        (response_data),
        .response_decoder     (response_decoder),
        .response_frame       (response_frame)
    );

    genvar plane;
    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : link
            link_sender #(
                .N_DEC (N_DEC)
            ) u_link_sender (
                .clk                  (clk),
                .rst_n                (rst_n),
                .scan_en              (scan_en),
                .region_ready         (region_ready[plane*N_DEC +: N_DEC]),
                .region_drop          ({N_DEC{1'b0}}),
                .read_request         (read_request[plane]),
                .read_request_decoder (read_request_decoder[3*plane +: 3]),
                .read_grant           (read_grant[plane]),
                .response_next        (response_next[plane]),
                .response_valid       (response_valid[plane]),
                .response_data        (response_data[64*(plane%2) +: 64]),
                .response_decoder     (response_decoder[3*(plane%2) +: 3]),
                .response_frame       (response_frame[2*(plane%2) +: 2]),
                .lnk_valid            (lnk_valid[plane]),
                .lnk_ready            (lnk_ready[plane]),
                .lnk_dec              (lnk_dec[3*plane +: 3]),
                .lnk_frame            (lnk_frame[2*plane +: 2]),
                .lnk_data             (lnk_data[64*plane +: 64]),
                .lnk_credit           (lnk_credit[plane*N_DEC +: N_DEC])
            );
        end
    endgenerate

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
        #(PERIOD * 400000);
        fail("time-out");
        $display("TEST FAIL (%0d errors)", failures);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Writer: the parser's side
    // ------------------------------------------------------------------------

    // Every word records its region, frame and index; the frame of each
    // word is kept here and its tag checked where the word leaves on the link.
    integer word_frame  [0:REGIONS-1][0:HISTORY-1];
    integer written     [0:REGIONS-1];
    integer occupancy   [0:REGIONS-1];
    integer delivered   [0:REGIONS-1];

    integer seed = 5;
    integer frame = 0;
    integer write_percent = 60;
    integer write_focus = -1;
    integer writing = 0;
    integer region;
    integer target;
    integer lane;
    integer oldest;
    integer index;

    function [63:0] word_value;
        input integer word_plane;
        input integer word_decoder;
        input integer word_frame_number;
        input integer word_index;
        begin
            word_value = {8'hC0 | word_plane[7:0], word_decoder[7:0], word_frame_number[15:0], word_index[31:0]};
        end
    endfunction

    // oldest frame with an unsent word in any region
    function integer oldest_frame;
        input integer dummy;
        integer which;
        begin
            oldest_frame = frame;
            for (which = 0; which < REGIONS; which = which + 1) begin
                if (delivered[which] < written[which] && word_frame[which][delivered[which]] < oldest_frame)
                    oldest_frame = word_frame[which][delivered[which]];
            end
        end
    endfunction

    always @(posedge clk) begin
        // words read out, as the parser counts them
        for (lane = 0; lane < 2; lane = lane + 1) begin
            if (read_done[lane]) begin
                region = (read_done_plane_high[lane] * 2 + lane) * N_DEC + read_done_decoder[3*lane +: 3];
                occupancy[region] = occupancy[region] - 1;
                if (occupancy[region] < 0)
                    fail("read of an empty region");
            end
        end

        write_valid <= 1'b0;
        if (writing && (($random(seed) % 100 + 100) % 100 < write_percent)) begin
            if (write_focus >= 0)
                target = write_focus;
            else
                target = ($random(seed) % REGIONS + REGIONS) % REGIONS;
            if (occupancy[target] < REGION) begin
                word_frame[target][written[target]]  = frame;
                write_valid   <= 1'b1;
                write_plane   <= target / N_DEC;
                write_decoder <= target % N_DEC;
                write_frame   <= frame % 4;
                write_data    <= word_value(target / N_DEC, target % N_DEC, frame, written[target]);
                written[target]   = written[target] + 1;
                occupancy[target] = occupancy[target] + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Partition link models
    // ------------------------------------------------------------------------

    reg [1:0]  fifo_tag  [0:REGIONS-1][0:3];
    reg [63:0] fifo_word [0:REGIONS-1][0:3];
    integer fifo_fill [0:REGIONS-1];
    integer consume_percent [0:REGIONS-1];
    integer inject_extra_credit = 0;
    integer extra_credit_given = 0;
    integer link_words = 0;

    reg  [3:0]  rx_valid = 4'd0;
    reg  [11:0] rx_dec;
    reg  [7:0]  rx_frame;
    reg  [255:0] rx_data;

    integer decoder;
    integer place;
    integer link_plane;
    integer expected_index;

    always @(posedge clk) begin
        // partition pin registers
        rx_valid <= lnk_valid;
        rx_dec   <= lnk_dec;
        rx_frame <= lnk_frame;
        rx_data  <= lnk_data;

        lnk_credit <= {4*N_DEC{1'b0}};
        for (link_plane = 0; link_plane < 4; link_plane = link_plane + 1) begin
            if (rx_valid[link_plane]) begin
                decoder = rx_dec[3*link_plane +: 3];
                region  = link_plane * N_DEC + decoder;
                if (decoder >= N_DEC) begin
                    fail("word for a decoder out of range");
                end else if (fifo_fill[region] == 4) begin
                    fail("decoder FIFO overflow");
                end else begin
                    fifo_word[region][fifo_fill[region]]   = rx_data[64*link_plane +: 64];
                    fifo_tag[region][fifo_fill[region]]    = rx_frame[2*link_plane +: 2];
                    fifo_fill[region] = fifo_fill[region] + 1;
                end
            end

            for (decoder = 0; decoder < N_DEC; decoder = decoder + 1) begin
                region = link_plane * N_DEC + decoder;
                if (fifo_fill[region] > 0 &&
                    (($random(seed) % 100 + 100) % 100 < consume_percent[region])) begin
                    expected_index = delivered[region];
                    if (fifo_word[region][0] !== word_value(link_plane, decoder,
                                                            word_frame[region][expected_index],
                                                            expected_index))
                        fail("link word out of order or for the wrong region");
                    else if (fifo_tag[region][0] !== word_frame[region][expected_index] % 4)
                        fail("link word with the wrong frame tag");
                    delivered[region] = delivered[region] + 1;
                    link_words = link_words + 1;
                    for (place = 0; place < 3; place = place + 1) begin
                        fifo_word[region][place]   = fifo_word[region][place + 1];
                        fifo_tag[region][place]    = fifo_tag[region][place + 1];
                    end
                    fifo_fill[region] = fifo_fill[region] - 1;
                    lnk_credit[region] <= 1'b1;
                end
            end
        end

        // the injected fault returns one credit too many
        if (inject_extra_credit && !extra_credit_given && link_words > 500) begin
            lnk_credit[N_DEC + 1] <= 1'b1;
            extra_credit_given = 1;
        end
    end

    // ------------------------------------------------------------------------
    // Clock gate activity
    // ------------------------------------------------------------------------

    integer gated_edges = 0;

    always @(posedge link[0].u_link_sender.link_clk) gated_edges = gated_edges + 1;
    always @(posedge link[1].u_link_sender.link_clk) gated_edges = gated_edges + 1;
    always @(posedge link[2].u_link_sender.link_clk) gated_edges = gated_edges + 1;
    always @(posedge link[3].u_link_sender.link_clk) gated_edges = gated_edges + 1;

    // ------------------------------------------------------------------------
    // Link activity
    // ------------------------------------------------------------------------

    integer sent_on_link = 0;

    always @(posedge clk) begin
        sent_on_link = sent_on_link + lnk_valid[0] + lnk_valid[1] + lnk_valid[2] + lnk_valid[3];
    end

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    task drain;
        input integer limit;
        integer cycles;
        integer pending;
        begin
            cycles  = 0;
            pending = 1;
            while (pending && cycles < limit) begin
                @(posedge clk);
                cycles  = cycles + 1;
                pending = 0;
                for (index = 0; index < REGIONS; index = index + 1)
                    if (delivered[index] != written[index])
                        pending = 1;
            end
            if (pending) begin
                fail("words not delivered");
                for (index = 0; index < REGIONS; index = index + 1)
                    if (delivered[index] != written[index])
                        $display("region %0d: %0d written, %0d delivered, %0d in the decoder FIFO",
                                 index, written[index], delivered[index], fifo_fill[index]);
            end
        end
    endtask

    task new_frame;
        begin
            // at most four frames present in the buffer, as the parser's limit keeps it
            while (oldest_frame(0) < frame - 2)
                @(posedge clk);
            frame = frame + 1;
        end
    endtask

    integer round;
    integer edges_before;
    integer words_before;

    initial begin
        if ($test$plusargs("extra_credit"))
            inject_extra_credit = 1;
        for (index = 0; index < REGIONS; index = index + 1) begin
            written[index] = 0;
            occupancy[index] = 0;
            delivered[index] = 0;
            fifo_fill[index] = 0;
            consume_percent[index] = 40;
        end

        repeat (5) @(posedge clk);
        rst_n = 1'b1;

        // partitions still in reset: nothing may be sent
        writing = 1;
        repeat (300) @(posedge clk);
        writing = 0;
        if (sent_on_link != 0)
            fail("word sent while lnk_ready was low");
        lnk_ready = 4'b1111;
        drain(5000);

        // idle: every link clock stopped
        repeat (10) @(posedge clk);
        edges_before = gated_edges;
        repeat (200) @(posedge clk);
        if (gated_edges != edges_before)
            fail("link clock running while idle");

        // Frames in turn, some with no words at all and some with words in one
        // region only, so that regions skip one to three tags. Every region wraps.
        writing = 1;
        for (round = 0; round < 40; round = round + 1) begin
            repeat (100 + ($random(seed) % 100 + 100) % 100) @(posedge clk);
            write_focus = -1;
            if (round % 7 == 3) begin
                writing = 0;
                new_frame;
                new_frame;
                writing = 1;
            end else begin
                new_frame;
            end
            if (round % 5 == 2)
                write_focus = ($random(seed) % REGIONS + REGIONS) % REGIONS;
            for (index = 0; index < REGIONS; index = index + 1)
                consume_percent[index] = 1 + ($random(seed) % 100 + 100) % 100;
        end
        write_focus = -1;
        writing = 0;
        drain(20000);
        $display("mixed frames: %0d words delivered", link_words);

        // decoders stopped: every region fills to its size
        for (index = 0; index < REGIONS; index = index + 1)
            consume_percent[index] = 0;
        write_percent = 100;
        writing = 1;
        repeat (3000) @(posedge clk);
        for (index = 0; index < REGIONS; index = index + 1)
            if (occupancy[index] != REGION)
                fail("region not full while decoders are stopped");
        writing = 0;
        for (index = 0; index < REGIONS; index = index + 1)
            consume_percent[index] = 100;
        drain(20000);

        // one link at full speed: a word every cycle per decoder pair
        write_focus = N_DEC + 1;
        writing = 1;
        repeat (200) @(posedge clk);
        words_before = link_words;
        repeat (1000) @(posedge clk);
        $display("one region: %0d words in 1000 cycles", link_words - words_before);
        if (link_words - words_before < 240)
            fail("one decoder's link slower than a word in four cycles");
        writing = 0;
        write_focus = -1;
        drain(5000);

        // every region at once
        writing = 1;
        write_percent = 100;
        repeat (200) @(posedge clk);
        words_before = link_words;
        repeat (1000) @(posedge clk);
        $display("all regions: %0d words in 1000 cycles", link_words - words_before);
        if (link_words - words_before < 900)
            fail("buffer slower than one word a cycle overall");
        writing = 0;
        drain(5000);

        // reset in mid-traffic, then traffic from the first cycle after it
        writing = 1;
        write_percent = 60;
        repeat (500) @(posedge clk);
        #1;
        rst_n = 1'b0;
        writing = 0;
        repeat (4) @(posedge clk);
        if (lnk_valid != 4'd0 || read_done != 2'd0 || read_request != 4'd0)
            fail("activity in reset");
        for (index = 0; index < REGIONS; index = index + 1) begin
            written[index] = 0;
            occupancy[index] = 0;
            delivered[index] = 0;
            fifo_fill[index] = 0;
        end
        frame = 0;
        #1;
        rst_n = 1'b1;
        writing = 1;
        repeat (2000) @(posedge clk);
        writing = 0;
        drain(5000);

        $display("total: %0d words delivered", link_words);
        if (failures == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL (%0d errors)", failures);
        $finish;
    end

endmodule
