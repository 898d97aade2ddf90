// ----------------------------------------------------------------------------
// ring_side.sv: register ring and its transfer machines
// ----------------------------------------------------------------------------

module ring_side (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic        ring_in,
  input  logic        ring_frame,
  output logic        ring_out,

  // Core end
  input  logic        core_rst,
  input  logic        set_ack,
  input  logic        access_ack,
  input  logic [15:0] returned_value,
  output logic        set_req,
  output logic [52:0] held_settings,
  output logic        access_req,
  output logic        held_seed,
  output logic [1:0]  held_rail,
  output logic [4:0]  held_index,
  output logic [15:0] held_value
);

  // Safe settings
  localparam logic [12:0] SAFE_RAIL     = {1'b1, 4'd8, 4'd8, 4'd0};
  localparam logic [52:0] SAFE_SETTINGS = {SAFE_RAIL, SAFE_RAIL, SAFE_RAIL, SAFE_RAIL, 1'b0};

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic set_ack_sync;
  logic access_ack_sync;
  logic core_rst_sync;

  sync_2ff u_set_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (set_ack),
    .q   (set_ack_sync)
  );

  sync_2ff u_access_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (access_ack),
    .q   (access_ack_sync)
  );

  sync_2ff u_core_rst_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (core_rst),
    .q   (core_rst_sync)
  );

  // --------------------------------------------------------------------------
  // Ring register
  // --------------------------------------------------------------------------

  logic [77:0] ring;
  logic        set_release;
  logic        set_pending;
  logic        access_release;
  logic        access_pending;
  logic [1:0]  last_rail;
  logic [4:0]  last_index;
  logic [15:0] last_value;
  logic        set_busy;
  logic        access_busy;

  assign set_busy    = set_req || set_release;
  assign access_busy = access_req || access_release || access_pending;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring <= {SAFE_SETTINGS, 25'd0};
    end else if (ring_frame) begin
      ring <= {held_settings, set_busy, access_busy, last_rail, last_index, last_value};
    end else begin
      ring <= {ring[76:0], ring_in};
    end
  end

  assign ring_out = ring[77];

  // --------------------------------------------------------------------------
  // Settings machine
  // --------------------------------------------------------------------------

  // IDLE is neither req nor release, REQ is set_req and REL is set_release.
  logic settings_take;
  logic settings_go;
  logic settings_enable;
  logic settings_clk;

  assign settings_take   = ring_frame && !set_busy;
  assign settings_go     = !set_busy && set_pending && !set_ack_sync && !core_rst_sync;
  assign settings_enable = ring_rst || settings_take;

  clock_gate u_settings_gate (
    .clk         (ring_clk),
    .enable      (settings_enable),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (ring_rst) begin
      held_settings <= SAFE_SETTINGS;
    end else begin
      held_settings <= ring[77:25];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      set_pending <= 1'b0;
    end else begin
      set_pending <= settings_take || core_rst_sync || (set_pending && !settings_go);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      set_req     <= 1'b0;
      set_release <= 1'b0;
    end else if (settings_go) begin
      set_req     <= 1'b1;
    end else if (set_req && set_ack_sync) begin
      set_req     <= 1'b0;
      set_release <= 1'b1;
    end else if (set_release && !set_ack_sync) begin
      set_release <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Access machine
  // --------------------------------------------------------------------------

  // The op field is 1 for a seed and 2 for a readback.
  logic access_idle;
  logic access_take;
  logic access_go;
  logic access_done;
  logic access_clk;
  logic last_enable;
  logic last_clk;

  assign access_idle = !access_req && !access_release;
  assign access_take = ring_frame && access_idle && !access_pending && ring[24] != ring[23];
  assign access_go   = access_idle && access_pending && !access_ack_sync;
  assign access_done = access_req && access_ack_sync;
  assign last_enable = ring_rst || access_done;

  clock_gate u_access_gate (
    .clk         (ring_clk),
    .enable      (access_take),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    held_seed  <= ring[23];
    held_rail  <= ring[22:21];
    held_index <= ring[20:16];
    held_value <= ring[15:0];
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= access_take || (access_pending && !access_go);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      access_req     <= 1'b0;
      access_release <= 1'b0;
    end else if (access_go) begin
      access_req     <= 1'b1;
    end else if (access_done) begin
      access_req     <= 1'b0;
      access_release <= 1'b1;
    end else if (access_release && !access_ack_sync) begin
      access_release <= 1'b0;
    end
  end

  clock_gate u_last_gate (
    .clk         (ring_clk),
    .enable      (last_enable),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (ring_rst) begin
      last_rail  <= 2'd0;
      last_index <= 5'd0;
      last_value <= 16'd0;
    end else begin
      last_rail  <= held_rail;
      last_index <= held_index;
      last_value <= returned_value;
    end
  end

endmodule
