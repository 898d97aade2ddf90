=====================================================
R09 Release 1.0: sign-off from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``68aef43``, with an empty home and build folder. It rebuilt the tile and
the top to GDS, wrote every hand-off view, ran the sign-off command on
each level at 8 cores, and then the project's own checks with their fault
targets. The routed DEFs equal those of R08 bit for bit (tile
``3dd6eb184b5a``, top ``d71f9514f390``). The whole run took 45
minutes, of which sign-off took 352 s on the tile and 1,412 s on
the top.

Both levels ended in SIGNOFF PASS, the outline goals included, and every
own check passed. The figures of the run are listed in the following
table, in ps unless a unit is given, against those of R07.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R09
   * - tile setup / hold
     - +26.7 / +6.6
     - +27.0 / +6.7
   * - top setup / hold
     - +8.1 / +19.0
     - +17.3 / +18.7
   * - tile die area, goal 4,940 um2
     - 4,938.1 um2, not judged
     - 4,938.1 um2, PASS
   * - top die area, goal 113,400 um2
     - 113,376.4 um2, not judged
     - 113,376.4 um2, PASS
   * - top clock skew at its own registers / at port registers
     - 34.5 / --
     - 51.0 / 21.5
   * - IR drop, tile / top
     - 0.32% / 1.79%
     - 0.27% / 2.09%
   * - top power on the workload (mW)
     - 235.5
     - 237.1
   * - top coverage, lines / branches
     - 100% / 99.1%
     - 100% / 99.1%
   * - top mutants, all / control
     - 100% / 95%
     - 100% / 95%
   * - flat setup SS / hold FF, every path
     - register to register only
     - +17.2 / +1.1
   * - flat skew SS / FF
     - 53.9 / 45.8
     - 75.8 / 52.1
   * - SLVT share, tile / top
     - 18.19% / 18.57%
     - 22.11% / 26.95%
   * - idle power against full load
     - 3.04% (8.6 of 283.1 mW)
     - 3.11% (8.9 of 286.2 mW)
   * - slice's view against the routed slice, judged kinds
     - no view
     - within 0.01 ps at SS and FF
   * - slice's view, clock to output, shown
     - no view
     - 11.6 at SS, 5.8 at FF (``scan_out[22]``)

The slice's timing view was compared once with the routed slice's own
timing at its 721 ports, 2,880 arcs at each of SS and FF. Input setup and
hold and the clock insertion agree within 0.01 ps. The largest difference
is in the clock-to-output arcs, 11.6 ps at SS and 5.8 ps at FF,
both on ``scan_out[22]``, where the view reads early: it leaves each
output port's own wire out of the load. That figure is shown by the check
and not judged. ``rst_n``, ``ring_rst_n`` and ``strap_follower``, which
the constraints bound by maximum delays, have plain setup arcs in the view
and are left out of the comparison.

Own checks and their fault targets, all passed: the reset check at both
levels, the scan shift of the tile's 8 chains and of all 35 chains of the
routed slice (53,259 flops, 116,152 bits), the SLVT share, the equivalence
proof of the placed tile, flat timing of every path at SS and FF in both
modes, the idle power check, and the view check. Each fault target passed
only because its check failed on the planted fault: two resets taken out of
a copy of the RTL, a scan flop bypassed in the tile and in the slice, an
XOR2 made an XNOR2, a 700 ps core period, an east output budget of 800 ps,
open clock gates at idle, and one view arc raised to 999 ps. The SLVT
check's fault target, a limit of 10%, was added after the release commit
and run on the same placed layouts, where both levels failed it (14.57%
and 15.30%).

Flat timing with the sign-off command's parasitics reads setup +17.2 ps at
SS and hold +1.1 ps at FF, the hold on ``bc_in_index[4]`` (run R08 gives
the cause). The SLVT share of the routed DEFs rose to 22.11% in the tile
and 26.95% in the top, from 18.19% and 18.57%, within the 32% limit.

Two notes of the sign-off command stand as listed weaknesses: its
comparison of the tile's netlist with the RTL rests 947 of 9,763 compare
points (the FIR product registers) on 20,000 random cycles, where the
project's own proof of the placed tile is complete, and its DRC deck ran on
36 of the tile's 63 windows and 232 of the slice's 1,160. Excerpts are in ``signoff/eq_tile.txt``,
``signoff/shamal_eq.txt`` and ``signoff/own_checks.txt``, and
``signoff.csv`` was written by this run.

Not run: the design was not simulated with its parasitics' delays, and
dynamic IR drop was not analysed.
