// ----------------------------------------------------------------------------
// tile_scan_tb.sv: shift patterns through the placed tile's chains
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tile_scan_tb;

  localparam int  CHAINS      = 8;
  localparam real HALF_NS     = 5.0;
  localparam int  MAX_LENGTH  = 4096;
  localparam int  MAX_REPORTS = 20;

  // --------------------------------------------------------------------------
  // Netlist
  // --------------------------------------------------------------------------

  // Functional inputs other than the reset are left open, so they read as x.
  logic              clk = 1'b0;
  logic              rst;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  eq_tile dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(HALF_NS) clk = !clk;

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------

  // Every SDFH stage has only QN, so a bit leaves a chain of length L
  // inverted when L is odd.
  int length [CHAINS];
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

  task automatic read_lengths();
    shortest = MAX_LENGTH;
    longest  = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1 ||
          length[i] > MAX_LENGTH) begin
        $display("SCAN FAIL tile: no valid +length%0d=N", i);
        $fatal(1, "chain lengths missing");
      end
      shortest = length[i] < shortest ? length[i] : shortest;
      longest  = length[i] > longest ? length[i] : longest;
    end
  endtask

  // Shifts a fresh random pattern for cycles edges and checks scan_out after
  // every edge at which a pattern bit has passed the whole chain.
  task automatic shift(input string pass, input int cycles);
    logic [CHAINS-1:0] pattern [];
    logic [CHAINS-1:0] expected;

    pattern = new[cycles];
    for (int t = 0; t < cycles; t++) begin
      pattern[t] = CHAINS'($urandom);
    end

    for (int k = 1; k <= cycles; k++) begin
      scan_in = pattern[k-1];
      @(posedge clk);
      #1.0;
      for (int i = 0; i < CHAINS; i++) begin
        if (k >= length[i]) begin
          expected[i] = pattern[k-length[i]][i] ^ 1'(length[i] % 2);
          checked++;
          if (scan_out[i] !== expected[i]) begin
            report($sformatf("%s, chain %0d, shift %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                             pass, i, k, scan_out[i], expected[i], k - length[i]));
          end
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 1, " ns", 0);
    read_lengths();

    // Shift from power-up, with every flop unknown
    rst     = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #1.0;
    shift("first shift", 2 * longest + 16);

    // One functional edge that resets the tile, then shift again
    @(negedge clk);
    scan_en = 1'b0;
    rst     = 1'b1;
    @(posedge clk);
    #1.0;
    scan_en = 1'b1;
    rst     = 1'b0;
    shift("shift after a functional reset", 2 * longest + 16);

    if (errors > 0) begin
      $display("SCAN FAIL tile: %0d of %0d bits wrong", errors, checked);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS tile: %0d chains of %0d to %0d flops, %0d bits checked",
             CHAINS, shortest, longest, checked);
    $finish;
  end

endmodule
