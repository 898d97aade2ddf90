// ----------------------------------------------------------------------------
// tile_ports_dump.sv: tile workload run with a dump of the tile's ports
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tile_ports_dump;

  eq_tile_tb bench ();

  string file;

  // The ports of the tile alone, from the first edge to the end of the case.
  // Synthesis and layout price power by this dump.
  initial begin
    if (!$value$plusargs("vcd=%s", file)) begin
      file = "tile_ports.vcd";
    end
    $dumpfile(file);
    $dumpvars(1, bench.dut);
  end

endmodule
