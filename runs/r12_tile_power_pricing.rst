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
     - 12.603
     - +30.0 / +6.7
     - 33.7 / 22.8
     - in part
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
   * - leaves of up to 64, outline held at the frozen 81.648 x 60.480 um
     - **12.625**
     - **+22.5 / +8.9**
     - **33.8 / 22.3**
     - **yes**

The floorplan sized the tile's outline from the synthesized area at 58%
utilization. Synthesis that prices power gives 4.8% more cell area
(2,661.2 against 2,538.9 um2), so from that row on the outline grew to
85.104 x 60.480 um, 5,147.1 um2, over the frozen 4,940 um2. The release
run of these settings failed the outline goal on it, and the outline is
now held at the frozen 81.648 x 60.480 um, where the synthesized netlist
fills 60.4% of the core and the placed one 65.3%, against a bound of 66%.
The last row is the kept layout, which the release run R14 builds bit
for bit (DEF ``de58b0ef73ce``). Against R10 it takes:

.. list-table::
   :header-rows: 1

   * - Group
     - R10 (mW)
     - R12 (mW)
   * - registers
     - 5.345
     - 5.258
   * - data logic
     - 3.768
     - 3.342
   * - buffers and inverters of mapping
     - 1.078
     - 0.962
   * - clock tree: stage branches / accumulator branches / root
     - 1.236 / 0.400 / 0.245
     - 0.930 / 0.265 / 0.243
   * - port buffers
     - 0.722
     - 0.743
   * - repair buffers
     - 0.728
     - 0.605
   * - hold cells
     - 0.243
     - 0.166
   * - clock gates
     - 0.112
     - 0.096
   * - total
     - 13.897
     - 12.625

Synthesis gave the most: at weight 1 its netlist is 4.8% larger in area
and its logic switches less. The registers' own power fell by 0.09 mW
only; they are the floor of the tile, 42% of it.

Pricing the workload in placement's repairs reached the goal of 12.5 mW,
but took out 325 of the 843 port buffers, which sign-off wants at every
port that switches, and left the registers on port paths 41.7 ps from the
mean arrival, against the 30 ps that the tile's budgets leave (plan
section 6). The same with a tighter tree cost its gain. Neither is kept.

The goal of 12.5 mW is missed by 0.125 mW (1.0%) after three attempts of
their own: the tree (R11), layout that prices power, and synthesis that
prices it. What limits it is the registers: 3,117 of them, each clocked
with its stage's valid or its word's enable and none clocked without
cause (R10), take 5.26 mW, and the data logic on random data 3.34 mW.
