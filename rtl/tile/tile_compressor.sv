// ----------------------------------------------------------------------------
// tile_compressor.sv: 3:2 compressor tree to a carry-save pair
// ----------------------------------------------------------------------------

module tile_compressor #(
  parameter int TERMS = 3,
  parameter int BITS  = 8
) (
  input  logic [TERMS-1:0][BITS-1:0] term,
  output logic [BITS-1:0]            sum,
  output logic [BITS-1:1]            carry
);

  // Each level turns every group of three terms into a sum and a carry and
  // passes the remainder on. The next level is another instance, down to the
  // last group of three. The carry's bit 0 is always 0 and is left out.
  localparam int GROUPS = TERMS / 3;
  localparam int NEXT   = TERMS - GROUPS;

  logic [GROUPS-1:0][BITS-1:0] group_sum;
  logic [GROUPS-1:0][BITS-2:0] group_carry;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [BITS-1:0] a;
    logic [BITS-1:0] b;
    logic [BITS-1:0] c;

    assign a = term[3*g];
    assign b = term[3*g + 1];
    assign c = term[3*g + 2];

    assign group_sum[g]   = a ^ b ^ c;
    assign group_carry[g] = (a[BITS-2:0] & b[BITS-2:0])
                          | (a[BITS-2:0] & c[BITS-2:0])
                          | (b[BITS-2:0] & c[BITS-2:0]);
  end

  if (TERMS == 3) begin : g_last
    assign sum   = group_sum[0];
    assign carry = group_carry[0];
  end
  else begin : g_level
    logic [NEXT-1:0][BITS-1:0] next_term;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group_out
      assign next_term[2*g]     = group_sum[g];
      assign next_term[2*g + 1] = {group_carry[g], 1'b0};
    end

    for (genvar i = 3*GROUPS; i < TERMS; i++) begin : g_pass
      assign next_term[i - GROUPS] = term[i];
    end

    tile_compressor #(
      .TERMS (NEXT),
      .BITS  (BITS)
    ) u_next (
      .term  (next_term),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
