// ----------------------------------------------------------------------------
// tile_kernel.sv: S3 kernel products of the cubes
// ----------------------------------------------------------------------------

module tile_kernel
  import eq_pkg::*;
(
  input  logic                   clk,
  input  sample_t  [KERNELS-1:0] cube,
  input  coef_t    [KERNELS-1:0] coef,
  output product_t [KERNELS-1:0] kernel_product
);

  product_t [KERNELS-1:0] product_next;
  product_t [KERNELS-1:0] product_q;

  for (genvar j = 0; j < KERNELS; j++) begin : g_product
    assign product_next[j] = $signed(coef[j]) * $signed(cube[j]);
  end

  always_ff @(posedge clk) begin
    product_q <= product_next;
  end

  assign kernel_product = product_q;

endmodule
