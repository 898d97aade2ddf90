=====================================================
R12 Tile: power priced in layout and synthesis
=====================================================

With the tree of R11 in place, these runs let the tile's layout and then
its synthesis price power, by the dump of the tile's ports on the same
workload as sign-off's (case ``tile_xi``, ``make activity``). Each went
from synthesis to the final database and through sign-off's power and
clock checks (``signoff run --only power,clocks``) on the same activity.
Slack is the flow's final report, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Power (mW)
     - Setup / hold (ps)
     - Skew, all / port registers (ps)
     - Kept
   * - R10, release 1.0
     - 13.897
     - +18.3 / +7.4
     - 27.8 / 15.5
     - --
   * - tree of R11 alone (leaves of up to 64)
     - 13.423
     - +20.2 / +3.5
     - 58.0 / 34.5
     - no
   * - tree of R11 with leaves of up to 40, layout prices power: 1% of
       area for 1% of power in placement and repair, and the workload
       played from the dump in the tree and route stages' repairs
     - 13.227
     - +19.7 / +8.4
     - --
     - yes
   * - the same, and synthesis prices switching power by the dump,
       weight 1, clock gates those of the RTL
     - 12.661
     - +17.0 / +4.6
     - 39.6 / 23.1
     - yes
   * - synthesis at weight 3
     - 12.650
     - +27.2 / +10.3
     - --
     - no
   * - layout at 2% of area for 1% of power
     - 12.674
     - +30.0 / +9.0
     - --
     - no
   * - leaves of up to 64
     - **12.603**
     - **+30.0 / +6.7**
     - **33.7 / 22.8**
     - **yes**
   * - every port keeps its buffer by the tool's own setting
     - 12.711
     - +22.2 / +10.7
     - 32.8 / 24.5
     - no
   * - the workload also priced in placement's repairs
     - 12.486
     - +9.7 / +6.3
     - 67.5 / 41.7
     - no
   * - the same, tree skew limit 20 ps
     - 12.740
     - +22.8 / +8.9
     - 36.2 / 20.2
     - no

The kept layout is bit for bit the one that ``make`` builds from commit
``11e3271`` (DEF ``f72b49a5a541``). Against R10 it takes:

.. list-table::
   :header-rows: 1

   * - Group
     - R10 (mW)
     - R12 (mW)
   * - registers
     - 5.345
     - 5.271
   * - data logic
     - 3.768
     - 3.331
   * - buffers and inverters of mapping
     - 1.078
     - 0.931
   * - clock tree: stage branches / accumulator branches / root
     - 1.236 / 0.400 / 0.245
     - 0.915 / 0.268 / 0.171
   * - port buffers
     - 0.722
     - 0.747
   * - repair buffers
     - 0.728
     - 0.694
   * - hold cells
     - 0.243
     - 0.165
   * - clock gates
     - 0.112
     - 0.096
   * - total
     - 13.897
     - 12.603

Synthesis gave the most: at weight 1 its netlist is 4.8% larger in area
and its logic switches less. The registers' own power fell by 0.07 mW
only; they are the floor of the tile, 42% of it.

Pricing the workload in placement's repairs reached the goal of 12.5 mW,
but took out 325 of the 843 port buffers, which sign-off wants at every
port that switches, and left the registers on port paths 41.7 ps from the
mean arrival, against the 30 ps that the tile's budgets leave (plan
section 6). The same with a tighter tree cost its gain. Neither is kept.

The goal of 12.5 mW is missed by 0.10 mW (0.8%) after three attempts of
their own: the tree (R11), layout that prices power, and synthesis that
prices it. What limits it is the registers: 3,117 of them, each clocked
with its stage's valid or its word's enable and none clocked without
cause (R10), take 5.27 mW, and the data logic on random data 3.33 mW.
