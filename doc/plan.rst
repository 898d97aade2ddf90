=====================
Shamal-EQ design plan
=====================

1 Design
========

Shamal-EQ is one slice of a 4x4 widely linear equalizer with
transmitter-nonlinearity compensation, in ASAP7 at a core clock of
1.125 GHz (888.9 ps). An 800G coherent DSP at 144 GBd runs 32 slices side by
side. Each slice takes four new samples per rail per cycle on the rails XI,
XQ, YI and YQ and returns four equalized samples and decisions per rail per
cycle.

The slice contains sixteen identical tiles (``eq_tile``), one for each
output rail and phase, under a control top (``shamal_eq``). The tile is
hardened once and placed sixteen times. The slice has one supply and no
macros. The ports and the cycle-level behaviour are specified in the
Shamal-EQ interface document. This document gives the
structure, the floorplan, the clocking and the derivation of sizes and
budgets.

2 Sizes
=======

The sizing parameter is ``TAPS``, the number of FIR taps for each pair of
input and output rails. The main sizes follow from it as shown below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - ``TAPS = 7``
   * - samples per rail in a word
     - ``W = TAPS + 3``
     - 10
   * - sample bus
     - ``32*W`` bits
     - 320
   * - coefficients per row
     - ``K = 4*TAPS + 3``
     - 31
   * - FIR products per tile
     - ``4*TAPS``, 8 x 10 bits
     - 28
   * - kernel products per tile
     - 3, 8 x 10 bits
     - 3
   * - sum width
     - 18-bit products, ``K`` terms
     - 23 bits
   * - integrators per slice
     - ``4*K``, 16 bits
     - 124

``TAPS`` was planned at 5 and may be set from 3 to 7 after the first
synthesis, to bring the tile nearest 28,000 cells. Trial synthesis gave
8,961 cells at three taps, 13,291 at five and 17,963 at seven (run record
R01), so ``TAPS`` is 7.

3 Hierarchy
===========

The two implemented levels are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cell estimate
     - Sign-off configuration
   * - tile
     - ``eq_tile``
     - 16, in a 4x4 array
     - 28,000 each
     - ``signoff/eq_tile.toml``
   * - top
     - ``shamal_eq``
     - 1
     - 16,000 of its own
     - ``signoff/shamal_eq.toml``

The top contains the input and output port registers, the broadcast
registers, four LMS engines (one for each row), the register ring and its
handshakes, and the reset synchronizers.

4 Data flow and pipeline
========================

All traffic between tiles is systolic along a row, from west to east. Each
tile registers every bus it receives and drives the register out of its east
edge, one cycle later. The sample word, the coefficient write and the
gradient read travel together, so the tile in column ``c`` behaves exactly
as the tile in column 0 did ``c`` cycles earlier, and every coefficient write
takes effect on the same word in all four phases. The gradient sum gains
each tile's accumulator on the way east, and the result bus collects one
slot per phase, so that the east column receives the whole row aligned with
no other delay registers.

The latency budget is 12 cycles. The pipeline below uses 10, leaving two
cycles of margin for timing closure.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - input port registers, west column
   * - 1 + c
     - tile sample register (S0), forwarded east
   * - 2 + c
     - window selection by ``tile_col``, operands (S1)
   * - 3 + c
     - FIR products and cube values (S2)
   * - 4 + c
     - FIR sum in carry-save form, kernel products (S3)
   * - 5 + c
     - carry-propagate sum (S4)
   * - 6 + c
     - rounding, saturation, slicer and error (S5), result slot ``c``
   * - 9
     - all four slots at the east edge of column 3
   * - 10
     - output port registers, east column

A tree of 3:2 adders over 20 rows of 18 bits needs seven levels (about
550 ps at the slow corner), and the 23-bit carry-propagate add about 280 ps,
so the two cannot share one 888.9 ps cycle. S3 therefore ends in carry-save
form and S4 completes the sum together with the kernel products. S5 takes
the decision from thresholds on the sum and selects the error among four
candidates computed in parallel, instead of rounding, slicing and
subtracting in series.

The cube of an 8-bit sample is a fixed function of 8 bits and is computed as
logic in S2. The FIR operands are delayed from S1 and the cube values from
S2 to meet their error at S5, and the accumulators update at the edge after
S5.

The coefficient update loop is: read launched by the engine (edge ``n``),
four tile hops (``n + 1`` to ``n + 4``), gradient captured in the top
(``n + 5``), integrator and row write (``n + 6``). Each index is read once
per sweep of ``K`` cycles, so the loop of 6 cycles never overlaps the next
read of the same index.

5 Clocks, modes and resets
==========================

The clocks are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Use
   * - ``clk``
     - ``clk``
     - 888.9 ps
     - 10 ns
     - tiles and core top
   * - ``ring_clk``
     - ``ring_clk``
     - 20 ns
     - 10 ns
     - register ring, asynchronous to ``clk``

In ``func`` ``scan_en`` is 0. In ``shift`` both clocks run at 100 MHz,
``scan_en`` is 1 and every clock gate is open. Setup uncertainty is 27 ps
and hold uncertainty 8 ps in both modes, with 5% on-chip variation on cells
and nets, early and late.

Clock gates are the kit's ICG cells behind the ``clock_gate`` wrapper, with
the test enable on ``scan_en``. Each pipeline stage is gated by the valid of
the word it captures, each coefficient register by its write, each
accumulator by its read or its accumulation, and each integrator by its
write. Every gate in front of registers with a reset value opens during
reset. At idle only the valid pipeline, the sweep control, the core side of
the ring handshakes and the ring stay clocked.

``rst_n`` and ``ring_rst_n`` are each asserted asynchronously and released
through a two-flop synchronizer, followed by two plain flip-flops whose
output is the only reset that functional logic sees. An asynchronous
assertion therefore never races a functional register. Functional
registers use synchronous resets only, since the kit's scan flops have
none, and datapath registers have no reset.

All transfers between the ring and the core are four-phase level
handshakes with the data held stable, so a reset of either side alone
cannot create a transfer. The crossings are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``rst_n``
     - pin
     - ``clk``
     - reset synchronizer
   * - ``ring_rst_n``
     - pin
     - ``ring_clk``
     - reset synchronizer
   * - ``strap_follower``
     - pin
     - ``clk``
     - two-flop synchronizer, static
   * - settings and access requests
     - ``ring_clk``
     - ``clk``
     - two-flop synchronizer
   * - settings and access data
     - ``ring_clk``
     - ``clk``
     - held data, qualified by the request
   * - settings and access acknowledges
     - ``clk``
     - ``ring_clk``
     - two-flop synchronizer
   * - returned integrator value
     - ``clk``
     - ``ring_clk``
     - held data, qualified by the acknowledge
   * - core reset state
     - ``clk``
     - ``ring_clk``
     - two-flop synchronizer

6 Port budgets
==============

Port budgets count from the mean clock arrival at the registers. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. The
slice budgets are those of the specification, listed below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - ``func``
     - ``shift``
   * - west
     - ``din_*``
     - input 356 ps
     - 3 ns
   * - east
     - ``dout_*``
     - output 400 ps
     - 3 ns
   * - north
     - ``bc_*``
     - input and output 489 ps
     - 3 ns
   * - south
     - ``ring_*``
     - input and output 8 ns on ``ring_clk``
     - 3 ns
   * - south
     - other synchronous ports
     - half the period (444 ps)
     - 3 ns

Every slice port is registered next to its pin, so each budget leaves at
least 400 ps for a wire and a register's setup or clock-to-output.

The tile's own budgets cover a hop from one tile's east registers to the
next tile's west logic across a channel of at most 12 um. Both tiles count
from their own mean clock arrival, and the top's trunk gives neighbouring
tiles their clock within 2.2 ps of each other, or 30 ps once the 5% early
and late derates act on the 185 ps of trunk at SS (19 ps at FF, run R06).
A hop meets setup when the latest time at which the driving tile's output
is valid, plus 45 ps for the channel wire and the neighbour skew, is no
later than the next tile's input delay. An output delay ``D_out`` lets an
output become valid ``888.9 - 27 - D_out`` ps after the clock, so the two
budgets of an interface must add up to at least 906.9 ps. A hop meets hold
when the earliest change of the output, less 30 ps of neighbour skew, is no
earlier than the next tile's minimum input delay. An output minimum delay
``m`` holds the earliest change at ``8 - m`` ps after the clock.

Each interface splits its cycle by the logic on each side, in the middle
of the margins that the routed tile of run R04 showed on each side. The
gradient read keeps the input delay of 311 ps, since the index decode, the
``K``-way select and the 18-bit add behind its pins are the widest logic
at a tile input. The budgets of each interface are listed in the following
table, in ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input delay, max and min
     - Output delay, max and min
     - Output valid, plus 45
   * - sample
     - ``sample_*``
     - 430, 10
     - 477, -32
     - 429.9
   * - coefficient write
     - ``coef_*``
     - 375, 15
     - 532, -37
     - 374.9
   * - gradient read
     - ``grad_rd_*``, ``grad_index_*``, ``grad_en_*``
     - 311, 15
     - 596, -37
     - 310.9
   * - gradient sum
     - ``grad_sum_*``, ``grad_seen_*``
     - 353, -13
     - 554, -9
     - 352.9
   * - result
     - ``result_*``, ``result_valid_out``
     - 476, 20
     - 431, -42
     - 475.9
   * - scan
     - ``scan_*``
     - 311, -2
     - 431, -20
     - (shift only)
   * - control from the top
     - ``rst``, ``scan_en``, ``tile_row``, ``tile_col``
     - 311, 0
     - --
     - --

In ``shift`` every tile input has a delay of 6.1 ns and every output 4 ns,
which leaves 82 ps over the 45 ps of a hop at the 10 ns shift period. The
minimum delays are the same in both modes. The top's registers that drive
tile (``r``, 0) and capture from tile (``r``, 3) are timed against the
tiles' own timing views, not against these budgets.

7 Floorplan
===========

The die is a rectangle near 1.4:1. The tiles stand in a 4x4 array, one row
for each output rail (XI at the north) and one column for each phase (phase
0 at the west). The regions are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west column
     - input port registers and the vertical fan-out of the sample bus to the
       four rows
   * - tile array
     - 16 tiles, all in R0, with plain channels of at most 12 um
   * - east column
     - output port registers, the four LMS engines beside their rows, the
       broadcast registers at the north end, the ring and reset logic at the
       south end

Each tile has its sample, coefficient write, gradient and result buses on
its west and east edges at the same height, so each hop across a vertical
channel is a straight wire. A horizontal channel lies below every row, row 3
included, so there are four. The coefficient write and gradient read of each
row run from the east column back to tile (``r``, 0) in the channel below the
row. The tile's clock pin is at the middle of its south edge with its clock
gates beside it. The slice's ``clk`` enters the south edge at the vertical
channel between tile columns 1 and 2, and the clock trunk runs up that
channel and branches along the four horizontal channels to the tile clock
pins. The ring, reset, strap and scan pins lie on the south edge near the
columns they serve.

The first outline estimate was a tile of about 86 x 62 um and a die of about
415 x 297 um:

.. list-table::
   :header-rows: 1

   * - Dimension
     - Sum
     - um
   * - die width
     - west column + 4 tiles + 3 channels + east column, 35 + 4 x 86 + 3 x 12
     - 415
   * - die height
     - 4 tiles + 4 channels + edge margin, 4 x 62 + 4 x 12 + 1
     - 297

The tile outline is set from the synthesized cell area at 58% utilization,
counting each flop at the size of its scan twin, and the die from the
tiles, the channels and the top's columns, all on the placement grid
(0.432 um by 2.160 um). At seven taps the tile's synthesized area of
2,540 um2 (2,767 um2 with scan flops) gives the outline below. The outline
is frozen with the RTL.

.. list-table::
   :header-rows: 1

   * - Dimension
     - um
   * - tile
     - 81.648 x 60.480
   * - west column
     - 14.688
   * - east column, with a lane of 2.592 for repeaters
     - 19.872
   * - vertical channels
     - 11.664
   * - horizontal channels, one below each row
     - 10.800
   * - die
     - 396.144 x 286.200 (aspect 1.384)

The RTL is frozen at commit ``569bad3``, with the tile synthesized to
18,110 cells and 2,540 um2 at seven taps, the tile outline of 81.648 x
60.480 um at 57.8% utilization, and a die of 396.144 x 286.200 um
(113,376 um2). A later change of the RTL needs a reason from a report, a
review or a failing test.

Because the outline stays frozen while synthesis may change, the tile's
placement checks derive their upper bound on utilization from the netlist
at hand. The bound is the synthesized area, each flop counted at the size
of its scan twin, plus an allowance for each later step that adds cells.
Areas are given as shares of the core, which is the die less 0.540 um at
each edge (80.568 x 59.400 um, 4,785.74 um2). Each allowance is the share
measured in run R14 rounded up to the next quarter point above it, which
leaves every part a margin of more than zero and at most a quarter point.
The lower bound stays at 54%, 4 points below the planned utilization.

In run R14 synthesis gave 2,661.20 um2 (55.61% of the core), and 2,888.43
um2 with its 3,117 flops at the size of their scan twins. The parts and
the bounds they give are listed in the following table. The placed cells
come from the placed DEF and the rest from the routed DEF, before fill.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells in run R14
     - Area (um2)
     - Share in run R14 (%)
     - Allowance (%)
   * - synthesized netlist, flops at their scan twins
     - 19,244
     - 2,888.43
     - 60.35
     - read from the netlist
   * - tap cells
     - 773 ``TAPCELL_ASAP7_75t_R``
     - 22.54
     - 0.47
     - 0.50
   * - scan swap beyond the twins (inverters behind flops with only Q)
     - none
     - 0.00
     - 0.00
     - 0.25
   * - placement repair, the placed area less the three parts above
     - port and repair buffers, resized cells
     - 138.63
     - 2.90
     - 3.00
   * - **placed bound**
     - 21,910 placed
     - 3,049.60
     - 63.72
     - **64.10**
   * - clock tree, the drivers of the ``clknet`` nets
     - 157 ``BUFx8_ASAP7_75t_L``, 69 ``BUFx4_ASAP7_75t_L``
     - 34.51
     - 0.72
     - 0.75
   * - hold cells
     - 880 ``HB*``
     - 56.40
     - 1.18
     - 1.25
   * - **routed bound**
     - 22,737 routed
     - 3,124.89
     - 65.30
     - **66.10**

The placed tile of run R14 is 0.38 points below its bound and the routed
tile 0.80 points below. After the tree, repair shrank the other cells by
15.62 um2 (0.33 points). The routed bound does not count on that shrink,
and it adds to the routed margin. Fill, which the finish stage adds, takes
the remaining 34.70% of the core in 59,834 cells.

Each tile's reset comes from a flop of its own in the channel below the
tile's reset pin. The gradient read registers of each row stand in the west
column beside tile (``r``, 0), because a wire back across the die missed the
tile's input budget; the row write registers stay beside their engine, since
the tile takes a write late in the cycle.

In each tile the sample registers stand in bit-ordered columns beside the
west pins, the coefficient registers beside the multipliers of their rail,
and the accumulator registers beside the gradient sum. A placement script
puts them on computed sites before global placement, and they must end
within 2 um of those sites after routing.

8 Layers and power
==================

Tiles route signals on M1 to M6 and the top on M1 to M7, where M7 is used
over the tiles only for vertical top nets. M8 and M9 carry power. The
tile's grid has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top's grid is an M8 and M9 mesh, dropped to the tiles' M6 pins
and to the top's own rows.

The chip feeds the slice from its bump array, each rail's bumps on a 50 um
pitch. Each bump is modelled as source points on the M9 straps under its
pad. The static drop limit of 3% per rail is shared as 0.5% in the tile and
2.5% in the top, because the drops of the two levels add.

9 Verification
==============

A cycle-accurate model, written from the interface document, generates the
stimulus and expected results of every bench run. The self-checking
slice bench and the tile bench replay them and compare every output bit.
The workload run holds valid high with adaptation on and prints the figures
below, which the top's limits hold as goals.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
     - Goal
   * - ``FIGURE samples_per_cycle N``
     - equalized samples at ``dout_*``, all rails, per core cycle
     - at least 16
   * - ``FIGURE latency_cycles N``
     - edges from sampling a word at ``din_*`` to launching it at ``dout_*``
     - at most 12

The sign-off command checks the rest at both levels. The project's own
scripts cover the scan shift simulation of every chain, the four-state
reset simulation, flat timing and skew across the hierarchy, the SLVT share
at each level (at most 32%), tile utilization and channel widths,
bit-slice register displacement, and idle power against full load (at most
15%).
