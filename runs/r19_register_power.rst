========================================================
R19 Release 1.4 build: tile power at its register cuts
========================================================

Release 1.3 missed the power goals with the tile at 12.69 mW and the slice
at 216.93 mW (run R18), and the tile's registers took 41.8% of the tile's
power. This run covers the trial builds that decided the cuts of the
design plan, section 11, the reviews (findings PW-1 to PW-15), and the
build of the release 1.4 candidate, commit ``43997a1``.

1 Trial builds
==============

Each trial was synthesized, placed and routed in a scratch checkout with
the flow of the repository and priced by the sign-off command's power check
at TT (``signoff run signoff/eq_tile.toml --only power``), before any RTL
change was committed. Two trials also ran the whole tile sign-off, and one
the top's. The trials' figures are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Tile
     - Power (mW)
     - Synthesized (um2)
     - Routed utilization
     - Sign-off setup / hold (ps)
   * - release 1.3 (R18)
     - 12.69
     - 2,661.2
     - 66.25%
     - +26.8 / +7.0
   * - store with two pointers
     - 11.93
     - 2,714.5
     - 68.12%
     - +45.9 / +6.1
   * - store with a counter turning at every edge
     - 11.93
     - 2,662.0
     - 67.04%
     - not run
   * - that store and the FIR rail sums
     - 11.63
     - 2,717.4
     - 67.64%
     - +35.9 / +6.7

The two whole tile sign-off runs passed every check but ``goals``, which
asked for the met power row to leave ``signoff/pending``, and ``record``,
whose figures had moved. The top's sign-off over the last tile gave the
slice 199.53 mW, setup +17.0 ps and hold +18.6 ps, and passed every check
but ``levels`` (the tile's verdict), ``goals`` and ``record`` for the same
reasons.

The store saved 0.76 mW, and the rail sums 0.30 mW more. The rail sums'
S2 path met timing at placement (+25.7 ps after repair, against +18.7 ps
in 1.3), so the cut that plan section 11 had first left out was taken
(finding PW-7).

2 Review changes
================

The first review found the store correct but its pointers' reset untested
by any case (PW-1), so one slot counter replaced the two pointers. The
second found that a counter turning at every edge drives its select tree
at idle (PW-10), so the counter turns only with a word in S1 to S3. It
also found that bits 22 to 20 of each rail vector are always 0 (PW-11).
A build that registered only bits 19 to 0 of the sum and 19 to 1 of the
carry came out worse, because synthesis then mapped the rail trees with
fewer full adders, and was dropped (commit ``5f08d9f``).

.. list-table::
   :header-rows: 1

   * - Rail vectors registered
     - Cells
     - Synthesized (um2)
     - Routed utilization
     - Power (mW)
   * - bits 19 to 0 and 19 to 1 (156 registers)
     - 21,280
     - 2,796.5
     - 69.04%
     - 11.767
   * - all 23 bits (180 registers, release)
     - 20,398
     - 2,725.5
     - 67.79%
     - 11.549

3 Release build
===============

``make views`` built commit ``43997a1`` (the build folder kept the stages
of earlier runs, so unchanged steps were not redone). The tile has 20,398
synthesized cells with 2,820 registers (19,244 and 3,117 in 1.3), 61.25%
of the core with the registers at their scan twins, so the bounds of plan
section 7 are 66.00% placed and 68.00% routed. The tile placed at 65.55%
and routed at 67.79%. The flow's timing after routing was setup +31.2 ps
at SS and hold +8.5 ps at FF for the tile, and +10.7 ps and +20.1 ps for
the top. The tile's and the slice's LEFs equal those of release 1.3
(``same_lef``: 848 and 723 pins and the outlines). ``make cases``
regenerated every case file unchanged (``git status`` clean on
``tests/cases``).

The trial tile with the FIR rail sums failed the floorplan check's
``scan enable`` item with 2,469 of 2,820 pins, because repair had put a
pair of ``CKINVDCx20`` cells into the ``scan_en`` tree, which the check did
not trace. The check now traces clock inverters and counts only pins
behind an even number of inverters, and a second planted fault (a
``scan_en`` buffer turned into an inverter) fails it.

The stage depths of the placed 1.4 tile are in
``runs/power/r19_stage_depth_eq_tile.txt``. The rail sums fill S2
(``rail_carry_q`` in at 809 ps, 23.8 ps of slack) and leave S3 with 203 ps
of slack. The path into ``operand_s5_q`` from the store has 164 ps.

.. code-block:: text

   u_fir.rail_sum_q         92    22.2   790.2   205.8   606.7
   u_fir.rail_carry_q       88    23.8   809.3   202.8   609.8
   u_gradient.store_q      744   161.0   638.6   280.2   150.7
   u_gradient.operand_s5_q 224   164.1   660.7    24.1   794.7

4 Idle clocks
=============

A register group behind a clock gate that opened at idle would pass the
idle power limit (PW-3), so an own check now lists the registers whose
clock pin sees an edge in the idle run's window and holds them to the
groups that plan section 5 keeps clocked. On run R18's idle dump it found
5 tile groups (the stage valids, the forwarded write and read flags and
the spare flops) and 65 top groups, all on the list once the plan named
them, and on the planted fault, with every gate held open, 26 tile groups.

5 Metal-only trial
==================

The 1.3 change list names ``u_gradient.operand_s5_q[66]$_DFF_P_`` and
net ``_12037_``, which the 1.4 synthesis does not have. A change list now
declares each new net, and a connect to a missing net stops the stage.
Run on the routed 1.4 tile, the 1.3 list stopped at once:

.. code-block:: text

   Error: run.tcl, 2 metal: no instance u_gradient.operand_s5_q\[66\]$_DFF_P_

The planted fault ``metal-list-fault`` stops on ``metal: no net
metal_fault_absent``. The list was chosen again by the rule that picked
it: the gradient operand register nearest to cluster ``spare_c2_r1_s0``,
``u_gradient.operand_s5_q[52]``, 1.0 um away, with a setup slack of
289.3 ps at SS and a hold slack of 27.7 ps at FF. ``make metal-final``
made 8 edits and rerouted 4 nets, as in 1.3. Its sign-off is in run R20.
