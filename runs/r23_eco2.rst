==========================================================
R23 ECO 2: a step of 15 holds its class, on the routed top
==========================================================

From release 1.6 an update whose step is 15 makes no write, so that class
of a leader's rail holds while the other adapts (the interface
specification, sections 3.4 and 6.2). The change was to be made in the
metal and via layers alone on the routed top of release 1.5 at both
grades, with the release's RTL, benches, scripts and cases left as they
are, so that ``make`` still builds 1.5's routed databases. The runs below
were made on the release builds of run R22 at commits ``7d001ea`` to
``bea6654``; run R25 signed off the result.

1 Patch and gate form
=====================

The RTL patch (``eco/1_rtl.patch``) clears ``gradient_seen`` at the return
edge when the step that scales the gradient is 15. The write of the slot
then falls to the "otherwise" case, with no integrator write, no
``coef_wr`` and no broadcast. The step is the settings' next value, chosen
by ``prefetch_kernel``, so the hold follows the same edge as the scaling.

The change list is derived from that line by a gate form
(``eco/spare_logic.txt``, later ``eco/cell_logic.txt``) that names its
inputs by register and pin: the D pins of ``u_core_side.settings`` for the
rail's tap and kernel steps, the QN pin of ``u_sweep.prefetch_kernel`` and
the D pin of ``u_engine_r.gradient_seen``. ``flow/eco/spares.tcl`` finds
those registers in the routed top by their RTL names, follows each net's
copies behind buffers, and picks the nearest free spare of each kind, so
that one script serves both grades' layouts.

2 Metal-only attempts
=====================

Each attempt was made with the metal-only stage's scripts (change, route
in a scratch session, splice) on both grades. All routed without a
violation, and all missed setup at SS. The flow's own timing of the
changed top is given in ps, against +4.5 (1.125 GHz) and +8.3 (1.2 GHz)
before the change.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Placement of the gates
     - Setup at SS, 1.125 / 1.2 GHz
     - Cause
   * - 1
     - nearest free spare to the gate's inputs and to its engine, equally
       weighted; no buffer (95 nets)
     - -156.0 / -305.8
     - an ``OAI22x1`` next-value driver and ``AO22x1`` spares driving up to
       33 fF of wire, 250 ps a stage
   * - 2
     - one ``BUFx4`` on each rail's long net, the engine at half weight
     - -106.7 / -194.6
     - the step's NAND2 gates scattered by the rails' competition; 25 fF
       on the next-value nets, which also slowed ``step_shift`` by 46 ps
   * - 3
     - first gates beside their inputs, the engine at a tenth of the
       weight
     - -88.5 / -279.6
     - the core side's clusters ran out: at 1.2 GHz a first gate stood at
       100 um from its next-value driver

The cause is count and reach at the core side, not the choice. At 1.2 GHz
the 32 step bits' next-value nets are local nets of 1 to 4 um at the east
column's south end, driven by ``OAI22x1`` or ``INVx1`` cells, and they
carry the same-cycle paths into the engines' step registers (+29.1 ps
within ``clk``). The change needs 16 two-input gates on them, and 3
clusters (6 NAND2) lie within 50 um. Review finding ECO2-11 sets this
against plan section 10.

3 Change with new cells
=======================

The change that was kept decodes each class's step by a new
``AND4x2_ASAP7_75t_L`` beside the settings registers (eight cells) and
takes every other gate from the spares: per rail an inverter of the
select, an ``AO22`` that picks the class, a ``BUFx4`` on the long net, a
second ``BUFx4`` halfway along it where the net is longer than 150 um, an
inverter of ``return_seen`` and the ``NOR2`` that drives
``gradient_seen``. ``flow/eco/change.tcl`` places each new cell where its
pins pull it, takes out the fillers within a micron around it, legalizes
the new cells with every other cell locked, reroutes only the nets whose
pins change with every other net's wires fixed, and fills the holes.

.. code-block:: text

   1.125 GHz   edits 148  cells_added 8  spares 20  fillers_removed 275  nets_rerouted 78
   1.2 GHz     edits 151  cells_added 8  spares 21  fillers_removed 108  nets_rerouted 79

Four trials decided its form:

- Without the halfway buffer, one ``BUFx4`` drove the 210 um of rail 0 at
  1.2 GHz with 386 ps of slew at SS against the limit of 320 (sign-off's
  electrical check). The halfway buffer cleared it.
- Routed on M2 to M4 only, to keep new wires from the clock trunks, the
  rerouted copies of the prefetch select went to slow layers, and setup at
  1.125 GHz fell to -28.6 ps. The change keeps every signal layer. At
  1.2 GHz the new wires add up to 2 fF to the clock nets that they pass.
- Chosen for distance alone, the change took 8 of the east column's 14
  ``BUFx4`` and left a logic cell 80.9 um from the nearest free one
  (``AO22``: 62.2 um), against the plan's reach of 50 um. A spare is now
  taken only if every logic cell within 50 um of it keeps another of its
  kind. The first form of this rule put a halfway buffer of rail 3 at
  1.2 GHz 115 um past its engine (-36.7 ps); the buffer now goes only
  onto a net longer than 150 um, which is rail 0's at 1.2 GHz alone.
- The spare check of each changed top, with the spares in use left out of
  count, pins and reach, reads a reach of 45.7 um (1.125 GHz) and 45.8 um
  (1.2 GHz), as before the change.

The nets that the change routed again at 1.2 GHz are drawn below over
the east column's cells (``make eco-final`` writes the picture beside the
changed top; the tiles of column 3 fill its left part).

.. image:: images/shamal_eq_eco2_1200_change.png
   :width: 30%

4 Timing before and after
=========================

Slack is in ps: the top's from sign-off's timing checks, and that of the
paths through the change from the change session's own timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz, 1.5
     - 1.125 GHz, ECO 2
     - 1.2 GHz, 1.5
     - 1.2 GHz, ECO 2
   * - top setup at SS
     - +20.3
     - +20.1
     - +7.7
     - +3.0
   * - top hold at FF
     - +19.1
     - +18.3
     - +15.8
     - +18.5
   * - worst path through the change, setup at SS
     - --
     - +176.5
     - --
     - +170.5
   * - worst path through the change, hold at FF
     - --
     - +37.0
     - --
     - +38.2

The top's worst setup paths at 1.2 GHz are release 1.5's, from an
engine's registers into its broadcast registers; none runs through the
change. They lost 4.7 ps because a launch clock arrives later: the new
wires pass the clock trunks in the east column, and extraction adds up to
2 fF to the clock nets that they pass.

5 Proofs
========

``check-equiv-slice`` proves each changed top equal to the patched RTL
with ``scan_en`` at 0 (8 s and 5 s), and fails on the release's top, as
its planted fault requires. Sign-off's ``equiv`` (against the patched RTL
as synthesized), ``rtl`` and ``frozen`` (ports, pins, pin order, outline,
the place and master of every start cell, the clock tree, M8 and M9)
passed at both grades.
