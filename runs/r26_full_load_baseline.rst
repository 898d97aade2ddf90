===================================================================
R26 Full-load baseline: the tile on its full-load case, release 1.6
===================================================================

Sign-off priced the tile's power on its first bench run, ``tile_xi``, a
verification case with a word on 78.7% of its cycles, a coefficient write
on 22.6% and a gradient read on 30.9%. In a running slice every tile has
all three on every cycle (run R24). The tile's power goal, 12.5 mW at
1.125 GHz and 13.33 mW at 1.2 GHz at TT, is now judged at full load. This
run adds the full-load case ``tile_load``, points sign-off's power run at
it, holds the case to the slice in the tile power check, and records the
full-load power of the release 1.6 builds by group, at SS, TT and FF and
at both grades, before any design change.

The builds measured are those of run R25, from the release commit
``6af5ff7``: the tile of release 1.5 and the top changed by ECO 2. No
layout was rebuilt. The case, the sign-off settings, the check and the
table are those of commit ``2874c4c``.

1 Full-load case
================

``tile_load`` replays the ports of ``u_tile_r0_c3`` in the model of the
running slice on the ``workload`` case (verification plan, section 4), so
the tile gets the engines' writes, reads and coefficient values and the
slice's samples. Its 1,113 cycles are a reset of 3 cycles, 100 cycles of
warm-up, the 1,000 core edges of the slice's gate-level power window
(3,999 to 4,998) and 10 more. Sign-off's power run counts activity over
those 1,000 cycles alone, from 91.464 to 979.464 ns at 1.125 GHz and from
85.696 to 917.696 ns at 1.2 GHz. The tile at row XI and column 3 was taken
because it lies nearest the mean of the 16 tiles when priced alone on the
slice's window (13.277 against 13.285 mW, and 14.278 against 14.267 mW).
The five runs of the tile bench take 0.33 s of simulation together, and
the tile's coverage, gate-level and mutant checks pass with the new run at
both grades (100% of lines and branches, 30 of 30 and 20 of 20 mutants).

The rates that sign-off counted over its window are compared in the
following table with the 16 tiles of the slice's dump. The old case is
counted over the same window, as the check's planted fault prices it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile_xi``
     - ``tile_load``
     - 16 tiles, 1.125 GHz
     - 16 tiles, 1.2 GHz
   * - words per cycle
     - 0.793
     - 1.000
     - 1.000
     - 1.000
   * - coefficient writes per cycle
     - 0.222
     - 1.000
     - 1.000
     - 1.000
   * - gradient reads per cycle
     - 0.306
     - 1.000
     - 1.000
     - 1.000
   * - sample bus, toggles per bit and cycle
     - 0.451
     - 0.499 (0.500 at 1.2 GHz)
     - 0.499
     - 0.499 to 0.500

2 Sign-off power
================

Sign-off's tile figures on both cases are listed in the following table,
with the mean of the 16 tiles priced alone on the slice's dump, driven and
loaded as in sign-off's run.

.. list-table::
   :header-rows: 1

   * - Grade
     - Goal (mW)
     - ``tile_xi`` (mW)
     - ``tile_load`` (mW)
     - Mean tile alone (mW)
     - ``tile_load`` against the mean
   * - 1.125 GHz
     - 12.5
     - 11.385
     - 13.377
     - 13.285
     - +0.69%
   * - 1.2 GHz
     - 13.33
     - 12.251
     - 14.385
     - 14.267
     - +0.83%

At full load the tile stands 0.877 mW (7.0%) above its goal at 1.125 GHz
and 1.055 mW (7.9%) above it at 1.2 GHz. Sign-off's goal check, run with
the power check alone, fails at both grades; its die area item fails there
too, only because such a run measures no die area.

::

    FAIL  goals        0 of 2 items passed, 0 s
            fail power_mw: 13.377 (at most 12.5)
    FAIL  goals        0 of 2 items passed, 0 s
            fail power_mw: 14.385 (at most 13.33)

Sign-off's figure lies 0.100 mW above ``u_tile_r0_c3`` priced alone on
the dump (13.277 mW), although their inputs agree within 0.2%. Data logic
takes +0.050 mW of it and the repair buffers +0.046 mW; the cause was not
traced.

The top's sign-off counts each tile at the figure of the tile's own
sign-off run. Its next run will therefore give 13.593 + 16 x 13.377 =
227.62 mW at 1.125 GHz against the goal of 213.4 mW, and 14.312 + 16 x
14.385 = 244.47 mW at 1.2 GHz against 227.6 mW. Both stand above the whole
slice at gate level (221.51 and 237.30 mW), mainly because sign-off loads
every tile output with 10 fF (run R24).

3 Check
=======

``make check-power-tiles`` now also reads the run that the tile's sign-off
priced, from its ``report.json``, and fails unless it is ``tile_load``.
The case's rates of words, coefficient writes and gradient reads and the
toggles of its sample bus, from sign-off's activity, must lie within 2% of
each of the 16 tiles in the slice's dump, and sign-off's figure within 3%
of the mean tile alone. A figure that cannot be read fails. The top's
table now takes the tile figure that the top's own sign-off counted, and a
note gives the top's figure with the present tile run. The lines below
come from the report of the 1.125 GHz grade.

::

    bench alone        PASS     13.377 mW for the tile alone on its bench's rates, 13.377 mW signed off
    top table          PASS     13.593 mW of own cells and 16 tiles at 11.385 mW give 195.76 mW, 195.76 mW signed off
    slice table        PASS     221.510 mW in the table, 221.510 mW in its run, 221.510 mW in the idle check's run
    case run           PASS     sign-off priced the tile on the run case=tile_load; the full-load case is tile_load
    case words         PASS     1.000 a cycle on the case, 1.000 to 1.000 in the 16 tiles, at most 0.00% apart (limit 2%)
    case writes        PASS     1.000 a cycle on the case, 1.000 to 1.000 in the 16 tiles, at most 0.00% apart (limit 2%)
    case reads         PASS     1.000 a cycle on the case, 1.000 to 1.000 in the 16 tiles, at most 0.00% apart (limit 2%)
    case sample bus    PASS     0.499 toggles a bit and cycle on the case, 0.499 to 0.499 in the 16 tiles, at most 0.02% apart (limit 2%)
    case power         PASS     13.377 mW signed off on the case, 13.285 mW for the mean tile alone on the slice's dump, +0.69% (limit 3%)

    The top's sign-off counts each tile at 11.385 mW, the tile's sign-off run gives 13.377 mW; with it the top's sign-off would give 227.62 mW.

    POWER TILES PASS

At 1.2 GHz the case's lines read as follows.

::

    case sample bus    PASS     0.500 toggles a bit and cycle on the case, 0.499 to 0.500 in the 16 tiles, at most 0.02% apart (limit 2%)
    case power         PASS     14.385 mW signed off on the case, 14.267 mW for the mean tile alone on the slice's dump, +0.83% (limit 3%)

The planted fault, ``make check-power-tiles-case-fault``, prices the old
case by sign-off's power run with ``-D power_case=tile_xi`` and the tile
alone on that run's rates, and passes only when the check fails on each
rate and on power. At 1.125 GHz it gave these lines, and at 1.2 GHz the
same rates with 12.192 mW, -14.54%.

::

    bench alone        PASS     11.327 mW for the tile alone on its bench's rates, 11.327 mW signed off
    case run           FAIL     sign-off priced the tile on the run case=tile_xi; the full-load case is tile_load
    case words         FAIL     0.793 a cycle on the case, 1.000 to 1.000 in the 16 tiles, at most 20.70% apart (limit 2%)
    case writes        FAIL     0.222 a cycle on the case, 1.000 to 1.000 in the 16 tiles, at most 77.80% apart (limit 2%)
    case reads         FAIL     0.306 a cycle on the case, 1.000 to 1.000 in the 16 tiles, at most 69.40% apart (limit 2%)
    case sample bus    FAIL     0.451 toggles a bit and cycle on the case, 0.499 to 0.499 in the 16 tiles, at most 9.74% apart (limit 2%)
    case power         FAIL     11.327 mW signed off on the case, 13.285 mW for the mean tile alone on the slice's dump, -14.73% (limit 3%)

``make check-power-tiles-fault`` still catches the tile left out of the
slice's table at both grades. The new fault target joins the own checks
that ``make eco-checks`` runs on the changed slice.

4 Baseline by group
===================

``make power-corners`` now also prices the tile alone on sign-off's rates
of ``tile_load`` and the slice's dump cell by cell at each corner, and
groups both as ``make power-groups`` does. The tile is driven and loaded
as in its sign-off run. The top's own cells and the slice are those of the
gate-level dump of the workload case over cycles 4,000 to 5,000, with
both levels' extracted parasitics. Every table adds up to its run's total
within 0.1%, the tile at TT to sign-off's figure, and the slice at each
corner to the slice's own run of ``power-corners`` (183.58, 221.51 and
288.39 mW, as in run R24).

The full-load power of the 1.6 builds at 1.125 GHz is given by group in
the following table, in mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Tile SS
     - Tile TT
     - Tile FF
     - Top SS
     - Top TT
     - Top FF
     - Slice SS
     - Slice TT
     - Slice FF
   * - registers
     - 4.205
     - 5.181
     - 6.679
     - 2.570
     - 3.141
     - 4.051
     - 69.843
     - 86.019
     - 110.913
   * - clock tree
     - 1.159
     - 1.454
     - 1.914
     - 2.210
     - 2.766
     - 3.667
     - 20.749
     - 26.035
     - 34.283
   * - clock gates
     - 0.095
     - 0.119
     - 0.153
     - 0.690
     - 0.656
     - 0.870
     - 2.207
     - 2.561
     - 3.325
   * - data logic
     - 2.923
     - 3.307
     - 4.370
     - 0.635
     - 0.717
     - 0.936
     - 47.694
     - 53.967
     - 71.299
   * - buffers and inverters of mapping
     - 1.031
     - 1.276
     - 1.657
     - 0.384
     - 0.474
     - 0.609
     - 16.546
     - 20.487
     - 26.652
   * - repair buffers and rebuilt logic
     - 0.798
     - 0.963
     - 1.254
     - 5.816
     - 7.113
     - 9.081
     - 17.969
     - 21.832
     - 28.218
   * - port buffers
     - 0.770
     - 0.949
     - 1.184
     - 0.584
     - 0.730
     - 0.913
     - 6.798
     - 8.344
     - 10.759
   * - hold cells and buffers
     - 0.099
     - 0.127
     - 0.165
     - 0.220
     - 0.282
     - 0.369
     - 1.770
     - 2.266
     - 2.944
   * - total
     - 11.079
     - 13.377
     - 17.376
     - 13.109
     - 15.879
     - 20.498
     - 183.577
     - 221.510
     - 288.393

The 1.2 GHz grade is given in the following table, in mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Tile SS
     - Tile TT
     - Tile FF
     - Top SS
     - Top TT
     - Top FF
     - Slice SS
     - Slice TT
     - Slice FF
   * - registers
     - 4.484
     - 5.510
     - 7.104
     - 2.781
     - 3.382
     - 4.365
     - 74.386
     - 91.352
     - 117.817
   * - clock tree
     - 1.296
     - 1.625
     - 2.141
     - 2.698
     - 3.363
     - 4.488
     - 23.436
     - 29.361
     - 38.734
   * - clock gates
     - 0.099
     - 0.124
     - 0.160
     - 0.666
     - 0.613
     - 0.793
     - 2.247
     - 2.597
     - 3.356
   * - data logic
     - 3.131
     - 3.483
     - 4.599
     - 0.660
     - 0.718
     - 0.932
     - 50.899
     - 56.581
     - 74.695
   * - buffers and inverters of mapping
     - 1.074
     - 1.321
     - 1.710
     - 0.326
     - 0.397
     - 0.510
     - 17.275
     - 21.252
     - 27.541
   * - repair buffers and rebuilt logic
     - 0.983
     - 1.178
     - 1.529
     - 5.702
     - 6.901
     - 8.806
     - 20.717
     - 24.900
     - 32.158
   * - port buffers
     - 0.813
     - 1.002
     - 1.250
     - 0.620
     - 0.772
     - 0.965
     - 7.120
     - 8.734
     - 11.269
   * - hold cells and buffers
     - 0.111
     - 0.142
     - 0.184
     - 0.256
     - 0.328
     - 0.430
     - 1.973
     - 2.525
     - 3.283
   * - total
     - 11.991
     - 14.385
     - 18.677
     - 13.709
     - 16.473
     - 21.288
     - 198.052
     - 237.301
     - 308.853

The registers draw 38.7% of the tile at TT and the data logic 24.7%
(``make power-groups`` on sign-off's run). Among the tile's register
groups the accumulators draw most, 1.023 mW, clocked on every cycle at
full load against 0.68 of the cycles on ``tile_xi``. The top's own clock
gates draw more at SS than at TT at both grades.

5 Not checked
=============

The following items were not checked:

* the tile's whole sign-off run on the new settings: only its lock,
  design, bench, coverage, gate-level, mutant, power and goal checks ran;
* the top's sign-off with the tile's new figure, which by the figures
  above will stand over the slice's power goal at both grades;
* synthesis and layout on the tile's new dump: the tile's flow through
  placement in a clean clone gave 20,287 cells against 20,398 and 65.52%
  placed against its bound of 65.86%, and went no further;
* the cause of sign-off's 0.100 mW over the same tile alone on the dump;
* glitch power, a follower's workload, and the split of the top's own
  cells into activity and surroundings;
* the patched sources of ECO 2, which no longer build because the slice
  bench equals its locked copy; the model patches still apply to the new
  generator.

6 Runs and times
================

Both grades ran on the builds of run R25 with four threads at most. The
builds' files are older than the checkout's, so make was told to take the
gate-level dumps as they stand (``-o``). The slice's six power runs of
``power-corners`` were priced again and gave the release's figures.

.. list-table::
   :header-rows: 1

   * - Step
     - 1.125 GHz (s)
     - 1.2 GHz (s)
   * - sign-off lock, design and bench
     - 24
     - 25
   * - sign-off power on ``tile_load``
     - 127
     - 102
   * - sign-off coverage, gate-level and mutant checks
     - 94
     - 97
   * - ``check-power-tiles``, 16 tiles alone, the slice at TT and the tile
       on sign-off's rates, four runs side by side
     - 283
     - 220
   * - ``check-power-tiles-fault``
     - 60
     - 47
   * - ``check-power-tiles-case-fault``, with sign-off's power run on
       ``tile_xi`` on one core
     - 244
     - 209
   * - ``power-corners``, the new runs at SS and FF and the six slice runs
     - 161
     - 137

The commands were these, with ``GRADE=1200``, ``build/g1200`` for
``build``, ``_1200`` after each sign-off folder and
``build/eco2/src/tests/cases_1200`` for the grade.

::

    signoff run signoff/eq_tile.toml --only lock,design,bench --out build/signoff/load_bench
    signoff run signoff/eq_tile.toml --only power --out build/signoff/load_power
    signoff run signoff/eq_tile.toml --only gatesim,coverage,mutants --out build/signoff/load_function
    signoff run signoff/eq_tile.toml --only power,goals --out build/signoff/load_goals
    make -j 4 check-power-tiles check-power-tiles-fault check-power-tiles-case-fault power-corners power-groups \
        FLAT_BUILD=build/eco2/flat POWER_BUILD=build/eco2/power FLAT_FINAL_shamal_eq=build/eco2/final \
        FLAT_SIGNOFF_shamal_eq=build/signoff/shamal_eq_eco2 POWER_BENCH=build/eco2/src/tb/shamal_eq_tb.sv \
        POWER_CASE_DIR=build/eco2/src/tests/cases POWER_TILE_SIGNOFF=build/signoff/load_power POWER_THREADS=1 \
        -o build/eco2/power/full/activity.vcd -o build/eco2/power/idle/activity.vcd -o build/eco2/power/fault/activity.vcd
