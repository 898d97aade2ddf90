// ----------------------------------------------------------------------------
// eq_tile.sv: one equalizer tile, output rail and phase
// ----------------------------------------------------------------------------

module eq_tile
  import eq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,
  input  logic [1:0]               tile_row,
  input  logic [1:0]               tile_col,

  input  logic                     sample_valid_in,
  input  logic [BUS_BITS-1:0]      sample_in,
  output logic                     sample_valid_out,
  output logic [BUS_BITS-1:0]      sample_out,

  input  logic                     coef_wr_in,
  input  logic [INDEX_BITS-1:0]    coef_index_in,
  input  logic [COEF_BITS-1:0]     coef_value_in,
  output logic                     coef_wr_out,
  output logic [INDEX_BITS-1:0]    coef_index_out,
  output logic [COEF_BITS-1:0]     coef_value_out,

  input  logic                     grad_rd_in,
  input  logic [INDEX_BITS-1:0]    grad_index_in,
  input  logic                     grad_en_in,
  output logic                     grad_rd_out,
  output logic [INDEX_BITS-1:0]    grad_index_out,
  output logic                     grad_en_out,

  input  logic [GRAD_SUM_BITS-1:0] grad_sum_in,
  input  logic                     grad_seen_in,
  output logic [GRAD_SUM_BITS-1:0] grad_sum_out,
  output logic                     grad_seen_out,

  input  logic [RESULT_BITS-1:0]   result_in,
  output logic                     result_valid_out,
  output logic [RESULT_BITS-1:0]   result_out
);

  // --------------------------------------------------------------------------
  // Scan and unread inputs
  // --------------------------------------------------------------------------

  // The chains are stitched after placement, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused   = scan_in;
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Stage valids and clocks
  // --------------------------------------------------------------------------

  // valid_q[s] is the valid of stage S<s>
  logic [5:0] valid_q;
  logic [5:0] stage_enable;
  logic [5:0] stage_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end
    else begin
      valid_q <= stage_enable;
    end
  end

  assign stage_enable     = {valid_q[4:0], sample_valid_in};
  assign sample_valid_out = valid_q[0];
  assign result_valid_out = valid_q[5];

  for (genvar s = 0; s < 6; s++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[s])
    );
  end

  // --------------------------------------------------------------------------
  // S0 sample register
  // --------------------------------------------------------------------------

  logic [BUS_BITS-1:0] sample_q;

  always_ff @(posedge stage_clock[0]) begin
    sample_q <= sample_in;
  end

  assign sample_out = sample_q;

  // --------------------------------------------------------------------------
  // Forwarded coefficient write
  // --------------------------------------------------------------------------

  logic                  coef_wr_q;
  logic [INDEX_BITS-1:0] coef_index_q;
  logic [COEF_BITS-1:0]  coef_value_q;
  logic                  coef_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_wr_q <= 1'b0;
    end
    else begin
      coef_wr_q <= coef_wr_in;
    end
  end

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_wr_in),
    .test_enable (scan_en),
    .gated_clk   (coef_clock)
  );

  always_ff @(posedge coef_clock) begin
    coef_index_q <= coef_index_in;
    coef_value_q <= coef_value_in;
  end

  assign coef_wr_out    = coef_wr_q;
  assign coef_index_out = coef_index_q;
  assign coef_value_out = coef_value_q;

  // --------------------------------------------------------------------------
  // Forwarded gradient read
  // --------------------------------------------------------------------------

  logic                  grad_rd_q;
  logic                  grad_en_q;
  logic [INDEX_BITS-1:0] grad_index_q;
  logic                  grad_index_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      grad_rd_q <= 1'b0;
      grad_en_q <= 1'b0;
    end
    else begin
      grad_rd_q <= grad_rd_in;
      grad_en_q <= grad_en_in;
    end
  end

  clock_gate u_grad_index_gate (
    .clk         (clk),
    .enable      (grad_rd_in),
    .test_enable (scan_en),
    .gated_clk   (grad_index_clock)
  );

  always_ff @(posedge grad_index_clock) begin
    grad_index_q <= grad_index_in;
  end

  assign grad_rd_out    = grad_rd_q;
  assign grad_en_out    = grad_en_q;
  assign grad_index_out = grad_index_q;

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------

  coef_t [K-1:0] coef;

  tile_coefs u_coefs (
    .clk     (clk),
    .scan_en (scan_en),
    .write   (coef_wr_in),
    .index   (coef_index_in),
    .value   (coef_value_in),
    .coef    (coef)
  );

  // --------------------------------------------------------------------------
  // S1 window selection
  // --------------------------------------------------------------------------

  sample_t [FIR_TERMS-1:0] operand;
  sample_t [KERNELS-1:0]   cube_operand;

  tile_window u_window (
    .clk          (stage_clock[1]),
    .sample       (sample_q),
    .tile_row     (tile_row),
    .tile_col     (tile_col),
    .operand      (operand),
    .cube_operand (cube_operand)
  );

  // --------------------------------------------------------------------------
  // S2 and S3 FIR products and carry-save sum
  // --------------------------------------------------------------------------

  sum_t                partial_sum;
  logic [SUM_BITS-1:1] partial_carry;

  tile_fir u_fir (
    .product_clock (stage_clock[2]),
    .tree_clock    (stage_clock[3]),
    .operand       (operand),
    .coef          (coef[FIR_TERMS-1:0]),
    .partial_sum   (partial_sum),
    .partial_carry (partial_carry)
  );

  // --------------------------------------------------------------------------
  // S2 cubes and S3 kernel products
  // --------------------------------------------------------------------------

  sample_t  [KERNELS-1:0] cube_next;
  sample_t  [KERNELS-1:0] cube;
  product_t [KERNELS-1:0] kernel_product;

  tile_cube u_cube (
    .clk          (stage_clock[2]),
    .cube_operand (cube_operand),
    .cube_next    (cube_next),
    .cube         (cube)
  );

  tile_kernel u_kernel (
    .clk            (stage_clock[3]),
    .cube           (cube),
    .coef           (coef[K-1:FIR_TERMS]),
    .kernel_product (kernel_product)
  );

  // --------------------------------------------------------------------------
  // S4 full sum
  // --------------------------------------------------------------------------

  rounded_t rounded;

  tile_sum u_sum (
    .clk            (stage_clock[4]),
    .partial_sum    (partial_sum),
    .partial_carry  (partial_carry),
    .kernel_product (kernel_product),
    .rounded        (rounded)
  );

  // --------------------------------------------------------------------------
  // S5 output, decision and error
  // --------------------------------------------------------------------------

  error_t error;

  tile_slicer u_slicer (
    .clk       (stage_clock[5]),
    .rounded   (rounded),
    .tile_col  (tile_col),
    .result_in (result_in),
    .result    (result_out),
    .error     (error)
  );

  // --------------------------------------------------------------------------
  // Gradient accumulators and row sum
  // --------------------------------------------------------------------------

  tile_gradient u_gradient (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .store_write     (stage_enable[2]),
    .store_read      (stage_enable[5]),
    .words_in_flight (|valid_q[3:1]),
    .s5_clock        (stage_clock[5]),
    .operand         (operand),
    .cube            (cube_next),
    .error           (error),
    .error_valid     (valid_q[5]),
    .grad_en         (grad_en_in),
    .grad_rd         (grad_rd_in),
    .grad_index      (grad_index_in),
    .grad_sum_in     (grad_sum_in),
    .grad_seen_in    (grad_seen_in),
    .grad_sum        (grad_sum_out),
    .grad_seen       (grad_seen_out)
  );

endmodule
