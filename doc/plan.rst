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
     - FIR products of each rail summed in carry-save form, cube values (S2)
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
form and S4 completes the sum together with the kernel products. From
release 1.4 the tree starts in S2 with each rail's products (section
11.2). S5 takes
the decision from thresholds on the sum and selects the error among four
candidates computed in parallel, instead of rounding, slicing and
subtracting in series.

The cube of an 8-bit sample is a fixed function of 8 bits and is computed as
logic in S2. The FIR operands and the cube values are written into a store
as their word enters S2 and read as it enters S5 (section 11.3), to meet
their error at S5, and the accumulators update at the edge after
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
reset. At idle only these registers stay clocked: in each tile the stage
valids, the forwarded write and read flags and the operand store's slot
counter (section 11.3), and in the top the resets and their synchronizers,
the strap synchronizer, the port valids, the sweep control, the engines'
read, write and gradient flags with their prefetch select, the broadcast
valids, the core side of the ring handshakes and the ring. The spare flops
of both levels are clocked too (section 10.3). The idle clock check holds
both levels to this list.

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

10 Spare cells
==============

From release 1.3 both levels carry spare cells, so that a later change can
be made in the metal and via layers alone, after the base layers are
fixed. A spare is an unused cell whose inputs are tied and whose outputs
are open; a metal-only change reconnects its pins. Spares stand in
clusters. Each cluster of the grid holds every kind of its level, so that a
change near any gate finds every kind within a stated distance. From
release 1.7 the top also holds clusters sized by a gate form beside the
registers that the form reads (section 10.6).

10.1 Kinds and counts
---------------------

The kinds follow each level's gate mix and the changes that its logic
would need. The tile is arithmetic: full adders are a seventh of its cells,
and its other logic is AND-OR and OR-AND gates, XOR and XNOR on sum bits,
inverters and buffers. The top is control and registers: enables, muxes
of settings and broadcast words, comparators and counters. Both levels get
inverters (a pair also makes a buffer or restores a polarity), NAND2 and
NOR2 (any small function with the inverters), AOI22 and OAI22 (AND-OR and
OR-AND in one stage), XOR2 (a compare, a parity or an inverted term), AO22
(a 2:1 multiplexer with a spare inverter on its select, since the kit has
no MUX2 cell), a BUFx4 at a middle drive (a long or heavily loaded net) and
the level's scan flop, ``SDFHx1``. The tile adds a full adder, ``FAx1``,
for a changed sum or carry. The top adds a second flop instead, since its
changes are more likely to need a register (a delayed enable or a held
flag) than an adder. Every spare is RVT, the flavour of most of both
levels' logic; a change that needs speed can still swap a spare's flavour
in the base layers, which is not a metal-only change. The gates are the
kit's smallest sizes that the flow allows (the platform bars the ``xp``
sizes), but for the inverter: ``INVx2`` rather than ``INVx1``, so that a
spare inverter, or a pair used as a buffer, can drive a net of a few loads
across a cluster's reach; the buffer is the middle drive for longer nets.

.. list-table:: One cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Tile
     - Top
     - Area each (um2)
   * - inverter
     - ``INVx2_ASAP7_75t_R``
     - 2
     - 2
     - 0.05832
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 2
     - 0.08748
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 2
     - 0.08748
   * - AOI22
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 1
     - 0.14580
   * - OAI22
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 1
     - 0.14580
   * - XOR2
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - 1
     - 0.16038
   * - AO22 (multiplexer)
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - 1
     - 0.13122
   * - full adder
     - ``FAx1_ASAP7_75t_R``
     - 1
     - 0
     - 0.20412
   * - buffer
     - ``BUFx4_ASAP7_75t_R``
     - 1
     - 1
     - 0.10206
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 2
     - 0.36450
   * - tie cell
     - ``TIELOx1_ASAP7_75t_R``
     - 2
     - 2
     - 0.04374
   * - **cluster**
     -
     - 15 cells, 1.80792 um2
     - 15 cells, 1.96830 um2
     -

The tile has 20 clusters, 300 cells and 36.16 um2: 1.16% of the routed
tile's 3,124.89 um2 of cells in run R14, and 0.756% of its core. The top
has clusters where its own logic is, one for each 1,000 logic cells of a
grid square (section 10.2); on the placed top of release 1.3 that query
gives 39 clusters, 585 cells and 76.76 um2, 2.47% of the top's own
3,112.7 um2 of cells in run R16. The clusters of section 10.6 add 52
cells and 4.20 um2, which bring the top of release 1.7 to 637 spares and
80.96 um2. Designs commonly carry one to three percent. The tile
stays near the low end because its outline is frozen and its utilization
margin is under a point, and its clusters stand closer together, so that
a change reaches each kind within a short wire; the top, whose rows are
mostly empty channels, takes the upper half of the range, because its
clusters are far apart and a change there more often needs two of a kind.

Spares are counted apart from the size estimates of section 2 and the
synthesized figures of the tile and the top: they come from the layout
flow, not from the RTL. Sign-off's cell counts and utilization of the
routed levels include them.

10.2 Clusters
-------------

Spares are placed by a scripted step of each level's placement stage,
after global placement, by a query on a grid:

- The tile's grid is 5 columns by 4 rows over its core (16.11 x 14.85 um
  squares). The top's is 7 columns by 5 rows over its die (56.59 x 57.24 um
  squares).
- In each square the logic cell nearest to the square's centre, among the
  square's logic cells, gives the cluster's place; a square without logic
  gets no cluster. Logic cells are every standard cell but taps, fill and
  ties; the tiles are not logic of the top. The tile's bit-slice registers,
  which an earlier stage fixes in place, stay out of the query, so that its
  clusters stand among the free logic that a change would touch.
- In the top, whose logic is crowded into its east column (half of its
  logic cells in a fifth of its squares), a square gets one cluster for
  each 1,000 logic cells in it, rounded up, in equal parts along its longer
  side, each at the logic cell nearest to its part's centre. The east
  column's squares thus hold several clusters each, beside the LMS
  engines' broadcast registers and the ring side, where a change to the
  control is most likely. The tile's squares hold under 1,000 logic cells
  of free logic each and get one cluster.
- The cluster's cells are put at that place and legalized with the rest of
  the design, so they stand in the rows around it. Once legal, they are
  fixed in place: the repairs of later stages would otherwise drag a
  cluster, whose only nets are its ties and the flops' clock, tens of
  micrometres away (seen on the first tile build of release 1.3, where one
  cluster moved 34 um during the clock tree stage). In the tile every square
  holds logic, so the clusters lie inside the frozen outline on the grid. In
  the top the logic lies in the west and east columns and in the channels,
  so its clusters stand there: beside the LMS engines and broadcast
  registers of the east column, at the core side and ring side at its
  south end, by the input ports of the west column, and along the
  channels.

The distance bound is the one that a change can count on: every logic cell
of a level lies within 15 um (tile) or 50 um (top) of a spare of each kind,
measured between cell centres in the routed layout. On the routed layouts of
release 1.2 the query gives at most 11.2 um in the tile and 44.7 um in the
top, and on the first placed tile of release 1.3, with the registers out of
the query, 13.6 um; the bounds leave room for legalization and for the
cells that the tree and repair add after the spares are placed.

10.3 Ties, outputs, flops and scan
----------------------------------

- Each cluster's spare inputs are tied low by its own two ``TIELOx1``
  cells, each driving at most 16 inputs (31 in a cluster), so a tie net
  stays inside the cluster and a change that frees a spare pin touches one
  short net. Low ties leave each spare gate in a fixed state and draw no
  current through a floating gate; a high input needed by a change is made
  with a spare inverter or NAND2, or by moving the pin to a supply rail in
  metal.
- Every spare output stays open: no net, so no spare loads a driver or
  switches.
- Spare flops are clocked at a clock's root before the tree is built, so
  the tree builder balances them as sinks like any register. A change that
  uses one then needs no clock edit and meets the skew of the level's other
  registers; a flop clocked later from a nearby leaf would come at an
  unbalanced latency, where the tile's hold margin is a few picoseconds.
  Each flop takes the root of a register near it: the first flop of a
  cluster that of the nearest register, the second (top only) that of the
  nearest register on another clock within the reach bound, where there is
  one. The root is the clock port behind the register's clock pin, through
  clock gates. The tile has ``clk`` alone; in the top, clusters beside the
  ring side get a ``ring_clk`` flop, so that a change to the ring side's
  registers finds a flop on its own clock. The cost is their clock pins: 20
  flops in a tile and 78 in the top, about 2 uW each at TT, which the power
  figures carry. A spare flop far from any register of its clock stretches
  its tree; the flat skew check covers it.
- Spare flops are not on a scan chain. Their data, scan data and scan
  enable inputs are tied low and their output is open, so that no spare
  output is loaded and the chains, their lengths and the shift timing stay
  those of the logic. A change that uses a spare flop can take it into a
  chain in the same metal change. The scan checks exempt a flop named as a
  spare from the chains only while its data, scan data and scan enable
  pins are tied and its output is open; a spare flop put to use must join a
  chain, or the checks fail.
- Spare gates and their ties are marked ``dont_touch`` so that repair
  neither removes, resizes nor buffers them. Spare flops are left free,
  because the tree builder must connect their clock pins; with their output
  open and data tied, repair has nothing to do on them.
- Spare names are ``spare_c<column>_r<row>_s<part>_<kind>_<n>``: the
  cluster's grid square and its part of the square, the kind and the
  cell's number in the cluster, ties included (``spare_c2_r1_s0_inv_0``,
  ``spare_c2_r1_s0_tie_0``), so that a change list and the spare check find
  them and no name is the start of another. A tie's net is the tie's name
  with ``_net`` (``spare_c2_r1_s0_tie_0_net``), since a netlist may not
  give a cell and a net one name.

10.4 Utilization
----------------

The tile's utilization bounds of section 7 gain a spare allowance computed
from the count above, before any run with spares: 36.16 um2 of 4,785.74
um2 of core is 0.756%. Section 7 rounds each allowance up to a quarter
point, which gives 1.00 point; the remainder of 0.24 point (11.5 um2) also
holds the tree buffers that the 20 spare flops bring. The placed bound
becomes 65.10% and the routed bound 67.10%.

10.5 Checks and metal-only changes
----------------------------------

A short own check reads each level's routed DEF and holds it to this
section: the count of each kind in each cluster, every spare input but a
flop's clock tied to a tie cell of its cluster, each tie cell's fan-out,
no spare output connected, cluster spread, and the distance bound for
every logic cell and every kind. On the top it also holds the spares'
share of the level's own cells, fill aside, to one to three percent, and
every gate form of section 10.6 to its count and reach. It holds a level as built, before any
metal-only change: a change that uses spares leaves their clusters short
of a kind, and its own sign-off configuration and change report then
stand for it.

A scripted metal-only stage takes a change list (spares to use, pins to
connect and disconnect) and makes it on a routed level. The router moves
the wires of untouched nets to make way for new ones, fixed or not, so the
stage routes in a scratch session in which every other net is a special
net whose shapes stand as special wires, which the router only avoids; the
touched nets' new wires, and only theirs, are then spliced into the
changed layout. No cell is added, moved or resized, fill stays, and the
layout, abstract, netlist, parasitics, GDS and timing views are written
again.

The first change on the top's spares, ECO 2 of release 1.6, found the
limit of this plan (review finding ECO2-11). It decodes the 32 step bits of
the core side's settings registers, which stand within 8 um of each other,
and needs 16 two-input gates there on nets that also carry same-cycle
paths. The squares' rule gives the core side 3 clusters within 50 um at
1.2 GHz, so the metal-only forms hung up to 128 um of wire on those nets
and missed setup. The change was made with eight new cells beside the
registers and spares for the rest (run R23). With the spare check's own
counts, the change leaves the reach of every kind unbroken; the spares it
uses are left out of count and reach (section 10.5 check with the change's
list). Section 10.6 sizes the top's spares for that form.

10.6 Clusters beside the settings registers
-------------------------------------------

The grid's rule counts logic cells by square. At 1.2 GHz it left 3
clusters within 50 um of the core side's 32 step bits, where the
metal-only form of ECO 2 needs 16 two-input gates (finding ECO2-11). From
release 1.7 the top's placement stage reads the gate forms in
``flow/spare_forms/`` and places, for each rail of a form, one cluster that
holds exactly that rail's gates, beside the registers that the form's
``near`` line names. The one form is ``eco2_metal_only.txt``, the
metal-only form of ECO 2, whose near registers are ``u_core_side.settings``.
The count follows from the form, as the following table shows: each rail's
copy takes the gates listed, in the cells of section 10.1, and the form has
four rails.

.. list-table:: Clusters of the metal-only form of ECO 2
   :header-rows: 1

   * - Kind
     - Gates of one rail
     - One cluster
     - Four rails
   * - NAND2
     - ``tap_low_n``, ``tap_high_n``, ``kernel_low_n``, ``kernel_high_n``
     - 4
     - 16
   * - NOR2
     - ``tap_held``, ``kernel_held``, ``seen``
     - 3
     - 12
   * - inverter
     - ``kernel_slot``, ``return_seen_n``
     - 2
     - 8
   * - AO22
     - ``held``
     - 1
     - 4
   * - buffer
     - ``held_drive``
     - 1
     - 4
   * - tie cell
     -
     - 2
     - 8
   * - **total**
     -
     - 13 cells, 1.04976 um2
     - 52 cells, 4.19904 um2

Clusters of the grid's kinds would have needed eight, one for each two
NAND2: 120 cells and 15.75 um2, which would bring the placed top at
1.2 GHz to 3.28% of its own cells, above the three percent of section 10.1. The
form's clusters hold only the kinds that it needs, and the grid's clusters
nearby supply the rest. The two gates of the seen flag read the engine's
``gradient_seen`` and stood by the engines in release 1.6. They are
counted here as well, because they chain to the buffer, at a cost of 8
cells (0.58 um2).

Each cluster is centred on the logic cell whose farthest source is
nearest. The sources are those that the rail's copy reads from the near
registers, each measured to the nearest pin of its net or, where the form
allows copies, of a copy behind non-inverting buffers, because a metal
change taps the net rather than the register. The middle of the registers
would not do: at 1.125 GHz the step bits of rails 0 and 2 stand in two
channels about 70 um apart, north and south of a tile of column 3. The
cluster is named for the next free part of its grid square
(``spare_c6_r0_s3`` and on), and it is legalized, tied and fixed in place
as the grid's clusters are (sections 10.2 and 10.3).

The spare check reads the same forms. For each rail in turn, it gives every
gate its own free spare of the gate's kind within 50 um of each source that
the gate reads from the near registers, measured as above, and of the spare
of each gate that it chains to, as input or as load. It tries a whole copy
in one cluster first, and otherwise goes gate by gate over every cluster.
Sources outside the near registers (the copies of ``prefetch_kernel``'s
select and the engines' ``gradient_seen``) and the sinks are not held to a
distance, but every register that the form names must be found as one
register of the layout, and a line of the form that cannot be read fails
the check. The choice is greedy, so a failure can miss a choice that
exists; it is then a failure all the same. The check's fault takes the
spares that the form's gates took out of the layout, which leaves the
registers as the grid alone would, and the check must fail on the form's
lines.

The figures of the following table come from the routed top of each grade
in run R27. A distance is the farthest of a rail's gates from a source or
from a gate that it chains to.

.. list-table:: Metal-only form of ECO 2 on the routed top
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.2 GHz
   * - rail 0, farthest (um)
     - 22.9
     - 3.6
   * - rail 1, farthest (um)
     - 2.5
     - 3.8
   * - rail 2, farthest (um)
     - 48.9
     - 4.8
   * - rail 3, farthest (um)
     - 1.8
     - 2.5
   * - gates on spares, release 1.7
     - 44 of 44
     - 44 of 44
   * - gates on spares, routed top of release 1.6
     - 38 of 44
     - 29 of 44
   * - spares' share of the top's own cells
     - 2.38%
     - 2.49%

Rail 2 at 1.125 GHz keeps 1.1 um of the reach: its step bits stand on both
sides of the tile, and the nearest place to all of them is in the east
column beside it. A later relayout that parts them further leaves no place
within the reach, and the check then fails.

11 Register power
=================

Release 1.3 misses the power goals of the tile (12.5 mW) and the slice
(213.4 mW) with the tile at 12.69 mW and the slice at 216.93 mW (run R18).
The tile's registers take 5.31 mW of that, 41.8%, and most of their power
is in the clock pins, which every register of a stage pays for each word,
whatever its data. The slice's figure is 16 tiles and the top's own cells
(13.90 mW), so 1% below the slice's goal needs the tile at or below
(0.99 x 213.4 - 13.90) / 16 = 12.33 mW. Release 1.4 moves two register
groups to narrower cuts of their paths. No port output changes its cycle,
and the coefficients in use, the interface specification's port
behaviour, the reference model and the cases stay as they are.

11.1 Register groups
--------------------

The following table gives each register group of run R18 above 0.1 mW, the
cut of the pipeline at which it stands, the narrowest other cut of the same
path, and the logic depth on either side at SS. Depth is the worst setup
path into the group's data pins and out of its clock pins in the placed
tile of release 1.3, from the launching edge with ideal clocks, func mode
(``make tile-depth``). Synthesis and repair size each stage to the clock,
so a depth near 800 ps says that the stage is full, not how deep its logic
is, and a cut is judged by a trial build.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - mW (R18)
     - Cut
     - Narrower cut, bits
     - Depth in, out (ps)
     - Expected saving (mW)
     - Taken
   * - ``u_fir.product_q``
     - 504
     - 0.904
     - S2, after the 28 multipliers
     - S2 after each rail's seven products summed in carry-save form, 180
     - 819, 803
     - 0.58, the registers alone
     - yes
   * - ``u_gradient.acc_q``
     - 496
     - 0.779
     - accumulator state
     - none
     - 794, 767
     - --
     - no
   * - ``sample_q``
     - 320
     - 0.692
     - S0, drives ``sample_out``
     - none
     - 462, 294
     - --
     - no
   * - ``u_window.operand_q``
     - 224
     - 0.567
     - S1, after the window selection
     - none, since S0 holds 320
     - 715, 819
     - --
     - no
   * - ``u_gradient.operand_s2_q`` to ``operand_s4_q``, ``cube_s3_q`` and
       ``cube_s4_q``
     - 720
     - 1.232
     - operand delay from S1 to S5
     - a store of three slots, one written for each word, 248 clocked a word
     - 205, 157
     - 0.55 to 0.75 with the store's multiplexer
     - yes
   * - ``u_gradient.operand_s5_q``
     - 224
     - 0.431
     - S5, into the gradient products
     - none
     - 157, 794
     - --
     - kept, loaded from the store
   * - ``u_slicer.result_q``
     - 48
     - 0.116
     - S5, drives ``result_out``
     - none
     - 636, 277
     - --
     - no

The accumulators are state, and the sample, operand and result registers
stand at the narrowest cut of their path or drive a port. A cut of the FIR
path before the multipliers would put them and the whole tree into S3.

11.2 FIR rail sums
------------------

S2 holds each rail's seven products summed by a 3:2 tree into a carry-save
pair of 23 bits (``rail_sum_q``, ``rail_carry_q``), four pairs of 45 bits
in place of 28 products of 18. The products stay in offset binary, so the
seven terms lie below 2^18 and bits 22 to 20 of both vectors are always 0.
Those 24 registers stay. With only bits 19 to 0 of the sum and 19 to 1 of
the carry registered, the tile took 71 um2 and 0.22 mW more in one
synthesis (run R19). The growth lay in the gradient accumulators, which no
path joins to the rail registers, and came from synthesis drawing its
cells anew for the changed text: over seven other draws the narrower text
averaged 3.5 um2 smaller, and the registers themselves are 7.3 um2 and no
measurable power (run R21). S3 reduces the four pairs and the offset
constant to the same carry-save pair as before, in four levels where it
had eight. The products
still take the coefficients held after the word's S1 edge.

11.3 Operand store
------------------

The gradient of a word needs its FIR operands and cubes at S5, three edges
after S2. In release 1.3 they shift through one register a stage
(``operand_s2_q`` to ``operand_s5_q``, ``cube_s3_q`` to ``cube_s5_q``), so
each word clocks 968 register bits on its way. From release 1.4 the word's
224 operand bits and 24 cube bits are written once, as it enters S2, into
one of three slots of a store, and read into ``operand_s5_q`` and
``cube_s5_q`` as it enters S5. Each word then clocks 496 bits.

The pipeline never stalls, so a one-hot slot counter (``slot_q``) that
turns at every edge with a word in S1, S2 or S3 names a word's slot both
when it enters S2 and three edges later when it enters S5. A word that
enters S2 at edge ``e`` stands in S1, S2 and S3 just before edges ``e``,
``e + 1`` and ``e + 2``, so the counter turns exactly three times before
the word's read at ``e + 3``. The counter holds when no word stands there,
so that its select nets hold at idle. At most three words stand in S2 to S4, and
when all three slots are full the read and the write of one edge meet on
one slot, and the read takes the value before the edge. ``rst`` sets the
counter to slot 0. Each slot has its own clock gate, enabled by the S1
valid and its counter bit. The read is an AND-OR of the slots selected by
the counter and the S4 valid, so it holds still between words and at idle.
The cubes are written from the cube table's output, the value that
``cube_q`` takes at the same edge.

The read adds about two gate levels to the path into ``operand_s5_q``,
which had 617 to 671 ps of slack at placement, and each ``operand_q`` net
drives three slots where it drove one register. The path from
``operand_s5_q`` into the accumulators is unchanged.

11.4 Savings and costs
----------------------

The following table gives the trial builds that decided the cuts, each
synthesized, placed and routed in a scratch checkout and priced by the
sign-off command's power check at TT (run R19).

.. list-table::
   :header-rows: 1

   * - Tile
     - Power (mW)
     - Synthesized area (% of core)
     - Routed utilization (%)
   * - release 1.3
     - 12.69
     - 60.35
     - 66.25
   * - store
     - 11.93
     - 60.41
     - 67.04
   * - store and FIR rail sums
     - 11.63
     - 61.08
     - 67.64

The store saved 0.76 mW in its trial, about the 0.55 to 0.75 mW that the
registers' clock, data and select power gave beforehand, and the FIR rail
sums 0.30 mW, less than the 0.58 mW of their 324 register bits because
the rail trees switch in S2. The trials turned the counter at every edge;
the release holds it at idle (section 11.3). The store adds 30 registers
(998 against 968) and a three-way multiplexer of 248 bits, and the rail
sums take the FIR registers of S2 from 504 to 180.

The tile's utilization bounds of section 7 follow from the new netlist by
their formula. The 1.4 synthesis gives 2,725.48 um2, and 61.25% of the
core with its 2,820 registers at the size of their scan twins, so the
placed bound is 66.00% and the routed bound 68.00%.

The 20 spare flops of the tile take 27 uW, clocked at the root so that a
metal-only change can use them (section 10.3). A clock gate draws about
0.85 uW on its own clock pin, so a gate for each flop would save about
10 uW, and one gate for all 20 would clock all of them for a change that
uses one. A flop put to use would also need the gate's enable and test
enable rewired. The spare flops therefore stay on the root.

11.5 Full-load power
--------------------

From release 1.7 the power goals are judged at full load. The tile is
priced on ``tile_load``, the ports of one tile of the running slice over
the slice's power window, where a word, a coefficient write and a gradient
read arrive on every cycle (verification plan, section 4). The top's own
cells are priced over the same 1,000 cycles of the workload case. At full
load every stage clock gate is open, so the register stages of section
11.1 pay their clock pins on every cycle, and the release 1.6 tile drew
13.377 mW at 1.125 GHz and 14.385 mW at 1.2 GHz (run R26), of which its
registers took 5.18 and 5.51 mW and its clock tree 1.45 and 1.63 mW.

The flow takes two changes (run R28). Threshold voltage recovery after
the repair on global routes also moves LVT cells to RVT and includes the
registers, and synthesis and layout price switching power on the
full-load dump. At 1.125 GHz synthesis weighs 1% of power as 20% of area.
At 1.2 GHz a weight of 5 already cost the tile its setup, so that grade
keeps a weight of 1. An RVT clock tree cost 23 ps of setup and more power
in repair, and is not taken. The tile's registers, stages and widths are
those of sections 11.1 to 11.3, since a cut of the pipeline would change
port behaviour that the interface specification fixes.

The following table gives the goals and the release figures at TT
(run R29).

.. list-table::
   :header-rows: 1

   * - Level
     - Goal, 1.125 GHz
     - Release 1.7, 1.125 GHz
     - Goal, 1.2 GHz
     - Release 1.7, 1.2 GHz
   * - tile on ``tile_load``
     - 12.5 mW
     - 12.865 mW
     - 13.33 mW
     - 14.082 mW
   * - slice, 16 tiles and the top's own cells at full load
     - 213.4 mW
     - 220.79 mW
     - 227.6 mW
     - 242.02 mW

Both goals are missed at both grades and stand in ``signoff/pending``
with these figures.

12 Speed grade at 1.2 GHz
=========================

The 1.2 GHz grade runs the same RTL at a core period of 833.3 ps, a symbol
rate of 153.6 GBd at 128 samples per rail per cycle, on the outlines, pins
and pin order of release 1.4. Its limits are the specification's for the
grade. The slice's west, east, north and other synchronous budgets are
those of 1.125 GHz scaled with the period, and the ring budgets, scan
shift, uncertainty, layers, drop shares, cell ceilings and outlines are
unchanged. The power goals keep the energy per sample of 1.125 GHz, 13.33
mW for the tile and 227.6 mW for the slice at TT on the workload.

12.1 Build
----------

``GRADE=1200`` on any make target builds the grade under ``build/g1200``
and signs it off with ``signoff/eq_tile_1200.toml`` and
``signoff/shamal_eq_1200.toml``. Both constraint files take the grade and
give its period and port budgets, and the flow's settings are those of
1.125 GHz but for the synthesis effort (section 12.3). A case holds its core
period, so the grade replays the vectors of ``tests/cases`` from
``tests/cases_1200``, whose ``info.hex`` files give 832 ps, the multiple of
4 ps next to 833.3 ps (``make grade-files``). The testbench runs the ring
clock at 22.5 core periods, 18.72 ns at this grade, so the grade's design
descriptions and constraints give ``ring_clk`` 18.72 ns. Sign-off's bench
check fails a design description of 20 ns against that run (run R21).

12.2 Paths of release 1.4 at 833.3 ps
-------------------------------------

The routed layouts of release 1.4, timed at the grade's period, left the
paths of the following table below zero at SS (run R21). The depth is the
worst input slack of the group on the placed 1.4 tile with ideal clocks,
less 55.6 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Ends below 0
     - Worst (ps)
     - Input slack at placement (ps)
   * - tile S2, ``u_fir.rail_sum_q`` and ``rail_carry_q``
     - 44
     - -22.8
     - -33.4
   * - tile S5, ``u_gradient.acc_q``
     - 18
     - -5.6
     - -31.5
   * - top, ``bc_in_*`` into the broadcast capture registers
     - 3
     - -12.4
     - --
   * - top, broadcast registers to ``bc_out_*``
     - 8
     - -9.1
     - --

Every tile stage from S2 to the accumulators is full at placement, and
repair left only these two. No register-to-register path of the top and
no east output fell below zero. The east outputs keep at least 4 ps at
375 ps.

12.3 Closure by class
---------------------

The fixes were tried in order of cost: register sites, floorplan, clock
tree, repair and threshold voltage, and the RTL last. The grade needed no
RTL change and no change of floorplan or register sites.

Tile stages
  Synthesis at the grade's period missed the clock by 41 ps by its own
  estimate of the layout and gave a smaller, slower netlist, which left
  repair 3.2 points of the core where the routed bound allows 3.0. At high
  effort it meets the clock by its estimate (+2 ps), and after repair the
  tile meets setup with 9.4% of its cells in SLVT. A clock change that put
  the coefficient word gates on the root net, to launch the coefficient
  registers 35 ps earlier, lost 17 ps on the root net's wires and was not
  taken (finding G-3).

Tile utilization
  The bounds of section 7 follow from the grade's own synthesis (60.38%
  of the core with the scan twins), 65.13% placed and 67.13% routed. Hold
  repair pads only the ends that miss their margin, which took the hold
  cells from 1,054 to 688 (1,196 in the first trial).

Broadcast inputs of the top
  The window of ``bc_in_*`` holds setup at SS against 459 ps and hold at FF
  against a minimum delay of 0. The capture branch of the tree runs long
  wires, so the capture registers see the clock before the mean arrival
  at SS and after it at FF, and hold at FF asks for delay cells that cost
  2.2 times their fast delay at SS. The ECO steps the delay cells of any
  path short of 10 ps of setup down to smaller ones, each as far as its
  hold keeps 10 ps with flat timing's port margin counted.

Top internal paths
  ``u_core_side.returned_value`` takes an engine's integrator, through the
  forwarded LMS update, at one edge from the engines' far branches of the
  tree, and the engines' paths into their integrators and broadcast
  registers are as deep. Repair on global routes stopped 16 to 29 ps short
  of them, at the price by which the repair weighs area against period.
  The top's own cells fill a sixth of the room beside the tiles, so its
  repairs may pay 20% of area for 1% of period, and the ECO repairs setup
  again on the extracted wires before it repairs hold. Delay cells ahead of
  the returned value's gate closed its path too, but put its registers
  110 ps after the tree and the slice's skew at 192 ps, and were taken
  out.

12.4 Tile port budgets
----------------------

The rule of section 6 holds at the grade. An interface's budgets must add
up to at least 833.3 - 27 + 45 = 851.3 ps, and each interface loses 55.6
ps against 1.125 GHz. Each was split so that both sides keep the same
margin on the routed 1.4 tile, whose margins at SS were 114.8 and 97.8 ps
(sample), 111.9 and 60.2 (coefficient write), 47.3 and 52.4 (gradient
read), 106.3 and 93.2 (gradient sum) and 226.2 and 124.6 (result). The
gradient read keeps the least, about 22 ps a side. Its input budget falls
from 311 to 281 ps, although its index decode, select and add are the
widest logic behind a tile input, because its output side had as little
margin. The minimum delays and the hold rule are unchanged, with no
spare on any interface, as at 1.125 GHz. The budgets are listed in the
following table, in ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay, max and min
     - Output delay, max and min
     - Sum of the maxima
   * - sample
     - 411, 10
     - 441, -32
     - 852
   * - coefficient write
     - 373, 15
     - 479, -37
     - 852
   * - gradient read
     - 281, 15
     - 571, -37
     - 852
   * - gradient sum
     - 332, -13
     - 520, -9
     - 852
   * - result
     - 499, 20
     - 353, -42
     - 852
   * - scan
     - 281, -2
     - 353, -20
     - (shift only)
   * - control from the top
     - 290, 0
     - --
     - --

The scan ports' func budgets take the tightest of the others, since scan
paths are timed in ``shift`` alone, where every input has 6.1 ns and every
output 4 ns as at 1.125 GHz.

12.5 Threshold voltage
----------------------

Setup repair swaps cells to faster flavors and never back. At both grades
the flow now returns SLVT cells to LVT after the repair on global routes
wherever every slow scene keeps 20 ps of setup and every fast scene its
hold margin (``flow/recover_vt.tcl``). Registers, clock gates and clock
buffers keep their flavor. The SLVT share and the leakage of each grade
are given in the release notes.
