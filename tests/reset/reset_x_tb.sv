// ----------------------------------------------------------------------------
// reset_x_tb.sv: slice control outputs known after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;

  localparam int  W            = eq_pkg::W;
  localparam int  RING_BITS    = 78;
  localparam real CORE_HALF_NS = 0.44445;
  localparam real RING_HALF_NS = 10.0;
  localparam int  MAX_REPORTS  = 20;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic           clk = 1'b0;
  logic           rst_n;
  logic           strap_follower;
  logic           din_valid;
  logic [8*W-1:0] din_xi;
  logic [8*W-1:0] din_xq;
  logic [8*W-1:0] din_yi;
  logic [8*W-1:0] din_yq;
  wire            dout_valid;
  wire  [39:0]    dout_xi;
  wire  [39:0]    dout_xq;
  wire  [39:0]    dout_yi;
  wire  [39:0]    dout_yq;
  wire  [7:0]     dout_dec_xi;
  wire  [7:0]     dout_dec_xq;
  wire  [7:0]     dout_dec_yi;
  wire  [7:0]     dout_dec_yq;
  logic [3:0]     bc_in_valid;
  logic [19:0]    bc_in_index;
  logic [39:0]    bc_in_coef;
  wire  [3:0]     bc_out_valid;
  wire  [19:0]    bc_out_index;
  wire  [39:0]    bc_out_coef;
  logic           ring_clk = 1'b0;
  logic           ring_rst_n;
  logic           ring_in;
  logic           ring_frame;
  wire            ring_out;
  logic           scan_en;
  logic [34:0]    scan_in;
  wire  [34:0]    scan_out;

  shamal_eq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .strap_follower (strap_follower),
    .din_valid      (din_valid),
    .din_xi         (din_xi),
    .din_xq         (din_xq),
    .din_yi         (din_yi),
    .din_yq         (din_yq),
    .dout_valid     (dout_valid),
    .dout_xi        (dout_xi),
    .dout_xq        (dout_xq),
    .dout_yi        (dout_yi),
    .dout_yq        (dout_yq),
    .dout_dec_xi    (dout_dec_xi),
    .dout_dec_xq    (dout_dec_xq),
    .dout_dec_yi    (dout_dec_yi),
    .dout_dec_yq    (dout_dec_yq),
    .bc_in_valid    (bc_in_valid),
    .bc_in_index    (bc_in_index),
    .bc_in_coef     (bc_in_coef),
    .bc_out_valid   (bc_out_valid),
    .bc_out_index   (bc_out_index),
    .bc_out_coef    (bc_out_coef),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_frame     (ring_frame),
    .ring_out       (ring_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The ring clock starts out of phase with the core clock, as the two are
  // asynchronous.
  always #(CORE_HALF_NS) clk = !clk;

  initial begin
    #3.7;
    forever #(RING_HALF_NS) ring_clk = !ring_clk;
  end

  // --------------------------------------------------------------------------
  // Reset edges
  // --------------------------------------------------------------------------

  // A is the first edge that samples a reset low and R the first that samples
  // it high again. Registers are reset after edges A + 2 to R + 3, so a
  // window is open from A + 2 on and closed once R + 3 has passed.
  int core_edge = 0;
  int core_assert_edge = -1;
  int core_release_edge = -1;
  bit core_sampled_high = 1'b1;

  always @(posedge clk) begin
    core_edge <= core_edge + 1;
    if (rst_n === 1'b0 && core_sampled_high) begin
      core_assert_edge  <= core_edge + 1;
      core_release_edge <= -1;
    end
    if (rst_n === 1'b1 && !core_sampled_high) begin
      core_release_edge <= core_edge + 1;
    end
    core_sampled_high <= rst_n === 1'b1;
  end

  int ring_edge = 0;
  int ring_assert_edge = -1;
  int ring_release_edge = -1;
  bit ring_sampled_high = 1'b1;

  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
    if (ring_rst_n === 1'b0 && ring_sampled_high) begin
      ring_assert_edge  <= ring_edge + 1;
      ring_release_edge <= -1;
    end
    if (ring_rst_n === 1'b1 && !ring_sampled_high) begin
      ring_release_edge <= ring_edge + 1;
    end
    ring_sampled_high <= ring_rst_n === 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int errors = 0;
  int core_checks = 0;
  int ring_checks = 0;
  int words_out = 0;
  int unknown_words = 0;
  bit core_reset_acted = 1'b0;

  task automatic report(input string text);
    if (errors < MAX_REPORTS) begin
      $display("RESET X %0t: %s", $realtime, text);
    end
    errors++;
  endtask

  // Outputs are read in the middle of each core cycle, after edge core_edge.
  always @(negedge clk) begin
    bit in_reset;

    in_reset = core_assert_edge >= 0 && core_edge >= core_assert_edge + 2 &&
               (core_release_edge < 0 || core_edge <= core_release_edge + 3);
    if (in_reset) begin
      core_reset_acted = 1'b1;
    end
    if (core_reset_acted) begin
      core_checks++;
      if ($isunknown(dout_valid)) begin
        report($sformatf("core edge %0d: dout_valid is %b", core_edge, dout_valid));
      end
      if ($isunknown(bc_out_valid)) begin
        report($sformatf("core edge %0d: bc_out_valid is %b", core_edge, bc_out_valid));
      end
    end
    if (dout_valid === 1'b1) begin
      words_out++;
      if ($isunknown(dout_xi)) begin
        unknown_words++;
      end
    end
    if (in_reset && (dout_valid !== 1'b0 || bc_out_valid !== 4'd0)) begin
      report($sformatf("core edge %0d, in reset: dout_valid %b, bc_out_valid %b",
                       core_edge, dout_valid, bc_out_valid));
    end
  end

  // The ring register loads the safe settings, whose top bit (freeze of XI)
  // is 1. After release, ring_in (x) reaches ring_out in RING_BITS shifts,
  // so ring_out is only judged until then.
  always @(negedge ring_clk) begin
    bit in_reset;
    bit judged;

    in_reset = ring_assert_edge >= 0 && ring_edge >= ring_assert_edge + 2 &&
               (ring_release_edge < 0 || ring_edge <= ring_release_edge + 3);
    judged   = in_reset ||
               (ring_release_edge >= 0 && ring_edge >= ring_assert_edge + 2 &&
                ring_edge <= ring_release_edge + 3 + RING_BITS - 1);
    if (judged) begin
      ring_checks++;
      if ($isunknown(ring_out)) begin
        report($sformatf("ring edge %0d: ring_out is %b", ring_edge, ring_out));
      end
    end
    if (in_reset && ring_out !== 1'b1) begin
      report($sformatf("ring edge %0d, in reset: ring_out %b, the safe settings give 1", ring_edge, ring_out));
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Valids are random and every data input is x.
  always @(posedge clk) begin
    din_valid   <= #0.1 1'($urandom);
    bc_in_valid <= #0.1 4'($urandom);
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Power-up, both resets together
    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    strap_follower = 1'b0;
    din_xi         = 'x;
    din_xq         = 'x;
    din_yi         = 'x;
    din_yq         = 'x;
    bc_in_index    = 'x;
    bc_in_coef     = 'x;
    ring_in        = 1'bx;
    ring_frame     = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 'x;

    // rst_n stays low past three ring edges with ring_rst_n low.
    ring_cycles(4);
    #1.3 ring_rst_n = 1'b1;
    ring_cycles(1);
    #2.9 rst_n = 1'b1;

    // Leader traffic, then a core reset in the middle of it
    core_cycles(800);
    #0.23 rst_n = 1'b0;
    ring_cycles(3);
    #0.61 rst_n = 1'b1;

    // Follower after a second core reset, with broadcast loads of x data
    core_cycles(800);
    #0.37 rst_n = 1'b0;
    #5.0 strap_follower = 1'b1;
    ring_cycles(3);
    #0.19 rst_n = 1'b1;

    // A ring reset alone while the core runs, once x has reached ring_out
    core_cycles(800);
    #0.41 ring_rst_n = 1'b0;
    ring_cycles(3);
    #0.83 ring_rst_n = 1'b1;
    ring_cycles(RING_BITS + 8);

    if (core_checks == 0 || ring_checks == 0 || words_out == 0) begin
      report($sformatf("too little was checked: %0d core cycles, %0d ring cycles, %0d words out",
                       core_checks, ring_checks, words_out));
    end
    if (errors > 0) begin
      $display("RESET FAIL slice: %0d unknown or wrong control outputs", errors);
      $fatal(1, "reset check failed");
    end
    $display("RESET PASS slice: %0d core cycles and %0d ring cycles checked, %0d words out (%0d with x data)",
             core_checks, ring_checks, words_out, unknown_words);
    $finish;
  end

endmodule
