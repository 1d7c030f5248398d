// ----------------------------------------------------------------------------
// top_bank_gates_tb.v  Merger and parser bank gates at the top's pins
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_bank_gates_tb;

    localparam PERIOD        = 40.0;
    localparam SHIFT_EDGES   = 16;
    localparam MERGER_PLACES = 48;
    localparam MERGER_GATES  = 4 * MERGER_PLACES;
    localparam PARSER_GATES  = 4;
    localparam GATES         = MERGER_GATES + PARSER_GATES;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg         clk       = 1'b0;
    reg         rst_n     = 1'b0;
    reg         reg_clk   = 1'b0;
    reg         reg_rst_n = 1'b0;
    reg         cs_valid  = 1'b0;
    reg  [63:0] cs_data   = 64'd0;
    reg         scan_en   = 1'b0;
    reg         scan_mode = 1'b0;

    wire        cs_ready;
    wire        quad_valid;
    wire [63:0] quad_data;
    wire        quad_sof;
    wire        quad_eol;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [7:0]  scan_out;

    largs_idwt dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .cs_valid   (cs_valid),
        .cs_ready   (cs_ready),
        .cs_data    (cs_data),
        .quad_valid (quad_valid),
        .quad_ready (1'b1),
        .quad_data  (quad_data),
        .quad_sof   (quad_sof),
        .quad_eol   (quad_eol),
        .reg_req    (1'b0),
        .reg_ack    (reg_ack),
        .reg_write  (1'b0),
        .reg_addr   (16'd0),
        .reg_wdata  (32'd0),
        .reg_rdata  (reg_rdata),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    // Both clocks in phase, as the tester drives them in shift
    always #(PERIOD / 2.0) clk = ~clk;
    always #(PERIOD / 2.0) reg_clk = ~reg_clk;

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
        #(PERIOD * 2000);
        fail("time-out");
        $display("TEST FAIL (%0d errors)", failures);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Gated clocks and their registers
    // ------------------------------------------------------------------------

    // Gate g < 192 is merger plane g / 48, place g % 48. The last four are
    // the parser's queue words.
    wire [GATES-1:0]      gated_clock;
    wire [GATES-1:0]      gate_enable;
    wire [64*GATES-1:0]   register_d;
    wire [64*GATES-1:0]   register_q;

    genvar plane;
    genvar place;
    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : merger_plane
            for (place = 0; place < MERGER_PLACES; place = place + 1) begin : merger_place
                localparam integer GATE = MERGER_PLACES * plane + place;

                assign gated_clock[GATE]         = dut.u_quad_merger.plane_queue[plane].g_place[place].place_clk;
                assign gate_enable[GATE]         = dut.u_quad_merger.plane_queue[plane].g_place[place].u_gate.enable;
                assign register_d[64*GATE +: 64] = {52'd0, dut.u_quad_merger.plane_queue[plane].arrive_data};
                assign register_q[64*GATE +: 64] = {52'd0, dut.u_quad_merger.plane_queue[plane].g_place[place].sample};
            end
        end
        for (place = 0; place < PARSER_GATES; place = place + 1) begin : parser_word
            localparam integer GATE = MERGER_GATES + place;

            assign gated_clock[GATE]         = dut.u_stream_parser.g_queue_place[place].place_clk;
            assign gate_enable[GATE]         = dut.u_stream_parser.g_queue_place[place].u_gate.enable;
            assign register_d[64*GATE +: 64] = dut.u_stream_parser.word_in;
            assign register_q[64*GATE +: 64] = dut.u_stream_parser.g_queue_place[place].word;
        end
    endgenerate

    // An edge passes a gate when its output is exactly 1 while clk is high.
    // It must pass where enable or scan_en stood at 1 just before the edge,
    // and the registers behind it must then take their D and otherwise keep
    // their value.
    integer             pulses [0:GATES-1];
    reg [GATES-1:0]     expected_pulse;
    reg [GATES-1:0]     seen_pulse;
    reg [64*GATES-1:0]  d_before;
    reg [64*GATES-1:0]  q_before;
    reg [64*GATES-1:0]  q_expected;
    integer             gate;
    integer             shown;

    always @(negedge clk) begin
        #(PERIOD / 4.0);
        expected_pulse = gate_enable | {GATES{scan_en}};
        d_before       = register_d;
        q_before       = register_q;
        if (gated_clock !== {GATES{1'b0}})
            fail("gated clock not low while clk is low");
    end

    always @(posedge clk) begin
        #(PERIOD / 4.0);
        seen_pulse = gated_clock;
        shown      = 0;
        for (gate = 0; gate < GATES; gate = gate + 1) begin
            if (seen_pulse[gate] === 1'b1)
                pulses[gate] = pulses[gate] + 1;
            q_expected[64*gate +: 64] = expected_pulse[gate] ? d_before[64*gate +: 64] : q_before[64*gate +: 64];
            if (rst_n && (seen_pulse[gate] !== expected_pulse[gate] ||
                          register_q[64*gate +: 64] !== q_expected[64*gate +: 64])) begin
                if (shown < 4)
                    $display("%t gate %0d: output %b, expected %b, register %h, expected %h", $realtime, gate,
                             seen_pulse[gate], expected_pulse[gate], register_q[64*gate +: 64],
                             q_expected[64*gate +: 64]);
                shown = shown + 1;
            end
        end
        if (shown != 0)
            fail("gated clock or register differs from enable and scan_en");
    end

    task clear_pulses;
        begin
            for (gate = 0; gate < GATES; gate = gate + 1)
                pulses[gate] = 0;
        end
    endtask

    task expect_pulses;
        input integer merger_count;
        input integer parser_count;
        input [8*40-1:0] label;
        integer wrong;
        begin
            wrong = 0;
            for (gate = 0; gate < GATES; gate = gate + 1) begin
                if (pulses[gate] != ((gate < MERGER_GATES) ? merger_count : parser_count)) begin
                    if (wrong < 4)
                        $display("gate %0d passed %0d edges", gate, pulses[gate]);
                    wrong = wrong + 1;
                end
            end
            if (wrong != 0)
                fail({label, ": edge count of a gate"});
            $display("%0s: %0d of %0d gates as expected", label, GATES - wrong, GATES);
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    integer    index;
    reg [63:0] words [0:7];
    reg [47:0] samples_in;

    initial begin
        clear_pulses;

        // Power-on reset with the clocks running
        repeat (8) @(posedge clk);
        #(PERIOD / 8.0);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;

        // Idle after reset: every bank gate stays closed
        repeat (12) @(posedge clk);
        #(PERIOD / 8.0);
        clear_pulses;
        repeat (20) @(posedge clk);
        #(PERIOD / 8.0);
        expect_pulses(0, 0, "idle");

        // Shift: scan_en opens every gate, and each edge reaches every
        // register behind them. The merger's sample input is forced, since
        // the partitions send nothing here.
        @(negedge clk);
        scan_mode  = 1'b1;
        scan_en    = 1'b1;
        samples_in = 48'd0;
        force dut.pix_data = samples_in;
        clear_pulses;
        for (index = 0; index < SHIFT_EDGES; index = index + 1) begin
            @(negedge clk);
            cs_data    = {$random, $random};
            samples_in = {$random, $random};
        end
        @(posedge clk);
        #(PERIOD / 8.0);
        expect_pulses(SHIFT_EDGES, SHIFT_EDGES, "shift");

        // Capture with no write pending: no bank gate passes the edge
        @(negedge clk);
        scan_en = 1'b0;
        clear_pulses;
        @(negedge clk);
        scan_en = 1'b1;
        #(PERIOD / 8.0);
        expect_pulses(0, 0, "capture");

        // Shift again after the capture
        clear_pulses;
        repeat (4) @(negedge clk);
        expect_pulses(4, 4, "shift after capture");
        release dut.pix_data;
        scan_en   = 1'b0;
        scan_mode = 1'b0;

        // Functional: eight stream words fill the parser's queue twice, and
        // each word's gate passes exactly the edge that writes it. The tags
        // are no header, so every word is dropped as a length error.
        clear_pulses;
        for (index = 0; index < 8; index = index + 1)
            words[index] = {4'h3, 28'd0, $random} ^ (64'd1 << (32 + index));
        index = 0;
        while (index < 8) begin
            @(negedge clk);
            cs_valid = 1'b1;
            cs_data  = words[index];
            @(posedge clk);
            if (cs_ready)
                index = index + 1;
        end
        @(negedge clk);
        cs_valid = 1'b0;
        repeat (6) @(posedge clk);
        #(PERIOD / 8.0);
        expect_pulses(0, 2, "eight stream words");
        for (index = 0; index < 4; index = index + 1) begin
            case (index)
                0: if (dut.u_stream_parser.g_queue_place[0].word !== words[4]) fail("parser word 0");
                1: if (dut.u_stream_parser.g_queue_place[1].word !== words[5]) fail("parser word 1");
                2: if (dut.u_stream_parser.g_queue_place[2].word !== words[6]) fail("parser word 2");
                3: if (dut.u_stream_parser.g_queue_place[3].word !== words[7]) fail("parser word 3");
            endcase
        end

        if (failures == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL (%0d errors)", failures);
        $finish;
    end

endmodule
