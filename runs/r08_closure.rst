======================================================================
R08 Tile budgets by interface, registered scan outputs, top setup path
======================================================================

The tile had one budget for every port: an input delay of 311 ps and an
output delay of 533 ps. An output could then become valid 329 ps after the
clock, later than the 311 ps that the next tile's input assumed, so a hop
between two signed-off tiles could still miss by the channel wire, the
neighbour skew and 18 ps. The budgets are now derived for each interface
(plan section 6). On the routed tile of R04 the gradient read had the least
room, 63 ps between the latest ``grad_index_out`` (262 ps) and the latest
``grad_index_in`` that met setup (325 ps), against the 45 ps that a hop
needs. Its input delay stays at 311 ps and its output delay goes to 596 ps.
The other interfaces split their cycle in the middle of their margins. The
neighbour skew of 30 ps was read off the top's trunk at SS, where the
tiles' clock pins lie within 2.2 ps of each other and the derates spread
early and late arrival by 28 ps.

The re-laid tile meets the new budgets with the least margin on
``grad_en_out`` (+20.4 ps) and ``grad_index_in`` (+21.7 ps) at SS, and on
``grad_index_in`` for hold (+11.6 ps). Sign-off timing of the tile reads
setup +27.0 ps and hold +6.7 ps, within a ps of R04.

The row scan chains ended on the last flop of tile (``r``, 3) and reached
``scan_out`` on the south edge over up to 290 um, through five hold
buffers on chain 24. The scan stage now ends each of chains 0 to 31 on the
top's own flop nearest its pin (14.7 to 31.6 um away), taken from the tail
of chain 32. In the flat timing of this run the scan outputs no longer
show among the worst paths at any corner.

The top's worst setup path at sign-off in R06 and R07 (``u_core_side.set_ack``
to ``u_engine_0.step_round``, +8.1 ps) ran through two hold buffers, one
from the route stage and one from the hold ECO. The hold slack at that end
was +74.6 ps before the ECO, so neither buffer mended a miss. Run again on
the routed database of R06, the ECO's hold repair found 25 ends under the
20 ps margin and still added 571 buffers, since the router's hold repair by
default also pads ends that meet the margin narrowly, on the segment next to
the end that late paths share. With the option that delays only the ends
under the margin, the same repair added 27 buffers and left every end at
+20.0 ps. The top's tree, route and ECO stages now repair hold that way.

The flat timing script judged only paths between registers, and took its
register-to-register figure from the first path group that the timer
listed, the crossings from ``ring_clk``, not from the worst group. The
figures of +118.4 and +123.1 ps in R05 to R07 were of that group. The
script now sorts by slack, judges every path, ports included, in both modes
at both corners, and names the ends of the worst port path. Port delays
count from the mean arrival over all registers of the flat slice. A new
fault target raises the east output budget from 400 to 800 ps on a copy of
the constraints, and the check then fails on a ``dout`` port with the
register-to-register line still passing. The period fault target, whose
pattern had never matched the report, now matches and passes.

The results are given in the following table, in ps. Sign-off figures come
from runs of the timing checks alone (``--only timing``) on the layouts of
this run. The flat figures of both columns come from the corrected script
with the flow's parasitics: for R07 on a rebuild of commit ``746255f``,
whose DEFs equal those of R06 and R07 bit for bit.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R08
   * - tile setup / hold, sign-off
     - +26.7 / +6.6
     - +27.0 / +6.7
   * - top setup / hold, sign-off
     - +8.1 / +19.0
     - +17.3 / +18.7
   * - top worst setup path, sign-off
     - ``set_ack`` to ``step_round``, two hold buffers
     - ``set_ack`` to ``step_shift[5]``, no hold buffer
   * - step path to ``u_engine_0.step_round``, the flow's final timing
     - +7.0
     - +47.3
   * - hold buffers of the top's ECO
     - 571
     - 38
   * - clock skew at the top's own registers, sign-off
     - 34.5
     - 51.0
   * - flat setup SS, register to register / all paths
     - +7.0 / -13.1 at ``scan_out[24]``
     - +27.8 / +27.8
   * - flat hold FF, register to register / all paths
     - +7.0 / +6.3 at ``bc_in_coef[7]``
     - +7.4 / +2.2 at ``bc_in_index[4]``
   * - flat skew SS / FF
     - 48.8 / 42.4
     - 71.0 / 50.7

The top's own registers now spread over 51 ps of clock arrival at SS (391.6
to 442.5 ps), against 34.5 ps in R06, and the slice's over 71 ps. The tree
balances the top's own registers to the tiles' new insertion of 206.9 ps
at SS with three delay cells at its root. Both stay within their limits:
30 ps at the port registers (21.5 ps) and 100 ps through the hierarchy.
The hold repair option is not the cause: the tree stage run with and
without it gave the same arrivals at every register. The cause of the
wider spread was not traced further in this run.

Flat hold at the broadcast inputs is the thinnest margin of the slice
(+2.2 ps at FF with the flow's parasitics, +1.1 ps with those of the
sign-off command). Flat timing counts the port budgets from the mean arrival
over every register, about 40 ps before that of the top's own registers,
against which the top's sign-off and its hold repair count them. Two layouts
tried a stricter minimum input delay in the top's constraints, so that the
hold repair would see the flat reference. With -20 ps on ``din_*`` and
``bc_in_*`` the repair put up to nine hold buffers on each broadcast input,
whose capture registers are clocked 67 ps before the top's mean at SS, and
the flow's final setup fell from +28.3 to +9.6 ps. With -10 ps on
``bc_in_*`` alone, the new placement ended at -14.9 ps. Neither was kept,
and the constraints are those of the layouts above.

Not run here: the whole sign-off of either level, which follows in the
release run from a clean checkout.
