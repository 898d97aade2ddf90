====================================================
R03 Top placement: reset fan-out and prefetch select
====================================================

The first placement of the top at seven taps (run R02) missed at the slow
corner by 96 ps on three paths:

* ``core_rst`` to ``u_tile_r1_c0/rst``: one flop drove the reset pins of
  all 16 tiles across the die, 516 ps against 420 ps required
  (-95.98 ps).
* ``u_sweep.prefetch_index`` to ``u_engine_1.leak_round``: the index
  fanned out to the 31 integrators of four engines before the leak shift,
  942 ps (-88.63 ps).
* ``u_tile_r0_c3/scan_out[5]`` to ``scan_out[5]``: the scan outputs of
  tile column 3 ran 60 um unbuffered, because no cell outside a region
  may be placed in it (-74.18 ps).

Each tile now takes its reset from a flop of its own, placed on a site
under its ``rst`` pin. All copies load from the same stage as the top's
reset, so the reset edges of the specification are unchanged. Each engine
keeps a one-hot copy of the prefetch index that starts with the sweep's
index and advances with it, so the integrator select is an AND-OR of
registered bits. The registers of the row write stay beside their engine,
since the tile takes the write about 600 ps after the clock, and a lane of
2.59 um along the array's east edge is kept out of the regions for
repeaters.

The following table gives the placed slack of each path group, before and
after, in ps (ideal clocks, SS).

.. list-table::
   :header-rows: 1

   * - Paths
     - WNS before
     - TNS before
     - WNS after
     - TNS after
   * - top own
     - -88.6
     - -3,519.4
     - +31.1
     - 0
   * - into tiles
     - -96.0
     - -303.8
     - +43.1
     - 0
   * - out of tiles
     - -74.2
     - -245.4
     - +43.8
     - 0
   * - all
     - -96.0
     - -4,068.6
     - +31.1
     - 0

The worst path is now the LMS update of engine 2 into its broadcast output
register at the north end (+31.1 ps); the tile reset pins have 312 ps to
spare. Synthesis gives 8,196 cells and 3,391 registers. Both benches replay
every case bit-exactly, and the floorplan check passes. The clock tree,
routing, the fast corner and equivalence of the top were not run here.
