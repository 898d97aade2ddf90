=====================================================
R15 ECO 1: a follower's freeze on the routed top
=====================================================

From release 1.2 a follower drops the broadcast loads of a rail whose
``freeze`` is 1 (the interface specification, section 6.2). The change was
made as an ECO on the routed top of release 1.1 (``878d1479b72a``), with
the release's RTL, benches, constraints and layout scripts unchanged, so
that ``make`` still rebuilds 1.1 bit for bit. ``make eco-final`` runs it
(``flow/eco.mk``) and ``signoff/shamal_eq_eco1.toml`` signs it off. The
runs below were made at commits ``b1a6f28`` to ``c8c4e30`` on the release
build; the figures of release 1.2 come from run R16.

Patch and difference
====================

The RTL patch (``eco/1_rtl.patch``) adds ``!freeze`` to the follower's
load enable in ``lms_engine.sv``, one term per rail and no register. The
patched RTL was synthesized by the top's own script: 8,170 cells against
the release's 8,437. Synthesis rebuilds the logic as a whole, so only
1,627 of the 4,598 gates of the new netlist have a gate of the same
structure in the release's netlist, and a gate-by-gate difference is no
patch.

The router's netlist update takes the routed design to a new netlist and
keeps every cell whose signal still serves, proving nets equal (906 here).
Given the patched netlist as synthesized, it changed all 3,387 scan flops
back to plain flops and took out 5,377 cells, the scan wiring and its hold
cells among them, because synthesis gives plain flops that the flow swaps
and stitches after placement. The difference stage therefore first gives
the patched netlist the release's scan flops and every scan input, enable
and output as the layout joins them (``flow/eco/scan_netlist.tcl``, 6,953
connections), and then tries the update on the routed release
(``flow/eco/difference.tcl``).

.. code-block:: text

   cells_added                   7
   cells_removed                 3
   nets_changed                 23
   nets_with_other_pins         23

The seven cells are four AND gates, one in each rail's write enable, and
three inverters of the rails' ``freeze``. The three removed gates
(``_15631_``, ``_15756_``, ``_15921_``) are the write-enable gates that
three of the new AND gates replace. These sizes became the ECO's goals:
at most 7 cells added and 23 nets rerouted.

Change on the routed top
========================

``flow/eco/change.tcl`` reads the routed release, takes the patched
netlist, removes the fillers beside each new cell (in its row and the rows
next to it), legalizes the new cells with every other cell locked, routes
the changed nets and fills the holes again. A first window of 3 x 2 um
removed 831 fillers; the cell's own width and 1 um each side, in three
rows, removed 111.

The first route rerouted 33 nets: the 23 that change pins and ten
neighbours whose wires the router moved to make way (``net605`` lost an
M7 segment that moved by 0.45 um). Holding the neighbours with
``dont_touch`` changed nothing. With every other routed signal net given
the wire type ``FIXED`` for the route and set back after, the router laid
only the 23 changed nets, with no violation. The stage takes 23 seconds.

Sign-off of the change
======================

The whole sign-off run of the changed top at 8 cores (25 minutes) passed
every layout, timing and logic check, among them the frozen check:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   figures: cells_added=7 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=23

It failed what the changed cases had not reached yet: with the cases of
release 1.1, the patched RTL fails ``follower``, ``core_reset``,
``extremes`` and ``collisions`` in the bench, gate simulation and the
mutant run's clean pass, as the new rule requires. With the patched
model's cases (``eco/2_model.patch``) the bench passed 16 of 16, gate
simulation 24 of 24, coverage 100% of lines and 99.1% of branches, and the
mutant run passed with the release's one survivor (``ring_side.sv:128``).
The draw placed no mutant on the changed line; in the simulator, the line
with ``!freeze`` inverted, stuck at 0 or removed (the release's RTL) fails
the patched cases. The level check failed because the tile's sign-off run had judged a GDS
written before the tile was rebuilt for its utilization check, and the
record check because ``runs/signoff.csv`` had no row yet; run R16 settles
both.

The project's own proof of the changed netlist against the patched RTL
(``check-equiv-slice``) passed in 6 seconds, and the release's netlist
against the same RTL failed (``bc_out_coef[33]`` differs, the checker
suspects ``u_engine_0.coef_wr``), as it must.

The own checks on the changed slice (``make eco-checks``) passed 17 of 17
with their fault targets: the scan shift of all 35 chains, the four-state
reset run of the patched RTL, flat timing, idle power (3.39% of 246.55 mW
at TT), the slice's power at SS, TT and FF, power by group, SLVT (16.44%
of the top's own cells), the equivalence proof and the view check.

Timing before and after
=======================

Slack is in ps. The top's figures are sign-off's; flat timing is the
project's check over all 53,069 registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R14)
     - ECO 1
   * - top setup at SS / hold at FF
     - +23.3 / +19.1
     - +23.3 / +19.1
   * - flat setup at SS, worst path
     - +31.35, ``u_engine_1.leak_shift[9]`` to
       ``u_engine_1.u_broadcast.bc_out_coef[3]``
     - +30.14, ``u_core_side.settings[13]`` (``freeze`` of rail YQ) to
       ``u_engine_3.u_broadcast.bc_out_coef[9]``
   * - flat hold at FF, worst path
     - +5.8, ``bc_in_coef[13]`` to
       ``u_engine_1.u_broadcast.capture_coef[3]``
     - +5.8, the same path
   * - flat skew SS / FF
     - 64.2 / 46.8
     - 64.2 / 46.8

The paths through the new cells, in the change stage's own timing, are
led by ``u_core_side.settings[13]`` to ``u_core_side.returned_value[6]``
(+31.4 setup at SS) and ``u_core_side.settings[26]`` (``freeze`` of rail
YI) to ``u_engine_2.coef_index[4]`` (+91.8 hold at FF). The new gate adds
1.2 ps to the worst flat setup path, which now starts at a rail's
``freeze`` and ends at a broadcast output register.

Not checked here
================

The ECO has no early sign-off run, since it has no placement stage of its
own. The one-slice bench does not run a chain of followers, so the
two-frame procedure of the integration notes, section 3.3, rests on the
specification.
