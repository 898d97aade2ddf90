=================================================================
R25 Release 1.6: make signoff of both grades from clean checkouts
=================================================================

Release 1.6 is commit ``6af5ff7``. Two runs of ``make signoff
SIGNOFF_FLAGS=--record`` signed it off, one at each grade, each in a clean
checkout of that commit with an empty home and an empty build folder:
``make signoff`` for the 1.125 GHz grade and ``make signoff GRADE=1200``
for the 1.2 GHz grade. They ran side by side with six sign-off cores each
and took 70.5 and 72.3 minutes. Each built both levels of release 1.5
from the sources, applied the patches of ``eco/`` to a copy of the sources
and generated its cases, synthesized the patched RTL, made ECO 2 on the
routed top, signed off the tile and the changed top in both modes at every
corner, and ran every own check of the changed slice with its fault
target: the floorplan, scan (all 35 chains; no spare flop is put to use),
four-state reset on the patched RTL, SLVT, equivalence with the patched
RTL, flat timing and skew, view, idle power, idle clocks, idle hold, power
by corner, by group and by tile, spare (the spares in use left out) and
abstract checks.

1 Verdicts
==========

All four sign-off runs ended in SIGNOFF PASS. The verdicts and main
figures are listed in the following table. Slack is in ps, setup at SS and
hold at FF; power is at TT on each level's workload.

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
   * - ``shamal_eq_eco2``
     - SIGNOFF PASS
     - +20.1 / +18.3
     - 195.76 (goal 213.4)
     - 30 passed
   * - ``eq_tile_1200``
     - SIGNOFF PASS
     - +10.8 / +7.1
     - 12.251 (goal 13.33)
     - 27 passed
   * - ``shamal_eq_eco2_1200``
     - SIGNOFF PASS
     - +3.0 / +18.5
     - 210.33 (goal 227.6)
     - 30 passed

The tiles' runs equal run R22's figure for figure. The lines below come
from the two runs' logs.

::

    SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shamal_eq_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS eq_tile_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shamal_eq_eco2_1200: 30 passed; not applicable: antenna, rebuilt, faults, record

Every own check passed at both grades with its planted fault caught: the
floorplan checks of ``check-flow``, the tile's checks of ``check-own``, the
27 of ``eco-checks`` on the changed slice, and the spare checks of both
routed levels. Their figures are those of the release note, section
1.6.2. The lines below come from the 1.2 GHz run's log.

::

    check-flat: 4 passed, 0 failed
    idle   4.15 % of full load, limit 15 %   PASS
    PASS  reach              17333 logic cells, each within 45.8 um of a spare of every kind (limit 50; ...)
    lef_pins: build/g1200/eco2/lef/shamal_eq.lef equals flow/reference/shamal_eq_1.4.pins: outline and 723 pins
    eco-checks: 27 passed, 0 failed

The excerpts ``runs/signoff/eq_tile.txt``, ``shamal_eq_eco2.txt``,
``eq_tile_1200.txt``, ``shamal_eq_eco2_1200.txt``, ``own_checks_eco2.txt``
and ``own_checks_eco2_1200.txt`` hold the runs' checks and figures.
``runs/signoff/shamal_eq.txt`` and ``shamal_eq_1200.txt`` stay those of
the routed top of release 1.5 (run R22).

2 The change in the runs
========================

Both runs made the change of run R23 to the same layouts: the changed
tops' DEFs of the clean runs equal those of the working builds byte for
byte. Sign-off's ``frozen`` check found ports, pins, pin order, outline,
the place and master of every start cell, the clock tree and the M8 and
M9 shapes unchanged, and its figures gave the size of the change.

.. code-block:: text

   shamal_eq_eco2       cells_added=8 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=78
   shamal_eq_eco2_1200  cells_added=8 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=79

``equiv`` proved each changed top equal to the patched RTL as synthesized
(8,207 and 7,770 cells), ``rtl`` against the patched RTL, and ``gatesim``
passed every bench run, the hold parts among them, on the synthesized and
the changed netlists from three random starts and from all ones. The
bench passed 16 of 16 items at each grade.

3 Continuous integration
========================

``.ci/run`` passed from a clean clone of commit ``69f583b``, whose design,
constraint and flow files are those of the release, with an empty home, in
17.8 minutes. It now also runs the patched model's 44 tests and the lock,
design and bench checks of both ECO configurations on the patched sources,
with coverage and mutants at 1.125 GHz.

4 Not run here
==============

The metal-only trials of the tile (``eq_tile_metal`` and
``eq_tile_metal_1200``) are not part of ``make signoff``; their runs on the
1.5 tiles of this commit are listed in the release note, section 1.6.4.
The routed top of release 1.5, which the change starts from, was not
signed off again here (``make signoff-base``); its figures are run R22's.
