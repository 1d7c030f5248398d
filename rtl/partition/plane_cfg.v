// ----------------------------------------------------------------------------
// plane_cfg.v  Configuration registers, steps and frame queue
// ----------------------------------------------------------------------------
module plane_cfg #(
    parameter N_DEC = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 cfg_valid,
    input  wire                 cfg_write,
    input  wire [4:0]           cfg_addr,
    input  wire [15:0]          cfg_wdata,
    output reg  [15:0]          cfg_rdata,

    input  wire [N_DEC - 1:0]   decoder_starved,

    output wire [35:0]          fq_width,
    output wire [31:0]          fq_height,
    output wire [3:0]           fq_commit,
    output reg  [2:0]           fq_write_ptr,
    input  wire [2:0]           fq_release_ptr,
    output wire [159:0]         step_committed
);

    localparam [4:0] ADDRESS_FRAME_W    = 5'h10;
    localparam [4:0] ADDRESS_FRAME_PUSH = 5'h11;
    localparam [4:0] ADDRESS_STATUS     = 5'h18;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    reg        request_valid;
    reg        request_write;
    reg [4:0]  request_address;
    reg [15:0] request_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid   <= 1'b0;
            request_write   <= 1'b0;
            request_address <= 5'd0;
            request_data    <= 16'd0;
        end else begin
            request_valid   <= cfg_valid;
            request_write   <= cfg_write;
            request_address <= cfg_addr;
            request_data    <= cfg_wdata;
        end
    end

    wire write_access = request_valid & request_write;
    wire read_access  = request_valid & ~request_write;
    wire push         = write_access & (request_address == ADDRESS_FRAME_PUSH);

    // ------------------------------------------------------------------------
    // Steps: shadow and committed sets
    // ------------------------------------------------------------------------

    // The steps and the frame queue load rarely, so each register set has
    // a clock gate that opens only in the cycle that writes it, and during
    // reset. A simulator applies an asynchronous reset that is low from time
    // zero only at a clock edge, so the gates pass the clock while it lasts.
    reg [159:0] shadow_steps;
    reg [159:0] committed_steps;

    wire commit_steps = push & request_data[9];
    wire commit_clk;

    clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (commit_steps | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (commit_clk)
    );

    always @(posedge commit_clk or negedge rst_n) begin
        if (!rst_n) begin
            committed_steps <= {10{16'd16}};
        end else begin
            committed_steps <= shadow_steps;
        end
    end

    genvar b;
    generate
        for (b = 0; b < 10; b = b + 1) begin : step
            wire step_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((write_access & (request_address == b)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (step_clk)
            );

            always @(posedge step_clk or negedge rst_n) begin
                if (!rst_n) begin
                    shadow_steps[16 * b +: 16] <= 16'd16;
                end else begin
                    shadow_steps[16 * b +: 16] <= request_data;
                end
            end
        end
    endgenerate

    assign step_committed = committed_steps;

    // ------------------------------------------------------------------------
    // Frame queue
    // ------------------------------------------------------------------------

    // The parser holds a frame header while four frames are in flight, so a
    // push never meets a full queue.
    reg [8:0] width_staging;

    wire [1:0] push_entry = fq_write_ptr[1:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            width_staging <= 9'd0;
            fq_write_ptr  <= 3'd0;
        end else begin
            if (write_access & (request_address == ADDRESS_FRAME_W))
                width_staging <= request_data[8:0];
            if (push)
                fq_write_ptr <= fq_write_ptr + 3'd1;
        end
    end

    // One register set per entry, written through fixed selects. Yosys reads
    // a write to a variable part-select as a select at a negative position,
    // which simulates as unknown bits in Verilator.
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : queue
            reg [8:0] width;
            reg [7:0] height;
            reg       commit;
            wire      entry_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((push & (push_entry == e)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    width  <= 9'd0;
                    height <= 8'd0;
                    commit <= 1'b0;
                end else begin
                    width  <= width_staging;
                    height <= request_data[7:0];
                    commit <= request_data[9];
                end
            end

            assign fq_width[9 * e +: 9]  = width;
            assign fq_height[8 * e +: 8] = height;
            assign fq_commit[e]          = commit;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Status and read data
    // ------------------------------------------------------------------------

    reg        starved_sticky;
    reg        read_done;
    reg [15:0] read_data;

    wire [2:0]  frames_queued = fq_write_ptr - fq_release_ptr;
    wire        status_read   = read_access & (request_address == ADDRESS_STATUS);

    reg  [15:0] read_value;
    always @(*) begin
        read_value = 16'd0;
        if (request_address < 5'd10)
            read_value = shadow_steps[16 * request_address[3:0] +: 16];
        else if (request_address == ADDRESS_STATUS)
            read_value = {7'd0, starved_sticky, 5'd0, frames_queued};
    end

    // a starve in the cycle of the clearing read stays set
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            starved_sticky <= 1'b0;
            read_done      <= 1'b0;
            read_data      <= 16'd0;
            cfg_rdata      <= 16'd0;
        end else begin
            starved_sticky <= (starved_sticky & ~status_read) | (|decoder_starved);
            read_done      <= read_access;
            if (read_access)
                read_data <= read_value;
            if (read_done)
                cfg_rdata <= read_data;
        end
    end

endmodule
