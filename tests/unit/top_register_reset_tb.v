// ----------------------------------------------------------------------------
// top_register_reset_tb.v  Register accesses met by core resets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_register_reset_tb;

    localparam PERIOD      = 8.417;
    localparam REG_PERIOD  = 20.0;
    localparam STEP_RESET  = 16'd16;
    localparam TIMEOUT     = 400;
    localparam MAX_OFFSETS = 64;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg         clk       = 1'b0;
    reg         rst_n     = 1'b0;
    reg         reg_clk   = 1'b0;
    reg         reg_rst_n = 1'b0;

    reg         reg_req   = 1'b0;
    reg         reg_write = 1'b0;
    reg  [15:0] reg_addr  = 16'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    wire        cs_ready;
    wire        quad_valid;
    wire [63:0] quad_data;
    wire        quad_sof;
    wire        quad_eol;
    wire [7:0]  scan_out;

    largs_idwt dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .cs_valid   (1'b0),
        .cs_ready   (cs_ready),
        .cs_data    (64'd0),
        .quad_valid (quad_valid),
        .quad_ready (1'b1),
        .quad_data  (quad_data),
        .quad_sof   (quad_sof),
        .quad_eol   (quad_eol),
        .reg_req    (reg_req),
        .reg_ack    (reg_ack),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata),
        .scan_en    (1'b0),
        .scan_mode  (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    integer first_seed;
    integer seed;
    real    reg_phase_ns;

    always #(PERIOD / 2.0) clk = ~clk;

    initial begin
        if (!$value$plusargs("seed=%d", first_seed))
            first_seed = 1;
        seed = first_seed;
        reg_phase_ns = (($random(seed) % 20000 + 20000) % 20000) / 1000.0;
        #(reg_phase_ns);
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    integer failures = 0;

    task fail;
        input [8*96-1:0] message;
        begin
            if (failures < 12)
                $display("%t ERROR %0s", $realtime, message);
            failures = failures + 1;
        end
    endtask

    initial begin
        #(2000000);
        fail("time-out");
        $display("TEST FAIL (%0d errors)", failures);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Pin checks
    // ------------------------------------------------------------------------

    // A rise of reg_ack is recorded for the trial that is running, whose
    // request is the only one since the trial began.
    reg  ack_risen = 1'b0;
    reg  ack_in_reset = 1'b0;
    reg  previous_ack = 1'b0;
    reg  [31:0] previous_rdata = 32'd0;

    always @(posedge reg_ack) begin
        ack_risen = 1'b1;
        if (rst_n !== 1'b1) begin
            ack_in_reset = 1'b1;
            fail("reg_ack rose while rst_n was low");
        end
    end

    always @(posedge reg_clk) begin
        if (reg_ack && previous_ack && reg_rdata !== previous_rdata)
            fail("reg_rdata changed while reg_ack was high");
        if (!reg_ack && previous_ack && reg_req)
            fail("reg_ack fell while reg_req was high");
        previous_ack   = reg_ack;
        previous_rdata = reg_rdata;
    end

    // ------------------------------------------------------------------------
    // Host
    // ------------------------------------------------------------------------

    // Four-phase handshake of the Interface, section 12.1, driven one
    // nanosecond after each reg_clk edge
    reg [31:0] read_data;
    real       request_ns;

    task register_access;
        input        write;
        input [15:0] address;
        input [31:0] data;
        integer      wait_cycles;
        begin
            @(posedge reg_clk);
            #1;
            request_ns = $realtime;
            reg_req   = 1'b1;
            reg_write = write;
            reg_addr  = address;
            reg_wdata = data;
            wait_cycles = 0;
            while (!reg_ack && wait_cycles < TIMEOUT) begin
                @(posedge reg_clk);
                #1;
                wait_cycles = wait_cycles + 1;
            end
            read_data = reg_rdata;
            reg_req   = 1'b0;
            while (reg_ack && wait_cycles < TIMEOUT) begin
                @(posedge reg_clk);
                #1;
                wait_cycles = wait_cycles + 1;
            end
            if (wait_cycles >= TIMEOUT)
                fail("register transfer hung");
        end
    endtask

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    task core_reset;
        input integer cycles;
        begin
            rst_n = 1'b0;
            repeat (cycles) @(posedge clk);
            #0.5;
            rst_n = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Trials
    // ------------------------------------------------------------------------

    // Failures by access, reset length and offset in clk cycles
    integer trials_run [0:1][0:1][0:MAX_OFFSETS-1];
    integer trials_failed [0:1][0:1][0:MAX_OFFSETS-1];

    reg  [15:0] trial_address;
    reg  [15:0] trial_value;
    reg  [15:0] expected;
    reg         acknowledged_before;
    integer     trial_gap;
    integer     failures_before;
    integer     ack_before_count [0:1][0:1];
    integer     wrong_count [0:1][0:1];
    integer     ack_reset_count [0:1][0:1];
    real        offset_ns;

    // One access to a STEP register with a core reset of length cycles that
    // falls offset clk cycles (and a random fraction of one) after reg_req
    // rises. A request whose reg_ack has not risen by then is in progress,
    // so it is held and performed after the reset (Interface, section 13.1).
    // A finished write may read back either its value or the reset value.
    task trial;
        input integer write;
        input integer offset;
        input integer length;
        input integer length_index;
        begin
            trial_address = 16'h0100 + 16 * (($random(seed) % 4 + 4) % 4) + (($random(seed) % 10 + 10) % 10);
            trial_value   = 16'h1000 + (($random(seed) % 4095 + 4095) % 4095);
            trial_gap     = ($random(seed) % 8 + 8) % 8;
            offset_ns     = offset * PERIOD + (($random(seed) % 8417 + 8417) % 8417) / 1000.0;
            failures_before = failures;

            if (!write)
                register_access(1'b1, trial_address, {16'd0, trial_value});
            repeat (trial_gap) @(posedge reg_clk);

            ack_risen    = 1'b0;
            ack_in_reset = 1'b0;
            fork
                register_access(write, trial_address, {16'hFFFF, trial_value});
                begin
                    @(posedge reg_req);
                    #(offset_ns);
                    acknowledged_before = ack_risen;
                    core_reset(length);
                end
            join

            if (acknowledged_before)
                ack_before_count[write][length_index] = ack_before_count[write][length_index] + 1;
            if (ack_in_reset) begin
                ack_reset_count[write][length_index] = ack_reset_count[write][length_index] + 1;
                $display("%t %0s of %h at %h, reset of %0d cycles %0.3f ns after reg_req: reg_ack rose in it",
                         $realtime, write ? "write" : "read", trial_value, trial_address, length, offset_ns);
            end

            // the value after the reset
            if (write) begin
                register_access(1'b0, trial_address, 32'd0);
                expected = trial_value;
                if (acknowledged_before && read_data === {16'd0, STEP_RESET})
                    expected = STEP_RESET;
            end else begin
                expected = acknowledged_before ? trial_value : STEP_RESET;
            end
            if (read_data !== {16'd0, expected}) begin
                wrong_count[write][length_index] = wrong_count[write][length_index] + 1;
                $display("%t %0s of %h at %h, reset of %0d cycles %0.3f ns after reg_req: read %h, expected %h",
                         $realtime, write ? "write" : "read", trial_value, trial_address, length, offset_ns,
                         read_data, expected);
                fail(write ? "write met by a core reset not performed after it" :
                             "read met by a core reset not performed after it");
            end

            trials_run[write][length_index][offset] = trials_run[write][length_index][offset] + 1;
            if (failures != failures_before)
                trials_failed[write][length_index][offset] = trials_failed[write][length_index][offset] + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    integer offsets [0:1];
    integer line_offset;
    integer line_failed;
    integer line_run;

    task summary;
        input integer write;
        input integer length_index;
        input integer length;
        begin
            line_failed = 0;
            line_run    = 0;
            for (line_offset = 0; line_offset < offsets[write]; line_offset = line_offset + 1) begin
                line_failed = line_failed + trials_failed[write][length_index][line_offset];
                line_run    = line_run + trials_run[write][length_index][line_offset];
            end
            $display("%0s, reset of %0d cycles: %0d of %0d trials failed", write ? "write" : "read", length,
                     line_failed, line_run);
            $display("    %0d acknowledged before the reset, reg_ack rose in the reset in %0d, wrong value in %0d",
                     ack_before_count[write][length_index], ack_reset_count[write][length_index],
                     wrong_count[write][length_index]);
            for (line_offset = 0; line_offset < offsets[write]; line_offset = line_offset + 1)
                if (trials_failed[write][length_index][line_offset] != 0)
                    $display("    offset %2d cycles: %0d of %0d failed", line_offset,
                             trials_failed[write][length_index][line_offset],
                             trials_run[write][length_index][line_offset]);
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    integer    write;
    integer    length_index;
    integer    offset;
    integer    round;
    integer    rounds;
    integer    run_write;
    integer    run_read;
    reg [8*8-1:0] access_kind;

    initial begin
        if (!$value$plusargs("rounds=%d", rounds))
            rounds = 2;
        run_write = 1;
        run_read  = 1;
        if ($value$plusargs("access=%s", access_kind)) begin
            run_write = (access_kind == "write");
            run_read  = (access_kind == "read");
        end
        if (!run_write && !run_read)
            fail("unknown access kind");
        for (write = 0; write < 2; write = write + 1)
            for (length_index = 0; length_index < 2; length_index = length_index + 1) begin
                ack_before_count[write][length_index] = 0;
                wrong_count[write][length_index]      = 0;
                ack_reset_count[write][length_index]  = 0;
                for (offset = 0; offset < MAX_OFFSETS; offset = offset + 1) begin
                    trials_run[write][length_index][offset]    = 0;
                    trials_failed[write][length_index][offset] = 0;
                end
            end

        // Power-on reset with both clocks running
        repeat (8) @(posedge reg_clk);
        #0.5;
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
        repeat (4) @(posedge reg_clk);
        $display("seed %0d, reg_clk phase %0.3f ns", first_seed, reg_phase_ns);

        // Offsets run from the rise of reg_req to six reg_clk cycles after
        // reg_ack falls, by which time the core side has dropped its own
        // acknowledge and the handshake is idle
        for (write = 0; write < 2; write = write + 1) begin
            register_access(write, 16'h0119, 32'h0000_1009);
            offsets[write] = ($realtime - request_ns + 6 * REG_PERIOD) / PERIOD + 1;
            if (offsets[write] > MAX_OFFSETS)
                offsets[write] = MAX_OFFSETS;
            $display("%0s handshake: offsets 0 to %0d clk cycles", write ? "write" : "read", offsets[write] - 1);
        end

        // Every offset at both minimum and longer reset lengths
        for (write = 1; write >= 0; write = write - 1)
            if (write ? run_write : run_read)
                for (length_index = 0; length_index < 2; length_index = length_index + 1)
                    for (offset = 0; offset < offsets[write]; offset = offset + 1)
                        for (round = 0; round < rounds; round = round + 1)
                            trial(write, offset, length_index ? 16 : 4, length_index);

        for (write = 1; write >= 0; write = write - 1)
            if (write ? run_write : run_read)
                for (length_index = 0; length_index < 2; length_index = length_index + 1)
                    summary(write, length_index, length_index ? 16 : 4);

        if (failures == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL (%0d errors)", failures);
        $finish;
    end

endmodule
