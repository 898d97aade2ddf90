=======================
Shamal-EQ design review
=======================

1 Findings
==========

The plan was reviewed before design work by reading it against the
requirements, one reading for ordinary operation, one for limits, errors and
mode changes, and one for the budgets. A second reading of the plan followed
(findings SR-1 to SR-5). Reading the signed-off layouts against the
plan gave findings LR-1 and LR-2. The change of release 1.2, in which a
follower drops the broadcast loads of a frozen rail, was reviewed before
its patch was written by working cases through the requirements, the
interface specification and the change (findings EC-1 to EC-10). The
spare-cell plan of release 1.3 (design plan, section 10) was reviewed
before any layout work by working concrete cases through it against the
placed and routed layouts of release 1.2: spare kinds against likely
changes, distances, area, ties, clocks, scan, equivalence, reset, power
and timing near the clusters (findings SP-1 to SP-8). The register power
plan of release 1.4 (design plan, section 11) was reviewed twice before its
RTL was written, by working the cycle of every port output, the
coefficients in use, the pairing of each error with its word's operands,
gates, scan, depth, hold, equivalence, mutants, idle power and area through
it with an exhaustive model of the store, sketches of the RTL run on the
benches and trial builds (findings PW-1 to PW-15). The timing plan of the
1.2 GHz grade (design plan, section 12) was reviewed before any change by
working each tile stage's depth, the broadcast window, the east outputs,
the tile's port budgets, the hops of the flat slice, hold after repair,
SLVT room, utilization and power through it with the worst paths of
release 1.4 at both levels and flat (findings G-1 to G-10). Three findings
of a reading of release 1.4 concern the flow and the netlist (R7-1 to
R7-3). The change of release 1.6, in which a step of 15 holds its class,
was reviewed before any change by working cases through the requirements,
the interface specification, the plan's sections 3, 4 and 10 and the
proposed text, patch and change list: step changes between a read and its
write, step 15 with freeze, idle and in a follower, each reset alone in
mid-traffic with an access after it, seeds, readbacks and broadcasts of a
held index, spares within reach and the new paths' slack at both grades
(findings ECO2-1 to ECO2-10). Finding ECO2-11 is the metal-only miss of
that change, set against plan section 10. The proposed changes of release
1.7 (a full-load power case for the tile, power recovery, ECO 2 in the RTL
and a spare plan at the top) were reviewed before any change by working
cases through the requirements, the interface specification, the plan and
the proposal with the release 1.6 builds of both grades: the case's rates
against each of the 16 tiles of the slice's dump, each power change at SS
and FF at both levels and flat, idle, scan, register sites, SLVT, static
drop, ECO 2's hold after the fold, and the spare plan's counts, distances
and area (findings FL-1 to FL-14). The hold after the fold was found to
agree with the interface specification, sections 3.4 and 6.2, and with the
patched model, with a bench part for each of its cases, and the fixes of
these findings are proposed for release 1.7 and not yet in the plan. Each
finding below gives the failing case, its severity, the fix now in the plan
or the interface document, and the bench run or check that covers it.
Bench runs are named as in the Shamal-EQ verification plan, section 3.1,
and those of release 1.2 as in its section 8.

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
   * - EC-1
     - The change names two edges, "freeze as the core holds it at that
       edge" and "a load that arrives while frozen". With freeze cleared
       by settings that load at edge ``s`` and loads at ``s`` and
       ``s + 1``, three readings take or drop each of the two differently,
       which shows in a readback and at ``dout``.
     - moderate
     - ``freeze`` of rail ``r`` sampled at the load edge ``n`` stands in
       the follower's case row of section 6.2, and settings that load at
       ``s`` decide the loads from ``s + 1`` on. This reads the settings
       register alone, so the patch needs no new register.
     - model test of the change edge (with three wrong variants); run
       ``follower`` (marker loads at every settings load edge)
   * - EC-2
     - Section 8.5 and the integration notes said without condition that a
       parked follower's loads go on and keep it trained. Parked with
       ``idle = 1`` and ``freeze = 1``, it now drops every load.
     - serious
     - Section 8.5: loads go on on the rails whose ``freeze`` is 0, and a
       parked follower stays trained only on those. The integration notes,
       section 7, tell the chip to park followers with ``freeze = 0``.
     - run ``follower`` (idle with one rail unfrozen)
   * - EC-3
     - Every frame strobe sends the ring's settings fields to every core,
       so firmware always writes a follower's settings. Firmware for 1.1
       that shifts back the status read after a reset, or copies the
       leader's settings, freezes the follower; a frozen follower also
       misses the leader's seeds and the identity of a leader's core reset.
     - serious
     - The interface specification, section 6.2, and the integration
       notes, sections 3.1 and 6, say which writes reach a follower, and
       the release note names the firmware that breaks.
     - run ``follower`` (frames with frozen and unfrozen rails)
   * - EC-4
     - "After either reset a follower loads nothing" contradicts section
       7.2: after a ring reset alone the core keeps its settings and a
       follower keeps loading, and after a core reset loads resume only
       when the ring sends its settings again, after the refresh.
     - serious
     - Sections 7.1 and 7.2 and the integration notes, section 6, state
       both, with step 4 of the power-up order clearing the followers'
       ``freeze``.
     - run ``follower`` (ring reset alone, core reset, both resets,
       core reset alone with loads taken from the edge after the settings)
   * - EC-5
     - Section 7.2 said a strobe before a whole frame changes nothing, yet
       the ring sends its settings fields to the core at every strobe: the
       safe settings after 0 shifts, and ``freeze = 0`` with a kernel step
       of 0 on rail XI after 2. This holds in 1.1 as well.
     - serious
     - Section 7.2 states what such a strobe does and that the host must
       shift a whole frame before its first strobe after a ring reset. No
       RTL change.
     - run ``follower`` (strobes after 2 and 12 shifts and at the first
       ring edge after a ring reset)
   * - EC-6
     - The catch-up after unfreezing was not stated: it takes up to ``K``
       cycles with the leader adapting on every slot, never comes while the
       leader's rail is frozen or idle or has no valid input, and only bits
       15:6 match.
     - moderate
     - Section 6.2 and the integration notes, section 3.3.
     - run ``follower`` (catch-up with every rail unfrozen, one lane
       silent for 150 cycles)
   * - EC-7
     - A frozen follower's set is not the leader's frozen set: the leader
       writes for six edges after its own freeze and follower ``i`` lags
       by ``2i`` cycles, so freezing all slices in one frame leaves up to
       31 indices apart.
     - minor
     - The integration notes, section 3.3, give the procedure: freeze the
       leader in one frame and the followers in a later one.
     - not run: the one-slice bench has no chain
   * - EC-8
     - Sentences that became false: the integration notes, sections 3.1
       and 6, section 8.1, and "the refresh is unchanged" for a follower
       that the leader's refresh no longer reaches while frozen; the
       power-up order had no step for the freeze write.
     - serious
     - Each sentence is restated, and the power-up order gets step 4.
     - document change
   * - EC-9
     - The change cited "case 3 of section 6.2", but the cases are not
       numbered.
     - minor
     - The rule stands in the follower's case row, in the section's own
       terms, and a dropped load is not retried.
     - document change
   * - EC-10
     - While frozen for a readback, a follower also equalizes with its
       frozen coefficients: 1.55 ms for a rail and 6.2 ms for all four at
       32 slices.
     - moderate
     - The integration notes, section 3.3, and the release note state it.
     - document change
   * - SP-1
     - The top's east column holds 52.5% of its logic cells but 5 of its 32
       clusters; the LMS engines' broadcast registers (x 380 to 392 um,
       y 275 to 286 um) have one AO22 within 50 um, so a change to a
       broadcast word's multiplexing finds one spare multiplexer.
     - moderate
     - A square gets one cluster for each 1,000 logic cells in it (plan,
       section 10.2): the east column's squares hold several clusters. A
       bus cluster of ten or more AO22 beside the broadcast registers is not
       built and stays a listed weakness.
     - spare check (clusters, reach) on the routed top
   * - SP-2
     - No spare flop near the ring side (x 380 to 394 um, y 0 to 11 um) is
       on ``ring_clk``: every spare flop took ``clk``, so a change to a ring
       side register would need a clock edit.
     - moderate
     - Each spare flop takes the clock root of a register near it, the
       second flop of a top cluster that of the nearest register on another
       clock within reach (plan, section 10.3).
     - spare placement report; flat timing and skew of the routed slice
   * - SP-3
     - Names ``spare_c0_r0_nand20`` leave ``nand2`` number 0 and ``nand``
       number 20 apart only by the kind list; the planted faults matched
       ``^- spare_...`` where the DEF indents its lines, so the fault DEF
       equalled the good one.
     - moderate
     - Names ``spare_c<column>_r<row>_s<part>_<kind>_<n>``; the faults match
       indented lines and fail unless the fault DEF differs from the good
       one.
     - ``tile-spares-fault``, ``top-spares-fault``
   * - SP-4
     - The scan checks exempted any ``spare_`` flop with tied scan data and
       enable, so a spare flop put to use (data connected, output loaded)
       and left off the chains would pass.
     - moderate
     - The exemption holds only while data, scan data and scan enable are
       tied and the output is open; the spare check holds a level as built,
       before a metal-only change (plan, sections 10.3 and 10.5).
     - scan trace of the routed netlists; floorplan checks
   * - SP-5
     - 12 of 64 top spare flops in the 1.2 query stand over 50 um from any
       register of their clock, which stretches its tree.
     - minor
     - Accepted and listed: the flat skew check of the routed slice covers
       their latency, and the flops stay on the tree for a change to use.
     - flat timing and skew of the routed slice
   * - SP-6
     - The tile query could choose a bit-slice register, which an earlier
       stage fixes in place, as a cluster's place, so a cluster stands
       among fixed registers rather than the logic a change would touch.
     - minor
     - The query leaves out cells fixed in place (plan, section 10.2).
     - spare placement report
   * - SP-7
     - The spare allowance was 0.76 point, where section 7 rounds each
       allowance up to a quarter point; the tree buffers of the spare flops
       had no room.
     - minor
     - 1.00 point: placed bound 65.10%, routed bound 67.10% (plan,
       section 10.4).
     - floorplan checks of the placed and routed tile
   * - SP-8
     - The plan said every spare is the kit's smallest allowed size, but
       the inverter is ``INVx2`` where ``INVx1`` is allowed.
     - minor
     - The plan gives the reason for ``INVx2`` (plan, section 10.1).
     - document change
   * - PW-1
     - The first store design had a write and a read pointer behind a gate
       opened by ``rst`` and the S1 and S4 valids. Without ``rst`` in that
       enable, a core reset that finds words only in S2 or S3 leaves the
       write pointer ahead, and every later word takes another word's
       operands; every mid-traffic reset of the tile cases has the S1 or
       S4 valid high, so no case sees it.
     - moderate
     - One slot counter in place of the two pointers (plan, section 11.3):
       there is no pair to keep in step, and ``rst`` reaches it on the
       root clock. The cases stay as they are.
     - tile bench runs; sign-off ``mutants``
   * - PW-2
     - One-hot pointers "cleared by rst" to 000 write no slot, and
       ``tile_xi`` fails at cycle 10.
     - minor
     - ``rst`` sets the counter to slot 0 (plan, section 11.3).
     - tile bench runs
   * - PW-3
     - A slot gate enabled by its counter bit alone clocks 248 flops at
       idle, about 0.45 mW a tile, and passes every bench run and the
       idle power limit (about 7% against 15%).
     - minor
     - The idle clock check holds every register group clocked at idle
       to the list of plan section 5, with a planted fault. The counter
       turning the other way and a reset value of another slot are
       equivalent at every output and listed.
     - ``check-idle-clocks``, ``check-idle-clocks-fault``
   * - PW-4
     - The saving was estimated from the clock share alone, but a gated
       flop still pays for its data pin (``coef_q``: 0.30 uW a bit at
       0.01 edges), and 12.34 mW a tile leaves the slice 0.97% below its
       goal.
     - minor
     - Estimate 0.55 to 0.75 mW with the data pins and select nets; the
       aim is 12.33 mW a tile (plan, section 11).
     - ``power-groups``, ``power-corners``
   * - PW-5
     - The store's area was given as 50 um2, but the 3:1 select of each
       bit needs an ``AO222x2`` since the ``xp`` cells are barred: at
       least 55.4 um2, about 60 um2 with the select buffers.
     - minor
     - The plan gives the trial builds' synthesized and routed shares.
     - floorplan checks of the placed and routed tile
   * - PW-6
     - Each ``operand_q`` net drives three slots in place of one register,
       on the S2 path that had 18.9 ps of slack at placement.
     - minor
     - Named in the plan (section 11.3) and judged by the trial builds and
       sign-off.
     - sign-off ``slack``; ``make tile-depth``
   * - PW-7
     - The depth report cannot rank cuts, since every stage reads near
       800 ps, so it cannot show that the FIR rail sums miss S2.
     - minor
     - A trial build decided it: the rail sums met timing and passed a
       whole tile sign-off, and are taken (plan, section 11.2).
     - run R19
   * - PW-8
     - A clock gate for each spare flop saves about 10 uW, not most of the
       27 uW, because the gate's own clock pin toggles.
     - minor
     - Reason corrected; the spare flops stay on the root (plan, section
       11.4).
     - document change
   * - PW-9
     - ``make tile-depth`` names the removed delay registers, and the
       trial's change list names a net of the 1.3 synthesis.
     - minor
     - The groups follow the 1.4 netlist, and the change list is chosen
       again on the routed 1.4 tile.
     - ``make tile-depth``; ``make metal-final``, ``make metal-signoff``
   * - PW-10
     - A counter that turns at every edge drives its select tree (about 12
       buffers into 248 gates) at idle, about 0.1 mW a tile, and is
       clocked at idle off the list of plan section 5.
     - moderate
     - The counter turns only with a word in S1 to S3, which keeps every
       word on its slot, and it holds at idle. It is on the list of
       clocked groups (plan, sections 5 and 11.3).
     - tile bench runs; ``check-idle-clocks``
   * - PW-11
     - Bits 22 to 20 of each rail's sum and carry are always 0 (a SAT proof
       on the trial), so 24 of the 180 new flops are tied low.
     - minor
     - Not taken: registering only bits 19 to 0 of the sum and 19 to 1
       of the carry raised the tile's synthesized area by 71 um2 and its
       power by 0.22 mW in one synthesis. Run R19 put that on fewer full
       adders in the rail trees; the netlists show it in the gradient
       accumulators and in synthesis's draw (finding R7-2, run R21). The
       24 registers stay, listed (plan, section 11.2).
     - runs R19 and R21
   * - PW-12
     - The trial's change list names ``operand_s5_q[66]$_DFF_P_``, which
       the 1.4 synthesis names ``$_SDFF_PP0_`` or not at all.
     - minor
     - The list is chosen again on the routed 1.4 tile.
     - ``make metal-final``, ``make metal-signoff``
   * - PW-13
     - Flow slacks quoted for one trial came from another trial's build.
     - minor
     - Each figure of the plan and the run records names its build.
     - document change
   * - PW-14
     - Plan sections 4, 5 and 11 and the interface specification, section
       5.3, still described the 1.3 pipeline.
     - minor
     - Both documents follow the RTL.
     - document change
   * - PW-15
     - A read select without the S4 valid toggles 248 data nets at idle and
       passes every bench run, the equivalence proofs and both idle checks.
     - minor
     - Listed as a power-only survivor; no check compares data pins at
       idle.
     - none
   * - G-1
     - The broadcast input ``bc_in_index[4]`` into the capture registers
       holds only the port buffer and three delay cells, 259 ps at SS and
       117 ps at FF, where the capture clock scales by 1.69. At 833.3 ps
       its setup stands at -6.6 ps by the period and -12.4 ps on the 1.4
       layout. Moving the capture clock gains about 0.3 ps a ps.
     - serious
     - The ECO steps the delay cells of paths short of 10 ps of setup down
       while their hold keeps 10 ps with the port margin (plan, section
       12.3).
     - runs R21 and R22; flat timing at FF
   * - G-2
     - The grade's first tile missed the routed utilization bound, 67.86
       against 67.40%, mostly by hold cells (1,196, 1.62 points against
       1.25) on scan links.
     - serious
     - Synthesis at high effort at the grade and hold padding only at the
       ends that miss (plan, section 12.3). Stitching the chains by clock
       arrival was not needed and is not done.
     - tile floorplan check; run R21
   * - G-3
     - The skew against the S2 path comes from the coefficient word gates
       on leaf buffers, so the proposed delay of the rail registers' clock
       treats a symptom and would also delay ``u_cube.cube_q``.
     - moderate
     - No clock change on S2. The word gates on the root net were tried
       and lost 17 ps (trial T3); repair and threshold voltage close S2.
     - run R21
   * - G-4
     - The hops between the tiles and the top were not checked at the new
       tile budgets (result out to the east port registers, gradient read
       into the west column).
     - moderate
     - The top is timed against the grade's tile views and the slice flat
       at both corners.
     - top sign-off at 1.2 GHz; ``check-flat``
   * - G-5
     - No flat run at 833.3 ps. From R20, registers about -17 ps, and
       ``scan_out[33]`` about +7 ps at 417 ps.
     - moderate
     - ``make signoff GRADE=1200`` runs flat timing at SS and FF.
     - ``check-flat`` at the grade
   * - G-6
     - The east outputs at 375 ps were not in the plan.
     - minor
     - Plan section 12.2 gives them.
     - document change
   * - G-7
     - The flow's timing of the 1.4 layouts at 833.3 ps reads about 6 ps
       worse than sign-off's less 55.6 ps, and the plan quoted a flow
       figure where a sign-off one existed.
     - minor
     - Records say which analysis gave each figure and quote sign-off
       where it ran.
     - document change
   * - G-8
     - The grade times ``ring_clk`` at 18.72 ns where the specification
       gives 20 ns.
     - minor
     - Kept: the testbench runs the ring clock at 22.5 core periods, and
       sign-off's bench check fails a design description of 20 ns against
       it. The plan and the constraints give the reason (plan, section
       12.1).
     - run R21
   * - G-9
     - The tile budget split departs from section 6's reason for the read
       input budget and has a scan row below the hop rule.
     - minor
     - Plan section 12.4 gives the split, the read budget's reason and the
       scan ports' note.
     - document change
   * - G-10
     - No power estimate for the grade.
     - minor
     - The run records and the release note give the measured figures.
     - power checks of both levels at the grade
   * - R7-1
     - The tile's SLVT share rose from 7.58 to 20.10% in 1.4 with 39.1 ps
       of setup left, and its leakage doubled: repair's swaps are never
       taken back.
     - moderate
     - Both levels return SLVT cells to LVT after repair where 20 ps of
       setup stays (plan, section 12.5).
     - run R21; ``check-vt``
   * - R7-2
     - 24 registers of the rail sums always hold 0, kept for a cause that
       was never shown.
     - minor
     - The netlists show the cause in the gradient accumulators and in
       synthesis's draw, not the FIR. The registers stay, listed with it
       (plan, section 11.2).
     - run R21
   * - R7-3
     - The idle hold check was added after run R20, so no release run had
       run it.
     - minor
     - ``make signoff`` runs it at both grades.
     - the release runs of 1.5
   * - ECO2-1
     - The proposed spare gates hang 27 to 128 um of wire on the settings'
       next-value nets, which are local nets of 1 to 4 um driven by
       ``OAI22x1`` or ``INVx1`` cells and carry the same-cycle step paths
       (+29.1 ps at 1.2 GHz within ``clk``). The slacks of the proposal were
       those of the ``ring_clk`` to ``clk`` group.
     - serious
     - The step is decoded beside the settings registers and one net for
       each rail goes to its engine on a buffer. Three metal-only forms
       missed setup (ECO2-11), and the change decodes each class by a new
       AND4 cell.
     - run R23; ECO sign-off at both grades; ``check-flat``
   * - ECO2-2
     - The copy rule followed delay cells: at 1.2 GHz it put two engines'
       select on the output of a hold cell whose only load is a scan input
       (615 ps slew estimated).
     - moderate
     - Copies follow buffers only, and a copy whose only loads are scan
       inputs is left out.
     - run R23 (spare report); ECO sign-off ``electrical``; scan shift of
       the changed netlist
   * - ECO2-3
     - The choice rule had no bound on wire length, and the distance that
       decides timing (settings registers to engines, up to 215 um) was not
       stated.
     - moderate
     - The spare report gives each gate's place and distance to its
       engine, and the gate form keeps a gate beside its inputs with one
       buffered long net for each rail.
     - run R23
   * - ECO2-4
     - A follower that misses the seed of a held index never catches up,
       since the leader broadcasts a held index only at a seed or a refresh.
     - moderate
     - Interface section 6.2 and the integration notes state it and give
       the procedure to resynchronize (readback and seed of each held index).
     - document change; part ``hold_class`` of run ``ring`` (seed and
       readback of a held index, no broadcast of it)
   * - ECO2-5
     - One frame that sets ``freeze`` and releases a hold lets up to six
       reads already in flight update the released class at the new step.
     - moderate
     - Interface section 6.2 states it; the integration notes set
       ``freeze`` and change a held step in separate frames.
     - document change; part ``hold_modes`` of run ``saturation``
   * - ECO2-6
     - A core reset reloads the identity into a held class, and the text
       did not say so.
     - moderate
     - Interface section 6.2 states it; firmware seeds a held class again
       after a core reset.
     - part ``hold_resets`` of run ``saturation``
   * - ECO2-7
     - The proposal had no model patch, and the cases ``ring`` and
       ``saturation`` and a model test use a step of 15 as a slow step.
     - moderate
     - The patched model holds the class at step 15, and its cases are
       generated again (``eco/2_model.patch``, ``eco/3_cases.patch``).
     - model tests; the patched benches at both grades
   * - ECO2-8
     - The timing wording was loose: ``freeze`` and ``idle`` act at the
       read's launch, and a load at the slot's own edge does not decide it.
     - minor
     - Interface section 6.2 states that loads at ``s <= n - 1`` decide slot
       ``n`` and a load at ``s = n`` does not.
     - part ``hold_edges`` of run ``ring``
   * - ECO2-9
     - Firmware that used a step of 15 to adapt slowly now holds the class.
     - minor
     - The release note and the integration notes name the change.
     - document change
   * - ECO2-10
     - Polarity rested on names (the flops have only QN), and the change had
       no proof, frozen table or configuration.
     - minor
     - Equivalence of the changed netlist with the patched RTL at both
       grades, the release's netlist as its planted fault; a sign-off
       configuration of each grade with its frozen table and size goals.
     - ``check-equiv-slice`` and its fault; ECO sign-off ``equiv``, ``rtl``,
       ``frozen``
   * - ECO2-11
     - Against plan section 10: the change needs 16 two-input gates beside
       the 32 step bits of the core side, which at 1.2 GHz stand within
       8 um of each other at the east column's south end, where 3 clusters
       (6 NAND2) lie within 50 um. Three metal-only forms missed setup at
       SS by 156 and 306, 107 and 195, and 89 and 280 ps at 1.125 and
       1.2 GHz.
     - serious
     - The change adds eight AND4 cells beside the settings registers
       (base layers) and takes 20 spares (21 at 1.2 GHz) for the rest,
       none that would leave a logic cell beyond 50 um of its kind. A
       later spare plan should count the changes near registers that fan
       out to several engines, not only logic cells by square.
     - run R23
   * - FL-1
     - The worst setup path of the 1.2 GHz top (+3.0 ps at sign-off) runs
       from ``u_core_side.u_set_req_sync.q`` through the next-value net of
       ``u_core_side.settings[49]`` (``OAI22x1`` ``_16198_``), which also
       drives input B of ECO 2's ``eco_r0_tap_held_gate``, into
       ``u_engine_0.step_shift[10]``. Flat timing at SS lists eight of its
       ten worst paths in this class, at +0.28 to +9.30 ps. Run R23 and the
       release note, section 1.6.2, give the engines' broadcast paths as the
       worst and none through the change. The folded line reads the same
       next-value steps in every engine, so it adds an endpoint to this
       class, and the proposal gives no figure for it at either grade.
     - serious
     - Not taken in release 1.7: the respin places and times the folded
       line with the rest of the top, and its run record gives the worst
       path of each grade (run R29). The decode from registered flags stays
       the fix if this class binds again.
     - sign-off ``slack`` of the top at both grades; ``check-flat`` at both
       grades; runs ``ring`` and ``saturation`` (hold parts)
   * - FL-2
     - Without ``SDFHx2`` to ``SDFHx4`` (candidate 3), 336 registers of the
       1.125 GHz tile (321 ``SDFHx2``, 11 ``SDFHx3``, 4 ``SDFHx4``) and 332
       at 1.2 GHz lose their drive, where the breakdown names ``SDFHx1`` and
       ``SDFHx2`` only. Among them are ``u_slicer.error_q`` (``SDFHx4``
       SLVT), which starts sign-off's worst path at both grades (into
       ``u_gradient.acc_q[270]``, +24.5 and +10.8 ps), and 93 ``coef_q`` and
       146 ``operand_q`` bits of the S2 path (``coef_q[179]`` at 11.1 fF,
       +16.1 ps in the flow at 1.125 GHz). By the kit's tables at SS an
       ``SDFHx1`` takes 29 ps more than the SLVT ``SDFHx4`` at 7.8 fF (56.6
       to 85.7 ps) and 20 ps more than an LVT ``SDFHx2`` at 11.1 fF, so the
       1.2 GHz tile would start near -18 ps. Its repair buffers would need
       room where that tile keeps 0.14 point placed (64.99 against 65.13%)
       and 0.16 point routed (66.97 against 67.13%).
     - serious
     - No ban by cell. A register is sized down only under the limits of the
       threshold-voltage recovery, one batch at a time, and the error,
       coefficient and operand registers keep their drive. The register
       columns keep their gap of 0.324 um, in which repair may still size a
       fixed register up.
     - sign-off ``slack`` of ``eq_tile`` and ``eq_tile_1200``;
       ``tile-check`` of the placed and routed tile at both grades
   * - FL-3
     - At 1.125 GHz the 32 step bits of the 1.6 top spread over x 295.5 to
       351.8 um and y 2.4 to 146.6 um. Within 50 um of a step bit stand 26
       NAND2, 26 NOR2, 26 inverters, 13 AO22 and 13 buffers, and within
       50 um of each rail's own bits at least 6, 6, 6, 3 and 3, so the 1.6
       top passes the proposed count, although the three metal-only forms
       missed setup on it by 156, 107 and 89 ps. Rails 1 and 3, whose bits
       stand within 8 um of each other, count the same 6 NAND2 where they
       need 8. The forms failed by the wire that their first gates hung on
       the next-value nets, about 0.8 ps a micrometre at SS (3.1 ps a fF
       for ``OAI22x1``, and 33 fF on up to 128 um in run R23), which a reach
       of 50 um does not bound. Only at 1.2 GHz, with 8 NAND2 within 50 um,
       does the planted 1.6 DEF fail.
     - serious
     - The spare check places the form on free spares, so that no spare
       serves two rails, and each gate within 50 um of the nets it reads and
       of the gates it chains to (plan section 10.6). The core side's
       settings registers stand in a closed region below tile (3, 3), so that
       no rail's bits split. The distance is not derived from each net's
       slack, and no metal-only trial of the form on the 1.7 top was run;
       both stay listed.
     - ``top-spares``, ``top-spares-scan`` and their faults at both grades
       (runs R27, R29)
   * - FL-4
     - The recovery leaves registers and clock gates out because each sets
       the clock-to-q of every path it launches and the setup of every path
       it ends, and candidate 1 does not answer that reason. At SS an LVT
       ``SDFHx1`` turned RVT launches 26.8 ps later at 3 fF (79.1 to
       105.9 ps) and needs 11.3 ps more setup, and at FF it launches 10.8 ps
       later and its scan input needs 1.2 to 1.9 ps more hold. The candidate
       filter reads output slack only, and a batch is accepted on each
       scene's worst slack alone. At 1.2 GHz that worst lies below the 20 ps
       margin (tile +10.8, top +3.0 ps), so a batch of 256 cells may take
       any number of paths from 20 ps down to it, and flat timing (+0.28 ps)
       has no guard. The tile's worst hold is a scan link (``store_q[259]``
       to ``store_q[507]``, +5.67 ps at FF, and +7.07 ps at 1.2 GHz), which
       the limit of 5 ps lets the recovery spend, and no hold repair follows
       it in the tile's route stage.
     - moderate
     - Partly taken: the registers join the recovery with the limits of
       the other cells, and a batch that leaves a scene that misses the
       margin with more negative slack is taken back. The scan-link hold is
       not guarded beyond the hold margin on the flow's estimate, and the
       1.125 GHz tile signs off at +2.6 ps of hold on a scan link (run R29);
       this stays listed.
     - sign-off ``slack`` of the tile at both grades; ``check-flat`` at both
       grades; run R28
   * - FL-5
     - The candidates are judged at placement or global route of the tile
       and by the tile's power, which cannot see the slice. RVT tree
       buffers are about 26% slower at SS and 16% at FF (``BUFx8``, 39.5 to
       49.9 ps and 22.6 to 26.2 ps), and the tile's path to
       ``u_coefs.coef_q[179]`` holds 179 ps of tree buffers at SS, so the
       tile's registers would see their clock about 47 ps later at SS and
       15 ps later at FF against the top's registers (candidate 2). That
       moves the skew through the hierarchy (64.2 and 65.1 ps at SS against
       100), flat hold at FF (+5.6 and +6.5 ps) and every hop between the top
       and tiles (``r``, 0) and (``r``, 3). A port register turned RVT moves
       the tile's timing views by up to 27 ps at SS. Idle power is measured
       only on the routed slice.
     - moderate
     - Taken for the release: every candidate kept was judged on the
       release builds of the slice, with flat timing, skew, idle power and
       the registers clocked at idle at both grades. The RVT tree was
       dropped on the tile's own figures (run R28).
     - ``check-flat``, ``check-idle-power``, ``check-idle-clocks`` and
       ``power-corners`` at both grades (run R29)
   * - FL-6
     - Sign-off prices the top's own cells over the whole workload case
       (4,535 ns), of which the engines adapt in 3,150 cycles, so they count
       13.59 mW where the slice's window gives 15.88 mW (14.30 against
       16.46 mW at 1.2 GHz). With the tile on the full-load case the slice's
       figure becomes 16 x 13.377 + 13.59 = 227.6 mW, a tile at full load
       beside a top at part load, where the top at full load gives
       229.9 mW.
     - moderate
     - The top's power run covers the edges of the tile's case (3,999 to
       4,998 of the workload case), from 3551.556 to 4439.556 ns at
       1.125 GHz and from 3327.584 to 4159.584 ns at 1.2 GHz.
     - sign-off ``power`` of the top at both grades; a line of
       ``check-power-tiles`` that compares the top's own cells in sign-off
       with those of the slice's window
   * - FL-7
     - Sign-off's first figure on ``tile_load``, 13.377 mW, lies 0.100 mW
       (0.75%) above the 13.277 mW that ``u_tile_r0_c3`` draws alone on the
       slice's dump over the same edges, although the case replays that
       tile's ports and the bench's own replay (``bench alone``) agrees with
       sign-off to 0.001 mW. The proposed bound of 3% on the mean of the 16
       tiles (13.285 mW) accepts 12.89 to 13.68 mW and cannot show the
       cause.
     - moderate
     - Not traced in release 1.7. The case's check holds sign-off's figure
       to the mean of the 16 tiles within 3%, and the 0.75% against the
       replayed tile stays listed.
     - ``check-power-tiles`` (a line for the replayed tile)
   * - FL-8
     - The four rates that the check compares (word, write and read duty,
       sample bus toggles) are the same in all 16 tiles (1.000, 1.000, 1.000
       and 0.499), so no case taken from another tile can fail them. The
       inputs that differ are left out. Coefficient values toggle on 0.302
       (row 1) to 0.507 (row 2), gradient sums on 0 (column 0) to 0.527,
       and results on 0, 0.123, 0.247 and 0.373 by column, so a bound of 2%
       against each of the 16 tiles cannot hold for them. A replay of
       ``u_tile_r0_c0``, whose sum and result inputs are tied, passes every
       line (12.995 mW, 2.2% below the mean), while the planted fault
       (``tile_xi``) differs by 21% in its word rate.
     - moderate
     - Not taken: the check compares the four rates that the request
       names, and coefficient values, sums and results, which differ by row
       and column, stay listed.
     - ``check-power-tiles``, ``check-power-tiles-fault``
   * - FL-9
     - ``u_tile_r0_c3`` lies near the mean (13.277 against 13.285 mW) because
       two differences cancel. Its row's coefficient values toggle on 0.337,
       so its data logic draws 3.258 mW against 3.416 to 3.441 mW in row 2,
       while its column's result inputs toggle most (0.371) and its mapping
       buffers draw 1.273 against 1.251 mW. Eight tiles draw more, up to
       13.621 mW (``u_tile_r2_c3``, +2.6%), and 14.654 mW at 1.2 GHz. The
       tile's goal (12.5 and 13.33 mW) holds for each instance, but it is
       judged on one that half the tiles exceed by up to 0.344 mW.
     - moderate
     - The sign-off case stays the tile nearest the mean. The heaviest
       tile's figure is given beside it in the release note and the
       integration notes (run R26), and the tile's static drop at full
       load is sign-off's own (0.30% and 0.40%, run R29).
     - run R26; sign-off ``ir`` of the tile at both grades
   * - FL-10
     - On the full-load case the tile stands at 13.377 mW against 12.5
       (+7.0%) and the slice at 227.6 mW against 213.4 (+6.7%). The slice's
       goal needs the tile at (213.4 - 13.59) / 16 = 12.488 mW, or 12.345 mW
       with the top at full load (finding FL-6), 0.89 to 1.03 mW below the case.
       The only measured candidate saved 0.157 mW (1.4%, on ``tile_xi``),
       the RVT tree is taken as a dead end and the register drive has no
       estimate. No 1.2 GHz figure is given, where the same tile alone draws
       14.278 against 13.33 mW.
     - moderate
     - The three attempts and their figures at both grades are in run R28.
       The goals stand in ``signoff/pending`` with the best figures: the
       tile at 12.865 and 14.082 mW.
     - sign-off ``goals`` of both levels at both grades; ``signoff/pending``
       with the best figure and its cause
   * - FL-11
     - The group's kinds leave out the second buffer of a long net (rail 0
       at 1.2 GHz, 210 um, 386 ps of slew against 320). The inverter of
       ``return_seen`` and the NOR2 of the seen flag belong beside each
       engine's ``gradient_seen`` (y 45 to 218 um), up to 210 um from the
       step bits, and the class select comes from
       ``u_sweep.prefetch_kernel``, which stands 210 um from the bits of
       rails 1 and 3 at 1.125 GHz. At that grade the bits stand in two
       places (rail 0 at y 79 to 147 um, the others at y 2 to 75 um). Made
       of whole clusters of plan section 10.1, 16 NAND2 take 8 clusters
       (15.75 um2), which puts the 1.2 GHz top at (76.76 + 15.75) /
       (2,994.9 + 15.75) = 3.07%, over 3%, with 16 more flops clocked at
       idle (about 32 uW at TT).
     - moderate
     - Each rail gets a cluster of the form's own kinds and ties beside
       its step bits (52 cells, 4.20 um2), no flops, and the spare share
       stays under 3% at both grades (plan section 10.6). The seen flag's
       gates are counted beside the settings registers, and the second
       buffer of a long net is not counted; that stays listed.
     - ``top-spares`` and ``top-spares-scan`` at both grades, with the area
       share line (runs R27, R29)
   * - FL-12
     - The case's window (91.464 to 979.464 ns) opens half a period before
       tile edge 103 (91.908 ns), where the slice's window opens at edge
       3,999 itself (3551.556 ns). It therefore counts the input changes for
       slice edges 3,999 to 4,998 where the slice counts those for 4,000 to
       4,999, and it loses what settles later than 444 ps after the last
       edge. Run R24 gives the window as cycles 4,000 to 5,000.
     - minor
     - Not taken: the case's window stays at 91.464 to 979.464 ns, and the
       half period stays listed. The top's own cells are priced from
       3,552.0 ns, as the gate-level check's window opens.
     - ``check-power-tiles`` (the line of finding FL-7)
   * - FL-13
     - Larger repair margins (candidate 3) swap cells to SLVT before the
       recovery returns them, and the share is checked at placement as well.
       The placed 1.2 GHz tile stands at 24.25% and the placed top at 19.61%
       against 32%, so 7.75 points (1,720 of 22,181 cells) are all the room
       in the tile, whose share rose by 12.5 points in one release before
       (finding R7-1).
     - minor
     - No margin trial was taken. The recovery only lowers the SLVT
       share, and ``check-vt`` reports it on the placed and routed DEFs.
     - ``check-vt`` and ``check-vt-fault`` at both grades (run R29)
   * - FL-14
     - After the fold no configuration shows that the hold parts catch a
       missing hold, as each did on the 1.5 RTL in release 1.6, and the
       documents still describe the change as patches in ``eco/`` beside
       unchanged cases. The verification plan gives four tile cases
       (section 4) and twelve slice cases of 75,285 core cycles (section 6),
       where its table already sums to 74,485, and the fold and the new case
       give five tile cases and 96,270 core cycles (``ring`` 17,750,
       ``saturation`` 19,550).
     - minor
     - The slice's configurations of both grades plant a fault that takes
       the step term out of the engines, and the bench fails on it. The
       verification plan's sections 4, 6 and 11 and the release note
       follow the fold.
     - sign-off ``bench`` with that fault at both grades; document change
