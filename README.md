# Martos-HBA

Martos-HBA is one slice of the host behavior aggregator of a network detection appliance chip. It takes one
per-packet flow update per cycle from the flow tracker, keeps six traffic counters, a HyperLogLog sketch of
distinct destinations and a beacon detector for each of 1,024 hosts in its eighth of the source-address hash
space, and sends host reports to the scoring engine. Software sets it up over APB. The block is signed off in
ASAP7 at 1.0 GHz as one flat block of about 46,000 standard cells and 21 SRAM macros.

The design is not signed off. Flow 11 is the release build: `make signoff` in a clean clone of commit 4e1f8f2
with an empty build folder, beside a copy of the locked limits so that the lock check judged it, in 283.8 minutes
on this machine kind, within the specification's five hours (`runs/routing.rst`, Flow 11, the release build;
`runs/stage_times.rst`). Its first sign-off run failed only the rebuilt check, since the committed timing models
were still the previous build's; renewed from flow 11 (`make views-commit`), they pass it, and the second run on
the same build ended SIGNOFF OPEN (`runs/signoff.rst`, Seventh full run). Every check passes there, among them
lock, rebuilt timing models, slack at every corner in both modes (+6.4 ps setup at SS, +2.9 ps hold at FF),
clocks, electrical, IR drop, DRC, LVS, routing, RTL equivalence, gate-level simulation, coverage and mutants, and
the one open item is the throughput goal at 999.6 updates/us against 1,000. Only SIGNOFF PASS signs the block
off. The specification's two flow results are missed as well and stand in `signoff/pending` with their attempts:
stage margins (the synthesis row, and on flow 11 the clock-tree row) and RC correlation (wire delay). The
figures below are flow 11's unless marked. Release 1.0 is the annotated tag `v1.0` on the commit that records
flow 11; its message says that the block is not signed off, and why.

Flow 11 is the first clean build with the clock stage's wide-branch buffers and spaced SRAM chains, which cut
the detailed route's setup loss against the global route from 60.5 to 10.8 ps on flow 9's placement
(`runs/clock_tree.rst`, Wide branches and SRAM chains), and with routed stages that read the constraints after
the extraction, as sign-off does: read before it, the port budgets' reference register was picked on arrivals
without wires, and a trial build passed our hold check but failed sign-off's by 8.2 ps on a scan input. Flow 9,
the build before, ran over two sessions with 406.6 minutes of stages.

## Targets and results

The SRAM macros have a typical timing view only, which every corner uses with twice the cell derate, so every
timing figure of the block and of its timing models (slack, clock arrivals, port timing) is an estimate; they are
marked (est.) below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz | +6.4 ps at sign-off, est. (flow 9: +6.5 ps) | `runs/signoff.rst`, Seventh full run |
| hold at SS, TT and FF | no violation | +13.0 ps at SS, +12.2 ps at TT, +2.9 ps at FF, est. | `runs/signoff.rst`, Seventh full run |
| standard cells | about 46,000 | 46,652 synthesized with the skip on a window entry; 46,134 before it (window depth 5, flow 5) | `make sizing`, `runs/sizing.rst`, sign-off's size check |
| throughput on the sustained workload of 20,000 updates, 40% from 48 hot hosts, 40% from 600 warm and 20% from 2,000 cold ones, to random destinations except that three in four hot updates go to one of two destinations of their host | 1,000 updates/us | 999.6 with 8 window holds, open (RTL 1eafa55) | sign-off's bench check, run `bench` in `runs/sizing.rst`, Throughput attempts |
| stage margins | each covers its stage's loss, by at most 25 ps | placement and routing met (9.4 and 20.7 ps over their losses); clock tree 31.2 ps over, on a port path that the stage times with a reference picked before any parasitics; synthesis row read on synthesis's own view, -1,991.4 ps, 2,247.8 ps over, three settings tried on flow 7; open | `make stage-margins`, `runs/routing.rst`, Flow 11; `runs/signoff.rst`, synthesis row of the stage margins |
| RC correlation | layers within 5%; wire delay within 5% median, 15% at the 95th percentile | layers within 2.9% with the block values; delay 26.2% median, 49.8% 95th; three attempts on flow 7 missed; open | `make rc-correlation`, `runs/routing.rst`, Flow 11 and RC correlation attempts |
| latency, acceptance to the last stage's write | at most 9 cycles | 9 cycles to `rpt_valid`, without contention | sign-off's bench figure `latency_cycles` |
| utilization at the start | 54% | 54.96% at synthesis with the skip on a window entry (327.456 x 204.660 um core), 59.6% routed | floorplan stage, `make check-floorplan` |
| SLVT share | at most 32% | 1.42% (933 of 65,785 cells) | `make check-vt` |
| port registers' clock arrival | within sign-off's window of the mean | 22.3 ps from the mean at SS against 50, est. | sign-off's clocks check |
| clock-pin slew at TT | at most 60 ps (ASAP7) | 50.8 ps worst, 0 of 11,152 pins over, est. | sign-off's clocks check |
| routing layers | signals M1 to M7 | routed on M2 to M7, 0 violations, routing check passes | `runs/routing.rst`, sign-off's routing check |
| static IR drop | 3% per rail | 1.42% VDD, 1.80% VSS at 148.0 mW | sign-off's ir check, `runs/power_grid.rst` |
| DRC | no class beyond a stock block's | passes (258 rules) | sign-off's drc check |
| testbench | self-checking, 90% lines and branches, mutants | 100% lines (797 of 797), 100% branches (322 of 322); 30 of 30 and 20 of 20 mutants caught; gate-level simulation passes | sign-off's coverage, mutants and gatesim checks |
| release build run time | `make signoff` from a clean checkout within five hours | 283.8 minutes, 42.9 GB at the peak | `runs/routing.rst`, Flow 11; `runs/stage_times.rst` |

## Layout

Flow 11's routed block (`build/flow/13_final.gds`, `make layout-picture`), front-end layers hidden: the SRAM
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
| `make views` | the hand-off views of the routed block into `build/views/`, checked; `make views-commit` renews the committed timing models |

The project needs the `signoff` command installed on the machine, which is its sign-off, and the EDA tools that
it drives (Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, SBY, KLayout) with the ASAP7 platform of
OpenROAD-flow-scripts. `build/` is made by the build and never committed.

## RTL freeze

The RTL was frozen at commit edf334d (window depth 5). An RTL change needs a reason from a report, a review or a
failing test, and that reason goes into its commit message. Two changes have been made since. In the first, the
windows' age matrix `earlier` became one flat vector (bit i x 5 + j for the pair i, j), because sign-off's rtl
check reported 3,705 registers and 2,492 SRAM inputs different from the RTL. Yosys had mapped the array of rows as
a memory and named its flops `earlier[0][4i+j-1]`, which the check paired with the wrong RTL bits. With the flat
vector the check passes on flow 3's final netlist, which was synthesized before the change (`runs/signoff.rst`).
The second, made for the open throughput goal, is the skip on a window entry, which took the sustained workload
from 14 to 8 window holds at depth 5 (`runs/sizing.rst`, Throughput attempts). The core outline is fixed with the
freeze, at 327.456 x 204.660 um (`floorplan(core_width)` and `floorplan(core_height)` in `flow/hba/setup.tcl`),
the size that the floorplan stage computed at 54% utilization for the frozen netlist. Coverage of at least 90% of
lines and branches is part of `make ci`.

## Documents

- `doc/spec.rst`: the block specification, with the pipeline, forwarding rules, budgets, floorplan and clocking.
- `doc/interface.rst`: ports, formats and registers, enough to verify from.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/integration.rst`: the integration notes, with the port timing, the views and the supply connection.
- `flow/README.rst`: the flow library, its stages, kit set-up, parasitics and margins, for the next blocks.
- `runs/`: the run records.

## Open items

Each stands in `signoff/pending` when a check fails on it, with its figure.

- Throughput on the sustained workload is 999.6 updates/us against 1,000, with 8 window holds in 20,000 updates
  since the skip on a window entry (`runs/sizing.rst`, Throughput attempts). Single-port banks cannot drain a
  window while one bank takes most reads for a stretch, and no legal depth removes the holds.
- Stage margins: on flow 11 the placement and routing margins cover their losses by 9.4 and 20.7 ps. The
  clock-tree margin of 10 ps exceeds its loss of -21.2 ps by 31.2 ps; the stage's worst path is the port path
  from `upd_valid`, and the clock and global-route stages still read the constraints before any parasitics, so
  the reference register of their port budgets is picked on arrivals without wires, the cause that had put the
  routed stages 22 ps off sign-off on that path. Those two stages are to read their estimate first, and the
  margin is then to be reset from the loss measured. The synthesis row, read on synthesis's own view, is
  -1,991.4 ps: the netlist is left unbuffered for placement, so only a margin below zero could meet the rule, and
  the three settings tried either miss it or meet it only by turning ABC's sizing off (`runs/signoff.rst`,
  synthesis row of the stage margins).
- RC correlation: the block's fitted layer values meet the per-layer 5% (2.9% on flow 11), but the global route's
  wire delay is 26.2% off extraction at the median and 49.8% at the 95th percentile on flow 11 (27.0% and 51.5% on
  flow 7), against 5% and 15%. Three attempts missed: on nets of many loads the detailed route chains the loads
  and climbs through V2 and V3 far more often than the global route, so the estimate's path resistance to a load
  is 0.74 of extraction at the median (`runs/routing.rst`, RC correlation attempts).
- The first ECO round of flow 11 put a delay cell on the port path from `rpt_ready` to a clock gate's enable,
  which left -43.9 ps of setup at SS once routed, and a second round of 36.6 minutes mended it. The hold repair
  times a new cell's net from placement and kept setup only at a margin of 0 (`runs/routing.rst`, Flow 11).
- A detailed route takes about two hours and 38 GB, whatever its thread count, and an ECO round 37 to 48 minutes
  even for 30 nets, since every pass initializes its tiles over the whole die (`runs/routing.rst`, ECO route
  cost). An ECO route that held the untouched nets as fixed wiring halved a round's time but failed sign-off's
  DRC, and is not in the flow (`runs/routing.rst`, Flow 10).
- The timing models (`views/`) give each output's latest clock-to-output for its earliest too, as
  `write_timing_model` writes them, so they promise the top up to 17.3 ps more hold slack at FF than the block has
  (30.9 ps at SS). Input checks are within 5.0 ps and late clock-to-output within 0.6 ps, against a tolerance of
  5 ps (`make views-compare`, flow 11).
- A third ECO round labels itself round 1 in its log when its input is the slew stage's database, and would use
  the first round's delay cells; on flow 11 it found nothing to mend.
- The kit set-up (`build/flow/kit/kit.tcl`) names the Liberty copies by absolute path, and every stage's input
  list holds its checksum, so a build folder copied to another place builds every stage again.
