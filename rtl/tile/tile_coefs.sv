// ----------------------------------------------------------------------------
// tile_coefs.sv: coefficient registers of the tile's row
// ----------------------------------------------------------------------------

module tile_coefs
  import eq_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  write,
  input  logic [INDEX_BITS-1:0] index,
  input  coef_t                 value,
  output coef_t [K-1:0]         coef
);

  // Each word is loaded by its own clock gate, so the array has one clocked
  // process per word.
  /* verilator lint_off MULTIDRIVEN */
  coef_t [K-1:0] coef_q;
  /* verilator lint_on MULTIDRIVEN */

  for (genvar k = 0; k < K; k++) begin : g_word
    logic word_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && index == INDEX_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      coef_q[k] <= value;
    end
  end

  assign coef = coef_q;

endmodule
