============================
Shamal-EQ integration notes
============================

Shamal-EQ is one slice of a 4x4 widely linear equalizer with
transmitter-nonlinearity compensation, in ASAP7 at a core clock of
1.125 GHz (888.9 ps), and in a speed grade at 1.2 GHz (section 12). The slice is one hardened block (``shamal_eq``) of
396.144 x 286.200 um, in which sixteen tiles (``eq_tile``) stand in a 4x4
array under the control top. An 800G coherent DSP at 144 GBd runs 32 slices
side by side. The ports are listed in the interface specification,
section 2, and the budgets are derived in the design plan, section 6.

1 Arraying the slices
=====================

All slices are the same hardened block. Each edge of the slice faces one
neighbour, as listed in the following table. Budgets are those of ``func``
mode and count from the mean clock arrival at the slice's registers. In
``shift`` all ports have a budget of 3 ns.

.. list-table::
   :header-rows: 1

   * - Edge
     - Faces
     - Ports
     - Budget
   * - west
     - its dispersion slice
     - ``din_valid``, ``din_xi``, ``din_xq``, ``din_yi``, ``din_yq``
     - input 356 ps
   * - east
     - its carrier-recovery slice
     - ``dout_valid``, ``dout_*``, ``dout_dec_*``
     - output 400 ps
   * - north
     - the broadcast chain to the other slices
     - ``bc_in_*``, ``bc_out_*``
     - input and output 489 ps
   * - south
     - the ring, resets, clocks, scan and strap
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``,
       ``strap_follower``, ``ring_in``, ``ring_frame``, ``ring_out``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - ring ports 8 ns on ``ring_clk``, scan ports 444 ps, resets and
       strap bounded to one period

The chip connects the slices to each other as listed in the following
table.

.. list-table::
   :header-rows: 1

   * - Signal
     - Connection
   * - ``strap_follower``
     - 0 on one slice (the leader), 1 on all others
   * - ``bc_out_*`` to ``bc_in_*``
     - a chain from the leader through all followers, north edge to north
       edge (section 3); the leader's ``bc_in_*`` are tied to 0
   * - ``ring_out`` to ``ring_in``
     - a daisy chain through all 32 slices on ``ring_clk`` (section 4)
   * - ``ring_frame``, ``ring_clk``, ``ring_rst_n``
     - common to all slices
   * - ``clk``, ``rst_n``, ``scan_en``
     - common to all slices
   * - ``scan_in``, ``scan_out``
     - 35 chains per slice (section 8), chained or muxed by the chip's test
       controller

2 Pins
======

The tables of this section are generated from the slice's LEF abstract and
made again by make whenever the abstract changes.

.. include:: slice_pins.rst

The broadcast pins stand at the east end of the north edge, above the east
column that holds the broadcast registers. Each lane ``r`` has a group of
``bc_in`` valid, index and coefficient pins with the ``bc_out`` group just
east of it, and the lanes repeat at about 4.46 um. ``clk`` and ``scan_en``
enter the south edge at the vertical channel between tile columns 1 and 2.
Chains 0 to 31 enter at the west end of the south edge, below the west
column. The ring, reset and strap pins, ``scan_in`` 32 to 34 and all
``scan_out`` pins stand at the east end of the south edge.

3 Broadcast chain
=================

3.1 Operation
-------------

One slice, the leader, adapts. For each write of row ``r`` that the
interface specification, section 6.2, marks for broadcast, the leader drives
lane ``r`` of ``bc_out_*`` for one cycle. A follower captures
``bc_in_valid`` at each edge, and a lane's index and coefficient only when
its valid is high. A word sampled on ``bc_in_*`` at edge ``e`` is driven on
``bc_out_*`` from edge ``e + 1``, two cycles behind ``bc_in_*`` at the pins,
whatever the follower's settings, and the follower loads the coefficient
into its integrator if ``freeze`` of rail ``r`` is 0 (the interface
specification, sections 6.2 and 6.3). From release 1.2 a follower's frozen
rail drops the loads; in releases 1.0 and 1.1 a follower loads whatever its
settings. The leader ignores ``bc_in_*``, so the chain must start at the
leader.

A write that the leader makes at edge ``n`` is loaded by follower ``i`` of
the chain at edge ``n + 2i``. The last of 32 slices loads it 62 cycles
after the leader, two sweeps of ``K = 31`` cycles. Followers do not adapt,
so this lag does not enter the LMS loop. A follower equalizes with the
leader's coefficients of ``2i`` cycles before, on every rail whose
``freeze`` is 0.

3.2 Timing between slices
-------------------------

Each link runs from the register behind ``bc_out_*`` in one slice to the
register behind ``bc_in_*`` in the next, and each slice counts its times
from the mean clock arrival at its registers. An output budget ``D`` lets
the output become valid ``888.9 - 27 - D`` ps after the clock, so the
output budget of 489 ps makes ``bc_out_*`` valid 372.9 ps after the
sending slice's clock. The next slice accepts ``bc_in_*`` until 489 ps
after its clock. The 116.1 ps between the two are left for the wire and
for the clock skew between the slices, where the sending slice's clock is
the later one. Both
minimum budgets are 0 ps, so ``bc_out_*`` changes no earlier than 8 ps
after the clock (the hold uncertainty) and ``bc_in_*`` may change from
0 ps on. The receiving slice's clock may then lag the sending slice's by
8 ps plus the wire's minimum delay. All figures keep the receiving slice's
setup uncertainty of 27 ps and hold uncertainty of 8 ps.

The routed slice has more margin than its budgets. The following table
gives the link's figures in ps from the budgets and from sign-off's timing
of the routed slice of run R14, in ``func`` mode (``make
doc-link-figures``). Each figure is the worst over the pins of its
direction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budgets
     - Run R14, SS
     - Run R14, FF
   * - ``bc_out_*`` valid after the sending slice's clock, latest
     - 372.9
     - 248.0
     - 120.1
   * - ``bc_in_*`` accepted after the receiving slice's clock, latest
     - 489.0
     - 512.3
     - 688.2
   * - left for the wire and the skew (setup)
     - 116.1
     - 264.3
     - 568.1
   * - ``bc_out_*`` change after the sending slice's clock, earliest
     - 8.0
     - 128.2
     - 68.3
   * - ``bc_in_*`` change accepted after the receiving slice's clock,
       earliest
     - 0.0
     - -77.2
     - -21.4
   * - lag of the receiving slice's clock allowed beyond the wire's
       minimum delay (hold)
     - 8.0
     - 205.4
     - 89.8

A link may therefore spend up to 264.3 ps at SS on the wire and the skew
between neighbouring slices, against 116.1 ps from the budgets alone. Hold
is tightest at FF, where the receiving slice's clock may lag the sending
slice's by 89.8 ps plus the wire's minimum delay. Release 1.0 (run R09)
left 349.4 ps and 90.5 ps: the top's ECO of release 1.1 pads the
broadcast inputs for flat hold, which takes some of their setup.

3.3 Readback of a follower
--------------------------

A follower's rail with ``freeze`` set keeps its integrators, so the host
can read its ``K`` coefficients back over the ring, one access per frame,
as one consistent set while the leader adapts. To read back a set equal to
the leader's in bits 15:6, freeze the leader's rail in one frame and the
followers' rails in a later frame: after its own freeze the leader still
writes the slots of reads already launched, six edges, and follower ``i``
receives each write ``2i`` cycles late. While frozen, the follower also
equalizes with the frozen coefficients. At one access per frame, a rail of
31 coefficients takes 31 frames, about 1.55 ms with 32 slices, and all four
rails 6.2 ms. After ``freeze`` clears, each coefficient takes the leader's
value again at the leader's next broadcast write of its index, within
``K`` cycles while the leader adapts on every slot. From release 1.6 a held
index is written only by a seed or the refresh (section 13). A leader whose rail is
frozen or idle, or that has no valid input, writes nothing, and the
follower keeps its values until then.

4 Register ring
===============

4.1 Frame
---------

The ring is a daisy chain of the 78-bit ring registers of all slices on
``ring_clk`` (50 MHz). ``ring_out`` of one slice drives ``ring_in`` of the
next, and ``ring_frame``, ``ring_clk`` and ``ring_rst_n`` are common to all
slices. The fields of a frame are given in the interface specification,
section 8.1.

The host shifts 78 bits per slice, most significant bit first, starting
with the slice farthest along the chain, and then raises ``ring_frame`` for
one ``ring_clk`` edge. At that edge each slice takes the settings, the
idle bit and the access that were shifted in, and loads its status into the
ring register. The status comes out during the next frame's shift, again
farthest slice first. A frame of 32 slices is 2,496 shifts and one strobe,
about 50 us at 50 MHz.

A slice takes new settings only while its settings transfer is idle, and a
new access only while its access transfer is idle and none is pending
(the interface specification, section 8.2). Bits 24 and 23 of the status
show the two transfers busy. A transfer crosses two two-flop synchronizers
each way, and an access also waits up to ``K`` core cycles for the slot of
its index, so a transfer ends within a few ``ring_clk`` cycles, far sooner
than the next frame of 32 slices.

4.2 Timing between slices
-------------------------

The ring ports have budgets of 8 ns each way on the 20 ns period. By the
rule of section 3.2 an output becomes valid 11,973 ps after the clock while
the next slice accepts its input only until 8,000 ps, so the budgets alone
leave no time for the link. The link is closed by the slice's actual times.
In sign-off's timing of the routed slice of run R14 at SS, ``ring_out`` is
valid 210.1 ps after the mean ``ring_clk`` arrival, and every path from
``ring_in`` has at least 11.4 ns of setup slack over its budget, which
leaves more than 19.2 ns for the wire and the skew. At FF, ``ring_out``
changes no earlier than 84.1 ps after the clock and ``ring_in`` accepts a
change 27.5 ps before the receiving slice's clock. The receiving slice's
``ring_clk`` may therefore lag the sending slice's by 111.6 ps plus the
wire's minimum delay.

5 Clocks
========

The clocks of each mode are listed in the following table. They are
asynchronous to each other, and all crossings between them are inside the
slice (the design plan, section 5).

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Pin
   * - ``clk``
     - 888.9 ps
     - 10 ns
     - south edge, at the vertical channel between tile columns 1 and 2
   * - ``ring_clk``
     - 20 ns
     - 10 ns
     - south edge, beside the ring pins at the east end

Outside a reset and a parked slice, ``ring_clk`` may stop between any two
edges, and the ring and its transfers continue when it runs again.

The slice's trunk carries ``clk`` up the channel between tile columns 1
and 2 and along the four horizontal channels to the tiles. Port budgets
count from the mean clock arrival at the top's own registers, as sign-off
times the slice. The chip's clock tree must therefore take the slice's
insertion delay into account, so that neighbouring slices and the
dispersion and carrier-recovery slices meet the skew that section 3.2 and
their budgets allow. Each slice is timed with 27 ps of setup and 8 ps of
hold uncertainty and 5% on-chip variation on cells and nets.

The insertion delay of each clock from its pin to the slice's registers is
stated by the slice's Liberty view of each corner and listed in the
following table, in ps, for run R14. The earliest and the latest register
bound the spread. The view agrees with the routed slice's own timing within
0.01 ps on these figures (``check-views``).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, earliest
     - SS, latest
     - FF, earliest
     - FF, latest
   * - ``clk``
     - 370.2
     - 442.6
     - 221.2
     - 270.9
   * - ``ring_clk``
     - 117.7
     - 132.3
     - 69.7
     - 78.2

6 Resets
========

Both resets are asynchronous, active low and synchronized inside the slice
(the interface specification, section 7). Both clocks must run while a
reset is asserted, because the functional registers reset synchronously.
The power-up order is listed in the following table.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
   * - 1
     - Assert ``rst_n`` and ``ring_rst_n`` together.
   * - 2
     - Hold ``rst_n`` low until three ``ring_clk`` rising edges have passed
       with ``ring_rst_n`` low, and for at least 40 ns.
   * - 3
     - Release ``ring_rst_n`` and ``rst_n``, in either order.
   * - 4
     - Shift a whole frame through every slice, with ``freeze = 0`` on
       every follower's rails and the leader's settings as wanted, and
       strobe ``ring_frame``.

A later core reset alone must hold ``rst_n`` low for at least 40 ns (two
``ring_clk`` periods), so that the ring side sees it and sends its settings
again once the core is out of reset. After ``rst_n`` rises, the slice drops
input words for ``K + 10`` core cycles (41 at seven taps) while it writes
all coefficients to its tiles. ``dout_valid`` and ``bc_out_valid`` are low
through the reset and until their first word after it.

Both resets load the safe settings, in which every rail is frozen (the
interface specification, section 8.4). From release 1.2 a follower
therefore takes no broadcast load after power-up until step 4 clears its
rails' ``freeze``, just as the leader adapts only after the same frame.
Firmware written for release 1.1 that shifts ``freeze = 1`` into a
follower's rails, for example by shifting back the status it read after a
reset or by copying the leader's settings, leaves that follower at the
identity or at stale coefficients from release 1.2 on.

A core reset loads every integrator with the identity. The leader's refresh
after its reset broadcasts those values, so a core reset of the leader sets
every follower whose rails are unfrozen to the identity as well. A follower
reset alone also returns to the identity and runs with the safe settings
until the ring sends its held settings again: the ring raises its request at
the third or fourth ``ring_clk`` rising edge after ``rst_n`` rises, and the
core loads them two to three core cycles later (the interface specification,
sections 8.2 and 8.3). It takes each coefficient again only when the leader
broadcasts it, at an update, a seed or a refresh of the leader. The host can
restore it sooner by seeding it through the ring. A ring reset alone clears
the ring side and loads its held settings with the safe values, while the
core keeps running with the settings it holds, so a follower keeps loading.
The host must then shift a whole frame before its next strobe, since a
strobe sends the ring's settings fields to every core.

7 Strap and idle
================

``strap_follower`` is 0 on the leader and 1 on all other slices. It is
static, may change only while ``rst_n`` is low and enters a two-flop
synchronizer. The synchronizer is not reset, so the slice takes its role
from the strap's level during the reset.

In 400G mode the chip parks half its slices by setting the idle bit (bit 25
of the frame) through the ring. While idle is 1, the slice drops its input
words and no rail adapts. The follower's broadcast repeat, its seeds and
readbacks and, on every rail whose ``freeze`` is 0, its loads go on, so a
parked follower keeps the chain, and stays trained if its rails are left
unfrozen (the interface specification, section 8.5). Park followers with
``freeze = 0``. At idle only the control,
reset, ring and spare registers that the design plan lists in section 5
stay clocked, which an own check holds at both levels, and other clock
gates open
only for the broadcast repeats, loads, seeds and readbacks that go on. Both
clocks must keep running in a parked slice, because it repeats the
broadcast. Parking the leader stops adaptation in all slices, so the leader
must be a slice that stays active in 400G mode.

In run R22 (release 1.5) the idle check measured 8.39 mW against the
slice's full load of 221.50 mW (3.79%) at 1.125 GHz, and 9.84 mW against
237.29 mW (4.14%) at 1.2 GHz. Both figures come from gate-level
simulations of the whole slice at TT, and the full-load figure is the one
to budget (section 10.1). The idle slice is a leader with the idle bit set,
all rails frozen and no input, broadcast or ring traffic. A parked follower
that repeats broadcast traffic draws more. That case has not been measured.

8 Scan
======

In ``shift`` mode ``scan_en`` is 1, both clocks run at 100 MHz and every
clock gate is open. The slice has 35 chains, listed in the following table
with their lengths in the routed slice of run R14. The reset synchronizers
are not scanned.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Path
     - Flops
     - Polarity
   * - 0 to 31
     - ``clk``
     - chain ``i`` of each tile of row ``r``, from tile (``r``, 0) to tile
       (``r``, 3), as chain ``8r + i``
     - 1,557 for ``i`` = 0, 2 and 5, 1,561 for the others
     - inverted
   * - 32
     - ``clk``
     - the top's core registers
     - 1,581
     - inverted
   * - 33
     - ``clk``
     - the top's core registers
     - 1,582
     - true
   * - 34
     - ``ring_clk``
     - the ring registers
     - 192
     - true

Chains 0 to 31 each run through one row of four tiles, with 389 or 390
flops in each tile, and end on one of the top's own registers beside their
``scan_out`` pin. The slice holds 53,259 scan flops in all. Chains 0 to 32
return the complement of the bits shifted in. In ``func`` mode
``scan_en`` must be 0, and the scan outputs carry nothing.

9 Power
=======

The slice has one supply and no macros. Its grid is a mesh of M9 and M8
straps, dropped to the tiles' M6 pins and to the top's own rows (the design
plan, section 8). The chip connects its bumps to the M9 straps, which
section 2 lists with the other supply pins. The abstract also has pin
shapes where the M8 straps and the M1 and M2 row rails meet the west and
east edges.

Sign-off models the chip's bumps on a 50 um pitch for each rail, VDD at
(25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um from the
slice's south-west corner. Each bump is three points, 6 um apart, on each
M9 strap of its net under its 16 um pad, which gives 144 points for VDD and
210 for VSS. The drop below holds for bumps at these places. A chip whose
bumps fall elsewhere on a slice must check the drop again with its bump
map.

The static drop limit of 3% per rail is shared as 0.5% inside each tile and
2.5% in the top, because the drops of the two levels add. The results of
run R14 are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Static drop
   * - tile
     - 0.5%
     - 0.26%
   * - top
     - 2.5%
     - 1.91%
   * - both levels
     - 3%
     - 2.17%

Only static drop was checked, with ideal supplies at the bump points.
Dynamic drop has not been analysed.

10 Area and power
=================

The slice's area and power are listed in the following table, each with its
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - die
     - 396.144 x 286.200 um (113,376 um2), frozen with the RTL
     - R14
   * - tile outline, 16 tiles
     - 81.648 x 60.480 um (4,938 um2)
     - R14
   * - cell area of the top's own cells, spares included
     - 3,218.2 um2
     - R22
   * - cell area of one tile, spares included
     - 3,196.4 um2
     - R22
   * - full load at TT, whole slice at gate level on the workload case,
       the figure to budget
     - 221.5 mW: 16 tiles of 12.61 to 13.13 mW (205.6 mW in all) and
       15.9 mW of the top's own cells
     - R22, R24
   * - full load, whole slice at gate level
     - 183.6 mW at SS, 221.5 mW at TT, 288.4 mW at FF
     - R22
   * - full load at TT, sign-off
     - 195.7 mW: 16 tiles at the 11.385 mW of the tile's bench case and
       13.6 mW of the top's own cells
     - R22
   * - idle, whole slice at gate level
     - 11.4 mW at SS (6.22%), 8.4 mW at TT (3.79%), 10.6 mW at FF (3.66%)
     - R22
   * - leakage, whole slice at gate level, full load / idle
     - 4.34 / 5.16 mW at SS, 0.56 / 0.65 mW at TT, 0.34 / 0.39 mW at FF
     - R22

``make power-corners`` prices the gate-level simulations at SS and FF with
each corner's extracted parasitics. SS is the kit's 0.63 V at 100 C, where
leakage is about seven times that at TT. Release 1.0 took 237.1 mW by
sign-off and 243.6, 286.2 and 373.5 mW at SS, TT and FF at gate level
(run R10).

10.1 Power budget
-----------------

A chip's power budget must take the gate-level figure of the whole slice:
221.5 mW at TT for the 1.125 GHz grade and 237.3 mW for the 1.2 GHz grade,
or the SS and FF figures above where the budget is set at a corner. That
simulation runs the workload case on the routed netlists of both levels
with their extracted parasitics, and power is taken over cycles 4,000 to
5,000, within the case's sustained adaptation. There every tile receives
a word, a coefficient write and a gradient read on every cycle, as in a
leader whose rails adapt. Sign-off counts each tile at the power of
the tile's own bench case (``tile_xi``), a verification case with random
gaps, and its 195.7 mW is 25.75 mW (11.6%) below the gate-level figure.
Sign-off's figure is the one that the design's power goals are judged on.

The difference between the two figures is split in the following table
(run R24).

.. list-table::
   :header-rows: 1

   * - Part
     - 1.125 GHz (mW)
     - 1.2 GHz (mW)
   * - 16 tiles, at the slice's activity against the bench case's
     - +30.39
     - +32.25
   * - 16 tiles, with their outputs loaded by the top's wires against
       sign-off's 10 fF
     - -6.92
     - -7.44
   * - top's own cells, with the engines adapting in every cycle of the
       window against 62% of the cycles of the whole case
     - +2.28
     - +2.16
   * - gate level against sign-off
     - +25.75
     - +26.97

The tile's inputs and clock gates in the two runs are compared in the
following table. Figures are the share of cycles, except the toggles of
a sample bit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile bench case
     - Tile in the slice
   * - word on ``sample_valid_in``
     - 78.7%
     - 100%
   * - coefficient write on ``coef_wr_in``
     - 22.6%
     - 100%
   * - gradient read on ``grad_rd_in``
     - 30.9%
     - 100%
   * - ``grad_en_in`` high
     - 85.6%
     - 100%
   * - toggles of a ``sample_in`` bit per cycle
     - 0.46
     - 0.50
   * - pipeline stage clock gates open
     - 79%
     - 100%
   * - accumulator clock gates open
     - 68%
     - 100%

A tile in the slice draws 12.61 to 13.13 mW at 1.125 GHz and 13.54 to
14.10 mW at 1.2 GHz. Row 2 draws the most, and its coefficient values
toggle on 0.51 of their bits per cycle against 0.30 to 0.35 in the other
rows. Column 0 draws the least, because its gradient sum and result inputs
are tied. The tiles of column 3 spend less in their port buffers, because
the outputs that pass samples, coefficient writes and gradient reads east
drive nothing there. Neither the gate-level nor the sign-off
figure counts glitches, because both simulations run without cell delays.
The static drop of section 9 was computed with sign-off's tile figure and
has not been repeated at the gate-level one.

11 Hand-off views
=================

``make views`` builds the following views of both levels from a clean
checkout into ``build/views``. From release 1.3 both levels are built
from the sources with their spare cells, and the tile's and the slice's
LEF hold the same pins, pin order and outlines as in releases 1.1 to 1.3
(runs R17 and R19), so a chip team can take a later release in place of an
earlier one. The release note lists the views with their release.

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Slice
   * - GDS
     - ``eq_tile.gds``
     - ``shamal_eq.gds``
   * - LEF abstract
     - ``eq_tile.lef``
     - ``shamal_eq.lef``
   * - Liberty, SS, TT and FF, one corner a session
     - ``eq_tile_SS.lib``, ``eq_tile_TT.lib``, ``eq_tile_FF.lib``
     - ``shamal_eq_SS.lib``, ``shamal_eq_TT.lib``, ``shamal_eq_FF.lib``
   * - netlist and SPEF
     - ``eq_tile.v``, ``eq_tile.spef``
     - ``shamal_eq.v``, ``shamal_eq.spef``
   * - constraints of each mode, as read on the routed level
     - ``eq_tile_func.sdc``, ``eq_tile_shift.sdc``
     - ``shamal_eq_func.sdc``, ``shamal_eq_shift.sdc``

The slice's Liberty views are written from the constraints of ``shift``
mode without driving cells and without case analysis on ``scan_en``, so
they carry the arcs of both modes. The capacitance of each output pin is
the routed wire between the pin and its driver inside the slice, and the
load axis of the pin's clock-to-output and transition tables begins at
that value. A timer adds the pin's capacitance to the load outside, so the
tables give the driver and the wire together at every load. At 10 fF
outside, clock-to-output agrees with the routed slice within 1.25 ps at SS
and FF, and is at most 0.24 ps optimistic (``check-views``, run R14;
within 1.26 ps for the changed top of release 1.2, run R16; within 1.19 ps
and at most 0.10 ps optimistic in release 1.3, run R18; within 0.77 ps
and at most 0.21 ps optimistic in release 1.4, run R20; within 1.34 ps
and at most 0.22 ps optimistic at 1.125 GHz and within 0.88 ps and at
most 0.31 ps optimistic at 1.2 GHz in release 1.5, run R22). A timer that
left the capacitance of a driving pin out of the load would read these
arcs early, by up to 11.6 ps at SS (``scan_out[22]``). The view cannot
hold the bound of ``rst_n``, ``ring_rst_n`` and ``strap_follower``, which
the constraints set by maximum delays, and gives them plain setup arcs.

12 Speed grade at 1.2 GHz
=========================

The 1.2 GHz grade of the slice has the outlines, pins, pin order and
supply pins of the 1.125 GHz grade, so it drops into the same place of a
chip. ``make views GRADE=1200`` builds its views into ``build/g1200/views``
with the names of section 11. What differs for a chip team is listed in
the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz
     - 1.2 GHz
   * - ``clk`` period in ``func``
     - 888.9 ps
     - 833.3 ps
   * - ``ring_clk`` period in ``func``, in the constraints
     - 20 ns
     - 18.72 ns
   * - west input budget (``din_*``)
     - 356 ps
     - 334 ps
   * - east output budget (``dout_*``)
     - 400 ps
     - 375 ps
   * - north budgets (``bc_in_*``, ``bc_out_*``)
     - 489 ps
     - 459 ps
   * - other synchronous ports
     - 444 ps
     - 417 ps
   * - ring ports, scan shift, uncertainty
     - as at 1.125 GHz
     - as at 1.125 GHz
   * - full load at TT, whole slice at gate level, the figure to budget
     - 221.5 mW, a tile 12.61 to 13.13 mW
     - 237.3 mW, a tile 13.54 to 14.10 mW
   * - whole slice at gate level, SS / TT / FF
     - 183.6 / 221.5 / 288.4 mW
     - 198.0 / 237.3 / 308.8 mW
   * - full load at TT, sign-off, each tile at its bench case
     - 195.75 mW, 16 tiles at 11.385 mW
     - 210.32 mW, 16 tiles at 12.251 mW
   * - idle at TT, whole slice at gate level
     - 3.79% of full load
     - 4.14% of full load
   * - Liberty views, netlists, SPEF and GDS
     - from the 1.125 GHz layouts
     - from the grade's own layouts

The grade's constraints time ``ring_clk`` at 18.72 ns because its
testbench runs the ring clock at 22.5 core periods. The chip's 20 ns ring
clock is slower and meets the same constraints with more room. Each level
of the grade is its own layout, so the timing views, netlists, SPEF and
GDS of one grade must not be mixed with the other's.

A broadcast link between slices of this grade leaves 833.3 - 27 - 459 =
347.3 ps for the output to become valid and accepts the input until 459
ps, so the budgets leave 111.7 ps for the wire and the skew between
neighbouring slices (116.1 ps at 1.125 GHz). The routed slice of run R22
leaves 240.5 ps at SS for them, and hold allows the receiving slice's
clock to lag by 93.0 ps at FF beyond the wire's minimum delay (``make
doc-link-figures GRADE=1200``).

13 Release 1.6: a step of 15 holds its class
============================================

Release 1.6 changes one rule of the LMS update. In a leader, an update
whose step is 15 makes no write, so that class of the rail keeps its
integrators while the other class adapts (the interface specification,
sections 3.4 and 6.2). Firmware can then train a rail's linear taps with
its kernels held at their seeds (``kernel_step`` 15) and release the
kernels with a later settings frame. Steps 0 to 14, ``freeze``, ``idle``,
seeds, readbacks, the refresh, the broadcast repeat and every follower
behave as in release 1.5. The following points matter to firmware.

- Firmware that used a step of 15 for the slowest adaptation now holds the
  class. Use 14 for slow adaptation.
- A held index is broadcast only by a seed or the refresh. After a
  follower's rail was frozen or reset while the leader held a class, bring
  it back by a readback of each held index on the leader followed by a seed
  of the same value, with the follower's rail unfrozen.
- Change ``freeze`` and a held step in separate frames. A frame that sets
  ``freeze`` and changes a step from 15 lets up to six reads already
  launched update the released class at the new step.
- A core reset loads the identity into a held class as into any other.
  Seed a held class again after a core reset.

For a chip team, the slice of release 1.6 is the routed slice of release
1.5 with this change made on its top: eight cells added beside the core
side's settings registers in room that fillers left, 20 spare cells (21 at
1.2 GHz) put to use, and 78 nets (79) routed again (run R23). The tiles,
their views, the slice's LEF, pins and outline, and the constraints are
those of release 1.5 at each grade. ``make views`` writes the slice's GDS, netlist, SPEF and
Liberty views anew from the changed top. The slice's function at its pins
differs only in the rule above.
