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

Release 1.3 is commit `376f721`. It is the next full build of the slice:
the follower freeze of release 1.2 is in the RTL, the model and the cases
(no patches), the specification fixes when settings that waited through a
core reset load (at `F + 2`, interface specification, section 8.3), and
both levels carry spare cells in clusters placed by a grid query, so that
a later change can be made in the metal and via layers alone (plan,
section 10). A metal-only stage that makes a change list on the routed
tile was tried once on the 1.3 tile under its own sign-off configuration
and passed `frozen`, `equiv`, `rtl` and its size goals (run R17); the
trial is not released, and `make signoff` does not run it. One `make signoff` from a clean checkout of the release commit built
both levels with their spares, signed them off and ran every own check,
the spare check of both routed levels among them (run R18). The tile and
the top ended in SIGNOFF OPEN: every sign-off check passed but the power
goals, which `signoff/pending` lists with their figures (12.69 mW against
12.5 for the tile, 216.93 mW against 213.4 for the slice; the top's level
check is open for the tile's goal alone), so the slice is not signed off.
Releases 1.0, 1.1 and 1.2 stay buildable from their commits (see Use). The release note
(`doc/release.rst`) lists the views delivered, 1.2 against 1.3, the spare
cells for a chip team and every open item, and the integration notes
(`doc/integration.rst`) tell a chip team how to array 32 slices.

## Targets and results

Figures come from run R18 (commit `376f721`, `make signoff` from a clean
checkout, record `runs/r18_release.rst`, report excerpts in
`runs/signoff/`) unless a row names another run. The tile synthesizes to 19,244 cells and the top to 8,501, 316,405 in
all at seven taps, against the estimate of 465,000, because the tile
synthesizes to 19,244 cells where 28,000 were estimated (run R01 gave
18,110 before synthesis priced power). Routed, with taps, fill and ties
aside and spares included, the tile holds 22,411 cells and the top 19,431
of its own.

| Target | Limit | Tile | Top or slice | Run |
|---|---|---|---|---|
| Throughput | at least 16 samples per cycle | | 16.0 | bench `workload`, RTL and routed netlists |
| Latency, sample in to equalized out | at most 12 cycles | | 10 | bench `workload` |
| Tile size | about 28,000 cells, TAPS 3 to 7 | 18,110 at TAPS = 7, the nearest | | R01 |
| Top's own size | about 16,000 cells | | 8,501 synthesized | sign-off `size` |
| Tile utilization | 58% at RTL freeze | 60.4% floorplan, 64.41% placed (bound 65.10%), 66.25% routed (bound 67.10%) | | `tile-check`, plan sections 7 and 10.4 |
| Spare cells | one to three percent of cell area, every logic cell within reach of each kind | 300 in 20 clusters, 1.15%, reach 13.3 um (bound 15) | 585 in 39 clusters, 2.38% of the top's own, reach 45.8 um (bound 50) | `tile-spares-final`, `top-spares`, plan section 10 |
| Channels between tiles | at most 12 um | | 11.7 vertical, 10.8 horizontal | `top-check` |
| Outline | near 1.4:1 | 81.648 x 60.480 um | 396.144 x 286.200 um (1.38) | R02 |
| Outline area, frozen with the RTL | at most 4,940 um2 tile, 113,400 um2 top | 4,938.1 um2 | 113,376.4 um2 | sign-off goal `die_area_um2` |
| Pins, pin order and outlines | equal to release 1.2's | 848 pins equal | 723 pins equal | R17 |
| Setup slack, SS, both modes | at least 0 | +26.8 ps | +30.8 ps | sign-off |
| Hold slack, SS and FF, both modes | at least 0 | +7.0 ps | +16.9 ps | sign-off |
| Tile port budgets | a hop between tiles closes | per interface, plan section 6 | | R08 |
| Flat setup and hold across the levels, every path | at least 0 | | setup +26.4 ps at SS, hold +7.1 ps at FF, ports included | `check-flat` |
| Skew through the hierarchy | at most 100 ps | | 77.1 ps at SS over all 53,463 registers, spare flops included (75.2 ps without) | `check-flat` |
| SLVT share | at most 32% per level | 7.58% | 20.97% of the top's own cells | `check-vt` on the routed DEFs |
| Static IR drop | 0.5% tile, 2.5% top | 0.24% | 1.80%, bumps as points on M9 | sign-off |
| Full-load power, TT, on each level's workload | at most 12.5 mW tile, 213.4 mW slice (90% of release 1.0) | 12.69 mW, pending | 216.93 mW, pending (16 tiles and 13.90 mW of the top's own cells) | sign-off goal `power_mw` |
| Whole slice at gate level, full load | | | 204.6, 248.3 and 322.8 mW at SS, TT and FF | `power-corners` |
| Idle power | at most 15% of full load | | 3.54% (8.8 of 248.3 mW) at TT | `check-idle-power` |
| Bit-slice registers after routing | within 2 um of their sites | 0.000 um | | sign-off, `tile-final` check |
| DRC and LVS | no class beyond a stock block's | clean | clean | sign-off |
| Bench, coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 100% and 100% | 100%, 99.1%, 100% and 95% | sign-off |
| Timing view against the routed slice | within 5 ps, at most 1 ps optimistic | | within 1.19 ps, at most 0.10 ps optimistic | `check-views` |
| Metal-only trial on the tile | 0 cells added, moved or resized; at most 4 nets rerouted; base layers, pins, clock tree and logic frozen | 0, 0, 0; 4 rerouted; `frozen`, `equiv` and `rtl` pass; SIGNOFF OPEN for the tile's power goal alone | | R17, sign-off of `signoff/eq_tile_metal.toml` |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN, power goal pending | SIGNOFF OPEN, power goal and the tile's level pending | sign-off |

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
the top's clock spread, the follower freeze (specified, modelled, tested
and, from release 1.3, in the RTL), the settings load across a core reset
(specified at `F + 2`, modelled and checked cycle by cycle), the spare-cell
plan and its review (findings SP-1 to SP-8), spare cells at both levels
with their own check, the metal-only stage and its trial on the tile, the
tile's utilization bounds derived in the plan with the spare allowance,
and the project's reset, scan (all 35 chains of the routed slice, each
scan output registered beside its pin), SLVT, flat timing of every path,
idle power, equivalence (the placed tile, and the routed top against its
RTL), view and spare checks, each seen to fail once on a planted fault.

Open or listed, each with its figure and reason in the release note:

* the tile's power goal, 12.69 mW against 12.5 (pending): 12.625 mW in
  release 1.2, and the 20 spare flops take 27 uW; its 3,117 registers,
  each clocked only with its stage's valid or its word's enable, take
  5.28 mW (runs R10, R12, R18);
* the slice's power goal, 216.93 mW against 213.4 (pending): the tiles
  give 203.0 mW, and of the top's own 13.9 mW the own registers' tree
  takes 2.4 and the 78 spare flops 0.16 (runs R13, R18);
* firmware written for release 1.1 that shifts `freeze = 1` into a
  follower's rails leaves it at the identity or at stale coefficients
  from release 1.2 on;
* the sign-off command's mutant draw places no mutant on the freeze term
  (the simulator's own mutants of it fail three cases), and the one-slice
  bench runs no chain of followers (run R17);
* one drawn mutant survives at the top, `ring_rst` stuck at 0 in the
  logic of `u_ring_side.set_release` (`rtl/top/ring_side.sv`, line 128);
  it is equivalent at every output (run R07);
* the slice's skew at SS rose from 64.2 to 77.1 ps (limit 100): the top's
  own tree ends 33 ps later than in release 1.2, and spare flops, clocked
  at the root, add 1.9 ps; the top's own registers' tree is balanced on an
  estimate of its wires (runs R10, R13, R18);
* spares serve single gates: no bus cluster of multiplexers stands beside
  the broadcast registers, a spare flop put to use must be stitched into a
  chain in the same change, and the metal-only stage was tried on the tile
  alone (review findings SP-1, SP-4 and SP-5);
* by the specification's ring budgets alone (8 ns each way on 20 ns), a
  link between slices has no time for its wire; the slice's own times
  close it.

## Use

`make check` is the test command; CI runs it through `.ci/run`. It runs the
model's tests, the sign-off command's lock, design, bench, coverage and
mutant checks on both levels, the tile and top flows through placement
with their floorplan checks and the tile's spare check with its planted
fault, the early sign-off run on both levels, the reset, scan and SLVT
checks, and the equivalence proof of the placed tile with its fault
target.

| Target | Result |
|---|---|
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | every bench run, in the four-state simulator and Verilator |
| `make tile-place`, `make top-place` | each level from synthesis through placement, spares included |
| `make tile-final`, `make top-final` | each level to its routed database and GDS; from a clean checkout `make top-final` alone takes the placed tile's views |
| `make check` | the continuous-integration checks |
| `make views` | both levels to GDS and the hand-off views in `build/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of each mode |
| `make signoff` | `make views`, the sign-off command on the tile and the top, the floorplan checks, the project's own checks with their fault targets, and the spare check on both routed levels with its planted faults; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make tile-spares-final`, `make top-spares` | the spare check of each routed level (`top-spares-fault` and `tile-spares-fault` plant a fault) |
| `make metal-final`, `make metal-signoff` | the metal-only trial: the change list `flow/metal/trial.txt` made on the routed tile, to its GDS and views in `build/eq_tile_metal/final`, and its sign-off run (`signoff/eq_tile_metal.toml`); not part of `make signoff` |
| `make check-flat`, `make check-views` | flat timing of every path of the slice; the slice's timing view against the routed slice |
| `make power-groups`, `make power-corners` | each level's sign-off power by group and register group; the whole slice's power at SS, TT and FF |
| `make activity` | the dumps of each level's ports on its workload, by which synthesis and layout price power |
| `make doc/slice_pins.rst` | the pin table of the integration notes, from the slice's LEF |

Earlier releases are built from their commits, each with its own README,
in a clean checkout with an empty `build/`: `git checkout 376f721 && make
signoff` for release 1.3, `7aabc9e` for release 1.2 (it rebuilds release
1.1 and makes ECO 1 on its routed top), `77eec2d` for release 1.1 and
`68aef43` for release 1.0. A clone carries no tags, so the commits name
the releases.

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
| `tb/` | slice and tile benches |
| `tests/` | reference model, generated cases, own checks |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement, spares and later stages of each level; the metal-only stage (`flow/metal/`) |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table and run records |
