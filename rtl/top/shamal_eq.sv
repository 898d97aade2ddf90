// ----------------------------------------------------------------------------
// shamal_eq.sv: equalizer slice top, tile array and control
// ----------------------------------------------------------------------------

module shamal_eq
  import eq_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           strap_follower,
  input  logic           din_valid,
  input  logic [8*W-1:0] din_xi,
  input  logic [8*W-1:0] din_xq,
  input  logic [8*W-1:0] din_yi,
  input  logic [8*W-1:0] din_yq,
  output logic           dout_valid,
  output logic [39:0]    dout_xi,
  output logic [39:0]    dout_xq,
  output logic [39:0]    dout_yi,
  output logic [39:0]    dout_yq,
  output logic [7:0]     dout_dec_xi,
  output logic [7:0]     dout_dec_xq,
  output logic [7:0]     dout_dec_yi,
  output logic [7:0]     dout_dec_yq,
  input  logic [3:0]     bc_in_valid,
  input  logic [19:0]    bc_in_index,
  input  logic [39:0]    bc_in_coef,
  output logic [3:0]     bc_out_valid,
  output logic [19:0]    bc_out_index,
  output logic [39:0]    bc_out_coef,
  input  logic           ring_clk,
  input  logic           ring_rst_n,
  input  logic           ring_in,
  input  logic           ring_frame,
  output logic           ring_out,
  input  logic           scan_en,
  // scan_in[34:32] feed the top's own chains, which are stitched after
  // placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [34:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [34:0]    scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Two plain flops follow each synchronizer, so that the asynchronous
  // assertion reaches no functional register directly.
  logic        core_rst_n_sync;
  logic        core_rst_stage;
  logic        core_rst;
  logic [15:0] tile_rst;
  logic        ring_rst_n_sync;
  logic        ring_rst_stage;
  logic        ring_rst;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  // Tile (r, c) takes its reset from tile_rst[4r + c], a flop of its own
  // that is placed beside its rst pin, since one flop cannot reach all 16
  // tiles in time. Every copy loads from core_rst_stage, as core_rst does, so
  // the tiles and the top see the reset on the same edges.
  always_ff @(posedge clk) begin
    core_rst_stage <= !core_rst_n_sync;
    core_rst       <= core_rst_stage;
    tile_rst       <= {16{core_rst_stage}};
  end

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .rst_n_sync (ring_rst_n_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst_stage <= !ring_rst_n_sync;
    ring_rst       <= ring_rst_stage;
  end

  // --------------------------------------------------------------------------
  // Role strap
  // --------------------------------------------------------------------------

  // The strap synchronizer has no reset, so that the role is settled by the
  // first functional edge. The strap only changes while rst_n is low.
  logic follower;

  sync_2ff u_strap_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (strap_follower),
    .q   (follower)
  );

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  logic [4:0] read_index;
  logic [4:0] slot_index;
  logic [4:0] prefetch_index;
  logic       prefetch_kernel;
  logic       slot_active;
  logic       refresh;
  logic       refresh_next;
  logic       refresh_done;

  sweep_control u_sweep (
    .clk             (clk),
    .rst             (core_rst),
    .read_index      (read_index),
    .slot_index      (slot_index),
    .prefetch_index  (prefetch_index),
    .prefetch_kernel (prefetch_kernel),
    .slot_active     (slot_active),
    .refresh         (refresh),
    .refresh_next    (refresh_next),
    .refresh_done    (refresh_done)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  logic             set_req;
  logic [52:0]      held_settings;
  logic             set_ack;
  logic             access_req;
  logic             held_seed;
  logic [1:0]       held_rail;
  logic [4:0]       held_index;
  logic [15:0]      held_value;
  logic             access_ack;
  logic [15:0]      returned_value;
  logic [3:0]       freeze;
  logic             idle;
  logic [3:0][3:0]  tap_step_next;
  logic [3:0][3:0]  kernel_step_next;
  logic [3:0][3:0]  leak_next;
  logic [3:0][15:0] slot_value;
  logic             access_active;
  logic [3:0]       seed_write;
  logic [15:0]      seed_value;

  ring_side u_ring_side (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .ring_in        (ring_in),
    .ring_frame     (ring_frame),
    .ring_out       (ring_out),
    .core_rst       (core_rst),
    .set_ack        (set_ack),
    .access_ack     (access_ack),
    .returned_value (returned_value),
    .set_req        (set_req),
    .held_settings  (held_settings),
    .access_req     (access_req),
    .held_seed      (held_seed),
    .held_rail      (held_rail),
    .held_index     (held_index),
    .held_value     (held_value)
  );

  core_side u_core_side (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .set_req          (set_req),
    .held_settings    (held_settings),
    .set_ack          (set_ack),
    .access_req       (access_req),
    .held_seed        (held_seed),
    .held_rail        (held_rail),
    .held_index       (held_index),
    .held_value       (held_value),
    .access_ack       (access_ack),
    .returned_value   (returned_value),
    .freeze           (freeze),
    .idle             (idle),
    .tap_step_next    (tap_step_next),
    .kernel_step_next (kernel_step_next),
    .leak_next        (leak_next),
    .slot_active      (slot_active),
    .prefetch_index   (prefetch_index),
    .slot_value       (slot_value),
    .access_active    (access_active),
    .seed_write       (seed_write),
    .seed_value       (seed_value)
  );

  // --------------------------------------------------------------------------
  // Tile buses
  // --------------------------------------------------------------------------

  // Index [r][c] is the west input of tile (r, c), and [r][4] the east
  // output of column 3.
  logic                sample_valid_bus [4][5];
  logic [BUS_BITS-1:0] sample_bus       [4][5];
  logic                coef_wr_bus      [4][5];
  logic [4:0]          coef_index_bus   [4][5];
  logic [9:0]          coef_value_bus   [4][5];
  logic                grad_rd_bus      [4][5];
  logic [4:0]          grad_index_bus   [4][5];
  logic                grad_en_bus      [4][5];
  logic [17:0]         grad_sum_bus     [4][5];
  logic                grad_seen_bus    [4][5];
  logic                result_valid_bus [4][5];
  logic [47:0]         result_bus       [4][5];
  logic [7:0]          scan_bus         [4][5];

  // --------------------------------------------------------------------------
  // Input port
  // --------------------------------------------------------------------------

  logic                input_enable;
  logic                sample_valid;
  logic [BUS_BITS-1:0] sample;

  assign input_enable = refresh_done && !idle;

  input_port u_input_port (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .input_enable (input_enable),
    .din_valid    (din_valid),
    .din_xi       (din_xi),
    .din_xq       (din_xq),
    .din_yi       (din_yi),
    .din_yq       (din_yq),
    .sample_valid (sample_valid),
    .sample       (sample)
  );

  // --------------------------------------------------------------------------
  // West edge of the array
  // --------------------------------------------------------------------------

  logic [3:0] grad_read;

  for (genvar r = 0; r < 4; r++) begin : gen_west
    assign sample_valid_bus[r][0] = sample_valid;
    assign sample_bus[r][0]       = sample;
    assign grad_rd_bus[r][0]      = grad_read[r];
    assign grad_en_bus[r][0]      = grad_read[r];
    assign grad_sum_bus[r][0]     = 18'd0;
    assign grad_seen_bus[r][0]    = 1'b0;
    assign result_bus[r][0]       = 48'd0;
    assign scan_bus[r][0]         = scan_in[8*r +: 8];
    assign scan_out[8*r +: 8]     = scan_bus[r][4];
  end

  assign scan_out[34:32] = 3'd0;

  // --------------------------------------------------------------------------
  // LMS engines
  // --------------------------------------------------------------------------

  lms_engine #(
    .RAIL (0)
  ) u_engine_0 (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .follower         (follower),
    .freeze           (freeze[0]),
    .idle             (idle),
    .tap_step_next    (tap_step_next[0]),
    .kernel_step_next (kernel_step_next[0]),
    .leak_next        (leak_next[0]),
    .read_index       (read_index),
    .slot_index       (slot_index),
    .prefetch_index   (prefetch_index),
    .prefetch_kernel  (prefetch_kernel),
    .refresh          (refresh),
    .refresh_next     (refresh_next),
    .grad_read        (grad_read[0]),
    .grad_index       (grad_index_bus[0][0]),
    .return_rd        (grad_rd_bus[0][4]),
    .return_sum       (grad_sum_bus[0][4]),
    .return_seen      (grad_seen_bus[0][4]),
    .coef_wr          (coef_wr_bus[0][0]),
    .coef_index       (coef_index_bus[0][0]),
    .coef_value       (coef_value_bus[0][0]),
    .access_active    (access_active),
    .seed_write       (seed_write[0]),
    .seed_value       (seed_value),
    .slot_value       (slot_value[0]),
    .bc_in_valid      (bc_in_valid[0]),
    .bc_in_index      (bc_in_index[4:0]),
    .bc_in_coef       (bc_in_coef[9:0]),
    .bc_out_valid     (bc_out_valid[0]),
    .bc_out_index     (bc_out_index[4:0]),
    .bc_out_coef      (bc_out_coef[9:0])
  );

  lms_engine #(
    .RAIL (1)
  ) u_engine_1 (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .follower         (follower),
    .freeze           (freeze[1]),
    .idle             (idle),
    .tap_step_next    (tap_step_next[1]),
    .kernel_step_next (kernel_step_next[1]),
    .leak_next        (leak_next[1]),
    .read_index       (read_index),
    .slot_index       (slot_index),
    .prefetch_index   (prefetch_index),
    .prefetch_kernel  (prefetch_kernel),
    .refresh          (refresh),
    .refresh_next     (refresh_next),
    .grad_read        (grad_read[1]),
    .grad_index       (grad_index_bus[1][0]),
    .return_rd        (grad_rd_bus[1][4]),
    .return_sum       (grad_sum_bus[1][4]),
    .return_seen      (grad_seen_bus[1][4]),
    .coef_wr          (coef_wr_bus[1][0]),
    .coef_index       (coef_index_bus[1][0]),
    .coef_value       (coef_value_bus[1][0]),
    .access_active    (access_active),
    .seed_write       (seed_write[1]),
    .seed_value       (seed_value),
    .slot_value       (slot_value[1]),
    .bc_in_valid      (bc_in_valid[1]),
    .bc_in_index      (bc_in_index[9:5]),
    .bc_in_coef       (bc_in_coef[19:10]),
    .bc_out_valid     (bc_out_valid[1]),
    .bc_out_index     (bc_out_index[9:5]),
    .bc_out_coef      (bc_out_coef[19:10])
  );

  lms_engine #(
    .RAIL (2)
  ) u_engine_2 (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .follower         (follower),
    .freeze           (freeze[2]),
    .idle             (idle),
    .tap_step_next    (tap_step_next[2]),
    .kernel_step_next (kernel_step_next[2]),
    .leak_next        (leak_next[2]),
    .read_index       (read_index),
    .slot_index       (slot_index),
    .prefetch_index   (prefetch_index),
    .prefetch_kernel  (prefetch_kernel),
    .refresh          (refresh),
    .refresh_next     (refresh_next),
    .grad_read        (grad_read[2]),
    .grad_index       (grad_index_bus[2][0]),
    .return_rd        (grad_rd_bus[2][4]),
    .return_sum       (grad_sum_bus[2][4]),
    .return_seen      (grad_seen_bus[2][4]),
    .coef_wr          (coef_wr_bus[2][0]),
    .coef_index       (coef_index_bus[2][0]),
    .coef_value       (coef_value_bus[2][0]),
    .access_active    (access_active),
    .seed_write       (seed_write[2]),
    .seed_value       (seed_value),
    .slot_value       (slot_value[2]),
    .bc_in_valid      (bc_in_valid[2]),
    .bc_in_index      (bc_in_index[14:10]),
    .bc_in_coef       (bc_in_coef[29:20]),
    .bc_out_valid     (bc_out_valid[2]),
    .bc_out_index     (bc_out_index[14:10]),
    .bc_out_coef      (bc_out_coef[29:20])
  );

  lms_engine #(
    .RAIL (3)
  ) u_engine_3 (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .follower         (follower),
    .freeze           (freeze[3]),
    .idle             (idle),
    .tap_step_next    (tap_step_next[3]),
    .kernel_step_next (kernel_step_next[3]),
    .leak_next        (leak_next[3]),
    .read_index       (read_index),
    .slot_index       (slot_index),
    .prefetch_index   (prefetch_index),
    .prefetch_kernel  (prefetch_kernel),
    .refresh          (refresh),
    .refresh_next     (refresh_next),
    .grad_read        (grad_read[3]),
    .grad_index       (grad_index_bus[3][0]),
    .return_rd        (grad_rd_bus[3][4]),
    .return_sum       (grad_sum_bus[3][4]),
    .return_seen      (grad_seen_bus[3][4]),
    .coef_wr          (coef_wr_bus[3][0]),
    .coef_index       (coef_index_bus[3][0]),
    .coef_value       (coef_value_bus[3][0]),
    .access_active    (access_active),
    .seed_write       (seed_write[3]),
    .seed_value       (seed_value),
    .slot_value       (slot_value[3]),
    .bc_in_valid      (bc_in_valid[3]),
    .bc_in_index      (bc_in_index[19:15]),
    .bc_in_coef       (bc_in_coef[39:30]),
    .bc_out_valid     (bc_out_valid[3]),
    .bc_out_index     (bc_out_index[19:15]),
    .bc_out_coef      (bc_out_coef[39:30])
  );

  // --------------------------------------------------------------------------
  // Tile array
  // --------------------------------------------------------------------------

  eq_tile u_tile_r0_c0 (
    .clk              (clk),
    .rst              (tile_rst[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_bus[0][0]),
    .scan_out         (scan_bus[0][1]),
    .tile_row         (2'd0),
    .tile_col         (2'd0),
    .sample_valid_in  (sample_valid_bus[0][0]),
    .sample_valid_out (sample_valid_bus[0][1]),
    .sample_in        (sample_bus[0][0]),
    .sample_out       (sample_bus[0][1]),
    .coef_wr_in       (coef_wr_bus[0][0]),
    .coef_wr_out      (coef_wr_bus[0][1]),
    .coef_index_in    (coef_index_bus[0][0]),
    .coef_index_out   (coef_index_bus[0][1]),
    .coef_value_in    (coef_value_bus[0][0]),
    .coef_value_out   (coef_value_bus[0][1]),
    .grad_rd_in       (grad_rd_bus[0][0]),
    .grad_rd_out      (grad_rd_bus[0][1]),
    .grad_index_in    (grad_index_bus[0][0]),
    .grad_index_out   (grad_index_bus[0][1]),
    .grad_en_in       (grad_en_bus[0][0]),
    .grad_en_out      (grad_en_bus[0][1]),
    .grad_sum_in      (grad_sum_bus[0][0]),
    .grad_sum_out     (grad_sum_bus[0][1]),
    .grad_seen_in     (grad_seen_bus[0][0]),
    .grad_seen_out    (grad_seen_bus[0][1]),
    .result_valid_out (result_valid_bus[0][1]),
    .result_in        (result_bus[0][0]),
    .result_out       (result_bus[0][1])
  );

  eq_tile u_tile_r0_c1 (
    .clk              (clk),
    .rst              (tile_rst[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_bus[0][1]),
    .scan_out         (scan_bus[0][2]),
    .tile_row         (2'd0),
    .tile_col         (2'd1),
    .sample_valid_in  (sample_valid_bus[0][1]),
    .sample_valid_out (sample_valid_bus[0][2]),
    .sample_in        (sample_bus[0][1]),
    .sample_out       (sample_bus[0][2]),
    .coef_wr_in       (coef_wr_bus[0][1]),
    .coef_wr_out      (coef_wr_bus[0][2]),
    .coef_index_in    (coef_index_bus[0][1]),
    .coef_index_out   (coef_index_bus[0][2]),
    .coef_value_in    (coef_value_bus[0][1]),
    .coef_value_out   (coef_value_bus[0][2]),
    .grad_rd_in       (grad_rd_bus[0][1]),
    .grad_rd_out      (grad_rd_bus[0][2]),
    .grad_index_in    (grad_index_bus[0][1]),
    .grad_index_out   (grad_index_bus[0][2]),
    .grad_en_in       (grad_en_bus[0][1]),
    .grad_en_out      (grad_en_bus[0][2]),
    .grad_sum_in      (grad_sum_bus[0][1]),
    .grad_sum_out     (grad_sum_bus[0][2]),
    .grad_seen_in     (grad_seen_bus[0][1]),
    .grad_seen_out    (grad_seen_bus[0][2]),
    .result_valid_out (result_valid_bus[0][2]),
    .result_in        (result_bus[0][1]),
    .result_out       (result_bus[0][2])
  );

  eq_tile u_tile_r0_c2 (
    .clk              (clk),
    .rst              (tile_rst[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_bus[0][2]),
    .scan_out         (scan_bus[0][3]),
    .tile_row         (2'd0),
    .tile_col         (2'd2),
    .sample_valid_in  (sample_valid_bus[0][2]),
    .sample_valid_out (sample_valid_bus[0][3]),
    .sample_in        (sample_bus[0][2]),
    .sample_out       (sample_bus[0][3]),
    .coef_wr_in       (coef_wr_bus[0][2]),
    .coef_wr_out      (coef_wr_bus[0][3]),
    .coef_index_in    (coef_index_bus[0][2]),
    .coef_index_out   (coef_index_bus[0][3]),
    .coef_value_in    (coef_value_bus[0][2]),
    .coef_value_out   (coef_value_bus[0][3]),
    .grad_rd_in       (grad_rd_bus[0][2]),
    .grad_rd_out      (grad_rd_bus[0][3]),
    .grad_index_in    (grad_index_bus[0][2]),
    .grad_index_out   (grad_index_bus[0][3]),
    .grad_en_in       (grad_en_bus[0][2]),
    .grad_en_out      (grad_en_bus[0][3]),
    .grad_sum_in      (grad_sum_bus[0][2]),
    .grad_sum_out     (grad_sum_bus[0][3]),
    .grad_seen_in     (grad_seen_bus[0][2]),
    .grad_seen_out    (grad_seen_bus[0][3]),
    .result_valid_out (result_valid_bus[0][3]),
    .result_in        (result_bus[0][2]),
    .result_out       (result_bus[0][3])
  );

  eq_tile u_tile_r0_c3 (
    .clk              (clk),
    .rst              (tile_rst[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_bus[0][3]),
    .scan_out         (scan_bus[0][4]),
    .tile_row         (2'd0),
    .tile_col         (2'd3),
    .sample_valid_in  (sample_valid_bus[0][3]),
    .sample_valid_out (sample_valid_bus[0][4]),
    .sample_in        (sample_bus[0][3]),
    .sample_out       (sample_bus[0][4]),
    .coef_wr_in       (coef_wr_bus[0][3]),
    .coef_wr_out      (coef_wr_bus[0][4]),
    .coef_index_in    (coef_index_bus[0][3]),
    .coef_index_out   (coef_index_bus[0][4]),
    .coef_value_in    (coef_value_bus[0][3]),
    .coef_value_out   (coef_value_bus[0][4]),
    .grad_rd_in       (grad_rd_bus[0][3]),
    .grad_rd_out      (grad_rd_bus[0][4]),
    .grad_index_in    (grad_index_bus[0][3]),
    .grad_index_out   (grad_index_bus[0][4]),
    .grad_en_in       (grad_en_bus[0][3]),
    .grad_en_out      (grad_en_bus[0][4]),
    .grad_sum_in      (grad_sum_bus[0][3]),
    .grad_sum_out     (grad_sum_bus[0][4]),
    .grad_seen_in     (grad_seen_bus[0][3]),
    .grad_seen_out    (grad_seen_bus[0][4]),
    .result_valid_out (result_valid_bus[0][4]),
    .result_in        (result_bus[0][3]),
    .result_out       (result_bus[0][4])
  );

  eq_tile u_tile_r1_c0 (
    .clk              (clk),
    .rst              (tile_rst[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_bus[1][0]),
    .scan_out         (scan_bus[1][1]),
    .tile_row         (2'd1),
    .tile_col         (2'd0),
    .sample_valid_in  (sample_valid_bus[1][0]),
    .sample_valid_out (sample_valid_bus[1][1]),
    .sample_in        (sample_bus[1][0]),
    .sample_out       (sample_bus[1][1]),
    .coef_wr_in       (coef_wr_bus[1][0]),
    .coef_wr_out      (coef_wr_bus[1][1]),
    .coef_index_in    (coef_index_bus[1][0]),
    .coef_index_out   (coef_index_bus[1][1]),
    .coef_value_in    (coef_value_bus[1][0]),
    .coef_value_out   (coef_value_bus[1][1]),
    .grad_rd_in       (grad_rd_bus[1][0]),
    .grad_rd_out      (grad_rd_bus[1][1]),
    .grad_index_in    (grad_index_bus[1][0]),
    .grad_index_out   (grad_index_bus[1][1]),
    .grad_en_in       (grad_en_bus[1][0]),
    .grad_en_out      (grad_en_bus[1][1]),
    .grad_sum_in      (grad_sum_bus[1][0]),
    .grad_sum_out     (grad_sum_bus[1][1]),
    .grad_seen_in     (grad_seen_bus[1][0]),
    .grad_seen_out    (grad_seen_bus[1][1]),
    .result_valid_out (result_valid_bus[1][1]),
    .result_in        (result_bus[1][0]),
    .result_out       (result_bus[1][1])
  );

  eq_tile u_tile_r1_c1 (
    .clk              (clk),
    .rst              (tile_rst[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_bus[1][1]),
    .scan_out         (scan_bus[1][2]),
    .tile_row         (2'd1),
    .tile_col         (2'd1),
    .sample_valid_in  (sample_valid_bus[1][1]),
    .sample_valid_out (sample_valid_bus[1][2]),
    .sample_in        (sample_bus[1][1]),
    .sample_out       (sample_bus[1][2]),
    .coef_wr_in       (coef_wr_bus[1][1]),
    .coef_wr_out      (coef_wr_bus[1][2]),
    .coef_index_in    (coef_index_bus[1][1]),
    .coef_index_out   (coef_index_bus[1][2]),
    .coef_value_in    (coef_value_bus[1][1]),
    .coef_value_out   (coef_value_bus[1][2]),
    .grad_rd_in       (grad_rd_bus[1][1]),
    .grad_rd_out      (grad_rd_bus[1][2]),
    .grad_index_in    (grad_index_bus[1][1]),
    .grad_index_out   (grad_index_bus[1][2]),
    .grad_en_in       (grad_en_bus[1][1]),
    .grad_en_out      (grad_en_bus[1][2]),
    .grad_sum_in      (grad_sum_bus[1][1]),
    .grad_sum_out     (grad_sum_bus[1][2]),
    .grad_seen_in     (grad_seen_bus[1][1]),
    .grad_seen_out    (grad_seen_bus[1][2]),
    .result_valid_out (result_valid_bus[1][2]),
    .result_in        (result_bus[1][1]),
    .result_out       (result_bus[1][2])
  );

  eq_tile u_tile_r1_c2 (
    .clk              (clk),
    .rst              (tile_rst[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_bus[1][2]),
    .scan_out         (scan_bus[1][3]),
    .tile_row         (2'd1),
    .tile_col         (2'd2),
    .sample_valid_in  (sample_valid_bus[1][2]),
    .sample_valid_out (sample_valid_bus[1][3]),
    .sample_in        (sample_bus[1][2]),
    .sample_out       (sample_bus[1][3]),
    .coef_wr_in       (coef_wr_bus[1][2]),
    .coef_wr_out      (coef_wr_bus[1][3]),
    .coef_index_in    (coef_index_bus[1][2]),
    .coef_index_out   (coef_index_bus[1][3]),
    .coef_value_in    (coef_value_bus[1][2]),
    .coef_value_out   (coef_value_bus[1][3]),
    .grad_rd_in       (grad_rd_bus[1][2]),
    .grad_rd_out      (grad_rd_bus[1][3]),
    .grad_index_in    (grad_index_bus[1][2]),
    .grad_index_out   (grad_index_bus[1][3]),
    .grad_en_in       (grad_en_bus[1][2]),
    .grad_en_out      (grad_en_bus[1][3]),
    .grad_sum_in      (grad_sum_bus[1][2]),
    .grad_sum_out     (grad_sum_bus[1][3]),
    .grad_seen_in     (grad_seen_bus[1][2]),
    .grad_seen_out    (grad_seen_bus[1][3]),
    .result_valid_out (result_valid_bus[1][3]),
    .result_in        (result_bus[1][2]),
    .result_out       (result_bus[1][3])
  );

  eq_tile u_tile_r1_c3 (
    .clk              (clk),
    .rst              (tile_rst[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_bus[1][3]),
    .scan_out         (scan_bus[1][4]),
    .tile_row         (2'd1),
    .tile_col         (2'd3),
    .sample_valid_in  (sample_valid_bus[1][3]),
    .sample_valid_out (sample_valid_bus[1][4]),
    .sample_in        (sample_bus[1][3]),
    .sample_out       (sample_bus[1][4]),
    .coef_wr_in       (coef_wr_bus[1][3]),
    .coef_wr_out      (coef_wr_bus[1][4]),
    .coef_index_in    (coef_index_bus[1][3]),
    .coef_index_out   (coef_index_bus[1][4]),
    .coef_value_in    (coef_value_bus[1][3]),
    .coef_value_out   (coef_value_bus[1][4]),
    .grad_rd_in       (grad_rd_bus[1][3]),
    .grad_rd_out      (grad_rd_bus[1][4]),
    .grad_index_in    (grad_index_bus[1][3]),
    .grad_index_out   (grad_index_bus[1][4]),
    .grad_en_in       (grad_en_bus[1][3]),
    .grad_en_out      (grad_en_bus[1][4]),
    .grad_sum_in      (grad_sum_bus[1][3]),
    .grad_sum_out     (grad_sum_bus[1][4]),
    .grad_seen_in     (grad_seen_bus[1][3]),
    .grad_seen_out    (grad_seen_bus[1][4]),
    .result_valid_out (result_valid_bus[1][4]),
    .result_in        (result_bus[1][3]),
    .result_out       (result_bus[1][4])
  );

  eq_tile u_tile_r2_c0 (
    .clk              (clk),
    .rst              (tile_rst[8]),
    .scan_en          (scan_en),
    .scan_in          (scan_bus[2][0]),
    .scan_out         (scan_bus[2][1]),
    .tile_row         (2'd2),
    .tile_col         (2'd0),
    .sample_valid_in  (sample_valid_bus[2][0]),
    .sample_valid_out (sample_valid_bus[2][1]),
    .sample_in        (sample_bus[2][0]),
    .sample_out       (sample_bus[2][1]),
    .coef_wr_in       (coef_wr_bus[2][0]),
    .coef_wr_out      (coef_wr_bus[2][1]),
    .coef_index_in    (coef_index_bus[2][0]),
    .coef_index_out   (coef_index_bus[2][1]),
    .coef_value_in    (coef_value_bus[2][0]),
    .coef_value_out   (coef_value_bus[2][1]),
    .grad_rd_in       (grad_rd_bus[2][0]),
    .grad_rd_out      (grad_rd_bus[2][1]),
    .grad_index_in    (grad_index_bus[2][0]),
    .grad_index_out   (grad_index_bus[2][1]),
    .grad_en_in       (grad_en_bus[2][0]),
    .grad_en_out      (grad_en_bus[2][1]),
    .grad_sum_in      (grad_sum_bus[2][0]),
    .grad_sum_out     (grad_sum_bus[2][1]),
    .grad_seen_in     (grad_seen_bus[2][0]),
    .grad_seen_out    (grad_seen_bus[2][1]),
    .result_valid_out (result_valid_bus[2][1]),
    .result_in        (result_bus[2][0]),
    .result_out       (result_bus[2][1])
  );

  eq_tile u_tile_r2_c1 (
    .clk              (clk),
    .rst              (tile_rst[9]),
    .scan_en          (scan_en),
    .scan_in          (scan_bus[2][1]),
    .scan_out         (scan_bus[2][2]),
    .tile_row         (2'd2),
    .tile_col         (2'd1),
    .sample_valid_in  (sample_valid_bus[2][1]),
    .sample_valid_out (sample_valid_bus[2][2]),
    .sample_in        (sample_bus[2][1]),
    .sample_out       (sample_bus[2][2]),
    .coef_wr_in       (coef_wr_bus[2][1]),
    .coef_wr_out      (coef_wr_bus[2][2]),
    .coef_index_in    (coef_index_bus[2][1]),
    .coef_index_out   (coef_index_bus[2][2]),
    .coef_value_in    (coef_value_bus[2][1]),
    .coef_value_out   (coef_value_bus[2][2]),
    .grad_rd_in       (grad_rd_bus[2][1]),
    .grad_rd_out      (grad_rd_bus[2][2]),
    .grad_index_in    (grad_index_bus[2][1]),
    .grad_index_out   (grad_index_bus[2][2]),
    .grad_en_in       (grad_en_bus[2][1]),
    .grad_en_out      (grad_en_bus[2][2]),
    .grad_sum_in      (grad_sum_bus[2][1]),
    .grad_sum_out     (grad_sum_bus[2][2]),
    .grad_seen_in     (grad_seen_bus[2][1]),
    .grad_seen_out    (grad_seen_bus[2][2]),
    .result_valid_out (result_valid_bus[2][2]),
    .result_in        (result_bus[2][1]),
    .result_out       (result_bus[2][2])
  );

  eq_tile u_tile_r2_c2 (
    .clk              (clk),
    .rst              (tile_rst[10]),
    .scan_en          (scan_en),
    .scan_in          (scan_bus[2][2]),
    .scan_out         (scan_bus[2][3]),
    .tile_row         (2'd2),
    .tile_col         (2'd2),
    .sample_valid_in  (sample_valid_bus[2][2]),
    .sample_valid_out (sample_valid_bus[2][3]),
    .sample_in        (sample_bus[2][2]),
    .sample_out       (sample_bus[2][3]),
    .coef_wr_in       (coef_wr_bus[2][2]),
    .coef_wr_out      (coef_wr_bus[2][3]),
    .coef_index_in    (coef_index_bus[2][2]),
    .coef_index_out   (coef_index_bus[2][3]),
    .coef_value_in    (coef_value_bus[2][2]),
    .coef_value_out   (coef_value_bus[2][3]),
    .grad_rd_in       (grad_rd_bus[2][2]),
    .grad_rd_out      (grad_rd_bus[2][3]),
    .grad_index_in    (grad_index_bus[2][2]),
    .grad_index_out   (grad_index_bus[2][3]),
    .grad_en_in       (grad_en_bus[2][2]),
    .grad_en_out      (grad_en_bus[2][3]),
    .grad_sum_in      (grad_sum_bus[2][2]),
    .grad_sum_out     (grad_sum_bus[2][3]),
    .grad_seen_in     (grad_seen_bus[2][2]),
    .grad_seen_out    (grad_seen_bus[2][3]),
    .result_valid_out (result_valid_bus[2][3]),
    .result_in        (result_bus[2][2]),
    .result_out       (result_bus[2][3])
  );

  eq_tile u_tile_r2_c3 (
    .clk              (clk),
    .rst              (tile_rst[11]),
    .scan_en          (scan_en),
    .scan_in          (scan_bus[2][3]),
    .scan_out         (scan_bus[2][4]),
    .tile_row         (2'd2),
    .tile_col         (2'd3),
    .sample_valid_in  (sample_valid_bus[2][3]),
    .sample_valid_out (sample_valid_bus[2][4]),
    .sample_in        (sample_bus[2][3]),
    .sample_out       (sample_bus[2][4]),
    .coef_wr_in       (coef_wr_bus[2][3]),
    .coef_wr_out      (coef_wr_bus[2][4]),
    .coef_index_in    (coef_index_bus[2][3]),
    .coef_index_out   (coef_index_bus[2][4]),
    .coef_value_in    (coef_value_bus[2][3]),
    .coef_value_out   (coef_value_bus[2][4]),
    .grad_rd_in       (grad_rd_bus[2][3]),
    .grad_rd_out      (grad_rd_bus[2][4]),
    .grad_index_in    (grad_index_bus[2][3]),
    .grad_index_out   (grad_index_bus[2][4]),
    .grad_en_in       (grad_en_bus[2][3]),
    .grad_en_out      (grad_en_bus[2][4]),
    .grad_sum_in      (grad_sum_bus[2][3]),
    .grad_sum_out     (grad_sum_bus[2][4]),
    .grad_seen_in     (grad_seen_bus[2][3]),
    .grad_seen_out    (grad_seen_bus[2][4]),
    .result_valid_out (result_valid_bus[2][4]),
    .result_in        (result_bus[2][3]),
    .result_out       (result_bus[2][4])
  );

  eq_tile u_tile_r3_c0 (
    .clk              (clk),
    .rst              (tile_rst[12]),
    .scan_en          (scan_en),
    .scan_in          (scan_bus[3][0]),
    .scan_out         (scan_bus[3][1]),
    .tile_row         (2'd3),
    .tile_col         (2'd0),
    .sample_valid_in  (sample_valid_bus[3][0]),
    .sample_valid_out (sample_valid_bus[3][1]),
    .sample_in        (sample_bus[3][0]),
    .sample_out       (sample_bus[3][1]),
    .coef_wr_in       (coef_wr_bus[3][0]),
    .coef_wr_out      (coef_wr_bus[3][1]),
    .coef_index_in    (coef_index_bus[3][0]),
    .coef_index_out   (coef_index_bus[3][1]),
    .coef_value_in    (coef_value_bus[3][0]),
    .coef_value_out   (coef_value_bus[3][1]),
    .grad_rd_in       (grad_rd_bus[3][0]),
    .grad_rd_out      (grad_rd_bus[3][1]),
    .grad_index_in    (grad_index_bus[3][0]),
    .grad_index_out   (grad_index_bus[3][1]),
    .grad_en_in       (grad_en_bus[3][0]),
    .grad_en_out      (grad_en_bus[3][1]),
    .grad_sum_in      (grad_sum_bus[3][0]),
    .grad_sum_out     (grad_sum_bus[3][1]),
    .grad_seen_in     (grad_seen_bus[3][0]),
    .grad_seen_out    (grad_seen_bus[3][1]),
    .result_valid_out (result_valid_bus[3][1]),
    .result_in        (result_bus[3][0]),
    .result_out       (result_bus[3][1])
  );

  eq_tile u_tile_r3_c1 (
    .clk              (clk),
    .rst              (tile_rst[13]),
    .scan_en          (scan_en),
    .scan_in          (scan_bus[3][1]),
    .scan_out         (scan_bus[3][2]),
    .tile_row         (2'd3),
    .tile_col         (2'd1),
    .sample_valid_in  (sample_valid_bus[3][1]),
    .sample_valid_out (sample_valid_bus[3][2]),
    .sample_in        (sample_bus[3][1]),
    .sample_out       (sample_bus[3][2]),
    .coef_wr_in       (coef_wr_bus[3][1]),
    .coef_wr_out      (coef_wr_bus[3][2]),
    .coef_index_in    (coef_index_bus[3][1]),
    .coef_index_out   (coef_index_bus[3][2]),
    .coef_value_in    (coef_value_bus[3][1]),
    .coef_value_out   (coef_value_bus[3][2]),
    .grad_rd_in       (grad_rd_bus[3][1]),
    .grad_rd_out      (grad_rd_bus[3][2]),
    .grad_index_in    (grad_index_bus[3][1]),
    .grad_index_out   (grad_index_bus[3][2]),
    .grad_en_in       (grad_en_bus[3][1]),
    .grad_en_out      (grad_en_bus[3][2]),
    .grad_sum_in      (grad_sum_bus[3][1]),
    .grad_sum_out     (grad_sum_bus[3][2]),
    .grad_seen_in     (grad_seen_bus[3][1]),
    .grad_seen_out    (grad_seen_bus[3][2]),
    .result_valid_out (result_valid_bus[3][2]),
    .result_in        (result_bus[3][1]),
    .result_out       (result_bus[3][2])
  );

  eq_tile u_tile_r3_c2 (
    .clk              (clk),
    .rst              (tile_rst[14]),
    .scan_en          (scan_en),
    .scan_in          (scan_bus[3][2]),
    .scan_out         (scan_bus[3][3]),
    .tile_row         (2'd3),
    .tile_col         (2'd2),
    .sample_valid_in  (sample_valid_bus[3][2]),
    .sample_valid_out (sample_valid_bus[3][3]),
    .sample_in        (sample_bus[3][2]),
    .sample_out       (sample_bus[3][3]),
    .coef_wr_in       (coef_wr_bus[3][2]),
    .coef_wr_out      (coef_wr_bus[3][3]),
    .coef_index_in    (coef_index_bus[3][2]),
    .coef_index_out   (coef_index_bus[3][3]),
    .coef_value_in    (coef_value_bus[3][2]),
    .coef_value_out   (coef_value_bus[3][3]),
    .grad_rd_in       (grad_rd_bus[3][2]),
    .grad_rd_out      (grad_rd_bus[3][3]),
    .grad_index_in    (grad_index_bus[3][2]),
    .grad_index_out   (grad_index_bus[3][3]),
    .grad_en_in       (grad_en_bus[3][2]),
    .grad_en_out      (grad_en_bus[3][3]),
    .grad_sum_in      (grad_sum_bus[3][2]),
    .grad_sum_out     (grad_sum_bus[3][3]),
    .grad_seen_in     (grad_seen_bus[3][2]),
    .grad_seen_out    (grad_seen_bus[3][3]),
    .result_valid_out (result_valid_bus[3][3]),
    .result_in        (result_bus[3][2]),
    .result_out       (result_bus[3][3])
  );

  eq_tile u_tile_r3_c3 (
    .clk              (clk),
    .rst              (tile_rst[15]),
    .scan_en          (scan_en),
    .scan_in          (scan_bus[3][3]),
    .scan_out         (scan_bus[3][4]),
    .tile_row         (2'd3),
    .tile_col         (2'd3),
    .sample_valid_in  (sample_valid_bus[3][3]),
    .sample_valid_out (sample_valid_bus[3][4]),
    .sample_in        (sample_bus[3][3]),
    .sample_out       (sample_bus[3][4]),
    .coef_wr_in       (coef_wr_bus[3][3]),
    .coef_wr_out      (coef_wr_bus[3][4]),
    .coef_index_in    (coef_index_bus[3][3]),
    .coef_index_out   (coef_index_bus[3][4]),
    .coef_value_in    (coef_value_bus[3][3]),
    .coef_value_out   (coef_value_bus[3][4]),
    .grad_rd_in       (grad_rd_bus[3][3]),
    .grad_rd_out      (grad_rd_bus[3][4]),
    .grad_index_in    (grad_index_bus[3][3]),
    .grad_index_out   (grad_index_bus[3][4]),
    .grad_en_in       (grad_en_bus[3][3]),
    .grad_en_out      (grad_en_bus[3][4]),
    .grad_sum_in      (grad_sum_bus[3][3]),
    .grad_sum_out     (grad_sum_bus[3][4]),
    .grad_seen_in     (grad_seen_bus[3][3]),
    .grad_seen_out    (grad_seen_bus[3][4]),
    .result_valid_out (result_valid_bus[3][4]),
    .result_in        (result_bus[3][3]),
    .result_out       (result_bus[3][4])
  );

  // --------------------------------------------------------------------------
  // Output port
  // --------------------------------------------------------------------------

  logic [3:0][39:0] dout_sample;
  logic [3:0][7:0]  dout_decision;

  output_port u_output_port (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .result_valid  (result_valid_bus[0][4]),
    .result        ({result_bus[3][4], result_bus[2][4], result_bus[1][4], result_bus[0][4]}),
    .dout_valid    (dout_valid),
    .dout_sample   (dout_sample),
    .dout_decision (dout_decision)
  );

  assign dout_xi     = dout_sample[0];
  assign dout_xq     = dout_sample[1];
  assign dout_yi     = dout_sample[2];
  assign dout_yq     = dout_sample[3];
  assign dout_dec_xi = dout_decision[0];
  assign dout_dec_xq = dout_decision[1];
  assign dout_dec_yi = dout_decision[2];
  assign dout_dec_yq = dout_decision[3];

endmodule
