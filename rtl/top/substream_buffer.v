// ----------------------------------------------------------------------------
// substream_buffer.v  Substream regions in two SRAMs
// ----------------------------------------------------------------------------
module substream_buffer #(
    parameter N_DEC       = 4,
    parameter REGION_BITS = 6
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // payload words from the parser, one lane per SRAM
    input  wire [1:0]           write_valid,
    input  wire [1:0]           write_plane_high,
    input  wire [5:0]           write_decoder,
    input  wire [3:0]           write_frame,
    input  wire [127:0]         write_data,

    // words read out, one lane per SRAM
    output wire [1:0]           read_done,
    output wire [1:0]           read_done_plane_high,
    output wire [5:0]           read_done_decoder,

    // link sender requests, one per plane
    output wire [4*N_DEC-1:0]   region_ready,
    output wire [4*N_DEC-1:0]   region_drop,

    // watchdog expiry: every word now in a region is to be dropped
    input  wire                 flush_start,
    input  wire [3:0]           read_request,
    input  wire [11:0]          read_request_decoder,
    output wire [3:0]           read_grant,

    // read responses: flags per plane, word per SRAM
    output wire [3:0]           response_next,
    output wire [3:0]           response_valid,
    output wire [127:0]         response_data,
    output wire [5:0]           response_decoder,
    output wire [3:0]           response_frame
);

    localparam REGIONS      = 4 * N_DEC;
    localparam POINTER_BITS = REGION_BITS + 1;
    localparam LOCAL_BITS   = 9 - REGION_BITS;
    localparam MARK_BITS    = POINTER_BITS + 2;

    // ------------------------------------------------------------------------
    // Region pointers and frame marks
    // ------------------------------------------------------------------------

    wire [REGIONS*POINTER_BITS-1:0] write_pointer_all;
    wire [REGIONS*POINTER_BITS-1:0] read_pointer_all;
    wire [2*REGIONS-1:0]            read_frame_all;

    genvar region;
    generate
        for (region = 0; region < REGIONS; region = region + 1) begin : region_state
            localparam integer PLANE   = region / N_DEC;
            localparam integer DECODER = region % N_DEC;
            localparam integer SRAM    = PLANE % 2;

            wire [1:0] lane_frame = write_frame[2*SRAM +: 2];

            reg [POINTER_BITS-1:0] write_pointer;
            reg [POINTER_BITS-1:0] read_pointer;
            reg [1:0]              write_side_frame;
            reg [1:0]              read_side_frame;
            reg [2:0]              mark_count;
            reg [MARK_BITS-1:0]    mark0;
            reg [MARK_BITS-1:0]    mark1;
            reg [MARK_BITS-1:0]    mark2;
            reg [MARK_BITS-1:0]    mark3;
            reg [POINTER_BITS-1:0] flush_end;
            reg                    flushing;

            wire write_hit = write_valid[SRAM] &&
                             (write_plane_high[SRAM] == PLANE[1]) &&
                             (write_decoder[3*SRAM +: 3] == DECODER[2:0]);
            wire read_hit  = read_grant[PLANE] &&
                             (read_request_decoder[3*PLANE +: 3] == DECODER[2:0]);

            // A mark records where the frame tag of the region's words
            // changes, and the new tag, since a frame may have no words here.
            // Four cover the four frames that may be in flight.
            wire mark_needed  = write_hit && (lane_frame != write_side_frame);
            wire mark_reached = (mark_count != 3'd0) && (mark0[POINTER_BITS-1:0] == read_pointer);
            wire [POINTER_BITS-1:0] read_pointer_next = read_hit ? read_pointer + 1'b1 : read_pointer;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_pointer     <= {POINTER_BITS{1'b0}};
                    read_pointer      <= {POINTER_BITS{1'b0}};
                    write_side_frame  <= 2'd0;
                    read_side_frame   <= 2'd0;
                    mark_count        <= 3'd0;
                    mark0             <= {MARK_BITS{1'b0}};
                    mark1             <= {MARK_BITS{1'b0}};
                    mark2             <= {MARK_BITS{1'b0}};
                    mark3             <= {MARK_BITS{1'b0}};
                    flush_end         <= {POINTER_BITS{1'b0}};
                    flushing          <= 1'b0;
                end else begin
                    // A flush covers the words written before the expiry,
                    // which have all arrived here by the time flush_start
                    // does. Later words, markers among them, are sent.
                    if (flush_start) begin
                        flush_end <= write_pointer;
                        flushing  <= (write_pointer != read_pointer_next);
                    end else if (read_hit && (read_pointer_next == flush_end)) begin
                        flushing  <= 1'b0;
                    end

                    if (write_hit)
                        write_pointer <= write_pointer + 1'b1;

                    if (mark_needed) begin
                        write_side_frame  <= lane_frame;
                        mark_count        <= mark_count + 3'd1;
                        case (mark_count)
                            3'd0:    mark0 <= {lane_frame, write_pointer};
                            3'd1:    mark1 <= {lane_frame, write_pointer};
                            3'd2:    mark2 <= {lane_frame, write_pointer};
                            default: mark3 <= {lane_frame, write_pointer};
                        endcase
                    end

                    // one access per SRAM a cycle, so a read never meets a
                    // write of the same region here
                    if (read_hit) begin
                        read_pointer <= read_pointer + 1'b1;
                        if (mark_reached) begin
                            read_side_frame <= mark0[MARK_BITS-1:POINTER_BITS];
                            mark_count      <= mark_count - 3'd1;
                            mark0           <= mark1;
                            mark1           <= mark2;
                            mark2           <= mark3;
                        end
                    end
                end
            end

            assign write_pointer_all[region*POINTER_BITS +: POINTER_BITS] = write_pointer;
            assign read_pointer_all[region*POINTER_BITS +: POINTER_BITS]  = read_pointer;
            assign read_frame_all[2*region +: 2]                          = mark_reached ? mark0[MARK_BITS-1:POINTER_BITS] :
                                                                                           read_side_frame;
            assign region_ready[region]                                   = (write_pointer != read_pointer);
            assign region_drop[region]                                    = flushing && (read_pointer != flush_end);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Arbitration and SRAM ports
    // ------------------------------------------------------------------------

    wire [1:0]   sram_enable;
    wire [1:0]   sram_write;
    wire [17:0]  sram_address;
    wire [127:0] sram_write_data;
    wire [127:0] sram_read_data;

    genvar sram;
    generate
        for (sram = 0; sram < 2; sram = sram + 1) begin : port
            localparam integer PLANE_LOW  = sram;
            localparam integer PLANE_HIGH = sram + 2;

            localparam integer LOW_BASE   = PLANE_LOW * N_DEC;
            localparam integer HIGH_BASE  = PLANE_HIGH * N_DEC;
            localparam integer HIGH_LOCAL = N_DEC;

            // Writes come first, because the write route has no stall. A run
            // of writes to one SRAM ends at the latest when its regions are
            // full, so reads are never shut out.
            wire       write_here         = write_valid[sram];
            wire       write_high         = write_plane_high[sram];
            wire [2:0] write_decoder_here = write_decoder[3*sram +: 3];
            wire       request_low        = read_request[PLANE_LOW];
            wire       request_high       = read_request[PLANE_HIGH];

            reg  prefer_high;
            wire choose_high = request_high && (!request_low || prefer_high);
            wire grant_low   = !write_here && request_low && !choose_high;
            wire grant_high  = !write_here && choose_high;

            assign read_grant[PLANE_LOW]  = grant_low;
            assign read_grant[PLANE_HIGH] = grant_high;

            wire [2:0] decoder_low  = read_request_decoder[3*PLANE_LOW +: 3];
            wire [2:0] decoder_high = read_request_decoder[3*PLANE_HIGH +: 3];

            wire [7:0] write_decoder_wide = {5'd0, write_decoder_here};
            wire [7:0] low_decoder_wide   = {5'd0, decoder_low};
            wire [7:0] high_decoder_wide  = {5'd0, decoder_high};

            wire [LOCAL_BITS-1:0] write_local = write_high ? HIGH_LOCAL[LOCAL_BITS-1:0] + write_decoder_wide[LOCAL_BITS-1:0] :
                                                             write_decoder_wide[LOCAL_BITS-1:0];
            wire [LOCAL_BITS-1:0] low_local   = low_decoder_wide[LOCAL_BITS-1:0];
            wire [LOCAL_BITS-1:0] high_local  = HIGH_LOCAL[LOCAL_BITS-1:0] + high_decoder_wide[LOCAL_BITS-1:0];

            // Region state of this SRAM's two planes only, so that no region
            // register feeds the address logic of both SRAMs.
            wire [N_DEC*POINTER_BITS-1:0] low_write_pointers  = write_pointer_all[LOW_BASE*POINTER_BITS +: N_DEC*POINTER_BITS];
            wire [N_DEC*POINTER_BITS-1:0] high_write_pointers = write_pointer_all[HIGH_BASE*POINTER_BITS +: N_DEC*POINTER_BITS];
            wire [N_DEC*POINTER_BITS-1:0] low_read_pointers   = read_pointer_all[LOW_BASE*POINTER_BITS +: N_DEC*POINTER_BITS];
            wire [N_DEC*POINTER_BITS-1:0] high_read_pointers  = read_pointer_all[HIGH_BASE*POINTER_BITS +: N_DEC*POINTER_BITS];
            wire [2*N_DEC-1:0]            low_read_frames     = read_frame_all[2*LOW_BASE +: 2*N_DEC];
            wire [2*N_DEC-1:0]            high_read_frames    = read_frame_all[2*HIGH_BASE +: 2*N_DEC];

            wire [POINTER_BITS-1:0] write_pointer_now = write_high ? high_write_pointers[write_decoder_here*POINTER_BITS +: POINTER_BITS] :
                                                                     low_write_pointers[write_decoder_here*POINTER_BITS +: POINTER_BITS];
            wire [POINTER_BITS-1:0] low_pointer_now   = low_read_pointers[decoder_low*POINTER_BITS +: POINTER_BITS];
            wire [POINTER_BITS-1:0] high_pointer_now  = high_read_pointers[decoder_high*POINTER_BITS +: POINTER_BITS];

            wire [8:0] write_address = {write_local, write_pointer_now[REGION_BITS-1:0]};
            wire [8:0] low_address   = {low_local,   low_pointer_now[REGION_BITS-1:0]};
            wire [8:0] high_address  = {high_local,  high_pointer_now[REGION_BITS-1:0]};

            // SRAM input registers
            // Each SRAM has its own set, fed from its own write lane. A register
            // shared by both SRAMs, 825 um apart, leaves their pins far over
            // the SRAM's input slew limit.
            reg        enable_pin;
            reg        write_pin;
            reg [8:0]  address_pin;
            reg [63:0] write_data_pin;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    prefer_high <= 1'b0;
                    enable_pin  <= 1'b0;
                    write_pin   <= 1'b0;
                    address_pin <= 9'd0;
                end else begin
                    if (grant_low)
                        prefer_high <= 1'b1;
                    else if (grant_high)
                        prefer_high <= 1'b0;
                    enable_pin <= write_here | request_low | request_high;
                    write_pin  <= write_here;
                    if (write_here)
                        address_pin <= write_address;
                    else if (grant_high)
                        address_pin <= high_address;
                    else
                        address_pin <= low_address;
                end
            end

            always @(posedge clk) begin
                write_data_pin <= write_data[64*sram +: 64];
            end

            assign sram_enable[sram]                = enable_pin;
            assign sram_write[sram]                 = write_pin;
            assign sram_address[9*sram +: 9]        = address_pin;
            assign sram_write_data[64*sram +: 64]   = write_data_pin;

            // Read tracking: grant, SRAM inputs, SRAM access, output register
            reg       read_valid1;
            reg       read_high1;
            reg [2:0] read_decoder1;
            reg [1:0] read_frame1;
            reg       read_valid2;
            reg       read_high2;
            reg [2:0] read_decoder2;
            reg [1:0] read_frame2;
            reg       read_valid3;
            reg       read_high3;
            reg [2:0] read_decoder3;
            reg [1:0] read_frame3;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_valid1   <= 1'b0;
                    read_high1    <= 1'b0;
                    read_decoder1 <= 3'd0;
                    read_frame1   <= 2'd0;
                    read_valid2   <= 1'b0;
                    read_high2    <= 1'b0;
                    read_decoder2 <= 3'd0;
                    read_frame2   <= 2'd0;
                    read_valid3   <= 1'b0;
                    read_high3    <= 1'b0;
                    read_decoder3 <= 3'd0;
                    read_frame3   <= 2'd0;
                end else begin
                    read_valid1   <= grant_low | grant_high;
                    read_high1    <= grant_high;
                    read_decoder1 <= grant_high ? decoder_high : decoder_low;
                    read_frame1   <= grant_high ? high_read_frames[2*decoder_high +: 2] : low_read_frames[2*decoder_low +: 2];
                    read_valid2   <= read_valid1;
                    read_high2    <= read_high1;
                    read_decoder2 <= read_decoder1;
                    read_frame2   <= read_frame1;
                    read_valid3   <= read_valid2;
                    read_high3    <= read_high2;
                    read_decoder3 <= read_decoder2;
                    read_frame3   <= read_frame2;
                end
            end

            // read data registered at the macro pins with no logic in front
            reg [63:0] read_data_pin;

            always @(posedge clk) begin
                read_data_pin <= sram_read_data[64*sram +: 64];
            end

            assign read_done[sram]                 = read_valid1;
            assign read_done_plane_high[sram]      = read_high1;
            assign read_done_decoder[3*sram +: 3]  = read_decoder1;

            assign response_next[PLANE_LOW]        = read_valid2 & ~read_high2;
            assign response_next[PLANE_HIGH]       = read_valid2 & read_high2;
            assign response_valid[PLANE_LOW]       = read_valid3 & ~read_high3;
            assign response_valid[PLANE_HIGH]      = read_valid3 & read_high3;
            assign response_data[64*sram +: 64]    = read_data_pin;
            assign response_decoder[3*sram +: 3]   = read_decoder3;
            assign response_frame[2*sram +: 2]     = read_frame3;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Buffer SRAMs
    // ------------------------------------------------------------------------

    // planes 0 and 2
    sram_512x64 u_sbuf0 (
        .clk        (clk),
        .enable     (sram_enable[0]),
        .write      (sram_write[0]),
        .address    (sram_address[8:0]),
        .write_data (sram_write_data[63:0]),
        .read_data  (sram_read_data[63:0])
    );

    // planes 1 and 3
    sram_512x64 u_sbuf1 (
        .clk        (clk),
        .enable     (sram_enable[1]),
        .write      (sram_write[1]),
        .address    (sram_address[17:9]),
        .write_data (sram_write_data[127:64]),
        .read_data  (sram_read_data[127:64])
    );

endmodule
