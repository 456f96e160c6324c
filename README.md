# Martos-HBA

Martos-HBA is one slice of the host behavior aggregator of a network detection appliance chip. It takes one
per-packet flow update per cycle from the flow tracker, keeps six traffic counters, a HyperLogLog sketch of
distinct destinations and a beacon detector for each of 1,024 hosts in its eighth of the source-address hash
space, and sends host reports to the scoring engine. Software sets it up over APB. The block is signed off in
ASAP7 at 1.0 GHz as one flat block of about 46,000 standard cells and 21 SRAM macros.

The design is not signed off yet. The latest complete sign-off run judged flow 7, built by `make` from a clean
checkout in an empty build folder and finished by `make signoff` on commit 3f100f6, which main took in by merge.
It ended SIGNOFF OPEN: 26 checks pass, among them slack at every corner in both modes, drop, DRC, LVS, routing,
clocks, electrical and RTL equivalence, and the one open item was the throughput goal (`runs/signoff.rst`, fifth
run). Since then the RTL has taken the skip on a window entry (999.6 updates/us on the bench, still short of
1,000), and the flow builds the gated clock leaves in the clock-tree stage and repairs hold before the detailed
route. Flow 9, the first build with both (`runs/routing.rst`, Flow 9), closed its global route at +8.7 ps setup
and +4.0 ps hold; its detailed route read -51.8 ps and -19.5 ps on our extraction, and two ECO rounds brought it
to +4.5 ps and +4.9 ps, with 24 slew misses on two nets that the slew stage now splits. Most of the loss from the
global route to the extraction comes from one clock net, `clknet_1_1_0_clk_regs`, whose 13 leaves all arrived 19
to 24 ps later than estimated (`make clock-correlation`). Flow 9 is still being finished, so no build since
flow 7 has reached sign-off, and no clean build has shown `make signoff` within five hours (flow 9's stages so far
took over seven). The specification's two flow results, stage margins and RC correlation, are missed and stand in
`signoff/pending` with their attempts. The figures below are flow 7's unless marked.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz | +12.5 ps at sign-off, flow 7 | `runs/signoff.rst`, fifth run |
| hold at SS, TT and FF | no violation | +21.8 ps at SS, +11.8 ps at TT, +4.1 ps at FF, flow 7 | `runs/signoff.rst`, fifth run |
| standard cells | about 46,000 | 46,652 synthesized with the skip on a window entry (flow 9); 46,134 before it (window depth 5, flow 5) | `make sizing`, `runs/sizing.rst`, sign-off's size check |
| throughput on the sustained workload | 1,000 updates/us | 999.6 with 8 window holds in 20,000 updates, open (RTL 1eafa55) | sign-off's bench check, run `bench` in `runs/sizing.rst`, Throughput attempts |
| stage margins | each covers its stage's loss, by at most 25 ps | placement and routing met; clock tree 31.5 ps over its loss with 20 ps, now 10 ps; synthesis row read on synthesis's own view, -2,012.9 ps, 2,275.4 ps over, three settings tried; open (flow 7) | `runs/signoff.rst`, fifth run and synthesis row of the stage margins |
| RC correlation | layers within 5%; wire delay within 5% median, 15% at the 95th percentile | layers 0.0% with the block values (55.5% with the kit's); delay 27.0% median, 51.5% 95th; three attempts missed; open | `runs/routing.rst`, RC correlation of flow 7 and RC correlation attempts |
| latency, acceptance to the last stage's write | at most 9 cycles | 9 cycles to `rpt_valid`, without contention | sign-off's bench figure `latency_cycles` |
| utilization at the start | 54% | 54.9% at floorplan (327.456 x 204.660 um core), 59.2% routed (flow 7) | floorplan stage, `make check-floorplan` |
| SLVT share | at most 32% | 1.16% (734 of 63,118 cells), flow 7 | `make check-vt` |
| port registers' clock arrival | within sign-off's window of the mean | 25.2 ps from the mean at SS against 50, flow 7 | `runs/signoff.rst` |
| clock-pin slew at TT | at most 60 ps (ASAP7) | 57.2 ps worst (u_host.c6_valid), 0 of 11,137 pins over, flow 7 | `runs/signoff.rst` |
| routing layers | signals M1 to M7 | routed on M2 to M7, 0 violations, 0 opens (flow 7) | `runs/routing.rst`, `runs/signoff.rst` |
| static IR drop | 3% per rail | 1.44% VDD, 1.71% VSS at 148.2 mW (flow 7) | `runs/signoff.rst`, `runs/power_grid.rst` |
| DRC | no class beyond a stock block's | passes (258 rules), flow 7 | `runs/signoff.rst` |
| testbench | self-checking, 90% lines and branches, mutants | 100% lines, 100% branches; 30 of 30 and 20 of 20 mutants caught (flow 7's sign-off, commit 3f100f6); gate-level simulation passes (same run) | `runs/signoff.rst` |

## Layout

Flow 7's routed block (`build/flow/13_final.gds`, `make layout-picture`), front-end layers hidden: the SRAM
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
- Stage margins: the clock-tree stage's 20 ps margin exceeded its loss by 31.5 ps (25 allowed) on flow 7, and is
  now 10 ps, set from that loss. The synthesis row, read on synthesis's own view, is -2,012.9 ps: the netlist is
  left unbuffered for placement, so only a margin below zero could meet the rule, and the three settings tried
  either miss it or meet it only by turning ABC's sizing off (`runs/signoff.rst`, synthesis row of the stage
  margins).
- RC correlation: the block's fitted layer values meet the per-layer 5%, but the global route's wire delay is
  27.0% off extraction at the median and 51.5% at the 95th percentile, against 5% and 15%. Three attempts
  missed: on nets of many loads the detailed route chains the loads and climbs through V2 and V3 far more often
  than the global route, so the estimate's path resistance to a load is 0.74 of extraction at the median
  (`runs/routing.rst`, RC correlation attempts). The block's via values had also reached our own extraction
  from flow 8 on; the kit's values, which sign-off uses, are now put back for it.
- Flow 7's hold at FF (+4.1 ps at sign-off) came after the extraction was read for each corner; its margin over
  our extraction was 0.5 ps (+3.6 ours), where flow 6 differed by 5.6 ps.
- A route in an ECO round can stop on a pin without access point that the round did not touch; the stage then
  starts again, and a stop late in the route costs up to an hour (flow 7). A round now begins with the pins
  that the round before it stopped on.
- A detailed route takes about two hours and 38 GB, whatever its thread count, and an ECO round or the slew stage
  more than an hour even for 18 nets, since every pass initializes its tiles over the whole die
  (`runs/routing.rst`, ECO route cost). Hold is now repaired before the detailed route and an ECO round writes a
  clean routed block through, so that a build that closes at the detailed route needs no ECO route.
- Flow 9's detailed route lost 60 ps of setup and 24 ps of hold against its global route. The clock arrivals
  on the extraction spread 44.6 ps wider than on the estimate (1st to 99th percentile), and one net holds most of
  it: `clknet_1_1_0_clk_regs` drives 13 leaves over 116 x 145 um, leaves its driver through a via-stacked M3 run,
  and makes every leaf 19 to 24 ps later than estimated (`runs/routing.rst`, Flow 9: clock arrivals). A tree
  stage that gives such a branch buffers of its own beside the driver, spaces level chains between source and
  sink, and levels the SRAMs again after the port moves reads 117.4 ps of skew against 130.7 and one clock pin
  over 60 ps against three at the global route, on flow 9's placement; it has not been routed, so it stays on the
  branch `tree` (`runs/clock_tree.rst`, Wide branches and SRAM chains).
- Flow 9's global route left three SRAM clock pins on far register leaves (201.6 ps of slew at TT); a buffer of
  their own at the pin cleared them but upset the port registers' levelling, and was not taken
  (`runs/clock_tree.rst`). The ECO rounds split those leaves after routing instead.
- An ECO round takes 53 to 76 minutes and 42.4 GB on flow 9, since its route's first two passes set up the whole
  die whenever the first leaves more than 100 violations (`runs/routing.rst`, Flow 9: ECO rounds).
- The timing models (`views/`) give each output's latest clock-to-output for its earliest too, as
  `write_timing_model` writes them, so they promise the top up to 19.5 ps more hold slack at FF than the block has
  (36.1 ps at SS). Input checks are within 5.5 ps and late clock-to-output within 0.6 ps, against a tolerance of
  5 ps (`make views-compare`, flow 7).
