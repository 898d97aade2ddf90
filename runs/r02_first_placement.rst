======================================
R02 First placement of tile and top
======================================

Both levels were taken from synthesis through global and detailed
placement with their first flow scripts, at the slow corner with scan
flops, clock gates, 5% derates and 27 ps of setup uncertainty, ideal
clocks, and wires estimated from placement. The first pass used five
taps (commit ``446ab06``), the second seven (commit ``c00d9fc``), after
the sizing of run R01.

.. list-table::
   :header-rows: 1

   * - Level
     - ``TAPS``
     - Cells
     - Outline (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - tile
     - 5
     - 13,291 synthesized, 14,036 placed
     - 71.7 x 51.8
     - 59.8%
     - +26.5
     - 0
   * - top
     - 5
     - 6,857 synthesized
     - 356.4 x 251.6
     - east column 15.0%
     - -4.7
     - -4.7
   * - tile
     - 7
     - 18,110 synthesized
     - 81.6 x 60.5
     - 60.4%
     - +27.6
     - 0
   * - top
     - 7
     - 8,070 synthesized, 16,785 own placed
     - 396.1 x 286.2
     - east column 16.5%
     - -96.0
     - -4,068.6

At five taps the only miss was a scan output of tile (0, 3), whose chain
leaves the north-east tile about 230 um from its pin on the south edge.

At seven taps the top missed on two paths, both read from the placed
report:

* ``core_rst`` to the ``rst`` pin of every tile. One register drives 16
  tiles across the die through 20 buffers, arriving at 516 ps, where the
  tile's view needs the pin by 420 ps (-96 ps).
* ``u_sweep.prefetch_index`` to ``u_engine_1.leak_round``. The 5-bit
  index selects among 31 integrators in each of four engines, so it fans
  out to about 2,000 select inputs through a buffer chain of 200 ps before
  the leak shift and rounding (-88.6 ps).

Both are long paths of the RTL, so they are fixed there: a copy of the
last reset flop for each tile, and a per-engine select decoded one edge
earlier. Run R03 records the result.
