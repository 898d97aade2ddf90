=========================================
R05 Top scan, clock trunk, routing and GDS
=========================================

The placed top of run R03 was taken through scan insertion of its own
registers, the clock trunk, routing, fill and the GDS merge with the
routed tile of run R04, and then through the whole sign-off run (commit
``1b73661``).

The flow's own stage figures are given in the following table, in ps;
setup is at SS and hold at FF, both in ``func``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
   * - scan, ideal clocks
     - +38.1
     - --
   * - tree only
     - -37.3
     - -54.4
   * - tree, repaired
     - +13.1
     - +20.0
   * - global route
     - -85.8
     - -40.9
   * - global route, repaired
     - +15.5
     - +20.0

The trunk rises in the channel between tile columns 1 and 2 and reaches
the tile clock pins with 219.7 ps of latency; the top's own registers sit
up to 469 ps, balanced to the tiles' own insertion delay of about 190 ps
at SS. Flat timing over both levels gives 66.8 ps of skew over all 53,069
registers of the slice (``check-flat``), against the limit of 100 ps.

Five runs decided the settings:

* Global routing first left 156 to 2,401 edges over capacity, worst at
  (373.9, 151.6) um at 141%. Closed regions kept the engines' logic and
  every repeater out of the east column, so they piled into the channel
  mouths, and repeaters in the vertical channels at mid-tile height had
  nets crossing the tiles. Opening the east regions to other cells, a west
  lane, blockages on the vertical channels away from the crossings and on
  the east mouths of the horizontal channels gave no overflow and a clean
  detailed route.
* A second repair at global route added 5,852 buffers and pushed the
  mouths to 159% of what detailed routing can fill; it was removed, and
  the electrical checks still pass.
* The trunk nets carried their drivers' names, and the extracted
  parasitics of those nets were dropped, so the tile clock pins read
  102 ps instead of about 250 ps. Renamed nets took sign-off's setup and
  hold from -20.2 and -14.5 ps to +4.3 and +1.8 ps.
* The first GDS merge placed flipped cells one row off (LVS failed on
  709,386 cells) because KLayout had no LEF sizes, and IR failed at 3.16%
  on 1.6 um M9 straps at a 25 um pitch. The stream now reads every LEF,
  and 2.0 um straps at half the pitch gave 2.13%.
* M1 wires laid by the router broke ``V0.M1.AUX.3``. Routing on M2 to M7
  leaves no M1 wire, and DRC then passed.

The first whole sign-off run passed every check but two: one DRC marker of
rule V0.M1.AUX.3 at (352.38, 220.72) um, in the channel below row 0, which
no stock block carries, and ``record``, since ``runs/signoff.csv`` had no
row for the top. The layout was finished again and the figures recorded
by a run of the timing, power, placement and routing checks with
``--record``: setup +42.3 ps, hold +10.5 ps, 235.9 mW on the workload with
each tile at its own 13.8 mW, 8,197 synthesized cells of the top's own.

The flow's final report still reads a hold slack of -36 ps at FF where
sign-off reads +10.5 ps with the same database; the difference was not
traced in this run.

The second whole run, on the finished layout, passed every check but
``record``: the bench's two figures (16 samples per cycle, latency 10)
were not in the run table yet. DRC found no marker beyond those of stock
blocks, IR drop was 2.13% against 2.5%, skew at the top's own registers
45.7 ps, coverage 99.4% of lines and 98.2% of branches, and 86.7% and 90%
of the drawn mutants were caught. Two mutants survived within the bars
(``!difference[19]`` stuck at 0 in the LMS update, and
``u_ring_side.access_release`` stuck at 0) and need better tests. The
bench figures were then written by a bench run with ``--record``.

A third whole run on the same layout, with the bench figures in the run
table, ended in SIGNOFF PASS with every check passing (commit
``82d48f3``). Flat timing on its netlists and parasitics gives setup
+118.4 ps at SS and hold +6.6 ps at FF between registers, and 57.7 ps of
skew over the slice.
