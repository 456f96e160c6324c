# Martos-HBA

Martos-HBA is one slice of the host behavior aggregator of a network detection appliance chip. It takes one
per-packet flow update per cycle from the flow tracker, keeps six traffic counters, a HyperLogLog sketch of
distinct destinations and a beacon detector for each of 1,024 hosts in its eighth of the source-address hash
space, and sends host reports to the scoring engine. Software sets it up over APB. The block is signed off in
ASAP7 at 1.0 GHz as one flat block of about 46,000 standard cells and 21 SRAM macros.

The design is not signed off. Flow 12 is the release build: `make signoff` in a clean clone of commit f1a9d18,
which adds the sweep-base wait to the ingress, with an empty build folder beside a copy of the locked limits so
that the lock check judged it. It took 329.7 minutes on this machine kind, 29.7 minutes over the specification's
five hours, since the first ECO round ran twice after the router stopped on a pin without an access point and
the slew stage routed the die again (`runs/routing.rst`, Flow 12; `runs/stage_times.rst`). Its first sign-off
run failed only the rebuilt check, since the committed timing models were still the previous build's; renewed
from flow 12 (`make views-commit`), they pass it, and the second run on the same build, with the present
testbench, ended SIGNOFF OPEN (`runs/signoff.rst`, Eighth full run). Every check passes there, among them lock,
size (46,821 cells against 69,000), rebuilt timing models, slack at every corner in both modes (+5.9 ps setup at
SS, +5.0 ps hold at FF), clocks, electrical, IR drop, DRC, LVS, routing, RTL equivalence, gate-level simulation,
coverage and mutants, and the one open item is the throughput goal at 999.6 updates/us against 1,000. Only
SIGNOFF PASS signs the block off. The specification's two flow results are missed as well and stand in
`signoff/pending` with their attempts: stage margins (synthesis, clock tree and routing) and RC correlation (wire
delay), and so does utilization at synthesis (55.04% against 54%). The figures below are flow 12's unless marked.
Release 1.1 is the annotated tag `v1.1` on the commit that records flow 12; its message says that the block is
not signed off, and why. Release 1.0, the tag `v1.0`, is flow 11's, the build before the sweep-base wait.

## Targets and results

The SRAM macros have a typical timing view only, which every corner uses with twice the cell derate, so every
timing figure of the block and of its timing models (slack, clock arrivals, port timing) is an estimate; they are
marked (est.) below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz | +5.9 ps at sign-off, est. (flow 11: +6.4 ps) | `runs/signoff.rst`, Eighth full run |
| hold at SS, TT and FF | no violation | +21.9 ps at SS, +12.4 ps at TT, +5.0 ps at FF, est. | `runs/signoff.rst`, Eighth full run |
| standard cells | about 46,000 | 47,120 synthesized with the sweep-base wait (46,821 without buffers and ties, against sign-off's bar of 69,000); 46,652 before it | `make check-cells`, `runs/signoff.rst`, Eighth full run, sign-off's size check |
| throughput on the sustained workload of 20,000 updates, 40% from 48 hot hosts, 40% from 600 warm and 20% from 2,000 cold ones, to random destinations except that three in four hot updates go to one of two destinations of their host | 1,000 updates/us | about 998.9 (997.3 to 999.8, with 4 to 55 window holds in 20,000 updates over 36 draws of the hosts; 999.6 with 8 on the testbench's own draw), open | `make workload-draws`, `runs/throughput.rst`, The workload over draws of its hosts; sign-off's bench check; `runs/sizing.rst`, Throughput attempts |
| stage margins | each covers its stage's loss, by at most 25 ps | placement met (11.8 ps over its loss); clock tree 46.0 ps over, on a port path that the stage times with a reference picked before any parasitics; routing 49.9 ps over, on SRAM write-data paths through the global route's hold buffers; synthesis row read on synthesis's own view, -1,850.3 ps, 2,106.2 ps over, three settings tried on flow 7; open | `make stage-margins`, `runs/routing.rst`, Flow 12; `runs/signoff.rst`, synthesis row of the stage margins |
| RC correlation | layers within 5%; wire delay within 5% median, 15% at the 95th percentile | layers within 2.2% with the block values; delay 27.5% median, 51.1% 95th; three attempts on flow 7 missed; open | `make rc-correlation`, `runs/routing.rst`, Flow 12 and RC correlation attempts |
| latency, acceptance to the last stage's write | at most 9 cycles | 9 cycles to `rpt_valid`, without contention | sign-off's bench figure `latency_cycles` |
| utilization at the start | 54% | 54% for the frozen netlist, which sized the 327.456 x 204.660 um core; 55.04% at synthesis with the sweep-base wait (54.96% before it), 59.9% routed; open | floorplan stage, `make check-utilization` |
| SLVT share | at most 32% | 1.76% (1,212 of 68,744 cells) | `make check-vt` |
| port registers' clock arrival | within sign-off's window of the mean | 15.6 ps from the mean at SS against 50, est. | sign-off's clocks check |
| clock-pin slew at TT | at most 60 ps (ASAP7) | 48.7 ps worst, 0 of 11,169 pins over, est. | sign-off's clocks check |
| routing layers | signals M1 to M7 | routed on M2 to M7, 0 violations, routing check passes | `runs/routing.rst`, sign-off's routing check |
| static IR drop | 3% per rail | 1.48% VDD, 1.68% VSS at 148.7 mW | sign-off's ir check, `runs/power_grid.rst` |
| DRC | no class beyond a stock block's | passes (258 rules) | sign-off's drc check |
| testbench | self-checking, 90% lines and branches, mutants | 100% lines (807 of 807), 100% branches (326 of 326); 30 of 30 and 20 of 20 mutants caught; gate-level simulation passes | sign-off's coverage, mutants and gatesim checks |
| release build run time | `make signoff` from a clean checkout within five hours | 329.7 minutes, 42.3 GB at the peak; missed by 29.7 minutes (flow 11: 283.8) | `runs/routing.rst`, Flow 12; `runs/stage_times.rst` |

## Layout

Flow 12's routed block (`build/flow/13_final.gds`, `make layout-picture`), front-end layers hidden: the SRAM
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
| `make throughput`, `make workload-draws` | the bench's uniform-host test at every legal depth, and its sustained workload at depth 5 over 36 draws of the hosts, a few minutes each |
| `make model` | the Murphi models of the forwarding windows (needs rumur, `scripts/install.sh --model`) |
| `make model-test` | the reference model's tests |
| `make own-checks` | four-state run, cell count, SLVT share and the statistics proof |
| `make views` | the hand-off views of the routed block into `build/views/`, checked; `make views-commit` renews the committed timing models |

The project needs the `signoff` command installed on the machine, which is its sign-off, and the EDA tools that
it drives (Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, SBY, KLayout) with the ASAP7 platform of
OpenROAD-flow-scripts. `build/` is made by the build and never committed.

## RTL freeze

The RTL was frozen at commit edf334d (window depth 5). An RTL change needs a reason from a report, a review or a
failing test, and that reason goes into its commit message. Three changes have been made since. In the first, the
windows' age matrix `earlier` became one flat vector (bit i x 5 + j for the pair i, j), because sign-off's rtl
check reported 3,705 registers and 2,492 SRAM inputs different from the RTL. Yosys had mapped the array of rows as
a memory and named its flops `earlier[0][4i+j-1]`, which the check paired with the wrong RTL bits. With the flat
vector the check passes on flow 3's final netlist, which was synthesized before the change (`runs/signoff.rst`).
The second, made for the open throughput goal, is the skip on a window entry, which took the sustained workload
from 14 to 8 window holds at depth 5 (`runs/sizing.rst`, Throughput attempts). The third makes an advancing
update wait for a running sweep when its epoch lies 2^15 or more beyond the sweep base, because a host of an old
epoch was read as current once `E` had gone round the 16-bit range (`doc/design_review.rst`, row E1; bench runs
`epoch_alias` and `epoch_wrap`). The core outline is fixed with the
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

- Throughput on the sustained workload is about 998.9 updates/us against 1,000 (997.3 to 999.8, with 4 to 55
  window holds in 20,000 updates over 36 draws of the hosts, `runs/throughput.rst`; 999.6 with 8 on the
  testbench's own draw, the sign-off run, since the skip on a window entry, `runs/sizing.rst`, Throughput
  attempts). Single-port banks cannot drain a window while one bank takes most reads for a stretch, and no legal
  depth removes the holds.
- Stage margins: on flow 12 the placement margin covers its loss by 11.8 ps. The clock-tree margin of 10 ps
  exceeds its loss of -36.0 ps by 46.0 ps; the stage's worst path is the port path from `upd_data[12]`, and the
  clock and global-route stages still read the constraints before any parasitics, so the reference register of
  their port budgets is picked on arrivals without wires. The routing margin of 10 ps exceeds its loss of
  -39.9 ps by 49.9 ps; the global route's worst paths are SRAM write-data paths through its own hold buffers,
  which the first ECO round mended. A trial that read the estimate first in both stages is recorded in
  `runs/clock_tree.rst` and is not in the flow. The synthesis row, read on synthesis's own view, is -1,850.3 ps:
  the netlist is left unbuffered for placement, so only a margin below zero could meet the rule, and the three
  settings tried either miss it or meet it only by turning ABC's sizing off (`runs/signoff.rst`, synthesis row
  of the stage margins).
- Release build time: flow 12's `make signoff` took 329.7 minutes, 29.7 over the five hours. The first ECO round
  ran twice after the router stopped on a pin without an access point (67.6 minutes), and the slew stage split
  one net and routed the die again (38.7 minutes) (`runs/routing.rst`, Flow 12).
- RC correlation: the block's fitted layer values meet the per-layer 5% (2.2% on flow 12), but the global route's
  wire delay is 27.5% off extraction at the median and 51.1% at the 95th percentile on flow 12 (27.0% and 51.5% on
  flow 7), against 5% and 15%. Three attempts missed: on nets of many loads the detailed route chains the loads
  and climbs through V2 and V3 far more often than the global route, so the estimate's path resistance to a load
  is 0.74 of extraction at the median (`runs/routing.rst`, RC correlation attempts).
- The ECO hold repair times a new cell's net from placement and keeps setup only at a margin of 0, which cost
  flow 11 a second round, and on flow 12 it left a port path's hold at -7.8 ps after the first round (RSZ-0064),
  which the second round mended (`runs/routing.rst`, Flows 11 and 12).
- A detailed route takes 100 to 120 minutes and 39 GB, whatever its thread count, and an ECO round 37 to 48 minutes
  even for 30 nets, since every pass initializes its tiles over the whole die (`runs/routing.rst`, ECO route
  cost). An ECO route that held the untouched nets as fixed wiring halved a round's time but failed sign-off's
  DRC, and is not in the flow (`runs/routing.rst`, Flow 10).
- The timing models (`views/`) give each output's latest clock-to-output for its earliest too, as
  `write_timing_model` writes them, so they promise the top up to 17.9 ps more hold slack at FF than the block has
  (32.9 ps at SS). Input checks are within 6.8 ps at SS (4.1 at TT, 2.6 at FF) and late clock-to-output within
  0.7 ps, against a tolerance of 5 ps (`make views-compare`, flow 12).
- Utilization at synthesis is 55.04% in the core fixed at RTL freeze, 0.04 points above the 54% band that
  `make check-utilization` holds, since the sweep-base wait's netlist has 52.9 um2 more cells (54.96% before it).
  The outline is not resized after the freeze, and the miss stands in `signoff/pending`.
- The bench's model of the sweep-base wait assumes that an update reaches the head of the input buffer within
  16 cycles of its acceptance, which holds while `rpt_ready` does not stall, and it refuses a stimulus in which
  it cannot tell whether an update waits. The uniform-host throughput test runs only under `make throughput`,
  and the workload's draws other than seed 1 only under `make workload-draws`, since the twelve sign-off runs are
  at sign-off's limit.
- A third ECO round labels itself round 1 in its log when its input is the slew stage's database, and would use
  the first round's delay cells; on flows 11 and 12 it found nothing to mend.
- The kit set-up (`build/flow/kit/kit.tcl`) names the Liberty copies by absolute path, and every stage's input
  list holds its checksum, so a build folder copied to another place builds every stage again.
