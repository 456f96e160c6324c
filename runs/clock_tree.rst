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
C: as B, without repair_clock_nets                   stopped   stopped    +52 (stage log)
E: as C, sink clusters 25 um across                  stopped   stopped    +65 (stage log)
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


Gated leaves rebuilt, hold repaired at global route
---------------------------------------------------
Flow 8 (``/var/cache/hba/flow8/build/flow``) read -160.0 ps of hold at FF after its global route. The worst
endpoints are report registers of the host stage, captured by ``report_clk``, the clock of
``u_host.u_build.u_gate``. A trace of its tree in flow 8's ``10_global_route.odb`` found 256 registers in 13
leaves of up to 20. Ten leaves lie within 35 by 30 um and three span over 60 um. ``clkbuf_leaf_0`` drove 11
registers at x 183 to 193 um and 9 at x 131 to 136 um from a buffer at x 147 um, with 35.7 fF of wire on the
global route::

    clkbuf_leaf_0_u_host.u_build.report_clk  20 regs, box x 130.8-193.5 y 59.0-67.1, farthest 49.0 um, clock-pin slew 204.6 ps (TT)
    clkbuf_leaf_1_u_host.u_build.report_clk  20 regs, box x 131.4-195.0 y 66.0-87.6, farthest 55.4 um, clock-pin slew  83.6 ps (TT)

The builder fills each cluster to ``cts(cluster_size)`` and lets it grow past ``cts(cluster_diameter)``, so the
report registers that placement put near their data in the west end were shared out among leaves of the main
group. The stage's move of each leaf buffer to its sinks' centre then left it between the two groups. At FF the
leaf took 140.3 ps and its wire 67.5 ps, which put the capture clock 232 ps after the launch of
``u_host.c6_fields``. Over the whole tree, 35 clock pins on six nets were over sign-off's 60 ps at TT, all of
them on nets whose registers spread over more than 45 um, while leaves up to 30 um across read at most 36 ps.

The tree stage now regroups the leaves below a tree buffer when one of them spans more than 40 um, or when
registers hang on a net of the tree itself. Their registers are cut along the longer side, at a gap of 10 um or
more, else into even parts, until each part has at most 20 registers within 40 um, and each part gets a leaf
buffer at its centre. Fifteen groups were regrouped, eight leaf buffers added and six removed. The first try
left the builder's dummy loads where they were, and ``clkload180`` (INVx8) ended 100 um from
``clkbuf_4_5_0_u_host.c6_clk``. The dummy loads now move with their buffers.

Hold repair at global route had been left to the ECO rounds, since on the global route's estimate the resizer
routes each new buffer's net before it times it. The stage now writes the estimate as SPEF for each corner and
reads it back over a placement estimate, so that only the new nets are timed from placement. On flow 8's
``10_global_route.odb`` this repaired 1,975 endpoints from -159.7 ps to +0.6 ps in 109 s with 1,195 buffers.
The margin is 12 ps. Between flow 7's global route and our extraction of its detailed route (read for each
corner), the hold slack at FF of the 1,506 endpoints within 10 ps of a miss fell by at most 11.6 ps on 99%
of them and 6.4 ps on 95%, and by 19.7 ps at worst.

Four more faults showed in the runs below. With the repair outside the incremental route, the router did not
know the new nets, and the legalization after it stopped in ``GlobalRouter::addDirtyNet`` (signal 11). The
incremental route now starts before the repair. Second, the legalizations moved tree cells, and the
incremental route then routed their nets again and worse. ``clknet_0_u_host.c6_clk`` went from 180 um on M4 to
M6 to 294 um, 132 um of it on M2 and M3, and the slew at its far leaf at FF from 62 to 510 ps, so hold after
setup repair read -127.9 ps. The tree's cells are locked around every legalization of the stage since run 3.
Registers that moved did the same to their leaves: in runs 3 and 4 nine clock pins ended over 60 ps at TT,
the worst on ``clknet_leaf_4_u_sketch.u_window.g_entry[4].entry_clk`` at 73.6 ps, which a full global route
of the same tree had read at 35.8 ps. Run 5 locks the scan flops as well, which no repair resizes because the
kit bars the other sizes of ``SDFH``. Third, hold repair with a setup margin of 0 took upd_data paths to
-14.2 ps, and the route after it added seven slew misses. Hold repair now keeps setup at 10 ps, and design and
setup repair run once more after its route, with buffer removal off so that the tree stage's hold buffers
stay. Fourth, that last setup repair took one hold path, into ``u_control.settings[119]``, to -10.2 ps in
run 5, so run 6 repairs hold in the same pass.

A full global route from scratch at the end of the stage was tried on run 3's database in a separate session.
It read -23.8 ps of setup and -35.7 ps of hold against -19.4 and +7.6 ps on the routes that the repairs had
seen, so the stage keeps its incremental routes.

Results
~~~~~~~

All runs start from flow 8's placed database, copied into ``/var/cache/hba/cts/build/flow``. The stage figures
are the stage reports (setup at SS, hold at FF, each on its own estimate), and the clock-pin slew and skew come
from ``make clock-report`` on each ``10_global_route.odb``.

==================================  ==========  ==========  ==========  ==========  ==========  ==========
global route                        flow 7      flow 8      run 3       run 4       run 5       run 6
==================================  ==========  ==========  ==========  ==========  ==========  ==========
setup WNS before repair (ps)        -68.6       -37.1       -50.9       -50.9       -50.9       -50.9
hold WNS before repair (ps)         -48.9       -69.4       -36.9       -36.9       -36.9       -36.9
setup WNS (ps)                      +0.4        -2.5        -19.4       +0.5        -4.9        -8.8
setup TNS (ps)                      0           -3.5        -56.8       0           -4.9        -8.8
hold WNS (ps)                       -44.7       -160.0      +7.6        +7.0        -10.2       +12.1
hold TNS (ps)                       -3,794.5    -5,361.6    0           0           -10.2       0
slew and capacitance misses         not read    not read    7           0           0           0
clock pins over 60 ps at TT         not read    35          9           9           0           0
worst clock-pin slew at TT (ps)     not read    204.6       73.6        73.6        55.5        55.5
clk skew at SS, all registers (ps)  not read    264.5       124.2       124.2       124.4       124.4
clk insertion at SS, mean (ps)      not read    528.5       511.3       511.3       511.3       511.3
overflow                            0           0           0           0           0           0
cell area (um2)                     39,552      39,596      39,799      39,803      39,800      39,800
stage time (s)                      1,241       770         1,067       1,149       1,051       1,158
==================================  ==========  ==========  ==========  ==========  ==========  ==========

Run 3 is commit 54d8c92, run 4 e45800c, run 5 f01b64f and run 6 3e1bb63, each on the tree stage of 52b8bc8
with the setup margin of 4dcb40e. That tree stage ended at -14.0 ps setup and +3.5 ps hold on the placement
estimate with 7,919 hold buffers (flow 8: -5.0 ps, +3.5 ps, 7,921). Its clock report on the placement estimate
read no clock pin over 60 ps at any corner (44.3 ps at SS at worst) and 89.0 ps of skew at SS. The worst setup
paths there and at global route run from ``upd_data`` into ``u_ingress.u_buffer``, through seven or eight of the
tree stage's hold buffers. Overflow is the full route's. Flow 7's last incremental route ended in congestion
(GRT-0115), and none of this branch's did.

Run 6 is the database for the detailed route. Its last repair found 9 hold endpoints and 20 setup endpoints,
inserted 12 hold buffers and ended at +10.2 ps setup on the view read back from SPEF, but after the route
that followed, one path is short::

    stage 10_global_route
    setup WNS -8.8 ps, TNS -8.8 ps (global_routing parasitics)
    hold WNS 12.1 ps, TNS 0.0 ps
    Startpoint: upd_data[189] (input port clocked by clk)
    Endpoint: u_ingress.u_buffer.g_entry[2].word[150]$_DFF_P_

Its clock report on the global-route estimate::

    clk   ss  registers 11050  insertion min  448.1 mean  511.3 max  572.5  skew 124.4  p2-p98  45.6  port registers  775, farthest  17.1 from the mean
    clk   tt  registers 11050  insertion min  339.8 mean  391.6 max  449.2  skew 109.4  p2-p98  40.2  port registers  775, farthest  13.3 from the mean
    clk   ff  registers 11050  insertion min  279.2 mean  323.5 max  379.8  skew 100.6  p2-p98  38.6  port registers  775, farthest  12.3 from the mean
    ss  clock pins 11233  over  13  worst   63.6 at u_sketch.u_window.g_entry[1].word[111]$_DFF_P_/CLK
    tt  clock pins 11233  over   0  worst   55.5 at u_sketch.u_window.g_entry[1].word[111]$_DFF_P_/CLK
    ff  clock pins 11233  over   0  worst   52.5 at u_sketch.u_window.g_entry[1].word[111]$_DFF_P_/CLK

Not done or not checked
~~~~~~~~~~~~~~~~~~~~~~~

Setup at global route is 18.8 ps short of its 10 ps margin on one ``upd_data`` path, and each route after a
repair cost the repaired paths up to 19 ps, so setup reaches the detailed route with no margin there. No run
went past the global route, so how the regrouped tree, the hold margin and the locked legalizations
hold up in the detailed route and our extraction is not known. The 12 ps margin rests on flow 7's
global-route-to-extraction spread, which was measured with the kit's layer values rather than the block's.
At SS, 13 clock pins are still over 60 ps on the global-route estimate, and the ECO round splits leaves
on that slow-corner figure (``eco(clock_slew_ps)``), though sign-off judges it at TT. Parent nets of the
regrouped leaves can be long: the leaf of ``report_clk``'s western registers takes its clock 50 um from its
parent buffer, and its input saw 189 ps of slew at FF on the first global route. The tree stage's own setup
figure (-14.0 ps) comes from hold buffers on ``upd_data`` paths; with flow 7's sign-off figure it would put
the stage's loss at -26.5 ps, and its 10 ps margin 36.5 ps above the loss, outside the specification's band.
Each repeated global
route of the same placement moved hold by tens of picoseconds (a full reroute of run 3's database: +7.6 to
-35.7 ps), so one run of each script is a sample, not a bound.

SRAMs on shared leaves (flow 9's netlist)
-----------------------------------------

Flow 9's global route (below, and the routing record) had three clock pins over 60 ps at every corner, all of
them SRAM clock pins that the tree builder had hung on leaves of registers far away::

    tt  clock pins 11248  over   3  worst  201.6 at u_beacon.g_bank[1].u_ram.u_macro/clk

``u_beacon.g_bank[1].u_ram.u_macro`` sat 98.7 um from its leaf buffer ``clkbuf_leaf_11_clk``,
``u_host.g_bank[0].u_lo.u_macro`` 56.2 um from ``clkbuf_leaf_5_clk`` and ``u_sketch.g_bank[2].u_hi.u_macro``
29.1 um from ``delaybuf_43_clk``. The other 18 SRAMs have level chains whose last buffer stands at the pin.
The levelling adds a chain only to an SRAM that reads early against its nearest registers, and these three
did not on the placement estimate.

We tried giving every SRAM that shares its clock net a buffer of its own at its pin, fed from the net above
its leaf, in a scratch worktree on flow 9's placed database (stages 09 and 10 only, 4 threads). It took 11
SRAMs off shared leaves, and the SRAM pins were then clean, but the stage got worse elsewhere:

.. list-table::
   :header-rows: 1

   * - At global route
     - flow 9
     - own SRAM buffers
   * - clock stage setup / hold (ps)
     - +0.9 / +1.6
     - -33.3 / -2.2
   * - global route setup / hold (ps)
     - +8.7 / +4.0
     - +2.3 / +12.0
   * - slew misses
     - 0
     - 10, all on inputs of the leaves regrouped under ``clknet_1_1_0_clk_regs`` (460.2 ps at worst)
   * - clock pins over 60 ps at TT
     - 3 (201.6 ps)
     - 1 (66.0 ps, ``u_control.u_beacon_cfg.u_gate.u_icg/CLK``)
   * - port registers' farthest arrival from the mean, SS
     - 14.8 ps
     - 97.4 ps

The farthest port register moved far outside sign-off's window, so the change was not taken. The SRAM
buffers were added after the regrouping and before the levelling, so they changed the delays that the
levelling and the port-register moves worked from; we did not trace how that reached the port registers
and the ``clk_regs`` leaf inputs. The run also took the later global-route script (its last pass repairs slew,
setup and hold together, with scan flops locked), where flow 9 ran the one before it, and flow 9 regrouped the
same ``clk_regs`` leaves without a slew miss at the end of its global route, so the misses may come from either
change. The three SRAM pins stay open in flow 9, where the ECO round's leaf split
meets them after routing.

Wide branches and SRAM chains (flow 9's placement)
--------------------------------------------------

Flow 9's clock correlation (routing record, Flow 9: clock arrivals) put most of the global route's error on
one net, ``clknet_1_1_0_clk_regs``: one BUFx12 drove the 13 regrouped ``clk_regs`` leaves over 116 x 145 um, and
its routed net left the driver through a via-stacked M3 run, so every leaf came 19 to 24 ps later than
estimated. The same report showed the SRAM level buffers standing at the SRAM's pin, with the whole way from
the leaf on the leaf's net (225 ps of slew at SS on the extraction for ``u_beacon.g_bank[0].u_ram``). Three
changes to the tree stage were run on flow 9's placed database (a worktree of its own, stages 09 and 10, four
threads, flow 9's settings otherwise):

- v1: a tree buffer with more than ``cts(branch_fanout)`` (8) tree-buffer loads over more than
  ``cts(branch_hpwl)`` (150 um) of half-perimeter gets a level of branch buffers, one for each group of at most
  ``cts(branch_group)`` (6) loads within ``cts(leaf_span)``, placed at the group's centre; and each level chain's
  buffers stand evenly on the line from the chain's source driver to its sink.
- v2: the branch buffers stand beside the driver instead, since with v1 the driver's net still spanned
  121 x 195 um with ten loads (the port-leaf moves had hung two late leaves back on it).
- v3: as v2, and the SRAMs are levelled once more after the port registers, since a port leaf moved up a hop
  takes an SRAM on it along: ``u_beacon.g_bank[1].u_ram`` had ended at 419.5 ps against its registers' 475.2
  with no chain.

Only ``clknet_1_1_0_clk_regs`` met the wide-branch rule (15 tree buffers over 121.8 x 194.4 um after the
regrouping; 8 branch buffers). Figures are the stage reports and ``make clock-report`` on each
``10_global_route.odb`` (global route's estimate):

.. list-table::
   :header-rows: 1

   * - At global route
     - flow 9
     - v1
     - v2
     - v3
   * - clock stage setup / hold (ps)
     - +0.9 / +1.6
     - -4.3 / 0.0
     - -14.8 / 0.0
     - -14.8 / 0.0
   * - global route setup / hold (ps)
     - +8.7 / +4.0
     - +8.7 / +0.3
     - +9.5 / +4.1
     - -4.3 / +4.4
   * - clk skew at SS, all registers (ps)
     - 130.7
     - 110.8
     - 109.2
     - 117.4
   * - clk skew, 2nd to 98th percentile (ps)
     - 56.8
     - 47.3
     - 47.0
     - 47.1
   * - port registers' farthest arrival from the mean, SS (ps)
     - 14.8
     - 18.4
     - 13.8
     - 15.6
   * - clock pins over 60 ps at TT
     - 3 (201.6 ps)
     - 4 (196.4 ps)
     - 4 (197.1 ps)
     - 1 (65.4 ps, ``u_control.u_beacon_cfg.u_gate.u_icg/CLK``)
   * - stage time, clock tree / global route (s)
     - 770 / 1,369
     - 833 / 1,445
     - 731 / 1,358
     - 857 / 1,229

v3's one setup miss at the global route is ``upd_valid`` into ``u_ingress.pipeline_idle`` (-4.3 ps, the only
endpoint below zero), a port path. The SRAM ``u_host.g_bank[0].u_lo`` stays 57.1 ps ahead of its 20 nearest
registers at SS in all four, since its own target on the placement estimate (430.4 ps) was as early as it.
Whether the branch buffers remove the global route's error on this net can only be read after a detailed
route. v3 is commit bdd2278 on the branch ``tree``.

v3's global route was then routed in detail with flow 9's stage (12 threads; 7,305 s and 41.6 GB, against
6,588 s for flow 9, with a regression run sharing the machine for its first 15 minutes). The router went from
38,889 violations through 8,458, 7,310, 518, 65, 11, 8 and 5 to 4, which held for three passes before the
twelfth pass cleared them. Our extraction of each detailed route, and ``make clock-correlation`` on each pair
of databases:

.. list-table::
   :header-rows: 1

   * - After the detailed route
     - flow 9
     - v3
   * - setup WNS / TNS at SS (ps)
     - -51.8 / -1,606.0
     - -15.1 / -56.1
   * - hold WNS / TNS (ps)
     - -19.5 / -226.3
     - -10.5 / -151.8
   * - loss against the global route, setup / hold (ps)
     - 60.5 / 23.5
     - 10.8 / 14.9
   * - clock arrival, extraction minus estimate: median, 1st to 99th percentile spread (ps)
     - -40.6, 44.6
     - -34.6, 33.6

``clknet_1_1_0_clk_regs`` no longer appears among the stages whose delay changed most; the largest changes are
now two clock gates' outputs in ``u_report`` (-15.0 and -14.2 ps) and up to +7.4 ps on ``clknet_1_0_0_clk_regs``'s
wires. With a tenth of flow 9's setup loss, v3 is merged into the flow.

The first ECO round then ran on v3's detailed route with flow 9's ``eco.tcl`` (12 threads, 3,244 s and 42.8 GB,
against 4,544 s for flow 9's). It resized 7 cells (flow 9: 181), added 20 buffers in 18 nets (20 in 14) and 321
hold buffers (118), split no clock leaf (flow 9: two, for three clock pins over 60 ps), and routed 710 nets again
(501). Its route went through 2,515, 625, 20 and 0 violations in 18:50, 20:37, 5:36 and 0:35. Our extraction
after it reads -17.8 ps setup on one endpoint, ``upd_valid`` into ``u_ingress.pipeline_idle`` (the port path that
was already -4.3 ps at the global route), and +3.5 ps hold, against -28.2 and -13.7 ps after flow 9's first
round. Both are within the next round's pass rule (setup no worse than -25 ps, hold at least 1 ps), and the
second round, the slew stage and the third round each found no slew, capacitance or clock-pin miss and wrote
their input through (about 4 minutes each). The threshold swap moved 10 cells to SLVT and left setup at -17.8
ps on our extraction (942 of 65,770 cells on SLVT, 1.4%).

``signoff run`` on that finished database, in the branch's worktree without the locked limits beside it and
without ``make views`` (so lock not applicable and rebuilt in error), took about 22 minutes on 12 jobs and ended SIGNOFF
FAIL with 25 checks passed, among them DRC, LVS, routing, clocks, electrical, IR and gate-level simulation.
Setup passed at every corner, worst +4.5 ps at SS in the functional mode (the ``upd_valid`` path that our
extraction reads at -17.8 ps is timed otherwise there). Hold failed at TT and FF in both modes on the scan
input ``scan_in[4]`` into ``u_report.u_fifo.write_select[2]``'s scan input: -2.4 ps at TT and -8.2 ps at FF, 3
endpoints at FF, where our extraction had read no hold below +3.5 ps. The scan inputs' minimum delay of 0 counts
from the reference register ``u_sketch.u_window.g_entry[2].word[95]``, whose clock arrives at 271.3 ps at FF, and
the capturing register's at 305.3 ps, now behind a branch buffer, so the two port buffers' 38.9 ps leave too
little. The record check failed on the
cell area, 10,062 um2 against the recorded 9,729.7 within 195 (the 321 hold buffers), and the throughput goal
stays open at 999.6. Run log: the worktree's ``signoff run`` output, not kept in the repository.

Why our extraction read +3.5 ps there: the routed stages read the constraints before the parasitics, and
sign-off reads them after. The port budgets count from the register that ``at_mean_arrival`` finds nearest the
mean clock arrival when the SDC is read, so those stages picked it on arrivals without wires:
``u_host.c5_found_fields[0]``, whose early clock arrival at FF on the extraction is 287.3 ps, and the path read
+7.8 ps. Read after our extraction, on the same final database, the SDC picks
``u_control.u_statistics.g_count[6].value[30]`` (early arrival at FF 271.2 ps, against 271.3 ps for sign-off's
pick at FF alone), and the stage reads hold -8.3 ps with TNS -13.3 ps, as sign-off's -8.2 ps on three
endpoints, and setup +3.8 ps, against sign-off's +4.5 ps: the -17.8 ps on ``upd_valid`` that the ECO rounds
and the threshold swap had chased was the same misplaced reference, at SS. That register's clock arrives at 271.2 ps early and 312.6 ps late at FF (midway 291.9 ps, the mean
292.0 ps), and the capturing register's late arrival of 305.3 ps lies below the first's late one: the 34 ps
between the two arrivals on the path are the early and late derates on about 290 ps of tree that the two do
not share, not skew. From commit 4e1f8f2 the detailed route, the ECO rounds, the slew stage, the threshold swap
and the finish read the SDC after the SPEF, so that the first ECO round sees and mends such a miss. The clock
and global-route stages still read it before any extraction, on estimated wires, and their hold margins
(``cts(hold_margin)``, ``route(hold_margin)``) stand as set. Sessions: ``flow/hba/final.tcl`` of that commit
on the trial's ``12_vt_swap.odb``, and two short STA sessions on its ``13_final.odb`` in either order; their
logs are not kept in the repository.

The trial's stage logs add up to 230.0 minutes (``scripts/stage_times.py`` on its build folder; the stages up to
detailed placement are flow 9's, copied, and the clock stage and global route ran on four threads beside other
jobs): clock tree 14.3, global route 20.5, detailed route 121.8, first ECO round 54.1, the three rounds that
wrote through 6.6, threshold swap, finish and GDS 3.9. With sign-off and our checks, about 40 minutes on flow 9,
such a build would fit in the specification's five hours; no clean build has measured it.

Flow 9's final tree
-------------------

``make clock-report`` on flow 9's ``13_final.odb`` with sign-off's extraction (``13_final.skew.rpt``; latency is
the clock arrival at a pin, midway between early and late, in ps)::

    pclk  ss  registers    87  insertion min  133.1 mean  142.6 max  144.9  skew  11.8  p2-p98  11.8  port registers   82, farthest   9.5 from the mean
    pclk  tt  registers    87  insertion min   99.7 mean  105.8 max  107.4  skew   7.8  p2-p98   7.7  port registers   82, farthest   6.2 from the mean
    pclk  ff  registers    87  insertion min   80.6 mean   85.0 max   86.2  skew   5.6  p2-p98   5.6  port registers   82, farthest   4.4 from the mean
    clk   ss  registers 11065  insertion min  418.4 mean  456.0 max  529.1  skew 110.7  p2-p98  53.1  port registers  775, farthest  25.1 from the mean
    clk   tt  registers 11065  insertion min  319.5 mean  352.2 max  425.4  skew 105.9  p2-p98  48.9  port registers  775, farthest  28.8 from the mean
    clk   ff  registers 11065  insertion min  264.6 mean  293.2 max  366.2  skew 101.6  p2-p98  48.7  port registers  775, farthest  31.3 from the mean

    clock-pin slew of registers, clock gates and SRAMs, against 60 ps
    tt  clock pins 11248  over   2  worst  158.3 at u_beacon.g_bank[1].u_ram.u_macro/clk

Sign-off's clocks check judged the 11,152 register clock pins at TT (49.8 ps at worst) and the port registers
(24.6 ps from the mean at SS against its 50 ps window), and passed. The two SRAM clock pins over 60 ps, which it
does not judge, are the ones on far leaves that the ECO rounds' leaf split did not reach.

Trial: the clock and global-route stages read their estimate first
------------------------------------------------------------------

Flow 11's clock stage read its worst setup, -14.8 ps, on the port path from ``upd_valid``, and its stage-margin
row missed (``routing.rst``, Flow 11, the release build). Those two stages still read the SDC before any
parasitics, so ``at_mean_arrival`` picked their reference register on arrivals without wires. On branch
``order`` (commit b1f303f) the clock stage estimates the placement's parasitics before it reads the SDC again,
and the global route reads the SDC after its first estimate. Both stages ran on flow 11's detailed placement
(copied; 4 threads each, 564.6 s and 1,202.8 s):

.. list-table::
   :header-rows: 1

   * - Stage report
     - flow 11, SDC read first
     - trial, estimate read first
   * - ``09_clock``: setup WNS / TNS, hold WNS (ps)
     - -14.8 / -14.8, 0.0
     - -5.8 / -22.8, -4.7
   * - ``09_clock``: worst setup path
     - ``upd_valid`` to ``u_ingress.pipeline_idle``
     - ``upd_data[137]`` to ``u_ingress.u_buffer.g_entry[1].word[111]``
   * - ``10_global_route`` before its repair: setup WNS, hold WNS (ps)
     - -65.7, -26.5
     - -80.3, -18.3
   * - ``10_global_route``: setup WNS, hold WNS (ps)
     - -4.3, +4.4
     - -14.4, -2.8
   * - hold buffers of the global-route repair
     - 2,127
     - 2,211

With the reference picked on wires, the clock stage's repair found 532 setup and 4,070 hold endpoints and left
the flow-update inputs at -5.8 ps; against flow 11's sign-off (+6.4 ps) that is a loss of -12.2 ps, which its
10 ps margin would cover by 22.2 ps, inside the band. The global route then ends with ``upd_valid`` into
``u_ingress.pipeline_idle`` at -14.4 ps of setup at SS and -2.8 ps of hold at FF, a loss of -20.8 ps that its
10 ps margin would exceed by 30.8 ps: the miss moves from the clock-tree row to the routing row. The path is
squeezed from both sides at the global route, where the estimate's wire delay is 26% off extraction (RC
correlation, flow 11), while sign-off passed it on flow 11. The trial therefore stays on its branch; whether the
routed result gains can only be read on a full build, which this trial did not run. Logs: the trial's build
folder, not kept in the repository.
