============================
Shamal-EQ integration notes
============================

1 Arraying the slices
=====================

The DSP places 32 slices side by side, each fed by its own dispersion slice
on the west and feeding its own carrier-recovery slice on the east. Every
slice is the same hardened block. The following table lists what the chip
connects between slices.

.. list-table::
   :header-rows: 1

   * - Signal
     - Connection
   * - ``strap_follower``
     - 0 on exactly one slice (the leader), 1 on all others
   * - ``bc_out_*`` to ``bc_in_*``
     - a chain from the leader through every follower, north edge to north
       edge; each follower repeats ``bc_in`` on ``bc_out`` one cycle later
   * - ``ring_out`` to ``ring_in``
     - a daisy chain through all 32 slices on ``ring_clk``
   * - ``ring_frame``, ``ring_clk``, ``ring_rst_n``
     - common to all slices
   * - ``clk``, ``rst_n``, ``scan_en``
     - common to all slices
   * - ``scan_in``, ``scan_out``
     - 35 chains per slice, chained or muxed by the chip's test controller

A broadcast write reaches follower ``i`` of the chain ``i`` cycles after
the leader's update. A follower's coefficients therefore lag the leader's
by a few cycles, which the LMS loop tolerates because each coefficient
changes at most once per sweep of ``K`` cycles.

2 Register ring
===============

The host shifts 78 bits per slice, most significant bit first, starting
with the slice farthest along the chain, and then raises ``ring_frame``
for one ``ring_clk`` edge. The captured status comes back in the same
shift. A transfer to the core completes within about 8 ``ring_clk``
cycles, so a frame of 32 slices (2,496 shifts) never meets a busy
transfer. Seeds and readbacks are taken by each slice at the next sweep
slot of their index, within ``K`` core cycles.

3 Resets
========

Both resets are asynchronous, active low and synchronized inside the
slice. ``rst_n`` must stay low for at least 40 ns, so that the ring side
sees every core reset and sends its settings again. At power-up both are
asserted together, and ``rst_n`` must be released only after three
``ring_clk`` edges have passed with ``ring_rst_n`` low. After ``rst_n``
rises, the slice drops input words for ``K + 10`` core cycles (41 at seven
taps) while it writes every coefficient to its tiles. ``strap_follower``
may change only while ``rst_n`` is low.

4 Clocks and timing
===================

``clk`` enters the south edge between tile columns 1 and 2. Port budgets
count from the mean clock arrival at the slice's port registers, as listed
in the plan's section 6. The chip's clock tree must present ``clk`` at
every slice with the insertion delay given in the slice's timing view.
``ring_clk`` is asynchronous to ``clk``; all crossings are inside the slice.

5 Power
=======

The slice has one supply. Its grid is an M8 and M9 mesh, which the chip's
bumps feed from above on a 50 um pitch per rail. The static drop limit of
3% per rail is shared as 0.5% inside each tile and 2.5% in the top.

6 Hand-off views
================

``make views`` builds the following views of both levels from a clean
checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Top
   * - GDS
     - ``eq_tile.gds``
     - ``shamal_eq.gds``
   * - LEF abstract
     - ``eq_tile.lef``
     - ``shamal_eq.lef``
   * - Liberty, SS and FF (and TT)
     - ``eq_tile_SS.lib``, ``eq_tile_FF.lib``
     - --
   * - netlist, SPEF, SDC
     - yes
     - yes
