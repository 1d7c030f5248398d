// ----------------------------------------------------------------------------
// back_fifo_tb.v  Band FIFO order and fill flags against a model
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module back_fifo_tb;

    parameter DEPTH = 16;

    localparam PERIOD = 8417;
    localparam CYCLES = 20000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #(PERIOD / 2) clk = ~clk;

    reg         push = 1'b0;
    reg  [15:0] push_data = 16'd0;
    reg         pop = 1'b0;
    wire [15:0] pop_data;
    wire        has_one;
    wire [2:0]  has_room;

    band_fifo #(
        .DEPTH (DEPTH)
    ) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .push      (push),
        .push_data (push_data),
        .pop       (pop),
        .pop_data  (pop_data),
        .has_one   (has_one),
        .has_room  (has_room)
    );

    // ------------------------------------------------------------------------
    // Model and checks
    // ------------------------------------------------------------------------

    reg [15:0] model [0:DEPTH-1];
    integer    head = 0;
    integer    tail = 0;
    integer    count = 0;
    integer    cycle = 0;
    integer    errors = 0;
    integer    seed = 5;
    integer    skew = 0;
    integer    corrupt = -1;
    integer    pops = 0;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 5;
        if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = -1;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            cycle = cycle + 1;

            // flags describe the count after the previous cycle
            if (has_one !== (count >= 1) ||
                has_room[0] !== (count <= DEPTH - 2) ||
                has_room[1] !== (count <= DEPTH - 4) ||
                has_room[2] !== (count <= DEPTH - 6)) begin
                errors = errors + 1;
                if (errors < 10) $display("flags %b %b at count %0d, cycle %0d", has_one, has_room, count, cycle);
            end

            if (pop) begin
                if (pop_data !== (model[head] ^ ((pops == corrupt) ? 16'h0001 : 16'h0000))) begin
                    errors = errors + 1;
                    if (errors < 10) $display("popped %h, expected %h, cycle %0d", pop_data, model[head], cycle);
                end
                head  = (head + 1) % DEPTH;
                count = count - 1;
                pops  = pops + 1;
            end
            if (push) begin
                model[tail] = push_data;
                tail  = (tail + 1) % DEPTH;
                count = count + 1;
            end

            // drift between filling and draining phases
            if (cycle % 500 == 0) skew = $unsigned($random(seed)) % 3;
            push      <= (count < DEPTH) && (($unsigned($random(seed)) % 4) < 1 + skew);
            pop       <= (count > 0) && (($unsigned($random(seed)) % 4) < 3 - skew);
            push_data <= $random(seed);

            if (cycle == CYCLES) begin
                if (errors == 0) $display("BACK PASS");
                else             $display("BACK FAIL %0d errors", errors);
                $finish;
            end
        end
    end

endmodule
