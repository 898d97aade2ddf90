=====================================================
R20 Release 1.4: sign-off from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once on a clean checkout of
commit ``43997a1`` with an empty home and build folder, in 53 minutes. It
built the tile and the top from the sources to GDS with their spare
cells, wrote every hand-off view, ran the sign-off command on the tile
and the top at 8 cores, the floorplan checks with their planted faults,
the project's own checks with their fault targets (the new idle clock
check among them), the SLVT check on the routed DEFs, the slice's
equivalence proof with its fault target, and the spare check of both
routed levels with the top's planted fault. The routed DEFs (tile
``27218ed58906``, top ``f99b737caf70``) equal those of the build of R19
bit for bit.

Both levels ended in SIGNOFF PASS, the first time for this slice: the
power goals that held releases 1.1 to 1.3 open pass, and the top's level
check passes with the tile's verdict. Every own check passed and every
fault target was caught. The excerpts are in ``runs/signoff/``
(``eq_tile.txt``, ``shamal_eq.txt``, ``own_checks.txt``), the figures in
``runs/signoff.csv``, and the power reports in ``runs/power/r20_*.txt``.

.. code-block:: text

   SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS shamal_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   eq_tile goals power_mw 11.549 (at most 12.5)
   shamal_eq goals power_mw 198.23 (at most 213.4)
   eq_tile: 29 register groups, 6 clocked at idle IDLE CLOCKS PASS
   shamal_eq: 140 register groups, 65 clocked at idle IDLE CLOCKS PASS
   check-idle-clocks-fault: the check caught 23 tile register groups clocked at idle

The main figures of release 1.3 (run R18) and 1.4 are listed in the
following table. Slack is sign-off's, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (R18)
     - 1.4 (R20)
   * - tile setup at SS / hold at FF
     - +26.8 / +7.0
     - +39.1 / +8.1
   * - top setup at SS / hold at FF
     - +30.8 / +16.9
     - +19.0 / +19.2
   * - flat setup at SS / hold at FF, every path
     - +26.4 / +7.1
     - +35.8 / +8.1
   * - flat skew SS / FF
     - 77.1 / 44.4 (53,463 registers)
     - 72.4 / 51.6 (48,711 registers)
   * - tile power at TT (mW), goal 12.5
     - 12.690
     - 11.549
   * - slice power at TT (mW), goal 213.4; top's own
     - 216.93; 13.895
     - 198.23; 13.437
   * - whole slice at gate level, full load SS / TT / FF (mW); idle
     - 204.59 / 248.35 / 322.84; 3.54%
     - 189.75 / 223.72 / 290.99; 4.04%
   * - tile registers (mW, R18 and R20 power by group)
     - 5.306
     - 4.012
   * - static IR drop, tile / top
     - 0.24% / 1.80%
     - 0.24% / 1.36%
   * - SLVT share, routed tile / top's own
     - 7.58% / 20.97%
     - 20.10% / 15.21%
   * - tile utilization placed / routed (bounds)
     - 64.41% / 66.25% (65.10 / 67.10)
     - 65.55% / 67.79% (66.00 / 68.00)
   * - cell area, tile / top's own (um2)
     - 3,148.0 / 3,231.5
     - 3,221.9 / 3,017.7
   * - synthesized cells, tile / top
     - 19,244 / 8,501
     - 20,398 / 8,342
   * - tile scan
     - 8 chains of 389 to 390
     - 8 chains of 352 to 353
   * - coverage and mutants, tile
     - 100 / 100%, 100 / 100%
     - 100 / 100%, 100 / 100%
   * - coverage and mutants, top
     - 100 / 99.1%, 100 / 95%
     - 100 / 99.1%, 100 / 90%
   * - view against the routed slice
     - within 1.19 ps, 0.10 ps optimistic
     - within 0.77 ps, 0.21 ps optimistic

The release note, section 1.4.2, gives the cause of every figure that
moved by more than sign-off's record tolerance of 2%. The top's control
mutants caught 18 of 20: the survivor of release 1.0
(``rtl/top/ring_side.sv``, line 128) and a new one,
``words_in_flight`` stuck at 1 in a tile, which turns the store's slot
counter at every edge. That mutant is equivalent at every output, as the
verification plan, section 9, lists; it costs only the toggling of the
counter and its select nets at idle. After the run, the idle hold check
(commit ``d808218``) was added for it: on the 1.4 sources it passes (1,594
signals of every tile, none changing at idle), and with that mutant's
change it fails on ``u_gradient.slot_q``. It runs in ``make signoff`` from
that commit on, so it was not part of this run.

After the clean run, the metal-only trial's sign-off ran on the build of
R19, whose routed tile equals this run's, with ``--record`` to renew its
row of ``runs/signoff.csv`` (``make metal-final`` had made the change list
of ``flow/metal/trial.txt``: 8 edits, 4 nets rerouted). It ended in
SIGNOFF PASS with 28 checks (``runs/signoff/eq_tile_metal.txt``):

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  equiv        5 of 5 items passed
   PASS  rtl          6 of 6 items passed
   goals: cells_added 0, cells_moved 0, cells_resized 0, nets_rerouted 4 (at most 4), power_mw 11.55 (at most 12.5)
   SIGNOFF PASS eq_tile_metal: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
