// ----------------------------------------------------------------------------
// link_rx.v  Link receiver with one word FIFO per decoder
// ----------------------------------------------------------------------------
module link_rx #(
    parameter N_DEC = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 lnk_valid,
    output reg                  lnk_ready,
    input  wire [2:0]           lnk_dec,
    input  wire [1:0]           lnk_frame,
    input  wire [63:0]          lnk_data,
    output reg  [N_DEC - 1:0]   lnk_credit,

    output wire [N_DEC - 1:0]   word_valid,
    output wire [2 * N_DEC - 1:0] word_frame,
    output wire [64 * N_DEC - 1:0] word_data,
    input  wire [N_DEC - 1:0]   word_pop
);

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    reg        link_valid;
    reg [2:0]  link_decoder;
    reg [1:0]  link_frame;
    reg [63:0] link_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_valid   <= 1'b0;
            link_decoder <= 3'd0;
            link_frame   <= 2'd0;
            link_data    <= 64'd0;
            lnk_ready    <= 1'b0;
            lnk_credit   <= {N_DEC{1'b0}};
        end else begin
            link_valid   <= lnk_valid;
            link_decoder <= lnk_dec;
            link_frame   <= lnk_frame;
            link_data    <= lnk_data;
            lnk_ready    <= 1'b1;
            lnk_credit   <= word_pop;
        end
    end

    // ------------------------------------------------------------------------
    // Decoder FIFOs
    // ------------------------------------------------------------------------

    // The sender holds one credit per free place, so a FIFO is never written
    // while full and needs no full check.
    genvar d;
    genvar e;
    generate
        for (d = 0; d < N_DEC; d = d + 1) begin : fifo
            reg [2:0]  write_ptr;
            reg [2:0]  read_ptr;

            wire         push = link_valid & (link_decoder == d);
            wire [263:0] entries;

            // One clock gate per entry, open in the cycle that writes it and
            // during reset, which a simulator applies only at a clock edge
            // when it is low from time zero.
            for (e = 0; e < 4; e = e + 1) begin : g_entry
                wire       entry_clk;
                reg [65:0] data;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      ((push & (write_ptr[1:0] == e)) | ~rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        data <= 66'd0;
                    end else begin
                        data <= {link_frame, link_data};
                    end
                end

                assign entries[66 * e +: 66] = data;
            end

            wire [65:0] head = entries[66 * read_ptr[1:0] +: 66];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_ptr <= 3'd0;
                    read_ptr  <= 3'd0;
                end else begin
                    if (push)
                        write_ptr <= write_ptr + 3'd1;
                    if (word_pop[d])
                        read_ptr <= read_ptr + 3'd1;
                end
            end

            assign word_valid[d]            = (write_ptr != read_ptr);
            assign word_frame[2 * d +: 2]   = head[65:64];
            assign word_data[64 * d +: 64]  = head[63:0];
        end
    endgenerate

endmodule
