// ----------------------------------------------------------------------------
// largs_idwt.v  Four-plane wavelet raw decoder top
// ----------------------------------------------------------------------------
module largs_idwt (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_clk,
    input  wire        reg_rst_n,

    // compressed stream
    input  wire        cs_valid,
    output wire        cs_ready,
    input  wire [63:0] cs_data,

    // quads
    output wire        quad_valid,
    input  wire        quad_ready,
    output wire [63:0] quad_data,
    output wire        quad_sof,
    output wire        quad_eol,

    // register port
    input  wire        reg_req,
    output wire        reg_ack,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire [31:0] reg_rdata,

    // scan
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Same value as the partition's own N_DEC default
    localparam N_DEC       = 3;

    // Region of 512 / (2 * N_DEC) words, rounded down to a power of two
    localparam REGION_MOST = 256 / N_DEC;
    localparam REGION_BITS = (REGION_MOST >= 128) ? 7 :
                             (REGION_MOST >= 64)  ? 6 :
                             (REGION_MOST >= 32)  ? 5 : 4;

    // Chains are stitched after synthesis
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_rst_n;
    wire port_rst_n;
    wire port_core_rst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_port_reset (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (port_rst_n)
    );

    // The core reset in the reg_clk domain, for the port's acknowledge
    // synchronizer only
    reset_sync u_port_core_reset (
        .clk       (reg_clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (port_core_rst_n)
    );

    // One more register, so all four partitions leave reset in one cycle
    reg  plane_reset_release;
    wire plane_rst_n;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            plane_reset_release <= 1'b0;
        else
            plane_reset_release <= 1'b1;
    end

    assign plane_rst_n = scan_mode ? rst_n : plane_reset_release;

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    wire        request;
    wire        request_write;
    wire [15:0] request_address;
    wire [31:0] request_data;
    wire        core_ack;
    wire [31:0] core_read_data;

    reg_port u_reg_port (
        .reg_clk         (reg_clk),
        .rst_n           (port_rst_n),
        .core_rst_n      (port_core_rst_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .core_ack        (core_ack),
        .core_read_data  (core_read_data)
    );

    wire [3:0]  cfg_valid;
    wire        cfg_write;
    wire [4:0]  cfg_addr;
    wire [15:0] cfg_wdata;
    wire [15:0] cfg_read_data;

    wire        push_toggle;
    wire [8:0]  push_width;
    wire [7:0]  push_height;
    wire        push_parity;
    wire        error_header;
    wire        error_index;
    wire        error_parity;
    wire        error_length;
    wire        error_stopped;
    wire        push_toggle_far;
    wire [8:0]  push_width_far;
    wire [7:0]  push_height_far;
    wire        push_parity_far;
    wire        error_header_far;
    wire        error_index_far;
    wire        error_parity_far;
    wire        error_length_far;
    wire        error_stopped_far;
    wire        push_done_toggle;
    wire        stream_enable;
    wire        push_done_toggle_far;
    wire        stream_enable_far;
    wire        watchdog_serial;
    wire        watchdog_last;
    wire        watchdog_serial_far;
    wire        watchdog_last_far;
    wire        output_moved;
    wire        output_held;
    wire        output_moved_far;
    wire        output_held_far;

    wire        size_valid;
    wire [8:0]  size_width;
    wire [7:0]  size_height;
    wire        size_valid_far;
    wire [8:0]  size_width_far;
    wire [7:0]  size_height_far;
    wire        frame_start;
    wire        frame_done;
    wire        frame_start_far;
    wire        frame_done_far;

    reg_block u_reg_block (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .request          (request),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_data     (request_data),
        .core_ack         (core_ack),
        .core_read_data   (core_read_data),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_read_data    (cfg_read_data),
        .push_toggle      (push_toggle_far),
        .push_width       (push_width_far),
        .push_height      (push_height_far),
        .push_parity      (push_parity_far),
        .push_done_toggle (push_done_toggle),
        .error_header     (error_header_far),
        .error_index      (error_index_far),
        .error_parity     (error_parity_far),
        .error_length     (error_length_far),
        .error_stopped    (error_stopped_far),
        .stream_enable    (stream_enable),
        .watchdog_serial  (watchdog_serial),
        .watchdog_last    (watchdog_last),
        .size_valid       (size_valid),
        .size_width       (size_width),
        .size_height      (size_height),
        .frame_start      (frame_start_far),
        .frame_done       (frame_done_far)
    );

    // ------------------------------------------------------------------------
    // Routes between the south band and the ends of the strip
    // ------------------------------------------------------------------------

    pipeline_register #(
        .WIDTH  (24),
        .STAGES (2)
    ) u_push_pipe (
        .clk    (clk),
        .rst_n  (core_rst_n),
        .d      ({push_toggle, push_width, push_height, push_parity,
                  error_header, error_index, error_parity, error_length, error_stopped}),
        .q      ({push_toggle_far, push_width_far, push_height_far, push_parity_far,
                  error_header_far, error_index_far, error_parity_far, error_length_far, error_stopped_far})
    );

    pipeline_register #(
        .WIDTH  (4),
        .STAGES (2)
    ) u_push_done_pipe (
        .clk    (clk),
        .rst_n  (core_rst_n),
        .d      ({push_done_toggle, stream_enable, watchdog_serial, watchdog_last}),
        .q      ({push_done_toggle_far, stream_enable_far, watchdog_serial_far, watchdog_last_far})
    );

    pipeline_register #(
        .WIDTH  (18),
        .STAGES (2)
    ) u_size_pipe (
        .clk    (clk),
        .rst_n  (core_rst_n),
        .d      ({size_valid, size_width, size_height}),
        .q      ({size_valid_far, size_width_far, size_height_far})
    );

    pipeline_register #(
        .WIDTH  (2),
        .STAGES (2)
    ) u_frame_event_pipe (
        .clk    (clk),
        .rst_n  (core_rst_n),
        .d      ({frame_start, frame_done}),
        .q      ({frame_start_far, frame_done_far})
    );

    // ------------------------------------------------------------------------
    // Configuration bus
    // ------------------------------------------------------------------------

    wire [3:0]  plane_cfg_valid;
    wire [3:0]  plane_cfg_write;
    wire [19:0] plane_cfg_addr;
    wire [63:0] plane_cfg_wdata;
    wire [63:0] plane_cfg_rdata;

    cfg_fanout u_cfg_fanout (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_read_data   (cfg_read_data),
        .plane_cfg_valid (plane_cfg_valid),
        .plane_cfg_write (plane_cfg_write),
        .plane_cfg_addr  (plane_cfg_addr),
        .plane_cfg_wdata (plane_cfg_wdata),
        .plane_cfg_rdata (plane_cfg_rdata)
    );

`ifndef SYNTHESIS
    // A partition ignores a configuration access in its first cycle after
    // reset (Largs-IDWT Interface, section 9.1), so the top never sends one.
    // The check starts once the partitions' reset has acted, since gate-level
    // runs start every register at random or at one.
    reg plane_reset_seen;
    reg plane_reset_last;

    initial plane_reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!plane_rst_n)
            plane_reset_seen <= 1'b1;
        plane_reset_last <= !plane_rst_n;
        if (plane_reset_seen && plane_rst_n && plane_reset_last && (plane_cfg_valid != 4'd0))
            $error("configuration access in the partitions' first cycle after reset");
    end
`endif

    // ------------------------------------------------------------------------
    // Stream parser and substream buffer
    // ------------------------------------------------------------------------

    wire         write_valid;
    wire [1:0]   write_plane;
    wire [2:0]   write_decoder;
    wire [1:0]   write_frame;
    wire [63:0]  write_data;
    wire [1:0]   write_valid_far;
    wire [1:0]   write_plane_high_far;
    wire [5:0]   write_decoder_far;
    wire [3:0]   write_frame_far;
    wire [127:0] write_data_far;

    wire         flush_start;
    wire         flush_start_far;

    wire [1:0]   read_done;
    wire [1:0]   read_done_plane_high;
    wire [5:0]   read_done_decoder;
    wire [1:0]   read_done_far;
    wire [1:0]   read_done_plane_high_far;
    wire [5:0]   read_done_decoder_far;

    stream_parser #(
        .N_DEC       (N_DEC),
        .REGION_BITS (REGION_BITS)
    ) u_stream_parser (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .cs_valid             (cs_valid),
        .cs_ready             (cs_ready),
        .cs_data              (cs_data),
        .stream_enable        (stream_enable_far),
        .watchdog_serial      (watchdog_serial_far),
        .watchdog_last        (watchdog_last_far),
        .output_moved         (output_moved_far),
        .output_held          (output_held_far),
        .write_valid          (write_valid),
        .write_plane          (write_plane),
        .write_decoder        (write_decoder),
        .write_frame          (write_frame),
        .write_data           (write_data),
        .read_done            (read_done_far),
        .read_done_plane_high (read_done_plane_high_far),
        .read_done_decoder    (read_done_decoder_far),
        .push_toggle          (push_toggle),
        .push_width           (push_width),
        .push_height          (push_height),
        .push_parity          (push_parity),
        .push_done_toggle     (push_done_toggle_far),
        .flush_start          (flush_start),
        .error_header         (error_header),
        .error_index          (error_index),
        .error_parity         (error_parity),
        .error_length         (error_length),
        .error_stopped        (error_stopped)
    );

    // One write pipe for each substream SRAM, so that each SRAM's input
    // registers have a source of their own. Synthesis keeps the two
    // instances apart, since it maps the units before it flattens them.
    pipeline_register #(
        .WIDTH  (71),
        .STAGES (1)
    ) u_write_pipe0 (
        .clk    (clk),
        .rst_n  (core_rst_n),
        .d      ({write_valid & ~write_plane[0], write_plane[1], write_decoder, write_frame, write_data}),
        .q      ({write_valid_far[0], write_plane_high_far[0], write_decoder_far[2:0], write_frame_far[1:0],
                  write_data_far[63:0]})
    );

    pipeline_register #(
        .WIDTH  (71),
        .STAGES (1)
    ) u_write_pipe1 (
        .clk    (clk),
        .rst_n  (core_rst_n),
        .d      ({write_valid & write_plane[0], write_plane[1], write_decoder, write_frame, write_data}),
        .q      ({write_valid_far[1], write_plane_high_far[1], write_decoder_far[5:3], write_frame_far[3:2],
                  write_data_far[127:64]})
    );

    pipeline_register #(
        .WIDTH  (1),
        .STAGES (1)
    ) u_flush_pipe (
        .clk    (clk),
        .rst_n  (core_rst_n),
        .d      (flush_start),
        .q      (flush_start_far)
    );

    pipeline_register #(
        .WIDTH  (10),
        .STAGES (1)
    ) u_read_done_pipe (
        .clk    (clk),
        .rst_n  (core_rst_n),
        .d      ({read_done, read_done_plane_high, read_done_decoder}),
        .q      ({read_done_far, read_done_plane_high_far, read_done_decoder_far})
    );

    wire [4*N_DEC-1:0] region_ready;
    wire [4*N_DEC-1:0] region_drop;
    wire [3:0]         read_request;
    wire [11:0]        read_request_decoder;
    wire [3:0]         read_grant;
    wire [3:0]         response_next;
    wire [3:0]         response_valid;
    wire [127:0]       response_data;
    wire [5:0]         response_decoder;
    wire [3:0]         response_frame;

    substream_buffer #(
        .N_DEC       (N_DEC),
        .REGION_BITS (REGION_BITS)
    ) u_substream_buffer (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .write_valid          (write_valid_far),
        .write_plane_high     (write_plane_high_far),
        .write_decoder        (write_decoder_far),
        .write_frame          (write_frame_far),
        .write_data           (write_data_far),
        .read_done            (read_done),
        .read_done_plane_high (read_done_plane_high),
        .read_done_decoder    (read_done_decoder),
        .region_ready         (region_ready),
        .region_drop          (region_drop),
        .flush_start          (flush_start_far),
        .read_request         (read_request),
        .read_request_decoder (read_request_decoder),
        .read_grant           (read_grant),
        .response_next        (response_next),
        .response_valid       (response_valid),
        .response_data        (response_data),
        .response_decoder     (response_decoder),
        .response_frame       (response_frame)
    );

    // ------------------------------------------------------------------------
    // Links
    // ------------------------------------------------------------------------

    wire [3:0]         lnk_valid;
    wire [3:0]         lnk_ready;
    wire [11:0]        lnk_dec;
    wire [7:0]         lnk_frame;
    wire [255:0]       lnk_data;
    wire [4*N_DEC-1:0] lnk_credit;

    link_sender #(
        .N_DEC (N_DEC)
    ) u_link_sender0 (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .region_ready         (region_ready[0 +: N_DEC]),
        .region_drop          (region_drop[0 +: N_DEC]),
        .read_request         (read_request[0]),
        .read_request_decoder (read_request_decoder[2:0]),
        .read_grant           (read_grant[0]),
        .response_next        (response_next[0]),
        .response_valid       (response_valid[0]),
        .response_data        (response_data[63:0]),
        .response_decoder     (response_decoder[2:0]),
        .response_frame       (response_frame[1:0]),
        .lnk_valid            (lnk_valid[0]),
        .lnk_ready            (lnk_ready[0]),
        .lnk_dec              (lnk_dec[2:0]),
        .lnk_frame            (lnk_frame[1:0]),
        .lnk_data             (lnk_data[63:0]),
        .lnk_credit           (lnk_credit[0 +: N_DEC])
    );

    link_sender #(
        .N_DEC (N_DEC)
    ) u_link_sender1 (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .region_ready         (region_ready[N_DEC +: N_DEC]),
        .region_drop          (region_drop[N_DEC +: N_DEC]),
        .read_request         (read_request[1]),
        .read_request_decoder (read_request_decoder[5:3]),
        .read_grant           (read_grant[1]),
        .response_next        (response_next[1]),
        .response_valid       (response_valid[1]),
        .response_data        (response_data[127:64]),
        .response_decoder     (response_decoder[5:3]),
        .response_frame       (response_frame[3:2]),
        .lnk_valid            (lnk_valid[1]),
        .lnk_ready            (lnk_ready[1]),
        .lnk_dec              (lnk_dec[5:3]),
        .lnk_frame            (lnk_frame[3:2]),
        .lnk_data             (lnk_data[127:64]),
        .lnk_credit           (lnk_credit[N_DEC +: N_DEC])
    );

    link_sender #(
        .N_DEC (N_DEC)
    ) u_link_sender2 (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .region_ready         (region_ready[2*N_DEC +: N_DEC]),
        .region_drop          (region_drop[2*N_DEC +: N_DEC]),
        .read_request         (read_request[2]),
        .read_request_decoder (read_request_decoder[8:6]),
        .read_grant           (read_grant[2]),
        .response_next        (response_next[2]),
        .response_valid       (response_valid[2]),
        .response_data        (response_data[63:0]),
        .response_decoder     (response_decoder[2:0]),
        .response_frame       (response_frame[1:0]),
        .lnk_valid            (lnk_valid[2]),
        .lnk_ready            (lnk_ready[2]),
        .lnk_dec              (lnk_dec[8:6]),
        .lnk_frame            (lnk_frame[5:4]),
        .lnk_data             (lnk_data[191:128]),
        .lnk_credit           (lnk_credit[2*N_DEC +: N_DEC])
    );

    link_sender #(
        .N_DEC (N_DEC)
    ) u_link_sender3 (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .region_ready         (region_ready[3*N_DEC +: N_DEC]),
        .region_drop          (region_drop[3*N_DEC +: N_DEC]),
        .read_request         (read_request[3]),
        .read_request_decoder (read_request_decoder[11:9]),
        .read_grant           (read_grant[3]),
        .response_next        (response_next[3]),
        .response_valid       (response_valid[3]),
        .response_data        (response_data[127:64]),
        .response_decoder     (response_decoder[5:3]),
        .response_frame       (response_frame[3:2]),
        .lnk_valid            (lnk_valid[3]),
        .lnk_ready            (lnk_ready[3]),
        .lnk_dec              (lnk_dec[11:9]),
        .lnk_frame            (lnk_frame[7:6]),
        .lnk_data             (lnk_data[255:192]),
        .lnk_credit           (lnk_credit[3*N_DEC +: N_DEC])
    );

    // ------------------------------------------------------------------------
    // Quad merger
    // ------------------------------------------------------------------------

    wire [3:0]  pix_valid;
    wire [3:0]  pix_ready;
    wire [47:0] pix_data;
    wire [3:0]  pix_sof;

    quad_merger u_quad_merger (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .pix_valid   (pix_valid),
        .pix_ready   (pix_ready),
        .pix_data    (pix_data),
        .size_valid  (size_valid_far),
        .size_width  (size_width_far),
        .size_height (size_height_far),
        .quad_valid  (quad_valid),
        .quad_ready  (quad_ready),
        .quad_data   (quad_data),
        .quad_sof    (quad_sof),
        .quad_eol    (quad_eol),
        .frame_start (frame_start),
        .frame_done  (frame_done)
    );

    // Quad progress for the parser's watchdog, from the east end of the strip
    // to the west end
    assign output_moved = quad_valid & quad_ready;
    assign output_held  = quad_valid & ~quad_ready;

    pipeline_register #(
        .WIDTH  (2),
        .STAGES (3)
    ) u_output_pipe (
        .clk    (clk),
        .rst_n  (core_rst_n),
        .d      ({output_moved, output_held}),
        .q      ({output_moved_far, output_held_far})
    );

    // ------------------------------------------------------------------------
    // Plane partitions
    // ------------------------------------------------------------------------

    // pix_sof is not used: the merger counts frames from its own sizes.
    // Partition scan ports are stitched after synthesis.

    idwt_plane u_plane0 (
        .clk        (clk),
        .rst_n      (plane_rst_n),
        .lnk_valid  (lnk_valid[0]),
        .lnk_ready  (lnk_ready[0]),
        .lnk_dec    (lnk_dec[2:0]),
        .lnk_frame  (lnk_frame[1:0]),
        .lnk_data   (lnk_data[63:0]),
        .lnk_credit (lnk_credit[0 +: N_DEC]),
        .cfg_valid  (plane_cfg_valid[0]),
        .cfg_write  (plane_cfg_write[0]),
        .cfg_addr   (plane_cfg_addr[4:0]),
        .cfg_wdata  (plane_cfg_wdata[15:0]),
        .cfg_rdata  (plane_cfg_rdata[15:0]),
        .pix_valid  (pix_valid[0]),
        .pix_ready  (pix_ready[0]),
        .pix_data   (pix_data[11:0]),
        .pix_sof    (pix_sof[0]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (2'b00),
        .scan_out   ()
    );

    idwt_plane u_plane1 (
        .clk        (clk),
        .rst_n      (plane_rst_n),
        .lnk_valid  (lnk_valid[1]),
        .lnk_ready  (lnk_ready[1]),
        .lnk_dec    (lnk_dec[5:3]),
        .lnk_frame  (lnk_frame[3:2]),
        .lnk_data   (lnk_data[127:64]),
        .lnk_credit (lnk_credit[N_DEC +: N_DEC]),
        .cfg_valid  (plane_cfg_valid[1]),
        .cfg_write  (plane_cfg_write[1]),
        .cfg_addr   (plane_cfg_addr[9:5]),
        .cfg_wdata  (plane_cfg_wdata[31:16]),
        .cfg_rdata  (plane_cfg_rdata[31:16]),
        .pix_valid  (pix_valid[1]),
        .pix_ready  (pix_ready[1]),
        .pix_data   (pix_data[23:12]),
        .pix_sof    (pix_sof[1]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (2'b00),
        .scan_out   ()
    );

    idwt_plane u_plane2 (
        .clk        (clk),
        .rst_n      (plane_rst_n),
        .lnk_valid  (lnk_valid[2]),
        .lnk_ready  (lnk_ready[2]),
        .lnk_dec    (lnk_dec[8:6]),
        .lnk_frame  (lnk_frame[5:4]),
        .lnk_data   (lnk_data[191:128]),
        .lnk_credit (lnk_credit[2*N_DEC +: N_DEC]),
        .cfg_valid  (plane_cfg_valid[2]),
        .cfg_write  (plane_cfg_write[2]),
        .cfg_addr   (plane_cfg_addr[14:10]),
        .cfg_wdata  (plane_cfg_wdata[47:32]),
        .cfg_rdata  (plane_cfg_rdata[47:32]),
        .pix_valid  (pix_valid[2]),
        .pix_ready  (pix_ready[2]),
        .pix_data   (pix_data[35:24]),
        .pix_sof    (pix_sof[2]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (2'b00),
        .scan_out   ()
    );

    idwt_plane u_plane3 (
        .clk        (clk),
        .rst_n      (plane_rst_n),
        .lnk_valid  (lnk_valid[3]),
        .lnk_ready  (lnk_ready[3]),
        .lnk_dec    (lnk_dec[11:9]),
        .lnk_frame  (lnk_frame[7:6]),
        .lnk_data   (lnk_data[255:192]),
        .lnk_credit (lnk_credit[3*N_DEC +: N_DEC]),
        .cfg_valid  (plane_cfg_valid[3]),
        .cfg_write  (plane_cfg_write[3]),
        .cfg_addr   (plane_cfg_addr[19:15]),
        .cfg_wdata  (plane_cfg_wdata[63:48]),
        .cfg_rdata  (plane_cfg_rdata[63:48]),
        .pix_valid  (pix_valid[3]),
        .pix_ready  (pix_ready[3]),
        .pix_data   (pix_data[47:36]),
        .pix_sof    (pix_sof[3]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (2'b00),
        .scan_out   ()
    );

endmodule
