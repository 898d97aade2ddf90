# Shamal-EQ

Shamal-EQ is one slice of a 4x4 widely linear equalizer with
transmitter-nonlinearity compensation, in ASAP7 at a core clock of
1.125 GHz. Each slice takes four new 8-bit samples per rail per cycle on the
rails XI, XQ, YI and YQ, and returns four equalized samples and decisions per
rail per cycle, adapting its coefficients by LMS. Sixteen identical hardened
tiles (`eq_tile`, one per output rail and phase) sit in a 4x4 array under a
control top (`shamal_eq`) that holds the port registers, four LMS engines,
the coefficient broadcast, the register ring and the resets.

![Routed slice, 16 tiles in a 4x4 array under the top](doc/images/shamal_eq_routed.png)

Release 1.2 is commit `7aabc9e`. From it a follower drops the broadcast
loads of a rail whose `freeze` is 1, so that its coefficients can be read
back as one consistent set; after either reset a follower therefore loads
nothing until the host clears its rails' `freeze` (release note, section
1.2.1). The change is ECO 1 on the routed top of release 1.1: the patches
in `eco/` and a scripted stage that adds 7 cells, removes 3 and reroutes 23
nets, with no other cell moved and the clock tree, pins, outline and the
supply layers M8 and M9 unchanged (run R15). One `make signoff` from a
clean checkout of that commit rebuilt release 1.1 bit for bit, made the
ECO, and passed every one of the project's own checks on both tops (run
R16). The tile, the release's top and the changed top ended in SIGNOFF
OPEN: every sign-off check passed but the power goals, which three
attempts each missed by about 1% and which stand in `signoff/pending`
with their best figures (the tops' level checks are open for the tile's
goal alone), so the slice is not signed off. Release 1.1 (commit
`77eec2d`, run R14) and release 1.0 (commit `68aef43`, run R09, SIGNOFF
PASS without power goals) stay buildable. The release note
(`doc/release.rst`) lists the views delivered, 1.1 against 1.2 and every
open item, and the integration notes (`doc/integration.rst`) tell a chip
team how to array 32 slices.

## Targets and results

Figures come from run R16 (commit `7aabc9e`, record
`runs/r16_release.rst`, report excerpts in `runs/signoff/`), and those of
the top are the changed top's, unless a row names another run. The slice
has 316,176 cells in all at seven taps (sign-off counts 315,909 for the
changed top, whose patched netlist synthesizes to 267 fewer cells than the
release's, though the routed top gained four), against the estimate of
465,000, because the tile synthesizes to 19,244 cells where 28,000 were
estimated (run R01 gave 18,110 before synthesis priced power).

| Target | Limit | Tile | Top or slice | Run |
|---|---|---|---|---|
| Throughput | at least 16 samples per cycle | | 16.0 | bench `workload`, RTL and routed netlists |
| Latency, sample in to equalized out | at most 12 cycles | | 10 | bench `workload` |
| Tile size | about 28,000 cells, TAPS 3 to 7 | 18,110 at TAPS = 7, the nearest | | R01 |
| Top's own size | about 16,000 cells | | 8,196 synthesized | R03 |
| Tile utilization | 58% at RTL freeze | 60.4% floorplan, 63.7% placed (bound 64.1%), 65.3% routed (bound 66.1%) | | `tile-check`, plan section 7 |
| Channels between tiles | at most 12 um | | 11.7 vertical, 10.8 horizontal | `top-check` |
| Outline | near 1.4:1 | 81.648 x 60.480 um | 396.144 x 286.200 um (1.38) | R02 |
| Outline area, frozen with the RTL | at most 4,940 um2 tile, 113,400 um2 top | 4,938.1 um2 | 113,376.4 um2 | sign-off goal `die_area_um2` |
| Setup slack, SS, both modes | at least 0 | +30.4 ps | +23.3 ps | sign-off |
| Hold slack, SS and FF, both modes | at least 0 | +6.7 ps | +19.1 ps | sign-off |
| Tile port budgets | a hop between tiles closes | per interface, plan section 6 | | R08 |
| Clock skew at the registers on port paths | within sign-off's bound for ASAP7 (5% of the period or 30 ps) | 22.3 ps | 21.2 ps | sign-off |
| Flat setup and hold across the levels, every path | at least 0 | | setup +30.1 ps at SS, hold +5.8 ps at FF, ports included | `check-flat` |
| Skew through the hierarchy | at most 100 ps | 33.8 ps in the tile | 64.2 ps over all 53,069 registers | `check-flat` |
| SLVT share | at most 32% per level | 8.44% | 16.44% of the top's own cells | `check-vt` on the routed DEFs |
| Static IR drop | 0.5% tile, 2.5% top | 0.26% | 1.91%, bumps as points on M9 | sign-off |
| Full-load power, TT, on each level's workload | at most 12.5 mW tile, 213.4 mW slice (90% of release 1.0) | 12.625 mW, pending | 215.61 mW, pending (16 tiles and 13.608 mW of the top's own cells) | sign-off goal `power_mw` |
| Whole slice at gate level, full load | | | 202.7, 246.6 and 320.4 mW at SS, TT and FF | `power-corners` |
| Idle power | at most 15% of full load | | 3.39% (8.4 of 246.6 mW) at TT | `check-idle-power` |
| Bit-slice registers after routing | within 2 um of their sites | 0.000 um | | sign-off, `tile-final` check |
| DRC and LVS | no class beyond a stock block's | clean | clean | sign-off |
| Bench, coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 100% and 100% | 100%, 99.1%, 100% and 95% | sign-off |
| Timing view against the routed slice | within 5 ps, at most 1 ps optimistic | | within 1.26 ps, at most 0.24 ps optimistic | `check-views` |
| ECO 1 size and frozen design | at most 7 cells added and 23 nets rerouted, from the synthesized difference | | 7 added, 3 removed, 0 moved, 23 rerouted; ports, pins, outline, placement, clock tree, M8 and M9 unchanged | sign-off `frozen` and goals |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN, power goal pending | SIGNOFF OPEN, power goal and the tile's level pending, for the release's top and the changed top | sign-off |

## Status

Closed: the specification, the plan and its review table, the reference
model, the RTL at full size (frozen at commit `569bad3`: tile 18,110
cells and 2,540 um2, tile outline 81.6 x 60.5 um at 57.8%, die 396.1 x
286.2 um, 113,376 um2), the slice and tile benches, the tap count, both
floorplans, the tile budgets by interface, both levels through sign-off
with the outline goals, `make signoff` from a clean checkout, the hand-off
views with the slice's own timing view, which is not optimistic, the
integration notes, the power baseline by group and at every corner, the
recovery of 9.2% of the tile's and 9.1% of the slice's power, the trace of
the top's clock spread, the follower freeze of release 1.2 (reviewed,
specified, modelled and tested, and made as ECO 1 on the routed top with
its own sign-off configuration), the tile's utilization bounds derived in
the plan, and the project's reset, scan (all 35 chains of the routed
slice, each scan output registered beside its pin), SLVT, flat timing of
every path, idle power, equivalence (the placed tile, and the changed top
against the patched RTL) and view checks, each seen to fail once on a
planted fault, all run on the changed top too.

Open or listed, each with its figure and reason in the release note:

* the tile's power goal, 12.625 mW against 12.5 (pending): its 3,117
  registers, each clocked only with its stage's valid or its word's
  enable, take 5.26 mW (runs R10, R12);
* the slice's power goal, 215.61 mW against 213.4 (pending, for the
  release's top and the changed top): the tiles give 202.0 mW, and of the
  top's own 13.6 mW the sample broadcast's repeaters take 3.7 and the own
  registers' tree 2.3 (runs R13, R14, R16);
* firmware written for release 1.1 that shifts `freeze = 1` into a
  follower's rails leaves it at the identity or at stale coefficients in
  release 1.2;
* the sign-off command's mutant draw placed no mutant on the line that
  ECO 1 changes (the simulator's own mutants of it fail the patched
  cases), and the one-slice bench runs no chain of followers (run R15);
* one drawn mutant survives at the top, `ring_rst` stuck at 0 in the
  logic of `u_ring_side.set_release` (`rtl/top/ring_side.sv`, line 128);
  it is equivalent at every output (run R07);
* the top's own registers spread over 44.8 ps of clock arrival by
  sign-off (52.1 ps at SS by the flow's wires): the tree is balanced on an
  estimate of its wires and each branch shifts by its routed wires (runs
  R10, R13);
* by the specification's ring budgets alone (8 ns each way on 20 ns), a
  link between slices has no time for its wire; the slice's own times
  close it.

## Use

`make check` is the test command; CI runs it through `.ci/run`. It runs the
model's tests, the sign-off command's lock, design, bench, coverage and
mutant checks on both levels and its lock, design and bench checks on the
changed top of ECO 1 (on its patched sources), the tile and top flows
through placement with their floorplan checks, the early sign-off run on
both levels, the reset, scan and SLVT checks, and the equivalence proof of
the placed tile with its fault target.

| Target | Result |
|---|---|
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | every bench run, in the four-state simulator and Verilator |
| `make tile-place`, `make top-place` | each level from synthesis through placement |
| `make tile-final`, `make top-final` | each level to its routed database and GDS; from a clean checkout `make top-final` alone takes the placed tile's views |
| `make check` | the continuous-integration checks |
| `make views` | both levels to GDS, ECO 1 on the routed top, and the hand-off views in `build/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of each mode, the slice's from the changed top |
| `make eco-sources`, `make eco-final` | the sources with the patches of `eco/` applied and the cases of the patched model; ECO 1 made on the routed top of release 1.1, to its GDS and views in `build/eco1` |
| `make signoff` | `make views`, the sign-off command on the tile, the release's top and the changed top, the floorplan checks, and the project's own checks on both tops with their fault targets (`make eco-checks` for the changed one); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make check-flat`, `make check-views` | flat timing of every path of the slice; the slice's timing view against the routed slice |
| `make power-groups`, `make power-corners` | each level's sign-off power by group and register group; the whole slice's power at SS, TT and FF |
| `make activity` | the dumps of each level's ports on its workload, by which synthesis and layout price power |
| `make doc/slice_pins.rst` | the pin table of the integration notes, from the slice's LEF |

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3 with NumPy and
pytest, and the `signoff` command, which is the project's sign-off. The
synthesis, layout, simulation and equivalence tools, their versions and the
steps each one runs are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, verification plan, review table, integration notes, release note |
| `rtl/` | SystemVerilog: `common/` wrappers and package, `tile/`, `top/` |
| `eco/` | patches of ECO 1 to the RTL, the model and the cases |
| `tb/` | slice and tile benches |
| `tests/` | reference model, generated cases, own checks |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement and later stages of each level |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table and run records |
