// ----------------------------------------------------------------------------
// core_side.sv: core end of the register ring handshakes
// ----------------------------------------------------------------------------

module core_side
  import eq_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Settings transfer from the ring side
  input  logic             set_req,
  input  logic [52:0]      held_settings,
  output logic             set_ack,

  // Access transfer from the ring side
  input  logic             access_req,
  input  logic             held_seed,
  input  logic [1:0]       held_rail,
  input  logic [4:0]       held_index,
  input  logic [15:0]      held_value,
  output logic             access_ack,
  output logic [15:0]      returned_value,

  // Settings in use, and the steps and leak for the next edge
  output logic [3:0]       freeze,
  output logic             idle,
  output logic [3:0][3:0]  tap_step_next,
  output logic [3:0][3:0]  kernel_step_next,
  output logic [3:0][3:0]  leak_next,

  // Slots and engines
  input  logic             slot_active,
  input  logic [4:0]       prefetch_index,
  input  logic [3:0][15:0] slot_value,
  output logic             access_active,
  output logic [3:0]       seed_write,
  output logic [15:0]      seed_value
);

  localparam logic [4:0] INDEX_COUNT = 5'(K);

  // Safe settings
  localparam logic [12:0] SAFE_RAIL     = {1'b1, 4'd8, 4'd8, 4'd0};
  localparam logic [52:0] SAFE_SETTINGS = {SAFE_RAIL, SAFE_RAIL, SAFE_RAIL, SAFE_RAIL, 1'b0};

  // --------------------------------------------------------------------------
  // Request synchronizers
  // --------------------------------------------------------------------------

  logic set_req_sync;
  logic access_req_sync;

  sync_2ff u_set_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (set_req),
    .q   (set_req_sync)
  );

  sync_2ff u_access_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (access_req),
    .q   (access_req_sync)
  );

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  logic [52:0] settings;
  logic [52:0] settings_next;
  logic        settings_load;
  logic        settings_clk;

  assign settings_load = set_req_sync && !set_ack;

  always_comb begin
    settings_next = settings;
    if (rst) begin
      settings_next = SAFE_SETTINGS;
    end else if (settings_load) begin
      settings_next = held_settings;
    end
  end

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (rst || settings_load),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    settings <= settings_next;
  end

  // The acknowledge rises on the edge that loads the settings and falls once
  // the request has gone, which is the synchronized request one edge later.
  always_ff @(posedge clk) begin
    if (rst) begin
      set_ack <= 1'b0;
    end else begin
      set_ack <= set_req_sync;
    end
  end

  for (genvar r = 0; r < 4; r++) begin : gen_rail_settings
    localparam int TOP = 52 - 13 * r;

    assign freeze[r]           = settings[TOP];
    assign tap_step_next[r]    = settings_next[TOP-1:TOP-4];
    assign kernel_step_next[r] = settings_next[TOP-5:TOP-8];
    assign leak_next[r]        = settings_next[TOP-9:TOP-12];
  end

  assign idle = settings[0];

  // --------------------------------------------------------------------------
  // Access machine
  // --------------------------------------------------------------------------

  logic        access_wait;
  logic        access_seed;
  logic [1:0]  access_rail;
  logic        access_beyond;
  logic        access_match;
  logic [4:0]  access_index;
  logic [4:0]  match_index;
  logic        access_take;
  logic        access_perform;
  logic        access_clk;
  logic        match_clk;
  logic        return_clk;

  // IDLE is neither wait nor ack, WAIT is access_wait and DONE is access_ack.
  assign access_take    = !access_wait && !access_ack && access_req_sync;
  assign access_perform = access_wait && slot_active && access_match;
  assign access_active  = access_req_sync || access_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_wait <= 1'b0;
      access_ack  <= 1'b0;
    end else if (access_take) begin
      access_wait <= 1'b1;
    end else if (access_perform) begin
      access_wait <= 1'b0;
      access_ack  <= 1'b1;
    end else if (access_ack && !access_req_sync) begin
      access_ack  <= 1'b0;
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_take),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_seed   <= held_seed;
    access_rail   <= held_rail;
    access_index  <= held_index;
    access_beyond <= held_index >= INDEX_COUNT;
    seed_value    <= held_value;
  end

  // The slot match is found one edge early, against the index of the next
  // slot, to keep the compare off the write path.
  assign match_index = access_take ? held_index : access_index;

  clock_gate u_match_gate (
    .clk         (clk),
    .enable      (access_active),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    access_match <= match_index == prefetch_index || match_index >= INDEX_COUNT;
  end

  for (genvar r = 0; r < 4; r++) begin : gen_seed
    assign seed_write[r] = access_perform && access_seed && !access_beyond && access_rail == 2'(r);
  end

  // Returned value
  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (access_perform),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    returned_value <= access_beyond ? 16'd0 : slot_value[access_rail];
  end

endmodule
