=================================================================
R22 Release 1.5: make signoff of both grades from clean checkouts
=================================================================

Release 1.5 is commit ``35567c4``. Two runs of ``make signoff
SIGNOFF_FLAGS=--record`` signed it off, one at each grade, each in a clean
checkout of that commit with an empty home and an empty build folder:
``make signoff`` for the 1.125 GHz grade and ``make signoff GRADE=1200``
for the 1.2 GHz grade. They ran side by side with six sign-off cores each
and took 60.9 and 61.1 minutes. Each built both levels from the sources
with their spares, signed off the tile and the top in both modes at every
corner, and ran every own check with its fault target: the floorplan,
scan, reset, SLVT, equivalence, flat timing, view, idle power, idle
clocks, idle hold, power by group and corner, spare and abstract checks.

1 Verdicts
==========

All four sign-off runs ended in SIGNOFF PASS, and every own check passed
with its planted fault caught. The verdicts and main figures are listed in
the following table. Slack is in ps, setup at SS and hold at FF; power is
at TT on each level's workload.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold
     - Power (mW)
     - Checks
   * - ``eq_tile``
     - SIGNOFF PASS
     - +24.5 / +5.7
     - 11.385 (goal 12.5)
     - 27 passed
   * - ``shamal_eq``
     - SIGNOFF PASS
     - +20.3 / +19.1
     - 195.75 (goal 213.4)
     - 29 passed
   * - ``eq_tile_1200``
     - SIGNOFF PASS
     - +10.8 / +7.1
     - 12.251 (goal 13.33)
     - 27 passed
   * - ``shamal_eq_1200``
     - SIGNOFF PASS
     - +7.7 / +15.8
     - 210.32 (goal 227.6)
     - 29 passed

The lines below come from the 1.2 GHz run's log.

::

    SIGNOFF PASS eq_tile_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shamal_eq_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-flat: 4 passed, 0 failed
    idle   4.14 % of full load, limit 15 %   PASS
    eq_tile: 29 register groups, 6 clocked at idle IDLE CLOCKS PASS
    shamal_eq: 140 register groups, 65 clocked at idle IDLE CLOCKS PASS
    check-idle-hold-fault: the check caught the store counter at idle: 1 signals change, first u_gradient.slot_q
    PASS  build/g1200/eq_tile/final/eq_tile.def: SLVT 9.35% of 23066 cells, limit 32%
    PASS  build/g1200/shamal_eq/final/shamal_eq.def: SLVT 6.14% of 18245 cells, limit 32%
    lef_pins: build/g1200/eq_tile/final/eq_tile.lef equals flow/reference/eq_tile_1.4.pins: outline and 848 pins
    lef_pins: build/g1200/shamal_eq/lef/shamal_eq.lef equals flow/reference/shamal_eq_1.4.pins: outline and 723 pins

The whole sign-off excerpts are in ``runs/signoff/eq_tile.txt``,
``shamal_eq.txt``, ``eq_tile_1200.txt`` and ``shamal_eq_1200.txt``, and
the own checks' in ``own_checks.txt`` and ``own_checks_1200.txt``. Power
by group and corner is in ``runs/power/r22_*``. The routed tiles and the
1.2 GHz slice are drawn in ``runs/images``, the 1.125 GHz slice in
``doc/images``.

2 Flat timing
=============

Flat timing of each slice, with 16 copies of its tile and the wires of
both levels as sign-off extracted them, gave the figures of the following
table (``check-flat``).

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup at SS, every path
     - Hold at FF, every path
     - Skew SS / FF
   * - 1.125 GHz
     - +19.8
     - +5.6
     - 64.3 / 43.8
   * - 1.2 GHz
     - +5.4, between registers
     - +6.1, ``bc_in_index[3]`` into ``u_engine_0.u_broadcast``
     - 62.2 / 57.6

3 Records and what was not run
==============================

``runs/signoff.csv`` holds the rows of both runs, those of ``eq_tile`` and
``shamal_eq`` from the 1.125 GHz run and those of ``eq_tile_1200`` and
``shamal_eq_1200`` from the 1.2 GHz run. The metal-only trial did not run
on the 1.5 tiles: its change list names nets of the routed 1.4 tile, and
its rows are run R20's. CI (``.ci/run`` with an empty home) passed from
clean clones of commits ``c0822c5``, which holds the release's flow, in
16.5 minutes beside the release runs, and ``4a2d651`` in 9.8 minutes.
