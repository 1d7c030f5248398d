// ----------------------------------------------------------------------------
// idwt_plane.v  Plane partition: subband decoders and three synthesis levels
// ----------------------------------------------------------------------------
module idwt_plane #(
    parameter N_DEC = 3
) (
    input  wire               clk,
    input  wire               rst_n,

    input  wire               lnk_valid,
    output wire               lnk_ready,
    input  wire [2:0]         lnk_dec,
    input  wire [1:0]         lnk_frame,
    input  wire [63:0]        lnk_data,
    output wire [N_DEC-1:0]   lnk_credit,

    input  wire               cfg_valid,
    input  wire               cfg_write,
    input  wire [4:0]         cfg_addr,
    input  wire [15:0]        cfg_wdata,
    output wire [15:0]        cfg_rdata,

    output wire               pix_valid,
    input  wire               pix_ready,
    output wire [11:0]        pix_data,
    output wire               pix_sof,

    input  wire               scan_en,
    input  wire               scan_mode,
    input  wire [1:0]         scan_in,
    output wire [1:0]         scan_out
);

    // band FIFO depths; the decoders hold one credit per place
    localparam DEPTH_L1  = 16;
    localparam DEPTH_L2  = 8;
    localparam DEPTH_L3  = 8;

    // Links carry each level's output into the next level's L rows. A level
    // steps only with room for its two samples and the four of its last two
    // steps, so eight places let it run at full rate.
    localparam DEPTH_LL2 = 8;
    localparam DEPTH_LL1 = 8;

    // chains are stitched after synthesis
    assign scan_out = 2'b00;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    reg  reset_hold;
    wire reset_n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_hold <= 1'b0;
        end else begin
            reset_hold <= 1'b1;
        end
    end

    // in test the pin drives every reset, so shift data never reach a reset
    assign reset_n = scan_mode ? rst_n : reset_hold;

    // ------------------------------------------------------------------------
    // Link and configuration
    // ------------------------------------------------------------------------

    wire [N_DEC-1:0]    word_valid;
    wire [2*N_DEC-1:0]  word_frame;
    wire [64*N_DEC-1:0] word_data;
    wire [N_DEC-1:0]    word_pop;

    link_rx #(
        .N_DEC (N_DEC)
    ) u_link_rx (
        .clk         (clk),
        .rst_n       (reset_n),
        .scan_en     (scan_en),
        .lnk_valid   (lnk_valid),
        .lnk_ready   (lnk_ready),
        .lnk_dec     (lnk_dec),
        .lnk_frame   (lnk_frame),
        .lnk_data    (lnk_data),
        .lnk_credit  (lnk_credit),
        .word_valid  (word_valid),
        .word_frame  (word_frame),
        .word_data   (word_data),
        .word_pop    (word_pop)
    );

    wire [35:0]      fq_width;
    wire [31:0]      fq_height;
    wire [3:0]       fq_commit;
    wire [2:0]       fq_write_ptr;
    wire [2:0]       fq_release_ptr;
    wire [159:0]     step_committed;
    wire [N_DEC-1:0] decoder_starved;

    plane_cfg #(
        .N_DEC (N_DEC)
    ) u_plane_cfg (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .decoder_starved (decoder_starved),
        .fq_width        (fq_width),
        .fq_height       (fq_height),
        .fq_commit       (fq_commit),
        .fq_write_ptr    (fq_write_ptr),
        .fq_release_ptr  (fq_release_ptr),
        .step_committed  (step_committed)
    );

    // ------------------------------------------------------------------------
    // Decoders and dequantizers
    // ------------------------------------------------------------------------

    // band ownership, the decoder table of the specification
    function integer band_owner;
        input integer decoders;
        input integer band;
        begin
            case (decoders)
                3:       band_owner = (band == 0 || band == 1 || band == 4 || band == 7) ? 0 :
                                      (band == 2 || band == 5 || band == 8) ? 1 : 2;
                5:       band_owner = (band <= 3) ? 0 : ((band >= 7) ? band - 6 : 4);
                6:       band_owner = (band <= 3) ? 0 : ((band >= 7) ? band - 6 : ((band == 6) ? 5 : 4));
                default: band_owner = (band == 0) ? 0 : 1 + (band - 1) % 3;
            endcase
        end
    endfunction

    // bands of one decoder
    function [9:0] band_set;
        input integer decoders;
        input integer index;
        integer band;
        begin
            band_set = 10'b0;
            for (band = 0; band < 10; band = band + 1)
                band_set[band] = (band_owner(decoders, band) == index);
        end
    endfunction

    reg  [9:0]           coef_pop;
    wire [10*N_DEC-1:0]  decoder_coef_valid;
    wire [160*N_DEC-1:0] decoder_coef_data;

    genvar d;
    generate
        for (d = 0; d < N_DEC; d = d + 1) begin : g_decoder
            wire        q_valid;
            wire [3:0]  q_band;
            wire [15:0] q_value;
            wire [15:0] q_step;

            localparam [9:0] BANDS = band_set(N_DEC, d);

            gr_decoder #(
                .BANDS    (BANDS),
                .DEPTH_L1 (DEPTH_L1),
                .DEPTH_L2 (DEPTH_L2),
                .DEPTH_L3 (DEPTH_L3)
            ) u_decoder (
                .clk            (clk),
                .rst_n          (reset_n),
                .scan_en        (scan_en),
                .word_valid     (word_valid[d]),
                .word_frame     (word_frame[2*d +: 2]),
                .word_data      (word_data[64*d +: 64]),
                .word_pop       (word_pop[d]),
                .fq_width       (fq_width),
                .fq_height      (fq_height),
                .fq_commit      (fq_commit),
                .fq_write_ptr   (fq_write_ptr),
                .step_committed (step_committed),
                .coef_pop       (coef_pop),
                .out_valid      (q_valid),
                .out_band       (q_band),
                .out_q          (q_value),
                .out_step       (q_step),
                .starved        (decoder_starved[d])
            );

            dequant #(
                .BANDS (BANDS)
            ) u_dequant (
                .clk        (clk),
                .rst_n      (reset_n),
                .in_valid   (q_valid),
                .in_band    (q_band),
                .in_q       (q_value),
                .in_step    (q_step),
                .coef_valid (decoder_coef_valid[10*d +: 10]),
                .coef_data  (decoder_coef_data[160*d +: 160])
            );
        end
    endgenerate

    wire [9:0]   coef_valid;
    wire [159:0] coef_data;

    genvar band;
    generate
        for (band = 0; band < 10; band = band + 1) begin : g_owner
            localparam OWNER = band_owner(N_DEC, band);

            assign coef_valid[band]          = decoder_coef_valid[10*OWNER + band];
            assign coef_data[16*band +: 16]  = decoder_coef_data[160*OWNER + 16*band +: 16];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Level clocks
    // ------------------------------------------------------------------------

    wire level2_clock_enable;
    wire level3_clock_enable;
    wire level2_clk;
    wire level3_clk;

    clock_gate u_level2_gate (
        .clk         (clk),
        .enable      (level2_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (level2_clk)
    );

    clock_gate u_level3_gate (
        .clk         (clk),
        .enable      (level3_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (level3_clk)
    );

    // ------------------------------------------------------------------------
    // Band FIFOs: bands 0 to 9, then the LL links into levels 2 and 1
    // ------------------------------------------------------------------------

    wire [11:0]  fifo_push;
    wire [191:0] fifo_push_data;
    wire [11:0]  fifo_pop;
    wire [191:0] fifo_head;
    wire [11:0]  fifo_has_one;
    wire [35:0]  fifo_has_room;

    wire        level1_pop;
    wire        level2_pop;
    wire        level3_pop;
    wire        level2_out_valid;
    wire [15:0] level2_out_data;
    wire        level3_out_valid;
    wire [15:0] level3_out_data;

    assign fifo_push      = {level2_out_valid, level3_out_valid, coef_valid};
    assign fifo_push_data = {level2_out_data, level3_out_data, coef_data};
    assign fifo_pop       = {level1_pop, level2_pop, {3{level1_pop}}, {3{level2_pop}}, {4{level3_pop}}};

    genvar b;
    generate
        for (b = 0; b < 12; b = b + 1) begin : g_band
            localparam DEPTH = (b == 11) ? DEPTH_LL1 :
                               (b == 10) ? DEPTH_LL2 :
                               (b >= 7)  ? DEPTH_L1 :
                               (b >= 4)  ? DEPTH_L2 : DEPTH_L3;

            band_fifo #(
                .DEPTH (DEPTH)
            ) u_fifo (
                .clk       (clk),
                .rst_n     (reset_n),
                .scan_en   (scan_en),
                .push      (fifo_push[b]),
                .push_data (fifo_push_data[16*b +: 16]),
                .pop       (fifo_pop[b]),
                .pop_data  (fifo_head[16*b +: 16]),
                .has_one   (fifo_has_one[b]),
                .has_room  (fifo_has_room[3*b +: 3])
            );
        end
    endgenerate

    // pops return credits to the decoders one cycle later
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            coef_pop <= 10'd0;
        end else begin
            coef_pop <= fifo_pop[9:0];
        end
    end

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    wire       level1_start;
    wire [1:0] level1_kind;
    wire       level1_first;
    wire       level1_sof;
    wire [8:0] level1_width;
    wire       level1_busy;
    wire       level2_start;
    wire [1:0] level2_kind;
    wire       level2_first;
    wire [8:0] level2_width;
    wire       level2_busy;
    wire       level3_start;
    wire [1:0] level3_kind;
    wire       level3_first;
    wire [8:0] level3_width;
    wire       level3_busy;

    plane_sched u_plane_sched (
        .clk                 (clk),
        .rst_n               (reset_n),
        .fq_width            (fq_width),
        .fq_height           (fq_height),
        .fq_write_ptr        (fq_write_ptr),
        .fq_release_ptr      (fq_release_ptr),
        .level1_start        (level1_start),
        .level1_kind         (level1_kind),
        .level1_first        (level1_first),
        .level1_sof          (level1_sof),
        .level1_width        (level1_width),
        .level1_busy         (level1_busy),
        .level2_start        (level2_start),
        .level2_kind         (level2_kind),
        .level2_first        (level2_first),
        .level2_width        (level2_width),
        .level2_busy         (level2_busy),
        .level2_clock_enable (level2_clock_enable),
        .level3_start        (level3_start),
        .level3_kind         (level3_kind),
        .level3_first        (level3_first),
        .level3_width        (level3_width),
        .level3_busy         (level3_busy),
        .level3_clock_enable (level3_clock_enable)
    );

    // ------------------------------------------------------------------------
    // Level 3: bands 0 to 3, output to the level-2 LL link
    // ------------------------------------------------------------------------

    wire        level3_step;
    wire        level3_step_first;
    wire        level3_step_flush;
    wire [15:0] level3_low_sample;
    wire [15:0] level3_high_sample;
    wire [15:0] level3_high_odd_sample;
    wire        level3_enable;
    wire        level3_write;
    wire [8:0]  level3_address;
    wire [63:0] level3_write_data;
    wire [63:0] level3_read_data;

    hsynth u_level3_horizontal (
        .clk        (level3_clk),
        .rst_n      (reset_n),
        .step       (level3_step),
        .step_first (level3_step_first),
        .step_flush (level3_step_flush),
        .low_even   (fifo_head[16*0 +: 16]),
        .low_odd    (fifo_head[16*1 +: 16]),
        .high_even  (fifo_head[16*2 +: 16]),
        .high_odd   (fifo_head[16*3 +: 16]),
        .low_sample      (level3_low_sample),
        .high_sample     (level3_high_sample),
        .high_odd_sample (level3_high_odd_sample)
    );

    vsynth #(
        .LEVEL (3)
    ) u_level3_vertical (
        .clk               (level3_clk),
        .rst_n             (reset_n),
        .pass_start        (level3_start),
        .pass_kind         (level3_kind),
        .pass_first        (level3_first),
        .pass_sof          (1'b0),
        .pass_width        (level3_width),
        .pass_busy         (level3_busy),
        .band_has_one      (fifo_has_one[3:0]),
        .band_pop          (level3_pop),
        .step              (level3_step),
        .step_first        (level3_step_first),
        .step_flush        (level3_step_flush),
        .low_sample        (level3_low_sample),
        .high_sample       (level3_high_sample),
        .high_odd_sample   (level3_high_odd_sample),
        .out_room          (fifo_has_room[30 +: 3]),
        .out_valid         (level3_out_valid),
        .out_data          (level3_out_data),
        .out_sof           (),
        .buffer_enable     (level3_enable),
        .buffer_write      (level3_write),
        .buffer_address    (level3_address),
        .buffer_write_data (level3_write_data),
        .buffer_read_data  (level3_read_data),
        .even_enable       (),
        .even_write        (),
        .even_address      (),
        .even_write_data   (),
        .even_read_data    (64'd0)
    );

    sram_256x64 u_l3 (
        .clk        (level3_clk),
        .enable     (level3_enable),
        .write      (level3_write),
        .address    (level3_address[7:0]),
        .write_data (level3_write_data),
        .read_data  (level3_read_data)
    );

    // ------------------------------------------------------------------------
    // Level 2: LL link and bands 4 to 6, output to the level-1 LL link
    // ------------------------------------------------------------------------

    wire        level2_step;
    wire        level2_step_first;
    wire        level2_step_flush;
    wire [15:0] level2_low_sample;
    wire [15:0] level2_high_sample;
    wire [15:0] level2_high_odd_sample;
    wire        level2_enable;
    wire        level2_write;
    wire [8:0]  level2_address;
    wire [63:0] level2_write_data;
    wire [63:0] level2_read_data;

    hsynth u_level2_horizontal (
        .clk        (level2_clk),
        .rst_n      (reset_n),
        .step       (level2_step),
        .step_first (level2_step_first),
        .step_flush (level2_step_flush),
        .low_even   (fifo_head[16*10 +: 16]),
        .low_odd    (fifo_head[16*4 +: 16]),
        .high_even  (fifo_head[16*5 +: 16]),
        .high_odd   (fifo_head[16*6 +: 16]),
        .low_sample      (level2_low_sample),
        .high_sample     (level2_high_sample),
        .high_odd_sample (level2_high_odd_sample)
    );

    vsynth #(
        .LEVEL (2)
    ) u_level2_vertical (
        .clk               (level2_clk),
        .rst_n             (reset_n),
        .pass_start        (level2_start),
        .pass_kind         (level2_kind),
        .pass_first        (level2_first),
        .pass_sof          (1'b0),
        .pass_width        (level2_width),
        .pass_busy         (level2_busy),
        .band_has_one      ({fifo_has_one[6:4], fifo_has_one[10]}),
        .band_pop          (level2_pop),
        .step              (level2_step),
        .step_first        (level2_step_first),
        .step_flush        (level2_step_flush),
        .low_sample        (level2_low_sample),
        .high_sample       (level2_high_sample),
        .high_odd_sample   (level2_high_odd_sample),
        .out_room          (fifo_has_room[33 +: 3]),
        .out_valid         (level2_out_valid),
        .out_data          (level2_out_data),
        .out_sof           (),
        .buffer_enable     (level2_enable),
        .buffer_write      (level2_write),
        .buffer_address    (level2_address),
        .buffer_write_data (level2_write_data),
        .buffer_read_data  (level2_read_data),
        .even_enable       (),
        .even_write        (),
        .even_address      (),
        .even_write_data   (),
        .even_read_data    (64'd0)
    );

    sram_512x64 u_l2 (
        .clk        (level2_clk),
        .enable     (level2_enable),
        .write      (level2_write),
        .address    (level2_address),
        .write_data (level2_write_data),
        .read_data  (level2_read_data)
    );

    // ------------------------------------------------------------------------
    // Level 1: LL link and bands 7 to 9, output to the sample port
    // ------------------------------------------------------------------------

    wire        level1_step;
    wire        level1_step_first;
    wire        level1_step_flush;
    wire [15:0] level1_low_sample;
    wire [15:0] level1_high_sample;
    wire [15:0] level1_high_odd_sample;
    wire        level1_out_valid;
    wire [15:0] level1_out_data;
    wire        level1_out_sof;
    wire        level1_out_room;
    wire        level1_high_enable;
    wire        level1_high_write;
    wire [8:0]  level1_high_address;
    wire [63:0] level1_high_write_data;
    wire [63:0] level1_high_read_data;
    wire        level1_even_enable;
    wire        level1_even_write;
    wire [8:0]  level1_even_address;
    wire [63:0] level1_even_write_data;
    wire [63:0] level1_even_read_data;

    hsynth u_level1_horizontal (
        .clk        (clk),
        .rst_n      (reset_n),
        .step       (level1_step),
        .step_first (level1_step_first),
        .step_flush (level1_step_flush),
        .low_even   (fifo_head[16*11 +: 16]),
        .low_odd    (fifo_head[16*7 +: 16]),
        .high_even  (fifo_head[16*8 +: 16]),
        .high_odd   (fifo_head[16*9 +: 16]),
        .low_sample      (level1_low_sample),
        .high_sample     (level1_high_sample),
        .high_odd_sample (level1_high_odd_sample)
    );

    vsynth #(
        .LEVEL (1)
    ) u_level1_vertical (
        .clk               (clk),
        .rst_n             (reset_n),
        .pass_start        (level1_start),
        .pass_kind         (level1_kind),
        .pass_first        (level1_first),
        .pass_sof          (level1_sof),
        .pass_width        (level1_width),
        .pass_busy         (level1_busy),
        .band_has_one      ({fifo_has_one[9:7], fifo_has_one[11]}),
        .band_pop          (level1_pop),
        .step              (level1_step),
        .step_first        (level1_step_first),
        .step_flush        (level1_step_flush),
        .low_sample        (level1_low_sample),
        .high_sample       (level1_high_sample),
        .high_odd_sample   (level1_high_odd_sample),
        .out_room          ({3{level1_out_room}}),
        .out_valid         (level1_out_valid),
        .out_data          (level1_out_data),
        .out_sof           (level1_out_sof),
        .buffer_enable     (level1_high_enable),
        .buffer_write      (level1_high_write),
        .buffer_address    (level1_high_address),
        .buffer_write_data (level1_high_write_data),
        .buffer_read_data  (level1_high_read_data),
        .even_enable       (level1_even_enable),
        .even_write        (level1_even_write),
        .even_address      (level1_even_address),
        .even_write_data   (level1_even_write_data),
        .even_read_data    (level1_even_read_data)
    );

    sram_512x64 u_l1_h (
        .clk        (clk),
        .enable     (level1_high_enable),
        .write      (level1_high_write),
        .address    (level1_high_address),
        .write_data (level1_high_write_data),
        .read_data  (level1_high_read_data)
    );

    sram_512x64 u_l1_e (
        .clk        (clk),
        .enable     (level1_even_enable),
        .write      (level1_even_write),
        .address    (level1_even_address),
        .write_data (level1_even_write_data),
        .read_data  (level1_even_read_data)
    );

    // ------------------------------------------------------------------------
    // Sample port
    // ------------------------------------------------------------------------

    pix_out u_pix_out (
        .clk          (clk),
        .rst_n        (reset_n),
        .sample_valid (level1_out_valid),
        .sample_data  (level1_out_data),
        .sample_sof   (level1_out_sof),
        .sample_room  (level1_out_room),
        .pix_valid    (pix_valid),
        .pix_ready    (pix_ready),
        .pix_data     (pix_data),
        .pix_sof      (pix_sof)
    );

endmodule
