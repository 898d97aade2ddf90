===========================
Shamal-EQ verification plan
===========================

The slice (``shamal_eq``) and its tile (``eq_tile``) are checked bit for bit
against a cycle-accurate reference model. The model is written from the
interface specification (Shamal-EQ interface and register behaviour) and the
plan, never from the RTL. It produces the stimulus and the expected outputs of
every case in ``tests/cases/``, and the slice and tile testbenches replay
these cases on the RTL and on netlists.

1 Reference model
=================

1.1 Structure
-------------

The model is written in Python with NumPy, is deterministic, and takes
``TAPS`` from 3 to 7 as a parameter. The slice model holds sixteen tile
models and connects them as the plan does, so both testbenches are compared
against the same tile code. The model lives in ``tests/model/`` in the
following files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``arithmetic.py``
     - sizes, cube, sum, output rounding, slicer, error and LMS update
   * - ``tile_model.py``
     - the tile at its ports: forwarded buses, stages S0 to S5, coefficients,
       accumulators and seen bits
   * - ``slice_model.py``
     - the top in the core domain (ports, sweep, slots, row writes,
       broadcast, core side of the ring), reset synchronizers, and the event
       loop of both clocks
   * - ``ring_side.py``
     - ring register, frame fields, settings and access machines with their
       synchronizers
   * - ``stimulus.py``
     - stimulus builders, sample sources and ring frames
   * - ``vectors.py``
     - packing of the case files
   * - ``generate_cases.py``
     - the cases of sections 3 and 4
   * - ``test_model.py``
     - the model's own tests (section 2)

1.2 Clocks and resets
---------------------

Both clocks are simulated together on a grid of a quarter of the core period.
Core edge ``n`` lies at ``4n + 2`` and ring edge ``m`` at ``90m + 45``, so the
two never coincide and every event is taken in time order. The first flop of
a two-flop synchronizer samples the other domain's register as it stands at
that edge.

The functional registers of a domain are reset at edge ``E`` when its reset
input was sampled low at any of the edges ``E - 4`` to ``E - 2``. This gives
the edge counts of the specification: reset from ``A + 2``, still reset at
``R + 3``, and functional from ``F = R + 4``. The core's reset state seen by
the ring (``crs``) is the reset state of the next core edge.

1.3 Unknown values
------------------

Every register starts unknown. Registers with a reset are known from the
first reset edge of their domain, and datapath registers from their first
capture. An output field is compared only when every value it depends on is
known. A field is ``dout_valid``, one rail of ``dout_*`` (40 bits), one rail
of ``dout_dec_*`` (8 bits), one lane of ``bc_out_valid``, ``bc_out_index`` or
``bc_out_coef``, ``ring_out``, or one tile output port. The model also does
not compare the following values.

.. list-table::
   :header-rows: 1

   * - Value
     - Not compared
   * - every core output
     - after the two core edges following a fall of ``rst_n`` (``A`` and
       ``A + 1``)
   * - ``ring_out``
     - after the two ring edges following a fall of ``ring_rst_n``
   * - ``dout_*`` data, ``bc_out_index`` and ``bc_out_coef`` of each lane
     - from ``A`` until the field's next valid word
   * - a held tile register (``sample_out``, ``coef_index_out``,
       ``coef_value_out``, ``grad_index_out``, ``result_out``) and a
       coefficient
     - when its capture condition holds at an edge with ``rst``, until it is
       next captured

1.4 Stimulus rules
------------------

The model stops with an error on stimulus whose outcome it does not
decide, and on any use of an unknown control value. Every case obeys the
rules of the following table.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - Both resets are low at time 0, ``ring_rst_n`` for ring edges 0 to 2
       and ``rst_n`` for core edges 0 to 59.
     - The core must not leave reset before the ring reset has cleared the
       request lines and both synchronizer flops have seen them low.
   * - ``strap_follower`` changes only at edges where ``rst_n`` is sampled
       low.
     - The strap is static while ``rst_n`` is high.
   * - No ring edge samples ``crs`` within three core edges of a change of
       the core's reset state.
     - A ring edge close to the change samples it asynchronously, and the
       model does not decide which way it goes.
   * - No transfer starts and no held ring field changes at the two ring
       edges after ``ring_rst_n`` falls.
     - The model does not decide the ring side's state at these edges.
   * - ``tile_row`` and ``tile_col`` change only after the tile pipeline has
       drained.
     - They are tied in the slice.

Core resets in the leader cases last at least 60 core cycles, so the ring
samples the core's reset state at two ring edges at least.

2 Model tests
=============

The model's own tests are run by ``make model-test`` in under 30 seconds.
Each review finding has a check and a deliberately wrong variant that the
check must reject, as listed in the following table.

.. list-table::
   :header-rows: 1

   * - Finding
     - Check
     - Wrong variant that must fail
   * - DR-3
     - Rail XI adapts on a channel with a 0.25 post-cursor at tap step 7,
       then holds at step 13. Every coefficient of row XI must end within
       0.02 of the truncated inverse of the channel, and the mean of those
       whose ideal value is 0 within 0.005.
     - both engine shifts floored, which leaves that mean at 0.008
   * - DR-7
     - Symbols exactly on the levels with identity coefficients give an
       error of 0. With every rail adapting at leak 0, every integrator must
       keep its identity value.
     - a leak of 0 taken as a shift of 0
   * - DR-8
     - For ``TAPS`` from 3 to 7 and every phase, every FIR operand and every
       sample of the cube window lies inside the word.
     - a cube window centred on the newest sample
   * - DR-10
     - Every rail adapts with leak 3, then the input stops for 1,800 cycles.
       The integrators after the pipeline has drained must equal those at
       the end of the gap.
     - an engine that updates when the read saw no valid word

Further tests check the arithmetic corner values, the reset edge counts, the
frame fields, the field widths of the vector format, the 10-cycle latency
with a word on every cycle, and the coefficients in use. A word accepted at
edge ``n`` must see the FIR writes that leave the top at ``n + 1`` and the
kernel writes that leave at ``n + 2``, in all four phases. A last test checks
that a tile read loses and repeats no product.

3 Slice cases
=============

3.1 Cases
---------

The slice cases are listed in the following table. Every case starts with
both resets. Every leader case but the part ``request_reset`` of ``release_window``
programs the ring with at least one whole frame, so its adaptation starts
near core edge 1,950 at the earliest.

.. list-table::
   :header-rows: 1

   * - Case
     - Core cycles
     - Ring cycles
     - Content
     - Findings
   * - ``workload``
     - 5,100
     - 226
     - Leader, all rails adapting at tap step 8 and kernel step 7, one rail
       with leak 14, a word on every cycle for 3,150 cycles of adaptation on
       a channel with crosstalk, a post-cursor and cubic compression. The
       kernel coefficients settle away from 0. Info line 3 is 1.
     - DR-3, DR-9
   * - ``gaps``
     - 4,800
     - 213
     - Leader with leak on three rails, bursts of valid words with gaps of 1
       to 5 cycles and of 100 to 400 cycles during adaptation.
     - DR-1, DR-10
   * - ``leak_zero``
     - 2,700
     - 120
     - Leader at leak 0 and step 4 on symbols exactly on the levels, so
       every update has a gradient of 0 and no coefficient may move.
     - DR-7
   * - ``follower``
     - 15,300
     - 173
     - Follower with random broadcast loads on all lanes, indices of ``K``
       and above, dense loads around both refreshes, a core reset of 6
       cycles, idle entry and exit through the ring, and the repeat on
       ``bc_out``.
     -
   * - ``ring``
     - 9,080
     - 403
     - Leader with tap step 0 on XI and a full-scale burst, leak 0 and
       non-zero, one rail frozen, a seed, a frame while both transfers are
       busy, idle entry with a readback, idle exit with a kernel seed, a last
       readback, and 78 edges of shifting to read the last capture out.
     - DR-4
   * - ``core_reset``
     - 4,400
     - 195
     - A core reset of 60 cycles in mid-traffic with adaptation on, ``din``
       and ``bc_in`` offered at ``F``, the refresh, and the settings sent
       again by the ring. A second reset turns the slice into a follower
       with loads from ``F`` on.
     - DR-1, DR-4
   * - ``ring_reset``
     - 5,800
     - 257
     - A ring reset while a seed and a settings transfer wait for their
       acknowledge, the seed completing on the core side, a frame at the
       first functional ring edge (the safe settings that the ring register
       resets to, so nothing changes), and a readback.
     - DR-4
   * - ``extremes``
     - 3,000
     - 133
     - Follower loaded with crafted coefficients: every level and threshold
       tie, output and error saturation both ways, the largest sum
       (``K`` x 512 x 128), kernels alone with every cube extreme, then random
       coefficients and indices.
     - DR-9
   * - ``collisions``
     - 9,300
     - 413
     - A seed beyond ``K``, a seed and a readback of a coefficient that the
       engine updates at the same slot, a core reset into a follower during
       which a seed is framed and lands in the refresh, a refused access
       frame, and a seed against a broadcast load of the same row and index.
     -
   * - ``both_resets``
     - 3,400
     - 151
     - Both resets together in mid-traffic with adaptation on. The ring
       leaves reset first, sees the core still in reset, and sends its safe
       settings after the core's release.
     - DR-4
   * - ``saturation``
     - 6,435
     - 286
     - Leader with every rail adapting at tap step 1, one rail with leak 12,
       on words of at most 12 for 750 cycles of adaptation. Every main tap
       climbs to full scale, and each later update of it overflows upwards
       and must leave the integrator at 32,767. Channel words at the full
       levels then bring the taps back down. From core edge 3,105 the part
       ``accumulators`` follows, from both resets: a leader on crafted words
       that hold the XI errors near -8. XI adapts at tap step 15, pauses and
       restarts at tap step 8, set by strobes after 26 and 13 edges of
       shifting. The read after the pause returns up to two sweeps of
       products, so accumulators of row XI overflow both ways and must stop
       at -32,768 and 32,767. A strobe in the middle of the settings release
       phase must be refused. A core reset of 60 cycles then lands while the
       accumulators of row XI hold large sums, with no valid word and no
       read at hand, and the first updates after the restart must not see
       them.
     -
   * - ``release_window``
     - 5,170
     - 229
     - Leader with a readback framed during a core reset of 1,671 cycles and
       performed in the refresh after release. A seed is framed at the middle
       of the three ring edges in which the ring side waits for the
       acknowledge to fall, and must be refused. From core edge 3,870 the
       part ``request_reset`` follows, from both resets: a leader whose core
       enters a reset of 536 cycles between a strobe and the settings
       request that the strobe raises. The request waits for the
       acknowledge and must be cleared by a ring reset of 3 cycles. A strobe
       after 12 edges of shifting the ring's reset value, still in the core
       reset, sets every rail adapting and must be taken and sent once the
       core is out of reset.
     -

A case of two parts runs the second from both resets, as at power-up, and
the first part is padded with idle inputs to a whole number of 45 core
cycles, so that the second keeps the phase of its core and ring edges. The
bench runs of the slice are limited to twelve, so the parts share runs.

3.2 Coverage
------------

The model counts the following points while it generates the cases. The
table gives the cases that reach each point.

.. list-table::
   :header-rows: 1

   * - Point
     - Cases
   * - every decision level
     - every slice case
   * - ``y`` at 192, 0 and -192
     - every slice case but ``leak_zero``
   * - ``y`` saturated high and low
     - ``extremes``, ``follower``, ``ring``, ``core_reset``,
       ``collisions``, ``saturation``, ``release_window``, random tile cases
   * - error saturated
     - the cases of the row above and ``ring_reset``
   * - integrator saturated
     - ``ring``, ``saturation``
   * - step 0 with a gradient of 4,096 or more
     - ``ring``, ``saturation``, ``release_window``
   * - update skipped because the read saw no valid word
     - every slice case but ``follower`` and ``extremes``, most in
       ``gaps``
   * - seed over an engine update
     - ``ring``, ``ring_reset``, ``collisions``
   * - seed over the refresh, seed over a broadcast load
     - ``collisions``
   * - refresh over a broadcast load
     - ``follower``, ``core_reset``, ``collisions``
   * - broadcast load with an index of ``K`` or above
     - ``follower``, ``core_reset``, ``extremes``, ``collisions``
   * - readback of a coefficient written at the same edge
     - ``ring``, ``ring_reset``, ``collisions``, ``release_window``
   * - access with an index of ``K`` or above
     - ``collisions``
   * - frame while the settings or the access transfer is busy
     - ``ring``, ``collisions``, ``saturation``, ``release_window``
   * - accumulator saturated
     - ``saturation``, random tile cases

4 Tile cases
============

There are four random tile cases, ``tile_xi``, ``tile_xq``, ``tile_yi``
and ``tile_yq``, one for each value of ``tile_row``, of 1,223 cycles each.
Each case visits all four values of ``tile_col`` and, at every position,
writes every coefficient in random order together with indices of ``K``
and 31. Samples, coefficient writes, gradient reads with random indices,
the gradient enable, ``grad_sum_in``, ``grad_seen_in`` and ``result_in``
are random. ``grad_sum_in`` stays within three accumulators' range, so the
sum never wraps. The second position saturates the accumulators both ways
with full-scale coefficients and no reads, then reads every index. The
third position has a reset of 2 cycles in mid-traffic.

The fifth case, ``tile_load``, is the tile's full load, on which sign-off
prices its power. It replays the ports of ``u_tile_r0_c3`` in the model of
the running slice on the ``workload`` case, so rates, coefficient values
and sample statistics are the slice's. Its 1,113 cycles are a reset of 3
cycles, 100 cycles of warm-up from core edge 3,899 of the workload case,
the 1,000 edges of the slice's gate-level power window (3,999 to 4,998)
and 10 more. A word, a coefficient write, a gradient read and the
gradient enable arrive on every cycle. Every coefficient is written again
within ``K`` edges and every accumulator read within ``K`` more, so the
model knows every output bit from cycle 69. The generator asserts that
over the window the tile alone gives exactly the outputs that the slice
model's tile gives. The tile was chosen because, priced alone on the
slice's window, it lies nearest the mean of the 16 tiles at both grades
(run R24).

5 Vector format
===============

5.1 Timing
----------

The core period in ps is ``Pc = 4 * round(period_ns * 250)``, which is 888
for 0.8889 ns. The timing of stimulus and comparison is given in the
following table, in which ``n`` counts core edges and ``m`` ring edges.

.. list-table::
   :header-rows: 1

   * - Event
     - Time
   * - core rising edge ``n``
     - ``n * Pc + Pc / 2``
   * - stimulus for core edge ``n``
     - ``n * Pc``
   * - core outputs after edge ``n`` compared
     - ``(n + 1) * Pc``
   * - ring rising edge ``m``
     - ``(22.5 * m + 11.25) * Pc``
   * - ring falling edge, and stimulus for ring edge ``m``
     - ``22.5 * m * Pc``
   * - ``ring_out`` after ring edge ``m`` compared
     - ``22.5 * (m + 1) * Pc``

Both clocks start low at time 0. The testbench ties ``scan_en`` and
``scan_in`` to 0.

5.2 Slice case files
--------------------

Each case is a folder ``tests/cases/<case>/`` of ``$readmemh`` files. Every
line holds one word in hexadecimal, most significant bit first, with its
fields packed in the order given and zero-padded on the left to whole hex
digits. The files contain no comments or underscores. Lane or sample ``j`` of
a bus lies in its bits ``[w*j+w-1:w*j]`` for a field width ``w``, as at the
ports. The slice files are listed in the following table.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Bits
     - Fields
   * - ``info.hex``
     - 4
     - 32
     - core cycles ``N``, ring cycles ``M``, ``Pc`` in ps, 1 for the
       workload case and 0 otherwise
   * - ``core_in.hex``
     - ``N``
     - 387
     - ``rst_n``, ``strap_follower``, ``din_valid``, ``din_yq[79:0]``,
       ``din_yi``, ``din_xq``, ``din_xi``, ``bc_in_valid[3:0]``,
       ``bc_in_index[19:0]``, ``bc_in_coef[39:0]``
   * - ``core_out.hex``, ``core_mask.hex``
     - ``N``
     - 257
     - ``dout_valid``, ``dout_yq[39:0]``, ``dout_yi``, ``dout_xq``,
       ``dout_xi``, ``dout_dec_yq[7:0]``, ``dout_dec_yi``, ``dout_dec_xq``,
       ``dout_dec_xi``, ``bc_out_valid[3:0]``, ``bc_out_index[19:0]``,
       ``bc_out_coef[39:0]``
   * - ``ring_in.hex``
     - ``M``
     - 3
     - ``ring_rst_n``, ``ring_frame``, ``ring_in``
   * - ``ring_out.hex``
     - ``M``
     - 2
     - ``mask``, ``ring_out``

Line ``n`` of ``core_in.hex`` is applied before core edge ``n``, and line
``n`` of ``core_out.hex`` is the value after it. ``M`` is
``floor(N / 22.5)``, so the last ring comparison falls inside the case.

5.3 Tile case files
-------------------

A tile case folder is named ``tile_<name>`` and uses the core timing alone.
Its files are listed in the following table, with widths for ``TAPS = 7``.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Bits
     - Fields
   * - ``info.hex``
     - 4
     - 32
     - ``N``, 0, ``Pc`` in ps, 0
   * - ``tile_in.hex``
     - ``N``
     - 416
     - ``rst``, ``tile_row[1:0]``, ``tile_col[1:0]``, ``sample_valid_in``,
       ``sample_in[319:0]``, ``coef_wr_in``, ``coef_index_in[4:0]``,
       ``coef_value_in[9:0]``, ``grad_rd_in``, ``grad_index_in[4:0]``,
       ``grad_en_in``, ``grad_sum_in[17:0]``, ``grad_seen_in``,
       ``result_in[47:0]``
   * - ``tile_out.hex``, ``tile_mask.hex``
     - ``N``
     - 412
     - ``sample_valid_out``, ``sample_out[319:0]``, ``coef_wr_out``,
       ``coef_index_out[4:0]``, ``coef_value_out[9:0]``, ``grad_rd_out``,
       ``grad_index_out[4:0]``, ``grad_en_out``, ``grad_sum_out[17:0]``,
       ``grad_seen_out``, ``result_valid_out``, ``result_out[47:0]``

5.4 Masks
---------

A mask bit of 1 means that the bit is compared, and 0 that the model does
not know it (section 1.3). Masks cover whole fields. In ``ring_out.hex`` the
upper bit is the mask of ``ring_out``.

6 Regeneration
==============

``make cases`` rewrites every case from the generator, and ``make
model-test`` runs the model's tests. ``make grade-files`` writes the cases
of the 1.2 GHz grade (``tests/cases_1200``), each the case of the same name
with a core period of 832 ps in its ``info.hex`` and links to the other
files, and the grade's design descriptions; CI writes them afresh and
compares (``check-grade-files``), and fails them written at 0.8889 ns
(``check-grade-files-fault``). Both targets are defined in
``tests/model/cases.mk`` and need only Python 3 with NumPy, and pytest for
the tests. The generator takes ``--only`` with case names, ``--jobs`` for
parallel cases, and ``--coverage`` to print the counts of section 3.2. Each
case has a fixed seed, so the files are identical from run to run. The
twelve slice cases hold 96,270 core cycles (release 1.7) and all cases take 19.0 MB.

7 Limits
========

While a rail adapts, every index is read, and so cleared, every ``K``
cycles, and ``K`` words of at most 1,024 each stay below 32,767 for every
``TAPS`` up to 7. Accumulator saturation is therefore reached in the slice
only across a pause in adaptation. The pause skips one read of every index,
so the read after it can return up to ``2K - 1`` products. The cases replay
functional mode only, and scan is checked by its own shift simulation.

8 Follower freeze and settings across a core reset
==================================================

From release 1.2 a follower drops the broadcast loads of a rail whose
``freeze`` is 1 (the interface specification, section 6.2). From release
1.3 the rule is in the sources: the RTL (``rtl/top/lms_engine.sv``), the
model, its tests and the committed cases. Release 1.2 carried it as
patches, which stay with that release.

The model reads ``freeze`` of the load's rail as the core holds it before
the load edge, so settings that load at edge ``s`` decide the loads from
``s + 1`` on. The model tests add the checks in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Wrong variant that must fail
   * - On a follower with two rails frozen, loads on every edge are
       dropped on the frozen rails and taken on the others.
     - the rule of release 1.1
   * - A settings load at edge ``s`` that changes ``freeze`` meets loads at
       ``s`` and ``s + 1``, in both directions: the load at ``s`` follows
       the old setting and the load at ``s + 1`` the new one.
     - the rule of release 1.1, ``freeze`` read from settings that load at
       the same edge, and ``freeze`` read one edge early
   * - A word sampled on ``bc_in_*`` at edge ``e`` is driven on
       ``bc_out_*`` from edge ``e + 1``, two cycles behind ``bc_in_*`` at
       the pins, whatever the settings, idle included.
     -
   * - A leader's outputs equal those under the rule of release 1.1.
     -

The cases that the rule changes are listed in the following table. Every
leader case (``workload``, ``gaps``, ``leak_zero``, ``ring``,
``ring_reset``, ``both_resets``, ``saturation``, ``release_window``) and
every tile case comes out of the model bit for bit as in release 1.1,
which shows a leader unchanged. The twelve slice cases of that release held 74,485 core
cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Core cycles
     - Ring cycles
     - Change from release 1.1
   * - ``follower``
     - 15,300
     - 680
     - Rewritten. The bench's broadcast stream writes one slot index per
       edge on every lane, and each lane carries marker loads at ``s`` and
       ``s + 1`` of every settings load edge ``s``, so that taking or
       dropping them shows at ``dout``. Loads are dropped from power-up
       until the first frame (``s`` = 1948), which unfreezes XI and YI.
       Later frames freeze XI and unfreeze XQ (3726), park the slice with
       only XQ unfrozen while readbacks of frozen XI return one value as the
       stream keeps writing its index (5503), seed frozen XI against loads
       of the same index (7296), and unfreeze every rail for the catch-up,
       with YI's lane silent for 150 cycles (9058). A core reset with a
       settings transfer waiting lands the refresh on unfrozen lanes (93
       refreshes over a load), and from release 1.3 offers loads at
       ``F + 1`` and ``F + 2`` of that reset, with markers around the
       load edge ``F + 2`` (section 8.1). Then a ring reset alone (loads go on), a core
       reset (frozen until the settings are sent again), both resets, a
       strobe after a ring reset, and a core reset alone with loads taken
       from the edge after the settings arrive (14774).
   * - ``extremes``
     - 3,000
     - 133
     - A strobe after 12 shifts at ring edge 19 loads ``freeze = 0`` at
       core edge 463, before the first load at 600. Only the ring files
       change.
   * - ``core_reset``
     - 4,400
     - 195
     - After the second reset, which makes the slice a follower, its loads
       are dropped until the ring sends the settings again (101 dropped).
       Core outputs differ from cycle 3511.
   * - ``collisions``
     - 9,300
     - 413
     - In the follower part YI and YQ are frozen (176 loads dropped), so
       its seed against a load of rail 3 meets a frozen rail. Core outputs
       differ from cycle 7582.

The RTL of release 1.1 fails ``follower``, ``core_reset`` and
``collisions`` and passes the rest. The RTL of the sources passes all
twelve in the simulator and in Verilator. Coverage points move as follows:
a seed over a broadcast load and a refresh over a broadcast load are
reached only in ``follower``, and a load dropped on a frozen rail is
reached in ``follower``, ``collisions`` and ``core_reset``. The one-slice
bench cannot run a chain of followers or compare a follower's readback
with the leader's; the interface specification and the integration notes,
section 3.3, state those.

8.1 Settings across a core reset
--------------------------------

A core reset clears the synchronizers of the settings and access requests
with the other core registers, so a request that stays high through a
core reset is seen at ``F + 2``: waiting settings load at ``F + 2`` and
are used from ``F + 3`` (the interface specification, section 8.3, from
release 1.3; earlier releases left this edge open, the RTL loaded at
``F + 2`` and the model at ``F``). The model now clears its request
synchronizers in reset, as the RTL does, and its former check that a
request be steady at release is gone.

In ``follower`` the frame strobed before the core reset of core edges
10,819 to 10,879 waits through it, so the core's first functional edge
``F`` is 10,883 and the settings load at 10,885. Every lane carries
broadcast loads at ``F + 1`` and ``F + 2`` and marker loads around that
load edge, so that a load at ``F``, ``F + 1`` or ``F + 3`` shows at
``dout`` cycle by cycle; the case generator asserts that ``F + 2`` is a
load edge of the model. A copy of the RTL whose settings synchronizer is
not reset fails ``follower``, and the RTL passes every case.

9 Register cuts of release 1.4
==============================

The FIR rail sums and the operand store (the plan, section 11) change no
port behaviour, so the reference model and the cases stay as they are,
and ``make cases`` regenerates them unchanged. The tile cases' random
valids, their mid-traffic reset and the slice case ``gaps`` put words into
the store at every occupancy, with gaps of every length from 1 to 5 and
after a reset with words in flight, and every gradient read compares the
sum of a word's products with its own operands. Hand mutants of the
store's counter fail in Verilator: reset to 0 or never turning, 4 tile and
9 slice cases each, and turning with a word in S1 and S2 only, 7 cases.

Some mutants of the store change only the power. They pass every case and
the equivalence proofs, and are listed rather than tested at the ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Seen by
   * - slot gate enabled by its counter bit alone
     - a slot clocked in one idle cycle in three
     - the idle clock check
   * - counter turning at every edge
     - its select nets toggle at idle
     - the idle hold check
   * - read select without the S4 valid
     - the store's read nets hold a slot's value between words, and switch
       more with gaps
     - none
   * - counter reset to another slot, or turning the other way
     - none
     - none, equivalent

The idle clock check (``make check-idle-clocks``) runs on the idle dump of
the idle power check and lists every register whose clock pin sees an edge
in the window, by group, in every tile and in the top. It fails on a group
that the plan, section 5, does not keep clocked at idle, and on a listed
group that matches no register. Its planted fault is the idle run with
every clock gate held open.

The idle hold check (``make check-idle-hold``) runs the idle stimulus on
the RTL of the whole slice with every level dumped and fails if any tile
signal but a clock net changes in the window. The sign-off draw of release
1.4 left the counter's enable stuck at 1 alive; tying that enable high is
the check's planted fault, which it fails on ``u_gradient.slot_q``.

The tile power check (``make check-power-tiles``) prices the idle check's
full-load dump cell by cell and each tile alone, on its bench's rates and
on its own scope of that dump, and reports the slice's power by tile and
group against sign-off's. It fails unless every table adds up to its
run's total and to the sign-off figures within 0.1%, and unless every tile
of the slice holds all its cells. Its planted fault leaves one tile out of
the slice's table.

10 Speed grade at 1.2 GHz
=========================

The grade replays the same vectors at 832 ps, so the locked benches run
unchanged on its RTL and netlists, and sign-off runs them from the
grade's design descriptions. Every own check of release 1.4 runs at the
grade with ``GRADE=1200``: scan shift through every chain, the four-state
reset run, flat timing at SS and FF with skew, idle power, registers
clocked at idle, the idle hold check, power by group and at every corner,
SLVT, the equivalence proofs, the view check, the floorplan checks and the
spare checks, each with its planted fault. The abstract check (``make
check-lef``) holds each grade's tile and slice abstracts to the outlines
and pins of release 1.4. Its planted fault moves the tile's clock pin by
one track.

11 Step 15 holds its class (release 1.6)
========================================

Release 1.6 made ECO 2 on the routed top of release 1.5, with its RTL,
model and case changes held as patches. From release 1.7 they stand in the
sources, the model and the generated cases, and the locked slice testbench
is the ECO's copy. The figures of this section were taken on the patched
sources of release 1.6, and the runs and checks below stand unchanged
on the sources of release 1.7.

The patched model holds a leader's class when the step in force at the
slot's edge is 15 (``Core.slot_held``). Sixteen model tests cover the
hold of either class with the other adapting, a held class with a
non-zero leak, seeds of held indices, step changes both ways with reads
in flight, and freeze, idle and a follower against the release's model.
Each test also runs against wrong rules (the release's rule, a hold of
the whole rail, a hold that keeps the leak, a rewrite of the unchanged
value, the step of the return edge, of the read's launch and of a load at
the slot's own edge) and must fail on each.

The sign-off command's bench takes twelve runs at most, so the four new
scenarios are further parts of the two runs whose vectors a step of 15
changes anyway. Each part after the first starts from both resets. The
other ten runs are those of release 1.5, file for file. The slice
testbench holds up to 32,768 core cycles a run, against 16,384 before.

.. list-table::
   :header-rows: 1

   * - Run
     - Parts
     - Core cycles
   * - ``ring``
     - ``ring``; ``hold_class``: the firmware flow, taps trained with the
       kernels held at their seeds and released by a later frame, a seed
       of a held kernel in its slot and a readback of a held tap, no lane
       broadcasting a held index; ``hold_edges``: steps 8 to 15 and 15 to
       8 on both classes, loaded while the changed indices' reads are in
       flight
     - 17,750
   * - ``saturation``
     - ``saturation``; ``accumulators``, whose rail XI at step 15 now
       holds where it adapted slowly, while its accumulators still
       saturate; ``hold_modes``: freeze and idle loaded with reads in
       flight, and a follower at step 15 that must keep loading the
       broadcast; ``hold_resets``: a ring reset and a core reset, each alone
       in mid-traffic with classes held, and a seed or readback in the
       first slot after each
     - 19,550

Each hold part fails on the RTL of release 1.5 at its first held slot
(core edge 1956, ``bc_out_valid``), and passes on the patched RTL, in the
simulator and in Verilator. On variants of the patched RTL written to be
wrong (the hold one edge early, a step of 15 in either class holding the
whole rail, a hold that keeps the leak term, the tap step for every index,
and a hold gated by ``freeze`` and ``idle``), every variant fails ``ring``
or ``saturation``; the last is caught only by ``hold_modes``. The port
checks cannot see a write of an unchanged value to the tiles without a
broadcast; the equivalence proof of each changed top against the patched
RTL stands for it.

On the patched RTL the benches reach 100% of lines and 99.1% of branches,
with the branch of release 1.5 (``core_side.sv``, line 200) the only one
missed, and nothing of ``lms_engine`` uncovered. The mutant draw caught
30 of 30 and 18 of 20 in control logic, with the two survivors of release
1.5. One mutant fell on the changed line (the step term stuck at 0 in
engine 2) and was caught; the term stuck at 1 and each bit of the
constant 15 inverted, in each engine, fail both runs in the simulator.

The slice's sign-off configurations plant one fault of their own
(``tests/faults/no_step15_hold.patch``), which takes the step term out of
the engines, and the bench must fail on it. A whole ``ring`` or
``saturation`` run on the RTL of release 1.5 fails in its first part,
whose vectors also hold a step of 15, so the hold parts themselves were
shown to fail by running each as a case of its own: ``hold_class``,
``hold_edges``, the leader's half of ``hold_modes`` and ``hold_resets``
fail at core edge 1956, while the follower's half of ``hold_modes``
passes on both, since a follower never applies the rule.

