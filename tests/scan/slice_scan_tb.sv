// ----------------------------------------------------------------------------
// slice_scan_tb.sv: shift patterns through the routed slice's chains
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module slice_scan_tb;

  localparam int  CHAINS      = 35;
  localparam real HALF_NS     = 5.0;
  localparam int  MAX_LENGTH  = 16384;
  localparam int  MAX_REPORTS = 20;

  // --------------------------------------------------------------------------
  // Netlist
  // --------------------------------------------------------------------------

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              rst_n;
  logic              ring_rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are held at 0 and functional outputs are not looked at.
  wire  [79:0]       din_xi = '0;
  wire  [79:0]       din_xq = '0;
  wire  [79:0]       din_yi = '0;
  wire  [79:0]       din_yq = '0;
  wire  [3:0]        bc_in_valid = '0;
  wire  [19:0]       bc_in_index = '0;
  wire  [39:0]       bc_in_coef = '0;
  wire               dout_valid;
  wire  [39:0]       dout_xi;
  wire  [39:0]       dout_xq;
  wire  [39:0]       dout_yi;
  wire  [39:0]       dout_yq;
  wire  [7:0]        dout_dec_xi;
  wire  [7:0]        dout_dec_xq;
  wire  [7:0]        dout_dec_yi;
  wire  [7:0]        dout_dec_yq;
  wire  [3:0]        bc_out_valid;
  wire  [19:0]       bc_out_index;
  wire  [39:0]       bc_out_coef;
  wire               ring_out;

  shamal_eq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .strap_follower (1'b0),
    .din_valid      (1'b0),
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
    .ring_in        (1'b0),
    .ring_frame     (1'b0),
    .ring_out       (ring_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks shift at the same period and on the same edges.
  always #(HALF_NS) begin
    clk      = !clk;
    ring_clk = !ring_clk;
  end

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------

  int length [CHAINS];
  bit invert [CHAINS];
  int wrong  [CHAINS];
  int shortest;
  int longest;
  int errors = 0;
  int checked = 0;

  task automatic report(input string text);
    if (errors < MAX_REPORTS) begin
      $display("SCAN %0t: %s", $realtime, text);
    end
    errors++;
  endtask

  task automatic read_chains();
    int flag;

    shortest = MAX_LENGTH;
    longest  = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1 ||
          length[i] > MAX_LENGTH || !$value$plusargs($sformatf("invert%0d=%%d", i), flag)) begin
        $display("SCAN FAIL slice: no valid +length%0d=N and +invert%0d=B", i, i);
        $fatal(1, "chain lengths missing");
      end
      invert[i] = flag != 0;
      wrong[i]  = 0;
      shortest  = length[i] < shortest ? length[i] : shortest;
      longest   = length[i] > longest ? length[i] : longest;
    end
  endtask

  // Shifts a fresh random pattern for cycles edges and checks scan_out after
  // every edge at which a pattern bit has passed the whole chain.
  task automatic shift(input string pass, input int cycles);
    logic [CHAINS-1:0] pattern [];
    logic              expected;

    pattern = new[cycles];
    for (int t = 0; t < cycles; t++) begin
      pattern[t] = CHAINS'({$urandom, $urandom});
    end

    for (int k = 1; k <= cycles; k++) begin
      scan_in = pattern[k-1];
      @(posedge clk);
      #1.0;
      for (int i = 0; i < CHAINS; i++) begin
        if (k >= length[i]) begin
          expected = pattern[k-length[i]][i] ^ invert[i];
          checked++;
          if (scan_out[i] !== expected) begin
            wrong[i]++;
            report($sformatf("%s, chain %0d, shift %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                             pass, i, k, scan_out[i], expected, k - length[i]));
          end
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    string failing;

    $timeformat(-9, 1, " ns", 0);
    read_chains();

    // Shift from power-up, with every flop unknown
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;
    #1.0;
    shift("first shift", 2 * longest + 16);

    // One functional edge in core reset, then shift again
    @(negedge clk);
    scan_en = 1'b0;
    rst_n   = 1'b0;
    @(posedge clk);
    #1.0;
    scan_en = 1'b1;
    rst_n   = 1'b1;
    shift("shift after a functional edge", 2 * longest + 16);

    if (errors > 0) begin
      failing = "";
      for (int i = 0; i < CHAINS; i++) begin
        if (wrong[i] > 0) begin
          failing = {failing, $sformatf(" %0d", i)};
        end
      end
      $display("SCAN FAIL slice: %0d of %0d bits wrong, on chains%s", errors, checked, failing);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS slice: %0d chains of %0d to %0d flops, %0d bits checked",
             CHAINS, shortest, longest, checked);
    $finish;
  end

endmodule
