# Shamal-EQ

Shamal-EQ is one slice of a 4x4 widely linear equalizer with
transmitter-nonlinearity compensation, in ASAP7 at a core clock of
1.125 GHz, and in a speed grade at 1.2 GHz on the same outlines and pins. Each slice takes four new 8-bit samples per rail per cycle on the
rails XI, XQ, YI and YQ, and returns four equalized samples and decisions per
rail per cycle, adapting its coefficients by LMS. Sixteen identical hardened
tiles (`eq_tile`, one per output rail and phase) sit in a 4x4 array under a
control top (`shamal_eq`) that holds the port registers, four LMS engines,
the coefficient broadcast, the register ring and the resets.

![Routed slice, 16 tiles in a 4x4 array under the top](doc/images/shamal_eq_routed.png)

Release 1.5 is commit `35567c4`. It adds the 1.2 GHz speed grade (833.3
ps, 153.6 GBd), built from the same RTL, constraint files and flow with
`GRADE=1200`, and keeps the 1.125 GHz grade, laid out again by the
release's flow, which now returns SLVT cells to LVT wherever 20 ps of
setup stays (plan, section 12). Function, ports, the model and the cases
are those of release 1.4, and both grades' abstracts equal 1.4's, so a
chip team can take either in place of 1.4. One `make signoff` of each
grade from a clean checkout of the release commit built both levels,
signed them off and ran every own check (run R22): all four levels ended
in SIGNOFF PASS. At 1.125 GHz the tile takes 11.39 mW against 12.5 and the
slice 195.75 mW against 213.4; at 1.2 GHz the tile takes 12.25 mW against
13.33 and the slice 210.32 mW against 227.6. `signoff/pending` is empty
for both grades. The release note (`doc/release.rst`) lists the views, 1.4
against 1.5 at 1.125 GHz, the grade's figures with their causes, and every
open item, and the integration notes (`doc/integration.rst`) tell a chip
team how to array 32 slices and what differs at 1.2 GHz. Release 1.4 stays
buildable from commit `43997a1` (see Use).

## Targets and results

Figures come from run R22 (commit `35567c4`, one `make signoff` of each
grade from a clean checkout, record `runs/r22_release.rst`, report
excerpts in `runs/signoff/`) unless a row names another run. Limits are
those of the 1.125 GHz grade; where the 1.2 GHz grade's differ, they
follow after a slash. The tile synthesizes to 20,398 cells at 1.125 GHz
and 19,628 at 1.2 GHz, and the top to 8,409 and 7,774, 334,777 and
321,822 in all at seven taps against the estimate of 465,000, because the tile
synthesizes to about 20,000 cells where 28,000 were estimated (run R01
gave 18,110 before synthesis priced power).

| Target | Limit | Tile, 1.125 GHz | Slice, 1.125 GHz | Tile, 1.2 GHz | Slice, 1.2 GHz | Check or run |
|---|---|---|---|---|---|---|
| Throughput | at least 16 samples per cycle | | 16.0 | | 16.0 | bench `workload`, RTL and routed netlists |
| Latency, sample in to equalized out | at most 12 cycles | | 10 | | 10 | bench `workload` |
| Tile size | about 28,000 cells, TAPS 3 to 7 | 18,110 at TAPS = 7, the nearest | | | | R01 |
| Top's own size | about 16,000 cells | | 8,409 synthesized | | 7,774 synthesized | sign-off `size` |
| Tile utilization | 58% at RTL freeze; bounds of plan section 7 from each netlist | 65.55% placed (bound 66.00%), 67.26% routed (68.00%) | | 64.99% placed (65.13%), 66.97% routed (67.13%) | | `tile-check`, plan sections 7 and 12.3 |
| Spare cells | one to three percent of cell area, every logic cell within reach of each kind | 300 in 20 clusters, reach 13.2 um (bound 15) | reach 45.7 um (bound 50) | 300 in 20 clusters, reach 13.4 um | reach 45.8 um | `tile-spares-final`, `top-spares`, plan section 10 |
| Outline | near 1.4:1 | 81.648 x 60.480 um | 396.144 x 286.200 um (1.38) | same | same | R02 |
| Pins, pin order and outlines | equal to release 1.4's | 848 pins equal | 723 pins equal | 848 pins equal | 723 pins equal | `check-lef` |
| Setup slack, SS, both modes | at least 0 | +24.5 ps | +20.3 ps | +10.8 ps | +7.7 ps | sign-off |
| Hold slack, SS and FF, both modes | at least 0 | +5.7 ps | +19.1 ps | +7.1 ps | +15.8 ps | sign-off |
| Tile port budgets | a hop between tiles closes | per interface, plan section 6 | | per interface, plan section 12.4 | | R08, R21 |
| Flat setup and hold across the levels, every path | at least 0 | | setup +19.8 ps at SS, hold +5.6 ps at FF | | setup +5.4 ps at SS, hold +6.1 ps at FF | `check-flat` |
| Skew through the hierarchy | at most 100 ps | | 64.3 ps at SS, 43.8 ps at FF, 48,711 registers | | 62.2 ps at SS, 57.6 ps at FF | `check-flat` |
| SLVT share | at most 32% per level | 5.97% | 3.26% of the top's own cells | 9.35% | 6.14% | `check-vt` on the routed DEFs |
| Static IR drop | 0.5% tile, 2.5% top | 0.24% | 1.40%, bumps as points on M9 | 0.21% | 1.53% | sign-off |
| Full-load power, TT, on each level's workload | at most 12.5 mW tile, 213.4 mW slice / 13.33 and 227.6 mW | 11.39 mW | 195.75 mW | 12.25 mW | 210.32 mW | sign-off goal `power_mw` |
| Whole slice at gate level, full load | | | 183.6, 221.5 and 288.4 mW at SS, TT and FF | | 198.0, 237.3 and 308.8 mW | `power-corners` |
| Idle power | at most 15% of full load | | 3.79% at TT | | 4.14% at TT | `check-idle-power` |
| Registers clocked at idle | only the groups of plan section 5 | 6 groups in each tile | 65 groups of the top's own | 6 groups | 65 groups | `check-idle-clocks` |
| Tile signals held at idle | none but clock nets change | pass | | pass | | `check-idle-hold` |
| Bit-slice registers after routing | within 2 um of their sites | 0.000 um | | 0.000 um | | sign-off, `tile-final` check |
| DRC and LVS | no class beyond a stock block's | clean | clean | clean | clean | sign-off |
| Bench, coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 100% and 100% | 100%, 99.1%, 100% and 90% | 100%, 100%, 100% and 100% | 100%, 99.1%, 100% and 90% | sign-off |
| Timing view against the routed slice | within 5 ps, at most 1 ps optimistic | | within 1.34 ps, at most 0.22 ps optimistic | | within 0.88 ps, at most 0.31 ps optimistic | `check-views` |
| Metal-only trial on the tile | 0 cells added, moved or resized; at most 4 nets rerouted; base layers, pins, clock tree and logic frozen | SIGNOFF PASS on the 1.4 tile, not run on 1.5's | | not run | | R20, sign-off of `signoff/eq_tile_metal.toml` |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |

![Routed 1.2 GHz tile](runs/images/eq_tile_1200_routed.png)

## Status

Closed at both grades: the specification, the plan and its review table,
the reference model, the RTL at full size (frozen at commit `569bad3`:
tile 18,110 cells and 2,540 um2, tile outline 81.6 x 60.5 um at 57.8%,
die 396.1 x 286.2 um, 113,376 um2), the slice and tile benches, the tap
count, both floorplans, the tile budgets by interface (split again for
1.2 GHz, plan section 12.4), both levels of both grades signed off with
SIGNOFF PASS from clean checkouts (release 1.5), the hand-off views of each
grade with the slice's own timing view, which is not optimistic, the
integration notes, the power goals of each grade, the power baseline by
group and at every corner, the follower freeze, the settings load across a
core reset, spare cells at both levels with their own check, the
metal-only stage and its trial on the 1.4 tile, the tile's utilization
bounds derived in the plan from each netlist, threshold voltage recovery
after repair at both levels (finding R7-1), the cause of the 71 um2 behind
the rail registers above bit 19 (finding R7-2), and the project's reset,
scan (all 35 chains of the routed slice, each scan output registered
beside its pin), SLVT, flat timing of every path, idle power, registers
clocked at idle, tile signals held at idle, equivalence (the placed tile,
and the routed top against its RTL), view, spare and abstract checks,
each seen to fail once on a planted fault. The 1.2 GHz grade needed no
RTL change; its timing plan was reviewed before any change (findings G-1
to G-10).

Open or listed, each with its figure and reason in the release note:

* the 1.2 GHz grade closes with thin margins: tile +10.8 ps, top +7.7 ps
  and flat +5.4 ps at SS;
* the 1.2 GHz grade's constraints time `ring_clk` at 18.72 ns, 22.5
  periods of the 832 ps at which the locked testbench runs the core clock,
  where the specification gives 20 ns (finding G-8);
* the whole slice at gate level draws 237.3 mW at TT at 1.2 GHz, above
  the grade's goal of 227.6 mW, which sign-off judges on its own figure of
  210.32 mW; the two methods differ by 25.75 mW at 1.125 GHz too;
* the tile's hold at 1.125 GHz is +5.7 ps (+8.1 in 1.4), since hold
  padding now goes only to ends that miss their margin;
* the metal-only trial did not run on the 1.5 tiles (its change list
  names nets of the 1.4 tile);
* mutants of the operand store that change only the power pass every
  bench run: the top's draw leaves `words_in_flight` stuck at 1 alive,
  which the idle hold check catches, and a read select without its valid
  is not seen by any check (verification plan, section 9);
* 24 registers of the FIR rail sums always hold 0; the netlists put the
  cost of removing them in synthesis's draw of the accumulators, not in
  the FIR, and they stay (run R21);
* firmware written for release 1.1 that shifts `freeze = 1` into a
  follower's rails leaves it at the identity or at stale coefficients
  from release 1.2 on;
* the sign-off command's mutant draw places no mutant on the freeze term
  (the simulator's own mutants of it fail three cases), and the one-slice
  bench runs no chain of followers (run R17);
* one drawn mutant survives at the top, `ring_rst` stuck at 0 in the
  logic of `u_ring_side.set_release` (`rtl/top/ring_side.sv`, line 128);
  it is equivalent at every output (run R07);
* the top's own registers' tree is balanced on an estimate of its wires,
  and spare flops, clocked at the root, count in the slice's skew;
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
mutant checks on both levels, its lock, design and bench checks on both
levels of the 1.2 GHz grade with the check of the grade's generated files, the tile and top flows through placement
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
| `make views` | both levels to GDS, ECO 2 on the routed top, and the hand-off views in `build/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of each mode |
| `make signoff` | `make views`, the sign-off command on the tile and on the top changed by ECO 2, the floorplan checks, and the project's own checks with their fault targets on the changed slice, the spare and abstract checks among them; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `GRADE=1200` on any target | the 1.2 GHz grade, built under `build/g1200` and signed off with `signoff/eq_tile_1200.toml` and `signoff/shamal_eq_1200.toml` |
| `make grade-files` | the 1.2 GHz grade's cases (`tests/cases_1200`) and design descriptions, from the 1.125 GHz ones |
| `make check-lef` | each level's abstract against release 1.4's outline and pins (`check-lef-fault` plants a fault) |
| `make tile-spares-final`, `make top-spares` | the spare check of each routed level (`top-spares-fault` and `tile-spares-fault` plant a fault) |
| `make metal-final`, `make metal-signoff` | the metal-only trial on the routed tile: a register with room and the nearest free inverter pair chosen by query, the change made, its GDS and views in `build/eq_tile_metal/final`, and its sign-off run (`signoff/eq_tile_metal.toml`, `eq_tile_metal_1200.toml` with `GRADE=1200`); not part of `make signoff` |
| `make eco-sources`, `make eco-final`, `make eco-signoff`, `make eco-checks` | ECO 2 of release 1.6: the patches of `eco/` applied to a copy of the sources with its cases, the change made on the routed top of release 1.5 (`eco/cell_logic.txt`), its GDS, abstract, views and pictures in `build/eco2/final`, its sign-off run (`signoff/shamal_eq_eco2.toml`) and every own check of the slice on the changed top |
| `make signoff-base` | the sign-off run of the routed top of release 1.5, from which ECO 2 starts |
| `make check-power-tiles` | every tile's power in the running slice against its own bench, by group (`check-power-tiles-fault` plants a fault) |
| `make check-flat`, `make check-views` | flat timing of every path of the slice; the slice's timing view against the routed slice |
| `make power-groups`, `make power-corners` | each level's sign-off power by group and register group; the whole slice's power at SS, TT and FF |
| `make check-idle-power`, `make check-idle-clocks`, `make check-idle-hold` | idle power of the whole slice against full load; the registers clocked at idle in every tile and the top against the plan's list; tile signals that change at idle on the RTL |
| `make tile-depth` | logic depth either side of each register group of the placed tile at SS |
| `make activity` | the dumps of each level's ports on its workload, by which synthesis and layout price power |
| `make doc/slice_pins.rst` | the pin table of the integration notes, from the slice's LEF |

Earlier releases are built from their commits, each with its own README,
in a clean checkout with an empty `build/`: `git checkout 43997a1 && make
signoff` for release 1.4, `376f721` for release 1.3, `7aabc9e` for release 1.2 (it rebuilds release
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
| `eco/` | ECO 2: the RTL, model and case patches and the change's gate form |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement, spares and later stages of each level; the metal-only stage (`flow/metal/`) and ECO 2 (`flow/eco/`) |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table and run records |
