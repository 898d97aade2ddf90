// ----------------------------------------------------------------------------
// input_port.sv: west port registers for the sample word
// ----------------------------------------------------------------------------

module input_port
  import eq_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                input_enable,
  input  logic                din_valid,
  input  logic [8*W-1:0]      din_xi,
  input  logic [8*W-1:0]      din_xq,
  input  logic [8*W-1:0]      din_yi,
  input  logic [8*W-1:0]      din_yq,
  output logic                sample_valid,
  output logic [BUS_BITS-1:0] sample
);

  logic           accept;
  logic [8*W-1:0] rail_in [4];

  assign accept     = din_valid && input_enable;
  assign rail_in[0] = din_xi;
  assign rail_in[1] = din_xq;
  assign rail_in[2] = din_yi;
  assign rail_in[3] = din_yq;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= accept;
    end
  end

  // One gate for each rail's samples
  for (genvar s = 0; s < 4; s++) begin : gen_rail
    logic           gated_clk;
    logic [8*W-1:0] rail_sample;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      rail_sample <= rail_in[s];
    end

    assign sample[8*W*s +: 8*W] = rail_sample;
  end

endmodule
