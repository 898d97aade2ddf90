// ----------------------------------------------------------------------------
// tile_fir.sv: S2 FIR rail sums and S3 carry-save sum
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
  // Products
  // --------------------------------------------------------------------------

  // Products are held in offset binary (sign bit inverted), so the tree adds
  // unsigned terms with no sign extension. One constant term removes the
  // offset of 2^17 per product.
  product_t [FIR_TERMS-1:0] product_next;

  for (genvar k = 0; k < FIR_TERMS; k++) begin : g_product
    logic signed [PRODUCT_BITS-1:0] product;

    assign product         = $signed(coef[k]) * $signed(operand[k]);
    assign product_next[k] = {~product[PRODUCT_BITS-1], product[PRODUCT_BITS-2:0]};
  end

  // --------------------------------------------------------------------------
  // S2 rail sums
  // --------------------------------------------------------------------------

  // Each rail's seven products are summed into a carry-save pair. Terms
  // below 2^18 leave bits 22 to 20 of both vectors at 0, but all 23 bits are
  // registered: with the pair cut to 20 bits, synthesis mapped the rail
  // trees with fewer full adders, for 71 um2 and 0.22 mW more a tile.
  sum_t [RAILS-1:0]                rail_sum;
  logic [RAILS-1:0][SUM_BITS-1:1]  rail_carry;
  sum_t [RAILS-1:0]                rail_sum_q;
  logic [RAILS-1:0][SUM_BITS-1:1]  rail_carry_q;

  for (genvar r = 0; r < RAILS; r++) begin : g_rail
    sum_t [TAPS-1:0] rail_term;

    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      assign rail_term[t] = sum_t'(product_next[r*TAPS + t]);
    end

    tile_compressor #(
      .TERMS (TAPS),
      .BITS  (SUM_BITS)
    ) u_rail (
      .term  (rail_term),
      .sum   (rail_sum[r]),
      .carry (rail_carry[r])
    );
  end

  always_ff @(posedge product_clock) begin
    rail_sum_q   <= rail_sum;
    rail_carry_q <= rail_carry;
  end

  // --------------------------------------------------------------------------
  // S3 carry-save sum
  // --------------------------------------------------------------------------

  localparam sum_t OFFSET = sum_t'(-FIR_TERMS * 2**(PRODUCT_BITS-1));

  sum_t [2*RAILS:0]    term;
  sum_t                tree_sum;
  logic [SUM_BITS-1:1] tree_carry;

  for (genvar r = 0; r < RAILS; r++) begin : g_term
    assign term[2*r]     = rail_sum_q[r];
    assign term[2*r + 1] = {rail_carry_q[r], 1'b0};
  end

  assign term[2*RAILS] = OFFSET;

  tile_compressor #(
    .TERMS (2*RAILS + 1),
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
