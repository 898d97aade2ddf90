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
These notes describe release 1.7, and each figure names its run.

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
of the routed slice of run R30, in ``func`` mode (``make
doc-link-figures``). Each figure is the worst over the pins of its
direction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budgets
     - Run R30, SS
     - Run R30, FF
   * - ``bc_out_*`` valid after the sending slice's clock, latest
     - 372.9
     - 202.0
     - 102.9
   * - ``bc_in_*`` accepted after the receiving slice's clock, latest
     - 489.0
     - 514.2
     - 698.1
   * - left for the wire and the skew (setup)
     - 116.1
     - 312.3
     - 595.1
   * - ``bc_out_*`` change after the sending slice's clock, earliest
     - 8.0
     - 116.6
     - 56.7
   * - ``bc_in_*`` change accepted after the receiving slice's clock,
       earliest
     - 0.0
     - -76.1
     - -30.6
   * - lag of the receiving slice's clock allowed beyond the wire's
       minimum delay (hold)
     - 8.0
     - 192.7
     - 87.2

A link may therefore spend up to 312.3 ps at SS on the wire and the skew
between neighbouring slices, against 116.1 ps from the budgets alone. Hold
is tightest at FF, where the receiving slice's clock may lag the sending
slice's by 87.2 ps plus the wire's minimum delay.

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
In sign-off's timing of the routed slice of run R30 at SS, ``ring_out`` is
valid 190.0 ps after the mean ``ring_clk`` arrival, and every path from
``ring_in`` has at least 11.5 ns of setup slack over its budget, which
leaves more than 19.3 ns for the wire and the skew. At FF, ``ring_out``
changes no earlier than 72.7 ps after the clock and ``ring_in`` accepts a
change 26.1 ps before the receiving slice's clock. The receiving slice's
``ring_clk`` may therefore lag the sending slice's by 98.9 ps plus the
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
following table, in ps, for a rising edge at the pin with no transition
time, for run R30. The earliest and the latest register bound the spread.
The view agrees with the routed slice's own timing within 0.01 ps on these
figures (``check-views``).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, earliest
     - SS, latest
     - FF, earliest
     - FF, latest
   * - ``clk``
     - 346.4
     - 457.8
     - 209.3
     - 286.7
   * - ``ring_clk``
     - 105.0
     - 119.5
     - 61.1
     - 69.9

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

In run R29 the idle check measured 8.98 mW against the slice's full load
of 213.78 mW (4.20%) at 1.125 GHz, and 9.90 mW against 234.29 mW (4.23%) at
1.2 GHz. Both figures come from gate-level
simulations of the whole slice at TT, and the full-load figure is the one
to budget (section 10.1). The idle slice is a leader with the idle bit set,
all rails frozen and no input, broadcast or ring traffic. A parked follower
that repeats broadcast traffic draws more. That case has not been measured.

8 Scan
======

In ``shift`` mode ``scan_en`` is 1, both clocks run at 100 MHz and every
clock gate is open. The slice has 35 chains, listed in the following table
with their lengths in the routed slice of run R30, the same at both
grades. The reset synchronizers are not scanned.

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
     - 1,409 for even ``i``, 1,413 for odd ``i``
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

Chains 0 to 31 each run through one row of four tiles, with 352 or 353
flops in each tile, and end on one of the top's own registers beside their
``scan_out`` pin. The slice holds 48,507 scan flops in all. Chains 0 to 32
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
run R29 are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - 1.125 GHz
     - 1.2 GHz
   * - tile
     - 0.5%
     - 0.30%
     - 0.40%
   * - top
     - 2.5%
     - 2.03%
     - 1.71%
   * - both levels
     - 3%
     - 2.33%
     - 2.11%

Only static drop was checked, with ideal supplies at the bump points.
Dynamic drop has not been analysed.

10 Area and power
=================

The slice's area and power at 1.125 GHz are listed in the following table,
each with its run; section 12 gives the 1.2 GHz grade's.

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
     - 3,016.6 um2
     - R29
   * - cell area of one tile, spares included
     - 3,256.4 um2
     - R29
   * - full load at TT, whole slice at gate level on the workload case,
       the figure to budget
     - 213.8 mW: 16 tiles of 12.20 to 12.73 mW (198.7 mW in all) and
       15.1 mW of the top's own cells
     - R29, R30
   * - full load, whole slice at gate level
     - 176.2 mW at SS, 213.8 mW at TT, 277.4 mW at FF
     - R29
   * - full load at TT, sign-off
     - 220.79 mW: 16 tiles at the 12.865 mW of the tile's full-load case
       and 14.9 mW of the top's own cells
     - R29
   * - idle, whole slice at gate level
     - 11.6 mW at SS (6.55%), 9.0 mW at TT (4.20%), 11.4 mW at FF (4.10%)
     - R30
   * - leakage, whole slice at gate level, full load / idle
     - 4.11 / 4.81 mW at SS, 0.55 / 0.64 mW at TT, 0.34 / 0.39 mW at FF
     - R30

``make power-corners`` prices the gate-level simulations at SS and FF with
each corner's extracted parasitics. SS is the kit's 0.63 V at 100 C, where
leakage is about seven times that at TT.

10.1 Power budget
-----------------

A chip's power budget must take the gate-level figure of the whole slice:
213.8 mW at TT for the 1.125 GHz grade and 234.3 mW for the 1.2 GHz grade,
or the SS and FF figures where the budget is set at a corner. That
simulation runs the workload case on the routed netlists of both levels
with their extracted parasitics, and power is taken over core cycles 4,000
to 5,000, within the case's sustained adaptation. There every tile
receives a word, a coefficient write and a gradient read on every cycle,
as in a leader whose rails adapt. Sign-off prices the tile on its
full-load case ``tile_load`` with every output at 10 fF, and the top's own
cells over the same 1,000 cycles. Sign-off's figure, 220.79 and 242.02 mW,
is the one that the design's power goals are judged on, and it is 7.0 and
7.7 mW above the gate-level figure.

The difference between the two figures is split in the following table
(``check-power-tiles``, run R30).

.. list-table::
   :header-rows: 1

   * - Part
     - 1.125 GHz (mW)
     - 1.2 GHz (mW)
   * - 16 tiles, at the slice's activity against the full-load case's
     - -0.06
     - -0.41
   * - 16 tiles, with their outputs loaded by the top's wires against
       sign-off's 10 fF
     - -7.09
     - -7.50
   * - top's own cells in the slice against sign-off's run of them
     - +0.13
     - +0.18
   * - gate level against sign-off
     - -7.01
     - -7.73

A tile in the slice draws 12.20 to 12.73 mW at 1.125 GHz and 13.30 to
13.92 mW at 1.2 GHz. Row 2 draws the most, and its coefficient values
toggle on 0.51 of their bits per cycle against 0.30 to 0.35 in the other
rows. Columns 0 and 3 draw the least in every row: column 0 because its
gradient sum and result inputs are tied, column 3 because the outputs that
pass samples, coefficient writes and gradient reads east drive nothing
there. Neither the gate-level nor the sign-off figure counts
glitches, because both simulations run without cell delays. The static
drop of section 9 was computed with sign-off's tile figure.

11 Hand-off views
=================

``make views`` builds the following views of both levels from a clean
checkout into ``build/views``. The tile's and the slice's LEF hold the same
pins, pin order and outlines in every release from 1.1 (``check-lef``), so
a chip team can take a later release in place of an earlier one. The
release note lists the views with their release.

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
outside, clock-to-output agrees with the routed slice within 0.95 ps at SS
and FF and is at most 0.07 ps optimistic at 1.125 GHz, and within 1.23 ps
and at most 0.23 ps optimistic at 1.2 GHz (``check-views``, run R30). A
timer that left the capacitance of a driving pin out of the load would
read these arcs early, by up to 9.0 ps at SS (``scan_out[8]``). The view cannot
hold the bound of ``rst_n``, ``ring_rst_n`` and ``strap_follower``, which
the constraints set by maximum delays, and gives them plain setup arcs.

12 Speed grade at 1.2 GHz
=========================

The 1.2 GHz grade of the slice has the outlines, pins, pin order and
supply pins of the 1.125 GHz grade, so it drops into the same place of a
chip. ``make views GRADE=1200`` builds its views into ``build/g1200/views``
with the names of section 11. What differs for a chip team is listed in
the following table (runs R29 and R30).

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
   * - ``clk`` insertion delay, earliest to latest register, SS / FF
     - 346.4 to 457.8 / 209.3 to 286.7 ps
     - 392.8 to 484.2 / 236.7 to 295.9 ps
   * - ``ring_clk`` insertion delay, SS / FF
     - 105.0 to 119.5 / 61.1 to 69.9 ps
     - 75.0 to 100.7 / 45.0 to 60.7 ps
   * - full load at TT, whole slice at gate level, the figure to budget
     - 213.8 mW, a tile 12.20 to 12.73 mW
     - 234.3 mW, a tile 13.30 to 13.92 mW
   * - whole slice at gate level, SS / TT / FF
     - 176.2 / 213.8 / 277.4 mW
     - 194.0 / 234.3 / 304.5 mW
   * - full load at TT, sign-off, each tile at its full-load case
     - 220.79 mW, 16 tiles at 12.865 mW
     - 242.02 mW, 16 tiles at 14.082 mW
   * - cell area of one tile / of the top's own cells
     - 3,256.4 / 3,016.6 um2
     - 3,217.7 / 3,115.4 um2
   * - static drop, tile / top
     - 0.30% / 2.03%
     - 0.40% / 1.71%
   * - idle at TT, whole slice at gate level
     - 4.20% of full load
     - 4.23% of full load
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
neighbouring slices (116.1 ps at 1.125 GHz). The routed slice of run R30
leaves 251.7 ps at SS for them, and hold allows the receiving slice's
clock to lag by 88.6 ps at FF beyond the wire's minimum delay (``make
doc-link-figures GRADE=1200``).

13 A step of 15 holds its class
===============================

From release 1.6, in a leader, an update whose step is 15 makes no write,
so that class of the rail keeps its integrators while the other class
adapts (the interface specification, sections 3.4 and 6.2). Firmware can
then train a rail's linear taps with its kernels held at their seeds
(``kernel_step`` 15) and release the kernels with a later settings frame.
Steps 0 to 14, ``freeze``, ``idle``, seeds, readbacks, the refresh, the
broadcast repeat and every follower are as in release 1.5. The following
points matter to firmware.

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

From release 1.7 the rule stands in the RTL, and both levels of both
grades are laid out from it on the outlines and pins of release 1.5.
