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
