// ----------------------------------------------------------------------------
// plane_cfg_gate_tb.sv  Configuration register gates against a cycle model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module plane_cfg_gate_tb;

  localparam int N_DEC  = 3;
  localparam int CYCLES = 20000;

  logic clk = 1'b0;

  always #4.2085 clk = ~clk;

  // Reset register as in the partition
  // The unit's reset rises just after an edge, as the partition's reset
  // register releases it. Both are low from time zero, when a simulator
  // sees no falling edge of the reset.
  logic reset_pin_n = 1'b0;
  logic rst_n       = 1'b0;

  always_ff @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n)
      rst_n <= 1'b0;
    else
      rst_n <= 1'b1;
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic               cfg_valid       = 1'b0;
  logic               cfg_write       = 1'b0;
  logic [4:0]         cfg_addr        = 5'd0;
  logic [15:0]        cfg_wdata       = 16'd0;
  wire  [15:0]        cfg_rdata;
  logic [N_DEC - 1:0] decoder_starved = '0;
  wire  [35:0]        fq_width;
  wire  [31:0]        fq_height;
  wire  [3:0]         fq_commit;
  wire  [2:0]         fq_write_ptr;
  logic [2:0]         fq_release_ptr  = 3'd0;
  wire  [159:0]       step_committed;

  plane_cfg #(
    .N_DEC (N_DEC)
  ) u_plane_cfg (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .decoder_starved (decoder_starved),
    .fq_width        (fq_width),
    .fq_height       (fq_height),
    .fq_commit       (fq_commit),
    .fq_write_ptr    (fq_write_ptr),
    .fq_release_ptr  (fq_release_ptr),
    .step_committed  (step_committed)
  );

  // ==========================================================================
  // Cycle model: pin registers, then the write, as Largs-IDWT Interface,
  // sections 9.1 to 9.3 give them
  // ==========================================================================

  logic        model_valid;
  logic        model_write;
  logic [4:0]  model_address;
  logic [15:0] model_data;
  logic [15:0] model_shadow    [10];
  logic [15:0] model_committed [10];
  logic [8:0]  model_staging;
  logic [8:0]  model_width     [4];
  logic [7:0]  model_height    [4];
  logic        model_commit    [4];
  logic [2:0]  model_pointer;
  logic        model_read_done;
  logic [15:0] model_read_data;
  logic [15:0] model_rdata;

  wire model_write_access = model_valid & model_write;
  wire model_read_access  = model_valid & ~model_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_valid     <= 1'b0;
      model_write     <= 1'b0;
      model_address   <= 5'd0;
      model_data      <= 16'd0;
      model_staging   <= 9'd0;
      model_pointer   <= 3'd0;
      model_read_done <= 1'b0;
      model_read_data <= 16'd0;
      model_rdata     <= 16'd0;
      for (int b = 0; b < 10; b++) begin
        model_shadow[b]    <= 16'd16;
        model_committed[b] <= 16'd16;
      end
      for (int e = 0; e < 4; e++) begin
        model_width[e]  <= 9'd0;
        model_height[e] <= 8'd0;
        model_commit[e] <= 1'b0;
      end
    end else begin
      model_valid   <= cfg_valid;
      model_write   <= cfg_write;
      model_address <= cfg_addr;
      model_data    <= cfg_wdata;

      if (model_write_access && model_address < 5'd10)
        model_shadow[model_address[3:0]] <= model_data;
      if (model_write_access && model_address == 5'h10)
        model_staging <= model_data[8:0];
      if (model_write_access && model_address == 5'h11) begin
        model_width[model_pointer[1:0]]  <= model_staging;
        model_height[model_pointer[1:0]] <= model_data[7:0];
        model_commit[model_pointer[1:0]] <= model_data[9];
        model_pointer <= model_pointer + 3'd1;
        if (model_data[9]) begin
          for (int b = 0; b < 10; b++)
            model_committed[b] <= model_shadow[b];
        end
      end

      // status reads are left out of the traffic, so other addresses read 0
      model_read_done <= model_read_access;
      if (model_read_access)
        model_read_data <= (model_address < 5'd10) ? model_shadow[model_address[3:0]] : 16'd0;
      if (model_read_done)
        model_rdata <= model_read_data;
    end
  end

  // ==========================================================================
  // Outputs against the model in every cycle
  // ==========================================================================

  int errors  = 0;
  int writes  = 0;
  int commits = 0;
  int pushes  = 0;

  task automatic check(string what, logic [31:0] got, logic [31:0] expected);
    if (got !== expected) begin
      errors++;
      if (errors < 20)
        $display("ERROR %s: got %h expected %h at %0t", what, got, expected, $time);
    end
  endtask

  always @(negedge clk) begin
    check("cfg_rdata", 32'(cfg_rdata), 32'(model_rdata));
    check("write pointer", 32'(fq_write_ptr), 32'(model_pointer));
    for (int b = 0; b < 10; b++)
      check($sformatf("committed step %0d", b), 32'(step_committed[16 * b +: 16]), 32'(model_committed[b]));
    for (int e = 0; e < 4; e++) begin
      check($sformatf("queue entry %0d width", e), 32'(fq_width[9 * e +: 9]), 32'(model_width[e]));
      check($sformatf("queue entry %0d height", e), 32'(fq_height[8 * e +: 8]), 32'(model_height[e]));
      check($sformatf("queue entry %0d commit", e), 32'(fq_commit[e]), 32'(model_commit[e]));
    end
  end

  // ==========================================================================
  // Bus: one access a cycle, set after the falling edge
  // ==========================================================================

  task automatic access(logic valid, logic write, logic [4:0] address, logic [15:0] data);
    @(negedge clk);
    cfg_valid = valid;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    if (valid && write) begin
      writes++;
      if (address == 5'h11) begin
        pushes++;
        if (data[9])
          commits++;
      end
    end
  endtask

  // An idle cycle carries fresh data, so that a register clocked without
  // its write takes a value that the model does not hold.
  task automatic idle;
    access(1'b0, 1'($urandom), 5'($urandom), 16'($urandom));
  endtask

  task automatic reset_and_release;
    reset_pin_n = 1'b0;
    repeat (4) @(negedge clk);
    reset_pin_n = 1'b1;
  endtask

  task automatic random_traffic(int cycles);
    for (int n = 0; n < cycles; n++) begin
      int kind;
      kind = $urandom_range(9);
      fq_release_ptr = model_pointer;
      if (kind < 4) begin
        access(1'b1, 1'b1, 5'($urandom_range(9)), 16'($urandom));
      end else if (kind < 6) begin
        access(1'b1, 1'b1, 5'h10, 16'($urandom));
        access(1'b1, 1'b1, 5'h11, 16'($urandom));
      end else if (kind < 8) begin
        access(1'b1, 1'b0, 5'($urandom_range(9)), 16'($urandom));
      end else begin
        idle;
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // A write in the last cycle of reset is dropped, and one in the first
    // cycle after the release is performed. Reads of every step and a push
    // with commit show the reset values.
    repeat (3) @(negedge clk);
    cfg_valid   = 1'b1;
    cfg_write   = 1'b1;
    cfg_addr    = 5'd0;
    cfg_wdata   = 16'hDEAD;
    reset_pin_n = 1'b1;
    access(1'b1, 1'b1, 5'd1, 16'($urandom));
    for (int b = 0; b < 10; b++)
      access(1'b1, 1'b0, 5'(b), 16'($urandom));
    access(1'b1, 1'b1, 5'h10, 16'h0010);
    access(1'b1, 1'b1, 5'h11, 16'h0208);

    // Writes in every cycle: the ten steps, a push with commit, a step
    // right after it and a push without commit
    for (int b = 0; b < 10; b++)
      access(1'b1, 1'b1, 5'(b), 16'($urandom));
    access(1'b1, 1'b1, 5'h10, 16'h0100);
    access(1'b1, 1'b1, 5'h11, 16'h0287);
    access(1'b1, 1'b1, 5'd3, 16'h1234);
    access(1'b1, 1'b1, 5'h10, 16'h0004);
    access(1'b1, 1'b1, 5'h11, 16'h0102);
    for (int b = 0; b < 10; b++)
      access(1'b1, 1'b0, 5'(b), 16'($urandom));
    repeat (4) idle;

    // Every entry and step left alone for a while
    repeat (50) idle;

    // Random accesses, and a reset in mid-traffic at either clock phase
    random_traffic(CYCLES / 2);
    @(posedge clk);
    #2;
    reset_and_release;
    random_traffic(CYCLES / 4);
    @(negedge clk);
    #2;
    reset_and_release;
    random_traffic(CYCLES / 4);
    repeat (4) idle;

    if (pushes < 100 || commits < 50) begin
      $display("ERROR only %0d pushes and %0d commits", pushes, commits);
      errors++;
    end
    $display("plane_cfg_gate_tb: %0d writes, %0d pushes, %0d commits, %0d errors", writes, pushes, commits, errors);
    if (errors == 0)
      $display("PASS plane_cfg_gate_tb");
    else
      $display("FAIL plane_cfg_gate_tb");
    $finish;
  end

endmodule
