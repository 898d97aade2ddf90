=======================================
R04 Tile clock tree, routing and GDS
=======================================

The placed tile of run R02 was taken through the clock tree, routing,
fill, the GDS merge and its timing views, then through the whole sign-off
run (commit ``9e1288e``). The following table gives the flow's own figures
by stage, in ps; setup is at SS and hold at FF, both in ``func``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold WNS (SS / FF)
     - Other
   * - placed, ideal clocks
     - +21.4 / 0
     - +16.1 / +1.3
     - 19,844 cells, 61.2%
   * - tree only
     - -24.0 / -970
     - -25.7 / -24.6
     - skew 25.7 ps, latency 185 to 211 ps
   * - tree, repaired
     - +23.5 / 0
     - +18.4 / +10.0
     - 977 hold cells
   * - global route, repaired
     - +7.2 / 0
     - +21.1 / +10.0
     - overflow 0, 325 more hold cells
   * - routed, extracted
     - +19.6 / 0
     - +11.0 / +7.0
     - 0 router violations
   * - sign-off
     - +26.7
     - +10.4 / +6.6
     - skew 24.4 ps, clock slew 28.5 ps

Four runs decided the settings:

* Hold after the tree failed on 946 endpoints, all input ports to
  registers (``sample_in`` to ``sample_q``, -48.2 ps). The minimum input
  delay of 0 counts from the reference register's early arrival while the
  capture register carries 5% on about 190 ps of latency. Repair with
  buffers alone took about 1,600 cells; with the kit's delay cells allowed
  for hold it took 991, about half the area.
* Global-route layer adjustments of 0.25 and 0.10 left 153 and 5 edges over
  capacity at the accumulators, and 0.10 ended detailed routing with one
  short. Without adjustment there was no overflow and detailed routing was
  clean in 15 s, because the router's capacity already leaves out 26 to 32%
  of each layer for the grid and the pins.
* The first timing and electrical sign-off run failed ``port_buffers``: 70
  ports fed logic directly. A buffer on every port after scan stitching
  cleared it, for 0.85 points of utilization and 6 ps of placed slack.
* Clock wires moved from M4 to M6 onto M5 and M6 gave +19.6 / +7.0 ps
  against +16.9 / +8.0 ps, with routing still clean.

The whole sign-off run then passed every check but ``record``, which needs
the run table of sign-off figures; a run with ``--record`` wrote it. Other
figures of that run: 3,061 um2 of cells, SLVT 18.2%, IR drop 0.32% against
0.5%, 13.8 mW on the workload, the bit-slice registers 0.000 um from their
sites, and no DRC marker beyond those that stock blocks also carry.
