=====================================================
R10 Power baseline of release 1.0
=====================================================

``make signoff`` ran on a clean build of commit ``a10d7ac`` (release 1.0
with its records). The routed DEFs equal those of R09 bit for bit (tile
``3dd6eb184b5a``, top ``d71f9514f390``), both levels ended in SIGNOFF
PASS, and every own check and fault target passed, so every figure of R09
stands for this run. ``make power-groups`` and ``make power-corners``
(commit ``0cd740f``) then split the sign-off power of each level by group
and priced the slice's gate-level runs at SS and FF. The reports are in
``runs/power/r10_groups_eq_tile.txt``, ``r10_groups_shamal_eq.txt`` and
``r10_corners.txt``.

Tile
====

Sign-off gives the tile 13.897 mW at TT on its workload (the bench's
first run, case ``tile_xi``: valid 80% of the cycles, accumulation 85%,
random data). By group:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - Share
   * - registers (internal 4.393, switching of their outputs 0.938)
     - 3,117
     - 5.345
     - 38.5%
   * - data logic
     - 10,081
     - 3.768
     - 27.1%
   * - clock tree behind the six stage gates
     - 113
     - 1.236
     - 8.9%
   * - buffers and inverters of mapping (mostly the inverters behind the
       scan flops' QN)
     - 4,267
     - 1.078
     - 7.8%
   * - repair buffers and rebuilt logic
     - 1,410
     - 0.728
     - 5.2%
   * - port buffers
     - 843
     - 0.722
     - 5.2%
   * - clock tree behind the 31 accumulator gates
     - 54
     - 0.400
     - 2.9%
   * - clock tree from the port to the gates
     - 38
     - 0.245
     - 1.8%
   * - hold cells
     - 1,216
     - 0.243
     - 1.7%
   * - clock gates
     - 71
     - 0.112
     - 0.8%

Leakage is 0.051 mW of the total. The clock tree as a whole, 273 cells,
takes 1.90 mW (13.7%). Each of the 71 gated branches got a BUFx16f at its
root, 75 in all, and the stage branches reach their registers through
three levels of BUFx12f whose leaves drive 25 to 30 registers.

Every register group takes a clock edge only while its gate is open: 0.79
edges a cycle for the pipeline stages (the valid rate), 0.68 for the
accumulators (valid and enabled) and 0.01 for the coefficients. The
stages' bits change on 44% of their edges, as random data gives. The only
groups clocked well past their changes are the accumulators' seen flags
(99% of edges leave them as they are, 0.030 mW) and the accumulators'
upper bits (70% for the words, 0.77 mW in all). The grouping and enables
of the clock gates leave less than 0.05 mW to gain in the tile, and that
candidate is ruled out there.

The sample inputs toggle in every cycle, valid or not, and the
coefficient value inputs in every cycle although a word is written in
1% of them: their buffers and the coefficient registers' data pins take
0.2 and 0.15 mW. In the slice these inputs come from registers that hold
between words, so gating them would lower the tile's figure without
lowering the slice's, and the candidate is not taken.

Top
===

The top's own cells take 14.746 mW; the tiles add 16 times 13.897 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - Share
   * - repair buffers (3.43 mW on the sample broadcast from the input
       port's registers to the four rows)
     - 7,564
     - 6.338
     - 43.0%
   * - registers
     - 3,391
     - 2.594
     - 17.6%
   * - clock tree, trunk to the tiles and own registers' trees
     - 178
     - 2.218
     - 15.0%
   * - hold buffers (BUFx2 and BUFx4; 1,326 of them, 0.71 mW, on the
       sample inputs)
     - 3,784
     - 1.075
     - 7.3%
   * - port buffers
     - 683
     - 0.656
     - 4.5%
   * - clock gates
     - 163
     - 0.576
     - 3.9%
   * - data logic
     - 3,311
     - 0.532
     - 3.6%
   * - buffers and inverters of mapping
     - 1,283
     - 0.306
     - 2.1%

The trees behind the gates of the input and output ports add 0.30 mW. At
full load the port registers are clocked on 98% of the cycles and change
on half of their bits. Of the engines' registers, the 31-bit prefetch
selects are clocked in every cycle and change on 6% of their edges
(0.19 mW for the four engines); the integrators are clocked on 3% of the
cycles.

Slice at every corner
=====================

The whole slice at gate level (the idle check's two runs), at each corner
with that corner's extracted parasitics of both levels:

.. list-table::
   :header-rows: 1

   * - Corner
     - Full load (mW)
     - Idle (mW)
     - Idle share
     - Leakage at full load / idle (mW)
   * - SS, 0.63 V, 100 C
     - 243.64
     - 13.54
     - 5.56%
     - 6.670 / 7.141
   * - TT
     - 286.21
     - 8.90
     - 3.11%
     - 1.000 / 1.016
   * - FF, 0.77 V
     - 373.46
     - 11.17
     - 2.99%
     - 0.630 / 0.626

Clock arrival at the top's own registers
========================================

At SS the top's 3,196 own registers are clocked between 422.2 and
472.9 ps (51 ps). The same registers on the clock tree stage's database,
timed with the placement's wire estimate, lay between 449.8 and 482.1 ps
(32.3 ps). Routing and extraction made every branch earlier, but by
9.3 ps on the mean of ``u_engine_2`` and by 36.4 ps on that of
``u_input_port``, with the other modules between. The tree is balanced on
the estimate of its own layers, and the routed branches differ from it
each by its own wires; nothing balances the tree again after routing.
Hold repair at the tree stage already found the input port's registers
43 ps after the reference register of the input budgets at FF, and the
1,280 sample inputs end with 1,326 hold buffers.
