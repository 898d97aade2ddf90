// ----------------------------------------------------------------------------
// tile_sum.sv: S4 full sum, rounded half-up
// ----------------------------------------------------------------------------

module tile_sum
  import eq_pkg::*;
(
  input  logic                   clk,
  input  sum_t                   partial_sum,
  input  logic [SUM_BITS-1:1]    partial_carry,
  input  product_t [KERNELS-1:0] kernel_product,
  output rounded_t               rounded
);

  // The rounding half joins the carry-propagate add as a constant term, and
  // only the bits above the rounding point are kept. Sums wrap at 23 bits,
  // and the total always fits.
  localparam sum_t ROUND_HALF = sum_t'(2**(ROUND_SHIFT-1));

  // The bits below the rounding point only feed carries
  /* verilator lint_off UNUSEDSIGNAL */
  sum_t     total;
  /* verilator lint_on UNUSEDSIGNAL */
  rounded_t rounded_q;

  always_comb begin
    total = partial_sum + {partial_carry, 1'b0} + ROUND_HALF;
    for (int j = 0; j < KERNELS; j++) begin
      total = total + sum_t'($signed(kernel_product[j]));
    end
  end

  always_ff @(posedge clk) begin
    rounded_q <= total[SUM_BITS-1:ROUND_SHIFT];
  end

  assign rounded = rounded_q;

endmodule
