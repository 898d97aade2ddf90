=====================================================
R13 Top: power of the slice's own cells
=====================================================

The slice's power is sixteen times the tile's sign-off figure and the
top's own cells. These runs carried a tile of R12 (12.603 mW) into the
top and then changed the top's own flow, one class at a time. That tile
had the outline that synthesis's larger netlist gave it (85.104 um wide,
R12), so the slice of these runs was 409.968 um wide; the last row is the
kept flow on the kept tile, with the frozen outline of both levels. Each went
from synthesis to the final database; the top's own power is sign-off's
power check (``--only power``) on the same activity, and slack is the
flow's final report, setup at SS and hold at FF. The spread is that of
the clock arrival at the top's own registers at SS on the routed layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Own power (mW)
     - Setup / hold (ps)
     - Hold cells
     - Spread (ps)
     - Kept
   * - R10, release 1.0
     - 14.746
     - +17.3 / +18.7 (sign-off)
     - 3,784
     - 50.7
     - --
   * - tile of R12, top as in release 1.0
     - 14.953
     - +42.4 / +20.1
     - 4,505
     - 46.6
     - --
   * - own registers' trees of BUFx4 and BUFx8 from a BUFx8 root, and the
       workload, played from the dump of the slice's ports, priced in the
       tree, route and ECO stages' repairs
     - 14.169
     - +56.7 / +20.1
     - 4,068
     - 59.1
     - yes
   * - placement and repair also at 0.5% of area for 1% of power
     - 14.310
     - -10.4 / +20.0
     - 4,824
     - --
     - no
   * - the same at 1% (on an earlier tile of R12)
     - 14.386
     - -76.8 / +16.8
     - 4,082
     - --
     - no
   * - hold repair with the kit's delay cells
     - 13.534
     - +41.5 / +18.4
     - 3,241
     - 60.4
     - yes
   * - tree skew limit 15 ps in place of 30
     - 13.534
     - +41.5 / +18.4
     - 3,241
     - 60.4
     - no: the same layout
   * - the tree evened out on the global routes before hold repair, by
       the tool's own rebalancing
     - 13.488
     - +34.2 / +20.0
     - 3,120
     - 51.3
     - tried on the kept tile
   * - the same with the trees' cells of release 1.0
     - 13.833
     - +45.9 / +20.0
     - --
     - 45.7
     - no
   * - the routed tree evened out in the ECO stage instead
     - 13.534
     - +41.5 / +20.1
     - --
     - --
     - no: the tool kept no round
   * - kept tile (frozen outline), with the tree evened out on the global
       routes
     - 13.604
     - +43.3 / +20.1
     - 2,816
     - 78.0
     - no
   * - kept tile, without it: the kept flow
     - **13.597**
     - **+31.5 / +20.0**
     - **2,717**
     - **52.1**
     - **yes**

The price of power in placement drew the engines' registers along their
clocks, away from the logic of their broadcast paths. At 1% the worst path ran
from ``u_engine_2.leak_shift[9]`` to ``u_engine_2.u_broadcast.bc_out_coef[4]``
through a net of 47.8 fF whose far end took 244 ps. The top keeps the
price out of placement.

Hold repair had padded the same ends with BUFx2 and BUFx4 (1.075 mW in
R10); the kit's delay cells pad them with fewer cells at 0.47 mW.

The kept top takes 13.597 mW of its own against 14.746 in R10. The slice
then takes 16 x 12.625 + 13.597 = 215.6 mW against the goal of 213.4 mW
(1.0% over). The sample broadcast from the input port's registers to the
four rows, whose 1,758 repeaters take 3.7 mW, and the own registers'
tree, which has to reach the tiles' latency of about 450 ps at SS and
takes 2.3 mW, are most of what remains (run R14); neither was changed
here.

Clock spread of the top's own registers
=======================================

R10 traced the spread of release 1.0 to the routed wires of the tree:
balanced to 32.3 ps on the placement's estimate of its wires, the branches
shifted by 9 to 36 ps each once routed. On the earlier tile the smaller
cells of the kept trees left 60.4 ps, and the tool's rebalancing on the
global routes took that to 51.3 ps. On the kept tile the same rebalancing
judged its rounds by the worst slack and widened the spread to 78.0 ps,
while the tree without it ends at 52.1 ps, near the 51.0 ps of release
1.0. The rebalancing is not kept. The cause stands: nothing balances the
tree on its routed wires.
