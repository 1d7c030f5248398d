// ----------------------------------------------------------------------------
// reg_block.v  Register map, frame accounting and configuration bus
// ----------------------------------------------------------------------------
module reg_block (
    input  wire        clk,
    input  wire        rst_n,

    // crossing from the register port
    input  wire        request,
    input  wire        request_write,
    input  wire [15:0] request_address,
    input  wire [31:0] request_data,
    output reg         core_ack,
    output reg  [31:0] core_read_data,

    // configuration bus
    output reg  [3:0]  cfg_valid,
    output reg         cfg_write,
    output reg  [4:0]  cfg_addr,
    output reg  [15:0] cfg_wdata,
    input  wire [15:0] cfg_read_data,

    // parser
    input  wire        push_toggle,
    input  wire [8:0]  push_width,
    input  wire [7:0]  push_height,
    input  wire        push_parity,
    output reg         push_done_toggle,
    input  wire        error_header,
    input  wire        error_index,
    input  wire        error_parity,
    input  wire        error_length,
    input  wire        error_stopped,
    output reg         stream_enable,
    output reg  [15:0] watchdog_limit,

    // merger
    output reg         size_valid,
    output reg  [8:0]  size_width,
    output reg  [7:0]  size_height,
    input  wire        frame_start,
    input  wire        frame_done
);

    localparam ID_VALUE        = 32'h4C49_4457;

    localparam ADDR_ID         = 16'h0000;
    localparam ADDR_CONTROL    = 16'h0001;
    localparam ADDR_STATUS     = 16'h0002;
    localparam ADDR_ERRORS     = 16'h0003;
    localparam ADDR_FRAMES     = 16'h0004;
    localparam ADDR_WATCHDOG   = 16'h0005;

    localparam WATCHDOG_RESET  = 16'd16384;

    localparam CFG_FRAME_W     = 5'h10;
    localparam CFG_FRAME_PUSH  = 5'h11;
    localparam CFG_STATUS      = 5'h18;
    localparam CFG_BANDS       = 4'd10;
    localparam CFG_STARVED     = 8;

    localparam FRAMES_IN_FLIGHT = 3'd4;

    // A partition read answers seven cycles after it leaves here: two stages
    // out, three in the partition, two stages back.
    localparam CFG_READ_CYCLES = 3'd7;

    localparam ACCESS_IDLE     = 3'd0;
    localparam ACCESS_DECODE   = 3'd1;
    localparam ACCESS_CFG      = 3'd2;
    localparam ACCESS_POLL     = 3'd3;
    localparam ACCESS_DONE     = 3'd4;

    localparam BUS_IDLE        = 2'd0;
    localparam BUS_PUSH        = 2'd1;
    localparam BUS_READ        = 2'd2;

    // ------------------------------------------------------------------------
    // Request crossing
    // ------------------------------------------------------------------------

    wire request_sync;

    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // Fields are stable while request is high, two clk edges before the
    // synchronized request shows it.
    reg        access_write;
    reg [15:0] access_address;
    reg [31:0] access_data;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire [1:0] step_plane   = access_address[5:4];
    wire [3:0] step_band    = access_address[3:0];
    wire       step_address = (access_address[15:6] == 10'h004) && (step_band < CFG_BANDS);
    wire       poll_errors  = (access_address == ADDR_ERRORS) && !access_write;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg [2:0]  access_state;
    reg [1:0]  bus_state;
    reg [2:0]  read_wait;
    reg [1:0]  poll_plane;

    reg [3:0]  error_flags;
    reg        stopped_flag;
    reg [3:0]  starved_flags;
    reg [31:0] frames_output;
    reg [2:0]  frames_in_flight;
    reg [2:0]  frames_pushed;
    reg [2:0]  frames_started;
    reg        commit_pending;
    reg        commit_attached;
    reg [2:0]  commit_frame;

    // Configuration bus requests
    wire push_waiting = (push_toggle != push_done_toggle) &&
                        (frames_in_flight != FRAMES_IN_FLIGHT);
    wire cfg_request  = (access_state == ACCESS_CFG) || (access_state == ACCESS_POLL);
    wire cfg_issue    = (bus_state == BUS_IDLE) && !push_waiting && cfg_request;
    wire cfg_done     = (cfg_issue && access_write && (access_state == ACCESS_CFG)) ||
                        ((bus_state == BUS_READ) && (read_wait == 3'd0));
    wire [1:0] cfg_plane = (access_state == ACCESS_POLL) ? poll_plane : step_plane;
    wire       push_now  = (bus_state == BUS_PUSH);
    wire       commit_now = push_now && commit_pending && !commit_attached;

    // Register reads
    reg [31:0] read_value;

    always @(*) begin
        case (access_address)
            ADDR_ID:       read_value = ID_VALUE;
            ADDR_CONTROL:  read_value = {30'd0, commit_pending, stream_enable};
            ADDR_STATUS:   read_value = {28'd0, commit_pending, frames_in_flight};
            ADDR_FRAMES:   read_value = frames_output;
            ADDR_WATCHDOG: read_value = {16'd0, watchdog_limit};
            default:       read_value = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    wire errors_clear = (access_state == ACCESS_DECODE) && access_write &&
                        (access_address == ADDR_ERRORS);
    wire starved_seen = cfg_done && (access_state == ACCESS_POLL) && cfg_read_data[CFG_STARVED];

    // The request can fall while an access runs: in a port reset, or when a
    // core reset made the core repeat a request that the host had already
    // finished. The access then ends without an acknowledge, so a request
    // that rises again meanwhile is never answered with the old data.
    reg  request_lost;
    wire request_held = request_sync && !request_lost;
    wire access_start = (access_state == ACCESS_IDLE) && request_sync;
    wire access_end   = ((access_state == ACCESS_DECODE) && !step_address && !poll_errors) ||
                        ((access_state == ACCESS_CFG) && cfg_done) ||
                        ((access_state == ACCESS_POLL) && cfg_done && (poll_plane == 2'd3));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            request_lost <= 1'b0;
        else if (access_state == ACCESS_IDLE)
            request_lost <= 1'b0;
        else if (!request_sync)
            request_lost <= 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state  <= ACCESS_IDLE;
            core_ack      <= 1'b0;
            poll_plane     <= 2'd0;
            stream_enable  <= 1'b1;
            watchdog_limit <= WATCHDOG_RESET;
        end else begin
            case (access_state)
                ACCESS_IDLE: begin
                    if (access_start)
                        access_state <= ACCESS_DECODE;
                end

                ACCESS_DECODE: begin
                    poll_plane <= 2'd0;
                    if (step_address)
                        access_state <= ACCESS_CFG;
                    else if (poll_errors)
                        access_state <= ACCESS_POLL;
                    if (access_write && (access_address == ADDR_CONTROL))
                        stream_enable <= access_data[0];
                    if (access_write && (access_address == ADDR_WATCHDOG))
                        watchdog_limit <= access_data[15:0];
                end

                ACCESS_POLL: begin
                    if (cfg_done)
                        poll_plane <= poll_plane + 2'd1;
                end

                ACCESS_DONE: begin
                    if (!request_sync) begin
                        core_ack     <= 1'b0;
                        access_state <= ACCESS_IDLE;
                    end
                end

                // a partition access ends through access_end below
                default: begin
                end
            endcase

            if (access_end) begin
                core_ack     <= request_held;
                access_state <= request_held ? ACCESS_DONE : ACCESS_IDLE;
            end
        end
    end

    // Crossing registers have no reset, so a core reset never changes them
    // while the port may be sampling them.
    always @(posedge clk) begin
        if (access_start) begin
            access_write   <= request_write;
            access_address <= request_address;
            access_data    <= request_data;
        end
    end

    // read data change only as the acknowledge rises
    always @(posedge clk) begin
        if (access_end && request_held) begin
            if (access_write)
                core_read_data <= 32'd0;
            else if (access_state == ACCESS_CFG)
                core_read_data <= {16'd0, cfg_read_data};
            else if (access_state == ACCESS_POLL)
                core_read_data <= {23'd0, stopped_flag, starved_flags[3] | cfg_read_data[CFG_STARVED],
                                   starved_flags[2:0], error_flags};
            else
                core_read_data <= read_value;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration bus
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_state        <= BUS_IDLE;
            read_wait        <= 3'd0;
            push_done_toggle <= 1'b0;
            cfg_valid        <= 4'd0;
            cfg_write        <= 1'b0;
            cfg_addr         <= 5'd0;
            cfg_wdata        <= 16'd0;
            size_valid       <= 1'b0;
            size_width       <= 9'd0;
            size_height      <= 8'd0;
        end else begin
            cfg_valid  <= 4'd0;
            size_valid <= 1'b0;

            case (bus_state)
                BUS_IDLE: begin
                    if (push_waiting) begin
                        cfg_valid <= 4'b1111;
                        cfg_write <= 1'b1;
                        cfg_addr  <= CFG_FRAME_W;
                        cfg_wdata <= {7'd0, push_width};
                        bus_state <= BUS_PUSH;
                    end else if (cfg_issue) begin
                        cfg_valid <= 4'b0001 << cfg_plane;
                        cfg_write <= access_write && (access_state == ACCESS_CFG);
                        cfg_addr  <= (access_state == ACCESS_POLL) ? CFG_STATUS : {1'b0, step_band};
                        cfg_wdata <= access_data[15:0];
                        if (!(access_write && (access_state == ACCESS_CFG))) begin
                            read_wait <= CFG_READ_CYCLES;
                            bus_state <= BUS_READ;
                        end
                    end
                end

                BUS_PUSH: begin
                    cfg_valid        <= 4'b1111;
                    cfg_write        <= 1'b1;
                    cfg_addr         <= CFG_FRAME_PUSH;
                    cfg_wdata        <= {6'd0, commit_now, push_parity, push_height};
                    size_valid       <= 1'b1;
                    size_width       <= push_width;
                    size_height      <= push_height;
                    push_done_toggle <= ~push_done_toggle;
                    bus_state        <= BUS_IDLE;
                end

                default: begin
                    if (read_wait == 3'd0)
                        bus_state <= BUS_IDLE;
                    else
                        read_wait <= read_wait - 3'd1;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Frame accounting and status
    // ------------------------------------------------------------------------

    wire commit_write = (access_state == ACCESS_DECODE) && access_write &&
                        (access_address == ADDR_CONTROL) && access_data[1];
    wire commit_start = commit_attached && frame_start && (frames_started == commit_frame);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_flags      <= 4'd0;
            stopped_flag     <= 1'b0;
            starved_flags    <= 4'd0;
            frames_output    <= 32'd0;
            frames_in_flight <= 3'd0;
            frames_pushed    <= 3'd0;
            frames_started   <= 3'd0;
            commit_pending   <= 1'b0;
            commit_attached  <= 1'b0;
            commit_frame     <= 3'd0;
        end else begin
            // a new event wins over a clear in the same cycle
            error_flags <= (error_flags & ~({4{errors_clear}} & access_data[3:0])) |
                           {error_length, error_parity, error_index, error_header};
            stopped_flag <= (stopped_flag & ~(errors_clear & access_data[8])) | error_stopped;

            if (errors_clear)
                starved_flags <= starved_flags & ~access_data[7:4];
            else if (starved_seen)
                starved_flags <= starved_flags | (4'b0001 << poll_plane);

            if (frame_done)
                frames_output <= frames_output + 32'd1;

            if (push_now && !frame_done)
                frames_in_flight <= frames_in_flight + 3'd1;
            else if (frame_done && !push_now)
                frames_in_flight <= frames_in_flight - 3'd1;

            if (push_now)
                frames_pushed <= frames_pushed + 3'd1;
            if (frame_start)
                frames_started <= frames_started + 3'd1;

            // writing COMMIT while it reads 1 has no effect
            if (commit_write && !commit_pending) begin
                commit_pending <= 1'b1;
            end else if (commit_now) begin
                commit_attached <= 1'b1;
                commit_frame    <= frames_pushed;
            end else if (commit_start) begin
                commit_pending  <= 1'b0;
                commit_attached <= 1'b0;
            end
        end
    end

endmodule
