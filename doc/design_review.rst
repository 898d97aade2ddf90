=======================
Shamal-EQ design review
=======================

1 Findings
==========

The plan was reviewed before design work by reading it against the
requirements, one reading for ordinary operation, one for limits, errors and
mode changes, and one for the budgets. A second reading of the plan followed
(findings SR-1 to SR-5). Reading the signed-off layouts against the
plan gave findings LR-1 and LR-2. Each finding below gives the failing case, its
severity, the fix now in the plan or the interface document, and the bench
run or check that covers it. Bench runs are named as in the Shamal-EQ
verification plan, section 3.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Accumulators gated by the gradient enable alone miss the synchronous
       clear when ``rst_n`` falls mid-traffic (a row of +12,000 gives G near
       48,000 on the first sweep, -187 at step 8 where 0 is right), and
       re-add the last product every cycle of a valid gap.
     - serious
     - The accumulator gate opens on reset, on a read, or on gradient enable
       with a valid word at S5. A gap adds nothing.
     - runs ``core_reset`` and ``gaps``; four-state reset simulation
   * - DR-2
     - 4 x 62 + 3 x 12 = 284 um of tiles and channels in a 285 um die leaves
       0.5 um below row 3 for its return wires, four clock pins and ``clk``.
     - serious
     - A fourth horizontal channel below row 3; a die of about 415 x 297 um;
       ``clk`` enters between tile columns 1 and 2.
     - floorplan check; the top's global route with no overflow
   * - DR-3
     - An arithmetic shift rounds toward minus infinity, so a zero-mean
       gradient drifts the integrator (mean square error 4,757 against 824
       in a one-rail study at step 14).
     - serious
     - ``S`` and ``L`` are rounded half-up.
     - model test of convergence on a known channel; run ``workload``
   * - DR-4
     - The core's copy of the ring settings has no reset value, so a leader
       can adapt and broadcast with random settings before the first frame,
       and an idle bit of 1 cannot be cleared if the core side is gated.
     - serious
     - Both resets load safe settings; the ring resends after a core reset;
       the core side of every handshake stays clocked at idle.
     - runs ``core_reset``, ``ring_reset`` and ``ring``; four-state reset
       simulation; scan shift simulation followed by reset
   * - DR-5
     - One source point per bump at a 50 um pitch drops 2.7% at 1.6 W/mm2,
       above a top share of 2.25%.
     - serious
     - Shares of 0.5% (tile) and 2.5% (top); each bump modelled as points
       on the M9 straps under its pad.
     - sign-off ``ir`` at both levels
   * - DR-6
     - 20 rows of 18 bits in 3:2 adders plus a 23-bit carry-propagate add
       take about 1,080 ps with overheads, and S5 in series about 1.2 ns.
     - serious
     - S3 ends in carry-save form, S4 does the carry-propagate add with the
       kernel products, S5 decides from thresholds and selects among four
       error candidates.
     - placed timing at the slow corner; sign-off ``slack``
   * - DR-7
     - A leak of 0 with ``L = I >>> leak`` wipes every integrator.
     - minor
     - A leak of 0 gives ``L = 0``.
     - model test; run ``ring`` with leak 0
   * - DR-8
     - An even ``TAPS`` has no middle tap, so the model and the RTL could
       choose different cube windows.
     - minor
     - The centre is ``p + TAPS - 1 - floor((TAPS - 1) / 2)``.
     - model test over ``TAPS`` 3 to 7
   * - DR-9
     - Kernel gradients paired with operands from S1 adapt toward the raw
       sample rather than its cube.
     - minor
     - Sample operands are delayed from S1 and cube values from S2.
     - run ``extremes`` with non-zero kernels
   * - DR-10
     - In a gap the engines keep sweeping, so at leak 1 every coefficient
       reaches 0 within about 10 sweeps.
     - minor
     - The gradient sum carries a seen bit, and a read that saw no valid
       word leaves its coefficient unchanged.
     - run ``gaps``; model test of a gap
   * - SR-1
     - A read of an accumulator whose gate is closed does not clear it, so
       in a gap the same gradient is applied every sweep (about 100 times
       in 2,300 cycles).
     - serious
     - A read opens the gate and loads the current product if S5 holds a
       valid word, else zero (interface section 5.3).
     - run ``gaps``
   * - SR-2
     - An asynchronously asserted reset used in synchronous logic can clear
       some settings registers and miss the request register, so the core
       loads cleared settings.
     - serious
     - Two plain flip-flops after each reset synchronizer; only their
       output resets functional logic and gate enables.
     - sign-off ``crossings``; reset edge counts in run ``core_reset``
   * - SR-3
     - After power-up the ring sends its cleared settings (freeze 0, step 0)
       and the leader adapts at the largest step.
     - serious
     - The ring's held settings reset to the same safe values as the
       core's copy, with steps of 8.
     - every run starts from both resets; run ``ring_reset``
   * - SR-4
     - A core reset during adaptation can leave columns 0 and 1 with a new
       coefficient and columns 2 and 3 with the old one indefinitely.
     - serious
     - After every core reset each engine writes all ``K`` integrators to
       its row (the refresh), and input is disabled until it ends.
     - run ``core_reset``
   * - SR-5
     - The idle bit has no defined effect, and a parked follower could cut
       the broadcast chain.
     - minor
     - Idle disables input and adaptation only; the follower's repeat and
       loads, seeds and readbacks go on (interface section 8.5).
     - runs ``ring`` and ``follower``
   * - LR-1
     - A tile output could become valid 329 ps after the clock (output
       delay 533 ps) while the next tile's input delay assumed 311 ps. An
       east register at 329 ps and gradient-read logic of 551 ps, each
       within its own tile's budget, need 329 + wire + 551 ps of an
       862 ps cycle.
     - serious
     - Budgets for each interface whose input and output delays add up to
       at least 906.9 ps, with 45 ps for the channel wire and neighbour
       skew, and minimum delays that keep 30 ps of neighbour skew for hold
       (plan section 6).
     - sign-off of the tile, run R08
   * - LR-2
     - The row scan chains reached ``scan_out`` from tile (``r``, 3) over
       up to 290 um, so the port was not registered beside its pin, and
       flat timing read its ``func`` budget 15.7 ps short at SS.
     - minor
     - Each row chain ends on a top register beside its pin (interface
       section 9).
     - ``check-scan-top``, ``check-flat``, run R08
