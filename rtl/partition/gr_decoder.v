// ----------------------------------------------------------------------------
// gr_decoder.v  Golomb-Rice subband coefficient decoder
// ----------------------------------------------------------------------------
module gr_decoder #(
    parameter [9:0] BANDS    = 10'b00_0000_0001,
    parameter       DEPTH_L1 = 16,
    parameter       DEPTH_L2 = 8,
    parameter       DEPTH_L3 = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         word_valid,
    input  wire [1:0]   word_frame,
    input  wire [63:0]  word_data,
    output wire         word_pop,

    input  wire [35:0]  fq_width,
    input  wire [31:0]  fq_height,
    input  wire [3:0]   fq_commit,
    input  wire [2:0]   fq_write_ptr,
    input  wire [159:0] step_committed,

    input  wire [9:0]   coef_pop,

    output reg          out_valid,
    output reg  [3:0]   out_band,
    output reg  [15:0]  out_q,
    output reg  [15:0]  out_step,
    output reg          starved
);

    // ------------------------------------------------------------------------
    // Walk tables
    // ------------------------------------------------------------------------

    // band of each of the 22 positions in a group of four level-1 columns
    function [3:0] position_band;
        input integer position;
        begin
            if (position < 4)
                position_band = position;
            else if (position < 10)
                position_band = 4 + (position - 4) % 3;
            else
                position_band = 7 + (position - 10) % 3;
        end
    endfunction

    function [87:0] position_table;
        input integer unused;
        integer p;
        begin
            position_table = 88'b0;
            for (p = 0; p < 22; p = p + 1)
                position_table[4 * p +: 4] = position_band(p);
        end
    endfunction

    function [21:0] owned_positions;
        input [9:0] bands;
        integer p;
        begin
            owned_positions = 22'b0;
            for (p = 0; p < 22; p = p + 1)
                owned_positions[p] = bands[position_band(p)];
        end
    endfunction

    function integer band_count;
        input [9:0] bands;
        integer b;
        begin
            band_count = 0;
            for (b = 0; b < 10; b = b + 1)
                band_count = band_count + bands[b];
        end
    endfunction

    // local context index of each band, 2 bits per band
    function [19:0] local_table;
        input [9:0] bands;
        integer b;
        integer count;
        begin
            local_table = 20'b0;
            count = 0;
            for (b = 0; b < 10; b = b + 1) begin
                local_table[2 * b +: 2] = count;
                count = count + bands[b];
            end
        end
    endfunction

    // band of each local context, 4 bits per context
    function [15:0] band_table;
        input [9:0] bands;
        integer b;
        integer count;
        begin
            band_table = 16'b0;
            count = 0;
            for (b = 0; b < 10; b = b + 1)
                if (bands[b]) begin
                    band_table[4 * count +: 4] = b;
                    count = count + 1;
                end
        end
    endfunction

    function [4:0] first_position;
        input [21:0] mask;
        integer p;
        begin
            first_position = 5'd0;
            for (p = 21; p >= 0; p = p - 1)
                if (mask[p])
                    first_position = p;
        end
    endfunction

    // bits to count 0..value
    function integer counter_width;
        input integer value;
        begin
            counter_width = 1;
            while ((1 << counter_width) <= value)
                counter_width = counter_width + 1;
        end
    endfunction

    // leading zeros of a byte that holds a one
    function [2:0] leading_zeros8;
        input [7:0] bits;
        begin
            casez (bits)
                8'b1???????: leading_zeros8 = 3'd0;
                8'b01??????: leading_zeros8 = 3'd1;
                8'b001?????: leading_zeros8 = 3'd2;
                8'b0001????: leading_zeros8 = 3'd3;
                8'b00001???: leading_zeros8 = 3'd4;
                8'b000001??: leading_zeros8 = 3'd5;
                8'b0000001?: leading_zeros8 = 3'd6;
                default:     leading_zeros8 = 3'd7;
            endcase
        end
    endfunction

    localparam        BAND_COUNT     = band_count(BANDS);
    localparam [21:0] OWNED          = owned_positions(BANDS);
    localparam [87:0] POSITION_BAND  = position_table(0);
    localparam [19:0] LOCAL_OF_BAND  = local_table(BANDS);
    localparam [15:0] BAND_OF_LOCAL  = band_table(BANDS);
    localparam        CREDIT_WIDTH   = counter_width(DEPTH_L1 > DEPTH_L2 ? (DEPTH_L1 > DEPTH_L3 ? DEPTH_L1 : DEPTH_L3) :
                                                     (DEPTH_L2 > DEPTH_L3 ? DEPTH_L2 : DEPTH_L3));

    // positions of each level in a group
    localparam [21:0] LEVEL3_POSITIONS = 22'h00000F;
    localparam [21:0] LEVEL2_POSITIONS = 22'h0003F0;
    localparam [21:0] LEVEL1_POSITIONS = 22'h3FFC00;
    localparam [21:0] LEAD_IN1_MASK     = OWNED & LEVEL3_POSITIONS;
    localparam [4:0]  LEAD_IN1_POSITION = first_position(LEAD_IN1_MASK);

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    reg  gate_enable;
    wire decoder_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (decoder_clk)
    );

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    // frame
    reg        in_frame;
    reg  [2:0] frame_ptr;
    reg        frame_loaded;
    reg        starved_frame;
    reg  [7:0] group_last;
    reg  [7:0] row_last;

    // walk through the coefficient order
    reg  [1:0] lead_in;
    reg  [7:0] row_group;
    reg  [1:0] row_phase;
    reg  [2:0] levels;
    reg  [7:0] group;
    reg  [4:0] position;
    reg        walk_valid;
    reg        walk_done;

    // coefficients ahead, entry 0 is the current one
    reg  [1:0] ahead_count;
    reg  [1:0] ahead_local0;
    reg  [1:0] ahead_local1;
    reg  [1:0] ahead_local2;
    wire [1:0] band_local = ahead_local0;

    // zero run symbol
    reg        run_mode;
    reg  [1:0] run_local;

    // bit buffer
    reg  [63:0] buffer_high;
    reg  [63:0] buffer_low;
    reg  [15:0] history;
    reg  [5:0]  offset;

    // The offset is held three times in one-hot form, one copy for each
    // group of window columns, so that no select bit drives more than 16
    // multiplexer columns inside the one-cycle loop. Synthesis must keep
    // the copies apart, and the placer puts each beside its columns.
    (* keep *) reg [7:0] offset_byte_before;
    (* keep *) reg [7:0] offset_byte_high;
    (* keep *) reg [7:0] offset_byte_low;
    (* keep *) reg [7:0] offset_bit_before;
    (* keep *) reg [7:0] offset_bit_high;
    (* keep *) reg [7:0] offset_bit_low;
    reg  [1:0]  word_count;

    // value stage
    reg        value_coefficient;
    reg        value_zero;
    reg        value_run;
    reg        value_escape;
    reg  [4:0] value_zeros;
    reg  [3:0] value_parameter;
    reg  [1:0] value_local;

    // contexts, steps and credits, one per band of the set
    wire [4 * BAND_COUNT - 1:0]  k_all;
    wire [16 * BAND_COUNT - 1:0] run_all;
    wire [BAND_COUNT - 1:0]      run_nonzero;
    wire [16 * BAND_COUNT - 1:0] step_all;
    wire [BAND_COUNT - 1:0]      credit_available;
    wire [BAND_COUNT - 1:0]      credit_arriving;

    // ------------------------------------------------------------------------
    // Bit window
    // ------------------------------------------------------------------------

    // Window bits 39..24 are the 16 bits before the offset, 23..0 the next 24.
    // The offset is also held decoded, one byte select and one bit select, so
    // the shifter starts from registers instead of a wide select tree.
    // Window bit b takes coarse columns b to b + 7, so the code bits use
    // columns 30..0 and the bits before the offset columns 46..24.
    wire [102:0] window_source = {history, buffer_high, buffer_low[63:41]};
    reg  [46:0]  window_coarse;
    reg  [39:0]  window;
    reg  [7:0]   byte_select;
    reg  [7:0]   bit_select;
    integer      i;
    integer      column;

    always @(*) begin
        window_coarse = 47'd0;
        for (column = 0; column < 47; column = column + 1) begin
            byte_select = (column > 30) ? offset_byte_before :
                          (column > 15) ? offset_byte_high :
                                         offset_byte_low;
            for (i = 0; i < 8; i = i + 1)
                window_coarse[column] = window_coarse[column] | (byte_select[i] & window_source[102 - 8 * i - 46 + column]);
        end
        window = 40'd0;
        for (column = 0; column < 40; column = column + 1) begin
            bit_select = (column > 23) ? offset_bit_before :
                         (column > 11) ? offset_bit_high :
                                        offset_bit_low;
            for (i = 0; i < 8; i = i + 1)
                window[column] = window[column] | (bit_select[i] & window_coarse[column + 7 - i]);
        end
    end

    wire [15:0]  window_before = window[39:24];
    wire [23:0]  window_code   = window[23:0];

    // leading zeros by byte
    wire       any0   = |window_code[23:16];
    wire       any1   = |window_code[15:8];
    wire       any2   = |window_code[7:0];
    wire [2:0] zeros0 = leading_zeros8(window_code[23:16]);
    wire [2:0] zeros1 = leading_zeros8(window_code[15:8]);
    wire [2:0] zeros2 = leading_zeros8(window_code[7:0]);
    wire       escape = ~any0 & ~any1 & ~any2;

    wire [4:0] symbol_zeros = any0 ? {2'b00, zeros0} :
                              any1 ? {2'b01, zeros1} :
                              any2 ? {2'b10, zeros2} :
                                     5'd24;

    // code length candidates, one per byte and one for the escape
    wire [3:0] k_current        = k_all[4 * band_local +: 4];
    wire [3:0] symbol_parameter = run_mode ? 4'd3 : k_current;
    wire [6:0] symbol_base      = {1'b0, offset} + {3'b000, symbol_parameter} + 7'd1;
    wire [6:0] end_byte0        = symbol_base + {4'b0000, zeros0};
    wire [6:0] end_byte1        = symbol_base + 7'd8 + {4'b0000, zeros1};
    wire [6:0] end_byte2        = symbol_base + 7'd16 + {4'b0000, zeros2};
    wire [6:0] end_escape       = {1'b0, offset} + 7'd41;
    wire [6:0] symbol_end       = any0 ? end_byte0 :
                                  any1 ? end_byte1 :
                                  any2 ? end_byte2 :
                                         end_escape;

    // With two words held the window cannot run past them.
    wire symbol_fits = (word_count == 2'd2) |
                       ((word_count == 2'd1) & (~symbol_end[6] | (symbol_end[5:0] == 6'd0)));

    // ------------------------------------------------------------------------
    // Value stage
    // ------------------------------------------------------------------------

    // The value is formed one cycle after the decode, from the 16 bits before
    // the new offset, which end with the symbol's remainder. Value bits above
    // 15 are dropped, since a conformant stream never sets them.

    wire [15:0] value_mask    = (16'd1 << value_parameter) - 16'd1;
    wire [15:0] value_prefix  = {11'd0, value_zeros} << value_parameter;
    wire [15:0] symbol_value  = value_escape ? window_before :
                                               (value_prefix | (window_before & value_mask));
    wire [15:0] coefficient   = {1'b0, symbol_value[15:1]} ^ {16{symbol_value[0]}};

    // run length is nonzero, known ahead of the full value
    wire run_value_nonzero = value_escape ? (|window_before) :
                                            ((|value_zeros) | (|window_before[2:0]));

    // ------------------------------------------------------------------------
    // Coefficient and symbol control
    // ------------------------------------------------------------------------

    // a run length still in the value stage goes straight to its band
    wire run_forward = value_run & (value_local == band_local);
    wire run_pending = run_forward ? run_value_nonzero : run_nonzero[band_local];
    wire [15:0] run_current = run_forward ? symbol_value : run_all[16 * band_local +: 16];

    wire frame_available = (frame_ptr != fq_write_ptr);
    wire frame_start     = ~in_frame & frame_available;
    wire frame_finish    = in_frame & walk_done & (ahead_count == 2'd0) & ~run_mode;

    wire coefficient_ready = in_frame & (ahead_count != 2'd0) & ~run_mode & credit_available[band_local];
    wire symbol_wanted     = in_frame & (run_mode | (coefficient_ready & ~starved_frame & ~run_pending));

    // Words carry their frame's number mod 4, the frame pointer's low bits.
    // Surplus of the frame before can only come ahead of the first word
    // loaded, and any other tag belongs to a later frame.
    wire [1:0] frame_tag    = frame_ptr[1:0];
    wire       head_own     = word_valid & (word_frame == frame_tag);
    wire       head_surplus = word_valid & (word_frame == frame_tag - 2'd1) & ~frame_loaded;
    wire       head_later   = word_valid & ~head_own & ~head_surplus;

    wire decode = symbol_wanted & symbol_fits;
    wire starve = symbol_wanted & ~symbol_fits & head_later;
    wire emit   = coefficient_ready & (starved_frame | run_pending | symbol_fits | starve);
    wire zero_from_run = coefficient_ready & ~starved_frame & run_pending;

    // adaptive parameter
    wire first_bit  = window_code[23];
    wire second_bit = window_code[22];
    wire [3:0] k_next = (~first_bit & ~second_bit) ? ((k_current == 4'd14) ? 4'd14 : k_current + 4'd1) :
                        (first_bit & ~second_bit & (k_current != 4'd0)) ? k_current - 4'd1 :
                        k_current;
    wire run_start = decode & ~run_mode & first_bit & (k_current == 4'd0);

    // ------------------------------------------------------------------------
    // Word loading
    // ------------------------------------------------------------------------

    wire       consume_high = decode & symbol_end[6];
    wire [1:0] words_left   = word_count - {1'b0, consume_high};
    wire       load         = in_frame & ~frame_finish & head_own & (words_left != 2'd2);
    wire       drop         = in_frame & head_surplus;

    // Actions seen outside the gated clock count only on an enabled edge.
    assign word_pop = gate_enable & (load | drop);

    wire emit_counted = gate_enable & emit;

    // ------------------------------------------------------------------------
    // Walk step
    // ------------------------------------------------------------------------

    // The walk runs ahead of the decoder into three lookahead entries, so the
    // late decode result selects only their shift and not the walk.

    wire [21:0] slot_mask  = OWNED & (({22{levels[2]}} & LEVEL1_POSITIONS) |
                                      ({22{levels[1]}} & LEVEL2_POSITIONS) |
                                      ({22{levels[0]}} & LEVEL3_POSITIONS));
    wire [21:0] later_mask = slot_mask & ~((22'd2 << position) - 22'd1);
    wire        group_more = |later_mask;
    wire        group_end  = (group == group_last);
    wire        row_end    = (row_group == row_last);
    wire        slot_last  = (lead_in == 2'b00) & row_end & (row_phase == 2'd3);

    // next slot
    reg  [1:0] next_lead_in;
    reg  [7:0] next_row_group;
    reg  [1:0] next_row_phase;
    reg  [2:0] next_levels;
    reg        next_row_end;

    always @(*) begin
        next_lead_in   = 2'b00;
        next_row_group = row_group;
        next_row_phase = row_phase;
        next_levels    = 3'b100;
        next_row_end   = row_end;

        // lead-in 1 to lead-in 2 to A(0)
        if (lead_in[0]) begin
            next_lead_in = 2'b10;
            next_levels  = 3'b010;
        end else if (lead_in[1]) begin
            next_row_group = 8'd0;
            next_row_phase = 2'd0;
        end else begin
            next_row_phase = row_phase + 2'd1;
            if (row_phase == 2'd3) begin
                next_row_group = row_group + 8'd1;
                next_row_end   = (row_group + 8'd1 == row_last);
            end
            next_levels[2] = 1'b1;
            next_levels[1] = next_row_phase[0] & ~(next_row_end & (next_row_phase == 2'd3));
            next_levels[0] = (next_row_phase == 2'd1) & ~next_row_end;
        end
    end

    wire [21:0] next_slot_mask = OWNED & (({22{next_levels[2]}} & LEVEL1_POSITIONS) |
                                          ({22{next_levels[1]}} & LEVEL2_POSITIONS) |
                                          ({22{next_levels[0]}} & LEVEL3_POSITIONS));

    wire walk_step     = in_frame & ~walk_done & (ahead_count != 2'd3);
    wire walk_push     = walk_step & walk_valid;
    wire next_in_group = walk_valid & group_more;
    wire next_group    = walk_valid & ~group_more & ~group_end;
    wire next_slot     = ~next_in_group & ~next_group;

    reg  [4:0] step_position;
    always @(*) begin
        if (next_in_group)
            step_position = first_position(later_mask);
        else if (next_group)
            step_position = first_position(slot_mask);
        else
            step_position = first_position(next_slot_mask);
    end

    wire [3:0] walk_band  = POSITION_BAND[4 * position +: 4];
    wire [1:0] walk_local = LOCAL_OF_BAND[2 * walk_band +: 2];

    // lookahead entries after the current one leaves
    wire [1:0] shifted_local0 = emit ? ahead_local1 : ahead_local0;
    wire [1:0] shifted_local1 = emit ? ahead_local2 : ahead_local1;
    wire [1:0] shifted_count  = ahead_count - {1'b0, emit};

    // ------------------------------------------------------------------------
    // Frame and walk registers
    // ------------------------------------------------------------------------

    wire [1:0] entry            = frame_ptr[1:0];
    wire [8:0] entry_width      = fq_width[9 * entry +: 9];
    wire [8:0] entry_width_last = entry_width - 9'd1;

    always @(posedge decoder_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame      <= 1'b0;
            frame_ptr     <= 3'd0;
            frame_loaded  <= 1'b0;
            starved_frame <= 1'b0;
            group_last    <= 8'd0;
            row_last      <= 8'd0;
            lead_in       <= 2'b01;
            row_group     <= 8'd0;
            row_phase     <= 2'd0;
            levels        <= 3'b001;
            group         <= 8'd0;
            position      <= 5'd0;
            walk_valid    <= 1'b0;
            walk_done     <= 1'b0;
            ahead_count   <= 2'd0;
            ahead_local0  <= 2'd0;
            ahead_local1  <= 2'd0;
            ahead_local2  <= 2'd0;
            run_mode      <= 1'b0;
            run_local     <= 2'd0;
        end else if (frame_start) begin
            in_frame      <= 1'b1;
            frame_loaded  <= 1'b0;
            starved_frame <= 1'b0;
            group_last    <= entry_width_last[7:0];
            row_last      <= fq_height[8 * entry +: 8] - 8'd1;
            lead_in       <= 2'b01;
            row_group     <= 8'd0;
            row_phase     <= 2'd0;
            levels        <= 3'b001;
            group         <= 8'd0;
            position      <= LEAD_IN1_POSITION;
            walk_valid    <= |LEAD_IN1_MASK;
            walk_done     <= 1'b0;
            ahead_count   <= 2'd0;
            run_mode      <= 1'b0;
        end else if (frame_finish) begin
            in_frame      <= 1'b0;
            frame_ptr     <= frame_ptr + 3'd1;
        end else begin
            if (load)
                frame_loaded <= 1'b1;
            if (starve)
                starved_frame <= 1'b1;

            // zero run symbol after a zero coded with k = 0
            if (run_start) begin
                run_mode  <= 1'b1;
                run_local <= band_local;
            end else if (run_mode & (decode | starve)) begin
                run_mode  <= 1'b0;
            end

            // lookahead
            ahead_count  <= shifted_count + {1'b0, walk_push};
            ahead_local0 <= (walk_push & (shifted_count == 2'd0)) ? walk_local : shifted_local0;
            ahead_local1 <= (walk_push & (shifted_count == 2'd1)) ? walk_local : shifted_local1;
            ahead_local2 <= (walk_push & (shifted_count == 2'd2)) ? walk_local : ahead_local2;

            // walk
            if (walk_step)
                position <= step_position;
            if (walk_step & next_group)
                group <= group + 8'd1;
            if (walk_step & next_slot & slot_last) begin
                walk_valid <= 1'b0;
                walk_done  <= 1'b1;
            end
            if (walk_step & next_slot & ~slot_last) begin
                lead_in    <= next_lead_in;
                row_group  <= next_row_group;
                row_phase  <= next_row_phase;
                levels     <= next_levels;
                group      <= 8'd0;
                walk_valid <= |next_slot_mask;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bit buffer registers
    // ------------------------------------------------------------------------

    // Both outcomes of the current symbol are formed from registers, and
    // consume_high, which comes last out of the bit-window loop, selects
    // between them at the buffers through one fanout tree. A symbol never
    // consumes the high word with none held, so words_left is word_count or
    // word_count - 1.
    wire load_base      = in_frame & ~frame_finish & head_own;
    wire [63:0] high_kept     = (load_base & (word_count == 2'd0)) ? word_data : buffer_high;
    wire [63:0] low_kept      = (load_base & (word_count == 2'd1)) ? word_data : buffer_low;
    wire [63:0] high_consumed = (word_count == 2'd2) ? buffer_low :
                                (load_base & (word_count == 2'd1)) ? word_data :
                                                                     buffer_high;
    wire [63:0] low_consumed  = (load_base & (word_count == 2'd2)) ? word_data : buffer_low;

    always @(posedge decoder_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_high <= 64'd0;
            buffer_low  <= 64'd0;
            history     <= 16'd0;
            offset      <= 6'd0;
            offset_byte_before <= 8'd1;
            offset_byte_high   <= 8'd1;
            offset_byte_low    <= 8'd1;
            offset_bit_before  <= 8'd1;
            offset_bit_high    <= 8'd1;
            offset_bit_low     <= 8'd1;
            word_count  <= 2'd0;
        end else if (frame_finish) begin
            offset      <= 6'd0;
            offset_byte_before <= 8'd1;
            offset_byte_high   <= 8'd1;
            offset_byte_low    <= 8'd1;
            offset_bit_before  <= 8'd1;
            offset_bit_high    <= 8'd1;
            offset_bit_low     <= 8'd1;
            word_count  <= 2'd0;
        end else begin
            buffer_high <= consume_high ? high_consumed : high_kept;
            buffer_low  <= consume_high ? low_consumed : low_kept;
            if (consume_high)
                history <= buffer_high[15:0];
            if (decode) begin
                offset      <= symbol_end[5:0];
                offset_byte_before <= 8'd1 << symbol_end[5:3];
                offset_byte_high   <= 8'd1 << symbol_end[5:3];
                offset_byte_low    <= 8'd1 << symbol_end[5:3];
                offset_bit_before  <= 8'd1 << symbol_end[2:0];
                offset_bit_high    <= 8'd1 << symbol_end[2:0];
                offset_bit_low     <= 8'd1 << symbol_end[2:0];
            end
            word_count <= words_left + {1'b0, load};
        end
    end

    // ------------------------------------------------------------------------
    // Value stage and output registers
    // ------------------------------------------------------------------------

    always @(posedge decoder_clk or negedge rst_n) begin
        if (!rst_n) begin
            value_coefficient <= 1'b0;
            value_zero        <= 1'b0;
            value_run         <= 1'b0;
            value_escape      <= 1'b0;
            value_zeros       <= 5'd0;
            value_parameter   <= 4'd0;
            value_local       <= 2'd0;
            out_valid         <= 1'b0;
            out_band          <= 4'd0;
            out_q             <= 16'd0;
            out_step          <= 16'd0;
            starved           <= 1'b0;
        end else begin
            value_coefficient <= emit;
            value_zero        <= emit & ~decode;
            value_run         <= decode & run_mode;
            value_escape      <= escape;
            value_zeros       <= symbol_zeros;
            value_parameter   <= symbol_parameter;
            value_local       <= run_mode ? run_local : band_local;
            out_valid         <= value_coefficient;
            out_band          <= BAND_OF_LOCAL[4 * value_local +: 4];
            out_q             <= value_zero ? 16'd0 : coefficient;
            out_step          <= step_all[16 * value_local +: 16];
            starved           <= starve;
        end
    end

    // ------------------------------------------------------------------------
    // Per-band contexts, steps and credits
    // ------------------------------------------------------------------------

    genvar j;
    generate
        for (j = 0; j < BAND_COUNT; j = j + 1) begin : band
            localparam [3:0] BAND_INDEX = BAND_OF_LOCAL[4 * j +: 4];
            localparam       DEPTH      = (BAND_INDEX >= 7) ? DEPTH_L1 :
                                          (BAND_INDEX >= 4) ? DEPTH_L2 : DEPTH_L3;

            reg [3:0]                k;
            reg [15:0]               run_length;
            reg [15:0]               step;
            reg [CREDIT_WIDTH - 1:0] credit;

            wire selected   = (band_local == j);
            wire run_target = value_run & (value_local == j);
            wire take       = emit_counted & selected;
            wire give       = coef_pop[BAND_INDEX];
            // the late take selects between two finished sums
            wire [CREDIT_WIDTH - 1:0] credit_kept  = credit + {{(CREDIT_WIDTH - 1){1'b0}}, give};
            wire [CREDIT_WIDTH - 1:0] credit_taken = credit_kept - {{(CREDIT_WIDTH - 1){1'b0}}, 1'b1};

            always @(posedge decoder_clk or negedge rst_n) begin
                if (!rst_n) begin
                    k          <= 4'd2;
                    run_length <= 16'd0;
                    step       <= 16'd16;
                end else if (frame_start) begin
                    k          <= 4'd2;
                    run_length <= 16'd0;
                    if (fq_commit[entry])
                        step <= step_committed[16 * BAND_INDEX +: 16];
                end else begin
                    if (decode & ~run_mode & selected)
                        k <= k_next;
                    if (zero_from_run & selected)
                        run_length <= run_current - 16'd1;
                    else if (run_target)
                        run_length <= symbol_value;
                end
            end

            // credits count on the free-running clock
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    credit <= DEPTH;
                else
                    credit <= take ? credit_taken : credit_kept;
            end

            assign k_all[4 * j +: 4]         = k;
            assign run_all[16 * j +: 16]     = run_length;
            assign run_nonzero[j]            = |run_length;
            assign step_all[16 * j +: 16]    = step;
            assign credit_available[j]       = |credit;
            assign credit_arriving[j]        = give;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Clock gate enable
    // ------------------------------------------------------------------------

    // The decoder sleeps between frames, and while its band has no credit and
    // no word waits to be loaded. A change of those inputs wakes it.
    wire buffer_work  = word_valid & ((word_count != 2'd2) | ~frame_loaded);
    wire walk_idle    = walk_done | (ahead_count == 2'd3);
    wire credit_stall = in_frame & (ahead_count != 2'd0) & ~run_mode &
                        ~credit_available[band_local] & ~credit_arriving[band_local] &
                        ~buffer_work & walk_idle;
    wire decoder_busy = value_coefficient | value_run | out_valid | starved |
                        frame_available & ~in_frame |
                        in_frame & ~credit_stall;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            gate_enable <= 1'b1;
        else
            gate_enable <= decoder_busy;
    end

endmodule
