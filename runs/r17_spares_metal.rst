=================================================================
R17 Release 1.3 build: spare cells and the metal-only trial
=================================================================

Commits ``3b7c203`` to ``376f721``. The levels were built from the sources
with ECO 1 in the RTL and the settings load across a core reset at
``F + 2``, with spare cells by the plan (section 10), and the metal-only
stage was tried on the routed tile. The layout tool runs at a pinned thread
count (6 for the tile's stages, 4 for the metal-only stage and the views),
so a stage repeats exactly; the routed DEFs of this build (tile
``bb0059eb8a71``, top ``191cdc6e33f5``, SHA-256) equal those of the clean
run of R18 bit for bit.

1 Spare cells in the flow
=========================

``flow/spares.tcl`` places the clusters by the grid query of plan section
10.2 after global placement: in the tile's placement stage and in the
top's scan stage. On the first tile build one cluster moved 34 um during
the clock tree stage, since repair drags a cluster whose only nets are its
ties and the flops' clock; the clusters are fixed in place once legal
from then on (plan, section 10.2). The first tile build with the
registers out of the query reached every kind within 13.6 um; with the
clusters fixed, 13.3 um.

The spare check of the routed levels (``make tile-spares-final``,
``make top-spares``) gives the following on this build and on R18:

.. code-block:: text

   tile  PASS  kinds     300 cells, each cluster holds 2 inv, 2 nand2, 2 nor2, 1 aoi22, 1 oai22, 1 xor2, 1 ao22, 1 fa, 1 buf, 1 flop, 2 tie
   tile  PASS  tie fan-out  40 tie nets, at most 16 inputs each (limit 16), 0 reaching outside their cluster
   tile  PASS  cluster spread  every spare within 4.1 um of its cluster's mean (limit 10)
   tile  PASS  reach     22109 logic cells, each within 13.3 um of a spare of every kind (limit 15)
   top   PASS  clusters  39 clusters in 30 squares of the 7 x 5 grid, one or more in each square with logic
   top   PASS  kinds     585 cells, each cluster holds 2 inv, 2 nand2, 2 nor2, 1 aoi22, 1 oai22, 1 xor2, 1 ao22, 1 buf, 2 flop, 2 tie
   top   PASS  tie fan-out  78 tie nets, at most 16 inputs each (limit 16), 0 reaching outside their cluster
   top   PASS  cluster spread  every spare within 4.5 um of its cluster's mean (limit 10)
   top   PASS  reach     18511 logic cells, each within 45.8 um of a spare of every kind (limit 50)
   top   FAIL  kinds     584 cells ... wrong: ['c0_r0_s0 nand2 1/2']   (planted fault, caught)

The tile's planted fault (``make tile-spares-fault``, the first XOR2 of
cluster ``c0_r0_s0`` taken out of the placed DEF) is caught as well. The
scan checks find 3,117 of 3,117 scan flops chained and the 20 spare flops
of the tile off the chains; the tile's routed utilization is 66.25%
against the bound of 67.10% (plan, section 10.4).

2 A netlist name that sign-off refused
======================================

A first clean ``make signoff`` of commit ``f99e7f7`` stopped in the tile's
sign-off run: every check that reads the routed netlist (``rtl``,
``structure``, ``crossings``, ``equiv``, ``gatesim``, ``power``, ``ir``)
failed with "Cannot add cell ``\spare_c0_r0_s0_tie_0`` because a signal
with the same name was already created", and ``parasitics`` failed on the
40 tie nets, since each tie's net had the tie's name. The netlist reader
of the sign-off command does not take a cell and a net of one name.
Commit ``376f721`` names a tie's net with ``_net`` after the tie; the tile
then signed off with only the power goal open, and the run was started
again as R18.

3 Settings across a core reset
==============================

A copy of the RTL whose settings request synchronizer in
``rtl/top/core_side.sv`` is not cleared by the core reset (its reset tied
to 0) passes ``core_reset`` and fails ``follower`` in the simulator, first
at core cycle 10,930, after the core reset of core edges 10,819 to 10,879
that the case's waiting settings span (verification plan, section 8.1):

.. code-block:: text

   PASS sim/shamal_eq_tb core_reset 3.392
   FAIL sim/shamal_eq_tb follower 6.394
   MISMATCH cycle 10930 dout_yq expected d4b8534b45 got ee3c9482ef

4 Metal-only trial on the tile
==============================

``make metal-final`` made the change list ``flow/metal/trial.txt`` on the
routed tile: a spare inverter pair of cluster ``spare_c2_r1_s0`` put into
the data net of the gradient register ``u_gradient.operand_s5_q[66]``,
5.0 um from the cluster, whose setup slack at SS was 682.6 ps and hold
slack at FF 24.0 ps. The stage made 8 edits, rerouted 4 nets (the data
net ``_12037_``, the two new nets and the cluster's first tie net, which
frees the pair's inputs) and held the other 25,639 routed nets as 387,725
special shapes; the router reported no violation. Each step took seconds.
The flow's timing of the changed tile equals the start's (setup +19.1 ps
at SS, hold +7.2 ps at FF); the touched path's hold at FF is 37.8 ps. The
LEF equals the start's (848 pins and the outline).

Its sign-off run (``make metal-signoff``, ``signoff/eq_tile_metal.toml``)
passed ``frozen`` (ports, pins, pin order, outline, placement, base
layers, clock tree and logic unchanged), ``equiv`` (3,117 of 3,117
registers and 412 of 412 outputs equal to the tile's synthesized
netlist), ``rtl``, ``drc``, ``lvs``, timing and every other check, and
its goals on ``cells_added``, ``cells_moved`` and ``cells_resized`` of 0
and ``nets_rerouted`` of at most 4. The first run ended in SIGNOFF FAIL
on two items: the power goal, 12.69 mW against 12.5, which is the tile's
own figure but was not on the pending list for the trial, and
``record``, since ``runs/signoff.csv`` had no row for the trial. After
R18 a run with ``--record`` gave the trial its row (it then failed on the
power goal alone), ``signoff/pending`` took the trial's power goal with
the tile's figure, and a last run ended in SIGNOFF OPEN with 28 checks
passed and only that goal open. The excerpt of that run is
``runs/signoff/eq_tile_metal.txt``.

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  equiv        5 of 5 items passed
   PASS  rtl          6 of 6 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4
   fail power_mw: 12.69 (at most 12.5)
   SIGNOFF OPEN eq_tile_metal (not signed off): 28 passed; open: goals

Nothing in the stage was changed for the trial after it first passed
``frozen``; from ``376f721`` each of its steps is redone only when its
inputs' content changes.

5 Abstracts against release 1.2
===============================

Release 1.2's tile and top were built from tag ``v1.2`` in a build folder
of their own (``make tile-final``, then ``make top-final``). The 1.3
tile's LEF equals 1.2's line for line, and ``flow/metal/same_lef.py``
finds 848 pins and the outline equal; the 1.3 slice's LEF holds 723 pins
and the outline equal to 1.2's.

6 Mutants of the freeze term
============================

The sign-off command's mutant draw of the 1.3 top (R18) placed no mutant
on the line of ``rtl/top/lms_engine.sv`` that holds the follower's freeze
term (line 175); its one survivor is the one of every release,
``ring_rst`` stuck at 0 in ``u_ring_side.set_release``
(``rtl/top/ring_side.sv``, line 128), equivalent at every output (run
R07). Three mutants of the term were run by hand in the simulator on the
1.3 RTL, each in a copy of the file: ``!freeze`` inverted, removed, and
the term stuck at 0. Each fails ``follower``, ``core_reset`` and
``collisions``:

.. code-block:: text

   inverted   FAIL collisions 5.117  FAIL core_reset 3.089  FAIL follower 5.273
   removed    FAIL collisions 5.171  FAIL core_reset 3.816  FAIL follower 6.622
   stuck at 0 FAIL collisions 4.143  FAIL core_reset 2.320  FAIL follower 3.184

7 Synthesized cells of the top
==============================

Sign-off counts 8,501 synthesized cells for the 1.3 top, where release
1.2's ECO synthesis of the same RTL gave 8,154. The stamps of the two
synthesis runs differ only in the file of the tile's timing view at SS,
which the top's synthesis reads: the RTL files have the same contents,
and the settings, constraints, kit files and tile LEF are the same.
Release 1.2's ECO synthesis, run again from tag ``v1.2`` in a build
folder of its own, gave 8,170 cells in its own report with the 1.1
tile's view and 8,517 with the 1.3 tile's view put in its place, the
figure of the 1.3 top's synthesis in the same report. The 1.3 tile, laid
out anew with its spares, gives other port arcs, and synthesis of the
top maps its port paths by them.

