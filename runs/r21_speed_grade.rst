==========================================================
R21 Speed grade at 1.2 GHz: trials and the flow's changes
==========================================================

The 1.2 GHz grade runs release 1.4's RTL at 833.3 ps on 1.4's outlines and
pins (design plan, section 12). This run covers the timing of the 1.4
layouts at the new period, the review of the grade's timing plan
(findings G-1 to G-10), the trial builds that decided the flow's changes,
the two findings of the review of release 1.4 that concern the flow and
the netlist (R7-1 and R7-2), and the first whole sign-off of both levels
at the grade. Every build here ran in the working tree of the commit
named with it, in a build folder of its own.

1 The 1.4 layouts at 833.3 ps
=============================

The routed tile and top of release 1.4 (run R20) were timed at 833.3 ps
with the grade's constraints, at SS in func with the extracted wires of
the flow (``flow/endpoint_classes.tcl``). The endpoints below zero are
listed in the following table by class.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Ends below 0
     - Worst (ps)
   * - tile
     - ``u_fir.rail_sum_q`` (S2)
     - 34
     - -22.8
   * - tile
     - ``u_fir.rail_carry_q`` (S2)
     - 10
     - -17.0
   * - tile
     - ``u_gradient.acc_q`` (S5)
     - 18
     - -5.6
   * - top
     - ``u_engine_0.u_broadcast.capture_*`` from ``bc_in_*``
     - 3
     - -12.4
   * - top
     - ``u_engine_*.u_broadcast.bc_out_coef`` to ``bc_out_*``
     - 8
     - -9.1

No register-to-register path of the top fell below zero. These figures are
about 6 ps worse than R20's sign-off slacks less 55.6 ps (finding G-7),
since the flow's extraction is not sign-off's; sign-off's own figures for
the grade's layouts follow in section 3.

2 Tile trials
=============

Each trial built the tile from synthesis to the routed database at
``GRADE=1200`` in a build folder of its own. The routed check holds the
utilization to the bound of plan section 7, which follows from each
trial's own synthesis. The trials are listed in the following table, in
the order they ran. Setup and hold are the flow's figures on the
extracted tile.

.. list-table::
   :header-rows: 1

   * - Trial
     - Synthesized (um2)
     - Routed / bound
     - Hold cells
     - SLVT
     - Setup / hold (ps)
   * - T1, the flow of 1.4 at the grade
     - 2,697.0
     - 67.86 / 67.40%
     - 1,196
     - 28.63%
     - +14.6 / +9.3
   * - T2, T1 with 5 ps of hold margin after the tree
     - 2,697.0
     - 67.67 / 67.40%
     - 1,150
     - --
     - +17.6 / +7.2
   * - T3, T1 with the coefficient word gates on the root net
     - 2,697.0
     - 68.62 / 67.40%
     - 1,806
     - --
     - -1.6 / +2.6
   * - T4, T1 with power recovery after the tree's setup repair
     - 2,697.0
     - 67.76 / 67.40%
     - 1,198
     - 27.22%
     - +15.6 / +7.8
   * - T5, synthesis at high effort
     - 2,683.8
     - 67.21 / 67.13%
     - 1,054
     - 23.95%
     - +18.5 / +8.6
   * - T6, T5 with hold padding only at ends that miss
     - 2,683.8
     - 66.97 / 67.13%
     - 688
     - 28.30%
     - +17.1 / +7.1
   * - T7, T6 with threshold voltage recovery
     - 2,683.8
     - 66.97 / 67.13%
     - 688
     - 9.38%
     - +5.1 / +7.7

T1 met timing at sign-off (+23.2 ps setup, +8.1 ps hold, 12.653 mW) but
missed the routed bound by 0.46 points. Its synthesis reported the clock
missed by 41 ps by its own estimate of the layout, so it came out smaller
than at 1.125 GHz (60.65% of the core against 61.25%) and lowered the
bound, while repair added 3.2 points from placement against 2.4 at
1.125 GHz. Most of the excess was hold cells, 1.62 points against the
plan's 1.25, on scan links of the store (finding G-2).

T3 followed finding G-3, which traced the 33 ps between the coefficient
registers' launch and the rail registers' capture to the word gates that
the tree builder hangs behind leaf buffers. On the root net the 31 gates
loaded it with long wires, and the tile lost 17 ps and gained 610 hold
cells, so the change was not taken. T4's recovery, the layout tool's own,
took itself back as it saved no area. T5 meets the clock in synthesis
(+2 ps by the estimate) with a smaller netlist, which needs less repair.
In T6 the hold repairs pad only the ends that miss their margin, as the
top's have since run R13, and the global-route repair added 2 hold cells
where it had added 327. The flow takes T5, T6 and T7.

3 Threshold voltage recovery (finding R7-1)
===========================================

Setup repair swaps cells to faster flavors and never back: in 1.4 the
tile's SLVT share rose from 7.58% to 20.10% with 39.1 ps of setup left,
and its leakage doubled. ``flow/recover_vt.tcl`` swaps SLVT cells back to
LVT after the repair on global routes, most slack first, in batches of
256 that are kept only while every slow scene keeps 20 ps of setup (or
its slack before, where that was less), every fast scene its hold margin,
and no slew, load or fanout limit breaks anew. Registers, clock gates and
clock buffers stay as they are. It runs in about 40 s on the tile. On a
copy of the routed 1.4 tile it gave the figures below (leakage at TT from
the flow's own power report).

.. list-table::
   :header-rows: 1

   * - Routed 1.4 tile
     - SLVT
     - Setup / hold (ps)
     - Leakage (mW)
   * - as built
     - 20.16%
     - +31.2 / +8.5
     - 0.048
   * - recovered, 10 ps margin
     - 3.66%
     - +10.1 / +8.5
     - 0.022
   * - recovered, 20 ps margin
     - 4.59%
     - +20.0 / +8.5
     - 0.024
   * - 20 ps, and LVT to RVT as well
     - 4.59%
     - +20.0 / +8.5
     - 0.021

A pass from LVT to RVT saved 3.5 uW more in 4.5 minutes and is left out.
With the 10 ps margin the routed tile ended 4.4 ps below its global-route
slack, so the flow keeps 20 ps. In the flow, the 1.125 GHz tile came out
at 5.98% SLVT and the 1.2 GHz tile at 9.38%. The tile's sign-off power
fell from 11.55 to 11.39 mW at 1.125 GHz and from 12.65 to 12.25 mW at
1.2 GHz (``--only slack,electrical,power``), at +24.5 / +5.7 ps and
+10.8 / +7.1 ps of setup and hold. The top runs the same step after its
own repair on global routes.

4 Rail registers above bit 19 (finding R7-2)
============================================

Release 1.4 registers bits 22 to 20 of each rail's carry-save pair,
which are always 0 (24 registers), since a synthesis that registered only
bits 19:0 of the sum and 19:1 of the carry came out 71 um2 larger (run
R19). The two synthesized netlists were compared, each logic cell
assigned to the registers that its output reaches. The following table
gives the split.

.. list-table::
   :header-rows: 1

   * - Logic
     - 1.4 (um2)
     - Narrow (um2)
     - Change (um2)
   * - gradient accumulator words (31)
     - 584.3
     - 668.3
     - +84.0
   * - accumulator logic shared with other groups
     - 17.4
     - 23.9
     - +6.5
   * - FIR S2 products and rail trees
     - 878.1
     - 867.7
     - -10.4
   * - FIR S3 reduction
     - 33.9
     - 30.2
     - -3.7
   * - registers and clock gates
     - 843.3
     - 836.0
     - -7.3
   * - other logic
     - 368.5
     - 370.5
     - +2.0

The growth lies in the gradient accumulators, which no path joins to the
rail registers, and not in the FIR, whose rail trees gained 74 full adders
rather than losing them, as run R19 and finding PW-11 had put it. In the
accumulators synthesis mapped 182 fewer full adders and more XOR2, XNOR2,
AO21 and OAI21 gates. Synthesis draws its cells in an order that any
change of the source text moves. Over eight seeds the narrow tile ranged
from 2,667.9 to 2,796.5 um2 and release 1.4 from 2,698.8 to 2,726.4 um2:
the narrow text's default draw was its worst, 56 um2 above its next, and
over seeds 1 to 7 the narrow tile averaged 3.5 um2 smaller. The narrow
tile's accumulators came out larger at all eight seeds with power priced
in synthesis, and the difference changed sign between seeds with the price
at 0.

Removing the registers saves 7.3 um2 and no measurable power (+0.02 mW on
a best-of-eight build). A build of each that keeps the best of eight draws
took synthesis from 10 s to 40 s and halved the tile's setup margin at
1.125 GHz (+13.1 and +14.8 ps against +31.2 ps in the flow). The 24
registers therefore stay in release 1.5, listed with this cause.

5 Grade trials of the top
=========================

Each trial built the top over the grade's tile views of its time. The
trials are listed in the following table. Setup is at SS in func, from
sign-off where it ran and from the flow's final timing otherwise.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tile views
     - Setup (ps)
     - Worst class
   * - P1, the flow of 1.4 at the grade
     - T1
     - -2.6, sign-off
     - ``bc_in_coef[10]`` into ``u_engine_1.u_broadcast.capture_coef[0]``
   * - P2, threshold voltage recovery and the ECO's trim of delay cells
     - T7
     - -24.3, sign-off
     - ``u_core_side.access_match`` to ``returned_value[12]``
   * - P3, P2 with three delay cells ahead of the returned value's gate
     - T7
     - -11.2, flow
     - ``returned_value`` -5.9, engine integrators -3.1, broadcast
       registers -7.5
   * - P4, P3 with setup repair in the ECO
     - T7
     - +8.9, sign-off
     - --; flat skew 192.0 ps at SS
   * - P5, P4 without the delay cells
     - T7
     - -15.1, flow
     - ``returned_value``
   * - P6, P5 with 30 and 20 ps of setup margin on global routes and in
       the ECO
     - T7
     - -8.1, flow
     - ``returned_value`` -7.7, broadcast registers -8.2
   * - P7, P5 with repair paying 20% of area for 1% of period
     - T7
     - +8.3, flow
     - --

P1 met every check of its sign-off but ``slack``, ``levels`` (T1's own
verdict, which lacked its record row) and ``record``, and drew 216.82 mW.
Its failing path holds no logic but the port buffer and three delay
cells, 218 ps at SS and 75 ps at FF. The capture branch of the tree runs
long wires, which scale little between corners, so the register's clock
comes 66 ps before the mean arrival at SS and 43 ps after it at FF, and
hold at FF asks for delay that costs 2.2 times as much at SS (finding
G-1). The same path had 45 ps of hold left at FF in sign-off, and 25 ps
against flat timing's earlier mean. The flow's ECO therefore steps down
the delay cells of paths that miss 10 ps of setup, each as far as it
keeps 10 ps of hold with the port margin counted.

Flat timing of P1's slice (``make check-flat GRADE=1200``) passed at both
corners: setup +12.8 ps between registers and +11.5 ps to
``scan_out[33]`` at SS, hold +8.1 ps between registers and +2.7 ps from
``bc_in_coef[2]`` at FF, skew 71.1 ps at SS and 50.4 ps at FF.

P2's top was synthesized over T7's views and came out with a different
tree. ``u_core_side.returned_value`` takes an engine's integrator, through
the forwarded LMS update, at one edge; its launch registers sat 12
buffers deep at 532 ps and its capture at 456 ps, and repair on global
routes stopped at -28.9 ps. Its only loads cross to the ring clock under a
bound that leaves clock latency out, so P3 delayed its gate's branch by
three delay cells after the tree, and P4 repaired setup again in the ECO
on the extracted wires (69 cells resized). P4 passed its whole sign-off
(+8.9 / +18.1 ps, 210.05 mW), but flat timing failed: the returned value's
registers stood 110 ps after the tree, at 659.6 ps against the earliest
register's 467.6 ps, and the skew of 192.0 ps broke the limit of 100.
The delay cells came out again (P5).

The repair's log gave the cause of the rest: at the default price it
counts 1% of the period worth 2.5% of area, and the top's room was six
times its cells, so it stopped where further steps cost more area than
the slack was worth. Higher margins (P6) left the same paths short. In P7
the top's repairs may pay 20% of area for 1% of period, and the top ends
at +8.3 ps of setup and +22.5 ps of hold in the flow. P7 is the grade's
flow; its sign-off figures are those of the release runs (run R22).
