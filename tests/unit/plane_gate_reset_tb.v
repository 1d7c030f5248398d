// ----------------------------------------------------------------------------
// plane_gate_reset_tb.v  Partition clock gates known after a reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module plane_gate_reset_tb;

    localparam N_DEC = 3;

    reg clk       = 1'b0;
    reg rst_n     = 1'b0;
    reg scan_mode = 1'b0;

    always #4.2085 clk = ~clk;

    wire             lnk_ready;
    wire [N_DEC-1:0] lnk_credit;
    wire [15:0]      cfg_rdata;
    wire             pix_valid;
    wire [11:0]      pix_data;
    wire             pix_sof;
    wire [1:0]       scan_out;

    idwt_plane #(
        .N_DEC (N_DEC)
    ) dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .lnk_valid  (1'b0),
        .lnk_ready  (lnk_ready),
        .lnk_dec    (3'd0),
        .lnk_frame  (2'd0),
        .lnk_data   (64'd0),
        .lnk_credit (lnk_credit),
        .cfg_valid  (1'b0),
        .cfg_write  (1'b0),
        .cfg_addr   (5'd0),
        .cfg_wdata  (16'd0),
        .cfg_rdata  (cfg_rdata),
        .pix_valid  (pix_valid),
        .pix_ready  (1'b1),
        .pix_data   (pix_data),
        .pix_sof    (pix_sof),
        .scan_en    (1'b0),
        .scan_mode  (scan_mode),
        .scan_in    (2'b00),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Unknown enables, gated clocks and reset banks
    // ------------------------------------------------------------------------

    // Checked at both clock phases from the fourth edge of the reset on. The
    // banks with a reset must hold known values although their gates are
    // closed, so they show whether the gates passed the reset's edges.
    localparam GATES = 147;

    reg     checking = 1'b0;
    integer unknown  = 0;
    integer checked  = 0;
    integer phases   = 0;

    always @(clk) begin
        if (checking)
            phases = phases + 1;
    end

    task report(input [8 * 48 - 1:0] name);
        begin
            unknown = unknown + 1;
            if (unknown <= 10)
                $display("%t unknown: %0s", $realtime, name);
        end
    endtask

    genvar b;
    genvar d;
    genvar e;
    generate
        // band FIFOs, entries without reset
        for (b = 0; b < 12; b = b + 1) begin : band
            for (e = 0; e < 16; e = e + 1) begin : entry
                if (e < 8 || (b >= 7 && b <= 9)) begin : used
                                        always @(clk) begin
                        checked = checked + checking;
                        if (checking && (^{dut.g_band[b].u_fifo.g_entry[e].u_gate.enable,
                                           dut.g_band[b].u_fifo.g_entry[e].u_gate.gated_clk}) === 1'bx)
                            report("band FIFO gate");
                    end
                end
            end
        end

        // link receiver entries
        for (d = 0; d < N_DEC; d = d + 1) begin : link
            for (e = 0; e < 4; e = e + 1) begin : entry
                                always @(clk) begin
                    checked = checked + checking;
                    if (checking && (^{dut.u_link_rx.fifo[d].g_entry[e].u_gate.enable,
                                       dut.u_link_rx.fifo[d].g_entry[e].u_gate.gated_clk,
                                       dut.u_link_rx.fifo[d].g_entry[e].data}) === 1'bx)
                        report("link entry or its gate");
                end
            end
        end

        // steps and frame queue
        for (b = 0; b < 10; b = b + 1) begin : step
                        always @(clk) begin
                checked = checked + checking;
                if (checking && (^{dut.u_plane_cfg.step[b].u_gate.enable,
                                   dut.u_plane_cfg.step[b].u_gate.gated_clk,
                                   dut.u_plane_cfg.shadow_steps[16 * b +: 16]}) === 1'bx)
                    report("shadow step or its gate");
            end
        end
        for (e = 0; e < 4; e = e + 1) begin : queue
                        always @(clk) begin
                checked = checked + checking;
                if (checking && (^{dut.u_plane_cfg.queue[e].u_gate.enable,
                                   dut.u_plane_cfg.queue[e].u_gate.gated_clk,
                                   dut.u_plane_cfg.queue[e].width,
                                   dut.u_plane_cfg.queue[e].height,
                                   dut.u_plane_cfg.queue[e].commit}) === 1'bx)
                    report("frame queue entry or its gate");
            end
        end
    endgenerate

        always @(clk) begin
        checked = checked + checking;
        if (checking && (^{dut.u_plane_cfg.u_commit_gate.enable,
                           dut.u_plane_cfg.u_commit_gate.gated_clk,
                           dut.u_plane_cfg.committed_steps}) === 1'bx)
            report("committed steps or their gate");
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // The reset is low from time zero, when a simulator sees no falling edge,
    // and lasts the minimum of four clk cycles.
    initial begin
        if ($test$plusargs("scan_mode")) scan_mode = 1'b1;
        repeat (4) @(posedge clk);
        #1.0;
        checking = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (100) @(posedge clk);
        #1.0;
        checking = 1'b0;
        if (checked != GATES * phases) begin
            unknown = unknown + 1;
            $display("%0d checks in %0d clock phases, expected %0d gates", checked, phases, GATES);
        end
        if (unknown == 0) $display("BACK PASS %0d gates known in %0d clock phases after reset", GATES, phases);
        else              $display("BACK FAIL %0d unknown values", unknown);
        $finish;
    end

endmodule
