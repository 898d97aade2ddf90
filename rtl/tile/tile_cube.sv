// ----------------------------------------------------------------------------
// tile_cube.sv: S2 rounded cubes of the kernel samples
// ----------------------------------------------------------------------------

module tile_cube
  import eq_pkg::*;
(
  input  logic                  clk,
  input  sample_t [KERNELS-1:0] cube_operand,
  output sample_t [KERNELS-1:0] cube_next,
  output sample_t [KERNELS-1:0] cube
);

  // (x^3 + 2^13) >>> 14 for every 8-bit x, indexed by the bits of x. The
  // table is built at elaboration, so the cube is a logic function of 8
  // inputs rather than two multipliers in series.
  localparam int ENTRIES = 2**SAMPLE_BITS;

  typedef sample_t [ENTRIES-1:0] cube_table_t;

  function automatic cube_table_t cube_table();
    cube_table_t table_value;
    for (int x = -ENTRIES/2; x < ENTRIES/2; x++) begin
      table_value[sample_t'(x)] = sample_t'((x*x*x + 2**13) >>> 14);
    end
    return table_value;
  endfunction

  localparam cube_table_t CUBE_TABLE = cube_table();

  sample_t [KERNELS-1:0] cube_q;

  for (genvar j = 0; j < KERNELS; j++) begin : g_cube
    assign cube_next[j] = CUBE_TABLE[cube_operand[j]];
  end

  always_ff @(posedge clk) begin
    cube_q <= cube_next;
  end

  assign cube = cube_q;

endmodule
