// ----------------------------------------------------------------------------
// top_merger_tb.v  Unit testbench of the quad merger
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_merger_tb;

    localparam PERIOD     = 8.417;
    localparam MAX_FRAMES = 64;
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
    reg  [8:0]  size_width = 9'd0;
    reg  [7:0]  size_height = 8'd0;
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
        .size_width  (size_width),
        .size_height (size_height),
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
        #(PERIOD * 600000);
        fail("time-out");
        $display("TEST FAIL (%0d errors)", failures);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    integer frame_width  [0:MAX_FRAMES-1];
    integer frame_height [0:MAX_FRAMES-1];
    integer frames = 0;
    integer pushed = 0;
    integer completed = 0;
    integer started = 0;
    integer seed = 3;

    function [11:0] sample_value;
        input integer plane;
        input integer frame;
        input integer column;
        input integer row;
        reg [31:0] mixed;
        begin
            mixed = plane * 32'h9E37 + frame * 32'h7F4A + row * 32'h0101 + column * 32'h0013;
            sample_value = mixed[11:0] ^ mixed[23:12];
        end
    endfunction

    // sizes go out ahead of the samples, with at most four frames in flight
    always @(posedge clk) begin
        size_valid <= 1'b0;
        if (rst_n && pushed < frames && pushed - completed < 4 && (($random(seed) & 3) == 0)) begin
            size_valid  <= 1'b1;
            size_width  <= frame_width[pushed];
            size_height <= frame_height[pushed];
            pushed = pushed + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Partition sample models
    // ------------------------------------------------------------------------

    // Each model sends its plane in raster order. Once pix_ready is low at
    // its pin it sends at most 16 more samples, counted from that cycle, and
    // in the worst case exactly 16.
    integer model_frame  [0:3];
    integer model_column [0:3];
    integer model_row    [0:3];
    integer model_extra  [0:3];
    integer gap_percent = 0;
    integer stop_after = STOP_AFTER;
    integer plane;

    always @(posedge clk) begin
        for (plane = 0; plane < 4; plane = plane + 1) begin
            pix_valid[plane] <= 1'b0;
            if (!rst_n) begin
                model_extra[plane] = 0;
            end else begin
                if (pix_ready[plane])
                    model_extra[plane] = stop_after - 1;
                if (model_frame[plane] < pushed && (pix_ready[plane] || model_extra[plane] > 0) &&
                    (($random(seed) % 100 + 100) % 100 >= gap_percent)) begin
                    if (!pix_ready[plane])
                        model_extra[plane] = model_extra[plane] - 1;
                    pix_valid[plane] <= 1'b1;
                    pix_data[12*plane +: 12] <= sample_value(plane, model_frame[plane],
                                                             model_column[plane], model_row[plane]);
                    model_column[plane] = model_column[plane] + 1;
                    if (model_column[plane] == 8 * frame_width[model_frame[plane]]) begin
                        model_column[plane] = 0;
                        model_row[plane] = model_row[plane] + 1;
                        if (model_row[plane] == 8 * frame_height[model_frame[plane]]) begin
                            model_row[plane] = 0;
                            model_frame[plane] = model_frame[plane] + 1;
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Queue overflow
    // ------------------------------------------------------------------------

    genvar queue;
    generate
        for (queue = 0; queue < 4; queue = queue + 1) begin : overflow_check
            always @(posedge clk) begin
                if (dut.plane_queue[queue].arrive_valid && !dut.take &&
                    dut.plane_queue[queue].fill == DEPTH)
                    fail("plane queue overflow");
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Quad checker
    // ------------------------------------------------------------------------

    integer check_frame = 0;
    integer check_column = 0;
    integer check_row = 0;
    integer quads = 0;
    integer lane;
    reg        held_valid = 1'b0;
    reg [66:0] held_quad;

    always @(posedge clk) begin
        if (rst_n) begin
            // a quad waiting for quad_ready must not change
            if (held_valid && (!quad_valid || {quad_data, quad_sof, quad_eol, 1'b0} !== held_quad))
                fail("quad changed before it was taken");

            if (quad_valid && quad_ready) begin
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    if (quad_data[16*lane +: 16] !== {4'd0, sample_value(lane, check_frame, check_column, check_row)})
                        fail("quad sample differs");
                end
                if (quad_sof !== (check_column == 0 && check_row == 0))
                    fail("quad_sof wrong");
                if (quad_eol !== (check_column == 8 * frame_width[check_frame] - 1))
                    fail("quad_eol wrong");
                quads = quads + 1;
                check_column = check_column + 1;
                if (check_column == 8 * frame_width[check_frame]) begin
                    check_column = 0;
                    check_row = check_row + 1;
                    if (check_row == 8 * frame_height[check_frame]) begin
                        check_row = 0;
                        check_frame = check_frame + 1;
                    end
                end
            end
            held_valid <= quad_valid && !quad_ready;
            held_quad  <= {quad_data, quad_sof, quad_eol, 1'b0};

            completed = completed + frame_done;
            started   = started + frame_start;
            if (completed > check_frame)
                fail("frame_done ahead of the last quad");
            if (started < check_frame)
                fail("frame_start missing");
        end
    end

    // ------------------------------------------------------------------------
    // quad_ready patterns
    // ------------------------------------------------------------------------

    localparam READY_ALWAYS = 0;
    localparam READY_PHASES = 1;
    localparam READY_RANDOM = 2;
    localparam READY_LONG   = 3;

    integer ready_mode = READY_ALWAYS;
    integer phase_target = 0;
    integer stall_left = 0;

    always @(posedge clk) begin
        case (ready_mode)
            READY_ALWAYS: quad_ready <= 1'b1;
            READY_RANDOM: quad_ready <= $random(seed) & 1;
            READY_PHASES: begin
                // a stall of 20 to 60 cycles whenever the next quad sits at column phase_target
                if (stall_left > 0) begin
                    stall_left = stall_left - 1;
                    quad_ready <= (stall_left == 0);
                end else if (quad_valid && quad_ready && (check_column % 4 == phase_target) &&
                             (($random(seed) & 7) == 0)) begin
                    stall_left = 20 + ($random(seed) % 40 + 40) % 40;
                    quad_ready <= 1'b0;
                    phase_target = (phase_target + 1) % 4;
                end else begin
                    quad_ready <= 1'b1;
                end
            end
            default: begin
                if (stall_left > 0) begin
                    stall_left = stall_left - 1;
                    quad_ready <= 1'b0;
                end else if (($random(seed) % 200) == 0) begin
                    stall_left = 100 + ($random(seed) % 900 + 900) % 900;
                    quad_ready <= 1'b0;
                end else begin
                    quad_ready <= 1'b1;
                end
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    integer cycle = 0;
    integer index;
    integer first_cycle;
    integer first_quads;

    always @(posedge clk) cycle = cycle + 1;

    task add_frame;
        input integer width_units;
        input integer height_units;
        begin
            frame_width[frames]  = width_units;
            frame_height[frames] = height_units;
            frames = frames + 1;
        end
    endtask

    task run_frames;
        input [8*24-1:0] label;
        integer cycles;
        begin
            cycles = 0;
            while (completed < frames && cycles < 200000) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            repeat (20) @(posedge clk);
            if (completed != frames || check_frame != frames)
                fail("frames not completed");
            $display("%0s: %0d frames, %0d quads, %0d cycles", label, completed, quads, cycles);
        end
    endtask

    initial begin
        if ($test$plusargs("overrun"))
            stop_after = STOP_AFTER + 1;
        for (index = 0; index < 4; index = index + 1) begin
            model_frame[index]  = 0;
            model_column[index] = 0;
            model_row[index]    = 0;
            model_extra[index]  = 0;
        end

        // nothing before reset ends
        repeat (5) @(posedge clk);
        if (pix_ready !== 4'd0 || quad_valid !== 1'b0)
            fail("ports active in reset");
        rst_n = 1'b1;

        // full rate, sizes from 8x8 to 2048 samples wide
        ready_mode = READY_ALWAYS;
        add_frame(256, 1);
        add_frame(1, 1);
        add_frame(4, 2);
        add_frame(2, 3);
        add_frame(3, 1);
        add_frame(32, 1);
        first_cycle = cycle;
        first_quads = quads;
        run_frames("full rate");
        $display("full rate: %0d quads in %0d cycles", quads - first_quads, cycle - first_cycle);
        if ((quads - first_quads) * 100 < (cycle - first_cycle) * 90)
            fail("merger below 0.9 quads a cycle");

        // quad_ready low at each of the four word phases
        ready_mode = READY_PHASES;
        for (index = 0; index < 6; index = index + 1)
            add_frame(8, 2);
        run_frames("phases");

        // random quad_ready, partitions with gaps
        ready_mode = READY_RANDOM;
        gap_percent = 30;
        for (index = 0; index < 6; index = index + 1)
            add_frame(1 + ($random(seed) % 6 + 6) % 6, 1 + ($random(seed) % 3 + 3) % 3);
        run_frames("random");

        // long stalls, partitions at full rate
        ready_mode = READY_LONG;
        gap_percent = 0;
        for (index = 0; index < 6; index = index + 1)
            add_frame(16, 2);
        run_frames("long stalls");

        // reset in mid-frame
        ready_mode = READY_RANDOM;
        add_frame(8, 4);
        repeat (300) @(posedge clk);
        #1;
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        if (pix_ready !== 4'd0 || quad_valid !== 1'b0 || frame_done || frame_start)
            fail("ports active in reset");
        for (index = 0; index < 4; index = index + 1) begin
            model_frame[index]  = 0;
            model_column[index] = 0;
            model_row[index]    = 0;
        end
        frames = 0;
        pushed = 0;
        completed = 0;
        started = 0;
        check_frame = 0;
        check_column = 0;
        check_row = 0;
        held_valid = 1'b0;
        #1;
        rst_n = 1'b1;
        add_frame(2, 2);
        add_frame(5, 1);
        run_frames("after reset");

        if (failures == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL (%0d errors)", failures);
        $finish;
    end

endmodule
