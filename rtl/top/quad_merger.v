// ----------------------------------------------------------------------------
// quad_merger.v  Merges four plane samples into Bayer quads
// ----------------------------------------------------------------------------
module quad_merger (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // partition samples
    input  wire [3:0]  pix_valid,
    output wire [3:0]  pix_ready,
    input  wire [47:0] pix_data,

    // frame sizes in units of 16 pixels
    input  wire        size_valid,
    input  wire [8:0]  size_width,
    input  wire [7:0]  size_height,

    // quads
    output reg         quad_valid,
    input  wire        quad_ready,
    output reg  [63:0] quad_data,
    output reg         quad_sof,
    output reg         quad_eol,

    // frame events
    output reg         frame_start,
    output reg         frame_done
);

    localparam DEPTH         = 48;
    localparam INDEX_BITS    = 6;
    localparam LAST_PLACE    = DEPTH - 1;
    localparam UP_STAGES     = 3;
    localparam DOWN_STAGES   = 2;
    localparam STOP_SAMPLES  = 16;

    // When the merger decides to stop, its input stages hold samples, and
    // the partition sends one in each cycle until pix_ready is low at its
    // pin, then its own 16.
    localparam STOP_TRIP     = UP_STAGES + 1 + DOWN_STAGES;
    localparam STOP_FILL     = DEPTH - STOP_SAMPLES - STOP_TRIP;

    // pix_ready rises again at a fill of STOP_FILL - 1 = 25. The first new
    // sample is written in the 14th cycle from that decision: the deciding
    // cycle, the ready register, the stages down, the partition's restart
    // (its first sample comes 6 or 7 cycles after pix_ready rises at its
    // pin) and the stages up. With a quad taken in every cycle, 12 samples
    // are still queued in that cycle.

    // ------------------------------------------------------------------------
    // Plane queues
    // ------------------------------------------------------------------------

    wire [3:0]  queue_ready;
    wire [47:0] queue_head;
    wire        take;

    genvar plane;
    genvar place;
    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : plane_queue
            // Partition side pin registers, then stages along the strip
            wire        arrive_valid;
            wire [11:0] arrive_data;

            pipeline_register #(
                .WIDTH  (13),
                .STAGES (UP_STAGES)
            ) u_sample_pipe (
                .clk    (clk),
                .rst_n  (rst_n),
                .d      ({pix_valid[plane], pix_data[12*plane +: 12]}),
                .q      ({arrive_valid, arrive_data})
            );

            reg [INDEX_BITS-1:0] write_index;
            reg [INDEX_BITS-1:0] read_index;
            reg [INDEX_BITS:0]   fill;
            reg                  ready_out;

            // One clock gate per sample place, open only in the cycle that
            // writes it
            wire [12 * DEPTH - 1:0] samples;

            for (place = 0; place < DEPTH; place = place + 1) begin : g_place
                wire       place_clk;
                reg [11:0] sample;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (arrive_valid & (write_index == place)),
                    .test_enable (scan_en),
                    .gated_clk   (place_clk)
                );

                always @(posedge place_clk) begin
                    sample <= arrive_data;
                end

                assign samples[12 * place +: 12] = sample;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_index <= {INDEX_BITS{1'b0}};
                    read_index  <= {INDEX_BITS{1'b0}};
                    fill        <= {(INDEX_BITS+1){1'b0}};
                    ready_out   <= 1'b0;
                end else begin
                    if (arrive_valid) begin
                        if (write_index == LAST_PLACE)
                            write_index <= {INDEX_BITS{1'b0}};
                        else
                            write_index <= write_index + 1'b1;
                    end
                    if (take) begin
                        if (read_index == LAST_PLACE)
                            read_index <= {INDEX_BITS{1'b0}};
                        else
                            read_index <= read_index + 1'b1;
                    end
                    if (arrive_valid & ~take)
                        fill <= fill + 1'b1;
                    else if (take & ~arrive_valid)
                        fill <= fill - 1'b1;
                    ready_out <= (fill < STOP_FILL);
                end
            end

            // the last stage sits at the partition's pin
            pipeline_register #(
                .WIDTH  (1),
                .STAGES (DOWN_STAGES)
            ) u_ready_pipe (
                .clk    (clk),
                .rst_n  (rst_n),
                .d      (ready_out),
                .q      (pix_ready[plane])
            );

            // The head select takes places 0 to 31 and 32 to 47 apart, so
            // that the upper places add one 2:1 level to the top's worst setup
            // path rather than a deeper select of all 48.
            wire [11:0] head_low  = samples[12 * read_index[4:0] +: 12];
            wire [11:0] head_high = samples[12 * (6'd32 + {2'b00, read_index[3:0]}) +: 12];

            assign queue_ready[plane]           = (fill != {(INDEX_BITS+1){1'b0}});
            assign queue_head[12*plane +: 12]   = read_index[5] ? head_high : head_low;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Frame sizes
    // ------------------------------------------------------------------------

    reg [7:0] size_last_unit_column [0:3];
    reg [7:0] size_last_unit_row    [0:3];
    reg [1:0] size_write_index;
    reg [1:0] size_read_index;
    reg [2:0] size_fill;
    wire      frame_end;

    always @(posedge clk) begin
        if (size_valid) begin
            size_last_unit_column[size_write_index] <= size_width[7:0] - 8'd1;
            size_last_unit_row[size_write_index]    <= size_height - 8'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            size_write_index <= 2'd0;
            size_read_index  <= 2'd0;
            size_fill        <= 3'd0;
        end else begin
            if (size_valid)
                size_write_index <= size_write_index + 2'd1;
            if (frame_end)
                size_read_index <= size_read_index + 2'd1;
            if (size_valid & ~frame_end)
                size_fill <= size_fill + 3'd1;
            else if (frame_end & ~size_valid)
                size_fill <= size_fill - 3'd1;
        end
    end

    // a plane row is 8 samples per width unit, a frame 8 rows per height unit
    wire [10:0] last_column = {size_last_unit_column[size_read_index], 3'b111};
    wire [10:0] last_row    = {size_last_unit_row[size_read_index], 3'b111};

    // ------------------------------------------------------------------------
    // Quad assembly
    // ------------------------------------------------------------------------

    reg  [10:0] column;
    reg  [10:0] row;
    reg         skid_valid;
    reg  [63:0] skid_data;
    reg         skid_sof;
    reg         skid_eol;
    reg         skid_last;
    reg         quad_last;

    wire        quad_offered = (queue_ready == 4'b1111) && (size_fill != 3'd0);
    wire        offer_sof    = (column == 11'd0) && (row == 11'd0);
    wire        offer_eol    = (column == last_column);
    wire        offer_last   = offer_eol && (row == last_row);
    wire [63:0] offer_data   = {4'd0, queue_head[47:36], 4'd0, queue_head[35:24],
                                4'd0, queue_head[23:12], 4'd0, queue_head[11:0]};

    assign take      = quad_offered & ~skid_valid;
    assign frame_end = take & offer_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column      <= 11'd0;
            row         <= 11'd0;
            frame_start <= 1'b0;
        end else begin
            frame_start <= take & offer_sof;
            if (take) begin
                if (offer_eol) begin
                    column <= 11'd0;
                    row    <= offer_last ? 11'd0 : row + 11'd1;
                end else begin
                    column <= column + 11'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Quad pin registers
    // ------------------------------------------------------------------------

    // quad_ready steers the pin registers directly: a valid/ready sender must
    // present the next quad in the cycle after a transfer. The skid register
    // keeps the assembly side on a registered ready.
    wire output_free = ~quad_valid | quad_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quad_valid <= 1'b0;
            quad_data  <= 64'd0;
            quad_sof   <= 1'b0;
            quad_eol   <= 1'b0;
            quad_last  <= 1'b0;
            skid_valid <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            frame_done <= quad_valid & quad_ready & quad_last;
            if (output_free) begin
                quad_valid <= skid_valid | take;
                skid_valid <= 1'b0;
                if (skid_valid) begin
                    quad_data <= skid_data;
                    quad_sof  <= skid_sof;
                    quad_eol  <= skid_eol;
                    quad_last <= skid_last;
                end else if (take) begin
                    quad_data <= offer_data;
                    quad_sof  <= offer_sof;
                    quad_eol  <= offer_eol;
                    quad_last <= offer_last;
                end
            end else if (take) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (take) begin
            skid_data <= offer_data;
            skid_sof  <= offer_sof;
            skid_eol  <= offer_eol;
            skid_last <= offer_last;
        end
    end

endmodule
