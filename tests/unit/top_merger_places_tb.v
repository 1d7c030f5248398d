// ----------------------------------------------------------------------------
// top_merger_places_tb.v  Merger sample places at reset, stop and empty
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_merger_places_tb;

    localparam PERIOD     = 8.417;
    localparam DEPTH      = 48;
    localparam STOP_AFTER = 16;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [3:0]  pix_valid = 4'd0;
    wire [3:0]  pix_ready;
    reg  [47:0] pix_data = 48'd0;
    reg         size_valid = 1'b0;
    wire        quad_valid;
    reg         quad_ready = 1'b0;
    wire [63:0] quad_data;
    wire        quad_sof;
    wire        quad_eol;
    wire        frame_start;
    wire        frame_done;

    quad_merger dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .pix_valid   (pix_valid),
        .pix_ready   (pix_ready),
        .pix_data    (pix_data),
        .size_valid  (size_valid),
        .size_width  (9'd256),
        .size_height (8'd135),
        .quad_valid  (quad_valid),
        .quad_ready  (quad_ready),
        .quad_data   (quad_data),
        .quad_sof    (quad_sof),
        .quad_eol    (quad_eol),
        .frame_start (frame_start),
        .frame_done  (frame_done)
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
        #(PERIOD * 40000);
        fail("time-out");
        $display("TEST FAIL (%0d errors)", failures);
        $finish;
    end

    function [11:0] sample_value;
        input integer plane;
        input integer index;
        reg [31:0] mixed;
        begin
            mixed = plane * 32'h9E37 + index * 32'h0B1D + 32'h5A5;
            sample_value = mixed[11:0] ^ mixed[23:12];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Partition sample models
    // ------------------------------------------------------------------------

    // Each plane sends whenever it may, 16 more samples once pix_ready is
    // low at its pin, with optional random gaps. pix_data carries random
    // values in the cycles without a sample.
    integer sent  [0:3];
    integer extra [0:3];
    integer gap_percent = 0;
    integer first_cycle_send = 0;
    integer plane;
    integer seed = 5;

    always @(posedge clk) begin
        for (plane = 0; plane < 4; plane = plane + 1) begin
            pix_valid[plane] <= 1'b0;
            pix_data[12*plane +: 12] <= $random(seed);
            if (rst_n) begin
                if (pix_ready[plane])
                    extra[plane] = STOP_AFTER - 1;
                if ((pix_ready[plane] || extra[plane] > 0 || first_cycle_send) &&
                    (($random(seed) % 100 + 100) % 100 >= gap_percent)) begin
                    if (!pix_ready[plane] && !first_cycle_send)
                        extra[plane] = extra[plane] - 1;
                    pix_valid[plane] <= 1'b1;
                    pix_data[12*plane +: 12] <= sample_value(plane, sent[plane]);
                    sent[plane] = sent[plane] + 1;
                end
            end
        end
        first_cycle_send = 0;
    end

    // ------------------------------------------------------------------------
    // Place and gate checks
    // ------------------------------------------------------------------------

    // A gated clock rises only with clk. A write reaches a place whose index
    // equals the read index only into an empty queue, so a written place is
    // never read in the same cycle, and no queue goes beyond full.
    integer    most_fill [0:3];
    integer    empty_writes = 0;
    integer    empty_reads = 0;
    integer    full_stops = 0;
    realtime   clock_rise = 0.0;
    reg  [3:0] wrote_empty = 4'd0;
    integer    queue;

    always @(posedge clk)
        clock_rise = $realtime;

    genvar check_plane;
    genvar check_place;
    generate
        for (check_plane = 0; check_plane < 4; check_plane = check_plane + 1) begin : queue_check
            for (check_place = 0; check_place < DEPTH; check_place = check_place + 1) begin : place_check
                always @(posedge dut.plane_queue[check_plane].g_place[check_place].place_clk) begin
                    if ($realtime != clock_rise || clk !== 1'b1)
                        fail("gated clock rises apart from clk");
                end
            end

            always @(posedge clk) begin
                if (rst_n) begin
                    if (dut.plane_queue[check_plane].arrive_valid &&
                        dut.plane_queue[check_plane].write_index == dut.plane_queue[check_plane].read_index &&
                        dut.plane_queue[check_plane].fill != 0)
                        fail("write into the place being read");
                    if (dut.plane_queue[check_plane].fill > most_fill[check_plane])
                        most_fill[check_plane] = dut.plane_queue[check_plane].fill;
                    if (dut.plane_queue[check_plane].fill == DEPTH)
                        full_stops = full_stops + 1;
                end
            end
        end
    endgenerate

    // a place written into an empty queue and read in the next cycle
    always @(posedge clk) begin
        if (rst_n) begin
            for (queue = 0; queue < 4; queue = queue + 1) begin
                if (wrote_empty[queue] && dut.take)
                    empty_reads = empty_reads + 1;
            end
            wrote_empty = 4'd0;
            if (dut.plane_queue[0].arrive_valid && dut.plane_queue[0].fill == 0) wrote_empty[0] = 1'b1;
            if (dut.plane_queue[1].arrive_valid && dut.plane_queue[1].fill == 0) wrote_empty[1] = 1'b1;
            if (dut.plane_queue[2].arrive_valid && dut.plane_queue[2].fill == 0) wrote_empty[2] = 1'b1;
            if (dut.plane_queue[3].arrive_valid && dut.plane_queue[3].fill == 0) wrote_empty[3] = 1'b1;
            empty_writes = empty_writes + (wrote_empty != 4'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Quad checker
    // ------------------------------------------------------------------------

    integer quads = 0;
    integer bubbles = 0;
    integer count_bubbles = 0;
    integer lane;

    always @(posedge clk) begin
        if (rst_n) begin
            if (quad_valid && quad_ready) begin
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    if (quad_data[16*lane +: 16] !== {4'd0, sample_value(lane, quads)})
                        fail("quad sample differs");
                end
                quads = quads + 1;
            end
            if (count_bubbles && quad_ready && !quad_valid)
                bubbles = bubbles + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    integer index;
    integer trial;
    integer stall;
    integer cycles;

    // Resets the models and checker, then releases rst_n with the first
    // samples in the first cycle after the release.
    task restart;
        input real low_phase;
        begin
            @(posedge clk);
            #(PERIOD * low_phase);
            rst_n = 1'b0;
            repeat (4) @(posedge clk);
            if (pix_ready !== 4'd0 || quad_valid !== 1'b0)
                fail("ports active in reset");
            for (index = 0; index < 4; index = index + 1) begin
                sent[index]      = 0;
                extra[index]     = 0;
                most_fill[index] = 0;
            end
            quads = 0;
            #(PERIOD / 8.0);
            rst_n = 1'b1;
            for (index = 0; index < 4; index = index + 1) begin
                pix_valid[index] = 1'b1;
                pix_data[12*index +: 12] = sample_value(index, 0);
                sent[index] = 1;
            end
            first_cycle_send = 1;
            @(posedge clk);
            size_valid <= 1'b1;
            @(posedge clk);
            size_valid <= 1'b0;
        end
    endtask

    task wait_cycles;
        input integer count;
        begin
            repeat (count) @(posedge clk);
        end
    endtask

    initial begin
        for (index = 0; index < 4; index = index + 1) begin
            sent[index]      = 0;
            extra[index]     = 0;
            most_fill[index] = 0;
        end

        // First samples in the first cycle after reset
        quad_ready = 1'b1;
        wait_cycles(3);
        restart(0.5);
        wait_cycles(200);
        if (quads < 150)
            fail("first samples after reset not merged");
        $display("after reset: %0d quads", quads);

        // Long stalls at full partition rate: each plane stops at exactly
        // full, and the quads after each stall follow with no bubble
        for (stall = 0; stall < 6; stall = stall + 1) begin
            for (index = 0; index < 4; index = index + 1)
                most_fill[index] = 0;
            @(posedge clk);
            quad_ready <= 1'b0;
            wait_cycles(60 + 17 * stall);
            for (index = 0; index < 4; index = index + 1) begin
                if (most_fill[index] != DEPTH)
                    fail("a stop did not fill the queue to exactly full");
            end
            @(posedge clk);
            quad_ready <= 1'b1;
            wait_cycles(3);
            count_bubbles = 1;
            wait_cycles(150);
            count_bubbles = 0;
        end
        $display("stalls: %0d quads, %0d bubbles, most fill %0d %0d %0d %0d", quads, bubbles,
                 most_fill[0], most_fill[1], most_fill[2], most_fill[3]);
        if (bubbles != 0)
            fail("quads stopped after a stall although every plane had samples");

        // Random quad_ready and partition gaps, with resets at several
        // phases of the clock while places are written
        gap_percent = 40;
        for (trial = 0; trial < 8; trial = trial + 1) begin
            for (cycles = 0; cycles < 2000; cycles = cycles + 1) begin
                @(posedge clk);
                quad_ready <= ($random(seed) % 4 != 0);
            end
            restart(0.0625 + 0.125 * trial);
        end
        quad_ready = 1'b1;
        wait_cycles(200);

        $display("empty queue: %0d writes, %0d read in the next cycle; %0d cycles at full", empty_writes,
                 empty_reads, full_stops);
        if (empty_reads == 0)
            fail("no place written into an empty queue was read in the next cycle");

        if (failures == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL (%0d errors)", failures);
        $finish;
    end

endmodule
