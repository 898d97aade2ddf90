=================================================================
R24 Slice power: every tile in the slice against its bench case
=================================================================

Sign-off puts the slice at 195.75 mW at 1.125 GHz and TT, from 16 tiles
at the 11.385 mW of the tile's bench case and 13.59 mW of the top's own
cells. The whole slice at gate level on the workload case draws 221.50
mW, 25.75 mW more (review finding R8-1). At 1.2 GHz the two figures are
210.32 and 237.29 mW. This run splits the difference by tile, by group
and by cause, on the release 1.5 builds of run R22, without a new
simulation.

1 Method
========

``make check-power-tiles`` prices the idle check's full-load dump again
cell by cell, with the same netlists, parasitics, constraints and window
as the idle check (cycles 4,000 to 5,000, TT). It then prices the tile's
netlist alone, driven and loaded as in the tile's sign-off power run, once
on the rates that sign-off counted on the bench case and once on each
tile's own scope of the slice's dump. The first alone run reproduces
sign-off's tile figure, so the alone runs on the dump measure the effect
of activity, and the slice's own figure against them measures that of the
tile's surroundings. Cells are grouped as ``make power-groups`` groups
them. The check fails unless each table adds up to its run's total and to the
sign-off figures within 0.1%, and unless every tile of the slice holds all
its cells. Its planted fault leaves ``u_tile_r2_c1`` out of the
slice's table (``make check-power-tiles-fault``).

The lines below come from the report of the 1.125 GHz grade.

::

    bench alone        PASS     11.385 mW for the tile alone on its bench's rates, 11.385 mW signed off
    top table          PASS     13.585 mW of own cells and 16 tiles at 11.385 mW give 195.75 mW, 195.75 mW signed off
    slice table        PASS     221.499 mW in the table, 221.499 mW in its run, 221.499 mW in the idle check's run
    16 tiles        182.164  212.555  205.630    30.391   -6.924   23.466
    top own cells    13.585            15.869                       2.284
    POWER TILES PASS

2 Tiles
=======

Every tile's power is listed in the following table. "Alone" is the tile
priced by itself on its own scope of the slice's dump, and "slice" is the
same tile in the flat slice. The bench case gives 11.385 mW at 1.125 GHz
and 12.251 mW at 1.2 GHz.

.. list-table::
   :header-rows: 1

   * - Tile
     - 1.125 GHz alone (mW)
     - 1.125 GHz slice (mW)
     - 1.2 GHz alone (mW)
     - 1.2 GHz slice (mW)
   * - ``u_tile_r0_c0``
     - 12.995
     - 12.607
     - 13.951
     - 13.536
   * - ``u_tile_r0_c1``
     - 13.138
     - 12.737
     - 14.127
     - 13.697
   * - ``u_tile_r0_c2``
     - 13.216
     - 12.802
     - 14.186
     - 13.742
   * - ``u_tile_r0_c3``
     - 13.277
     - 12.762
     - 14.278
     - 13.724
   * - ``u_tile_r1_c0``
     - 13.087
     - 12.701
     - 14.038
     - 13.623
   * - ``u_tile_r1_c1``
     - 13.187
     - 12.787
     - 14.177
     - 13.748
   * - ``u_tile_r1_c2``
     - 13.336
     - 12.922
     - 14.301
     - 13.857
   * - ``u_tile_r1_c3``
     - 13.332
     - 12.806
     - 14.328
     - 13.765
   * - ``u_tile_r2_c0``
     - 13.359
     - 12.970
     - 14.348
     - 13.929
   * - ``u_tile_r2_c1``
     - 13.475
     - 13.071
     - 14.505
     - 14.072
   * - ``u_tile_r2_c2``
     - 13.544
     - 13.127
     - 14.549
     - 14.101
   * - ``u_tile_r2_c3``
     - 13.621
     - 13.090
     - 14.654
     - 14.078
   * - ``u_tile_r3_c0``
     - 13.039
     - 12.650
     - 13.972
     - 13.555
   * - ``u_tile_r3_c1``
     - 13.246
     - 12.845
     - 14.221
     - 13.791
   * - ``u_tile_r3_c2``
     - 13.347
     - 12.933
     - 14.299
     - 13.855
   * - ``u_tile_r3_c3``
     - 13.353
     - 12.821
     - 14.333
     - 13.758
   * - 16 tiles
     - 212.555
     - 205.630
     - 228.266
     - 220.828

Rows differ mainly in their data logic, which follows the coefficient
values that each row receives. They toggle on 0.51 of their bits per cycle
in row 2, whose data logic draws 3.42 to 3.44 mW, and on 0.30 to 0.35 in
the other rows, at 3.25 to 3.35 mW. Columns differ through the gradient
sums and results that pass east. Column 0's sum and result inputs are
tied, and the result inputs toggle on 0.12, 0.25 and 0.37 of their bits
per cycle in columns 1 to 3. In column 3 the outputs that pass samples,
coefficient writes and gradient reads east drive nothing, so its port
buffers draw least.

3 Groups
========

The tile of the bench case and the mean tile of the slice are compared
by group in the following table, at 1.125 GHz, with the top's own cells.

.. list-table::
   :header-rows: 1

   * - Group
     - Tile, bench (mW)
     - Tile, slice (mW)
     - Top's own, sign-off (mW)
     - Top's own, slice (mW)
   * - registers
     - 4.022
     - 5.180
     - 2.621
     - 3.141
   * - clock tree
     - 1.119
     - 1.454
     - 2.696
     - 2.763
   * - clock gates
     - 0.101
     - 0.119
     - 0.565
     - 0.656
   * - data logic
     - 3.447
     - 3.328
     - 0.486
     - 0.716
   * - buffers and inverters of mapping
     - 1.067
     - 1.251
     - 0.400
     - 0.473
   * - repair buffers and rebuilt logic
     - 0.792
     - 0.920
     - 5.903
     - 7.109
   * - port buffers
     - 0.724
     - 0.476
     - 0.654
     - 0.730
   * - hold cells
     - 0.114
     - 0.124
     - 0.260
     - 0.282
   * - total
     - 11.385
     - 12.852
     - 13.585
     - 15.869

The 1.2 GHz grade moves the same way: the mean tile goes from 12.251 to
13.802 mW, its registers from 4.282 to 5.498 mW and its port buffers from
0.758 to 0.498 mW, and the top's own cells go from 14.302 to 16.460 mW.

4 Causes
========

The bench case is not a full load. It has a word on 78.7% of its cycles,
a coefficient write on 22.6%, a gradient read on 30.9% and the gradient
enable on 85.6%, averaged over its 1,223 cycles with the saturation
position that reads nothing and a reset of 2 cycles. In the slice's
window every tile has all four on every cycle. The stage clock gates are
open on 79% of the bench's cycles and the accumulator gates on 68%,
against 100% in the slice, and a stage register's bit changes on 0.35 of
the cycles against 0.50. The tile priced alone on the slice's activity
draws 1.90 mW more than on the bench, 16.7%. Of that, the registers take
1.16 mW (``u_gradient.acc_q`` +0.25, ``sample_q`` +0.22,
``u_window.operand_q`` +0.17, ``u_gradient.store_q`` +0.17,
``u_gradient.operand_s5_q`` +0.14), the trees behind the stage gates
+0.14 and behind the accumulator gates +0.12, and the mapping, repair and
port buffers +0.49. The data logic draws 0.12 mW less on the mean. It
follows the coefficient values, which toggle on 0.48 of their bits per
cycle on the bench and in row 2 on 0.51, where the data logic matches the
bench's (3.42 to 3.44 against 3.45 mW). The coefficient writes themselves
add little, since each loads one of 31 words.

Sign-off loads every tile output with 10 fF. In the slice an output
drives the next tile through a short wire (3.8 fF for
``u_tile_r0_c0/output2268``), and column 3's outputs to the east drive
nothing. At the same activity the port buffers draw 0.907 mW alone and
0.476 mW in the slice on the mean, which takes 6.92 mW off the 16 tiles.
Every other group agrees between a tile alone and in the slice within
0.2 uW, except the hold cells beside the ports (up to 2.3 uW).

The top's sign-off activity spans the whole workload case, 5,100 cycles,
of which the engines adapt in 3,150 (their registers are clocked on 0.62
of the cycles), while the gate-level window lies inside the adaptation.
Its repair buffers draw 1.21 mW more and its registers 0.52 mW more.
The top's part was not split into activity and surroundings.

Neither figure counts glitches. The gate-level dump holds one value per
signal and time step (none of its 129.3 million changes repeats a signal
within a step), and sign-off counts settled values. Both use the same
extracted parasitics of the tile. Within the adaptation the window matters
little: the dump's value changes per 100 cycles stay between 11.5 and
11.8 million from cycle 4,100 to 5,100.

5 Result
========

The chip's budget must take the gate-level figure, 221.5 mW at 1.125 GHz
and 237.3 mW at 1.2 GHz at TT (integration notes, section 10.1), because
it prices every tile at the load it carries in a working slice and the
tile outputs at their real wires. Measured that way, the slice stands
above the power goals of the design plan, sections 11 and 12 (221.5
against 213.4 mW, and 237.3 against 227.6 mW), and so does every tile in
the slice (12.61 to 13.13 against 12.5 mW, and 13.54 to 14.10 against
13.33 mW). The release note judges the goals on sign-off's figure.

The following items were not checked: glitch power, which needs a
simulation with cell delays; the workload of a follower; the static drop with the gate-level tile figure; and the split
at SS and FF, which was done at TT only. The tile's sign-off case was not
changed, so sign-off's tile figure stays that of the bench case.

6 Runs and times
================

Both grades ran on the builds of run R22 with four cores at most. The
first command below took 10.2 minutes at 1.125 GHz from an empty folder,
one run at a time with three threads: the slice's table in 60 s, each tile
alone in about 34 s and each comparison in 45 s. The 1.2 GHz grade took
3.7 minutes with four runs side by side at one thread each.

::

    make check-power-tiles check-power-tiles-fault
    make check-power-tiles check-power-tiles-fault GRADE=1200
