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

Release 1.4 is commit `43997a1`. It cuts the tile's register power at two
places of its pipeline, with no change of function, ports or outlines:
each rail's FIR products are summed in carry-save form before the S2
registers, and the gradient's operands wait for their error in a store of
three slots, written once a word, instead of shifting through a register
each stage (plan, section 11). One `make signoff` from a clean checkout of
the release commit built both levels, signed them off and ran every own
check (run R20): the tile and the top ended in SIGNOFF PASS, the tile at
11.55 mW against its goal of 12.5 and the slice at 198.23 mW against
213.4, so the slice is signed off and `signoff/pending` is empty. The
metal-only stage's trial, chosen again on the 1.4 tile, passed its own
sign-off too; it is not released, and `make signoff` does not run it.
Releases 1.0 to 1.3 stay buildable from their commits (see Use). The
release note (`doc/release.rst`) lists the views delivered, 1.3 against
1.4 with the cause of every figure that moved, and every open item, and
the integration notes (`doc/integration.rst`) tell a chip team how to
array 32 slices.

## Targets and results

Figures come from run R20 (commit `43997a1`, `make signoff` from a clean
checkout, record `runs/r20_release.rst`, report excerpts in
`runs/signoff/`) unless a row names another run. The tile synthesizes to
20,398 cells and the top to 8,342, 334,710 in all at seven taps, against
the estimate of 465,000, because the tile synthesizes to 20,398 cells
where 28,000 were estimated (run R01 gave 18,110 before synthesis priced
power). Routed, with taps, fill and ties aside and spares included, the
tile holds 23,835 cells and the top 19,038 of its own.

| Target | Limit | Tile | Top or slice | Run |
|---|---|---|---|---|
| Throughput | at least 16 samples per cycle | | 16.0 | bench `workload`, RTL and routed netlists |
| Latency, sample in to equalized out | at most 12 cycles | | 10 | bench `workload` |
| Tile size | about 28,000 cells, TAPS 3 to 7 | 18,110 at TAPS = 7, the nearest | | R01 |
| Top's own size | about 16,000 cells | | 8,342 synthesized | sign-off `size` |
| Tile utilization | 58% at RTL freeze | 60.4% floorplan; 65.55% placed (bound 66.00%), 67.79% routed (bound 68.00%) from the 1.4 netlist | | `tile-check`, plan sections 7 and 11.4 |
| Spare cells | one to three percent of cell area, every logic cell within reach of each kind | 300 in 20 clusters, 1.12%, reach 13.3 um (bound 15) | 585 in 39 clusters, 2.54% of the top's own, reach 44.0 um (bound 50) | `tile-spares-final`, `top-spares`, plan section 10 |
| Channels between tiles | at most 12 um | | 11.7 vertical, 10.8 horizontal | `top-check` |
| Outline | near 1.4:1 | 81.648 x 60.480 um | 396.144 x 286.200 um (1.38) | R02 |
| Outline area, frozen with the RTL | at most 4,940 um2 tile, 113,400 um2 top | 4,938.1 um2 | 113,376.4 um2 | sign-off goal `die_area_um2` |
| Pins, pin order and outlines | equal to release 1.3's | 848 pins equal | 723 pins equal | R19 |
| Setup slack, SS, both modes | at least 0 | +39.1 ps | +19.0 ps | sign-off |
| Hold slack, SS and FF, both modes | at least 0 | +8.1 ps | +19.2 ps | sign-off |
| Tile port budgets | a hop between tiles closes | per interface, plan section 6 | | R08 |
| Flat setup and hold across the levels, every path | at least 0 | | setup +35.8 ps at SS, hold +8.1 ps at FF, ports included | `check-flat` |
| Skew through the hierarchy | at most 100 ps | | 72.4 ps at SS and 51.6 ps at FF over all 48,711 registers, spare flops included | `check-flat` |
| SLVT share | at most 32% per level | 20.10% | 15.21% of the top's own cells | `check-vt` on the routed DEFs |
| Static IR drop | 0.5% tile, 2.5% top | 0.24% | 1.36%, bumps as points on M9 | sign-off |
| Full-load power, TT, on each level's workload | at most 12.5 mW tile, 213.4 mW slice (90% of release 1.0) | 11.55 mW | 198.23 mW (16 tiles and 13.44 mW of the top's own cells) | sign-off goal `power_mw` |
| Whole slice at gate level, full load | | | 189.8, 223.7 and 291.0 mW at SS, TT and FF | `power-corners` |
| Idle power | at most 15% of full load | | 4.04% (9.0 of 223.7 mW) at TT | `check-idle-power` |
| Registers clocked at idle | only the groups of plan section 5 | 6 groups in each tile | 65 groups of the top's own | `check-idle-clocks` |
| Bit-slice registers after routing | within 2 um of their sites | 0.000 um | | sign-off, `tile-final` check |
| DRC and LVS | no class beyond a stock block's | clean | clean | sign-off |
| Bench, coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 100% and 100% | 100%, 99.1%, 100% and 90% | sign-off |
| Timing view against the routed slice | within 5 ps, at most 1 ps optimistic | | within 0.77 ps, at most 0.21 ps optimistic | `check-views` |
| Metal-only trial on the tile | 0 cells added, moved or resized; at most 4 nets rerouted; base layers, pins, clock tree and logic frozen | 0, 0, 0; 4 rerouted; `frozen`, `equiv` and `rtl` pass; SIGNOFF PASS | | R20, sign-off of `signoff/eq_tile_metal.toml` |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |

## Status

Closed: the specification, the plan and its review table, the reference
model, the RTL at full size (frozen at commit `569bad3`: tile 18,110
cells and 2,540 um2, tile outline 81.6 x 60.5 um at 57.8%, die 396.1 x
286.2 um, 113,376 um2), the slice and tile benches, the tap count, both
floorplans, the tile budgets by interface, both levels signed off with
SIGNOFF PASS from a clean checkout (release 1.4), the hand-off views with
the slice's own timing view, which is not optimistic, the integration
notes, the power goals (the tile at 11.55 mW and the slice at 198.23 mW,
by the register cuts of plan section 11 and their reviews, findings PW-1
to PW-15), the power baseline by group and at every corner, the trace of
the top's clock spread, the follower freeze (specified, modelled, tested
and, from release 1.3, in the RTL), the settings load across a core reset
(specified at `F + 2`, modelled and checked cycle by cycle), spare cells
at both levels with their own check, the metal-only stage and its trial
on the tile, the tile's utilization bounds derived in the plan from each
netlist, and the project's reset, scan (all 35 chains of the routed
slice, each scan output registered beside its pin), SLVT, flat timing of
every path, idle power, registers clocked at idle, tile signals held at idle, equivalence (the
placed tile, and the routed top against its RTL), view and spare checks,
each seen to fail once on a planted fault.

Open or listed, each with its figure and reason in the release note:

* mutants of the operand store that change only the power pass every
  bench run: the top's draw in R20 left `words_in_flight` stuck at 1
  alive (the slot counter turning at every edge), which the idle hold
  check added after R20 now catches, and a read select without its valid
  is not seen by any check (verification plan, section 9);
* 24 registers of the FIR rail sums always hold 0, because registering
  only the live bits made the tile larger and hungrier (run R19);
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
  and spare flops, clocked at the root, count in the slice's skew (72.4
  ps at SS, limit 100; runs R13, R18, R20);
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
| `make check-idle-power`, `make check-idle-clocks`, `make check-idle-hold` | idle power of the whole slice against full load; the registers clocked at idle in every tile and the top against the plan's list; tile signals that change at idle on the RTL |
| `make tile-depth` | logic depth either side of each register group of the placed tile at SS |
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
