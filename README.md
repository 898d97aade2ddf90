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

Release 1.0 is commit `68aef43`. One `make signoff` from a clean
checkout of that commit rebuilt the tile and the top to GDS, ended in
SIGNOFF PASS for `eq_tile` and for `shamal_eq`, the outline goals
included, and passed every one of the project's own checks (run R09). The
release note (`doc/release.rst`) lists the views delivered and every open
item, and the integration notes (`doc/integration.rst`) tell a chip team
how to array 32 slices.

## Targets and results

Figures come from run R09 (commit `68aef43`, record
`runs/r09_release.rst`, report excerpts in `runs/signoff/`), unless a row
names another run. The slice has 296,066 cells in all at seven taps,
against the estimate of 465,000, because the tile synthesizes to 18,110
cells where 28,000 were estimated (run R01).

| Target | Limit | Tile | Top or slice | Run |
|---|---|---|---|---|
| Throughput | at least 16 samples per cycle | | 16.0 | bench `workload`, RTL and routed netlists |
| Latency, sample in to equalized out | at most 12 cycles | | 10 | bench `workload` |
| Tile size | about 28,000 cells, TAPS 3 to 7 | 18,110 at TAPS = 7, the nearest | | R01 |
| Top's own size | about 16,000 cells | | 8,196 synthesized | R03 |
| Tile utilization | 58% at RTL freeze | 57.8% floorplan, 64.3% routed | | R09 |
| Channels between tiles | at most 12 um | | 11.7 vertical, 10.8 horizontal | `top-check` |
| Outline | near 1.4:1 | 81.648 x 60.480 um | 396.144 x 286.200 um (1.38) | R02 |
| Outline area, frozen with the RTL | at most 4,940 um2 tile, 113,400 um2 top | 4,938.1 um2 | 113,376.4 um2 | sign-off goal `die_area_um2` |
| Setup slack, SS, both modes | at least 0 | +27.0 ps | +17.3 ps | sign-off |
| Hold slack, SS and FF, both modes | at least 0 | +6.7 ps | +18.7 ps | sign-off |
| Tile port budgets | a hop between tiles closes | per interface, plan section 6 | | R08 |
| Clock skew at the registers on port paths | within sign-off's bound for ASAP7 (5% of the period or 30 ps) | 15.5 ps | 21.5 ps | sign-off |
| Flat setup and hold across the levels, every path | at least 0 | | setup +17.2 ps at SS, hold +1.1 ps at FF, ports included | `check-flat` |
| Skew through the hierarchy | at most 100 ps | 27.8 ps in the tile | 75.8 ps over all 53,069 registers | `check-flat` |
| SLVT share | at most 32% per level | 22.11% | 26.95% of the top's own cells | `check-vt` on the routed DEFs |
| Static IR drop | 0.5% tile, 2.5% top | 0.27% | 2.09%, bumps as points on M9 | sign-off |
| Idle power | at most 15% of full load | | 3.11% (8.9 of 286.2 mW) | `check-idle-power` |
| Bit-slice registers after routing | within 2 um of their sites | 0.000 um | | sign-off, `tile-final` check |
| DRC and LVS | no class beyond a stock block's | clean | clean | sign-off |
| Bench, coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 100% and 100% | 100%, 99.1%, 100% and 95% | sign-off |
| Timing view against the routed slice | | | within 0.01 ps, clock-to-output within 1.2 ps | `check-views` |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |

## Status

Closed: the specification, the plan and its review table, the reference
model, the RTL at full size (frozen at commit `569bad3`: tile 18,110
cells and 2,540 um2, tile outline 81.6 x 60.5 um at 57.8%, die 396.1 x
286.2 um, 113,376 um2), the slice and tile benches, the tap count, both
floorplans, the tile budgets by interface, both levels through sign-off
with the outline goals, `make signoff` from a clean checkout, the hand-off
views with the slice's own timing view, the integration notes, and the
project's reset, scan (all 35 chains of the routed slice, each scan output
registered beside its pin), SLVT, flat timing of every path, idle power,
equivalence and view checks, each seen to fail once on a planted fault.

Open or listed, each with its figure and reason in the release note:

* one drawn mutant survives at the top, `ring_rst` stuck at 0 in the
  logic of `u_ring_side.set_release` (`rtl/top/ring_side.sv`, line 128);
  it is equivalent at every output (run R07);
* flat hold at the broadcast inputs is the slice's thinnest margin,
  +1.1 ps at FF, since flat timing counts the budgets from the mean
  arrival over every register;
* the top's own registers spread over 51.0 ps of clock arrival at SS,
  against 34.5 ps in run R06, within the limits; the cause was not traced;
* by the specification's ring budgets alone (8 ns each way on 20 ns), a
  link between slices has no time for its wire; the slice's own times
  close it.

## Use

`make check` is the test command; CI runs it through `.ci/run`. It runs the
model's tests, the sign-off command's lock, design, bench, coverage and
mutant checks on both levels, the tile and top flows through placement with
their floorplan checks, the early sign-off run on both levels, the reset,
scan and SLVT checks, and the equivalence proof of the placed tile with
its fault target.

| Target | Result |
|---|---|
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | every bench run, in the four-state simulator and Verilator |
| `make tile-place`, `make top-place` | each level from synthesis through placement |
| `make tile-final`, `make top-final` | each level to its routed database and GDS; from a clean checkout `make top-final` alone takes the placed tile's views |
| `make check` | the continuous-integration checks |
| `make views` | both levels to GDS, and the hand-off views in `build/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of each mode, for each level |
| `make signoff` | `make views`, the sign-off command on each level, and the project's own checks on the routed slice with their fault targets; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make check-flat`, `make check-views` | flat timing of every path of the slice; the slice's timing view against the routed slice |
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
| `tb/` | slice and tile benches |
| `tests/` | reference model, generated cases, own checks |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement and later stages of each level |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table and run records |
