=====================================================
R11 Tile clock tree for power
=====================================================

R10 put 1.90 mW of the tile's 13.90 mW into its clock tree (273 cells).
Every gated branch had a BUFx16f at its root, 75 in all, since the tree's
root cell is also the root of each branch behind a gate, and the stage
branches reached their registers through BUFx12f leaves of 25 to 30
registers. These runs changed the tree alone, from the placement of R10,
judged first after the tree with the sign-off workload's activity on the
tree stage's database (placement wires), then at sign-off.

.. list-table::
   :header-rows: 1

   * - Tree
     - Cells
     - Tree mW
     - Tile mW after the tree
     - Setup / hold after repair (ps)
   * - R10: root BUFx16f, BUFx4 to BUFx12f, leaves of up to 20
     - 273
     - 1.93
     - 13.89
     - +18.7 / +10.0
   * - leaves of up to 40
     - 246
     - 1.86
     - 13.86
     - +15.8 / +10.0
   * - root BUFx8, BUFx4 and BUFx8
     - 265
     - 1.70
     - 13.60
     - +20.7 / +10.0
   * - root BUFx8, BUFx4 and BUFx8, leaves of up to 40
     - 218
     - 1.50
     - 13.56
     - +27.5 / +10.1
   * - R10 with no non-default rule on the tree
     - 273
     - 1.93
     - 13.89
     - +18.7 / +10.0

The tree stage's estimate prices no non-default rule, so that run tells
nothing. Three more trees on the final candidate of R12 aimed the leaves
at other slews: 55 ps (12.731 and 12.705 mW at sign-off, against 12.650
at the default of 37.5 ps), 28 ps (13.063 mW) and 20 ps (13.98 mW). A
slower edge costs the registers more than the fewer buffers save, a
sharper one costs buffers. A tree in which the 65 gates with up to 20
registers drive them directly, at ICGx4, without buffers, stopped the
flow: its registers lay 76 ps apart.

The tile keeps the root BUFx8 and the cells BUFx4 and BUFx8, with leaves
of up to 64 registers (R12). This tree alone, from synthesis to sign-off
on the flow of R12 without its pricing of power, took the tile to
13.423 mW at sign-off (-0.47 mW), with setup +20.2 ps and hold +3.5 ps in
the flow's final report; its registers lay 58.0 ps apart and those on
port paths up to 34.5 ps from the mean arrival. With the power pricing of
R12 the same tree keeps them within 33.7 and 22.8 ps.
