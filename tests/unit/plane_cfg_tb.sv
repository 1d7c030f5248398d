// ----------------------------------------------------------------------------
// plane_cfg_tb.sv  Unit testbench of the configuration registers
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module plane_cfg_tb;

  localparam int N_DEC = 4;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4.2085 clk = ~clk;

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

  int errors = 0;

  task automatic check(string what, logic [31:0] got, logic [31:0] expected);
    if (got !== expected) begin
      $display("ERROR %s: got %h expected %h", what, got, expected);
      errors++;
    end
  endtask

  // ==========================================================================
  // Bus cycles: inputs change after the falling edge, a write is done when
  // its task returns
  // ==========================================================================

  task automatic write(logic [4:0] address, logic [15:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_wdata = 16'hDEAD;
    @(negedge clk);
  endtask

  // The value must appear exactly three cycles after the read cycle and hold.
  task automatic read(logic [4:0] address, logic [15:0] expected);
    logic [15:0] previous;
    @(negedge clk);
    previous    = cfg_rdata;
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = address;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_addr  = 5'h1F;
    @(negedge clk);
    check($sformatf("rdata held in cycle 2 of read %h", address), cfg_rdata, previous);
    @(negedge clk);
    check($sformatf("read %h", address), cfg_rdata, expected);
    repeat (3) @(negedge clk);
    check($sformatf("read %h held", address), cfg_rdata, expected);
  endtask

  // the top also writes the header's parity into bit 8, which the partition ignores
  task automatic push(logic [8:0] width_units, logic [7:0] height_units, logic header_parity, logic commit);
    write(5'h10, {7'd0, width_units});
    write(5'h11, {6'd0, commit, header_parity, height_units});
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [15:0] shadow [10];

  // The reset is released between edges. The partition's reset register
  // releases it just after an edge, and a release in the edge's own time
  // step would race the gated clocks in simulation.
  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // reset values
    for (int b = 0; b < 10; b++)
      read(5'(b), 16'd16);
    for (int b = 0; b < 10; b++)
      check($sformatf("committed step %0d after reset", b), step_committed[16 * b +: 16], 16'd16);
    read(5'h18, 16'h0000);
    read(5'h0A, 16'h0000);
    read(5'h10, 16'h0000);
    read(5'h11, 16'h0000);
    check("write pointer after reset", fq_write_ptr, 3'd0);

    // shadow writes, reads back, not yet committed
    for (int b = 0; b < 10; b++) begin
      shadow[b] = 16'($urandom);
      write(5'(b), shadow[b]);
    end
    for (int b = 0; b < 10; b++)
      read(5'(b), shadow[b]);
    for (int b = 0; b < 10; b++)
      check($sformatf("committed step %0d previous commit", b), step_committed[16 * b +: 16], 16'd16);

    // push without commit keeps the committed set
    push(9'd256, 8'd135, 1'b0, 1'b0);
    check("entry 0 width", fq_width[8:0], 9'd256);
    check("entry 0 height", fq_height[7:0], 8'd135);
    check("entry 0 commit", fq_commit[0], 1'b0);
    check("write pointer 1", fq_write_ptr, 3'd1);
    for (int b = 0; b < 10; b++)
      check($sformatf("committed step %0d after plain push", b), step_committed[16 * b +: 16], 16'd16);
    read(5'h18, 16'h0001);

    // push with commit copies the shadow
    push(9'd4, 8'd2, 1'b1, 1'b1);
    for (int b = 0; b < 10; b++)
      check($sformatf("committed step %0d after commit", b), step_committed[16 * b +: 16], shadow[b]);
    check("entry 1", {fq_width[17:9], fq_height[15:8], fq_commit[1]}, {9'd4, 8'd2, 1'b1});

    // a later shadow write leaves the committed set
    write(5'd3, 16'h1234);
    check("committed step 3 after shadow write", step_committed[48 +: 16], shadow[3]);
    read(5'd3, 16'h1234);

    // fill the queue and wrap the pointers
    push(9'd1, 8'd1, 1'b0, 1'b0);
    push(9'd2, 8'd3, 1'b1, 1'b0);
    read(5'h18, 16'h0004);
    fq_release_ptr = 3'd2;
    read(5'h18, 16'h0002);
    push(9'd5, 8'd6, 1'b0, 1'b0);
    push(9'd7, 8'd8, 1'b1, 1'b0);
    check("write pointer 6", fq_write_ptr, 3'd6);
    check("entry 0 reused", {fq_width[8:0], fq_height[7:0]}, {9'd5, 8'd6});
    check("entry 1 reused", {fq_width[17:9], fq_height[15:8]}, {9'd7, 8'd8});
    read(5'h18, 16'h0004);
    fq_release_ptr = 3'd6;
    push(9'd9, 8'd9, 1'b0, 1'b0);
    push(9'd10, 8'd10, 1'b1, 1'b0);
    check("write pointer wraps", fq_write_ptr, 3'd0);
    read(5'h18, 16'h0002);

    // starved flag: sticky, cleared by reading
    @(negedge clk);
    decoder_starved = 4'b0100;
    @(negedge clk);
    decoder_starved = 4'b0000;
    read(5'h18, 16'h0102);
    read(5'h18, 16'h0002);

    // a starve in the cycle of the clearing read stays set
    @(negedge clk);
    decoder_starved = 4'b0001;
    @(negedge clk);
    decoder_starved = 4'b0000;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = 5'h18;
    @(negedge clk);
    cfg_valid = 1'b0;
    decoder_starved = 4'b1000;
    @(negedge clk);
    decoder_starved = 4'b0000;
    repeat (3) @(negedge clk);
    check("status read with starve set", cfg_rdata, 16'h0102);
    read(5'h18, 16'h0102);
    read(5'h18, 16'h0002);

    // back-to-back write and read of one address
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 5'd9;
    cfg_wdata = 16'hBEEF;
    @(negedge clk);
    cfg_write = 1'b0;
    @(negedge clk);
    cfg_valid = 1'b0;
    repeat (2) @(negedge clk);
    check("read right after write", cfg_rdata, 16'hBEEF);

    // reset restores every register
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    check("rdata after reset", cfg_rdata, 16'h0000);
    check("write pointer after second reset", fq_write_ptr, 3'd0);
    fq_release_ptr = 3'd0;
    read(5'd9, 16'd16);
    for (int b = 0; b < 10; b++)
      check($sformatf("committed step %0d after second reset", b), step_committed[16 * b +: 16], 16'd16);

    $display("plane_cfg_tb: %0d errors", errors);
    if (errors == 0)
      $display("PASS plane_cfg_tb");
    else
      $display("FAIL plane_cfg_tb");
    $finish;
  end

endmodule
