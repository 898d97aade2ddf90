// ----------------------------------------------------------------------------
// eq_pkg.sv: equalizer sizes, widths and formats
// ----------------------------------------------------------------------------

package eq_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------

  // Taps per pair of input and output rails, 3 to 7
  localparam int TAPS      = 7;

  localparam int RAILS     = 4;
  localparam int PHASES    = 4;
  localparam int KERNELS   = 3;
  localparam int FIR_TERMS = 4*TAPS;

  // Samples per rail in a word, and coefficients per row
  localparam int W         = TAPS + 3;
  localparam int K         = 4*TAPS + 3;

  // Cube window centre, counted from the oldest sample of the tile's window
  localparam int CENTRE    = TAPS - 1 - (TAPS - 1) / 2;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------

  localparam int SAMPLE_BITS   = 8;
  localparam int COEF_BITS     = 10;
  localparam int INDEX_BITS    = 5;
  localparam int PRODUCT_BITS  = SAMPLE_BITS + COEF_BITS;
  localparam int SUM_BITS      = 23;
  localparam int ROUND_SHIFT   = 6;
  localparam int ROUNDED_BITS  = SUM_BITS - ROUND_SHIFT;
  localparam int OUTPUT_BITS   = 10;
  localparam int DECISION_BITS = 2;
  localparam int ERROR_BITS    = 4;
  localparam int GRADIENT_BITS = ERROR_BITS + SAMPLE_BITS;
  localparam int ACC_BITS      = 16;
  localparam int GRAD_SUM_BITS = 18;
  localparam int SLOT_BITS     = DECISION_BITS + OUTPUT_BITS;
  localparam int RAIL_BITS     = SAMPLE_BITS * W;
  localparam int BUS_BITS      = RAILS * RAIL_BITS;
  localparam int RESULT_BITS   = PHASES * SLOT_BITS;
  localparam int SCAN_CHAINS   = 8;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef logic [SAMPLE_BITS-1:0]   sample_t;
  typedef logic [COEF_BITS-1:0]     coef_t;
  typedef logic [PRODUCT_BITS-1:0]  product_t;
  typedef logic [SUM_BITS-1:0]      sum_t;
  typedef logic [ROUNDED_BITS-1:0]  rounded_t;
  typedef logic [ERROR_BITS-1:0]    error_t;
  typedef logic [ACC_BITS-1:0]      acc_t;
  typedef logic [SLOT_BITS-1:0]     slot_t;

  // Sample bus as {yq, yi, xq, xi}, oldest sample in the low bits of a rail
  typedef sample_t [RAILS-1:0][W-1:0] bus_t;

endpackage
