=================================================================
R29 Release 1.7: make signoff of both grades from clean checkouts
=================================================================

Release 1.7 is commit ``d11bb48``. Two runs of ``make signoff
SIGNOFF_FLAGS=--record``, each followed by ``make metal-signoff
SIGNOFF_FLAGS=--record``, signed it off in clean checkouts with an empty
home and build folder, one at each grade, side by side with six sign-off
cores each. ``make signoff`` took 74.4 minutes at 1.125 GHz and 72.6 at
1.2 GHz, and each metal-only trial about 6.3 minutes. Each built both
levels from the RTL, signed off the tile and the top, and ran the 36 own
checks of ``make signoff``, all of which passed at both grades.

1 Verdicts
==========

Every run ended in SIGNOFF OPEN: every check passed but the power goal,
which ``signoff/pending`` lists, and at the top ``levels``, which carries
the tile's open verdict. Slack is in ps, setup at SS and hold at FF; power
is at TT at full load.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold
     - Power (mW)
     - Static drop
   * - ``eq_tile``
     - SIGNOFF OPEN, 26 passed
     - +21.5 / +2.6
     - 12.865 (goal 12.5)
     - 0.30%
   * - ``shamal_eq``
     - SIGNOFF OPEN, 28 passed
     - +18.3 / +16.2
     - 220.79 (goal 213.4)
     - 2.03%
   * - ``eq_tile_1200``
     - SIGNOFF OPEN, 26 passed
     - +11.1 / +5.3
     - 14.082 (goal 13.33)
     - 0.40%
   * - ``shamal_eq_1200``
     - SIGNOFF OPEN, 28 passed
     - +8.6 / +18.8
     - 242.02 (goal 227.6)
     - 1.71%
   * - ``eq_tile_metal``, ``eq_tile_metal_1200``
     - SIGNOFF OPEN, 27 passed each
     - as the tiles
     - as the tiles
     - --

The own checks gave the figures below (``runs/signoff/own_checks.txt``
and ``own_checks_1200.txt``).

.. list-table::
   :header-rows: 1

   * - Check
     - 1.125 GHz
     - 1.2 GHz
   * - flat setup at SS, hold at FF
     - +18.3 / +2.1 ps
     - +8.2 / +5.3 ps
   * - skew through the hierarchy, SS / FF
     - 93.1 / 69.2 ps
     - 77.8 / 49.4 ps
   * - whole slice at gate level, SS / TT / FF
     - 176.2 / 213.8 / 277.4 mW
     - 194.0 / 234.3 / 304.5 mW
   * - idle against full load at TT
     - 4.20%
     - 4.23%
   * - SLVT of the routed tile and top
     - 7.61% and 4.68%
     - 9.34% and 5.91%
   * - spare form of ECO 2 on the routed top
     - 44 of 44 gates, share 2.55%
     - 44 of 44 gates, share 2.47%
   * - tile case against the slice's mean tile
     - +0.03%
     - +0.18%

The tile's full-load power by group, before (run R26) and after, is
given in the following table at TT.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - 1.6, 1.125 GHz
     - 1.7, 1.125 GHz
     - 1.6, 1.2 GHz
     - 1.7, 1.2 GHz
   * - registers
     - 5.181
     - 5.064
     - 5.510
     - 5.387
   * - clock tree and gates
     - 1.573
     - 1.653
     - 1.749
     - 1.776
   * - data logic
     - 3.307
     - 2.687
     - 3.483
     - 3.390
   * - mapping, repair and hold cells
     - 2.366
     - 2.510
     - 2.641
     - 2.522
   * - port buffers
     - 0.949
     - 0.949
     - 1.002
     - 1.006
   * - total
     - 13.377
     - 12.865
     - 14.385
     - 14.082

2 Failed and repeated runs
==========================

Before this commit the working builds failed three ways, each mended by a
commit of its own. The 1.125 GHz top missed setup by 4.8 ps at sign-off on
``bc_in_coef[7]`` behind three delay cells, which the top's ECO stage now
trims up to 30 ps of setup. The spare check placed only 42 or 43 of the 44
gates of ECO 2's form at 1.125 GHz, because two rails' step bits split
between the channels above and below tile (3, 3), so the settings
registers now stand in a closed region there; a first region of the
suggested and of the inclusive kind held no register, and a pattern with
an escaped bracket matched none. With the region the 1.2 GHz top missed
setup by 6.8 ps on ``din_valid``, so that grade keeps no region. A working
run of ``make signoff`` also stopped on ``record`` until it ran with
``--record``.

3 Continuous integration
========================

``.ci/run`` passed from a clean clone of ``d11bb48`` with an empty home in
11.7 minutes, while both release runs shared the machine.

4 Not run here
==============

No metal-only trial of ECO 2's form on the 1.7 tops was routed, and
glitch power was not counted, since every power run simulates without
cell delays.
