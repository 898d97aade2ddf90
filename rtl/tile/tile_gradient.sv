// ----------------------------------------------------------------------------
// tile_gradient.sv: gradient accumulators and row gradient sum
// ----------------------------------------------------------------------------

module tile_gradient
  import eq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     store_write,
  input  logic                     store_read,
  input  logic                     words_in_flight,
  input  logic                     s5_clock,
  input  sample_t [FIR_TERMS-1:0]  operand,
  input  sample_t [KERNELS-1:0]    cube,
  input  error_t                   error,
  input  logic                     error_valid,
  input  logic                     grad_en,
  input  logic                     grad_rd,
  input  logic [INDEX_BITS-1:0]    grad_index,
  input  logic [GRAD_SUM_BITS-1:0] grad_sum_in,
  input  logic                     grad_seen_in,
  output logic [GRAD_SUM_BITS-1:0] grad_sum,
  output logic                     grad_seen
);

  // --------------------------------------------------------------------------
  // Operand store
  // --------------------------------------------------------------------------

  // A word's FIR operands and cubes are written once, as it enters S2, and
  // read into S5 three edges later, as it enters S5, to meet its own error.
  // The pipeline never stalls, so a slot counter that turns at every edge
  // with a word in S1 to S3 names the word's slot at both edges. It holds
  // at idle, so that its select nets hold too. When three words stand in
  // S2 to S4, the read and the write of one edge meet on one slot, and the
  // read takes the value before the edge.
  localparam int SLOTS = 3;

  typedef struct packed {
    sample_t [KERNELS-1:0]   cube;
    sample_t [FIR_TERMS-1:0] operand;
  } entry_t;

  logic [SLOTS-1:0] slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= SLOTS'(1);
    end
    else if (words_in_flight) begin
      slot_q <= {slot_q[SLOTS-2:0], slot_q[SLOTS-1]};
    end
  end

  // Each slot is loaded by its own clock gate
  /* verilator lint_off MULTIDRIVEN */
  entry_t [SLOTS-1:0] store_q;
  /* verilator lint_on MULTIDRIVEN */

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write && slot_q[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      store_q[i] <= {cube, operand};
    end
  end

  // The select also waits for a word entering S5, so that the read holds
  // still between words.
  entry_t store_read_value;

  always_comb begin
    store_read_value = '0;
    for (int i = 0; i < SLOTS; i++) begin
      store_read_value = store_read_value | (store_q[i] & {$bits(entry_t){slot_q[i] && store_read}});
    end
  end

  // S5 operands
  sample_t [FIR_TERMS-1:0] operand_s5_q;
  sample_t [KERNELS-1:0]   cube_s5_q;

  always_ff @(posedge s5_clock) begin
    operand_s5_q <= store_read_value.operand;
    cube_s5_q    <= store_read_value.cube;
  end

  // --------------------------------------------------------------------------
  // Gradient products
  // --------------------------------------------------------------------------

  sample_t [K-1:0]                 gradient_operand;
  logic [K-1:0][GRADIENT_BITS-1:0] gradient;

  assign gradient_operand = {cube_s5_q, operand_s5_q};

  for (genvar k = 0; k < K; k++) begin : g_gradient
    assign gradient[k] = $signed(error) * $signed(gradient_operand[k]);
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  localparam int ACC_MAX = 2**(ACC_BITS-1) - 1;
  localparam int ACC_MIN = -2**(ACC_BITS-1);

  typedef logic signed [ACC_BITS:0] acc_wide_t;

  logic         accumulate;
  logic [K-1:0] read_select;
  logic [K-1:0] read;

  assign accumulate = grad_en && error_valid;

  // Each word is loaded by its own clock gate, so the arrays have one clocked
  // process per word.
  /* verilator lint_off MULTIDRIVEN */
  acc_t [K-1:0] acc_q;
  logic [K-1:0] seen_q;
  /* verilator lint_on MULTIDRIVEN */

  for (genvar k = 0; k < K; k++) begin : g_acc
    logic      acc_clock;
    acc_wide_t acc_sum;
    acc_t      acc_saturated;
    acc_t      acc_next;

    assign read_select[k] = grad_index == INDEX_BITS'(k);
    assign read[k]        = grad_rd && read_select[k];

    // Opens in reset too, so that the synchronous clear takes effect
    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || read[k] || accumulate),
      .test_enable (scan_en),
      .gated_clk   (acc_clock)
    );

    assign acc_sum = acc_wide_t'($signed(acc_q[k])) + acc_wide_t'($signed(gradient[k]));

    always_comb begin
      if (acc_sum > acc_wide_t'(ACC_MAX)) begin
        acc_saturated = acc_t'(ACC_MAX);
      end
      else if (acc_sum < acc_wide_t'(ACC_MIN)) begin
        acc_saturated = acc_t'(ACC_MIN);
      end
      else begin
        acc_saturated = acc_sum[ACC_BITS-1:0];
      end
    end

    // A read returns the value before the edge and restarts the sum with the
    // word now in S5, if there is one.
    always_comb begin
      if (read[k]) begin
        acc_next = accumulate ? acc_t'($signed(gradient[k])) : '0;
      end
      else begin
        acc_next = acc_saturated;
      end
    end

    always_ff @(posedge acc_clock) begin
      if (rst) begin
        acc_q[k]  <= '0;
        seen_q[k] <= 1'b0;
      end
      else begin
        acc_q[k]  <= acc_next;
        seen_q[k] <= read[k] ? accumulate : 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row gradient sum
  // --------------------------------------------------------------------------

  // An index of K or more selects nothing and reads 0
  acc_t acc_read;
  logic seen_read;

  always_comb begin
    acc_read = '0;
    for (int k = 0; k < K; k++) begin
      acc_read = acc_read | (acc_q[k] & {ACC_BITS{read_select[k]}});
    end
  end

  assign seen_read = |(seen_q & read_select);

  logic                     sum_clock;
  logic [GRAD_SUM_BITS-1:0] grad_sum_q;
  logic                     grad_seen_q;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (rst || grad_rd),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (rst) begin
      grad_sum_q  <= '0;
      grad_seen_q <= 1'b0;
    end
    else begin
      grad_sum_q  <= grad_sum_in + GRAD_SUM_BITS'($signed(acc_read));
      grad_seen_q <= grad_seen_in | seen_read;
    end
  end

  assign grad_sum  = grad_sum_q;
  assign grad_seen = grad_seen_q;

endmodule
