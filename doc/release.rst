=============================
Shamal-EQ release 1.0
=============================

Release 1.0 of the Shamal-EQ slice is the design at commit ``68aef43``:
one slice of a 4x4 widely linear equalizer in ASAP7 at 1.125 GHz, sixteen
hardened ``eq_tile`` tiles under the ``shamal_eq`` top, 396.144 x 286.200
um. Its figures come from run R09, a ``make signoff`` from a clean checkout
of that commit, which ended in SIGNOFF PASS for both levels and passed
every one of the project's own checks. This note, the README's figures and
the run record were written after the run, in later commits that change no
design, constraint or flow file.

1 Views
=======

``make views`` builds the following views from a clean checkout into
``build/views``.

.. list-table::
   :header-rows: 1

   * - View
     - ``eq_tile``
     - ``shamal_eq``
   * - GDS
     - ``eq_tile.gds``
     - ``shamal_eq.gds``, tiles merged
   * - LEF abstract
     - ``eq_tile.lef``
     - ``shamal_eq.lef``
   * - Liberty timing view, one corner a session
     - ``eq_tile_SS.lib``, ``eq_tile_TT.lib``, ``eq_tile_FF.lib``
     - ``shamal_eq_SS.lib``, ``shamal_eq_TT.lib``, ``shamal_eq_FF.lib``
   * - netlist
     - ``eq_tile.v``
     - ``shamal_eq.v``, tiles as instances
   * - parasitics
     - ``eq_tile.spef``
     - ``shamal_eq.spef``, top level only
   * - constraints of each mode, as read on the routed level
     - ``eq_tile_func.sdc``, ``eq_tile_shift.sdc``
     - ``shamal_eq_func.sdc``, ``shamal_eq_shift.sdc``

The slice's Liberty views were compared with the routed slice's own timing
at its ports at SS and FF (``check-views``). Input setup and hold and the
clock insertion agree within 0.01 ps. The views' clock-to-output reads up
to 11.6 ps early at SS and 5.8 ps at FF (``scan_out[22]``),
because the view leaves each output port's own wire out of its load.

2 Closed
========

The following are closed in this release, each with the run that shows it.

.. list-table::
   :header-rows: 1

   * - Item
     - Run
   * - Whole sign-off of ``eq_tile`` and ``shamal_eq``, SIGNOFF PASS, the
       outline goals included
     - R09
   * - Tile port budgets derived for each interface, so that a hop between
       two signed-off tiles closes (plan section 6)
     - R08
   * - Every ``scan_out`` registered beside its pin
     - R08
   * - Top's step path without hold buffers, setup +17.3 ps
     - R08, R09
   * - Flat timing of the slice, every path judged, ports included
     - R09
   * - Own checks: reset, scan shift of every chain, equivalence of the
       placed tile, SLVT share, flat timing, idle power, timing views, each
       seen to fail once on a planted fault
     - R09; the SLVT fault target was added after the release commit and
       run on the same layouts

3 Open and listed items
=======================

The following items stand open or are listed as weaknesses.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - Surviving mutant: ``ring_rst`` stuck at 0 in the logic of
       ``u_ring_side.set_release`` (``ring_side.sv`` line 128)
     - 1 of the drawn mutants of the top
     - Equivalent at every output: the synchronized ring reset lasts at
       least two ring edges, and the release clears at the second without
       its reset term (run R07).
   * - Clock-to-output of the slice's Liberty view
     - up to 11.6 ps early at SS, 5.8 ps at FF
     - The view leaves each output's own wire out of the load. It is shown
       by ``check-views`` and not judged.
   * - Flat hold at the broadcast inputs
     - +1.1 ps at FF
     - Flat timing counts the port budgets from the mean arrival over all
       registers, about 40 ps before that of the top's own registers, which
       the top's sign-off and hold repair use. Tightening the inputs' minimum
       delay by 20 or 10 ps in the top's constraints moved the layout and
       cost 19 to 43 ps of setup in the flow's final timing, so it was not
       kept (run R08).
   * - Clock spread of the top's own registers
     - 51.0 ps at SS
     - Within the 30 ps at the port registers and the 100 ps through the
       hierarchy, but wider than the 34.5 ps of run R06. The cause was not
       traced.
   * - Sign-off's comparison of the tile's netlist with its RTL
     - 947 of 9,763 compare points
     - These rest on 20,000 random cycles rather than a proof (the FIR
       product registers). The placed tile's own equivalence proof
       (``check-equiv``) is complete.
   * - DRC windows
     - 36 of 63 windows of the tile, 232 of 1,160 of the slice
     - The sign-off command runs the deck on a draw of windows. Other
       draws were not run.
   * - Ring budgets between slices
     - 8 ns each way on a 20 ns period
     - By the budgets alone a slice-to-slice ring link leaves no time for
       the wire; the slice's own times close it with over 19 ns to spare
       (integration notes, section 4.2).
