// ----------------------------------------------------------------------------
// band_fifo_gate_tb.v  Band FIFO entry gates at reset, full and empty
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module band_fifo_gate_tb;

    parameter DEPTH = 16;

    localparam PERIOD = 8417;

    reg clk = 1'b0;

    always #(PERIOD / 2) clk = ~clk;

    // Reset register as in the partition
    // The FIFO's reset rises just after an edge, as the partition's reset
    // register releases it, so the first push can come one edge later.
    reg reset_pin_n = 1'b0;
    reg rst_n = 1'b0;

    always @(posedge clk or negedge reset_pin_n) begin
        if (!reset_pin_n) begin
            rst_n <= 1'b0;
        end else begin
            rst_n <= 1'b1;
        end
    end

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
    // Model and checks at every edge
    // ------------------------------------------------------------------------

    reg [15:0] model [0:DEPTH-1];
    integer    head = 0;
    integer    tail = 0;
    integer    count = 0;
    integer    errors = 0;
    integer    checked_pops = 0;
    integer    full_pops = 0;
    integer    seed = 11;

    always @(posedge clk) begin
        if (rst_n) begin
            if (has_one !== (count >= 1) ||
                has_room[0] !== (count <= DEPTH - 2) ||
                has_room[1] !== (count <= DEPTH - 4) ||
                has_room[2] !== (count <= DEPTH - 6)) begin
                errors = errors + 1;
                if (errors < 10) $display("flags %b %b at count %0d, time %0t", has_one, has_room, count, $time);
            end

            if (pop) begin
                if (count == 0) begin
                    $display("bench error: pop from an empty FIFO at %0t", $time);
                    errors = errors + 1;
                end else if (pop_data !== model[head]) begin
                    errors = errors + 1;
                    if (errors < 10) $display("popped %h, expected %h, count %0d, time %0t",
                                              pop_data, model[head], count, $time);
                end
                if (pop && push && count == DEPTH) full_pops = full_pops + 1;
                head  = (head + 1) % DEPTH;
                count = count - 1;
                checked_pops = checked_pops + 1;
            end
            if (push) begin
                model[tail] = push_data;
                tail  = (tail + 1) % DEPTH;
                count = count + 1;
            end
        end else begin
            head  = 0;
            tail  = 0;
            count = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus, set just after an edge as by the partition's registers
    // ------------------------------------------------------------------------

    // push_data changes in every cycle, so an entry that is clocked without
    // a push takes a value that the model does not hold.
    task cycle(input push_next, input pop_next);
        begin
            @(posedge clk);
            push      <= push_next;
            pop       <= pop_next;
            push_data <= $random(seed);
        end
    endtask

    task reset_and_release;
        begin
            reset_pin_n = 1'b0;
            push <= 1'b0;
            pop  <= 1'b0;
            repeat (4) @(negedge clk);
            reset_pin_n = 1'b1;
        end
    endtask

    integer i;
    integer predicted;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 11;

        // Push at the first edge after the release, pop at the next
        reset_and_release;
        cycle(1'b1, 1'b0);
        #1;
        if (rst_n !== 1'b1) begin
            errors = errors + 1;
            $display("reset not released at the first push, time %0t", $time);
        end
        cycle(1'b1, 1'b0);
        cycle(1'b0, 1'b1);
        cycle(1'b0, 1'b1);
        cycle(1'b0, 1'b0);

        // Fill, then hold full while the data input keeps changing
        for (i = 0; i < DEPTH; i = i + 1) cycle(1'b1, 1'b0);
        for (i = 0; i < 40; i = i + 1) cycle(1'b0, 1'b0);

        // Full: write and read of one entry in one cycle, around the ring twice
        for (i = 0; i < 2 * DEPTH; i = i + 1) cycle(1'b1, 1'b1);
        cycle(1'b0, 1'b0);
        if (count != DEPTH) begin
            errors = errors + 1;
            $display("count %0d after the full writes and reads", count);
        end

        // Drain while the data input keeps changing
        for (i = 0; i < DEPTH; i = i + 1) cycle(1'b0, 1'b1);
        for (i = 0; i < 40; i = i + 1) cycle(1'b0, 1'b0);

        // Empty: write the entry at the read pointer, read it one edge later
        for (i = 0; i < 3 * DEPTH; i = i + 1) begin
            cycle(1'b1, 1'b0);
            cycle(1'b0, 1'b1);
        end
        cycle(1'b0, 1'b0);

        // One entry held: write and read in one cycle, different entries
        cycle(1'b1, 1'b0);
        for (i = 0; i < 3 * DEPTH; i = i + 1) cycle(1'b1, 1'b1);
        cycle(1'b0, 1'b1);
        cycle(1'b0, 1'b0);

        // Reset in mid-traffic with entries held, then a push at the first edge
        for (i = 0; i < DEPTH / 2; i = i + 1) cycle(1'b1, 1'b0);
        @(posedge clk);
        #(PERIOD / 4);
        reset_and_release;
        cycle(1'b1, 1'b0);
        cycle(1'b0, 1'b1);
        cycle(1'b0, 1'b0);

        // Random traffic, a push also while full if a pop goes with it
        for (i = 0; i < 20000; i = i + 1) begin : random_traffic
            reg push_next;
            reg pop_next;
            // count after the coming edge, which takes the current push and pop
            @(negedge clk);
            predicted = count + push - pop;
            pop_next  = (predicted > 0) && ($unsigned($random(seed)) % 3 != 0);
            push_next = ((predicted < DEPTH) || pop_next) && ($unsigned($random(seed)) % 3 != 0);
            cycle(push_next, pop_next);
        end
        cycle(1'b0, 1'b0);
        cycle(1'b0, 1'b0);

        if (full_pops < 2 * DEPTH) begin
            errors = errors + 1;
            $display("only %0d writes and reads of one entry while full", full_pops);
        end
        if (errors == 0) $display("BACK PASS %0d pops, %0d of them while full with a write", checked_pops, full_pops);
        else             $display("BACK FAIL %0d errors", errors);
        $finish;
    end

endmodule
