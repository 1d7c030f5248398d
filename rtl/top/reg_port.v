// ----------------------------------------------------------------------------
// reg_port.v  Register port handshake in the reg_clk domain
// ----------------------------------------------------------------------------
module reg_port (
    input  wire        reg_clk,
    input  wire        rst_n,
    input  wire        core_rst_n,

    // register port pins
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    // crossing to the core clock
    output reg         request,
    output reg         request_write,
    output reg  [15:0] request_address,
    output reg  [31:0] request_data,
    input  wire        core_ack,
    input  wire [31:0] core_read_data
);

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    reg        req_pin;
    reg        write_pin;
    reg [15:0] addr_pin;
    reg [31:0] wdata_pin;

    always @(posedge reg_clk or negedge rst_n) begin
        if (!rst_n)
            req_pin <= 1'b0;
        else
            req_pin <= reg_req;
    end

    always @(posedge reg_clk) begin
        write_pin <= reg_write;
        addr_pin  <= reg_addr;
        wdata_pin <= reg_wdata;
    end

    // ------------------------------------------------------------------------
    // Acknowledge crossing
    // ------------------------------------------------------------------------

    // The core reset also clears the synchronizer, so that an acknowledge on
    // its way when the core reset begins never reaches reg_ack. The request
    // stays high, and the core performs it again after its reset.
    wire ack_rst_n = rst_n & core_rst_n;
    wire core_ack_sync;
    reg  core_ack_seen;

    sync_2ff u_ack_sync (
        .clk   (reg_clk),
        .rst_n (ack_rst_n),
        .d     (core_ack),
        .q     (core_ack_sync)
    );

    always @(posedge reg_clk or negedge ack_rst_n) begin
        if (!ack_rst_n)
            core_ack_seen <= 1'b0;
        else
            core_ack_seen <= core_ack_sync;
    end

    // ------------------------------------------------------------------------
    // Core handshake
    // ------------------------------------------------------------------------

    // request and reg_ack are the state, so each step on core_ack_sync sets
    // one register, which settles either way when a core reset clears
    // core_ack_sync at that edge.
    //
    // A new request waits until the core has dropped the acknowledge of the
    // last one. The minimum port reset outlasts that drop, so the
    // synchronizer's reset value never hides a late acknowledge. reg_ack
    // rises on two successive samples, which hides the late acknowledge of a
    // finished request that the core repeats after a core reset. That
    // acknowledge ends within three clk cycles after request falls, so before
    // the second reg_clk edge after it, the earliest sample that counts for a
    // new request.
    wire idle     = ~request;
    wire launch   = idle & req_pin & ~core_ack_sync;
    wire waiting  = request & ~reg_ack;
    wire answered = waiting & core_ack_sync & core_ack_seen;

    always @(posedge reg_clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
        end else if (reg_ack && !req_pin) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            if (launch)
                request <= 1'b1;
            if (answered)
                reg_ack <= 1'b1;
        end
    end

    // Read data are taken on both samples, so they are settled whichever way
    // reg_ack goes.
    always @(posedge reg_clk or negedge rst_n) begin
        if (!rst_n)
            reg_rdata <= 32'd0;
        else if (waiting && core_ack_sync)
            reg_rdata <= core_read_data;
    end

    // The request fields have no reset, so a port reset never changes them
    // while the core may be sampling them. They are taken in every idle cycle
    // of a request, not only on launch, whose core_ack_sync term a core reset
    // can change at the edge.
    always @(posedge reg_clk) begin
        if (idle && req_pin) begin
            request_write   <= write_pin;
            request_address <= addr_pin;
            request_data    <= wdata_pin;
        end
    end

endmodule
