Clock tree
==========

The clock tree stage (``flow/hba/clock.tcl``) took five runs to reach a tree that we route. All of them start
from the same placed database except the first, which was placed from the netlist at window depth 4 before the
depth was set to 5. Latencies below are at SS with placement parasitics, as the stage sees them, and come
from the stage log or from ``scripts/clock_report.tcl``.

Run 1: SRAMs hung on the nearest register leaf
----------------------------------------------

We took the 21 SRAM clock pins off ``clk`` before ``clock_tree_synthesis`` and joined each afterwards to the
ungated leaf net whose buffer stood nearest its pin. There were only 19 ungated leaf nets, for the 245 flops
that have no clock gate, and they lie in the band between the macro rows. Six SRAMs landed on one leaf net
and the farthest was 115 um from its buffer::

    clock tree: u_beacon.g_bank\[1\].u_ram.u_macro on clknet_leaf_8_clk_regs, 115.2 um from its buffer
      642.3 source latency u_beacon.g_bank[1].u_ram.u_macro/clk ^
     -340.8 target latency u_beacon.c4_word[17]$_DFF_P_/CLK ^
      331.5 setup skew

Setup repair after the tree started from 388 failing endpoints. We stopped the run. A leaf net is the wrong
place to hang a macro when the leaf is sized for flops 100 um away.

Run 2: a buffer chain from the best ungated tap
-----------------------------------------------

Each SRAM got its own chain of one to three ``BUFx12`` at its clock pin, fed from the point of the ungated tree
(434 tap points) whose arrival plus the chain and an estimated wire delay came nearest the mean of its 20
nearest registers. The wire estimate (0.1 ps/um) was far off on long taps: SRAMs fed from taps 70 to 96 um away
arrived 60 to 190 ps late (``u_beacon.g_bank[0]`` at 600.7 ps against 468.8 ps). Stopped.

Run 3: SRAMs on the tree builder's macro tree, chains measured
--------------------------------------------------------------

We left the SRAMs on ``clk``. The tree builder puts them on its macro tree with the 73 clock gates, and they came
out at 382 to 495 ps against registers at 387 to 489 ps. A chain at each pin then made up the difference, sized
in two passes, the second from the stage delay measured in the first. Taking an SRAM's load off the tree's net
speeds that net up, so the measured stage delay was too small, and the second pass overshot by up to 121 ps
(``u_host.g_bank[1].u_hi`` at 568.2 ps with eight buffers against 447.5 ps). Stopped.

Run 4: nominal stage delay in both passes
-----------------------------------------

With 18 ps a stage in both passes (round down, then round to the nearest) every SRAM came within -10 to +38 ps
of its registers. The registers themselves were the problem now. Grouped by clock gate, the means ran from
370 ps (``u_host.u_c5_gate``, 374 flops) to 512 ps (``u_control.u_statistics.g_count[5]``), while each group
spread by 5 to 50 ps. The tree builder balances the gated branches against each other only coarsely.

==========================  =========  =========
clk at SS                    run 4      run 5
==========================  =========  =========
register latency, mean       431.0      467.6
skew, all registers          159.9      101.7
skew, 2nd to 98th pct.       119.8       38.4
port registers from mean      61.5       37.1
==========================  =========  =========

Setup repair after the tree went from -143.0 ps to +8.5 ps, but hold repair found 11,155 failing endpoints
(-118.6 ps), nearly all of them scan inputs: the chains, ordered by location, stepped between clock-gate groups
at almost every link. Stopped before hold repair inserted its buffers.

Run 5: gate groups levelled, chains ordered by clock net
--------------------------------------------------------

Two changes went in together. Each clock gate whose registers' mean latency lies below the 85th percentile of
all register latencies gets a chain at its clock pin, with the same two passes, before the SRAMs are levelled
against the result. The group means then lie between 458 and 491 ps, apart from ``g_count[5]`` (512 ps),
which has no chain to lose. In ``scan::order_by_location`` each location strip is now taken one clock net at a
time, in rows that alternate direction, so that a chain leaves a clock-gate group only a few times.

Hold repair then found 4,440 failing endpoints (-67.6 ps, worst on the input buffer's data from
``upd_data``) and closed them with 4,615 hold buffers (+1.9% area). The stage ended at +7.5 ps setup and
+6.0 ps hold, with 65,043 cells and 59% utilization. Every SRAM is within -19 to +40 ps of its 20 nearest
registers at SS, and within -14 to +28 ps at FF (``build/flow/09_clock.skew.rpt``).

Not done: the ungated registers still spread over 100 ps (the tree builder's own delay buffers, 14 to 16
levels deep), and the statistics counters stand 20 to 45 ps behind the rest. Neither is levelled yet.

The routed tree
---------------

``scripts/clock_report.tcl`` on the detailed-routed database (flow 2), with our own extraction, reads::

    clk   ss  registers 11050  insertion min  407.9 mean  457.0 max  522.4  skew 114.4  p2-p98  61.3  port registers  775, farthest  61.6 from the mean
    clk   tt  registers 11050  insertion min  308.4 mean  345.9 max  407.4  skew  99.1  p2-p98  47.3  port registers  775, farthest  60.7 from the mean
    clk   ff  registers 11050  insertion min  251.1 mean  281.0 max  341.3  skew  90.1  p2-p98  42.3  port registers  775, farthest  60.1 from the mean
    pclk  ss  registers    87  insertion min  134.0 mean  143.2 max  145.9  skew  11.9  p2-p98  11.9  port registers   82, farthest   9.3 from the mean

Insertion at SS stayed near the placement estimate (457 ps against 468 ps), but the spread from the 2nd to the
98th percentile grew from 38 to 61 ps, and the farthest port register moved from 37 to 62 ps off the mean.
That is over the 30 ps that sign-off allows an ASAP7 block's port registers. The late ones are the report
port's registers on ``clknet_leaf_13_clk_regs``, whose leaf buffer sits at the far end of a 100 um net that
``max_length16792`` drives to four leaves. The placement estimate takes that net at M5's resistance, while the
router put it on M4 to M7 with many vias. The fix belongs in the tree stage: split that net so that no leaf
of a port register hangs more than about 40 um from its driver, then route again. Flow 3 below does it.
The first run of this report, before ``write_spef``/``read_spef`` was added, timed the tree without wires
(insertion mean 314 ps) and is not used.

Flow 3: the tree rebuilt for the port registers
-----------------------------------------------
The build cache was lost between sessions, so flow 3 starts again from synthesis, on the same commit's RTL and
with the core outline fixed at 327.456 x 204.660 um (the size that flow 2 computed). Placement ended at
+17.2 ps setup and +0.5 ps hold, as before. Four runs of the tree stage then started from that one placed
database, each judged by the stage log and ``scripts/clock_report.tcl`` on placement parasitics at SS:

==================================================  ========  =========  ====================
clk at SS, placement estimate                        mean      p2-p98     port registers from
                                                                          the mean, farthest
==================================================  ========  =========  ====================
A: the flow 2 stage, unchanged                       456.2     33.1       61.0
B: buffers every 50 um (-distance_between_buffers)   475.0     39.2       47.9
C: as B, without repair_clock_nets                   not run to the end   +52 (stage log)
E: as C, sink clusters 25 um across                  not run to the end   +65 (stage log)
flow 3: B with late port leaves re-parented          474.9     39.2       11.0
==================================================  ========  =========  ====================

A trace of run B's latest port registers up the tree (a diagnostic session on ``09_clock.odb``) found the
cause. ``u_report.output_valid[0..2]``, on ``clkbuf_leaf_16_clk_regs`` at (241, 69) um, were 47.9 ps late
behind two buffers, ``max_length17088`` and ``max_length17087``, that ``repair_clock_nets`` had put on the
100 um net of ``clkbuf_1_1_0_clk_regs``. Each added about 45 ps at SS (arrival 379.0, 422.4, 473.2 ps at
their inputs) to the leaves behind it and to no others. Buffers every 50 um along the builder's own wires
(run B) did not reach that net, which runs from the tree's last branch point to its sinks. Without the repair
(run C) the long net was later still; smaller clusters (run E) were worse. Both were stopped in repair.

The stage now keeps ``-distance_between_buffers 50`` and adds two steps after the gates and SRAMs are
levelled. A leaf buffer whose port registers lie more than 9 ps after the mean of all registers takes its
clock from the net before its driving buffer, one hop a pass, two passes at most; then each leaf whose port
registers lie more than 9 ps before the mean gets a chain of ``BUFx12`` at its input, as the gates do. The
stage log names each move::

    clock tree: clkbuf_leaf_16_clk_regs (port registers at 526.6 ps, mean 479.2 ps) moved from net17084 to net17085
    clock tree: max_length17087 (port registers at 494.6 ps, mean 479.2 ps) moved from net17085 to clknet_1_1_0_clk_regs
    clock tree: clkbuf_leaf_16_clk_regs (port registers at 500.9 ps, mean 479.1 ps) moved from net17085 to clknet_1_1_0_clk_regs
    clock tree: port registers at SS from 472.5 to 489.7 ps against the mean of all registers, 479.3 ps

Moving ``max_length17087`` also brings forward the non-port registers behind it. Hold repair then inserted
2,534 buffers (run A: 543) and the stage ended at -8.9 ps setup and +1.1 ps hold on placement parasitics.
The clock report of the stage (``build/flow/09_clock.skew.rpt``)::

    clk   ss  registers 11050  insertion min  393.4 mean  474.9 max  508.9  skew 115.5  p2-p98  39.2  port registers  775, farthest  11.0 from the mean
    clk   tt  registers 11050  insertion min  299.3 mean  363.6 max  395.1  skew  95.8  p2-p98  31.8  port registers  775, farthest   9.8 from the mean
    clk   ff  registers 11050  insertion min  246.7 mean  300.1 max  331.1  skew  84.4  p2-p98  30.2  port registers  775, farthest  11.5 from the mean

Flow 3, second tree: leaf buffers at their sinks
------------------------------------------------
The first global route of this tree (``routing.rst``, flow 3) read -109.7 ps of hold, and a slew scan of its
database at TT (``get_property slew_max`` on every register and SRAM clock pin, global-route parasitics) found
100 clock pins over sign-off's 60 ps for ASAP7, the worst at 194 ps on ``u_host.c6_fields``. Their buffer,
``clkbuf_4_9__f_u_host.c6_clk``, stood at (147, 67) um with the 20 registers it drives at x 184 to 190 um:
the builder leaves the last buffers of a gated tree at the branch points of its own topology, and five of
``c6_clk``'s stood in one column at x = 146 um. The detailed route of that tree was stopped 50 minutes in.

The stage now moves every tree buffer that drives only registers and SRAMs (the builder's dummy-load
inverters aside) to the centre of its sinks before the levelling, and legalizes. Two trials ran from the
same placed database beside that route, at four threads, and were judged at global route:

=============================================  ==========  ===========  ===========  ==================
trial                                          setup (ps)  hold (ps)    hold TNS     clock pins over
                                                                        (ps)         60 ps at TT
=============================================  ==========  ===========  ===========  ==================
first tree (routed flow 3 database)            +5.4        -109.7       -4324.4      100
G: clusters of 12, 25 um across                +7.6        -81.5        -1870.3      103
H: leaf buffers moved to their sinks           +6.5        -61.4        -2987.7      29
=============================================  ==========  ===========  ===========  ==================

Trial G also left port registers 44 ps late after re-parenting. H moved 169 leaf buffers, 16.8 um on average
and 89.6 um at most, needed 1,741 hold buffers in the stage (the first tree 2,534), and ended the stage at
+2.8 ps setup and +5.4 ps hold. The tree and the global route now run on four threads
(``stage_threads`` in ``flow/hba/setup.tcl``), so that they can run beside a detailed route; the stage was
then rebuilt by make from the committed scripts, with the same stage report as trial H. Its clock report::

    clock tree: 169 leaf buffers moved to their sinks' centre, 16.8 um on average, 89.6 at most
    clk   ss  registers 11050  insertion min  393.6 mean  476.0 max  510.3  skew 116.7  p2-p98  36.8  port registers  775, farthest  12.3 from the mean
    clk   tt  registers 11050  insertion min  299.5 mean  364.3 max  396.4  skew  96.9  p2-p98  32.6  port registers  775, farthest  11.2 from the mean
    clk   ff  registers 11050  insertion min  246.8 mean  300.6 max  332.3  skew  85.4  p2-p98  31.5  port registers  775, farthest  12.2 from the mean

Still open in the tree: 29 clock pins over 60 ps at TT on trial H's global route, most of them on
``u_host.u_build.report_clk``, whose leaf drives two groups of registers 50 um apart, and 84 clock nets with
a sink more than 40 um from their driver. A leaf that spans two groups should be split in two.

The routed second tree
----------------------
``scripts/clock_report.tcl`` on the detailed-routed database of flow 3 (``11_detail_route.odb``, our own
extraction of its wires), before the ECO round::

    clk   ss  registers 11050  insertion min  394.8 mean  475.0 max  526.0  skew 131.1  p2-p98  59.4  port registers  775, farthest  40.5 from the mean
    clk   tt  registers 11050  insertion min  301.6 mean  362.1 max  408.1  skew 106.5  p2-p98  50.0  port registers  775, farthest  36.9 from the mean
    clk   ff  registers 11050  insertion min  248.4 mean  295.9 max  339.9  skew  91.4  p2-p98  44.5  port registers  775, farthest  34.6 from the mean

The farthest port registers moved from 61.6 ps (flow 2) to 40.5 ps at SS, still over the 30 ps we aim for.
They are no longer the report port's: a trace on the same database (the diagnostic session above, reading the
stage's SPEF) finds the input buffer's entries, ``u_ingress.u_buffer.g_entry[0..2].word``, which capture
``upd_data`` at the west edge, 29 to 37 ps late on all 16 leaves of each entry's gated tree. The placement
estimate had them within 12 ps, and the gate levelling had put two chain buffers (about 18 ps each) before each
of their clock gates. The extraction makes those trees' wires slower than the estimate did, as the RC
correlation (``routing.rst``) finds the flow's M2 and M4 capacitance 16 to 19% below the fit to extraction. The next step is
in the levelling: count the estimate's shortfall, or take a chain buffer off a late gated group in the ECO
round.


A late leaf on a clock gate's output (flow 5)
---------------------------------------------
Flow 5 is the release build from a clean checkout, on the flat-vector RTL (46,134 cells) and the grid of flow 4.
Its first tree stage ended at -157.4 ps setup on the placement estimate, against +2.8 ps for flow 4. The
re-parenting of late port leaves had found the 16 leaves of ``u_ingress.u_buffer.g_entry[1].entry_clk`` 10 ps
over the mean, moved two of them from the net below the gate's first buffer onto the gate's output in the first
pass, and the other fourteen in the second, since the added load had made them later still::

    clock tree: clkbuf_4_15__f_u_ingress.u_buffer.g_entry\[1\].entry_clk (port registers at 470.7 ps, mean 460.3 ps) moved from clknet_0_u_ingress.u_buffer.g_entry\[1\].entry_clk to u_ingress.u_buffer.g_entry\[1\].entry_clk
    clock tree: clkbuf_4_1__f_u_ingress.u_buffer.g_entry\[1\].entry_clk (port registers at 516.2 ps, mean 461.0 ps) moved from clknet_0_u_ingress.u_buffer.g_entry\[1\].entry_clk to u_ingress.u_buffer.g_entry\[1\].entry_clk
    clock tree: port registers at SS from 455.5 to 705.5 ps against the mean of all registers, 465.1 ps

A leaf is now never moved onto a net that a clock gate drives, and a move after which the leaf's port registers
are later than before is undone. The same stage then moved one leaf and ended at +1.0 ps setup and +1.1 ps hold::

    clock tree: clkbuf_leaf_14_clk_regs (port registers at 492.7 ps, mean 460.3 ps) moved from clknet_1_1_0_clk_regs to clknet_0_clk_regs
    clock tree: port registers at SS from 452.1 to 474.4 ps against the mean of all registers, 461.4 ps

``scripts/clock_report.tcl`` on flow 5's routed database with sign-off's parasitics (``make clock-report``)::

    clk   ss  registers 11050  insertion min  397.6 mean  446.3 max  516.2  skew 118.7  p2-p98  50.4  port registers  775, farthest  24.7 from the mean
    clk   tt  registers 11050  insertion min  304.5 mean  343.3 max  409.4  skew 104.9  p2-p98  42.6  port registers  775, farthest  23.7 from the mean
    clk   ff  registers 11050  insertion min  251.4 mean  284.7 max  349.2  skew  97.8  p2-p98  39.1  port registers  775, farthest  23.4 from the mean
    pclk  ss  registers    87  insertion min  134.3 mean  143.8 max  145.5  skew  11.2  p2-p98  11.2  port registers   82, farthest   9.5 from the mean

The farthest port registers are now 24.7 ps from the mean at SS (40.5 ps on flow 3's routed block), inside the
30 ps we aim for. The SRAM clock pins lie within 27.3 ps of the mean of all registers at every corner, but up to
47.8 ps from the mean of their 20 nearest registers.
