// ----------------------------------------------------------------------------
// sweep_control.sv: shared read sweep, slot index and refresh
// ----------------------------------------------------------------------------

module sweep_control
  import eq_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  output logic [4:0] read_index,
  output logic [4:0] slot_index,
  output logic [4:0] prefetch_index,
  output logic       prefetch_kernel,
  output logic       slot_active,
  output logic       refresh,
  output logic       refresh_next,
  output logic       refresh_done
);

  localparam logic [4:0] LAST_INDEX   = 5'(K - 1);
  localparam logic [4:0] KERNEL_FIRST = 5'(4 * TAPS);

  // The slot of a read comes six edges after its launch, so the slot
  // counters start six and five places behind the read counter.
  localparam logic [4:0] SLOT_START     = 5'(K - 6);
  localparam logic [4:0] PREFETCH_START = 5'(K - 5);

  logic       slot_wrap;
  logic [4:0] read_next;
  logic [4:0] prefetch_next;

  assign slot_wrap     = slot_index == LAST_INDEX;
  assign read_next     = read_index == LAST_INDEX ? 5'd0 : read_index + 5'd1;
  assign prefetch_next = prefetch_index == LAST_INDEX ? 5'd0 : prefetch_index + 5'd1;
  assign refresh_next  = refresh ? !slot_wrap : slot_wrap && !slot_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index      <= 5'd0;
      slot_index      <= SLOT_START;
      prefetch_index  <= PREFETCH_START;
      prefetch_kernel <= PREFETCH_START >= KERNEL_FIRST;
      slot_active     <= 1'b0;
      refresh         <= 1'b0;
      refresh_done    <= 1'b0;
    end else begin
      read_index      <= read_next;
      slot_index      <= prefetch_index;
      prefetch_index  <= prefetch_next;
      prefetch_kernel <= prefetch_next >= KERNEL_FIRST;
      slot_active     <= slot_active || slot_wrap;
      refresh         <= refresh_next;
      refresh_done    <= refresh_done || (refresh && slot_wrap);
    end
  end

endmodule
