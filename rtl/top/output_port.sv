// ----------------------------------------------------------------------------
// output_port.sv: east port registers for samples and decisions
// ----------------------------------------------------------------------------

module output_port (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             result_valid,
  input  logic [3:0][47:0] result,
  output logic             dout_valid,
  output logic [3:0][39:0] dout_sample,
  output logic [3:0][7:0]  dout_decision
);

  always_ff @(posedge clk) begin
    if (rst) begin
      dout_valid <= 1'b0;
    end else begin
      dout_valid <= result_valid;
    end
  end

  // The data hold through a core reset, as dout_valid does not show them.
  logic data_enable;

  assign data_enable = result_valid && !rst;

  // One gate for each rail, slot c holding {decision, sample} of phase c
  for (genvar r = 0; r < 4; r++) begin : gen_rail
    logic        gated_clk;
    logic [39:0] sample;
    logic [7:0]  decision;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    for (genvar c = 0; c < 4; c++) begin : gen_slot
      always_ff @(posedge gated_clk) begin
        sample[10*c +: 10] <= result[r][12*c +: 10];
        decision[2*c +: 2] <= result[r][12*c+10 +: 2];
      end
    end

    assign dout_sample[r]   = sample;
    assign dout_decision[r] = decision;
  end

endmodule
