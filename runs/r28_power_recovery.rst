===================================================================
R28 Power recovery trials: the tile at full load, both grades
===================================================================

Run R26 priced the release 1.6 tile at 13.377 mW at 1.125 GHz and 14.385
mW at 1.2 GHz on its full-load case ``tile_load``, against goals of 12.5
and 13.33 mW at TT. Registers take 5.18 mW of the 1.125 GHz figure, the
clock tree 1.45 mW, port buffers 0.95 mW and the rest 5.79 mW. Most register power is in the clock pins, which every register of a
stage pays on every cycle at full load, so the stage clock gates that cut
the bench case's figure save nothing here. This run tried three kinds of
change in the flow, each on a full tile layout from synthesis to the final
database, and priced each by the sign-off command's power check on
``tile_load`` at TT (``--only power,slack,electrical``).

Each trial ran in a scratch checkout of commit ``6416800`` with the
change in its flow, six threads for layout and two for sign-off, in about
4 to 8 minutes of layout and 4 minutes of sign-off.

1 Trials at 1.125 GHz
=====================

The trials are listed in the following table. T0 is the routed tile of
run R25. Utilization is the routed share of the core against the bound
that ``tile-check`` derives from each trial's synthesized area.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Power (mW)
     - Setup / hold (ps)
     - Routed utilization (bound)
   * - T0
     - release 1.6 tile
     - 13.377
     - +24.5 / +5.7
     - 67.26% (68.00%)
   * - T1
     - threshold voltage recovery with LVT to RVT and the registers
     - 13.184
     - +24.9 / +3.7
     - 67.26% (68.00%)
   * - T2
     - T1 and an RVT clock tree
     - 11.510 on ``tile_xi``, against 11.385 for T0
     - +1.9 / +1.9
     - 68.04% (68.00%)
   * - T3
     - T1, with synthesis and layout pricing power on the full-load dump
     - 13.057
     - +14.0 / +4.2
     - 67.23% (67.86%)
   * - T4
     - T3 and a synthesis power weight of 5
     - 12.986
     - +17.8 / +7.1
     - 68.35% (69.31%)
   * - T5
     - T4 at high synthesis effort
     - 12.942
     - +25.5 / +5.2
     - 68.35% (68.98%)
   * - T6
     - T3 and a weight of 20
     - 12.865
     - +21.5 / +2.6
     - 68.52% (68.94%)
   * - T7
     - T3 and a weight of 50
     - 12.780
     - +24.3 / +4.7
     - 68.48% (68.14%), fails
   * - T8
     - T3 and a weight of 100
     - 12.887
     - +17.4 / +1.8
     - 68.52% (67.09%), fails

T1 moved 5,192 of 12,394 LVT candidates to RVT and the SLVT share from
20.8% to 6.1% before routing, and saved 0.19 mW: the registers' own
internal power fell from 5.181 to 5.108 mW and the logic's from 5.546 to
5.425 mW. The flavors differ little in internal power on these cells,
and leakage is 0.03 mW at TT, so the threshold voltage is not where the
full-load power lies. Its worst hold fell to +3.7 ps on a scan link,
since the recovery counts the hold margin on the flow's estimate.

T2's RVT tree buffers are slower, so repair after the tree took more
SLVT and buffers: setup fell by 23 ps at global routes, the routed
utilization passed its bound, and the tile drew 0.13 mW more on the
bench case. It was not priced on ``tile_load`` and is a dead end.

A higher synthesis power weight trades area for switching: the netlist
grows less than the weight suggests, and repair then fills the room that
the bound allows. From a weight of 50 the routed tile passes its bound,
so 20 is the highest weight kept.

2 Trials at 1.2 GHz
===================

The 1.2 GHz tile runs at high synthesis effort in every trial. The trials
are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Power (mW)
     - Setup / hold (ps)
     - Routed utilization (bound)
   * - T0
     - release 1.6 tile
     - 14.385
     - +10.8 / +7.1
     - 66.97% (67.13%)
   * - T1
     - recovery with LVT to RVT and the registers
     - 14.171
     - +11.0 / +6.3
     - 66.97% (67.13%)
   * - T3
     - T1 on the full-load dump
     - 14.082
     - +11.1 / +5.3
     - 67.71% (68.05%)
   * - T4
     - T3 and a weight of 5
     - 13.896
     - -8.1 / +6.4
     - 69.22% (69.85%)
   * - T6
     - T3 and a weight of 20
     - 13.930
     - +0.7 / +4.7
     - 70.66% (71.34%)

At 833.3 ps a weight of 5 already costs the tile its setup, so the 1.2 GHz
grade keeps a weight of 1.

3 Result
========

The flow takes T1 and T3 at both grades and a weight of 20 at 1.125 GHz
(T6): 12.865 mW at 1.125 GHz and 14.082 mW at 1.2 GHz in the trials, 3.8%
and 2.1% below release 1.6 and still 2.9% and 5.6% above the goals. Three
different kinds of change (threshold voltages, the clock tree's flavor and
synthesis priced at full load) missed the goals, so the goals of both
levels and grades are listed as pending with their best figures
(``signoff/pending``). The figures of the release builds are those of its
own sign-off runs (run R29).

Not tried: fewer or narrower register stages, which would change the
pipeline that plan section 11 settled, and a lower supply, which the
kit's corners do not offer. Idle power, skew through the hierarchy and
flat timing were not judged on the trials, only on the release builds.
