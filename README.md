# Shamal-EQ

Shamal-EQ is one slice of a 4x4 widely linear equalizer with
transmitter-nonlinearity compensation, in ASAP7 at a core clock of
1.125 GHz. Each slice takes four new 8-bit samples per rail per cycle on the
rails XI, XQ, YI and YQ, and returns four equalized samples and decisions per
rail per cycle, adapting its coefficients by LMS. Sixteen identical hardened
tiles (`eq_tile`, one per output rail and phase) sit in a 4x4 array under a
control top (`shamal_eq`) that holds the port registers, four LMS engines,
the coefficient broadcast, the register ring and the resets.

![Placed slice top, 16 tiles in a 4x4 array](doc/images/shamal_eq_placed.png)

The design is **not signed off**. Both levels are placed on their designed
floorplans and meet timing there; clock trees, routing and sign-off are in
progress.

## Targets and results

The figures below come from commit `569bad3` unless a row names another, and
from the run named in the row (run records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16 samples per cycle | 16.0 | bench `workload` (Verilator) |
| Latency, sample in to equalized out | at most 12 cycles | 10 | bench `workload` |
| Tile size | about 28,000 cells, TAPS 3 to 7 | 18,110 at TAPS = 7 (nearest) | R01 |
| Tile utilization at RTL freeze | 58% | 57.8% floorplan, 60.4% placed | R02 |
| Channels between tiles | at most 12 um | 11.7 um vertical, 10.8 um horizontal | R02 |
| Die outline | near 1.4:1 | 396.1 x 286.2 um (1.38) | R02 |
| Tile setup slack, placed, SS | at least -44 ps at this stage | +27.6 ps | R02 |
| Top setup slack, placed, SS | at least -44 ps at this stage | +31.1 ps | R03 |
| SLVT share | at most 32% per level | tile 15.4%, top 11.4% (placed) | `check-vt` |
| Bench, coverage, mutants | pass | pass at both levels | sign-off `--only` |
| Clock skew through the hierarchy | at most 100 ps | not measured yet | |
| Static IR drop | 0.5% tile, 2.5% top | not measured yet | |
| Idle power | at most 15% of full load | not measured yet | |
| Register displacement after routing | at most 2 um | not measured yet | |
| Setup and hold at sign-off, both modes, SS and FF | met | not run yet | |
| DRC and LVS | clean | not run yet | |

## Status

Closed: the specification, the plan and its review table, the reference
model, the RTL at full size, the slice and tile benches (all runs pass,
bit-exact against the model), the tap count, both floorplans and
placements, the project's reset, scan, SLVT and equivalence checks.

Open: clock trees, routing, hand-off views and the whole sign-off run at
both levels, with the targets that only they measure (skew, IR drop, idle
power, register displacement, DRC and LVS).

## Use

`make check` is the test command; CI runs it through `.ci/run`. It runs the
model's tests, the sign-off command's lock, design, bench, coverage and
mutant checks on both levels, the tile and top flows through placement with
their floorplan checks, the early sign-off run on both levels, the reset,
scan and SLVT checks, and the equivalence proof of the placed tile.

| Target | Result |
|---|---|
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | every bench run, in the four-state simulator and Verilator |
| `make tile-place`, `make top-place` | each level from synthesis through placement |
| `make check` | the continuous-integration checks |

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3 with NumPy and
pytest, and the `signoff` command, which is the project's sign-off. The
synthesis, layout, simulation and equivalence tools, their versions and the
steps each one runs are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, verification plan, review table |
| `rtl/` | SystemVerilog: `common/` wrappers and package, `tile/`, `top/` |
| `tb/` | slice and tile benches |
| `tests/` | reference model, generated cases, own checks |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement and later stages of each level |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table and run records |
