==============================
R01 Tile sizing by tap count
==============================

The tile was synthesized at every tap count from 3 to 7 with the tile flow's
synthesis step (slow corner, LVT, RVT and SLVT, registers kept, 3 threads),
on the RTL of commit ``1d0d5e4`` with only ``TAPS`` changed in the package.
The specification sizes the tile at about 28,000 cells and accepts any tap
count from 3 to 7 after trial synthesis.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Cells
     - Registers
     - Area (um2)
     - SLVT share
     - Slack before repair (ps)
   * - 3
     - 8,961
     - 1,629
     - 1,271.9
     - 15.1%
     - -165.8
   * - 4
     - 11,047
     - 2,001
     - 1,577.0
     - 19.4%
     - -151.5
   * - 5
     - 13,291
     - 2,373
     - 1,898.3
     - 19.5%
     - -160.9
   * - 6
     - 15,714
     - 2,745
     - 2,208.6
     - 17.9%
     - -216.6
   * - 7
     - 17,963
     - 3,117
     - 2,531.8
     - 21.7%
     - -189.6

Even at seven taps the tile stays well below the estimate of 28,000 cells.
The estimate assumed larger multipliers and adder trees than synthesis
builds from 8 x 10 products in carry-save form. Seven taps come nearest,
so ``TAPS`` is set to 7: a 320-bit sample bus and 31 coefficients per row.
No logic is added to reach the estimate.

The slack column is synthesis's own figure with ideal clocks and fan-out
wires, before any repair. At five taps the same netlist placed with a WNS of
+26.5 ps after repair, so these figures say little about closure.
