// ----------------------------------------------------------------------------
// reset_sync.sv: reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic first_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_n    <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      first_n    <= 1'b1;
      rst_n_sync <= first_n;
    end
  end

endmodule
