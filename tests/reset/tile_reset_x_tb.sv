// ----------------------------------------------------------------------------
// tile_reset_x_tb.sv: tile control outputs known after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tile_reset_x_tb;

  localparam int  BUS_BITS     = eq_pkg::BUS_BITS;
  localparam real CORE_HALF_NS = 0.44445;
  localparam int  MAX_REPORTS  = 20;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic                clk = 1'b0;
  logic                rst;
  logic                scan_en;
  logic [7:0]          scan_in;
  wire  [7:0]          scan_out;
  logic [1:0]          tile_row;
  logic [1:0]          tile_col;
  logic                sample_valid_in;
  logic [BUS_BITS-1:0] sample_in;
  wire                 sample_valid_out;
  wire  [BUS_BITS-1:0] sample_out;
  logic                coef_wr_in;
  logic [4:0]          coef_index_in;
  logic [9:0]          coef_value_in;
  wire                 coef_wr_out;
  wire  [4:0]          coef_index_out;
  wire  [9:0]          coef_value_out;
  logic                grad_rd_in;
  logic [4:0]          grad_index_in;
  logic                grad_en_in;
  wire                 grad_rd_out;
  wire  [4:0]          grad_index_out;
  wire                 grad_en_out;
  logic [17:0]         grad_sum_in;
  logic                grad_seen_in;
  wire  [17:0]         grad_sum_out;
  wire                 grad_seen_out;
  logic [47:0]         result_in;
  wire                 result_valid_out;
  wire  [47:0]         result_out;

  eq_tile dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .tile_row         (tile_row),
    .tile_col         (tile_col),
    .sample_valid_in  (sample_valid_in),
    .sample_in        (sample_in),
    .sample_valid_out (sample_valid_out),
    .sample_out       (sample_out),
    .coef_wr_in       (coef_wr_in),
    .coef_index_in    (coef_index_in),
    .coef_value_in    (coef_value_in),
    .coef_wr_out      (coef_wr_out),
    .coef_index_out   (coef_index_out),
    .coef_value_out   (coef_value_out),
    .grad_rd_in       (grad_rd_in),
    .grad_index_in    (grad_index_in),
    .grad_en_in       (grad_en_in),
    .grad_rd_out      (grad_rd_out),
    .grad_index_out   (grad_index_out),
    .grad_en_out      (grad_en_out),
    .grad_sum_in      (grad_sum_in),
    .grad_seen_in     (grad_seen_in),
    .grad_sum_out     (grad_sum_out),
    .grad_seen_out    (grad_seen_out),
    .result_in        (result_in),
    .result_valid_out (result_valid_out),
    .result_out       (result_out)
  );

  always #(CORE_HALF_NS) clk = !clk;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The tile's reset is synchronous: an edge that samples rst high clears
  // every valid, and from the first such edge on no control output may be x.
  logic [4:0] control;
  int         errors = 0;
  int         checks = 0;
  int         results = 0;
  bit         reset_edge = 1'b0;
  bit         reset_acted = 1'b0;

  assign control = {sample_valid_out, coef_wr_out, grad_rd_out, grad_en_out, result_valid_out};

  task automatic report(input string text);
    if (errors < MAX_REPORTS) begin
      $display("RESET X %0t: %s", $realtime, text);
    end
    errors++;
  endtask

  always @(posedge clk) begin
    reset_edge <= rst === 1'b1;
    if (rst === 1'b1) begin
      reset_acted <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (reset_acted) begin
      checks++;
      if ($isunknown(control)) begin
        report($sformatf("{sample_valid_out, coef_wr_out, grad_rd_out, grad_en_out, result_valid_out} is %b",
                         control));
      end
      if (result_valid_out === 1'b1) begin
        results++;
      end
    end
    if (reset_edge && control !== 5'd0) begin
      report($sformatf("in reset: {sample_valid_out, coef_wr_out, grad_rd_out, grad_en_out, result_valid_out} is %b",
                       control));
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Valids and requests are random, every data input is x, and the position
  // inputs, which the top ties, are random constants.
  always @(posedge clk) begin
    sample_valid_in <= #0.1 1'($urandom);
    coef_wr_in      <= #0.1 1'($urandom);
    grad_rd_in      <= #0.1 1'($urandom);
    grad_en_in      <= #0.1 1'($urandom);
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);

    rst           = 1'b1;
    scan_en       = 1'b0;
    scan_in       = 'x;
    tile_row      = 2'($urandom);
    tile_col      = 2'($urandom);
    sample_in     = 'x;
    coef_index_in = 'x;
    coef_value_in = 'x;
    grad_index_in = 'x;
    grad_sum_in   = 'x;
    grad_seen_in  = 'x;
    result_in     = 'x;

    // Power-up reset, then x traffic with a reset in the middle of it
    repeat (4) @(posedge clk);
    #0.2 rst = 1'b0;
    repeat (200) @(posedge clk);
    #0.2 rst = 1'b1;
    repeat (3) @(posedge clk);
    #0.2 rst = 1'b0;
    repeat (200) @(posedge clk);

    if (checks == 0 || results == 0) begin
      report($sformatf("too little was checked: %0d cycles, %0d results", checks, results));
    end
    if (errors > 0) begin
      $display("RESET FAIL tile: %0d unknown or wrong control outputs", errors);
      $fatal(1, "reset check failed");
    end
    $display("RESET PASS tile: %0d cycles checked, %0d results", checks, results);
    $finish;
  end

endmodule
