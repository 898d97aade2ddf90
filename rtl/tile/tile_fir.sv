// ----------------------------------------------------------------------------
// tile_fir.sv: S2 FIR products and S3 carry-save sum
// ----------------------------------------------------------------------------

module tile_fir
  import eq_pkg::*;
(
  input  logic                    product_clock,
  input  logic                    tree_clock,
  input  sample_t [FIR_TERMS-1:0] operand,
  input  coef_t   [FIR_TERMS-1:0] coef,
  output sum_t                    partial_sum,
  output logic [SUM_BITS-1:1]     partial_carry
);

  // --------------------------------------------------------------------------
  // S2 products
  // --------------------------------------------------------------------------

  // Products are held in offset binary (sign bit inverted), so the tree adds
  // unsigned terms with no sign extension. One constant term removes the
  // offset of 2^17 per product.
  product_t [FIR_TERMS-1:0] product_next;
  product_t [FIR_TERMS-1:0] product_q;

  for (genvar k = 0; k < FIR_TERMS; k++) begin : g_product
    logic signed [PRODUCT_BITS-1:0] product;

    assign product         = $signed(coef[k]) * $signed(operand[k]);
    assign product_next[k] = {~product[PRODUCT_BITS-1], product[PRODUCT_BITS-2:0]};
  end

  always_ff @(posedge product_clock) begin
    product_q <= product_next;
  end

  // --------------------------------------------------------------------------
  // S3 carry-save sum
  // --------------------------------------------------------------------------

  localparam sum_t OFFSET = sum_t'(-FIR_TERMS * 2**(PRODUCT_BITS-1));

  sum_t [FIR_TERMS:0]  term;
  sum_t                tree_sum;
  logic [SUM_BITS-1:1] tree_carry;

  for (genvar k = 0; k < FIR_TERMS; k++) begin : g_term
    assign term[k] = sum_t'(product_q[k]);
  end

  assign term[FIR_TERMS] = OFFSET;

  tile_compressor #(
    .TERMS (FIR_TERMS + 1),
    .BITS  (SUM_BITS)
  ) u_tree (
    .term  (term),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  sum_t                partial_sum_q;
  logic [SUM_BITS-1:1] partial_carry_q;

  always_ff @(posedge tree_clock) begin
    partial_sum_q   <= tree_sum;
    partial_carry_q <= tree_carry;
  end

  assign partial_sum   = partial_sum_q;
  assign partial_carry = partial_carry_q;

endmodule
