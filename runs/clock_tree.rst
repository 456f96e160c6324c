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
of a port register hangs more than about 40 um from its driver, then route again. It is not done yet.
The first run of this report, before ``write_spef``/``read_spef`` was added, timed the tree without wires
(insertion mean 314 ps) and is not used.
