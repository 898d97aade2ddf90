=====================================================
R16 Release 1.2: sign-off from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once on a clean checkout of
commit ``7aabc9e`` with an empty home and build folder, in 107 minutes. It
rebuilt the tile and the release's top to GDS, made ECO 1 on the routed
top (the patched sources, their synthesis, the difference and the change,
23 seconds), wrote every hand-off view, ran the sign-off command on the
tile, the release's top and the changed top at 8 cores, the floorplan
checks, the project's own checks on the release's top and then on the
changed top (``make eco-checks``), each with its fault target.

The routed DEFs equal those of release 1.1 bit for bit (tile
``de58b0ef73ce``, top ``878d1479b72a``), and the changed top's is
``1819381e9a8f``, the same as in the runs of R15 on another build. Its LEF
equals the release's. The tile and both tops ended in SIGNOFF OPEN: every
check passed but the power goals, which ``signoff/pending`` lists, and the
level checks of the tops, which are open because the tile's verdict is.
Every own check and fault target passed, 17 of 17 on the changed top. The
excerpts are in ``runs/signoff/`` (``shamal_eq_eco1.txt`` and
``own_checks_eco1.txt`` for the changed top), the figures in
``runs/signoff.csv``, and the changed top's power reports in
``runs/power/r16_eco1_*.txt``.

.. code-block:: text

   SIGNOFF OPEN eq_tile (not signed off): 26 passed; open: goals
   SIGNOFF OPEN shamal_eq (not signed off): 27 passed; open: levels, goals
   SIGNOFF OPEN shamal_eq_eco1 (not signed off): 28 passed; open: levels, goals
   PASS  frozen       9 of 9 items passed
   figures: cells_added=7 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=23
   eco-checks: 17 passed, 0 failed

The figures of the release's top and the changed top are listed in the
following table. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release's top
     - Changed top
   * - setup at SS / hold at FF, sign-off
     - +23.3 / +19.1
     - +23.3 / +19.1
   * - flat setup at SS / hold at FF
     - +31.4 / +5.8
     - +30.1 / +5.8
   * - slice power, tiles at their own figure (mW), goal 213.4
     - 215.61
     - 215.61
   * - top's own cells (mW) / cell area (um2)
     - 13.607 / 3,112.4
     - 13.608 / 3,112.7
   * - whole slice at gate level, full load SS / TT / FF (mW)
     - 202.71 / 246.55 / 320.37
     - 202.71 / 246.55 / 320.37
   * - idle at TT
     - 3.39%
     - 3.39%
   * - static IR drop / SLVT share
     - 1.91% / 16.45%
     - 1.91% / 16.44%
   * - clock skew of the own registers / at port registers
     - 44.8 / 21.2
     - 44.8 / 21.2
   * - view against the routed slice
     - within 1.25 ps
     - within 1.26 ps, at most 0.24 ps optimistic
   * - coverage lines / branches, mutants all / control
     - 100 / 99.1%, 100 / 95%
     - 100 / 99.1%, 100 / 95%

The floorplan checks now run in ``make signoff``: the tile's placement
check passed at 63.72% against its derived bound of 64.10%, and failed
without the repair allowance (61.10%), as its fault target requires.

Not checked here: the changed top has no early sign-off run, and the
sign-off command's mutant draw, the release's, placed no mutant on the
changed line (run R15 records the simulator's own mutants of it).
