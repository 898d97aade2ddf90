=========================================================
R06 Top taps, hold ECO and sign-off from a clean checkout
=========================================================

The early sign-off run of the placed top failed ``tapped_rows``: 23.1% of
its rows lay over 30 um from a tap. The floorplan removed the taps under
the blocked stretches of the vertical channels and the east mouths of the
horizontal channels, whose rows stayed. Keeping those taps was tried first
and failed legalization, since a fixed cell under a placement blockage is
refused (5,404 taps). The floorplan now cuts the rows out of
every blocked stretch before ``tapcell``, which caps and taps each piece
that is left (3,881 row pieces before the cut around the tiles, 2,191
after, 1,071 taps). The early run then passes ``placement``.

The new placement moved the top's timing. The flow's own report read
setup -4.3 ps at SS and hold -2.8 ps at SS after extraction, and a sign-off
run of the timing checks missed hold on one scan link by 11.9 ps at SS
(``u_engine_0.grad_index[2]`` to ``u_input_port.gen_rail[2].rail_sample[79]``,
its capture clock 72 ps behind the launch). A new stage, ``8_eco``, repairs
hold on the routed database with its extracted parasitics and a margin of
20 ps, strips the wires of every net on a new or moved cell and routes
them again. It added 571 buffers and routed 1,131 nets in 24 s with no
router violation.

The flow's final report had read hold -36 ps at FF where sign-off read
+10.5 ps on the run R05 database. The cause was timing in the session that
had just extracted. With the written SPEF read back, the same database
gave +7.5 ps at FF and +28.1 ps at SS. The top's finish stage and the ECO
now read their SPEF back, as the tile's finish stage already did.

The first ``make signoff`` from a clean checkout laid the top out against
the abstract of the placed tile, because the top's flow picks the tile's
views when make reads the makefiles, before the tile was routed. It was
stopped before the top's sign-off ended. ``make views`` now runs the top
in a second make call, and the second clean run (commit ``ab6b82a``)
rebuilt the tile and the top to GDS in 114 s and 186 s. The routed DEFs
equal those of the working build bit for bit. Sign-off then took 426 s on
the tile and 1,960 s on the top at 8 cores, and the project's own checks
followed. The whole run took 62 minutes.

The results of that run are given in the following table. Slack is in ps,
setup at SS and hold at the worst corner, both in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - R05 (top) or R04 (tile)
     - R06
   * - tile verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - tile setup / hold
     - +26.7 / +6.6
     - +26.7 / +6.6
   * - top verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - top setup / hold
     - +42.3 / +10.5
     - +8.1 / +19.0
   * - top clock skew, its own registers
     - 45.7
     - 34.5
   * - top IR drop
     - 2.13%
     - 1.79%
   * - top power on the workload (mW)
     - 235.9
     - 235.5
   * - top coverage, lines / branches
     - 99.4% / 98.2%
     - 99.4% / 98.2%
   * - top mutants, all / control
     - 86.7% / 90%
     - 93.3% / 90%
   * - flat setup SS / hold FF, register to register
     - +118.4 / +6.6
     - +123.1 / +6.6
   * - flat skew over 53,069 registers
     - 57.7
     - 53.9 at SS, 45.8 at FF
   * - SLVT share of the routed DEFs, tile / top
     - 18.2% / 22.7%
     - 18.19% / 18.57%
   * - idle power against full load
     - 3.0%
     - 3.04% (8.6 of 283.1 mW)

The run also passed the reset check, the scan shift of the tile's 8
chains and of all 35 chains of the routed slice, and the equivalence
proof of the placed tile, each with its planted fault caught. The SLVT
figures come from ``check-vt`` on the routed DEFs of the same build, run
after ``make signoff``, which has taken that step since. Excerpts are in
``signoff/eq_tile.txt``, ``signoff/shamal_eq.txt`` and
``signoff/own_checks.txt``, and ``signoff.csv`` was written by this run
with ``--record``.

The setup margin of the top fell from 42.3 to 8.1 ps. The worst path runs
from ``u_core_side.set_ack`` to ``u_engine_0.step_round`` and passes two
hold buffers (88 ps between them) that repair placed because
``step_round`` is also reached by a short path.

Flat timing of all paths, ports included, reads the ``func`` budget of
four ``scan_out`` ports 15.7 ps short at SS (32.8 ps in all, from tile
(0, 3) and (3, 3) chain ends). Flat timing counts the budget from the mean
clock arrival over all 53,069 registers (351.7 ps), while sign-off, which
sees the tiles through their views, counts it from the top's own
registers (401.9 ps) and passes. The flat figure is shown by the script
and not judged. ``scan_out`` carries nothing in ``func``, and in ``shift``
the same ports have over 6 ns to spare. It stands as a known weakness.

A new draw of mutants in this run left four survivors within the bars:
negative saturation of a tile's gradient accumulator
(``tile_gradient.sv`` line 117), the reset of the accumulator clock gate's
enable (line 105), and two terms of the ring side's settings release
(``ring_side.sv`` lines 128 and 133). The two survivors of run R05 are
killed by the cases ``saturation`` and ``release_window``.
