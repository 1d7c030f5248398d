// ----------------------------------------------------------------------------
// link_sender.v  Credited substream link to one partition
// ----------------------------------------------------------------------------
module link_sender #(
    parameter N_DEC = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    // region state and read requests
    input  wire [N_DEC-1:0] region_ready,
    input  wire [N_DEC-1:0] region_drop,
    output reg              read_request,
    output reg  [2:0]       read_request_decoder,
    input  wire             read_grant,

    // read responses
    input  wire             response_next,
    input  wire             response_valid,
    input  wire [63:0]      response_data,
    input  wire [2:0]       response_decoder,
    input  wire [1:0]       response_frame,

    // link
    output reg              lnk_valid,
    input  wire             lnk_ready,
    output reg  [2:0]       lnk_dec,
    output reg  [1:0]       lnk_frame,
    output reg  [63:0]      lnk_data,
    input  wire [N_DEC-1:0] lnk_credit
);

    localparam       FIFO_DEPTH = 3'd4;
    localparam [3:0] DECODERS   = N_DEC;
    localparam [2:0] LAST       = N_DEC - 1;

    // ------------------------------------------------------------------------
    // Partition side inputs
    // ------------------------------------------------------------------------

    reg             partition_ready;
    reg [N_DEC-1:0] credit_return;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partition_ready <= 1'b0;
            credit_return   <= {N_DEC{1'b0}};
        end else begin
            partition_ready <= lnk_ready;
            credit_return   <= lnk_credit;
        end
    end

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    wire [N_DEC-1:0] granted_decoder;
    wire [N_DEC-1:0] credit_available;
    reg              read_request_drop;

    genvar decoder;
    generate
        for (decoder = 0; decoder < N_DEC; decoder = decoder + 1) begin : credit_counter
            reg [2:0] credit;

            localparam [2:0] INDEX = decoder;

            // a dropped word takes no credit
            wire credit_taken = granted_decoder[decoder] & ~read_request_drop;

            assign granted_decoder[decoder]  = read_grant && (read_request_decoder == INDEX);
            assign credit_available[decoder] = (credit != 3'd0);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    credit <= FIFO_DEPTH;
                else if (credit_return[decoder] & ~credit_taken)
                    credit <= credit + 3'd1;
                else if (credit_taken & ~credit_return[decoder])
                    credit <= credit - 3'd1;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Round robin
    // ------------------------------------------------------------------------

    // The decoder granted in this cycle sits out one pick, because its credit
    // and region flags only show the grant after the edge.
    // A word that the watchdog flushed is read and dropped without a credit.
    wire [N_DEC-1:0] candidate = region_ready & ~granted_decoder &
                                 (region_drop | (credit_available & {N_DEC{partition_ready}}));

    wire [7:0] candidate_wide = {{(8-N_DEC){1'b0}}, candidate};

    reg [2:0] next_decoder;
    reg [2:0] pick;
    reg       pick_found;
    reg [3:0] position;
    integer   offset;

    always @(*) begin
        pick       = 3'd0;
        pick_found = 1'b0;
        for (offset = 0; offset < N_DEC; offset = offset + 1) begin
            position = {1'b0, next_decoder} + offset[3:0];
            if (position >= DECODERS)
                position = position - DECODERS;
            if (!pick_found && candidate_wide[position[2:0]]) begin
                pick_found = 1'b1;
                pick       = position[2:0];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request         <= 1'b0;
            read_request_decoder <= 3'd0;
            read_request_drop    <= 1'b0;
            next_decoder         <= 3'd0;
        end else if (!read_request || read_grant) begin
            read_request <= pick_found;
            if (pick_found) begin
                read_request_decoder <= pick;
                read_request_drop    <= region_drop[pick];
                next_decoder         <= (pick == LAST) ? 3'd0 : pick + 3'd1;
            end
        end
    end

    // Dropped reads, in step with the buffer's three-cycle read
    reg [2:0] drop_pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drop_pipe <= 3'd0;
        else
            drop_pipe <= {drop_pipe[1:0], read_grant & read_request_drop};
    end

    // ------------------------------------------------------------------------
    // Link registers
    // ------------------------------------------------------------------------

    // The gate opens one cycle ahead of each word and stays open for the
    // cycle that clears lnk_valid behind the last one. It is open in reset,
    // so lnk_valid is also reset on clock edges, which a reset held low from
    // power-up needs in event-driven simulation.
    reg  gate_enable;
    wire link_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            gate_enable <= 1'b1;
        else
            gate_enable <= response_next | response_valid;
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (link_clk)
    );

    always @(posedge link_clk or negedge rst_n) begin
        if (!rst_n)
            lnk_valid <= 1'b0;
        else
            lnk_valid <= response_valid & ~drop_pipe[2];
    end

    always @(posedge link_clk) begin
        lnk_dec   <= response_decoder;
        lnk_frame <= response_frame;
        lnk_data  <= response_data;
    end

endmodule
