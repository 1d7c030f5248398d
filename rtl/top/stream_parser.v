// ----------------------------------------------------------------------------
// stream_parser.v  Compressed stream header and packet parser
// ----------------------------------------------------------------------------
module stream_parser #(
    parameter N_DEC       = 4,
    parameter REGION_BITS = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // compressed stream
    input  wire        cs_valid,
    output reg         cs_ready,
    input  wire [63:0] cs_data,
    input  wire        stream_enable,

    // stream watchdog
    input  wire        watchdog_serial,
    input  wire        watchdog_last,
    input  wire        output_moved,
    input  wire        output_held,

    // payload words to the substream buffer
    output reg         write_valid,
    output reg  [1:0]  write_plane,
    output reg  [2:0]  write_decoder,
    output reg  [1:0]  write_frame,
    output reg  [63:0] write_data,

    // words read out of the regions, one lane per buffer SRAM
    input  wire [1:0]  read_done,
    input  wire [1:0]  read_done_plane_high,
    input  wire [5:0]  read_done_decoder,

    // frame pushes to the partitions
    output reg         push_toggle,
    output reg  [8:0]  push_width,
    output reg  [7:0]  push_height,
    output reg         push_parity,
    input  wire        push_done_toggle,

    // the words in the regions when the watchdog expires are dropped
    output reg         flush_start,

    // error events
    output reg         error_header,
    output reg         error_index,
    output reg         error_parity,
    output reg         error_length,
    output reg         error_stopped
);

    localparam REGIONS       = 4 * N_DEC;
    localparam INDEX_BITS    = (REGIONS > 16) ? 5 : 4;
    localparam COUNT_BITS    = REGION_BITS + 1;
    localparam TAG_FRAME     = 4'hA;
    localparam TAG_PACKET    = 4'h5;
    localparam MAX_HEIGHT    = 8'd135;
    localparam WATCHDOG_RESET = 16'd16384;

    localparam STATE_HEADER  = 3'd0;
    localparam STATE_PUSH    = 3'd1;
    localparam STATE_PAYLOAD = 3'd2;
    localparam STATE_SKIP    = 3'd3;
    localparam STATE_MARK    = 3'd4;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    reg        take;
    reg [63:0] word_in;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            take <= 1'b0;
        else
            take <= cs_valid & cs_ready;
    end

    always @(posedge clk) begin
        word_in <= cs_data;
    end

    // ------------------------------------------------------------------------
    // Input queue
    // ------------------------------------------------------------------------

    reg  [1:0]  queue_write_index;
    reg  [1:0]  queue_read_index;
    reg  [2:0]  queue_fill;
    wire        pop;

    // one clock gate per queue place, open only in the cycle that writes it
    wire [255:0] queue_words;

    genvar place;
    generate
        for (place = 0; place < 4; place = place + 1) begin : g_queue_place
            wire        place_clk;
            reg  [63:0] word;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (take & (queue_write_index == place)),
                .test_enable (scan_en),
                .gated_clk   (place_clk)
            );

            always @(posedge place_clk) begin
                word <= word_in;
            end

            assign queue_words[64 * place +: 64] = word;
        end
    endgenerate

    wire        head_valid = (queue_fill != 3'd0);
    wire [63:0] head       = queue_words[64 * queue_read_index +: 64];

    // cs_ready is registered, so it must leave room for the word in the pin
    // register, the word taken at the coming edge and one more.
    wire [3:0] queue_claimed = queue_fill + take + cs_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write_index <= 2'd0;
            queue_read_index  <= 2'd0;
            queue_fill        <= 3'd0;
            cs_ready          <= 1'b0;
        end else begin
            if (take)
                queue_write_index <= queue_write_index + 2'd1;
            if (pop)
                queue_read_index <= queue_read_index + 2'd1;
            if (take & ~pop)
                queue_fill <= queue_fill + 3'd1;
            else if (pop & ~take)
                queue_fill <= queue_fill - 3'd1;
            cs_ready <= stream_enable & (queue_claimed <= 4'd3);
        end
    end

    // ------------------------------------------------------------------------
    // Header fields
    // ------------------------------------------------------------------------

    wire [3:0]  head_tag     = head[63:60];
    wire        head_parity  = head[56];
    wire [2:0]  head_plane   = head[54:52];
    wire [2:0]  head_decoder = head[50:48];
    wire [7:0]  head_decoder_wide = {5'd0, head[50:48]};
    wire [15:0] head_width   = head[31:16];
    wire [15:0] head_height  = head[15:0];
    wire [3:0]  head_length  = head[3:0];

    wire is_frame  = (head_tag == TAG_FRAME);
    wire is_packet = (head_tag == TAG_PACKET);

    // width 16 to 4096 and height 16 to 2160, multiples of 16
    wire width_ok  = (head_width[3:0] == 4'd0) &&
                     (head_width[15:13] == 3'd0) &&
                     (head_width[12:4] != 9'd0) &&
                     (!head_width[12] || (head_width[11:4] == 8'd0));
    wire height_ok = (head_height[3:0] == 4'd0) &&
                     (head_height[15:12] == 4'd0) &&
                     (head_height[11:4] != 8'd0) &&
                     (head_height[11:4] <= MAX_HEIGHT);

    localparam [2:0]            DECODER_LIMIT = N_DEC - 1;
    localparam [INDEX_BITS-1:0] DECODERS      = N_DEC;

    wire length_ok = (head_length != 4'd0) && (head_length <= 4'd8);
    wire index_ok  = !head_plane[2] && (head_decoder <= DECODER_LIMIT);

    // ------------------------------------------------------------------------
    // Region occupancy
    // ------------------------------------------------------------------------

    reg  [2:0]         state;
    reg                frame_open;
    reg                frame_discard;
    reg  [REGIONS-1:0] region_fed;
    reg                frame_parity;
    reg  [3:0]         payload_count;
    reg                payload_keep;
    reg  [INDEX_BITS-1:0] payload_region;
    wire [REGIONS-1:0] region_full;

    // ------------------------------------------------------------------------
    // Frame-close markers
    // ------------------------------------------------------------------------

    // A region that got no word of a frame gets one all-zero word when the
    // frame closes. Its decoder then meets a word of every frame, so the
    // frame tag never wraps onto a frame that it has not started.
    reg  [INDEX_BITS-1:0] mark_region;
    reg  [1:0]            mark_plane;
    reg  [2:0]            mark_decoder;
    integer               candidate;

    always @(*) begin
        mark_region  = {INDEX_BITS{1'b0}};
        mark_plane   = 2'd0;
        mark_decoder = 3'd0;
        for (candidate = REGIONS - 1; candidate >= 0; candidate = candidate - 1) begin
            if (!region_fed[candidate]) begin
                mark_region  = candidate[INDEX_BITS-1:0];
                mark_plane   = candidate / N_DEC;
                mark_decoder = candidate % N_DEC;
            end
        end
    end

    wire marks_left  = ~&region_fed;
    wire mark_needed = is_frame & frame_open & marks_left;
    wire marking     = (state == STATE_MARK) & marks_left;

    // ------------------------------------------------------------------------
    // Region writes
    // ------------------------------------------------------------------------

    wire payload_word  = (state == STATE_PAYLOAD) & head_valid;
    wire [INDEX_BITS-1:0] target_region = marking ? mark_region : payload_region;
    wire target_wanted = (payload_word & payload_keep) | marking;
    wire waiting       = target_wanted & region_full[target_region];
    wire issue         = target_wanted & ~region_full[target_region];
    wire issue_payload = issue & ~marking;
    wire drop          = payload_word & ~payload_keep;

    // ------------------------------------------------------------------------
    // Stream watchdog
    // ------------------------------------------------------------------------

    // A damaged frame can leave a decoder waiting for words that stand behind
    // a full region, while its plane holds up every other plane through the
    // merger. No region is then read and no quad leaves, so after
    // watchdog_limit such cycles the parser drops the rest of the frame.
    // Cycles in which the sink holds a quad are not counted.
    // The limit arrives one bit a cycle, lowest first
    reg  [14:0] watchdog_shift;
    reg  [15:0] watchdog_limit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            watchdog_shift <= 15'd0;
            watchdog_limit <= WATCHDOG_RESET;
        end else begin
            watchdog_shift <= {watchdog_serial, watchdog_shift[14:1]};
            if (watchdog_last)
                watchdog_limit <= {watchdog_serial, watchdog_shift};
        end
    end

    reg  [15:0] watch_count;
    wire        progress = (read_done != 2'd0) | output_moved;
    wire        expire   = waiting & ~progress & (watchdog_limit != 16'd0) &
                           (watch_count >= watchdog_limit);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            watch_count <= 16'd0;
        else if (!waiting || progress || expire)
            watch_count <= 16'd0;
        else if (!output_held && (watch_count < watchdog_limit))
            watch_count <= watch_count + 16'd1;
    end

    // Occupancy counts words written and not yet read, so a region is full at
    // exactly its size. Reads arrive late, which only makes the count high.
    genvar region;
    generate
        for (region = 0; region < REGIONS; region = region + 1) begin : occupancy_counter
            localparam integer PLANE   = region / N_DEC;
            localparam integer DECODER = region % N_DEC;
            localparam integer SRAM    = PLANE % 2;

            reg [COUNT_BITS-1:0] occupancy;

            wire written  = issue && (target_region == region);
            wire returned = read_done[SRAM] &&
                            (read_done_plane_high[SRAM] == PLANE[1]) &&
                            (read_done_decoder[3*SRAM +: 3] == DECODER[2:0]);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    occupancy <= {COUNT_BITS{1'b0}};
                else if (written & ~returned)
                    occupancy <= occupancy + 1'b1;
                else if (returned & ~written)
                    occupancy <= occupancy - 1'b1;
            end

            assign region_full[region] = occupancy[COUNT_BITS-1];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Parser state
    // ------------------------------------------------------------------------

    wire header_state = (state == STATE_HEADER) | (state == STATE_SKIP);

    assign pop = (header_state & head_valid & ~mark_needed) | issue_payload | drop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= STATE_HEADER;
            frame_open     <= 1'b0;
            frame_discard  <= 1'b0;
            flush_start    <= 1'b0;
            region_fed     <= {REGIONS{1'b0}};
            frame_parity   <= 1'b0;
            payload_count  <= 4'd0;
            payload_keep   <= 1'b0;
            payload_region <= {INDEX_BITS{1'b0}};
            write_plane    <= 2'd0;
            write_decoder  <= 3'd0;
            write_frame    <= 2'd3;
            push_toggle    <= 1'b0;
            push_width     <= 9'd0;
            push_height    <= 8'd0;
            push_parity    <= 1'b0;
            error_header   <= 1'b0;
            error_index    <= 1'b0;
            error_parity   <= 1'b0;
            error_length   <= 1'b0;
            error_stopped  <= 1'b0;
        end else begin
            error_header  <= 1'b0;
            error_index   <= 1'b0;
            error_parity  <= 1'b0;
            error_length  <= 1'b0;
            error_stopped <= expire;

            if (issue)
                region_fed[target_region] <= 1'b1;

            // The words already in the regions would hold up the next
            // frame's packets, because the planes wait on the decoder that
            // lacks words, so the link senders drop them.
            flush_start <= expire;

            case (state)
                STATE_HEADER, STATE_SKIP: begin
                    if (head_valid && mark_needed) begin
                        state <= STATE_MARK;
                    end else if (head_valid) begin
                        if (is_frame)
                            frame_discard <= 1'b0;
                        if (is_frame && width_ok && height_ok) begin
                            push_width  <= head_width[12:4];
                            push_height <= head_height[11:4];
                            push_parity <= head_parity;
                            push_toggle <= ~push_toggle;
                            state       <= STATE_PUSH;
                        end else if (is_frame) begin
                            error_header <= 1'b1;
                            frame_open   <= 1'b0;
                            state        <= STATE_SKIP;
                        end else if (state == STATE_HEADER) begin
                            // before the first valid frame header no parity matches
                            if (is_packet && length_ok) begin
                                payload_count  <= head_length;
                                payload_keep   <= index_ok && frame_open && (head_parity == frame_parity) &&
                                                  !frame_discard;
                                payload_region <= head_plane[1:0] * DECODERS + head_decoder_wide[INDEX_BITS-1:0];
                                write_plane    <= head_plane[1:0];
                                write_decoder  <= head_decoder;
                                error_index    <= !index_ok;
                                error_parity   <= index_ok && !(frame_open && (head_parity == frame_parity));
                                state          <= STATE_PAYLOAD;
                            end else begin
                                error_length <= 1'b1;
                            end
                        end
                    end
                end

                // The header waits here while four frames are in flight and
                // until every partition has taken it. Payload words carry the
                // number of their frame mod 4, counted from 0 after reset,
                // which is also the frame's entry in each partition's queue.
                STATE_PUSH: begin
                    if (push_done_toggle == push_toggle) begin
                        frame_open   <= 1'b1;
                        region_fed   <= {REGIONS{1'b0}};
                        frame_parity <= push_parity;
                        write_frame  <= write_frame + 2'd1;
                        state        <= STATE_HEADER;
                    end
                end

                // The header stays at the head of the queue until every
                // region has a word of the closing frame.
                STATE_MARK: begin
                    if (issue) begin
                        write_plane   <= mark_plane;
                        write_decoder <= mark_decoder;
                    end
                    if (expire)
                        region_fed[mark_region] <= 1'b1;
                    if (!marks_left) begin
                        frame_open <= 1'b0;
                        state      <= STATE_HEADER;
                    end
                end

                STATE_PAYLOAD: begin
                    if (expire) begin
                        payload_keep  <= 1'b0;
                        frame_discard <= 1'b1;
                    end
                    if (issue | drop) begin
                        payload_count <= payload_count - 4'd1;
                        if (payload_count == 4'd1)
                            state <= STATE_HEADER;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Payload write
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= issue;
    end

    always @(posedge clk) begin
        write_data <= marking ? 64'd0 : head;
    end

endmodule
