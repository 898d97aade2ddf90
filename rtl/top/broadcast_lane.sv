// ----------------------------------------------------------------------------
// broadcast_lane.sv: coefficient broadcast lane of one rail
// ----------------------------------------------------------------------------

module broadcast_lane (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       follower,
  input  logic       bc_in_valid,
  input  logic [4:0] bc_in_index,
  input  logic [9:0] bc_in_coef,
  output logic       capture_valid,
  output logic [4:0] capture_index,
  output logic [9:0] capture_coef,
  input  logic       leader_valid,
  input  logic [4:0] leader_index,
  input  logic [9:0] leader_coef,
  output logic       bc_out_valid,
  output logic [4:0] bc_out_index,
  output logic [9:0] bc_out_coef
);

  // Input capture
  logic capture_enable;
  logic capture_clk;

  assign capture_enable = follower && bc_in_valid;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= capture_enable;
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_index <= bc_in_index;
    capture_coef  <= bc_in_coef;
  end

  // Output lane
  logic out_enable;
  logic out_data_enable;
  logic out_clk;

  assign out_enable      = follower ? capture_valid : leader_valid;
  assign out_data_enable = out_enable && !rst;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_data_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_out_valid <= 1'b0;
    end else begin
      bc_out_valid <= out_enable;
    end
  end

  always_ff @(posedge out_clk) begin
    bc_out_index <= follower ? capture_index : leader_index;
    bc_out_coef  <= follower ? capture_coef : leader_coef;
  end

endmodule
