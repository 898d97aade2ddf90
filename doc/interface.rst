==========================================
Shamal-EQ interface and register behaviour
==========================================

Shamal-EQ is one slice of a 4x4 widely linear equalizer with
transmitter-nonlinearity compensation. This document states what is seen at
the ports of the slice (``shamal_eq``) and of its tile (``eq_tile``), cycle by
cycle, fully enough to build a model and a testbench from it. Sizes and
budgets are derived in the Shamal-EQ design plan.

The sizing parameter is ``TAPS``, set to 7 after trial synthesis. With
``W = TAPS + 3`` samples per rail in a word, the sample bus is ``32*W`` bits
(320) and a tile has ``K = 4*TAPS + 3`` coefficients (31). Figures in
brackets are for ``TAPS = 7``.

1 Conventions
=============

All arithmetic is two's complement. ``a >>> n`` is an arithmetic right shift
(floor division by ``2^n``). ``satN(v)`` clamps ``v`` to
``[-2^(N-1), 2^(N-1) - 1]``. Rails are numbered 0 to 3 in the order XI, XQ,
YI, YQ. Phases are numbered 0 to 3, phase 0 being the oldest new sample.

Core clock edges are rising edges of ``clk``. "Sampled at edge n" means the
value present just before edge n. "Captured at edge n" means the register
holds the value from edge n on. Ring edges are rising edges of ``ring_clk``
and are counted separately.

2 Slice ports
=============

The slice has the following ports. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - --
     - core clock, 888.9 ps
   * - ``rst_n``
     - in
     - 1
     - south
     - async
     - core reset, active low (section 7)
   * - ``strap_follower``
     - in
     - 1
     - south
     - async
     - 1 makes the slice a follower; static while ``rst_n`` is high
   * - ``din_valid``
     - in
     - 1
     - west
     - clk
     - the word on ``din_*`` is valid
   * - ``din_xi``, ``din_xq``, ``din_yi``, ``din_yq``
     - in
     - 8W [80]
     - west
     - clk
     - samples of each rail, sample ``j`` in bits ``[8j+7:8j]``
   * - ``dout_valid``
     - out
     - 1
     - east
     - clk
     - the word on ``dout_*`` is valid
   * - ``dout_xi``, ``dout_xq``, ``dout_yi``, ``dout_yq``
     - out
     - 40
     - east
     - clk
     - equalized sample of phase ``p`` in bits ``[10p+9:10p]``
   * - ``dout_dec_xi``, ``dout_dec_xq``, ``dout_dec_yi``, ``dout_dec_yq``
     - out
     - 8
     - east
     - clk
     - decision of phase ``p`` in bits ``[2p+1:2p]``
   * - ``bc_in_valid``
     - in
     - 4
     - north
     - clk
     - broadcast lane valid, bit ``r`` for rail ``r``
   * - ``bc_in_index``
     - in
     - 20
     - north
     - clk
     - coefficient index of lane ``r`` in bits ``[5r+4:5r]``
   * - ``bc_in_coef``
     - in
     - 40
     - north
     - clk
     - coefficient of lane ``r`` in bits ``[10r+9:10r]``
   * - ``bc_out_valid``, ``bc_out_index``, ``bc_out_coef``
     - out
     - 4, 20, 40
     - north
     - clk
     - broadcast out, same format
   * - ``ring_clk``
     - in
     - 1
     - south
     - --
     - register ring clock, 50 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - async
     - ring reset, active low (section 7)
   * - ``ring_in``
     - in
     - 1
     - south
     - ring_clk
     - ring serial input
   * - ``ring_frame``
     - in
     - 1
     - south
     - ring_clk
     - frame strobe, common to all slices
   * - ``ring_out``
     - out
     - 1
     - south
     - ring_clk
     - ring serial output
   * - ``scan_en``
     - in
     - 1
     - south
     - --
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35
     - south
     - clk, ring_clk
     - scan chains (section 9)

3 Arithmetic of a tile
======================

3.1 Samples and coefficients
----------------------------

A word carries ``W`` samples ``x_s[0..W-1]`` of each rail ``s``, oldest
first. Sample ``TAPS - 1 + p`` is the new sample of phase ``p``. Samples are
8-bit integers.

Each row ``r`` (output rail) has ``K`` coefficients, shared by its four
tiles. Coefficients are 10-bit with 8 fraction bits. Index ``k`` is
assigned as follows.

.. list-table::
   :header-rows: 1

   * - Index
     - Coefficient
     - Operand in the tile of phase ``p``
   * - ``k = s*TAPS + t`` (``s`` 0 to 3, ``t`` 0 to ``TAPS-1``)
     - FIR tap ``h[s][t]``
     - ``x_s[p + TAPS - 1 - t]``
   * - ``k = 4*TAPS + j`` (``j`` 0 to 2)
     - kernel ``g[j]``
     - ``q_j``, the cube of ``x_r[c - 1 + j]``

The cube window is centred on ``c = p + TAPS - 1 - floor((TAPS - 1) / 2)``
(``p + 3``), so ``g[0]`` takes the oldest of the three samples.

3.2 Output
----------

The tile of row ``r`` and phase ``p`` computes, for each valid word:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Range
   * - cube ``q_j``
     - ``(x^3 + 2^13) >>> 14`` with ``x = x_r[c - 1 + j]``
     - -128 to 125
   * - sum ``A``
     - ``sum over k < 4*TAPS of h_k * operand_k + sum over j of g[j] * q_j``
     - 23 bits, never overflows
   * - output ``y``
     - ``sat10((A + 32) >>> 6)``
     - -512 to 511, 2 fraction bits
   * - level ``v``
     - ``+288`` if ``y >= 192``, ``+96`` if ``0 <= y < 192``,
       ``-96`` if ``-192 <= y < 0``, ``-288`` if ``y < -192``
     -
   * - decision ``d``
     - Gray code of ``v``: ``-288`` is 00, ``-96`` is 01, ``+96`` is 11,
       ``+288`` is 10
     - 2 bits
   * - error ``e``
     - ``sat4((y - v + 8) >>> 4)``
     - -8 to 7

3.3 Gradient accumulators
-------------------------

Each tile has ``K`` accumulators ``acc_k`` (16 bits) and ``K`` seen bits
``seen_k``. The product for index ``k`` is ``e * operand_k`` (12 bits),
where ``operand_k`` is the operand of section 3.1 for the same word as ``e``.
Section 5.3 gives the update rule.

3.4 LMS update
--------------

Each row has an engine with ``K`` 16-bit integrators ``I_k``. Coefficient
``k`` is ``I_k[15:6]``. With the gradient ``G`` (18 bits) read for index
``k``, an update computes:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - step ``m``
     - tap step of the rail for ``k < 4*TAPS``, kernel step otherwise
   * - ``S``
     - ``G`` if ``m = 0``, else ``(G + 2^(m-1)) >>> m``
   * - ``L``
     - 0 if leak is 0, else ``(I_k + 2^(leak-1)) >>> leak``
   * - new ``I_k``
     - ``sat16(I_k - L - S)``

Intermediate values are computed without overflow before ``sat16``.

From release 1.6 a step of 15 holds its class. An update whose step ``m``
is 15 makes no write, so ``I_k`` keeps its value, with neither the gradient
term nor the leak term (section 6.2). The other class of the same rail
adapts with its own step, and steps 0 to 14 behave as before. Up to release
1.5 a step of 15 scaled the gradient like any other step, which moved
``I_k`` by at most 4 LSBs for a large gradient.

4 Data path timing at the slice
===============================

4.1 Input and output
--------------------

A word is accepted at edge ``n`` if ``din_valid`` is sampled high at ``n``
and input is enabled (section 4.3). An accepted word appears at the outputs
after edge ``n + 10``: ``dout_valid`` is high and ``dout_*`` carry its result
from edge ``n + 10`` to edge ``n + 11``. The latency is 10 cycles and every
cycle can carry a word, so the slice gives 16 equalized samples per cycle.

While ``dout_valid`` is low, ``dout_*`` hold the last valid word's values.
They also hold through a core reset. Before the first valid word after
power-up they are undefined.

4.2 Coefficients in use
-----------------------

For the word accepted at edge ``n``, the tile of phase ``p`` in row ``r``
forms its FIR products with the coefficient values that the row holds after
edge ``n + 2 + p`` and its kernel products with those held after edge
``n + 3 + p``. A row write (section 6) whose ``coef_wr`` leaves the top at
edge ``w`` updates the tile of phase ``p`` at edge ``w + 1 + p``. Hence a
write leaving at edge ``w`` applies to FIR products of words accepted at
``n >= w - 1`` and to kernel products of words accepted at ``n >= w - 2``,
in all four phases alike.

4.3 Input enable
----------------

Input is enabled at edge ``n`` when all of these hold: the core is out of
reset and the refresh after reset is complete (section 7.1), and the core's
``idle`` setting is 0. Words offered while input is disabled are dropped.

5 Tile
======

5.1 Tile ports
--------------

Every tile bus enters on the west edge with suffix ``_in`` and leaves on the
east edge with suffix ``_out``, at the same height, so that tiles abut along
a row. The tile has the following ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south middle
     - core clock
   * - ``rst``
     - in
     - 1
     - south
     - synchronous reset, active high, from the top
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - west, east
     - scan chains, linked tile to tile along a row
   * - ``tile_row``, ``tile_col``
     - in
     - 2, 2
     - south
     - position, tied by the top; ``tile_row`` is ``r``, ``tile_col`` is ``p``
   * - ``sample_valid_in``, ``sample_valid_out``
     - in, out
     - 1
     - west, east
     - sample word valid
   * - ``sample_in``, ``sample_out``
     - in, out
     - 32W [320]
     - west, east
     - ``{x_yq, x_yi, x_xq, x_xi}``, each 8W bits as at ``din_*``
   * - ``coef_wr_in``, ``coef_wr_out``
     - in, out
     - 1
     - west, east
     - coefficient write valid
   * - ``coef_index_in``, ``coef_index_out``
     - in, out
     - 5
     - west, east
     - coefficient write index
   * - ``coef_value_in``, ``coef_value_out``
     - in, out
     - 10
     - west, east
     - coefficient write value
   * - ``grad_rd_in``, ``grad_rd_out``
     - in, out
     - 1
     - west, east
     - gradient read request
   * - ``grad_index_in``, ``grad_index_out``
     - in, out
     - 5
     - west, east
     - gradient read index
   * - ``grad_en_in``, ``grad_en_out``
     - in, out
     - 1
     - west, east
     - gradient accumulation enable
   * - ``grad_sum_in``, ``grad_sum_out``
     - in, out
     - 18
     - west, east
     - gradient sum along the row
   * - ``grad_seen_in``, ``grad_seen_out``
     - in, out
     - 1
     - west, east
     - set when any accumulated word was valid
   * - ``result_valid_out``
     - out
     - 1
     - east
     - result bus valid, made afresh by each tile
   * - ``result_in``, ``result_out``
     - in, out
     - 48
     - west, east
     - slot ``c`` in bits ``[12c+11:12c]``: ``{d, y}``

5.2 Forwarded buses
-------------------

At every edge the tile captures the following, and drives its registers on
the ``_out`` ports. A register marked "held" keeps its value when its
condition is false.

.. list-table::
   :header-rows: 1

   * - Register
     - Next value
   * - ``sample_valid_out``
     - ``rst ? 0 : sample_valid_in``
   * - ``sample_out``
     - ``sample_in`` when ``sample_valid_in``, else held
   * - ``coef_wr_out``
     - ``rst ? 0 : coef_wr_in``
   * - ``coef_index_out``, ``coef_value_out``
     - the inputs when ``coef_wr_in``, else held
   * - ``grad_rd_out``, ``grad_en_out``
     - ``rst ? 0 : grad_rd_in``, ``rst ? 0 : grad_en_in``
   * - ``grad_index_out``
     - ``grad_index_in`` when ``grad_rd_in``, else held
   * - ``grad_sum_out``, ``grad_seen_out``
     - when ``grad_rd_in``: ``grad_sum_in + acc_i`` (modulo ``2^18``; a
       row's sum of four accumulators never wraps) and
       ``grad_seen_in | seen_i`` with ``i = grad_index_in`` (values before
       the edge), else held; ``rst`` clears both
   * - ``result_valid_out``
     - ``rst ? 0 : v4``; it is the tile's own S5 valid
   * - ``result_out``
     - when ``v4``: slot ``tile_col`` takes ``{d, y}`` of the word entering
       S5, other slots take ``result_in``; else held

An index of ``K`` or above in ``coef_index_in`` writes nothing; in
``grad_index_in`` it reads ``acc = 0`` and ``seen = 0``.

5.3 Tile pipeline
-----------------

A word captured in ``sample_out`` at edge ``e`` (stage S0) moves through the
stages below. ``v0`` to ``v5`` are the stage valids, cleared by ``rst``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Contents
   * - ``e``
     - S0
     - sample word
   * - ``e + 1``
     - S1
     - ``4*TAPS`` FIR operands and three cube operands, selected by
       ``tile_row`` and ``tile_col``
   * - ``e + 2``
     - S2
     - FIR products with the coefficients held after ``e + 1``, summed
       for each rail in carry-save form; cubes
   * - ``e + 3``
     - S3
     - FIR sum; kernel products with the coefficients held after ``e + 2``
   * - ``e + 4``
     - S4
     - ``A``
   * - ``e + 5``
     - S5
     - ``y``, ``d``, ``e``; written into ``result_out``
   * - ``e + 6``
     - --
     - accumulators

Coefficient ``k`` of the tile is written at the edge at which
``coef_wr_in`` is sampled high with ``coef_index_in = k``.

At each edge, for every ``k``, with ``a = grad_en_in & v5`` (sampled at the
edge) and ``P_k`` the product of the word in S5:

.. list-table::
   :header-rows: 1

   * - Condition
     - ``acc_k``
     - ``seen_k``
   * - ``rst``
     - 0
     - 0
   * - read of ``k`` (``grad_rd_in`` and ``grad_index_in = k``) and ``a``
     - ``P_k``
     - 1
   * - read of ``k`` and not ``a``
     - 0
     - 0
   * - no read of ``k`` and ``a``
     - ``sat16(acc_k + P_k)``
     - 1
   * - otherwise
     - held
     - held

The read returns the values before the edge, so no word is lost or counted
twice.

6 Top
=====

6.1 Sweep, slots and refresh
----------------------------

Let ``F`` be the first functional edge after a core reset (section 7.1). Each
row has a read stage. At every edge ``n >= F`` it launches the read of index
``(n - F) mod K``, with ``grad_rd`` and ``grad_en`` both equal to the rail's
``adapting`` bit sampled at ``n``. ``adapting`` is ``leader & !freeze &
!idle`` from the core's settings, and ``leader`` is the synchronized
``strap_follower`` inverted.

The gradient of a read launched at edge ``n`` returns to the top at edge
``n + 5``. The slot of that index is edge ``n + 6``, so the slots occupy
every edge from ``F + 6`` on, and the slot at edge ``n`` has index
``(n - F - 6) mod K``, the same in all four rows.

The first ``K`` slots (edges ``F + 6`` to ``F + K + 5``) are the refresh.
Input is enabled from edge ``F + K + 6`` on.

6.2 Row writes
--------------

At each edge ``n >= F`` each row makes at most one write, chosen by the
first case below that applies. ``k`` is the index of the slot at ``n``. A
write sets ``I_k`` (or ``I_j``) at edge ``n`` and launches ``coef_wr``, the
index and ``coef_value = I[15:6]`` to tile ``(r, 0)`` from edge ``n``. A
write marked "yes" also drives lane ``r`` of ``bc_out_*`` from edge ``n`` in
a leader.

.. list-table::
   :header-rows: 1

   * - Case
     - Write
     - Broadcast
   * - a seed of ``(r, k)`` is pending (section 8.3)
     - ``I_k`` = the seed value
     - yes
   * - refresh slot
     - ``I_k`` unchanged
     - yes
   * - follower, ``freeze`` of rail ``r`` sampled at ``n`` is 0, and lane
       ``r`` of ``bc_in`` was sampled valid at ``n - 1`` with an index
       ``j < K``
     - ``I_j = {coef, 000000}``
     - no
   * - leader, the read of slot ``k`` had ``grad_rd`` and ``grad_seen``
       set when it returned, and the step of ``k`` is not 15
     - ``I_k`` = the LMS update of section 3.4
     - yes
   * - otherwise
     - none
     - no

A follower's broadcast load that loses to a seed or a refresh, or that
meets rail ``r`` with ``freeze`` sampled 1, is dropped and not retried. A
broadcast load with an index of ``K`` or more is ignored. A leader ignores
``bc_in``. ``freeze`` is the core's setting of section 8.3, so settings
that load at edge ``s`` decide the loads from edge ``s + 1`` on. The
condition on ``freeze`` holds from release 1.2; in releases 1.0 and 1.1 a
follower loads whatever its settings.

A frozen rail of a follower therefore keeps its integrators, and a readback
of them while the leader adapts returns one consistent set. After ``freeze``
of rail ``r`` clears, coefficient ``k`` takes the leader's value again at
the first broadcast write of ``k`` that reaches the follower. A leader that
adapts on every slot writes every index that is not held (below) within
``K`` cycles. A leader
whose rail is frozen or idle, or that receives no valid input, writes
nothing, and the follower's rail keeps its values. Bits 5:0 of a loaded
integrator are 0.

The step of slot ``n`` is the one in force at edge ``n``: settings that load
at an edge ``s <= n - 1`` decide it, and a load at ``s = n`` does not. This
holds for a change to or from 15 as for any other step, even when the load
falls between the read of ``k`` (edge ``n - 6``) and its write. ``freeze``
and ``idle`` act earlier, at the read's launch (section 6.1).

A slot whose step is 15 is held. It falls to the last case and makes no
write, so ``I_k`` keeps its value, no ``coef_wr`` is launched for it, and
``bc_out_valid`` stays low for it. The tiles keep coefficient ``k`` as last
written, which is ``I_k[15:6]``, because every write of ``I_k`` also goes
to the tiles. A seed, the refresh and a readback of a held index behave as
for any other index: a seed writes and broadcasts the seed value, the
refresh writes and broadcasts the unchanged ``I_k``, and a readback
returns ``I_k``. A follower never updates, so its own steps have no effect.

A held index therefore reaches the followers only through a seed or a
refresh of the leader. A follower that missed such a load (its rail was
frozen, or the load lost to its own seed or refresh) keeps its value until
the leader seeds the index again. A frame that sets ``freeze`` and changes a
step from 15 in the same load lets the reads already launched (up to six)
update the released class at the new step, because they were launched
before ``freeze`` took effect. A core reset loads the identity into the
held class too, and the refresh writes and broadcasts it.

6.3 Broadcast
-------------

A leader drives ``bc_out_valid[r]`` high for one cycle for each write of
row ``r`` marked in section 6.2. A follower captures ``bc_in_valid`` at
every edge, and a lane's index and coefficient only when its valid is high.
It drives the captured values on ``bc_out_*`` after the next edge, so a word
sampled on ``bc_in_*`` at edge ``e`` is driven on ``bc_out_*`` from edge
``e + 1``, two cycles behind ``bc_in_*`` at the pins, whatever its settings.
While a lane's valid is low, its index and coefficient hold their last
values, also through a core reset. ``bc_out_valid`` is 0 in reset.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a synchronizer.
It must stay low for at least two ``ring_clk`` periods (40 ns), so that the
ring side sees every core reset. At power-up both resets are asserted
together, and ``rst_n`` must stay low until three ``ring_clk`` rising edges
have passed with ``ring_rst_n`` low, so that the ring's requests are known
before the core leaves reset.
Let ``A`` be the first edge after ``rst_n`` falls; functional registers are
reset at every edge from ``A + 2`` until release. Let ``R`` be the first edge
at which ``rst_n`` is sampled high; registers are still reset at edge
``R + 3`` and operate from ``F = R + 4``.

A core reset clears every valid, accumulator, seen bit, pending access and
handshake, loads the core's settings with the safe values (section 8.4),
and loads every integrator with the identity: ``I_k = 16384`` (coefficient
1.0) for ``k = r*TAPS + floor((TAPS - 1) / 2)`` and 0 for all others.
After release the refresh writes these values to the tiles, and the ring
side sends its held settings again (section 8.3). The core runs with the
safe settings, ``freeze = 1`` on every rail, until that transfer loads, so
a follower takes no broadcast load before it (section 6.2). ``dout_valid`` and
``bc_out_valid`` are 0 from edge ``A + 2`` until their first word after
``F``.

7.2 Ring reset
--------------

``ring_rst_n`` is synchronized in the same way on ring edges, with the same
edge counts. A ring reset alone must hold ``ring_rst_n`` low for at least
one ``ring_clk`` period (20 ns). A ring reset clears the ring register, both
transfer machines, their pending flags and ``req``, the ``last_*`` fields
and the synchronizers of the ring side, and loads the held settings with the
safe values. The ring register itself loads the safe settings with
``idle = 0`` and ``op = 0`` in its shifted fields and zeros elsewhere, so a
frame strobe after fewer than 24 shifts starts no access and leaves ``idle`` at 0.
It does load the settings fields into the held settings and send them to the
core, so the host must shift a whole frame before its first strobe after a
ring reset. The core keeps running with the settings it holds, and a
transfer that the core had already taken completes on the core side. A
follower whose rails the host had unfrozen therefore keeps loading the
broadcast after a ring reset alone, until a strobe or a core reset brings
the safe settings to its core.

8 Register ring
===============

8.1 Ring register
-----------------

The ring register has 78 bits. At a ring edge at which ``ring_frame`` is
sampled low, it shifts: ``bit[0] <= ring_in``, ``bit[i] <= bit[i-1]``, and
``ring_out`` is ``bit[77]``. The host shifts a frame of 78 bits per slice,
most significant bit first, and then raises ``ring_frame`` for one ring
edge. The ring register holds the following fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field when shifted in
     - Field when captured
   * - 77:65
     - settings of rail XI
     - settings held before the frame, rail XI
   * - 64:52
     - settings of rail XQ
     - same, rail XQ
   * - 51:39
     - settings of rail YI
     - same, rail YI
   * - 38:26
     - settings of rail YQ
     - same, rail YQ
   * - 25
     - ``idle``
     - held ``idle``
   * - 24:23
     - ``op``: 1 seed, 2 readback, 0 or 3 none
     - ``{settings busy, access busy}``
   * - 22:21
     - rail of the access
     - rail of the last completed access
   * - 20:16
     - index of the access
     - index of the last completed access
   * - 15:0
     - seed value (a whole integrator)
     - ``I_k`` returned by the last completed access

The settings of a rail are, from its most significant bit: ``freeze`` (1),
``tap_step`` (4), ``kernel_step`` (4), ``leak`` (4). ``freeze`` stops the
rail's adaptation in a leader (section 6.1) and, from release 1.2, its
broadcast loads in a follower (section 6.2). From release 1.6 a
``tap_step`` or ``kernel_step`` of 15 holds that class of the rail in a
leader (section 3.4), while the other class adapts.

8.2 Ring side
-------------

The ring side has two transfer machines, for settings and for accesses,
each in state ``IDLE``, ``REQ`` or ``REL``, with a ``pending`` flag and a
``req`` output to the core. ``ack_s`` is the core's ``ack`` after a
two-flop synchronizer on ``ring_clk``, and ``crs`` is the core's reset
state (its functional reset, high after edge ``A + 1`` through edge
``R + 3``) after another. All values on the right are those before the edge. At
each ring edge that is not in ring reset:

.. code-block:: text

   frame = ring_frame sampled high

   # shift or capture
   if frame:  ring <= {held_settings, held_idle, set_state != IDLE,
                       acc_state != IDLE or acc_pending,
                       last_rail, last_index, last_value}
   else:      ring <= {ring[76:0], ring_in}

   # settings machine
   if frame and set_state == IDLE:  held_settings, held_idle <= ring fields
   go = set_state == IDLE and set_pending and not ack_s and not crs
   set_pending <= (frame and set_state == IDLE) or crs or (set_pending and not go)
   IDLE: if go:      req <= 1, state <= REQ
   REQ:  if ack_s:   req <= 0, state <= REL
   REL:  if !ack_s:  state <= IDLE

   # access machine
   take = frame and acc_state == IDLE and not acc_pending and op in {1, 2}
   if take:  held_access <= {op, rail, index, value} from the ring fields
   go = acc_state == IDLE and acc_pending and not ack_s
   acc_pending <= take or (acc_pending and not go)
   IDLE: if go:      req <= 1, state <= REQ
   REQ:  if ack_s:   req <= 0, state <= REL,
                     last_rail, last_index <= held_access fields,
                     last_value <= the core's returned value
   REL:  if !ack_s:  state <= IDLE

The ring side holds its data stable while ``req`` is high, and the core's
returned value is stable while the core's ``ack`` is high.

8.3 Core side
-------------

``req_s`` is the ring's ``req`` after a two-flop synchronizer on ``clk``.
A core reset clears both flops of each such synchronizer with the other
core registers (section 7.1), so ``req_s`` is 0 at ``F`` and ``F + 1``. A
request that stays high through a core reset is therefore seen at
``F + 2``: waiting settings load at ``F + 2`` and are used from ``F + 3``,
and a waiting access is taken at ``F + 2``. The synchronizer is cleared
rather than left running because every core register then has a known
value at release, whatever the request did while the core was in reset,
and a request that changes near release cannot be taken on a stale first
stage (from release 1.3; earlier releases left this edge open).
At each core edge that is not in core reset:

.. code-block:: text

   # settings
   if set_req_s and not set_ack:    settings <= held settings, set_ack <= 1
   elif not set_req_s and set_ack:  set_ack <= 0

   # access, states IDLE, WAIT, DONE
   IDLE: if acc_req_s:   pending access <= held access, state <= WAIT
   WAIT: at a slot of the access's rail whose index is the access's index,
         or at any slot if that index is K or more:
                         perform it (section 6.2), returned value <=
                         I_index as it stands after this edge (0 for an
                         index of K or more), acc_ack <= 1, state <= DONE
   DONE: if not acc_req_s:  acc_ack <= 0, state <= IDLE

An access taken at edge ``a`` can be performed at a slot from edge
``a + 1`` on. A seed is "pending" in section 6.2 while the access is in
``WAIT``. A readback
performs no write. The new settings are used from the edge after they load.

The ring sees the core's reset state through ``crs``: while the core is in
reset, the ring marks a settings transfer pending and waits, and sends its
held settings once the core is out of reset, so the core runs with the
ring's settings after every core reset.

8.4 Safe settings
-----------------

Both resets load these values: ``freeze = 1``, ``tap_step = 8``,
``kernel_step = 8``, ``leak = 0`` on every rail, and ``idle = 0``.

8.5 Idle
--------

While the core's ``idle`` is 1, input is disabled (section 4.3) and no rail
adapts. The follower's broadcast repeat, seeds and readbacks continue, and
so do its loads on every rail whose ``freeze`` is 0. A parked follower
therefore keeps the broadcast chain, and stays trained on the rails that
are left unfrozen.

9 Scan
======

In ``shift`` mode ``scan_en`` is 1 and every clock gate is open. The slice
has 35 chains: chains 0 to 31 run through the tiles, eight chains per tile
linked from tile ``(r, 0)`` to tile ``(r, 3)`` (chain ``8r + i`` is chain
``i`` of row ``r``); chains 32 and 33 hold the top's core registers; chain
34 holds the ring registers. Each of chains 0 to 31 ends on one of the top's
core registers beside its ``scan_out`` pin, so that every scan output is
registered next to its pin. The reset synchronizers are not scanned. Before
scan insertion ``scan_out`` is 0.
