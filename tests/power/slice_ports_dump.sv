// ----------------------------------------------------------------------------
// slice_ports_dump.sv: slice workload run with a dump of the slice's ports
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module slice_ports_dump;

  shamal_eq_tb bench ();

  string file;

  // The ports of the slice alone, from the first edge to the end of the
  // case. Synthesis and layout of the top price power by this dump.
  initial begin
    if (!$value$plusargs("vcd=%s", file)) begin
      file = "slice_ports.vcd";
    end
    $dumpfile(file);
    $dumpvars(1, bench.dut);
  end

endmodule
