// ----------------------------------------------------------------------------
// idle_tb.sv: slice held idle for the power check
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module idle_tb;

  localparam int      CHAINS      = 35;
  localparam int      FRAME_BITS  = 78;
  localparam realtime CORE_PERIOD = 888ps;
  localparam realtime RING_PERIOD = 20ns;

  // Settings of one rail: frozen, tap and kernel steps 8, leak off
  localparam logic [12:0] FROZEN = {1'b1, 4'd8, 4'd8, 4'd0};

  logic                  clk;
  logic                  rst_n;
  logic                  ring_clk;
  logic                  ring_rst_n;
  logic                  ring_in;
  logic                  ring_frame;
  logic                  scan_en;
  logic [FRAME_BITS-1:0] frame;
  wire                   dout_valid;
  wire  [39:0]           dout_xi;
  wire  [39:0]           dout_xq;
  wire  [39:0]           dout_yi;
  wire  [39:0]           dout_yq;
  wire  [7:0]            dout_dec_xi;
  wire  [7:0]            dout_dec_xq;
  wire  [7:0]            dout_dec_yi;
  wire  [7:0]            dout_dec_yq;
  wire  [3:0]            bc_out_valid;
  wire  [19:0]           bc_out_index;
  wire  [39:0]           bc_out_coef;
  wire                   ring_out;
  wire  [CHAINS-1:0]     scan_out;

  string file;
  int    cycles;
  realtime start;

  shamal_eq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .strap_follower (1'b0),
    .din_valid      (1'b0),
    .din_xi         ('0),
    .din_xq         ('0),
    .din_yi         ('0),
    .din_yq         ('0),
    .dout_valid     (dout_valid),
    .dout_xi        (dout_xi),
    .dout_xq        (dout_xq),
    .dout_yi        (dout_yi),
    .dout_yq        (dout_yq),
    .dout_dec_xi    (dout_dec_xi),
    .dout_dec_xq    (dout_dec_xq),
    .dout_dec_yi    (dout_dec_yi),
    .dout_dec_yq    (dout_dec_yq),
    .bc_in_valid    ('0),
    .bc_in_index    ('0),
    .bc_in_coef     ('0),
    .bc_out_valid   (bc_out_valid),
    .bc_out_index   (bc_out_index),
    .bc_out_coef    (bc_out_coef),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_frame     (ring_frame),
    .ring_out       (ring_out),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Ring inputs change on falling ring edges, half a period from the edges
  // that sample them.
  task automatic ring_edges(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  initial begin
    if (!$value$plusargs("vcd=%s", file)) begin
      file = "idle.vcd";
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 4500;
    end

    $timeformat(-9, 3, " ns", 0);

    // Both resets at power-up. The core stays in reset for three ring edges
    // after the ring's release.
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in = 1'b0;
    ring_frame = 1'b0;
    scan_en = 1'b0;
    ring_edges(4);
    ring_rst_n <= 1'b1;
    ring_edges(3);
    rst_n <= 1'b1;

    // Refresh and the ring's settings transfer after the reset
    ring_edges(10);

    // Idle frame: every rail frozen, idle set, no access
    frame = '0;
    frame[77:65] = FROZEN;
    frame[64:52] = FROZEN;
    frame[51:39] = FROZEN;
    frame[38:26] = FROZEN;
    frame[25] = 1'b1;
    for (int i = FRAME_BITS - 1; i >= 0; i--) begin
      ring_in <= frame[i];
      ring_edges(1);
    end
    ring_in <= 1'b0;
    ring_frame <= 1'b1;
    ring_edges(1);
    ring_frame <= 1'b0;

    // The settings cross to the core in a few ring edges.
    ring_edges(10);

    // A planted fault opens every clock gate through the scan enable.
    if ($test$plusargs("gates_open")) begin
      scan_en <= 1'b1;
      $display("note: every clock gate is held open");
    end

    // Nets of the top and of every tile, without the inside of the cells.
    // On the RTL, +dump_all takes every level of the hierarchy.
    @(posedge clk);
    start = $realtime;
    $dumpfile(file);
    if ($test$plusargs("dump_all")) begin
      $dumpvars(0, dut);
    end
    $dumpvars(1, dut);
    $dumpvars(1, dut.u_tile_r0_c0);
    $dumpvars(1, dut.u_tile_r0_c1);
    $dumpvars(1, dut.u_tile_r0_c2);
    $dumpvars(1, dut.u_tile_r0_c3);
    $dumpvars(1, dut.u_tile_r1_c0);
    $dumpvars(1, dut.u_tile_r1_c1);
    $dumpvars(1, dut.u_tile_r1_c2);
    $dumpvars(1, dut.u_tile_r1_c3);
    $dumpvars(1, dut.u_tile_r2_c0);
    $dumpvars(1, dut.u_tile_r2_c1);
    $dumpvars(1, dut.u_tile_r2_c2);
    $dumpvars(1, dut.u_tile_r2_c3);
    $dumpvars(1, dut.u_tile_r3_c0);
    $dumpvars(1, dut.u_tile_r3_c1);
    $dumpvars(1, dut.u_tile_r3_c2);
    $dumpvars(1, dut.u_tile_r3_c3);

    repeat (cycles) @(posedge clk);
    $display("IDLE DONE %0d core cycles dumped from %0t", cycles, start);
    $finish;
  end

endmodule
