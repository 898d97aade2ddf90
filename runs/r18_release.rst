=====================================================
R18 Release 1.3: sign-off from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once on a clean checkout of
commit ``376f721`` with an empty home and build folder, in 54 minutes. It
built the tile and the top from the sources to GDS with their spare cells,
wrote every hand-off view, ran the sign-off command on the tile and the
top at 8 cores, the floorplan checks with the tile's spare check and its
planted fault, the project's own checks with their fault targets, the
SLVT check on the routed DEFs, the slice's equivalence proof with its
fault target, and the spare check of both routed levels with the top's
planted fault. The layout tool's stages ran at their pinned thread
counts; the routed DEFs (tile ``bb0059eb8a71``, top ``191cdc6e33f5``)
equal those of the build of R17 bit for bit, and ``doc/slice_pins.rst``,
which ``make views`` writes from the slice's LEF, came out unchanged.

The tile and the top ended in SIGNOFF OPEN: every sign-off check passed
but the power goals, which ``signoff/pending`` lists with their figures,
and the top's level check, which is open because the tile's verdict is.
Every own check passed and every fault target was caught. The excerpts
are in ``runs/signoff/`` (``eq_tile.txt``, ``shamal_eq.txt``,
``own_checks.txt``), the figures in ``runs/signoff.csv``, and the power
reports in ``runs/power/r18_*.txt``.

.. code-block:: text

   SIGNOFF OPEN eq_tile (not signed off): 26 passed; open: goals
   SIGNOFF OPEN shamal_eq (not signed off): 27 passed; open: levels, goals
   fail power_mw: 12.69 (at most 12.5)
   fail power_mw: 216.93 (at most 213.4)
   tile  PASS  reach  22109 logic cells, each within 13.3 um of a spare of every kind (limit 15)
   top   PASS  reach  18511 logic cells, each within 45.8 um of a spare of every kind (limit 50)
   top-spares-fault: the spare check caught the cluster without its first NAND2
   tile-spares-fault: the spare check caught the cluster without its XOR2

The release note, section 1.3.2, lists 1.2 against 1.3 and the cause of
every figure that moved by more than sign-off's record tolerance of 2%.
The main figures are listed in the following table. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top or slice
   * - setup at SS / hold at FF, sign-off
     - +26.8 / +7.0
     - +30.8 / +16.9
   * - flat setup at SS / hold at FF, every path
     -
     - +26.4 / +7.1
   * - flat skew SS / FF
     -
     - 77.1 / 44.4 (53,463 registers)
   * - power at TT (mW), goal 12.5 and 213.4
     - 12.690
     - 216.93 (top's own 13.895)
   * - whole slice at gate level, full load SS / TT / FF (mW); idle at TT
     -
     - 204.59 / 248.35 / 322.84; 3.54%
   * - static IR drop
     - 0.24%
     - 1.80%
   * - SLVT share, routed
     - 7.58%
     - 20.97% of the top's own cells
   * - utilization placed / routed
     - 64.41% / 66.25%
     -
   * - cell area (um2), spares included
     - 3,148.0
     - 3,231.5
   * - scan
     - 8 chains of 389 to 390 flops, 20 spare flops off the chains
     - 35 chains, 53,259 flops, 398 spare flops off the chains, 116,152
       bits checked
   * - view against the routed slice
     -
     - within 1.19 ps, at most 0.10 ps optimistic
   * - coverage lines / branches, mutants all / control
     - 100 / 100%, 100 / 100%
     - 100 / 99.1%, 100 / 95%

The flat skew at SS names a tile spare flop as the earliest register. An
own run of the flat check at SS in ``func`` mode on the same inputs, with
two lines added to a copy of its script outside the repository to report
the spread with and without the spare flops, gave 75.2 ps over the
53,069 registers that are not spares (from ``u_tile_r1_c1/u_gradient.acc_q[26]``
at 385.5 ps to ``u_core_side.access_match`` at 460.7 ps, early arrivals)
and 67.6 ps over the 394 spare flops on ``clk``. The committed check was
not changed.

After R18, the metal-only trial's sign-off ran on the build of R17 with
``--record``, to give ``runs/signoff.csv`` the trial's row (``make
metal-final`` first, which redid only the change step for the change
list's new comment), and once more after ``signoff/pending`` took the
trial's power goal: SIGNOFF OPEN, 28 passed, only the power goal open
(run R17, section 4; excerpt ``runs/signoff/eq_tile_metal.txt``).
