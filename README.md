# Martos-HBA

Martos-HBA is one slice of the host behavior aggregator of a network detection appliance chip. It takes one
per-packet flow update per cycle from the flow tracker, keeps six traffic counters, a HyperLogLog sketch of
distinct destinations and a beacon detector for each of 1,024 hosts in its eighth of the source-address hash
space, and sends host reports to the scoring engine. Software sets it up over APB. The block is signed off in
ASAP7 at 1.0 GHz as one flat block of about 46,000 standard cells and 21 SRAM macros.

The design is not signed off. Flow 9 is the latest build to reach sign-off: `make signoff` in a clean clone with
an empty build folder, beside a copy of the locked limits so that the lock check judged it, finished on the stage
inputs of commit c58d26d after the slew stage's split and a third ECO round were added mid-build
(`runs/routing.rst`, Flow 9). Its sign-off ended SIGNOFF OPEN: 28 checks pass, among them lock, rebuilt timing
models, slack at every corner in both modes (+6.5 ps setup at SS, +4.9 ps hold at FF), clocks, electrical, IR
drop, DRC, LVS, routing, RTL equivalence, gate-level simulation, coverage and mutants, and the one open item is
the throughput goal at 999.6 updates/us against 1,000 (`runs/signoff.rst`, sixth run). Only SIGNOFF PASS signs
the block off. Flow 9 is not the release build that the specification's closure asks for either: it ran over two
sessions, its stages took 406.6 minutes (`runs/stage_times.rst`) and sign-off and our checks about 45 more, against
five hours for the whole, and most of that went to three ECO rounds and the slew stage after the detailed route
had lost 60 ps of setup and 24 ps of hold against the global route, mostly on one clock net,
`clknet_1_1_0_clk_regs` (`make clock-correlation`). An ECO route that held the nets a round leaves alone as
fixed wiring halved the first round's time but failed sign-off's DRC, so the ECO stages still route over the
whole die, and the release build started with it was stopped (`runs/routing.rst`, Flow 10). The clock stage now
buffers wide branches beside their driver and spaces the SRAM chains; on flow 9's placement this took the
detailed route's setup loss from 60.5 to 10.8 ps (`runs/clock_tree.rst`, Wide branches and SRAM chains). Finished
from there with one ECO round, it passed sign-off's setup (+4.5 ps at SS), DRC and LVS but missed hold on one scan
input by 8.2 ps at FF, which our stages had not seen because they read the constraints before the extraction and
so counted the port budgets from another reference register; the routed stages now read them after it, as
sign-off does (`runs/clock_tree.rst`, Wide branches and SRAM chains). That trial is not a release build either. The specification's two flow results, stage margins
(synthesis row) and RC correlation (wire delay), are missed and stand in `signoff/pending` with their attempts. The
figures below are flow 9's where marked, else flow 7's.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz | +6.5 ps at sign-off, flow 9 (+12.5 ps, flow 7) | `runs/routing.rst`, Flow 9; `runs/signoff.rst`, fifth run |
| hold at SS, TT and FF | no violation | +13.6 ps at SS, +10.7 ps at TT, +4.9 ps at FF, flow 9 | `runs/routing.rst`, Flow 9 |
| standard cells | about 46,000 | 46,652 synthesized with the skip on a window entry (flow 9); 46,134 before it (window depth 5, flow 5) | `make sizing`, `runs/sizing.rst`, sign-off's size check |
| throughput on the sustained workload | 1,000 updates/us | 999.6 with 8 window holds in 20,000 updates, open (RTL 1eafa55) | sign-off's bench check, run `bench` in `runs/sizing.rst`, Throughput attempts |
| stage margins | each covers its stage's loss, by at most 25 ps | placement, clock tree and routing met (9.5, 15.6 and 7.8 ps over their losses); synthesis row read on synthesis's own view, -1,991.4 ps, 2,247.9 ps over; three settings tried on flow 7; open (flow 9) | `make stage-margins`, `runs/signoff.rst`, synthesis row of the stage margins |
| RC correlation | layers within 5%; wire delay within 5% median, 15% at the 95th percentile | layers within 3.1% with the block values; delay 25.9% median, 50.4% 95th (flow 9); three attempts on flow 7 missed; open | `make rc-correlation`, `runs/routing.rst`, RC correlation attempts |
| latency, acceptance to the last stage's write | at most 9 cycles | 9 cycles to `rpt_valid`, without contention | sign-off's bench figure `latency_cycles` |
| utilization at the start | 54% | 54.96% at synthesis with the skip on a window entry (327.456 x 204.660 um core), 60% routed (flow 9) | floorplan stage, `make check-floorplan` |
| SLVT share | at most 32% | 1.63% (1,085 of 66,559 cells), flow 9 | `make check-vt` |
| port registers' clock arrival | within sign-off's window of the mean | 24.6 ps from the mean at SS against 50, flow 9 | sign-off's clocks check, flow 9 |
| clock-pin slew at TT | at most 60 ps (ASAP7) | 49.8 ps worst, 0 of 11,152 pins over, flow 9 | sign-off's clocks check, flow 9 |
| routing layers | signals M1 to M7 | routed on M2 to M7, 0 violations, routing check passes (flow 9) | `runs/routing.rst`, sign-off's routing check |
| static IR drop | 3% per rail | 1.42% VDD, 1.84% VSS at 148.0 mW, flow 9 | sign-off's ir check, `runs/power_grid.rst` |
| DRC | no class beyond a stock block's | passes (258 rules), flow 9 | sign-off's drc check |
| testbench | self-checking, 90% lines and branches, mutants | 100% lines (797 of 797), 100% branches (322 of 322); 30 of 30 and 20 of 20 mutants caught; gate-level simulation passes (flow 9's sign-off run) | sign-off's coverage, mutants and gatesim checks |

## Layout

Flow 9's routed block (`build/flow/13_final.gds`, `make layout-picture`), front-end layers hidden: the SRAM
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
- Stage margins: on flow 9 the placement, clock-tree and routing margins cover their losses by 9.5, 15.6 and
  7.8 ps. The synthesis row, read on synthesis's own view, is -1,991.4 ps: the netlist is left unbuffered for
  placement, so only a margin below zero could meet the rule, and the three settings tried either miss it or
  meet it only by turning ABC's sizing off (`runs/signoff.rst`, synthesis row of the stage margins).
- RC correlation: the block's fitted layer values meet the per-layer 5% (3.1% on flow 9), but the global route's
  wire delay is 25.9% off extraction at the median and 50.4% at the 95th percentile on flow 9 (27.0% and 51.5% on
  flow 7), against 5% and 15%. Three attempts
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
  (`runs/clock_tree.rst`). The ECO rounds split those leaves after routing, yet on flow 9's final database our
  clock report still reads two SRAM clock pins over 60 ps at TT (158.3 ps on `u_beacon.g_bank[1].u_ram.u_macro`).
  Sign-off's clocks check judges the 11,152 register clock pins (49.8 ps at worst), not the SRAMs'.
- An ECO round takes 53 to 76 minutes and 42.4 GB on flow 9, since its route's first two passes set up the whole
  die whenever the first leaves more than 100 violations (`runs/routing.rst`, Flow 9: ECO rounds).
- The timing models (`views/`) give each output's latest clock-to-output for its earliest too, as
  `write_timing_model` writes them, so they promise the top up to 16.3 ps more hold slack at FF than the block has
  (30.9 ps at SS). Input checks are within 5.0 ps and late clock-to-output within 0.6 ps, against a tolerance of
  5 ps (`make views-compare`, flow 9).
