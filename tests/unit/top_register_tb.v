// ----------------------------------------------------------------------------
// top_register_tb.v  Unit testbench of the register port and map
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_register_tb;

    localparam PERIOD     = 8.417;
    localparam REG_PERIOD = 20.0;
    localparam ID_VALUE   = 32'h4C49_4457;
    localparam TIMEOUT    = 4000;

    // ------------------------------------------------------------------------
    // Devices under test
    // ------------------------------------------------------------------------

    reg         clk = 1'b0;
    reg         reg_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         reg_rst_n = 1'b0;
    reg         scan_mode = 1'b0;

    reg         reg_req = 1'b0;
    reg         reg_write = 1'b0;
    reg  [15:0] reg_addr = 16'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    wire        core_rst_n;
    wire        port_rst_n;
    wire        port_core_rst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_port_reset (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (port_rst_n)
    );

    reset_sync u_port_core_reset (
        .clk       (reg_clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (port_core_rst_n)
    );

    wire        request;
    wire        request_write;
    wire [15:0] request_address;
    wire [31:0] request_data;
    wire        core_ack;
    wire [31:0] core_read_data;

    reg_port u_reg_port (
        .reg_clk         (reg_clk),
        .rst_n           (port_rst_n),
        .core_rst_n      (port_core_rst_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .core_ack        (core_ack),
        .core_read_data  (core_read_data)
    );

    wire [3:0]  cfg_valid;
    wire        cfg_write;
    wire [4:0]  cfg_addr;
    wire [15:0] cfg_wdata;
    wire [15:0] cfg_read_data;

    reg         push_toggle = 1'b0;
    reg  [8:0]  push_width = 9'd0;
    reg  [7:0]  push_height = 8'd0;
    reg         push_parity = 1'b0;
    reg  [3:0]  error_event = 4'd0;
    wire        push_toggle_far;
    wire [8:0]  push_width_far;
    wire [7:0]  push_height_far;
    wire        push_parity_far;
    wire [3:0]  error_event_far;
    wire        push_done_toggle;
    wire        stream_enable;
    wire        push_done_toggle_far;
    wire        stream_enable_far;
    wire        size_valid;
    wire [8:0]  size_width;
    wire [7:0]  size_height;
    reg         frame_start = 1'b0;
    reg         frame_done = 1'b0;
    wire        frame_start_far;
    wire        frame_done_far;

    reg_block u_reg_block (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .request          (request),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_data     (request_data),
        .core_ack         (core_ack),
        .core_read_data   (core_read_data),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_read_data    (cfg_read_data),
        .push_toggle      (push_toggle_far),
        .push_width       (push_width_far),
        .push_height      (push_height_far),
        .push_parity      (push_parity_far),
        .push_done_toggle (push_done_toggle),
        .error_header     (error_event_far[0]),
        .error_index      (error_event_far[1]),
        .error_parity     (error_event_far[2]),
        .error_length     (error_event_far[3]),
        .error_stopped    (1'b0),
        .stream_enable    (stream_enable),
        .watchdog_serial  (),
        .watchdog_last    (),
        .size_valid       (size_valid),
        .size_width       (size_width),
        .size_height      (size_height),
        .frame_start      (frame_start_far),
        .frame_done       (frame_done_far)
    );

    pipeline_register #(
        .WIDTH  (23),
        .STAGES (2)
    ) u_push_pipe (
        .clk    (clk),
        .rst_n  (core_rst_n),
        .d      ({push_toggle, push_width, push_height, push_parity, error_event}),
        .q      ({push_toggle_far, push_width_far, push_height_far, push_parity_far, error_event_far})
    );

    pipeline_register #(
        .WIDTH  (2),
        .STAGES (2)
    ) u_push_done_pipe (
        .clk    (clk),
        .rst_n  (core_rst_n),
        .d      ({push_done_toggle, stream_enable}),
        .q      ({push_done_toggle_far, stream_enable_far})
    );

    pipeline_register #(
        .WIDTH  (2),
        .STAGES (2)
    ) u_frame_event_pipe (
        .clk    (clk),
        .rst_n  (core_rst_n),
        .d      ({frame_start, frame_done}),
        .q      ({frame_start_far, frame_done_far})
    );

    wire [3:0]  plane_cfg_valid;
    wire [3:0]  plane_cfg_write;
    wire [19:0] plane_cfg_addr;
    wire [63:0] plane_cfg_wdata;
    reg  [63:0] plane_cfg_rdata = 64'd0;

    cfg_fanout u_cfg_fanout (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_read_data   (cfg_read_data),
        .plane_cfg_valid (plane_cfg_valid),
        .plane_cfg_write (plane_cfg_write),
        .plane_cfg_addr  (plane_cfg_addr),
        .plane_cfg_wdata (plane_cfg_wdata),
        .plane_cfg_rdata (plane_cfg_rdata)
    );

    // the partitions leave reset one cycle after the top, as in the top level
    reg plane_reset_release = 1'b0;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            plane_reset_release <= 1'b0;
        else
            plane_reset_release <= 1'b1;
    end

    always #(PERIOD / 2.0) clk = ~clk;

    initial begin
        #3.1;
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    integer failures = 0;

    task fail;
        input [8*96-1:0] message;
        begin
            if (failures < 10)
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
    // Partition configuration models
    // ------------------------------------------------------------------------

    // Inputs registered at the pin; the read value shows three cycles after
    // the read cycle and holds until the next read. The injected fault makes
    // it four.
    reg [15:0] step [0:3][0:9];
    reg [8:0]  staged_width [0:3];
    reg        starved [0:3];
    reg [15:0] read_middle [0:3];
    reg [15:0] read_slow [0:3];
    reg [3:0]  pin_valid;
    reg [3:0]  pin_write;
    reg [19:0] pin_addr;
    reg [63:0] pin_wdata;
    integer    slow_partition = 0;

    // pushes seen by each partition: {commit, parity, height, width}
    reg [18:0] pushes_seen [0:3][0:255];
    integer    push_count [0:3];
    integer    cfg_writes [0:3];
    integer    plane;
    integer    band;
    reg [4:0]  address;

    always @(posedge clk or negedge plane_reset_release) begin
        if (!plane_reset_release) begin
            for (plane = 0; plane < 4; plane = plane + 1) begin
                for (band = 0; band < 10; band = band + 1)
                    step[plane][band] = 16'd16;
                starved[plane] = 1'b0;
                staged_width[plane] = 9'd0;
                push_count[plane] = 0;
                read_middle[plane] = 16'd0;
                read_slow[plane] <= 16'd0;
            end
            pin_valid <= 4'd0;
            plane_cfg_rdata <= 64'd0;
        end else begin
            pin_valid <= plane_cfg_valid;
            pin_write <= plane_cfg_write;
            pin_addr  <= plane_cfg_addr;
            pin_wdata <= plane_cfg_wdata;
            for (plane = 0; plane < 4; plane = plane + 1) begin
                address = pin_addr[5*plane +: 5];
                read_slow[plane] <= read_middle[plane];
                if (slow_partition)
                    plane_cfg_rdata[16*plane +: 16] <= read_slow[plane];
                else
                    plane_cfg_rdata[16*plane +: 16] <= read_middle[plane];
                if (pin_valid[plane] && pin_write[plane]) begin
                    cfg_writes[plane] = cfg_writes[plane] + 1;
                    if (address < 10)
                        step[plane][address] = pin_wdata[16*plane +: 16];
                    else if (address == 5'h10)
                        staged_width[plane] = pin_wdata[16*plane +: 9];
                    else if (address == 5'h11) begin
                        pushes_seen[plane][push_count[plane]] = {pin_wdata[16*plane + 9], pin_wdata[16*plane + 8],
                                                                 pin_wdata[16*plane +: 8], staged_width[plane]};
                        push_count[plane] = push_count[plane] + 1;
                    end
                end
                if (pin_valid[plane] && !pin_write[plane]) begin
                    if (address < 10)
                        read_middle[plane] = step[plane][address];
                    else if (address == 5'h18) begin
                        read_middle[plane] = {7'd0, starved[plane], 8'd0};
                        starved[plane] = 1'b0;
                    end else
                        read_middle[plane] = 16'd0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Host side
    // ------------------------------------------------------------------------

    reg [31:0] read_data;
    integer    transfer_failed;
    integer    transfer_cut;
    real       request_start_ns = 0.0;
    real       core_reset_start_ns = 0.0;
    reg        previous_ack = 1'b0;
    reg [31:0] previous_rdata = 32'd0;

    always @(negedge rst_n) core_reset_start_ns = $realtime;

    // reg_ack never rises in a core reset for a request raised in it, never
    // falls while reg_req is high, and reg_rdata holds while it is high
    always @(posedge reg_clk) begin
        if (reg_rst_n && reg_ack && previous_ack && reg_rdata !== previous_rdata)
            fail("reg_rdata changed while reg_ack was high");
        previous_rdata = reg_rdata;
        if (reg_rst_n && reg_ack && !previous_ack && !rst_n && request_start_ns > core_reset_start_ns)
            fail("reg_ack rose in core reset for a request raised in it");
        if (reg_rst_n && !reg_ack && previous_ack && reg_req)
            fail("reg_ack fell while reg_req was high");
        previous_ack = reg_ack;
    end

    // A port reset cuts the transfer: the host drops its request as the
    // port does, and the transfer ends without data.
    real ack_seen_ns = 0.0;
    real access_done_ns = 0.0;

    task register_access;
        input        write;
        input [15:0] addr;
        input [31:0] data;
        integer      wait_cycles;
        begin
            transfer_failed = 0;
            transfer_cut = 0;
            ack_seen_ns = 1.0e12;
            @(posedge reg_clk);
            #1;
            request_start_ns = $realtime;
            reg_req   = 1'b1;
            reg_write = write;
            reg_addr  = addr;
            reg_wdata = data;
            wait_cycles = 0;
            while (!reg_ack && !transfer_cut && wait_cycles < TIMEOUT) begin
                @(posedge reg_clk);
                #1;
                if (!reg_rst_n)
                    transfer_cut = 1;
                wait_cycles = wait_cycles + 1;
            end
            ack_seen_ns = $realtime;
            read_data = reg_rdata;
            reg_req = 1'b0;
            while (reg_ack && !transfer_cut && wait_cycles < TIMEOUT) begin
                @(posedge reg_clk);
                #1;
                if (!reg_rst_n)
                    transfer_cut = 1;
                wait_cycles = wait_cycles + 1;
            end
            if (transfer_cut)
                wait (reg_rst_n);
            access_done_ns = $realtime;
            if (wait_cycles >= TIMEOUT) begin
                fail("register transfer hung");
                transfer_failed = 1;
            end
        end
    endtask

    task register_expect;
        input [15:0] addr;
        input [31:0] expected;
        input [8*48-1:0] what;
        begin
            register_access(1'b0, addr, 32'd0);
            if (read_data !== expected) begin
                $display("%t read %h = %h, expected %h (%0s)", $realtime, addr, read_data, expected, what);
                fail("register read differs");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Parser and merger side
    // ------------------------------------------------------------------------

    integer sizes_seen = 0;
    reg [16:0] last_size;

    always @(posedge clk) begin
        if (size_valid) begin
            sizes_seen = sizes_seen + 1;
            last_size  = {size_height, size_width};
        end
    end

    task frame_push;
        input [8:0] width;
        input [7:0] height;
        input       parity;
        begin
            @(posedge clk);
            #1;
            push_width  = width;
            push_height = height;
            push_parity = parity;
            push_toggle = ~push_toggle;
        end
    endtask

    task wait_push_done;
        integer cycles;
        begin
            cycles = 0;
            while (push_done_toggle_far != push_toggle && cycles < 200) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            if (push_done_toggle_far != push_toggle)
                fail("frame push not answered");
        end
    endtask

    task pulse;
        input integer which;
        begin
            @(posedge clk);
            #1;
            if (which == 0)
                frame_start = 1'b1;
            else if (which == 1)
                frame_done = 1'b1;
            else
                error_event = which - 2;
            @(posedge clk);
            #1;
            frame_start = 1'b0;
            frame_done  = 1'b0;
            error_event = 4'd0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Both pins fall together at one instant; each rises after its count of
    // its own clock's cycles.
    task pulse_resets;
        input integer core_cycles;
        input integer port_cycles;
        begin
            if (core_cycles > 0)
                rst_n = 1'b0;
            if (port_cycles > 0)
                reg_rst_n = 1'b0;
            fork
                begin
                    if (core_cycles > 0) begin
                        repeat (core_cycles) @(posedge clk);
                        #0.5;
                        rst_n = 1'b1;
                    end
                end
                begin
                    if (port_cycles > 0) begin
                        repeat (port_cycles) @(posedge reg_clk);
                        if (reg_ack)
                            fail("reg_ack high in port reset");
                        #0.5;
                        reg_rst_n = 1'b1;
                    end
                end
            join
        end
    endtask

    // One transfer cut by resets at offset_ns into it, then an access in the
    // first cycle after the last reset ends. A write whose reg_ack had not
    // risen at the pin when the core reset began must be in place afterwards.
    integer    seed = 11;
    reg [15:0] step_before;
    integer    trial_core_cycles;
    integer    trial_port_cycles;
    reg        acknowledged_before;
    reg [15:0] trial_value;
    reg        ack_risen = 1'b0;

    always @(posedge reg_ack) ack_risen = 1'b1;

    task reset_trial;
        input integer kind;
        input integer write;
        input real    offset_ns;
        input integer core_cycles;
        input integer port_cycles;
        real          reset_start_ns;
        begin
            step_before = step[2][5];
            trial_value = 16'h1000 + $random(seed) % 16'h0FFF;
            trial_core_cycles = (kind == 1 || kind == 3) ? core_cycles : 0;
            trial_port_cycles = (kind == 2 || kind == 3) ? port_cycles : 0;
            ack_risen = 1'b0;
            fork
                if (write == 2)
                    register_access(1'b0, 16'h0003, 32'd0);
                else
                    register_access(write, 16'h0125, {16'hFFFF, trial_value});
                begin
                    #(offset_ns);
                    reset_start_ns = $realtime;
                    // finished at the pin before the reset, which may then clear it
                    acknowledged_before = ack_risen;
                    pulse_resets(trial_core_cycles, trial_port_cycles);
                end
            join

            // the transfer under reset
            if (!transfer_cut && write == 0 && read_data !== {16'd0, step_before} && read_data !== 32'd16)
                fail("read cut by a reset returned another value");
            if (!transfer_cut && write == 2 && read_data !== 32'd0)
                fail("ERRORS read cut by a reset returned another value");

            // the access after it
            if (write == 1) begin
                register_access(1'b0, 16'h0125, 32'd0);
                if (kind != 2 && ack_seen_ns < reset_start_ns && read_data[15:0] !== 16'd16)
                    fail("write finished before a core reset was applied again after it");
                if (kind == 1 && !acknowledged_before && read_data[15:0] !== trial_value)
                    fail("write cut by a core reset was lost");
                if (read_data[15:0] !== trial_value && read_data[15:0] !== 16'd16 &&
                    read_data[15:0] !== step_before)
                    fail("write cut by a reset left another value");
            end else begin
                register_expect(16'h0000, ID_VALUE, "ID in the first cycle after reset");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    integer    index;
    integer    which_plane;
    integer    which_band;
    integer    trial;
    real       transfer_ns;
    real       start_ns;
    reg [15:0] pattern;

    initial begin
        if ($test$plusargs("slow_partition"))
            slow_partition = 1;
        for (index = 0; index < 4; index = index + 1)
            cfg_writes[index] = 0;

        repeat (6) @(posedge reg_clk);
        #0.5;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;

        // reset values
        register_expect(16'h0000, ID_VALUE, "ID");
        register_expect(16'h0001, 32'd1, "CONTROL");
        register_expect(16'h0002, 32'd0, "STATUS");
        register_expect(16'h0003, 32'd0, "ERRORS");
        register_expect(16'h0004, 32'd0, "FRAMES");
        for (which_plane = 0; which_plane < 4; which_plane = which_plane + 1)
            for (which_band = 0; which_band < 10; which_band = which_band + 1)
                register_expect(16'h0100 + 16 * which_plane + which_band, 32'd16, "STEP after reset");

        // steps of every which_plane and which_band
        for (which_plane = 0; which_plane < 4; which_plane = which_plane + 1)
            for (which_band = 0; which_band < 10; which_band = which_band + 1)
                register_access(1'b1, 16'h0100 + 16 * which_plane + which_band,
                                {16'hA5A5, 16'h1234 ^ (which_plane * 16'h1111) ^ (which_band * 16'h0303)});
        for (which_plane = 0; which_plane < 4; which_plane = which_plane + 1)
            for (which_band = 0; which_band < 10; which_band = which_band + 1) begin
                pattern = 16'h1234 ^ (which_plane * 16'h1111) ^ (which_band * 16'h0303);
                register_expect(16'h0100 + 16 * which_plane + which_band, {16'd0, pattern}, "STEP");
                if (step[which_plane][which_band] !== pattern)
                    fail("partition step differs");
            end

        // unmapped addresses read 0 and take no write
        for (index = 0; index < 4; index = index + 1)
            cfg_writes[index] = 0;
        register_access(1'b1, 16'h0006, 32'hFFFF_FFFF);
        register_access(1'b1, 16'h010A, 32'hFFFF_FFFF);
        register_access(1'b1, 16'h013F, 32'hFFFF_FFFF);
        register_access(1'b1, 16'h0140, 32'hFFFF_FFFF);
        register_access(1'b1, 16'h0900, 32'hFFFF_FFFF);
        register_access(1'b1, 16'hFFFF, 32'hFFFF_FFFF);
        register_access(1'b1, 16'h0002, 32'hFFFF_FFFF);
        register_access(1'b1, 16'h0004, 32'hFFFF_FFFF);
        register_access(1'b1, 16'h0000, 32'hFFFF_FFFF);
        register_expect(16'h0006, 32'd0, "unmapped");
        register_expect(16'h010A, 32'd0, "which_band 10");
        register_expect(16'h010F, 32'd0, "which_band 15");
        register_expect(16'h0140, 32'd0, "past the steps");
        register_expect(16'hFFFF, 32'd0, "top address");
        register_expect(16'h0000, ID_VALUE, "ID after a write");
        register_expect(16'h0002, 32'd0, "STATUS after a write");
        register_expect(16'h0004, 32'd0, "FRAMES after a write");
        if (cfg_writes[0] + cfg_writes[1] + cfg_writes[2] + cfg_writes[3] != 0)
            fail("partition written by an unmapped address");

        // stream enable
        register_access(1'b1, 16'h0001, 32'd0);
        register_expect(16'h0001, 32'd0, "CONTROL disabled");
        repeat (4) @(posedge clk);
        if (stream_enable_far !== 1'b0)
            fail("stream still enabled");
        register_access(1'b1, 16'h0001, 32'd1);
        repeat (4) @(posedge clk);
        if (stream_enable_far !== 1'b1)
            fail("stream not enabled");

        // errors: sticky, write 1 to clear, a new event wins over a clear
        pulse(2 + 1);
        pulse(2 + 4);
        register_expect(16'h0003, 32'd5, "ERRORS header and parity");
        register_access(1'b1, 16'h0003, 32'd1);
        register_expect(16'h0003, 32'd4, "ERRORS after clearing bit 0");
        pulse(2 + 2);
        pulse(2 + 8);
        register_expect(16'h0003, 32'd14, "ERRORS index and length");
        register_access(1'b1, 16'h0003, 32'd0);
        register_expect(16'h0003, 32'd14, "ERRORS after writing 0");
        register_access(1'b1, 16'hFFFF, 32'hFFFF_FFFF);
        register_access(1'b1, 16'h0003, 32'hFFFF_FFFF);
        register_expect(16'h0003, 32'd0, "ERRORS cleared");
        fork
            register_access(1'b1, 16'h0003, 32'hF);
            begin
                wait (u_reg_block.access_state == 3'd1);
                #1;
                error_event = 4'd8;
                @(posedge clk);
                #1;
                error_event = 4'd0;
            end
        join
        register_expect(16'h0003, 32'd8, "ERRORS event beside a clear");
        register_access(1'b1, 16'h0003, 32'hF);

        // starved planes from the partitions' status
        starved[2] = 1'b1;
        register_expect(16'h0003, 32'h40, "ERRORS which_plane 2 starved");
        if (starved[2])
            fail("partition status not read");
        register_expect(16'h0003, 32'h40, "ERRORS which_plane 2 still starved");
        starved[0] = 1'b1;
        starved[3] = 1'b1;
        register_access(1'b1, 16'h0003, 32'h40);
        register_expect(16'h0003, 32'h90, "ERRORS planes 0 and 3 starved");
        register_access(1'b1, 16'h0003, 32'hF0);
        register_expect(16'h0003, 32'h00, "ERRORS starved cleared");

        // frame pushes: every partition gets the size, four frames in flight
        frame_push(9'd4, 8'd2, 1'b0);
        wait_push_done;
        register_expect(16'h0002, 32'd1, "STATUS one frame");
        frame_push(9'd256, 8'd135, 1'b1);
        wait_push_done;
        frame_push(9'd1, 8'd1, 1'b0);
        wait_push_done;
        frame_push(9'd8, 8'd4, 1'b1);
        wait_push_done;
        register_expect(16'h0002, 32'd4, "STATUS four frames");
        frame_push(9'd2, 8'd2, 1'b0);
        repeat (100) @(posedge clk);
        if (push_done_toggle_far == push_toggle)
            fail("fifth frame pushed while four were in flight");
        pulse(0);
        pulse(1);
        wait_push_done;
        register_expect(16'h0002, 32'd4, "STATUS four frames again");
        register_expect(16'h0004, 32'd1, "FRAMES one");
        for (which_plane = 0; which_plane < 4; which_plane = which_plane + 1) begin
            if (push_count[which_plane] != 5)
                fail("partition push count");
            if (pushes_seen[which_plane][0] !== {1'b0, 1'b0, 8'd2, 9'd4} ||
                pushes_seen[which_plane][1] !== {1'b0, 1'b1, 8'd135, 9'd256} ||
                pushes_seen[which_plane][4] !== {1'b0, 1'b0, 8'd2, 9'd2})
                fail("partition push contents");
        end
        if (sizes_seen != 5 || last_size !== {8'd2, 9'd2})
            fail("merger sizes");

        // COMMIT goes with the next push only, and stays pending until that
        // frame starts its output
        for (index = 0; index < 4; index = index + 1) begin
            pulse(0);
            pulse(1);
        end
        frame_push(9'd7, 8'd7, 1'b1);
        wait_push_done;
        register_access(1'b1, 16'h0001, 32'd3);
        register_expect(16'h0001, 32'd3, "CONTROL commit pending");
        register_expect(16'h0002, 32'd9, "STATUS commit pending, one frame");
        frame_push(9'd3, 8'd3, 1'b0);
        wait_push_done;
        register_access(1'b1, 16'h0001, 32'd3);
        frame_push(9'd5, 8'd5, 1'b1);
        wait_push_done;
        pulse(0);
        register_expect(16'h0001, 32'd3, "CONTROL commit before its frame starts");
        pulse(0);
        register_expect(16'h0001, 32'd1, "CONTROL commit after its frame starts");
        for (which_plane = 0; which_plane < 4; which_plane = which_plane + 1) begin
            if (pushes_seen[which_plane][5][18] !== 1'b0 ||
                pushes_seen[which_plane][6] !== {1'b1, 1'b0, 8'd3, 9'd3} ||
                pushes_seen[which_plane][7] !== {1'b0, 1'b1, 8'd5, 9'd5})
                fail("commit bit on the wrong push");
        end
        pulse(0);
        pulse(1);
        pulse(1);
        pulse(1);
        register_expect(16'h0002, 32'd0, "STATUS no frames");
        register_expect(16'h0004, 32'd8, "FRAMES eight");

        // length of one transfer, to place resets in each of its cycles
        start_ns = $realtime;
        register_access(1'b0, 16'h0000, 32'd0);
        transfer_ns = $realtime - start_ns;
        $display("one register transfer takes %0.1f ns", transfer_ns);

        // each reset alone, then both, at the minimum length, in every cycle
        // of a transfer
        start_ns = $realtime;
        register_access(1'b0, 16'h0003, 32'd0);
        if ($realtime - start_ns > transfer_ns)
            transfer_ns = $realtime - start_ns;
        $display("the longest register transfer takes %0.1f ns", transfer_ns);
        for (trial = 0; trial * PERIOD < transfer_ns + 3 * REG_PERIOD; trial = trial + 1) begin
            for (index = 0; index < 9; index = index + 1)
                reset_trial(1 + index % 3, index / 3, trial * PERIOD + 0.3, 4, 4);
        end

        // longer resets from random points
        for (trial = 0; trial < 40; trial = trial + 1) begin
            reset_trial(1 + ($random(seed) % 3 + 3) % 3, ($random(seed) % 3 + 3) % 3, ($random(seed) % 400 + 400) % 400,
                        4 + ($random(seed) % 20 + 20) % 20, 4 + ($random(seed) % 20 + 20) % 20);
        end

        // the map is back at its reset values after a core reset
        pulse_resets(4, 0);
        register_expect(16'h0001, 32'd1, "CONTROL after the resets");
        register_expect(16'h0004, 32'd0, "FRAMES after the resets");
        register_expect(16'h0125, 32'd16, "STEP after the resets");

        if (failures == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL (%0d errors)", failures);
        $finish;
    end

endmodule
