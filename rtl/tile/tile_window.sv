// ----------------------------------------------------------------------------
// tile_window.sv: S1 FIR and cube operands by tile position
// ----------------------------------------------------------------------------

module tile_window
  import eq_pkg::*;
(
  input  logic                    clk,
  input  bus_t                    sample,
  input  logic [1:0]              tile_row,
  input  logic [1:0]              tile_col,
  output sample_t [FIR_TERMS-1:0] operand,
  output sample_t [KERNELS-1:0]   cube_operand
);

  // Window of each phase
  sample_t [PHASES-1:0][RAILS-1:0][TAPS-1:0] candidate;
  sample_t [RAILS-1:0][TAPS-1:0]             window;

  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    for (genvar s = 0; s < RAILS; s++) begin : g_rail
      for (genvar i = 0; i < TAPS; i++) begin : g_sample
        assign candidate[p][s][i] = sample[s][p + i];
      end
    end
  end

  assign window = candidate[tile_col];

  // FIR operand of tap t is the sample t places before the newest
  sample_t [FIR_TERMS-1:0] operand_next;

  for (genvar s = 0; s < RAILS; s++) begin : g_fir_rail
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      assign operand_next[s*TAPS + t] = window[s][TAPS - 1 - t];
    end
  end

  // Cube operands from the tile's own rail
  sample_t [RAILS-1:0]   cube_candidate [KERNELS];
  sample_t [KERNELS-1:0] cube_operand_next;

  for (genvar j = 0; j < KERNELS; j++) begin : g_cube
    for (genvar s = 0; s < RAILS; s++) begin : g_rail
      assign cube_candidate[j][s] = window[s][CENTRE - 1 + j];
    end

    assign cube_operand_next[j] = cube_candidate[j][tile_row];
  end

  // Operand registers
  sample_t [FIR_TERMS-1:0] operand_q;
  sample_t [KERNELS-1:0]   cube_operand_q;

  always_ff @(posedge clk) begin
    operand_q      <= operand_next;
    cube_operand_q <= cube_operand_next;
  end

  assign operand      = operand_q;
  assign cube_operand = cube_operand_q;

endmodule
