// ----------------------------------------------------------------------------
// tile_slicer.sv: S5 output, decision, error and result slot
// ----------------------------------------------------------------------------

module tile_slicer
  import eq_pkg::*;
(
  input  logic               clk,
  input  rounded_t           rounded,
  input  logic [1:0]         tile_col,
  input  slot_t [PHASES-1:0] result_in,
  output slot_t [PHASES-1:0] result,
  output error_t             error
);

  localparam int INNER_LEVEL = 96;
  localparam int OUTER_LEVEL = 288;
  localparam int THRESHOLD   = 192;
  localparam int ERROR_SHIFT = 4;
  localparam int OUTPUT_MAX  = 2**(OUTPUT_BITS-1) - 1;
  localparam int OUTPUT_MIN  = -2**(OUTPUT_BITS-1);
  localparam int ERROR_MAX   = 2**(ERROR_BITS-1) - 1;
  localparam int ERROR_MIN   = -2**(ERROR_BITS-1);

  // One bit of headroom over the rounded sum for the error candidates
  typedef logic signed [ROUNDED_BITS:0] wide_t;

  wide_t value;

  assign value = wide_t'($signed(rounded));

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  logic [OUTPUT_BITS-1:0] output_value;

  always_comb begin
    if (value > wide_t'(OUTPUT_MAX)) begin
      output_value = OUTPUT_BITS'(OUTPUT_MAX);
    end
    else if (value < wide_t'(OUTPUT_MIN)) begin
      output_value = OUTPUT_BITS'(OUTPUT_MIN);
    end
    else begin
      output_value = value[OUTPUT_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  // The thresholds lie inside the output range, so they are compared before
  // saturation, in parallel with it.
  logic                     above_high;
  logic                     above_zero;
  logic                     above_low;
  logic [DECISION_BITS-1:0] decision;

  assign above_high = value >= wide_t'(THRESHOLD);
  assign above_zero = value >= wide_t'(0);
  assign above_low  = value >= wide_t'(-THRESHOLD);

  // Gray code: -288 is 00, -96 is 01, +96 is 11, +288 is 10
  assign decision = {above_zero, above_low & ~above_high};

  // --------------------------------------------------------------------------
  // Error
  // --------------------------------------------------------------------------

  // Each level has its own candidate, taken before saturation of y. This is
  // exact because y saturates only beyond the outer levels, where the error
  // is saturated already.
  function automatic error_t error_for(wide_t sum, int level);
    wide_t difference;
    wide_t scaled;
    difference = sum + wide_t'(2**(ERROR_SHIFT-1) - level);
    scaled     = difference >>> ERROR_SHIFT;
    if (scaled > wide_t'(ERROR_MAX)) begin
      return error_t'(ERROR_MAX);
    end
    else if (scaled < wide_t'(ERROR_MIN)) begin
      return error_t'(ERROR_MIN);
    end
    else begin
      return scaled[ERROR_BITS-1:0];
    end
  endfunction

  error_t error_next;

  always_comb begin
    case (decision)
      2'b10:   error_next = error_for(value, OUTER_LEVEL);
      2'b11:   error_next = error_for(value, INNER_LEVEL);
      2'b01:   error_next = error_for(value, -INNER_LEVEL);
      default: error_next = error_for(value, -OUTER_LEVEL);
    endcase
  end

  // --------------------------------------------------------------------------
  // S5 registers
  // --------------------------------------------------------------------------

  slot_t [PHASES-1:0] result_next;
  slot_t [PHASES-1:0] result_q;
  error_t             error_q;

  for (genvar c = 0; c < PHASES; c++) begin : g_slot
    assign result_next[c] = tile_col == 2'(c) ? {decision, output_value} : result_in[c];
  end

  always_ff @(posedge clk) begin
    result_q <= result_next;
    error_q  <= error_next;
  end

  assign result = result_q;
  assign error  = error_q;

endmodule
