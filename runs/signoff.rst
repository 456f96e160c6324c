Sign-off runs
=============

First full run: the detailed-routed block before its ECO round
---------------------------------------------------------------
The first run of every sign-off check took flow 3's detailed-routed database (``11_detail_route.odb``, 0
routing violations) and a GDS streamed from it by the same KLayout step as finishing, through a copy of
``signoff/hba.toml`` whose ``[files]`` name those two; nothing else differed. It ran with ``-j 2`` beside the ECO
round, in 4,851 s, and reached a verdict in both modes at the slow, typical and fast corners::

    signoff 1.6d: hba (block, asap7)
    PASS  lock, size, structure, design, lvs, crossings, placement, grid, equiv, power, coverage, routing,
          parasitics, corners, macros, bench, constrained, exceptions, sdc, gatesim, mutants
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 10.177 % (at most 3), 71.2 mV at clkbuf_4_2__f_u_ingress.op_clk (17.28, 94.77)
            fail drop/VSS: 9.4611 % (at most 3), 66.2 mV at place10652 (20.439, 64.8)
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 100 pins over; worst _47229_/A 0.3963 ns (at most 0.32), _41734_/A2 0.3688 ns (at most 0.32)
            (the same at TT, 78 pins, and FF, 99 pins, and in shift)
    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.006454 ns (at least 0), u_ingress.epoch_select[35]$_SDFF_PN0_/QN to u_ingress.op[158]$_DFF_P_/D; 12 of 25129 endpoints miss
            fail hold/func/FF: -0.038105 ns (at least 0), u_host.u_build.report_data[199]$_DFF_P_/QN to u_host.u_build.report_data[140]$_DFF_P_/SI; 353 of 25056 endpoints miss
            (hold also at SS, 6 endpoints, and TT, 47, and the same in shift)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 122.02 ps (at most 60), u_report.g_output[2].word[129]$_DFF_P_/CLK; 32 of 11137 pins over
    FAIL  rtl          4 of 6 items passed
            fail registers: 3704 of 11883 registers' next states differ from the RTL: u_beacon.u_window.earlier[0][1], ...
            fail macros: 2492 of 3045 macro inputs differ from the RTL: u_sketch.g_bank[3].u_lo.u_macro/addr_in[0], ...
    FAIL  drc          3 of 4 items passed
            fail rule/M6.W.2: 150 of 'Max. vertical width of M6 : 640nm' at (159.06, 107.16) in hba, (164.46, 107.16) in hba, (169.86, 107.16) in hba and 147 more; stock blocks have none
    OPEN  goals        fail bench_updates_per_us: 999.3 (at least 1000) [open]
    ERROR record       runs/signoff.csv has no row for hba: run once with --record, and commit it
    SIGNOFF FAIL hba (not signed off): 21 passed; failed: rtl, ir, drc, slack, clocks, electrical, record; open: goals

Its figures (``report.json``): setup slack -6.5 ps at SS (func), +104.8 ps at TT and +142.8 ps at FF; hold
-10.9, -26.9 and -38.1 ps; clock latency 475.0 ps at SS, clock skew 131.1 ps, port skew 40.5 ps (the clocks
check passed it), clock slew 122.0 ps; power 148.2 mW on the workload, of which 123.1 mW in the 21 SRAMs;
IR drop 10.18% (71.2 mV); 63,680 placed cells, 9,740.8 um2 of standard cells, 59.2% utilization; 934,654 um
of wire.

What each failure says, as far as it was read:

- ``slack``, ``electrical`` and ``clocks`` are what the ECO round is for: the hold misses (the worst 38 ps at
  FF), 100 signal pins over Liberty's 320 ps, and 32 clock pins over 60 ps at TT on the leaves that the
  round splits. They are judged again on the final database.
- ``ir``: the drop is nearly uniform (average 49.6 mV on VDD), so it comes from the grid between the bump
  points and the rails, not from one hot spot; 123 of the 148 mW are the SRAMs', which the grid reaches
  through M4 and M5 over each macro. The grid is not changed in this run.
- ``drc``: M6.W.2 allows at most 640 nm of vertical M6, and the 150 markers stand 5.4 um apart at
  y = 107.16 um, the pitch of the grid's M5 and M6 stripes under an M8 strap. They are in the grid's via
  stacks from M5 to M8, not in signal routing.
- ``rtl``: see the README's open items. ``equiv`` (final against synthesized netlist) and ``gatesim`` (the
  bench on the synthesized and the final netlist) pass.
- ``record``: ``runs/signoff.csv`` is written by a run with ``--record`` on the final database.

``scripts/stage_margins.py`` on this run's report (sign-off setup WNS -6.5 ps, func, SS)::

    stage        report              margin     WNS    loss margin-loss  result
    synthesis    05_global_place      250.0  -127.2  -120.7       370.7  missed (placement)
    placement    08_detail_place       20.0    17.2    23.7        -3.7  missed (placement)
    clock tree   09_clock              20.0     2.8     9.3        10.7  met (placement)
    routing      10_global_route       10.0   -11.8    -5.3        15.3  met (global_routing)

The synthesis row uses global placement's report, since synthesis itself reports no wire delay; its margin
of 250 ps is the clock period's share that synthesis keeps back, and is far wider than its loss. Placement's
20 ps margin fell 3.7 ps short of the 23.7 ps lost from detailed placement to sign-off.

Second full run: the final database
-----------------------------------
``signoff run signoff/hba.toml -j 8 --out build/signoff/hba --record`` on flow 3's final database and GDS
(``13_final``, after the ECO round), with nothing else running, in about 1,300 s (``build/flow/signoff.log``)::

    PASS  lock, size, placement, structure, grid, design, crossings, corners, equiv, bench, macros, constrained,
          exceptions, sdc, power, coverage, gatesim, mutants
    FAIL  parasitics   fail SS: 3 of 67596 loaded nets have no or partial parasitics (unrouted or open?):
                       clknet_leaf_0_u_host.u_build.report_clk_eco, clknet_leaf_11_u_host.u_build.report_clk_eco,
                       clknet_leaf_7_u_report.g_output\[2\].entry_clk_eco
    FAIL  lvs          fail opens: 3 of 67913 nets open: clknet_leaf_11_u_host.u_build.report_clk_eco ...
    FAIL  routing      fail opens: 3 of 67911 signal nets open: clknet_leaf_11_u_host.u_build.report_clk_eco ...
    OPEN  electrical   fail slew/func/SS: 29 pins over; worst _42196_/B1 0.3636 ns (at most 0.32) (FF: 46 pins, 0.3743 ns)
    OPEN  slack        fail setup/func/SS: -0.02368 ns, u_control.settings[38]$_DFF_P_/QN to u_sketch.sketch_threshold$_SDFF_PP0_/D; 6 of 25129 endpoints miss
                       fail hold/func/FF: -0.034774 ns, u_control.u_syn_thr.value[8]$_SDFF_PP0_/QN to u_control.settings[68]$_DFF_P_/D; 45 of 25056 endpoints miss
    OPEN  clocks       fail slew/func/TT: 92.006 ps (at most 60), u_host.c6_valid$_SDFF_PP0_/CLK; 3 of 11137 pins over
    OPEN  ir           fail drop/VDD: 10.186 % (at most 3), 71.3 mV at clkbuf_4_2__f_u_ingress.op_clk (17.28, 94.77)
                       fail drop/VSS: 9.4754 % (at most 3), 66.3 mV at place10652 (20.439, 64.8)
    OPEN  drc          fail rule/M6.W.2: 150 of 'Max. vertical width of M6 : 640nm' ...; stock blocks have none
    OPEN  rtl          fail registers: 3705 of 11883 registers' next states differ from the RTL ...
    OPEN  goals        fail bench_updates_per_us: 999.3 (at least 1000)
    FAIL  record       fail pending/*: nothing fails under the pending row hba:record: remove the row
    SIGNOFF FAIL hba (not signed off): 18 passed; failed: routing, lvs, parasitics, record; open: rtl, ir, drc, slack, clocks, electrical, goals

Figures: setup slack -23.7 ps at SS, +106.1 ps at TT, +144.3 ps at FF (func); hold -3.5, -22.2 and -34.8 ps;
clock latency 475.5 ps, clock skew 142.9 ps, port skew 39.1 ps, clock slew 92.0 ps; power 148.3 mW (SRAMs
123.1 mW); IR drop 10.19% (71.3 mV); 65,175 placed cells, 9,853.1 um2 of standard cells, 59.3% utilization;
936,002 um of wire.

Against the first run, the ECO round took the clock pins over 60 ps at TT from 32 (122.0 ps) to 3 (92.0 ps),
signal pins over 320 ps at SS from 100 to 29, and hold endpoints missing at FF from 353 to 45, while setup at
SS fell from -6.5 to -23.7 ps. It also left three of its eight split clock nets unrouted: it made them before
``global_route -start_incremental``, so they had no guides, and the detailed router, whose violation count was
zero, never saw them. ``flow/hba/eco.tcl`` now starts the incremental route first; the round has not run
again. ``routing``, ``lvs`` and ``parasitics`` fail on those three nets alone.

This run wrote ``runs/signoff.csv`` (``--record``), the figures that the record check holds later runs to; it
is sign-off's output, committed as written. Its record check then failed only because ``signoff/pending`` still
listed it, and that row is removed.

The project's own checks on the same database: the scan shift simulation of ``build/flow/13_final.v`` passes
all nine chains (1,509 shift clocks); ``scripts/clock_report.tcl`` with our extraction reads port registers
39.1 ps from the mean at SS (35.2 at TT, 33.0 at FF), insertion mean 475.5 ps, skew 142.9 ps.

The rtl check's misses
----------------------

The rtl check pairs the final netlist's registers with the RTL's by name before it proves their next states.
Its note on the second run named three netlist registers without a partner, ``u_*.u_window.earlier[0][0]``,
although the RTL never sets that bit. Synthesizing a five-entry copy of the age matrix alone showed why: Yosys
took the unpacked array ``logic [DEPTH-1:0] earlier [DEPTH]`` for a memory and named the flop of RTL bit
``earlier[i][j]`` as ``earlier[0][4i+j-1]``. The check then paired, for example, the netlist's
``earlier[0][1]`` (RTL ``earlier[0][2]``) with the RTL's ``earlier[0][1]``, and every register downstream of
the window's age order differed. Runs of ``signoff run --only rtl`` on flow 3's final database, each in a scratch
copy of the project:

.. list-table::
   :header-rows: 1

   * - Change in the scratch copy
     - rtl check
   * - none (second full run)
     - 3,705 registers and 2,492 SRAM inputs differ
   * - entry masks not stored (the windows' masks are all ones, so synthesis drops those 738 flops)
     - 3,703 registers and 2,492 SRAM inputs differ: not the cause
   * - the 30 age flops renamed in the database by the mapping above
     - passes (one compare point rests on random cycles)
   * - ``earlier`` a packed two-dimensional array in the RTL, database unchanged
     - passes (one compare point rests on random cycles)
   * - ``earlier`` one flat vector in the RTL, database unchanged
     - passes (one compare point rests on random cycles)

The packed two-dimensional form stopped the project's four-state Icarus run, which takes no variable index
into it, so the RTL now keeps the matrix as one flat vector, bit ``i * DEPTH + j`` for the pair i, j
(``rtl/hba_window.sv``). Both readers name its flops alike, and the change alters no logic: the check proves
flow 3's netlist, synthesized from the array of rows, equal to the new RTL. A fresh synthesis of the flat form
gave 46,134 cells against 46,096, since the flops are now mapped as plain registers with enable rather than
through the memory path.

Third full run: flow 5, the release build
-----------------------------------------
Flow 5 was built by ``make`` from a clean checkout of commit 2ed8396 into an empty build folder, and signed off
on the detailed-routed database before its ECO round (``make ... ROUTED=11_detail_route``), since the round's
route ended with 1,990 violations (``routing.rst``). The first run read the pending rows of flow 3, which
no longer matched; the rows were then renewed from it and the run repeated with ``--record``.

The redesigned grid passes the drop, DRC, LVS and routing checks on a routed block for the first time::

    ir | drop/VDD | pass | 1.436 % (at most 3), 10.1 mV at clkbuf_leaf_5_clk (74.952, 206.55)
    ir | drop/VSS | pass | 1.7057 % (at most 3), 11.9 mV at clkbuf_level_u_host_g_bank_2__u_lo_u_macro_3 (20.52, 85.32)
    drc | deck | pass | ran 258 rules
    routing | opens | pass | 0 of 64964 signal nets open
    lvs | opens | pass | 0 of 64966 nets open
    power | total | pass | 148.1 mW on the run test=workload, mode func, corner TT

The rtl check passes on a netlist synthesized from the flat-vector RTL (7 of 7 items), as it did on flow 3's.
What stays open::

    slack | setup/func/SS | fail | -0.015745 ns, u_ingress.u_buffer.head_select[2] to u_ingress.op[25]; 3 of 25129 endpoints miss
    slack | hold/func/FF | fail | -0.041921 ns, u_sketch.report_hsum[9] to u_host.u_build.report_data[193]; 251 of 25056 endpoints miss
    clocks | slew/func/TT | fail | 216.6 ps (at most 60), u_host.u_build.report_data[145]/CLK; 16 of 11137 pins over
    electrical | slew/func/SS | fail | 5 pins over; worst place15199/A 0.337 ns (at most 0.32)
    goals | bench_updates_per_us | fail | 999.3 (at least 1000)

Hold is repaired only in the ECO round, which did not give a usable database on flow 5, so these figures are
those of the routed block. The round's own extraction after its route read -28.7 ps setup and -16.1 ps hold,
on a database that still had the router's 1,990 violations. Port skew passed at every corner (24.7 ps at SS
against 50). The mutant run of this checkout caught 29 of 30 mutants, since the run that catches mutant 22
landed after commit 2ed8396.

The repeated run, with the renewed rows and ``--record`` (which wrote ``runs/signoff.csv``), ended::

    SIGNOFF OPEN hba (not signed off): 24 passed; open: slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks on the same checkout and database: the scan shift simulation passed on all nine chains (1,509
shift clocks in 160 s), the four-state run, the cell count (46,134 against 46,000), the SLVT share (662 of
62,256 instances, 1.06%) and the statistics proof passed. The stage margins against sign-off's -15.7 ps
(``scripts/stage_margins.py``)::

    stage        report              margin     WNS    loss margin-loss  result
    placement    08_detail_place       20.0    17.5    33.2       -13.2  missed (placement)
    clock tree   09_clock              20.0     1.0    16.7         3.3  met (placement)
    routing      10_global_route       10.0     8.4    24.1       -14.1  missed (global_routing)

Fourth full run: flow 6, after two ECO rounds and threshold swaps
-----------------------------------------------------------------
Flow 6 is flow 5's build up to the detailed route, then the two ECO rounds and the threshold-swap stage of
``routing.rst``, finished by ``make signoff`` in a checkout of commit f34f8ad (``ROUTED = 12_vt_swap``). A first
run, on the second ECO round before the swap stage (commit 8885ed5 with the round-2 lines), ended SIGNOFF FAIL:
electrical and clocks passed, so their pending rows failed as stale, and slack was open on setup -0.958 ps at
SS (``u_ingress.u_buffer.head_select[2]`` to ``u_ingress.op[25]``, one endpoint) and hold -0.184 ps at FF. The
swap stage then took 16 cells of that path to SLVT (+8.6 ps on our extraction), the two stale rows were removed
and the slack row renewed, and the run was repeated with ``--record`` (which wrote ``runs/signoff.csv``)::

    SIGNOFF OPEN hba (not signed off): 26 passed; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures::

    slack | setup/func/SS | pass | 0.008613 ns, u_host.c4_op[20] to u_host.c5_host_out[65]
    slack | hold/func/SS | pass | 0.019863 ns, scan_in[2] to u_control.u_ctrl.value[0]/SI
    slack | hold/func/TT | pass | 0.010542 ns, u_host.c6_fields[37] to u_host.c6_fields[173]/SI
    slack | hold/func/FF | fail | -0.000184 ns, upd_data[195] to u_ingress.u_buffer.g_entry[2].word[156]; 3 of 25056 endpoints miss, by 0.000406 ns in all
    clocks | slew/func/TT | pass | 57.282 ps (at most 60), u_host.c6_valid/CLK; 0 of 11137 pins over
    clocks | port_skew/func/SS/clk | pass | 0.027433 ns (at most 0.05), u_ingress.u_buffer.g_entry[2].word[123]/CLK; 0 of 774 port registers over
    electrical | slew/func/TT | pass | 0 pins over; worst _49384_/B 0.2913 ns (at most 0.32)
    ir | drop/VDD | pass | 1.4361 % (at most 3), 10.1 mV at clkbuf_leaf_5_clk
    ir | drop/VSS | pass | 1.7071 % (at most 3), 12 mV at clkbuf_level_u_host_g_bank_2__u_lo_u_macro_3
    drc | deck | pass | ran 258 rules
    routing | opens | pass | 0 of 66220 signal nets open
    lvs | opens | pass | 0 of 66222 nets open
    power | total | pass | 148.2 mW on the run test=workload, mode func, corner TT
    goals | bench_updates_per_us | fail | 999.3 (at least 1000)

The ECO rounds split the report_clk leaves that broke the clock-slew limit, and the second round's extraction
is within 0.1 ps of sign-off's on the setup path it left (-1.0 against -0.958 ps). Hold is not: on the three
upd_data paths into input-buffer entry 2 our extraction read +5.4 ps at FF where sign-off reads -0.18 ps, so
the flow's margin of 5 ps did not cover them. The capture clock of those registers passes five level buffers
below the entry's clock gate; taking the first two to SLVT gained 1.5 ps on our extraction, and all five should
cover the miss, but that change has not been run through sign-off and is not on main. The mutant check of this
checkout caught 30 of 30 and 20 of 20.

Our own checks on the same database: scan shift passed on all nine chains (1,509 shift clocks in 246 s), the
four-state run, the cell count (46,134) and the SLVT share (758 of 63,512 instances, 1.19%) passed, and the
statistics proof passed. The floorplan check stopped on its routing-layer part (``dbWire`` has no shape list
in this binding), which it had never reached on a routed database; with the layers read through the wire
decoder, and the HB delay cells of the first ECO round passed like buffers on scan paths, it passed on the
same database (commit d1fec02), and it failed with the layer limit set to M6 (nets on M7). Stage margins
against sign-off's +8.6 ps::

    stage        report              margin     WNS    loss margin-loss  result
    placement    08_detail_place       20.0    17.5     8.9        11.1  met (placement)
    clock tree   09_clock              20.0     1.0    -7.6        27.6  missed (placement)
    routing      10_global_route       10.0     8.4    -0.2        10.2  met (global_routing)


Fifth full run: flow 7, the build from an empty folder
------------------------------------------------------
Flow 7 was built by ``make`` in a clean checkout, in a build folder that started empty (``routing.rst``), and
finished by ``make signoff SIGNOFF_ARGS=--record`` on branch commit 3f100f6, whose parent 8d181bc is on main and
which main took in by merge. The checkout held no block parasitics and no per-corner extraction in the detailed
route's report, so no stage before the ECO rounds ran again. A first run, without the slew stage, ended::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst load_slew16778/A 0.3673 ns (at most 0.32), wire16777/A 0.3667 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row hba:slack: remove the row
    SIGNOFF FAIL hba (not signed off): 24 passed; failed: slack, electrical; open: goals

Every timing item had passed, at every corner and in both modes, so the hold row was removed, and the slew stage
of ``routing.rst`` resized the flop that drives the net. The second run::

    SIGNOFF OPEN hba (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures (``report.json``)::

    slack | setup/func/SS | pass | 0.012459 ns (at least 0), u_host.c4_op[20]$_DFF_P_/QN to u_host.c5_host_out[65]$_DFFE_PP_/D
    slack | hold/func/SS | pass | 0.021753 ns (at least 0), u_host.c3_op[6]$_DFF_P_/QN to u_host.c4_op[6]$_DFF_P_/D
    slack | hold/func/TT | pass | 0.011842 ns (at least 0), u_ingress.u_buffer.g_entry[2].word[113]$_DFF_P_/QN to u_ingress.u_buffer.g_entry[2].word[81]$_DFF_P_/SI
    slack | hold/func/FF | pass | 0.004113 ns (at least 0), u_ingress.u_buffer.g_entry[2].word[113]$_DFF_P_/QN to u_ingress.u_buffer.g_entry[2].word[81]$_DFF_P_/SI
    electrical | slew/func/SS | pass | 0 pins over; worst _59885_/A2 0.302 ns (at most 0.32)
    clocks | slew/func/TT | pass | 57.19 ps (at most 60), u_host.c6_valid$_SDFF_PP0_/CLK; 0 of 11137 pins over
    clocks | port_skew/func/SS/clk | pass | 0.025207 ns (at most 0.05), u_ingress.u_buffer.write_select[1]$_SDFFE_PP0P_/CLK at 0.4376, mean 0.4628; 0 of 774 port registers over
    ir | drop/VDD | pass | 1.4351 % (at most 3), 10 mV at clkbuf_leaf_5_clk (74.952, 206.55)
    ir | drop/VSS | pass | 1.706 % (at most 3), 11.9 mV at clkbuf_level_u_host_g_bank_2__u_lo_u_macro_3 (20.52, 85.32)
    drc | deck | pass | ran 258 rules
    routing | opens | pass | 0 of 65826 signal nets open
    power | total | pass | 148.2 mW on the run test=workload, mode func, corner TT
    mutants | all | pass | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    goals | bench_updates_per_us | fail | 999.3 (at least 1000)

Hold at FF, open in flow 6 at -0.18 ps, now passes at +4.1 ps; our extraction of the same database, read for each
corner, gave +3.6 ps. Only the throughput goal stays open, with its row in ``signoff/pending``.

Our own checks on the same database passed: scan shift on all nine chains (1,509 shift clocks in 203 s), the
four-state run, the cell count (46,134), the SLVT share (734 of 63,118 instances, 1.16%), the statistics proof,
the floorplan check, the clock report and the hand-off views. ``make signoff`` still ended with exit code 1,
because the stage margins, which are not one of sign-off's checks, missed on two stages and had no row in
``signoff/pending``. They now have one, and the margin script runs under the pending gate like the other own
checks. Stage margins against sign-off's +12.5 ps::

    stage        report              margin     WNS    loss margin-loss  result
    synthesis    05_global_place      250.0  -117.3  -129.8       379.8  missed (placement)
    placement    08_detail_place       20.0    17.5     5.0        15.0  met (placement)
    clock tree   09_clock              20.0     1.0   -11.5        31.5  missed (placement)
    routing      10_global_route       10.0     0.4   -12.1        22.1  met (global_routing)

The clock-tree stage reads 11.5 ps worse than sign-off, so its 20 ps margin exceeds the loss by 6.5 ps more than
the specification allows. The synthesis row is far outside, because global placement without the placement
repair reads -117.3 ps; whether that row measures what the specification means by the synthesis margin is open.

Synthesis row of the stage margins
----------------------------------

The fifth run's table read the synthesis row at global placement, before the placement repair. That is not the
view that synthesis works on, because timing-driven global placement keeps the buffers of its own repair passes
(flow 8's log: ``Inserted 4331 buffers in 911 nets``). Synthesis now writes ``01_synth.rpt`` (flow README, Stage
margins), and the row reads that. Flow 7's and flow 8's netlists are the same file, synthesized at 250 ps, and a
synthesis of this checkout at 250 ps gives it again byte for byte. Its report::

    setup WNS -2012.9 ps, TNS -4143517.8 ps (no wire parasitics)
     518  393.4 4491.2 2149.7 2149.7 ^ u_report.output_valid[2]$_SDFF_PP0_/QN (DFFHQNx1_ASAP7_75t_L)
                          -2012.9   slack (VIOLATED)

Of the 14,298 constrained endpoints, 6,893 read below -100 ps. ABC's own timing in the synthesis log shows the
same thing: ``Delay = 1566.90 ps`` after upsizing against its target of 750 ps, on a path from an input with 518
loads. Reading the constraints with ``scan_en`` free, as the placement stages do, gives the same figure. Flow 8
has no sign-off run, so both netlists are held to flow 7's (+12.459 ps at SS, ``func``), and the loss is
-2,025.4 ps. The stage-margin script stops on a missing ``01_synth.rpt`` (``missing stage report``) and on one
without its setup line (``no setup line``), and ``make`` stops when the report cannot be made (an empty SDC
gave ``no constrained setup path``).

We first set the margin to the loss itself, -2,025 ps, which leaves the whole 25 ps for a netlist that the longer
target makes slower. It made the view 840 ps slower. ABC maps the same gates at both targets (``Gates = 34625``,
``Delay = 2418.21 ps`` before sizing), and its sizing acts only while the target lies below that delay: at
250 ps it had resized 14 cells, 13 of them up, among them the ``OR2x6`` and ``INVx8`` on the worst path. With
the loss of the unsized netlist the margin came to -2,855 ps, and synthesis gave the same netlist byte for
byte.

Placement and the clock tree ran in scratch copies of commit 5d1a9ec with ``design(threads)`` and
``stage_threads(clock)`` at 2. At 250 ps both stage reports were identical to flow 8's, so the thread count did
not move them.

.. list-table::
   :header-rows: 1

   * - synth(margin_ps)
     - cells
     - area (um2)
     - 01_synth WNS
     - loss
     - margin - loss
     - 08_detail_place WNS
     - 09_clock WNS, TNS
   * - 250 (flow 8)
     - 46,134
     - 7,121.1
     - -2,012.9
     - -2,025.4
     - 2,275.4, missed
     - +16.8
     - -5.0, -9.7
   * - -2,025
     - 46,134
     - 7,120.4
     - -2,853.2
     - -2,865.7
     - 840.7, missed
     - not run
     - not run
   * - -2,855
     - 46,134
     - 7,120.4
     - -2,853.2
     - -2,865.7
     - 10.7, met
     - +18.7
     - -28.4, -170.2
   * - 250, with ABC buffering
     - 50,644
     - 7,449.2
     - -176.0
     - -188.5
     - 438.5, missed
     - not run
     - not run

Figures are in ps. At -2,855 ps detailed placement ended with 52,956 cells against 53,023, and the clock tree's
worst paths are the same kind as flow 8's, ``upd_data`` inputs into the input buffer (``upd_data[130]`` to
``u_ingress.u_buffer.g_entry[0].word[104]``, -28.4 ps). None of the 14 cells lies on them, and we have not
traced how the changed netlist reaches them through placement and the tree. The global route, the detailed
route and sign-off were not run at -2,855 ps, so its effect on the routing row and on sign-off is unknown.

The last row adds ABC's ``buffer -p`` after mapping, in a scratch copy only. It buffers the flop outputs that
synthesis otherwise leaves to placement, and its view then reads -176.0 ps, on a 48-bit statistics counter
(ABC ends at ``Delay = 1034.87 ps`` against its 750 ps). In both forms synthesis's own view reads below
sign-off, so the row can only be met by a margin below zero. At -2,855 ps it is met because the margin no
longer changes the netlist, not because it predicts the slack that later stages lose.

The three settings (the loss itself, the loss of the unsized netlist, and ABC buffering) are the synthesis row's
attempts. None is adopted: -2,855 ps meets the row only by turning ABC's sizing off and left the clock tree
23 ps worse, and buffering in ABC added 4,510 cells and still reads below sign-off. The margin stays at 250 ps,
which keeps ABC sizing the worst paths, and the synthesis row stays open in ``signoff/pending`` with this cause.


Mutant 22
---------
The mutant run of the full runs above left one mutant alive: ``u_host.merged_write`` stuck at 1
(``rtl/hba_host_stage.sv``, the C5 write select). It differs from the design only when a sweep visits an entry
that it leaves unchanged, where it writes the entry back. The bench's ``sweep_visits`` run now makes that
visible. A sweep crosses invalid entries and hosts of the current epoch, which the specification says it
leaves unwritten (block specification, Stages), while bank 0 takes runs of five updates of distinct hosts, one slot
apart, with four slots left to the sweep between runs. By the window rules (block specification, Forwarding windows) no window then holds more than two
entries at any legal depth, so STAT 8, the count of cycles held for a full window, must not move. We checked that
bound on the RTL at depths 3, 5 and 6 over 64 phases of the sweep, with throwaway copies of the bench. The
mutant moves STAT 8 by 73::

    BENCH FAIL: STAT 8 (cycles held for a full window) rose by 73 ...
    22,all,caught,test=sweep_visits,"rtl/hba_host_stage.sv:432: u_host.merged_write stuck at 1 ..."

``signoff run signoff/hba.toml --only bench,coverage,mutants`` at commit c9aa6ee::

    PASS  bench        16 of 16 items passed, 253 s
    PASS  coverage     3 of 3 items passed, 276 s
    PASS  mutants      2 of 2 items passed, 377 s

Coverage stayed at 767 of 767 lines and 304 of 304 branches, and the mutant run caught 30 of 30 and 20 of 20.
The bench now has 12 runs, the most that sign-off takes, so a further test must join an existing run.

Sixth full run: flow 9
----------------------

Flow 9 is ``make signoff`` in a clean clone of main at c74fda6 with an empty build folder, beside a copy of the
locked limits, so that the lock check judged it (``routing.rst``, Flow 9). It ran over two sessions, and the
clone was moved on by fast-forwards that changed no input of a stage already built; the last stage inputs are
those of c58d26d, which added the slew stage's split and the third ECO round after the slew stage had stopped.
Its first run, with the timing models still flow 7's and the record still flow 7's figures, ended::

    FAIL  rebuilt      0 of 3 items passed
            fail views/hba_ss.lib: 1834 entries differ from build/views/hba_ss.lib: ...
    FAIL  record       21 of 22 items passed
            fail cell_area_um2: 10112, recorded as 9729.7 (within 195)
    SIGNOFF FAIL hba (not signed off): 27 passed; failed: rebuilt, record; open: goals; not applicable: frozen, antenna, levels, faults

The models were then renewed from this build (``make views-commit``, commit cdb9e46). The cell area moved by
3.9% with the skip on a window entry (46,652 cells synthesized against 46,134) and the three ECO rounds, so the
record is renewed by a second run with ``--record`` on the same build. The first run's figures
(``report.json``)::

    slack | setup/func/SS | pass | 0.006452 ns (at least 0), u_ingress.flight[0]$_SDFFE_PP0N_/QN to u_host.g_bank[0].u_lo.u_macro/ce_in
    slack | hold/func/SS | pass | 0.013639 ns (at least 0), scan_in[5] to u_host.u_build.report_data[0]$_DFF_P_/SI
    slack | hold/func/TT | pass | 0.010732 ns (at least 0), scan_in[5] to u_host.u_build.report_data[0]$_DFF_P_/SI
    slack | hold/func/FF | pass | 0.00488 ns (at least 0), u_beacon.u_window.g_entry[0].key[6]$_DFF_P_/QN to u_beacon.u_window.pin[0]$_SDFF_PP0_/D
    electrical | slew/func/SS | pass | 0 pins over; worst u_sketch.u_window.g_entry[0].word[16]$_DFF_P_/SE 0.2677 ns (at most 0.32)
    clocks | slew/func/TT | pass | 49.831 ps (at most 60), u_sketch.u_window.g_entry[4].word[43]$_DFF_P_/CLK; 0 of 11152 pins over
    clocks | port_skew/func/SS/clk | pass | 0.024564 ns (at most 0.05), u_ingress.pipeline_idle$_SDFF_PP1_/CLK at 0.4806, mean 0.456; 0 of 774 port registers over
    ir | drop/VDD | pass | 1.42 % (at most 3), 9.94 mV at clkbuf_level_u_sketch_g_bank_0__u_hi_u_macro_1 (146.988, 206.01)
    ir | drop/VSS | pass | 1.8444 % (at most 3), 12.9 mV at clkbuf_level_u_host_g_bank_2__u_lo_u_macro_4 (20.52, 85.32)
    drc | deck | pass | ran 258 rules; markers in build/signoff/hba/drc/violations.txt
    routing | opens | pass | 0 of 69278 signal nets open
    power | total | pass | 148 mW on the run test=workload, mode func, corner TT
    mutants | all | pass | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    goals | bench_updates_per_us | fail | 999.6 (at least 1000)

Our own checks on the same database passed: scan shift on all nine chains (1,511 shift clocks in 251 s), the
four-state run, the cell count (46,652, +1.4% against the plan), the SLVT share (1,085 of 66,559 instances,
1.63%), the statistics proof and the floorplan check. The stage margins met placement, the clock tree and
routing and missed synthesis; RC correlation and the model comparison missed as their pending rows say; each of
the three ran under its pending gate.

The second run, on the same build with the models from it and ``--record`` (``signoff run signoff/hba.toml -j 8
--out build/signoff/hba --record`` at commit 11d464c, 1,764 s, 10.1 GB at the peak), ended::

    PASS  rebuilt      3 of 3 items passed
    OPEN  goals        1 of 2 items passed
            fail bench_updates_per_us: 999.6 (at least 1000) [open: ...]
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN hba (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Every other check passed as in the first run, and ``runs/signoff.csv`` now holds flow 9's figures. The only open
item is the throughput goal, whose row in ``signoff/pending`` gives the figure and its proven cause. Regenerating
every stage's input list (``build/flow/NN_stage.inputs``) in flow 9's build folder at commit 7a04e54 changed none,
so that commit's flow, run in that folder, runs no stage again.

Flow 9's stage margins (``make stage-margins`` against the first run's +6.5 ps, the same in the second)::

    stage        report              margin     WNS    loss margin-loss  result
    synthesis    01_synth             250.0 -1991.4 -1997.9      2247.9  missed (no wire parasitics)
    placement    08_detail_place       20.0    17.0    10.5         9.5  met (placement parasitics)
    clock tree   09_clock              10.0     0.9    -5.6        15.6  met (placement parasitics)
    routing      10_global_route       10.0     8.7     2.2         7.8  met (global_routing parasitics)

The clock-tree margin, set to 10 ps from flow 7's loss, now covers flow 9's loss by 15.6 ps, inside the 25 ps
band; the synthesis row stays open with its pending row.

Seventh full run: flow 11, the release build
--------------------------------------------

Flow 11 is ``make signoff`` in a clean clone of main at 4e1f8f2 with an empty build folder, beside a copy of the
locked limits, started at the beginning of a session and finished in one run of 17,026.5 s (``routing.rst``,
Flow 11, the release build). Its sign-off run, inside ``make signoff`` with the timing models still flow 9's,
ended::

    FAIL  rebuilt      0 of 3 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF FAIL hba (not signed off): 28 passed; failed: rebuilt; open: goals; not applicable: frozen, antenna, levels, faults

Every other check passed, the record too: flow 11's figures lie within 2% of flow 9's. The models were then
renewed from this build (``make views-commit``, commit 03c13d9), the clone moved on to that commit, which changes
no stage input, and the second run on the same build, ``signoff run signoff/hba.toml -j 8 --out
build/signoff/hba --record`` (1,490 s, 10.0 GB at the peak), ended::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    OPEN  goals        1 of 2 items passed
            fail bench_updates_per_us: 999.6 (at least 1000) [open: ...]
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN hba (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

``runs/signoff.csv`` now holds flow 11's figures. The first run's figures (``report.json``), the same in the
second::

    slack | setup/func/SS | pass | 0.006394 ns (at least 0), u_host.u_window.valid[4]$_SDFF_PP0_/QN to u_host.g_bank[0].u_lo.u_macro/wd_in[76]
    slack | hold/func/SS | pass | 0.013047 ns (at least 0), scan_in[5] to u_host.u_build.report_data[0]$_DFF_P_/SI
    slack | hold/func/TT | pass | 0.012209 ns (at least 0), scan_in[5] to u_host.u_build.report_data[0]$_DFF_P_/SI
    slack | hold/func/FF | pass | 0.002851 ns (at least 0), upd_data[160] to u_ingress.u_buffer.g_entry[0].word[121]$_DFF_P_/D
    electrical | slew/func/SS | pass | 0 pins over; worst _65880_/B2 0.2748 ns (at most 0.32)
    clocks | slew/func/TT | pass | 50.829 ps (at most 60), u_host.u_window.g_entry[1].word[31]$_DFF_P_/CLK; 0 of 11152 pins over
    clocks | port_skew/func/SS/clk | pass | 0.022307 ns (at most 0.05), u_ingress.u_buffer.g_entry[0].word[125]$_DFF_P_/CLK at 0.4774, mean 0.4551; 0 of 774 port registers over
    ir | drop/VDD | pass | 1.4214 % (at most 3), 9.95 mV at clkbuf_level_u_host_g_bank_1__u_lo_u_macro_2 (74.952, 206.01)
    ir | drop/VSS | pass | 1.7964 % (at most 3), 12.6 mV at clkbuf_level_u_host_g_bank_0__u_lo_u_macro_0 (38.124, 206.28)
    drc | deck | pass | ran 258 rules; markers in build/signoff/hba/drc/violations.txt
    routing | opens | pass | 0 of 68504 signal nets open
    power | total | pass | 148 mW on the run test=workload, mode func, corner TT
    mutants | all | pass | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    goals | bench_updates_per_us | fail | 999.6 (at least 1000)

Our own checks, run by ``make signoff`` beside the sign-off run on the same database, passed: the four-state
run, the cell count (46,652, +1.4% against the plan), the SLVT share (933 of 65,785 instances, 1.42%), the
statistics proof, the floorplan check and the scan shift simulation on all nine chains. The stage margins met
placement and routing and missed synthesis and the clock tree; RC correlation and the model comparison missed as
their pending rows say; each of the three ran under its pending gate (``routing.rst``, Flow 11, the release
build). The only open item of sign-off is the throughput goal, whose row in ``signoff/pending`` gives the figure
and its proven cause; the block is not signed off. Regenerating every stage's input list
(``build/flow/NN_stage.inputs``) in flow 11's build folder at commit 3fc7bf8 changed none: the commits after
4e1f8f2 touch records, documents, the pending rows and the committed models, no stage input.

Eighth full run: flow 12, the release build on the sweep-base wait
------------------------------------------------------------------

Flow 12 is ``make signoff`` in a clean clone of main at f1a9d18 with an empty build folder, beside a copy of the
locked limits, finished in one run of 19,783.8 s (``routing.rst``, Flow 12). Its sign-off run inside ``make
signoff``, with the timing models still flow 11's, ended::

    FAIL  rebuilt      0 of 3 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF FAIL hba (not signed off): 28 passed; failed: rebuilt; open: goals; not applicable: frozen, antenna, levels, faults

The models were renewed from this build (commit 73d7957), and the second run, ``signoff run signoff/hba.toml -j
6 --out build/signoff/hba_rec --record`` (1,867.0 s, 10.1 GB at the peak), ran in a clean clone of that commit
beside a copy of the locked limits, its ``build`` folder a link to flow 12's. That commit's ``design.json`` lists
the bench runs ``epoch_alias`` and ``epoch_wrap`` as well, so this run's bench, coverage and mutants are the
present testbench's, and a synthesis of the commit wrote flow 12's netlist byte for byte. It ended::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    OPEN  goals        1 of 2 items passed
            fail bench_updates_per_us: 999.6 (at least 1000) [open: ...]
    SIGNOFF OPEN hba (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

``runs/signoff.csv`` now holds flow 12's figures. The second run's figures (``report.json``)::

    slack | setup/func/SS | pass | 0.005905 ns (at least 0), u_ingress.u_buffer.head_select[0]$_SDFFE_PP1P_/QN to u_ingress.op[25]$_DFF_P_/D
    slack | hold/func/SS | pass | 0.021894 ns (at least 0), u_report.u_fifo.g_entry[6].word[188]$_DFF_P_/QN to u_host.c6_fields[95]$_DFF_P_/SI
    slack | hold/func/TT | pass | 0.01244 ns (at least 0), u_report.g_output[2].word[16]$_DFF_P_/QN to u_report.g_output[1].word[16]$_DFF_P_/D
    slack | hold/func/FF | pass | 0.00503 ns (at least 0), u_beacon.u_window.g_entry[1].word[36]$_DFF_P_/QN to u_beacon.g_bank[3].u_ram.u_macro/wd_in[36]
    electrical | slew/func/SS | pass | 0 pins over; worst _59700_/A1 0.2984 ns (at most 0.32)
    clocks | slew/func/TT | pass | 48.727 ps (at most 60), u_host.u_window.g_entry[2].word[13]$_DFF_P_/CLK; 0 of 11169 pins over
    clocks | port_skew/func/SS/clk | pass | 0.015648 ns (at most 0.05), u_ingress.u_buffer.g_entry[2].word[71]$_DFF_P_/CLK at 0.4897, mean 0.4741; 0 of 774 port registers over
    ir | drop/VDD | pass | 1.475 % (at most 3), 10.3 mV at clkbuf_level_u_sketch_g_bank_0__u_hi_u_macro_3 (146.988, 206.01)
    ir | drop/VSS | pass | 1.675 % (at most 3), 11.7 mV at clkbuf_4_1__f_u_ingress.op_clk (21.762, 96.66)
    drc | deck | pass | ran 258 rules; markers in build/signoff/hba_rec/drc/violations.txt
    routing | opens | pass | 0 of 71467 signal nets open
    power | total | pass | 148.7 mW on the run test=workload, mode func, corner TT
    mutants | all | pass | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    goals | bench_updates_per_us | fail | 999.6 (at least 1000)
    size | mapped | pass | 0 cell types with no Liberty and no [[macro]] entry
    size | cells | pass | 46821 cells (at most 69000), buffers and ties aside; 46000 planned

The size check now takes the specification's 46,000 planned cells, so its bar is 69,000. Our own checks, run by
``make signoff`` beside the first sign-off run on the same database, passed (four-state run, cell count 47,120,
+2.4% against the plan, SLVT share 1,212 of 68,744 instances, 1.76%, statistics proof, scan shift simulation on
all nine chains), except utilization at synthesis (55.04% against 54% within a point), which stands in
``signoff/pending``. The floorplan check without it passes on ``13_final.odb``. The stage margins, RC correlation
and the model comparison missed as their pending rows say (``routing.rst``, Flow 12). The only open item of
sign-off is the throughput goal; the block is not signed off.

After the workload test came to read statistics 8 to 11 around its stream and to check its holds (commit
3111b17), the same run was made again in a clean clone of 2030fe3, its ``build`` folder a link to flow 12's
(``--out build/signoff/hba_rec15 --record``, 1,716.8 s). It ended as before, ``SIGNOFF OPEN hba (not signed
off): 28 passed; open: goals``, with the same slacks, coverage 807 of 807 lines, mutants 30 of 30 and the goal at
999.6. The stream starts 480 ns later (the eight statistic reads before it), so ``runs/signoff.csv`` now holds
this run's figures: the workload from 1,580 to 21,588 ns, 148.689 mW, and the new figures
``bench_workload_updates_per_us`` 999.6, ``bench_workload_window_holds`` 8 and ``bench_workload_report_holds`` 0.
