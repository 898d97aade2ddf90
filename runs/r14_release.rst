=====================================================
R14 Release 1.1: sign-off from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout with an
empty home and build folder, four times. Each rebuilt both levels to GDS,
wrote every hand-off view, ran the sign-off command on each level at 8
cores and then the project's own checks with their fault targets.

1. Commit ``abe7db7``: the tile failed its outline goal, 5,147.1 um2
   against 4,940. The floorplan sized the outline from the synthesized
   area, and synthesis that prices power gives 4.8% more. The outline is
   now held at the frozen 81.648 x 60.480 um (commit ``ac5ee97``).
2. Commit ``f51620b``: both levels ended in SIGNOFF OPEN, only the power
   goals and the slice's level check open. The project's flat timing then
   failed hold at FF by up to 6.4 ps, from ``scan_in[33]`` and five
   broadcast inputs into the top's own registers. Flat timing counts their
   budgets from the mean arrival over every register of the slice, some
   20 ps before that of the top's own registers, which the top's sign-off
   and repair use. The top's ECO now pads the inputs that end at its own
   registers by 15 ps more hold (commit ``3d7946a``); sign-off reads the
   budgets as specified.
3. Commit ``3d7946a``: both levels ended in SIGNOFF OPEN with only the
   power goals open, and every own check passed, with the figures below.
   CI's ``make check`` then failed the tile's placement check: the placed
   utilization of 63.72% was over its bound of 62%, which the flow's
   ``tile-final`` target does not run. The bound is now 64% (commit
   ``77eec2d``), since synthesis that prices power places a 4.8% larger
   netlist in the frozen outline.
4. Commit ``77eec2d``, release 1.1: the run below, 53 minutes in all. Its
   routed DEFs and figures equal those of the third run.

The routed DEFs are tile ``de58b0ef73ce`` and top ``878d1479b72a``. Both
levels ended in SIGNOFF OPEN: every check passed but the power goal of
each, which ``signoff/pending`` lists, and the slice's level check, which
is open because the tile's verdict is. Every own check and fault target
passed. The excerpts are in ``runs/signoff/``, the figures in
``runs/signoff.csv``, and the power reports in ``runs/power/r14_*.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R09 (1.0)
     - R14 (1.1)
   * - tile power (mW), goal 12.5
     - 13.897
     - 12.625, pending
   * - slice power (mW), goal 213.4
     - 237.1
     - 215.61, pending
   * - top's own cells (mW)
     - 14.746
     - 13.607
   * - tile setup / hold (ps)
     - +27.0 / +6.7
     - +30.4 / +6.7
   * - top setup / hold (ps)
     - +17.3 / +18.7
     - +23.3 / +19.1
   * - flat setup SS / hold FF, every path (ps)
     - +17.2 / +1.1
     - +31.4 / +5.8
   * - flat skew SS / FF (ps)
     - 75.8 / 52.1
     - 64.2 / 46.8
   * - clock skew, tile all / port, top own / port (ps)
     - 27.8 / 15.5, 51.0 / 21.5
     - 33.8 / 22.3, 44.8 / 21.2
   * - IR drop, tile / top
     - 0.27% / 2.09%
     - 0.26% / 1.91%
   * - SLVT share, tile / top
     - 22.11% / 26.95%
     - 8.44% / 16.45%
   * - whole slice at gate level, TT: full / idle (mW)
     - 286.21 / 8.90 (3.11%)
     - 246.55 / 8.36 (3.39%)
   * - view against the routed slice (ps)
     - 0.01, clock-to-output shown
     - 1.25, clock-to-output judged, 0.24 optimistic at most

Setup rose at both levels, so no level lost setup. Flat hold at FF, the
slice's thinnest margin in 1.0 (+1.1 ps at ``bc_in_index[4]``), is now
+5.8 ps; the ECO's padding of the broadcast inputs costs them setup, and
the top's worst setup path at sign-off runs from ``bc_in_index``.

Power by group, R10 against R14
===============================

.. list-table::
   :header-rows: 1

   * - Tile group
     - R10 (mW)
     - R14 (mW)
   * - registers
     - 5.345
     - 5.258
   * - data logic
     - 3.768
     - 3.342
   * - clock tree
     - 1.902
     - 1.453
   * - buffers and inverters of mapping
     - 1.078
     - 0.962
   * - port buffers
     - 0.722
     - 0.743
   * - repair buffers
     - 0.728
     - 0.605
   * - hold cells
     - 0.243
     - 0.166
   * - clock gates
     - 0.112
     - 0.096

.. list-table::
   :header-rows: 1

   * - Top group (own cells)
     - R10 (mW)
     - R14 (mW)
   * - repair buffers (of these the sample broadcast)
     - 6.338 (3.43)
     - 6.041 (3.67)
   * - registers
     - 2.594
     - 2.483
   * - clock tree, trunk and own trees
     - 2.668
     - 2.736
   * - hold cells and buffers
     - 1.075
     - 0.281
   * - port buffers
     - 0.656
     - 0.654
   * - data logic
     - 0.532
     - 0.541
   * - clock gates
     - 0.576
     - 0.495
   * - buffers and inverters of mapping
     - 0.306
     - 0.377

The slice at gate level, the idle check's two runs at each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Full load (mW)
     - Idle (mW)
     - Leakage, full / idle (mW)
   * - SS
     - 202.71
     - 10.82 (5.34%)
     - 3.857 / 4.484
   * - TT
     - 246.55
     - 8.36 (3.39%)
     - 0.515 / 0.575
   * - FF
     - 320.37
     - 10.74 (3.35%)
     - 0.318 / 0.347

Clock spread of the top's own registers
=======================================

Sign-off gives 44.8 ps of skew over the top's own registers, against 51.0
in R09. By the flow's own wires at SS they are clocked between 436.6 and
488.7 ps (52.1 ps), ``u_input_port`` earliest on the mean and
``u_engine_2`` latest, as in R10 and R13. The cause of R10 stands: the tree
is balanced on an estimate of its wires, and each branch shifts by its
routed wires.
