// ----------------------------------------------------------------------------
// band_fifo.v  Coefficient FIFO with registered fill flags
// ----------------------------------------------------------------------------
module band_fifo #(
    parameter DEPTH = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        push,
    input  wire [15:0] push_data,

    input  wire        pop,
    output wire [15:0] pop_data,

    output reg         has_one,
    output reg  [2:0]  has_room
);

    localparam POINTER_BITS = $clog2(DEPTH);

    reg [POINTER_BITS-1:0] write_pointer;
    reg [POINTER_BITS-1:0] read_pointer;
    reg [POINTER_BITS:0]   count;

    wire [POINTER_BITS:0] count_next = count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};

    // storage, one clock gate per entry
    // An entry's clock runs only in the cycle that writes it, so the entries
    // hold without a load enable.
    wire [16 * DEPTH - 1:0] entry_data;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire       entry_clk;
            reg [15:0] data;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (write_pointer == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= push_data;
            end

            assign entry_data[16 * e +: 16] = data;
        end
    endgenerate

    assign pop_data = entry_data[16 * read_pointer +: 16];

    // pointers and count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer  <= {POINTER_BITS{1'b0}};
            count         <= {(POINTER_BITS + 1){1'b0}};
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count_next;
        end
    end

    // flags for the next cycle's decisions: data, and room for 2, 4 or 6 more
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            has_one  <= 1'b0;
            has_room <= 3'b111;
        end else begin
            has_one     <= count_next != {(POINTER_BITS + 1){1'b0}};
            has_room[0] <= count_next <= DEPTH - 2;
            has_room[1] <= count_next <= DEPTH - 4;
            has_room[2] <= count_next <= DEPTH - 6;
        end
    end

endmodule
