===========================================================
R27 Spares beside the core side's settings registers
===========================================================

Release 1.6 found that the top's grid of spare clusters left the core
side's 32 step bits with 3 clusters within 50 um at 1.2 GHz, where the
metal-only form of ECO 2 needs 16 two-input gates (review finding
ECO2-11). The spare plan of release 1.7 adds, for each rail of that form,
a cluster of exactly the rail's gates beside the step bits that it reads
(plan, section 10.6), and the spare check now holds the top to the form.
The runs below redid the top's stages from the scan stage, which places
the spares, on copies of the 1.6 builds of both grades, with the flow of
commit ``3b9ccc8`` and four threads. The commit after it changes a comment
of the placement script only.

1 Cause and fix
===============

The grid counts logic cells by square, so the core side's corner of the
east column got the clusters of its squares alone. The form's gates of one
rail are 4 NAND2, 3 NOR2, 2 inverters, an AO22 and a BUFx4. The placement
stage reads the form, finds each rail's step bits and the copies of their
next-value nets behind buffers, and centres the rail's cluster on the
logic cell whose farthest source is nearest. At 1.2 GHz all four clusters
stand within 3 um of their bits. At 1.125 GHz the bits of rails 0 and 2
lie in two channels about 70 um apart, and rail 2's cluster, in the east
column beside tile r3_c3, stands 48.8 um from its farthest source.

2 Check
=======

``make top-spares`` on the routed tops gave the following lines for the
form (the other lines passed as before, reach 45.7 um at both grades).

.. code-block:: text

   1.125 GHz
   PASS  area share         spares 80.96 um2 of 3396.21 um2 of own cells, fill aside, 2.38% (limits 1 to 3%)
   PASS  form eco2_metal_only rail 2: 11 of 11 gates on spares, farthest 48.9 um (tap_high_n on spare_c6_r0_s4_nand2_0 to u_core_side.settings[24])
   PASS  form eco2_metal_only 44 of 44 gates of 4 rails on free spares (nand2 16/16, nor2 12/12, inv 8/8, ao22 4/4, buf 4/4) ... farthest 48.9 um (rail 2)
   1.2 GHz
   PASS  area share         spares 80.96 um2 of 3251.18 um2 of own cells, fill aside, 2.49% (limits 1 to 3%)
   PASS  form eco2_metal_only 44 of 44 gates of 4 rails on free spares (nand2 16/16, nor2 12/12, inv 8/8, ao22 4/4, buf 4/4) ... farthest 4.8 um (rail 2)

The routed tops of release 1.6 fail the same check with 38 and 29 of the
44 gates placed. The forms' fault, the same layout without the 44 spares
that the form's gates took, failed on the routed and on the placed top of
each grade with 37 and 29 (routed) and 37 and 32 (placed) of 44, and the
NAND2 fault failed on its one cluster alone.

3 Before and after
==================

Slack is the flow's own, in ps: the scan stage's setup at SS, and the
final stage's setup at SS and hold at FF. Area is that of the top's own
cells with the spares and without fill, in um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz, 1.6
     - 1.125 GHz, 1.7 plan
     - 1.2 GHz, 1.6
     - 1.2 GHz, 1.7 plan
   * - spares, cells and um2
     - 585, 76.76
     - 637, 80.96
     - 585, 76.76
     - 637, 80.96
   * - scan stage setup
     - +46.8
     - +51.9
     - +47.0
     - +41.8
   * - scan stage area; spares' share
     - 2,917.55; 2.63%
     - 2,921.80; 2.77%
     - 2,807.71; 2.73%
     - 2,788.38; 2.90%
   * - final setup / hold
     - +4.5 / +20.1
     - +13.1 / +20.0
     - +8.3 / +20.1
     - +14.5 / +20.1
   * - final area; spares' share
     - 3,377.19; 2.27%
     - 3,396.21; 2.38%
     - 3,152.98; 2.43%
     - 3,251.18; 2.49%

At 1.2 GHz the scan stage lost 5.2 ps on its worst path, from
``u_engine_1.u_broadcast.capture_index[4]`` into
``u_core_side.returned_value[5]``, whose logic the stage's setup repair
rebuilt differently once the clusters stood beside it. With the top's
stages run without the form the scan stage gives the 1.6 figures exactly.
A trial that put each cluster on the least crowded place within 10 um of
the nearest gave +42.9 ps at that stage and +3.6 ps at the end of the flow
at 1.2 GHz, and was dropped. The routed top at 1.2 GHz carries 98.2 um2
more cells than in 1.6, 50.9 of them buffers and 21.2 scan flops,
from the later stages' repair. The stages from the scan stage to the
final database took 175 s at 1.125 GHz and 159 s at 1.2 GHz.

4 Not checked
=============

Sign-off, detailed timing of a metal-only ECO 2 made on these spares, and
CI from a clean clone were not run. Timing of the change's gates is not
part of the check, which counts spares within reach only.
