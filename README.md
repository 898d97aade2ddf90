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

Release 1.7 is commit `d11bb48`. It lays out both grades again from the
RTL on release 1.5's outlines and pins, with ECO 2 (a step of 15 holds its
class) in the RTL, and judges power at full load: sign-off prices the tile
on its full-load case `tile_load` and the top's own cells over the slice's
full-load window. The top's spare plan now holds ECO 2's metal-only gate
form beside the core side's settings registers. One `make signoff` and one
`make metal-signoff` of each grade from a clean checkout (run R29) ended in
SIGNOFF OPEN at every level, with every check passed but the power goals,
which three kinds of change missed (run R28) and `signoff/pending` lists:
the tile at 12.865 mW against 12.5 and 14.082 against 13.33, the slice at
220.79 mW against 213.4 and 242.02 against 227.6. All 36 own checks passed
at both grades. The release note (`doc/release.rst`, section 1.7) gives
the figures before and after and every open item. Release 1.6 stays
buildable from commit `6af5ff7` and release 1.5 from `35567c4`.

## Targets and results

The table below gives release 1.7's figures (run R29, commit `d11bb48`,
record `runs/r29_release.rst`, report excerpts in `runs/signoff/`) unless
a row names another run; run R30 repeated R29 at commit `462e655` with
equal results and gave the rows that name it. Limits are those of the
1.125 GHz grade; where the 1.2 GHz grade's differ, they follow after a
slash. The tile synthesizes to 20,620 cells at 1.125 GHz and 19,986 at
1.2 GHz, and the top to 8,224 and 7,659, 338,144 and 327,435 in all at
seven taps against the estimate of 465,000, because the tile synthesizes
to about 20,000 cells where 28,000 were estimated (run R01 gave 18,110
before synthesis priced power).

| Target | Limit | Tile, 1.125 GHz | Slice, 1.125 GHz | Tile, 1.2 GHz | Slice, 1.2 GHz | Check or run |
|---|---|---|---|---|---|---|
| Throughput | at least 16 samples per cycle | | 16.0 | | 16.0 | bench `workload`, RTL and routed netlists |
| Latency, sample in to equalized out | at most 12 cycles | | 10 | | 10 | bench `workload` |
| Tile size | about 28,000 cells, TAPS 3 to 7 | 18,110 at TAPS = 7, the nearest | | | | R01 |
| Top's own size | about 16,000 cells | | 8,224 synthesized | | 7,659 synthesized | sign-off `size` |
| Tile utilization | 58% at RTL freeze; bounds of plan section 7 from each netlist | 66.68% placed (bound 66.94%), 68.52% routed (68.94%) | | 65.67% placed (66.05%), 67.71% routed (68.05%) | | `tile-check`, plan sections 7 and 12.3, R30 |
| Spare cells | one to three percent of cell area, every logic cell within reach of each kind | 300 in 20 clusters, reach 13.6 um (bound 15) | 637 in 43 clusters, 2.93% of own cells placed, 2.55% routed, reach 46.5 um (bound 50) | 300 in 20 clusters, reach 13.8 um | 2.88% placed, 2.47% routed, reach 46.3 um | `tile-spares-final`, `top-spares`, plan section 10, R30 |
| ECO 2's metal-only form on the top's spares | every gate on a free spare within 50 um of its sources | | 44 of 44 gates, farthest 6.0 um placed and 5.6 um routed | | 44 of 44 gates, farthest 3.6 um placed and 3.6 um routed | `top-spares`, plan section 10.6 |
| Outline | near 1.4:1 | 81.648 x 60.480 um | 396.144 x 286.200 um (1.38) | same | same | R02 |
| Pins, pin order and outlines | equal to release 1.4's | 848 pins equal | 723 pins equal | 848 pins equal | 723 pins equal | `check-lef` |
| Setup slack, SS, both modes | at least 0 | +21.5 ps | +18.3 ps | +11.1 ps | +8.6 ps | sign-off |
| Hold slack, SS and FF, both modes | at least 0 | +2.6 ps | +16.2 ps | +5.3 ps | +18.8 ps | sign-off |
| Tile port budgets | a hop between tiles closes | per interface, plan section 6 | | per interface, plan section 12.4 | | R08, R21 |
| Flat setup and hold across the levels, every path | at least 0 | | setup +18.3 ps at SS, hold +2.1 ps at FF | | setup +8.2 ps at SS, hold +5.3 ps at FF | `check-flat` |
| Skew through the hierarchy | at most 100 ps | | 93.1 ps at SS, 69.2 ps at FF | | 77.8 ps at SS, 49.4 ps at FF | `check-flat` |
| SLVT share | at most 32% per level | 7.61% | 4.68% of the top's own cells | 9.34% | 5.91% | `check-vt` on the routed DEFs |
| Static IR drop | 0.5% tile, 2.5% top | 0.30% | 2.03%, bumps as points on M9 | 0.40% | 1.71% | sign-off |
| Full-load power, TT | at most 12.5 mW tile, 213.4 mW slice / 13.33 and 227.6 mW | 12.865 mW on `tile_load` (pending) | 220.79 mW (pending) | 14.082 mW (pending) | 242.02 mW (pending) | sign-off goal `power_mw`, `signoff/pending` |
| Whole slice at gate level, full load, the figure to budget | | 12.20 to 12.73 mW a tile in the slice | 176.2, 213.8 and 277.4 mW at SS, TT and FF | 13.30 to 13.92 mW | 194.0, 234.3 and 304.5 mW | `power-corners`, `check-power-tiles`, R30 |
| Tile case against the slice's mean tile | at most 3% apart | +0.03% | | +0.18% | | `check-power-tiles` |
| Idle power | at most 15% of full load | | 4.20% at TT | | 4.23% at TT | `check-idle-power` |
| Registers clocked at idle | only the groups of plan section 5 | 6 groups in each tile | 65 groups of the top's own | 6 groups | 65 groups | `check-idle-clocks` |
| Tile signals held at idle | none but clock nets change | pass | | pass | | `check-idle-hold` |
| Bit-slice registers after routing | within 2 um of their sites | 0.000 um | | 0.000 um | | sign-off, `tile-final` check |
| DRC and LVS | no class beyond a stock block's | clean | clean | clean | clean | sign-off |
| Bench, coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 100% and 100% | 100%, 99.1%, 100% and 90% | 100%, 100%, 100% and 100% | 100%, 99.1%, 100% and 90% | sign-off |
| Timing view against the routed slice | within 5 ps, at most 1 ps optimistic | | within 0.95 ps, at most 0.07 ps optimistic | | within 1.23 ps, at most 0.23 ps optimistic | `check-views`, R30 |
| Metal-only trial on the tile | 0 cells added, moved or resized; at most 4 nets rerouted; base layers, pins, clock tree and logic frozen | every check passed but the pending power goal, on the 1.7 tile | | the same | | R29, `signoff/eq_tile_metal.toml`, `eq_tile_metal_1200.toml` |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN, power goal pending | SIGNOFF OPEN, power goal pending | SIGNOFF OPEN | SIGNOFF OPEN | sign-off |

![Routed 1.2 GHz tile](runs/images/eq_tile_1200_routed.png)

## Status

Closed in release 1.7: the full-load tile case and its check against the
slice (runs R26, R29), ECO 2 in the RTL with its tests and a planted fault,
the review of the release's changes (findings FL-1 to FL-14), the top's
spare plan for ECO 2's metal-only form at both grades, both grades laid out
again with their LEFs equal to 1.5's, the metal-only tile trial on the 1.7
tiles, and every own check at both grades (run R29). Open in release 1.7:
the power goals at full load at both grades (`signoff/pending`, run R28),
the tile's hold of +2.6 ps and skew of 93.1 ps at 1.125 GHz, and the items
of the release note, section 1.7.5. After the release, the interface
specification, the integration notes and the verification plan state nine
points of the slice's behaviour that they left unclear or misstated
(release note, section 1.7.6), and the integration notes give release
1.7's figures (run R30); no design file changed.

Closed in release 1.6: ECO 2 at both grades (a step of 15 holds its
class), reviewed before any change (findings ECO2-1 to ECO2-10), made
with its patched RTL, model, cases and bench in `eco/`, proved equal to
the patched RTL, signed off with SIGNOFF PASS and every own check of the
slice on the changed top; the tile's metal-only trial chosen by query and
signed off on the 1.5 tiles of both grades; and the cause of the gap
between sign-off's and the gate-level slice power (finding R8-1, run
R24), with the integration notes' power budget corrected.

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

After release 1.6 sign-off prices the tile on its full-load case
`tile_load` (run R26). There the tile draws 13.38 mW at 1.125 GHz and
14.39 mW at 1.2 GHz at TT, above its goals of 12.5 and 13.33 mW, so its
sign-off fails the power goal until a design change. The top's next
sign-off, which counts each tile at that figure, will give about 227.6
and 244.5 mW against 213.4 and 227.6 mW.

Open or listed, each with its figure and reason in the release note:

* ECO 2 is not metal-only: three metal-only forms on the top's spares
  missed setup by 89 to 306 ps, because the change needs 16 two-input
  gates beside 32 step bits where the top's spare plan put 3 clusters
  within 50 um, so it adds eight cells in the base layers (finding
  ECO2-11);
* after ECO 2 the 1.2 GHz top closes at +3.0 ps and flat timing at
  +0.3 ps at SS: the change's wires pass the clock trunks of the east
  column and make a launch clock later;
* a held index reaches followers only by a seed or the refresh, a frame
  that sets `freeze` and releases a hold lets up to six reads in flight
  update the released class, and firmware that used step 15 to adapt
  slowly now holds the class (findings ECO2-4, ECO2-5, ECO2-9);
* the ECO's copy of the slice bench holds up to 32,768 core cycles a run,
  and a rewrite of an unchanged value to the tiles is not seen at the
  ports (the equivalence proof stands for it);
* the whole slice at gate level, the figure a chip must budget, stands
  above the power goals (221.5 against 213.4 mW and 237.3 against 227.6
  mW at TT), which are judged on sign-off's figure; glitch power and a
  follower's workload are not measured (run R24);
* the 1.2 GHz grade closes with thin margins: tile +10.8 ps at SS;
* the 1.2 GHz grade's constraints time `ring_clk` at 18.72 ns, 22.5
  periods of the 832 ps at which the locked testbench runs the core clock,
  where the specification gives 20 ns (finding G-8);
* the tile's hold at 1.125 GHz is +5.7 ps (+8.1 in 1.4), since hold
  padding now goes only to ends that miss their margin;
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
  chain in the same change (review findings SP-1 and SP-4);
* by the specification's ring budgets alone (8 ns each way on 20 ns), a
  link between slices has no time for its wire; the slice's own times
  close it.

## Use

`make check` is the test command; CI runs it through `.ci/run`. It runs the
model's tests, the sign-off command's lock, design, bench, coverage and
mutant checks on both levels, its lock, design and bench checks on both
levels of the 1.2 GHz grade with the check of the grade's generated files,
the tile and top flows through placement with their floorplan checks,
the tile's spare check and the placed top's spare check with their
planted faults, the early sign-off run on both levels, the reset, scan and
SLVT checks, and the equivalence proof of the placed tile with its fault
target.

| Target | Result |
|---|---|
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | every bench run, in the four-state simulator and Verilator |
| `make tile-place`, `make top-place` | each level from synthesis through placement, spares included |
| `make tile-final`, `make top-final` | each level to its routed database and GDS; from a clean checkout `make top-final` alone takes the placed tile's views |
| `make check` | the continuous-integration checks |
| `make views` | both levels to GDS and the hand-off views in `build/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of each mode |
| `make signoff` | `make views`, the sign-off command on the tile and the top, the floorplan checks, and the project's own checks with their fault targets, the spare and abstract checks among them; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `GRADE=1200` on any target | the 1.2 GHz grade, built under `build/g1200` and signed off with `signoff/eq_tile_1200.toml` and `signoff/shamal_eq_1200.toml` |
| `make grade-files` | the 1.2 GHz grade's cases (`tests/cases_1200`) and design descriptions, from the 1.125 GHz ones |
| `make check-lef` | each level's abstract against release 1.4's outline and pins (`check-lef-fault` plants a fault) |
| `make tile-spares-final`, `make top-spares` | the spare check of each routed level, the top's with the gate forms of `flow/spare_forms/` (plan section 10.6); `top-spares-fault` and `tile-spares-fault` plant faults |
| `make top-spares-scan` | the top's spare check on the placed top after the scan stage, which places the spares (`top-spares-scan-fault` plants a fault) |
| `make metal-final`, `make metal-signoff` | the metal-only trial on the routed tile: a register with room and the nearest free inverter pair chosen by query, the change made, its GDS and views in `build/eq_tile_metal/final`, and its sign-off run (`signoff/eq_tile_metal.toml`, `eq_tile_metal_1200.toml` with `GRADE=1200`); not part of `make signoff` |
| `make check-power-tiles` | every tile's power in the running slice against its own bench, by group, and the tile's full-load case against the slice's tiles in rates and power (`check-power-tiles-fault` and `check-power-tiles-case-fault` plant faults) |
| `make check-flat`, `make check-views` | flat timing of every path of the slice; the slice's timing view against the routed slice |
| `make power-groups`, `make power-corners` | each level's sign-off power by group and register group; the whole slice's power at SS, TT and FF, and full-load power by group of the tile on its case, the top's own cells and the slice at each corner |
| `make check-idle-power`, `make check-idle-clocks`, `make check-idle-hold` | idle power of the whole slice against full load; the registers clocked at idle in every tile and the top against the plan's list; tile signals that change at idle on the RTL |
| `make tile-depth` | logic depth either side of each register group of the placed tile at SS |
| `make activity` | the dumps of each level's ports on its workload, by which synthesis and layout price power |
| `make doc/slice_pins.rst` | the pin table of the integration notes, from the slice's LEF |

Earlier releases are built from their commits, each with its own README,
in a clean checkout with an empty `build/`: `git checkout 6af5ff7 && make
signoff` (and `GRADE=1200`) for release 1.6, which rebuilds release 1.5
and makes ECO 2 on its routed top, `35567c4` for release 1.5, `43997a1` for release 1.4, `376f721` for release 1.3, `7aabc9e` for release 1.2 (it rebuilds release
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
| `flow/` | floorplan, power grid, placement, spares and later stages of each level; the gate forms that size the top's spares (`flow/spare_forms/`); the metal-only stage (`flow/metal/`) |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table and run records |
