// ----------------------------------------------------------------------------
// lms_engine.sv: coefficient integrators and LMS update of one rail
// ----------------------------------------------------------------------------

module lms_engine
  import eq_pkg::*;
#(
  parameter int RAIL = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        follower,

  // Settings of the rail, and the steps and leak for the next edge
  input  logic        freeze,
  input  logic        idle,
  input  logic [3:0]  tap_step_next,
  input  logic [3:0]  kernel_step_next,
  input  logic [3:0]  leak_next,

  // Sweep
  input  logic [4:0]  read_index,
  input  logic [4:0]  slot_index,
  input  logic [4:0]  prefetch_index,
  input  logic        prefetch_kernel,
  input  logic        refresh,
  input  logic        refresh_next,

  // Gradient read to tile (r, 0)
  output logic        grad_read,
  output logic [4:0]  grad_index,

  // Gradient return from tile (r, 3)
  input  logic        return_rd,
  input  logic [17:0] return_sum,
  input  logic        return_seen,

  // Row write to tile (r, 0)
  output logic        coef_wr,
  output logic [4:0]  coef_index,
  output logic [9:0]  coef_value,

  // Seed and readback
  input  logic        access_active,
  input  logic        seed_write,
  input  logic [15:0] seed_value,
  output logic [15:0] slot_value,

  // Broadcast lane
  input  logic        bc_in_valid,
  input  logic [4:0]  bc_in_index,
  input  logic [9:0]  bc_in_coef,
  output logic        bc_out_valid,
  output logic [4:0]  bc_out_index,
  output logic [9:0]  bc_out_coef
);

  localparam logic [4:0] INDEX_COUNT    = 5'(K);
  localparam int         IDENTITY_INDEX = RAIL * TAPS + (TAPS - 1) / 2;

  // First prefetch index after a reset, as in the sweep, five places behind
  // the read counter
  localparam int         PREFETCH_START = K - 5;

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  logic adapting;
  logic read_clk;

  assign adapting = !follower && !freeze && !idle;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (adapting),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      grad_read <= 1'b0;
    end else begin
      grad_read <= adapting;
    end
  end

  always_ff @(posedge read_clk) begin
    grad_index <= read_index;
  end

  // --------------------------------------------------------------------------
  // Gradient return
  // --------------------------------------------------------------------------

  // The gradient is shifted by the step on its way in, with the settings
  // that the slot one edge later will use. One extra bit below the point
  // keeps the rounding bit after the shift. A slot whose step is 15 counts
  // as not seen and makes no write, which holds its class.
  logic               gradient_valid;
  logic               gradient_seen;
  logic [3:0]         step;
  logic signed [18:0] step_scaled;
  logic signed [17:0] step_shift;
  logic               step_round;
  logic               return_clk;

  assign step        = prefetch_kernel ? kernel_step_next : tap_step_next;
  assign step_scaled = $signed({return_sum, 1'b0}) >>> step;

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_rd),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      gradient_valid <= 1'b0;
    end else begin
      gradient_valid <= return_rd;
    end
  end

  always_ff @(posedge return_clk) begin
    gradient_seen <= return_seen && step != 4'd15;
    step_shift    <= step_scaled[18:1];
    step_round    <= step_scaled[0];
  end

  // --------------------------------------------------------------------------
  // Broadcast lane
  // --------------------------------------------------------------------------

  logic        load_valid;
  logic [4:0]  load_index;
  logic [9:0]  load_coef;
  logic        leader_valid;
  logic [4:0]  write_index;
  logic [15:0] write_value;

  broadcast_lane u_broadcast (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .follower      (follower),
    .bc_in_valid   (bc_in_valid),
    .bc_in_index   (bc_in_index),
    .bc_in_coef    (bc_in_coef),
    .capture_valid (load_valid),
    .capture_index (load_index),
    .capture_coef  (load_coef),
    .leader_valid  (leader_valid),
    .leader_index  (write_index),
    .leader_coef   (write_value[15:6]),
    .bc_out_valid  (bc_out_valid),
    .bc_out_index  (bc_out_index),
    .bc_out_coef   (bc_out_coef)
  );

  // --------------------------------------------------------------------------
  // Write selection
  // --------------------------------------------------------------------------

  logic        load_write;
  logic        update_write;
  logic        write_fire;
  logic [15:0] update_value;
  logic [15:0] current;

  // Only a leader sends reads, so an update never meets a broadcast load.
  // A follower drops the loads that reach a frozen rail.
  assign load_write   = load_valid && !freeze && load_index < INDEX_COUNT && !seed_write && !refresh;
  assign update_write = gradient_valid && gradient_seen;
  assign write_fire   = seed_write || refresh || load_write || update_write;
  assign leader_valid = seed_write || refresh || update_write;

  always_comb begin
    write_index = slot_index;
    write_value = update_value;
    if (seed_write) begin
      write_value = seed_value;
    end else if (refresh) begin
      write_value = current;
    end else if (load_write) begin
      write_index = load_index;
      write_value = {load_coef, 6'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Integrators
  // --------------------------------------------------------------------------

  logic [K-1:0][15:0] integrator;

  for (genvar k = 0; k < K; k++) begin : gen_integrator
    localparam logic [15:0] IDENTITY = k == IDENTITY_INDEX ? 16'd16384 : 16'd0;

    logic        enable;
    logic        gated_clk;
    logic [15:0] value;

    assign enable = rst || (write_fire && write_index == 5'(k));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        value <= IDENTITY;
      end else begin
        value <= write_value;
      end
    end

    assign integrator[k] = value;
  end

  // --------------------------------------------------------------------------
  // Prefetch of the next slot
  // --------------------------------------------------------------------------

  // The integrator of the next slot and its leak term are read one edge
  // early. Seeds, refreshes and updates only write the current slot's index,
  // so a broadcast load is the one write that must be forwarded into the
  // prefetch.
  logic [K-1:0]       prefetch_select;
  logic [15:0]        prefetch_stored;
  logic               prefetch_enable;
  logic               prefetch_load;
  logic [15:0]        prefetch_value;
  logic signed [16:0] leak_scaled;
  logic signed [15:0] leak_shift;
  logic               leak_round;
  logic               prefetch_clk;

  // The integrator select is a one-hot copy of the sweep's prefetch index,
  // held by each engine, so that no single register fans out to all four
  // engines' K integrators. It starts where the sweep's index starts and
  // moves on at every edge, as the index does.
  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_select <= K'(1) << PREFETCH_START;
    end else begin
      prefetch_select <= {prefetch_select[K-2:0], prefetch_select[K-1]};
    end
  end

  always_comb begin
    prefetch_stored = '0;
    for (int k = 0; k < K; k++) begin
      prefetch_stored = prefetch_stored | (integrator[k] & {16{prefetch_select[k]}});
    end
  end

  assign prefetch_enable = refresh_next || return_rd || access_active;
  assign prefetch_load   = load_write && load_index == prefetch_index;
  assign prefetch_value  = prefetch_load ? {load_coef, 6'd0} : prefetch_stored;
  assign leak_scaled     = $signed({prefetch_value, 1'b0}) >>> leak_next;

  clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (prefetch_enable),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    current    <= prefetch_value;
    leak_shift <= leak_next == 4'd0 ? 16'sd0 : leak_scaled[16:1];
    leak_round <= leak_scaled[0];
  end

  assign slot_value = write_fire && write_index == slot_index ? write_value : current;

  // --------------------------------------------------------------------------
  // LMS update
  // --------------------------------------------------------------------------

  logic signed [19:0] difference;

  // I - L - S with both rounding bits entering as carries, so that the
  // update is a single three-operand add.
  assign difference = {{4{current[15]}}, current}
                    + ~{{4{leak_shift[15]}}, leak_shift}
                    + ~{{2{step_shift[17]}}, step_shift}
                    + {19'd0, !leak_round}
                    + {19'd0, !step_round};

  assign update_value = difference[19:15] == {5{difference[19]}}
                      ? difference[15:0]
                      : {difference[19], {15{!difference[19]}}};

  // --------------------------------------------------------------------------
  // Row write
  // --------------------------------------------------------------------------

  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_fire),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_wr <= 1'b0;
    end else begin
      coef_wr <= write_fire;
    end
  end

  always_ff @(posedge write_clk) begin
    coef_index <= write_index;
    coef_value <= write_value[15:6];
  end

endmodule
