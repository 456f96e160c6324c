# Martos-HBA

Martos-HBA is one slice of the host behavior aggregator of a network detection appliance chip. It takes one
per-packet flow update per cycle from the flow tracker, keeps six traffic counters, a HyperLogLog sketch of
distinct destinations and a beacon detector for each of 1,024 hosts in its eighth of the source-address hash
space, and sends host reports to the scoring engine. Software sets it up over APB. The block is signed off in
ASAP7 at 1.0 GHz as one flat block of about 46,000 standard cells and 21 SRAM macros.

The design is not signed off yet. The latest sign-off run judged flow 6: flow 5's build (`make` from a clean
checkout of commit 2ed8396) up to its detailed route, then two ECO rounds and a threshold-swap stage run by
`make signoff` at commit f34f8ad. It ended SIGNOFF OPEN: 26 checks pass, among them drop, DRC, LVS, routing, clocks,
electrical and RTL equivalence, and two stay open in `signoff/pending` with their figures: hold at FF (-0.2 ps on
three endpoints) and throughput (`runs/signoff.rst`, fourth run). The figures below are flow 6's unless marked.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz | +8.6 ps at sign-off, flow 6 | `runs/signoff.rst`, fourth run |
| hold at SS, TT and FF | no violation | +19.9 ps at SS, +10.5 ps at TT; -0.18 ps at FF on 3 endpoints (upd_data[195] to input-buffer entry 2), open; flow 6 | `runs/signoff.rst`, `runs/routing.rst` |
| standard cells | about 46,000 | 46,134 synthesized (window depth 5, flow 5) | `make sizing`, `runs/sizing.rst`, sign-off's size check |
| throughput on the sustained workload | 1,000 updates/us | 999.3, open | sign-off's bench figure |
| latency, acceptance to the last stage's write | at most 9 cycles | 9 cycles to `rpt_valid`, without contention | sign-off's bench figure `latency_cycles` |
| utilization at the start | 54% | 54.9% at floorplan (327.456 x 204.660 um core), 59.2% routed (flow 6) | floorplan stage, `make check-floorplan` |
| SLVT share | at most 32% | 1.19% (758 of 63,512 cells), flow 6 | `make check-vt` |
| port registers' clock arrival | within sign-off's window of the mean | 27.4 ps from the mean at SS against 50, flow 6 | `runs/signoff.rst` |
| clock-pin slew at TT | at most 60 ps (ASAP7) | 57.3 ps worst (u_host.c6_valid), 0 of 11,137 pins over, flow 6 | `runs/signoff.rst` |
| routing layers | signals M1 to M7 | routed on M2 to M7, 0 violations, 0 opens (flow 6) | `runs/routing.rst`, `runs/signoff.rst` |
| static IR drop | 3% per rail | 1.44% VDD, 1.71% VSS at 148.2 mW (flow 6) | `runs/signoff.rst`, `runs/power_grid.rst` |
| DRC | no class beyond a stock block's | passes (258 rules), flow 6 | `runs/signoff.rst` |
| testbench | self-checking, 90% lines and branches, mutants | 100% lines, 100% branches; 30 of 30 and 20 of 20 mutants caught (bench, coverage and mutant checks of flow 6's sign-off, commit f34f8ad); gate-level simulation passes (same run) | `runs/signoff.rst` |

## Layout

Flow 6's routed block (`build/flow/13_final.gds`, `make layout-picture`), front-end layers hidden: the SRAM
rows north and south with the grid and the routing over them, logic in the band between them and in the
channels between the SRAMs.

<img src="runs/layout.png" width="480">

## Use

The test command is `make ci`, which `.ci/run` calls after `scripts/install.sh` has installed what it needs. It
runs sign-off's lock, design, bench, coverage and mutant checks, the reference model's tests, the flow through placement with its
constraint and floorplan checks, sign-off's early check on the placed database, and the project's own checks.

| Command | What it does |
|---|---|
| `make ci` | the checks above, about 15 minutes |
| `make signoff` | the whole flow to GDS and every sign-off check, hours |
| `make flow` | synthesis, floorplan, scan, power grid and placement into `build/flow/` |
| `make sizing` | synthesis at every legal window depth |
| `make model` | the Murphi models of the forwarding windows (needs rumur, `scripts/install.sh --model`) |
| `make model-test` | the reference model's tests |
| `make own-checks` | four-state run, cell count, SLVT share and the statistics proof |

The project needs the `signoff` command installed on the machine, which is its sign-off, and the EDA tools that
it drives (Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, SBY, KLayout) with the ASAP7 platform of
OpenROAD-flow-scripts. `build/` is made by the build and never committed.

## RTL freeze

The RTL was frozen at commit edf334d (window depth 5). An RTL change needs a reason from a report, a review or
a failing test, and that reason goes into its commit message. One change has been made since: the windows' age
matrix `earlier` became one flat vector (bit i x 5 + j for the pair i, j), because sign-off's rtl check reported
3,705 registers and 2,492 SRAM inputs different from the RTL. Yosys had mapped the array of rows as a memory and
named its flops `earlier[0][4i+j-1]`, which the check paired with the wrong RTL bits. With the flat vector the
check passes on flow 3's final netlist, which was synthesized before the change (`runs/signoff.rst`). The core outline is fixed
with it, at 327.456 x 204.660 um (`floorplan(core_width)` and `floorplan(core_height)` in `flow/hba/setup.tcl`),
the size that the floorplan stage computed at 54% utilization for the frozen netlist. Coverage of at least 90% of
lines and branches is part of `make ci`.

## Documents

- `doc/spec.rst`: the block specification, with the pipeline, forwarding rules, budgets, floorplan and clocking.
- `doc/interface.rst`: ports, formats and registers, enough to verify from.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `runs/`: the run records.

## Open items

Each stands in `signoff/pending` when a sign-off check fails on it, with its figure.

- Throughput on the sustained workload is 999.3 updates/us against 1,000 (`runs/sizing.rst`).

- Hold at FF misses by 0.18 ps on three upd_data paths into input-buffer entry 2 (flow 6), where our extraction
  read +5.4 ps. The flow read its extraction once for two corners, which times the fast corner wrongly; it now
  reads it for each corner (`runs/routing.rst`). Flow 7's first ECO round, so read, left the same paths at
  -4.5 ps; the threshold swap's new hold phase takes the clock buffers above such endpoints to SLVT. Neither
  has been through sign-off yet.
- Flow 7, the build from an empty folder, is under way (`runs/routing.rst`); its global route did not repeat
  flow 5's, though no input of it changed.
- A route in an ECO round can stop on a pin without access point that the round did not touch; the stage then
  starts again, and a stop late in the route costs up to an hour (flow 7).
- A detailed route takes about three hours and 38 GB (flow 5), and one ECO round more than an hour, since even
  a pass on a few markers spends minutes over the whole die. The cause is not yet found.
