// ----------------------------------------------------------------------------
// workload_dump.sv: slice workload run with an activity dump
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module workload_dump;

  shamal_eq_tb bench ();

  string file;
  int    from;

  // Nets of the top and of every tile, without the inside of the cells. The
  // dump opens after +dump_from core edges and stays open to the end of the
  // case, and the power run reads its own window out of it.
  initial begin
    if (!$value$plusargs("vcd=%s", file)) begin
      file = "workload.vcd";
    end
    if (!$value$plusargs("dump_from=%d", from)) begin
      from = 0;
    end
    repeat (from) @(posedge bench.clk);
    $dumpfile(file);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_tile_r0_c0);
    $dumpvars(1, bench.dut.u_tile_r0_c1);
    $dumpvars(1, bench.dut.u_tile_r0_c2);
    $dumpvars(1, bench.dut.u_tile_r0_c3);
    $dumpvars(1, bench.dut.u_tile_r1_c0);
    $dumpvars(1, bench.dut.u_tile_r1_c1);
    $dumpvars(1, bench.dut.u_tile_r1_c2);
    $dumpvars(1, bench.dut.u_tile_r1_c3);
    $dumpvars(1, bench.dut.u_tile_r2_c0);
    $dumpvars(1, bench.dut.u_tile_r2_c1);
    $dumpvars(1, bench.dut.u_tile_r2_c2);
    $dumpvars(1, bench.dut.u_tile_r2_c3);
    $dumpvars(1, bench.dut.u_tile_r3_c0);
    $dumpvars(1, bench.dut.u_tile_r3_c1);
    $dumpvars(1, bench.dut.u_tile_r3_c2);
    $dumpvars(1, bench.dut.u_tile_r3_c3);
  end

endmodule
