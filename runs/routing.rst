Routing
=======

The first routing run (flow 1) starts from the clock-tree database of run 5 in ``clock_tree.rst``: 65,043
cells, 59% utilization, +7.5 ps setup and +6.0 ps hold on placement estimates.

Global route
------------

With the kit's track adjustment of 0.25 on every layer from M2 to M7, the global router needed ten extra
iterations and then left no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1043509        239380           22.94%             0 /  0 /  0
    M3             1293566        434716           33.61%             0 /  0 /  0
    M4             1020722        237164           23.23%             0 /  0 /  0
    M5             1339595        361016           26.95%             0 /  0 /  0
    M6             1132287        228995           20.22%             0 /  0 /  0
    M7             1295564        104309            8.05%             0 /  0 /  0
    Total          7125243       1605580           22.53%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1067326 um

No layer was changed, since nothing overflowed and the demand is low on every layer. The route took 3 min
50 s of the stage.

On the global route's estimate setup fell from +7.5 to -21.4 ps (TNS -824.6 ps) and hold from +6.0 to
-29.1 ps. The clock nets are routed now, and the skew that they add shows up in hold above all.

Two repair traps
----------------

The first attempt ran ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` between
``global_route -start_incremental`` and ``-end_incremental``. Setup was repaired, but hold repair on 1,443
endpoints printed nothing after 12 minutes: inside the brackets every change is routed again. We stopped it
and moved the repairs out of the brackets, leaving only the legalization inside, as the flow scripts of the
tool do.

The second attempt repaired setup (-50.2 to +10.0 ps, 117 buffers, 257 cells resized, 214 of them to the fast
threshold). Hold repair on the global-route estimate (1,377 endpoints, -56.8 ps) again printed nothing after
20 minutes, because each hold buffer's new net is global-routed before it is timed. We stopped it. Hold is
now repaired in the ECO round on extracted parasitics, where a new net is timed from its placement estimate.

The third attempt stopped at the fill with ``DPL-0050 No fillers found for SLVTN``: rows that hold
fast-threshold cells need fillers of that implant. The fill now takes the kit's fillers in both thresholds.

Stage result: +8.8 ps setup, TNS 0, hold -56.4 ps (TNS -1,476.6 ps) on the global-route estimate, 65,192
cells, 39,877 um2 (59%), 793 fast-threshold cells (1.2%), no antenna violation (the kit's LEF has no antenna
rules), 10 min 45 s and 3.1 GB.

Detailed route
--------------

The detailed route (``flow/hba/detail_route.tcl``, eight threads, up to 64 iterations) started from that
database. Its first pass took 26 minutes and 34.4 GB at its peak and left 37,963 violations, most of them on
M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    521      0    241      0     61      0     25      0
    EOL                  0   2441      0    568      0    357      0     30      0     10      0      0
    Metal Spacing      120   1038      0   2023      0    650      0    124      0    102      0     16
    Recheck              9   3391      0   2534      0   1078      0    374      0    138      0     37
    Short                0   3579    158   1152     32    668     36    231     16    193      3      7
    eolKeepOut           0  12399      0   1856      0   1538      0    165      0     37      0      5
    Total wire length = 937188 um.
    Total number of vias = 877467.

M2 carries 22,848 of the 37,963 markers while the global router saw it at 23% usage. That run ended with the
session before its second pass was done.

The second run of the stage (flow 2) took the same global route again, since only a comment in its script had
changed, and the same database came out (+8.8 ps, hold -56.4 ps). The detailed route then ran to the end, so
the first pass's count was only the router's starting point and no layer adjustment was needed::

    iteration    0      1      2     3    4    5    6    7    8 to 16   17
    violations   37963  8322   7661  552  72   12   10   10   1         0

    [INFO DRT-0267] cpu time = 13:15:46, elapsed time = 01:57:25, memory = 33000.91 (MB), peak = 36888.63 (MB)
    Total wire length = 935234 um.
    detailed route: 0 violations

The first three passes took 26, 32 and about 20 minutes, and the rest 3 minutes each. The last violation
stayed for nine passes before the router's stubborn-tile passes cleared it, so the ECO round, whose route only
repairs around changed nets, ends after 20 passes (``eco(end_iteration)``).

On our own extraction (``rcx_patterns.rules``) the routed block reads::

    stage 11_detail_route
    setup WNS -2.3 ps, TNS -2.9 ps (extraction parasitics)
    hold WNS -48.8 ps, TNS -1471.2 ps
    Design area 39877 um^2 59% utilization.

Setup lost 11.1 ps from the global route's estimate (+8.8 ps). The worst hold paths all end at the report
port's registers on one leaf of the register tree (``clknet_leaf_13_clk_regs``), for example ``rpt_ready`` to
``u_report.output_valid[1]`` at -48.8 ps. That leaf hangs at the far end of a 100 um net from the buffer
``max_length16792`` and is clocked late against the tree's mean, to which the port budgets count. Hold is
repaired in the ECO round.

ECO round
---------

The ECO round (``flow/hba/eco.tcl``) read the routed stage's SPEF, repaired slew on 14 nets, setup on 6
endpoints (two cells resized) and hold on 699 endpoints with 78 buffers, locked every unchanged cell around the
legalization, and routed the 2,203 touched nets again. The route came back clean in 20 passes (4,891, 1,126,
1,078 ... 13, 0) in 69 minutes, 37.2 GB at its peak::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    final |       0 |      78 |            0 |    +0.2% |  -2.995 |  -2.995 | u_report.output_valid[1]$_SDFF_PP0_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

    stage 12_eco
    setup WNS -31.7 ps, TNS -60.4 ps (extraction parasitics)
    hold WNS -12.1 ps, TNS -14.7 ps

Hold improved from -48.8 to -12.1 ps, but setup fell from -2.3 to -31.7 ps. The worst setup path now runs from
``rpt_ready`` through the new hold buffers to the enable of the clock gate ``u_report.g_output[2].u_gate``, and
the next from ``upd_valid`` to ``u_ingress.pipeline_idle``. Both are port paths whose capture registers sit on
the late leaf that ``clock_tree.rst`` describes, so hold and setup pull on the same paths there. EST-0027 shows
that the resizer timed its new nets with wire-load models, not the placement estimate, because no estimate was
made in that session. The next round must give the resizer a parasitics source after reading the SPEF, and
the late leaf must be fixed in the clock-tree stage first, since no buffer on the data side can satisfy both
checks on those paths. Finishing, the GDS and the first full sign-off run had not been reached when this
record was written.

Flow 3
------

Flow 3 routes the tree of ``clock_tree.rst`` (flow 3). In the ECO round, ``estimate_parasitics -placement``
would have replaced the SPEF on every net, so the round sets the resizer's source to the detailed route
(``est::set_parasitics_src detailed_routing``), which keeps the SPEF on untouched nets and times changed ones
on the incremental global route; ``repair_timing`` does the same on a routed design by itself.

Global route (``build/flow/10_global_route.log``, 649 s, 3.1 GB) left no overflow, with 1,058,180 um of wire
and M3 the fullest layer at 34%::

    stage 10_global_route_before_repair
    setup WNS -25.3 ps, TNS -883.4 ps (global_routing parasitics)
    hold WNS -47.0 ps, TNS -1891.6 ps

    stage 10_global_route
    setup WNS 5.4 ps, TNS 0.0 ps (global_routing parasitics)
    hold WNS -109.7 ps, TNS -4324.4 ps

The worst hold path ends on ``u_host.u_build.report_data[87]``, clocked at 460.4 ps at FF against 286.0 ps at its
launch. Its leaf, ``clkbuf_leaf_12_u_host.u_build.report_clk``, drives 18 registers in two groups 50 um apart
(x from 131 to 190 um), and the global route gives its net 226 um of wire on M2 to M7, against a box of 58 by
10 um. A scan of the tree stage's database found 74 of its 1,321 clock nets with a sink more than 40 um from
the driver. Hold is left to the ECO round, as before.

Flow 3, second tree
-------------------
The tree with its leaf buffers at their sinks (``clock_tree.rst``) went to global route through make. The
incremental route after setup repair ended in congestion (GRT-0116), where trial H's route of the same scripts
had not; the two tree databases differed in one mirrored instance (``optimize_mirroring``, 21,873 against
21,874). That route now runs with ``-allow_congestion`` and leaves the few overfull edges to the detailed
router (``build/flow/10_global_route.log``, 675 s)::

    stage 10_global_route_before_repair
    setup WNS -35.5 ps, TNS -4042.0 ps (global_routing parasitics)
    hold WNS -37.4 ps, TNS -1734.1 ps
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    stage 10_global_route
    setup WNS -11.8 ps, TNS -147.1 ps (global_routing parasitics)
    hold WNS -55.2 ps, TNS -4584.9 ps

On this route's parasitics 33 clock pins on nine nets are over 60 ps at TT, the worst 141.7 ps on
``clknet_leaf_7_u_report.g_output[2].entry_clk`` (20 sinks in a box of 27 by 19 um) and 133.0 ps on
``clknet_leaf_12_u_host.u_build.report_clk`` (two groups 58 um apart). A third trial, S, split each leaf whose
sinks spread over 30 um at its widest gap (45 leaves) before moving the buffers: 4 pins over 60 ps, worst
93.8 ps, but 8,562 hold buffers in the tree stage against 1,741, and -43.8 ps of hold at global route. It was
not taken into the flow in this run, since its stage and route would have had to be rebuilt before the
detailed route could start.

Detailed route of the second tree (``build/flow/11_detail_route.log``) came back clean in 12 passes
(38,395, 9,034, 7,807, 798, 130, 43, 22, 5, 4, 4, 4, 0) in 7,219 s, 38.0 GB at its peak::

    detailed route: 0 violations
    stage 11_detail_route
    setup WNS -6.5 ps, TNS -37.1 ps (extraction parasitics)
    hold WNS -37.2 ps, TNS -2851.6 ps

On its extraction (TT corner, our own rules) 33 clock pins on the same nine nets as at global route are over
60 ps, the worst 122.0 ps on ``clknet_leaf_7_u_report.g_output[2].entry_clk``; at SS the worst is 124.4 ps.

ECO round of flow 3
~~~~~~~~~~~~~~~~~~~

The first start stopped one minute in: with the parasitics source set to the detailed route before
``repair_design``, the resizer built a tree from the global route of every net and stopped on one whose
guides reach one of six pins (``RSZ-0074 ... net10086 ... found route to 1 pins, expected 6``). That line is
gone again; ``repair_timing`` sets the source itself. The round now also splits each clock leaf whose pins see
more than 60 ps at SS (``eco(clock_slew_ps)``) at the widest gap between its sinks and moves each half's
buffer to its sinks' centre. It split eight leaves::

    eco: clock leaf clkbuf_leaf_7_u_report.g_output\[2\].entry_clk split, 10 and 10 sinks, at a gap of 21.1 um
    eco: clock leaf clkbuf_leaf_12_u_host.u_build.report_clk split, 11 and 7 sinks, at a gap of 36.2 um
    eco: clock leaf clkbuf_4_15__f_u_control.settings_clk split, 6 and 2 sinks, at a gap of 50.2 um
    eco: 8 clock leaves split

``clknet_1_1_0_clk_regs`` and ``net17084`` (three pins over 60 ps) drive tree buffers as well as registers and
are left as they are.

RC correlation
--------------
``make rc-correlation`` compares the global route's estimate with our extraction of the same netlist's
detailed route (flow 3: ``10_global_route.odb`` against ``11_detail_route.odb`` and its SPEF). The estimate
comes from its own session on the global-route database: on the detailed-routed database the guides no longer
reach the pins (EST-0026) and the first run of the script read every estimate as zero, which the script now
rejects (seen to fail on a table with the capacitances zeroed). The per-layer values that the flow gives
``set_layer_rc`` stand beside a least-squares fit of extracted R and C to each net's length per layer (and its
via count, for R), over 64,552 routed signal nets (``build/flow/rc_correlation.rpt``)::

    layer    length um     R flow      R fit   R diff    C flow     C fit   C diff
    M2           97474 4.6231e-02 2.9744e-02   +55.4%    0.1845    0.2271   -18.7%
    M3          243681 3.6325e-02 3.1286e-02   +16.1%    0.1540    0.1462    +5.3%
    M4          155228 2.0308e-02 1.8020e-02   +12.7%    0.1894    0.2241   -15.5%
    M5          199911 1.9301e-02 1.8990e-02    +1.6%    0.1716    0.1707    +0.5%
    M6          135748 1.1862e-02 1.1865e-02    -0.0%    0.1761    0.1695    +3.9%
    M7           58589 1.2531e-02 1.2501e-02    +0.2%    0.1470    0.1760   -16.5%
    (R in kohm/um, C in fF/um; diff is flow against fit)

    wire delay, global-route estimate against extraction, 62272 loads on 10933 nets over 20 um
      median error 18.7%, 95th percentile 49.7%, median signed -14.4%

M5 to M7 resistance and M3, M5 and M6 capacitance agree within 6%. The flow's M2 resistance is 55% above the
fit and its M2, M4 and M7 capacitance 16 to 19% below; the global-route estimate of wire delay on nets over
20 um runs 14% below extraction at the median. The fit is over whole nets, so fringe and coupling fall into
each layer's C in proportion to its length. These are first figures; the flow's layer values are not changed
on them yet.

The second start ran to the end (``build/flow/12_eco.log``, 4,382 s, 36.5 GB at its peak). With
``u_sketch.u_window.g_entry[4].word[20]$_DFF_P_/SE`` in ``eco(reroute_pins)`` the route did not stop again.
The round repaired slew on 12 nets (11 buffers), inserted 1,476 hold buffers, routed 3,132 nets again and came
back clean in 8 passes (6,875, 1,482, 1,293, 66, 20, 17, 17, 0)::

    stage 12_eco
    setup WNS -23.7 ps, TNS -50.6 ps (extraction parasitics)
    hold WNS -31.3 ps, TNS -237.5 ps

Hold TNS fell from -2851.6 to -237.5 ps, but the worst hold and setup paths are still negative: the repair
timed the split clock leaves and every changed net on the incremental global route, which the extraction
after the route does not bear out. Finishing (``13_final``) wrote the database, DEF, netlist and GDS.

Flow 5, the release build
-------------------------
Flow 5 is built by ``make`` from a clean checkout of commit 2ed8396 (the flat-vector RTL, 46,134 synthesized
cells, and the grid of flow 4), in a build folder that started empty. After the tree fix in ``clock_tree.rst``
the tree stage ended at +1.0 ps setup and +1.1 ps hold. The global route left no overflow (23.6% of the
capacity used, 1,066,169 um) and read +8.4 ps setup and -66.4 ps hold (TNS -4,498.8 ps) after its setup
repair; hold is left to the ECO round.

The detailed route needed 27 passes to end clean, in 10,959 s at 38.8 GB, against 9 passes for flow 4. The
violation counts were 37,413, 8,857, 7,288, 491, 49 and 30, then 3 at pass 7, 2 from pass 11 and 1 from pass 20,
the last on M3 and M4 (one spacing marker on each layer and a short on M4). Passes on a few markers still took
one to seven minutes each, since every pass initializes its tiles over the whole die. Our extraction of the
routed block::

    setup WNS -15.7 ps, TNS -29.8 ps (extraction parasitics)
    hold WNS -43.0 ps, TNS -3148.7 ps
    Design area 39555 um^2 59% utilization.

The ECO round added 1,409 hold buffers and routed 2,925 nets again. Its detailed route stopped three times in
its first pass on pins without access point, each time within minutes: ``u_report.u_fifo.g_entry[0].word[42]``
and ``u_sketch.c5_word[137]`` (SE pins, both named in the first stop, of which the retry took only the last) and
``u_sketch.c4_word[31]`` (SI). The fourth start, the last that ``eco(route_attempts)`` allows, passed its first
two passes (7,817 and 3,132 violations). A retry should take up every pin that a stop names, not only the last.
It then stalled: from its twelfth pass to its twentieth and last (``eco(end_iteration)``), every pass ended on
the same 1,990 violations (shorts, spacing and end-of-line markers on M1 to M7, most on M2 and M3), and the
stage saved that database. Its extraction read -28.7 ps setup (TNS -46.9 ps) and -16.1 ps hold (TNS -53.8 ps),
so the round did repair hold, but its route is not usable. Sign-off therefore judged flow 5's routed database
before the round (``signoff.rst``). Why the route stalls is not yet known; the DRC report of the round is in
the build folder and has not been read.

Flow 5's stalled round, read afterwards: the clock-split loop of ``eco.tcl`` reused the variable that named the
stage, so the round wrote its DRC report, extraction and stage report under the name of the last clock buffer it
split (``clkbuf_leaf_13_u_host.u_build.report_clk.drc.rpt`` and so on); that is why no ``12_eco.spef`` was found.
The report holds the 1,990 markers: 840 shorts, 660 end-of-line keep-outs, 352 metal spacings, 91 end-of-line
spacings, 35 cut spacings, 11 cut shorts and one corner spacing. 1,944 name two nets. Against the cells that
the round added or changed (found by comparing the instances of ``11_detail_route.odb`` and ``12_eco.odb``:
1,466 new, 37 resized, 7 moved), 1,569 markers pair a net that the round routed again with one that it kept,
29 pair two rerouted nets and 161 two kept ones; half of the markers lie within 1.2 um of a new cell and 90%
within 6.1 um.

Flow 6: ECO rounds on flow 5's routed database
----------------------------------------------
Flow 6 is flow 5's build folder up to the detailed route, taken over unchanged: in a checkout of commit 3251693
synthesis ran again (``design.json`` had changed for a bench run) and wrote a netlist identical to flow 5's
(same MD5), and the inputs of every later stage up to ``11_detail_route`` were unchanged, so make ran none of
them. Only the ECO rounds ran anew, with the ``eco.tcl`` of commit 8885ed5:

- a route that stops on a pin without access point ends the stage (exit code 3, the pin in the stage's
  ``.retry_pins``), and make starts the stage again from its input database, so that no stopped route's wires
  stay in the database;
- the first round's hold repair may use the HB delay cells, which the kit bars; the second round keeps to BUFx2;
- the stage name is no longer overwritten.

The lines that choose the second round's cells (``eco(second_hold_cells)``) were added after the first round had
run. They do not act in the first round, so its database was marked current (``touch``) rather than built
again for the new MD5 of ``eco.tcl``; a build from an empty folder runs it with them.

The first round (``12_eco``, 4,529 s, 38.9 GB at its peak) split six clock leaves (among them both report_clk
leaves of flow 5's clock-slew miss), repaired slew on 37 nets (50 buffers) and setup on 3 endpoints, and found
798 hold endpoints. ``repair_timing -hold`` reports 126 insertions, but these are chains: the round added 1,013
HB4xp67 cells, and 1,070 cells in all. Hold repair estimated -6.8 ps at its end (an SRAM's ``wd_in``). It routed
2,200 nets again and did not stop on any pin; the route ended clean after 7 passes (5,792, 1,009, 867, 46, 8, 8,
0), where flow 5's first pass had also met about 2,000 markers at 30% of the die and then stalled. Whether the
fewer new cells or the clean start made the difference is not separated. Passes 1 and 2 took about 20 minutes
each over the whole die. Its extraction::

    stage 12_eco
    setup WNS -37.5 ps, TNS -71.5 ps (extraction parasitics)
    hold WNS -15.1 ps, TNS -81.5 ps

The setup miss is an HB4xp67 that hold repair put on ``rpt_ready``'s path to the enable of
``u_report.g_output[1].u_gate.u_icg``: it drives 6.7 fF and took 161.6 ps at SS, while hold repair weighs a
buffer's delay at the endpoint pin's load. Hence the second round's BUFx2.

The second round (``12_eco2``, 4,239 s, 38.1 GB) split one more clock leaf, repaired setup by resizing 8 cells
and one pin swap (estimated +8.4 ps), found 147 hold endpoints and inserted 185 BUFx2 (estimated +5.0 ps, the
margin). It routed 396 nets again and ended clean after 7 passes (1,156, 355, 349, 8, 1, 1, 0)::

    stage 12_eco2
    setup WNS -1.0 ps, TNS -1.0 ps (extraction parasitics)
    hold WNS 2.2 ps, TNS 0.0 ps
    Design area 39680 um^2 59% utilization.

The one setup endpoint is ``u_ingress.op`` from ``u_ingress.u_buffer.head_select[2]``, the path that flow 5
already missed by 15.7 ps.

Hold at the fast corner: one SPEF read for two corners
------------------------------------------------------
Flow 6's sign-off missed hold at FF by 0.18 ps on three ``upd_data[195]`` paths where our extraction had read
+5.4 ps. The ECO rounds, the threshold swap and finishing read our extraction with one ``read_spef`` and no
corner, in a session with the slow and the fast corner loaded. ``make spef-read-compare-estimate`` times one
database on one SPEF, read once without a corner and once for each corner, in a session each. On the release
build's clock-tree database (flow 7, ``09_clock.odb``), with its placement estimate written as SPEF::

    spef_read_compare once corner ss: setup WNS -6.63 ps, hold WNS 23.97 ps
    spef_read_compare once corner ff: setup WNS 138.34 ps, hold WNS -3.49 ps
    spef_read_compare corners corner ss: setup WNS -6.63 ps, hold WNS 23.97 ps
    spef_read_compare corners corner ff: setup WNS 130.90 ps, hold WNS 1.06 ps

The slow corner is the same either way; the fast corner moves by 4.5 ps in hold and 7.4 ps in setup, and only
the reading for each corner agrees with the stage's own estimate (hold +1.1 ps in ``09_clock.rpt``). On flow 7's
detailed route with its extraction (``make spef-read-compare``, ``11_detail_route.odb``)::

    spef_read_compare once corner ss: setup WNS -1.28 ps, hold WNS -21.33 ps
    spef_read_compare once corner ff: setup WNS 139.71 ps, hold WNS -39.36 ps
    spef_read_compare corners corner ss: setup WNS -1.28 ps, hold WNS -21.33 ps
    spef_read_compare corners corner ff: setup WNS 131.91 ps, hold WNS -39.56 ps

There the worst fast-corner hold moves by only 0.2 ps, but the first ECO round's own report, which reads the
same file once for each corner, gives hold TNS -3,147.7 ps against the stage report's -2,786.1 ps read once:
the error is per endpoint and has either sign. The ECO
rounds (on our extraction), the threshold swap, finishing and the clock report now read the extraction once for
each corner, as they already did with sign-off's parasitics. The detailed route's stage report still reads its
extraction once: changing that script would run the three-hour route again, so its fast-corner figures
carry the same error, and the ECO round reads the file afresh.

Flow 7, the release build
-------------------------
Flow 7 is ``make flow-eco`` in a clean checkout of commit 9fa9057, in a build folder that started empty; the
checkout then took the later commits of this record (the SPEF read for each corner, the threshold swap's hold
phase, the second ECO round's pass-through) before the ECO stages began, and no input of an earlier stage
changed. Stage times on 8 threads (``build/flow/*.log``): synthesis 51 s, floorplan to detailed placement
6 minutes, clock tree 674 s, global route 1,241 s, detailed route 8,790 s at 38.7 GB.

Synthesis, placement and the clock tree gave the figures of flow 5 (clock tree +1.0 ps setup, +1.1 ps hold),
but the global route did not: 1,068,618 um of wire against flow 5's 1,066,169, and +0.4 ps setup and -44.7 ps
hold after its repair against +8.4 and -66.4, with no input of the stage changed. The global route and its
repair run on four threads. Run again by hand on flow 7's own clock-tree database (1,374 s, 3.1 GB), the stage
wrote a database byte for byte the same as the first (MD5 e7dd57df), so the stage repeats, and the difference
from flow 5 came from its input; flow 5's clock-tree database is no longer kept to compare. The global route
left no overflow (23.6% of the capacity used).

The detailed route ended clean after 9 passes (38,871, 8,579, 7,283, 590, 66, 13, 6, 6, 0), against flow 5's
27. Passes 0 and 1 took 31 and 42 minutes. Its extraction::

    stage 11_detail_route
    setup WNS -1.3 ps, TNS -3.0 ps (extraction parasitics)
    hold WNS -39.4 ps, TNS -2786.1 ps

The first ECO round, reading the extraction for each corner, found 637 hold endpoints (-36.5 ps, TNS
-3,195.2 ps) and left -4.5 ps at its end on ``u_ingress.u_buffer.g_entry[2].word[124]`` from ``upd_data[163]``
(RSZ-0064). That path has +93.9 ps of setup at SS, so delay on it would not cost setup; its capture clock at FF
arrives 62.8 ps after the port budget's reference pin, through input-buffer entry 2's five level buffers and a
leaf buffer (``clkbuf_4_7__f_u_ingress.u_buffer.g_entry[2].entry_clk``) whose stage takes 50.0 ps at FF and
50.7 ps at SS, so mostly wire. Its route stopped twice on pins without access point that it had not touched:
after 699 s on ``u_host.c4_word[114]/SE`` and ``u_sketch.u_window.g_entry[1].word[99]/SI``, and after 3,858 s,
in its third pass (4,141 and 825 violations in the first two), on ``u_control.u_epoch_cfg.value[8]/SI``. Each
stop started the stage again from the routed database with those nets taken up as well, as ``eco.tcl``
provides; the second stop cost an hour.

The stopping pins were not beside the round's changes. A copy of ``eco.tcl`` cut after the wires are taken
up, run again on flow 7's routed database (it made the same repair: 793 new, resized or moved cells, 1,560
nets), measured each stopping pin's cell against the nearest changed cell: ``u_control.u_epoch_cfg.value[8]``
0.27 um (the next row), the other four 3.8 to 7.4 um, and none of the five nets had been taken up. Routing
again the nets of the cells beside the changes would therefore not have prevented four of the five stops;
that change was written, not run, and withdrawn. The stops come in the router's later passes, where a worker
that rips up a kept net finds no access point for its pin among the new wires around it; why, is open.

The fourth start of the first round routed clean: 8 passes (4,142, 826, 730, 26, 13, 12, 12, 0), 5,802 s and
38.7 GB, about an hour of it in the first three passes. Its extraction (``build/flow/12_eco.rpt``, read for
each corner)::

    stage 12_eco
    setup WNS -3.2 ps, TNS -9.3 ps (extraction parasitics)
    hold WNS -18.0 ps, TNS -48.9 ps
    Design area 39634 um^2 59% utilization.

The worst hold endpoint is ``u_control.settings[10]`` from ``u_control.u_beacon_gap.value[10]`` at FF (its
capture clock passes two delay buffers and a settings clock gate, its launch clock one); the next are the
input-buffer entry 2 paths again (-6.6 and -5.8 ps at ``word[127]`` and ``word[146]``). The second round had
started when this record was written. Its end follows below.

The second round's first start stopped in its first pass on ``u_host.c4_word[114]/SE``, the first round's
first stop, although that net had been routed again and routed clean in the first round. A pin therefore keeps
its missing access point into the next round, and each of the first round's five stops could cost the second
an attempt of up to an hour. We stopped that start after 12 minutes, and a round now begins with the pins that
the round before it stopped on (``Makefile``, ``eco_stage``). The second start, with the five pins' nets taken
up as well, ran through: 102 hold buffers, 218 nets routed again, 7 passes (865, 366, 344, 12, 8, 8, 0),
5,409 s and 39.2 GB, the first two passes 28 and 23 minutes::

    stage 12_eco2
    setup WNS 0.7 ps, TNS 0.0 ps (extraction parasitics)
    hold WNS 3.7 ps, TNS 0.0 ps
    Design area 39641 um^2 59% utilization.

The threshold swap took 20 cells of the worst setup paths to SLVT (setup +12.5 ps, hold unchanged at +3.7 ps),
and its hold phase had nothing to do, since hold was above its 3 ps margin. Finishing wrote the database and
GDS, and ``make signoff`` judged them (``signoff.rst``, fifth run). Hold passed at every corner, and the only
new miss was slew at SS on one net::

    load_slew16778/A                      320.00  367.27  -47.27 (VIOLATED)
    wire16777/A                           320.00  366.70  -46.70 (VIOLATED)
    u_host.u_build.report_data[149]$_DFF_P_/QN  320.00  345.16  -25.16 (VIOLATED)

Our extraction reads the same figures. The scan flop ``u_host.u_build.report_data[149]`` (SDFHx1) drives
26.6 fF through its QN, the inputs of two BUFx6f that ``repair_design`` had put on the net and about 35 um of
wire. The second round found these three misses at its start, and its ``repair_design`` reported them repaired
with no cell changed: on a routed database it times a net by wire-load models (EST-0027), and by those the net
passes. Footprint-preserving swaps do not reach the limit (the flop at SLVT 323 ps, the two buffers at SLVT as
well 324 ps), while SDFHx2 gives 226 ps.

A slew stage (``flow/hba/slew_eco.tcl``, ``12_slew``) now follows the ECO rounds. It reads the misses on the
extraction, gives each driver the smallest larger cell of its family that brings every pin of the net within
``eco(slew_margin)`` (15%) of the limit with setup and hold no worse, lets only those cells move and routes their
nets again, with the retry on pins without access point of the ECO rounds. The kit bars SDF* cells for
synthesis, so a barred pattern that the driver itself matches does not bar its family. Its first run stopped in
detailed placement (DPL-0036) because a variable of the slew loop overwrote the list of unchanged cells, so that
every cell was free to move; corrected, it moved one cell and routed 18 nets again (the net of the flop and
the five pins that the second round had started with). Even so the route took 6 passes (403, 211, 202, 10, 10,
0) and 4,320 s at 38.6 GB, of which the first two passes took 26 and 23 minutes over the whole die::

    slew: u_host.u_build.report_data\[149\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L, worst slew on _08066_ 367.3 -> 226.2 ps
    stage 12_slew
    setup WNS 0.5 ps, TNS 0.0 ps (extraction parasitics)
    hold WNS 3.6 ps, TNS 0.0 ps

The threshold swap then gave +12.5 ps setup again, and sign-off passed every check but the throughput goal
(``signoff.rst``, fifth run).

Flow 8, with the block parasitics
---------------------------------
Flow 8 is ``make flow-eco`` in a clean checkout of commit 0888868, in an empty build folder: the block's fitted
layer values (RC correlation of flow 7, above), the detailed route's per-corner report and the slew stage. Its
global route (770 s) left no overflow and 1,056,873 um of wire, and after its repair read -2.5 ps setup and
-160.0 ps hold. The worst hold endpoints are report registers of the host stage, such as
``u_host.u_build.report_data[87]``, whose capture clock leaf ``clkbuf_leaf_0_u_host.u_build.report_clk`` takes
140.3 ps and its wire to the register another 67.5 ps at FF. These are the report_clk leaves that the ECO rounds
split in flows 5 to 7; with the fitted capacitance they read far slower before routing. The detailed route was
running when this record was written, so whether the block values help or hurt after routing is not known yet.

RC correlation of flow 7
------------------------
We ran the two sessions of ``make rc-correlation`` by hand on the release build's databases of flow 7, the
estimate on ``10_global_route.odb`` and the extraction on ``11_detail_route.odb`` with the routed stage's
SPEF, each on four threads (about a minute and 1.8 GB each). With the kit's values the figures are those of
flow 3 within a point::

    layer    length um     R used      R fit   R diff    C used     C fit   C diff
    M2           96789 4.6231e-02 2.9738e-02   +55.5%    0.1845    0.2261   -18.4%
    M3          239697 3.6325e-02 3.1287e-02   +16.1%    0.1540    0.1457    +5.7%
    M4          152475 2.0308e-02 1.8021e-02   +12.7%    0.1894    0.2228   -15.0%
    M5          199776 1.9301e-02 1.8990e-02    +1.6%    0.1716    0.1741    -1.4%
    M6          139981 1.1862e-02 1.1864e-02    -0.0%    0.1761    0.1718    +2.6%
    M7           63608 1.2531e-02 1.2500e-02    +0.2%    0.1470    0.1879   -21.7%
    V1          183104 1.7200e-02 1.7481e-02    -1.6%
    V2          402703 1.7200e-02 1.7726e-02    -3.0%
    ...
    V6            4208 8.2000e-03 8.6309e-03    -5.0%

    wire delay, global-route estimate against extraction, 62742 loads on 10985 nets over 20 um
      median error 18.5%, 95th percentile 48.6%, median signed -14.5%

The fitted resistance is the extraction rules' own (M2 0.0297125 kohm/um in ``rcx_patterns.rules``), and the
R fit leaves 0.1% at the median net. Capacitance depends on a net's neighbours, so its fit leaves 11.7% at
the median net. The kit's vias are 1.6 to 5.0% below the fit.

The fitted values are now block settings (``parasitics`` in ``flow/hba/setup.tcl``), which
``flow::set_parasitics`` applies after the kit's. The estimate session writes the values that the tool was
given, read back after ``flow::set_parasitics``, and ``rc_correlation.py`` compares the fit with those. It
refuses a table without them, and flow 7's first estimate table, written before the change, failed with
``rc correlation: no R or C given to the estimate for M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6``. We then ran the
estimate session again with the block values, on the same global-route database, and compared it with the
same extraction table:

=============================== ============ ============
Flow 7, nets over 20 um          kit values   block values
=============================== ============ ============
Largest layer difference         55.5%        0.0%
Wire delay error, median         18.5%        27.0%
Wire delay error, 95th pct.      48.6%        51.5%
Wire delay error, median signed  -14.5%       -25.6%
=============================== ============ ============

The layer values now meet the specification, and the wire delay is further from it. The kit's high M2 to M4
resistance had hidden part of a shortfall that does not come from the layer values. On the 6,982 two-pin nets
over 20 um, the global route with the fitted values gives R within 0.5% and C within 0.8% of extraction at the
median (its length is 0.6% over the route's), yet the estimated delay is 16.6% short. We computed Elmore delays
from both networks, the estimate written by ``estimate_parasitics -global_routing -spef_file``. The
estimate's agree with a distributed line, R times half the wire capacitance plus the pin capacitance (ratio
1.00 at the median). Our extraction's are 16% above it, because it gives each wire segment's capacitance to one
node of the segment, mostly the one toward the load. Along the path to the load, the capacitance sits at 0.54
to 0.75 of the resistance from the driver, where a uniform line has 0.5. The fewer segments a net has, the
more this adds (on 3,000 of these nets): 1.42 for one to four segments, 1.28 for five to eight, 1.19 for nine
to 16 and 1.07 above. Merging of series resistors is not the cause, since an extraction with ``-max_res 0``
(996,169 segments against 774,194) moved the median signed error only from -25.6 to -25.4%.

The 95th percentile is scatter from load to load. One factor on every estimated delay (computed on the same
tables) brings the median signed error to +0.5% at 1.35, but the median error stays at 14.7% and the 95th
percentile rises to 63.4%. Only 21.8% of the loads are within 15% with the block values (39.7% with the kit's),
where the specification needs 95%. The worst 5% (3,138 loads, 2,151 of them estimated short) hold 1,026 scan
enable pins, a third of them against a sixth of all loads, and 496 loads with less than 1 ps of extracted
delay. The worst is ``u_ingress.op[47]$_DFF_P_/SE`` on ``net15746`` (51 loads, 49 um routed on M2 to M5),
16.6 ps estimated and 1.1 ps extracted, since the route reaches that pin through 67 ohm and the global route's
tree, with the kit's values, through 445 ohm. Across the worst tenth of loads (kit values) the path resistance
to the pin differs by a factor over 1.5 in 45% of the cases, against 4% for the rest. The layers do not
separate them, since the global route's layers differ from the route's on more than a fifth of the length for
48% of the worst tenth and 46% of the rest. The global route has 46% of the route's V2 cuts and 29% of its V3
cuts, and vias carry 31% of the extracted resistance of nets over 20 um. The clock setting
(``set_wire_rc -clock -layer M5``) plays no part here, because the global route's estimate takes the layer
values for every net and only signal nets are compared.

Per-layer values alone cannot meet the delay targets. The estimate would need the extraction's segment
model (a factor of 1.07 to 1.42 per net by its segment count) and the route's tree near the pins, which the
global route does not give. Until then the block values leave the global route's wire delays 25.6% short at
the median, against 14.5% with the kit's, and the stage margins (the specification's second flow result) must
cover that from the next build on. The placement estimate (``set_wire_rc -signal``) keeps the kit's
3.23e-02 kohm/um and 0.1733 fF/um, where the fit weighted by flow 7's routed length gives 2.171e-02 and
0.1811. Neither a flow with the block values nor sign-off's own extraction has been compared yet.

ECO route cost
--------------
Flow 7's ECO stages routed a few nets again and still spent about an hour in the detailed route, most of it
in passes 0 and 1 (the release build's ``build/flow/*.log``, eight threads, with the violations left after
each pass in parentheses):

====================  ===========  ==========  ==============  =============  =============  ==========
stage                 nets routed  pin access  pass 0          pass 1         pass 2         all passes
====================  ===========  ==========  ==============  =============  =============  ==========
``11_detail_route``   all          3:08        30:43 (38,871)  42:06 (8,579)  29:00 (7,283)  2:21:04
``12_eco`` attempt 3  1,563        3:55        24:25 (4,141)   24:22 (830)    stopped
``12_eco2``           218          3:43        27:43 (865)     28:44 (366)    7:48 (344)     1:20:58
``12_slew``           18           3:51        25:50 (403)     22:41 (211)    3:38 (202)     1:03:51
====================  ===========  ==========  ==============  =============  =============  ==========

When nets in the database have wires, the router makes its passes 0 to 2 incremental: a net with wires
is kept and only nets without wires are routed. Each of these passes still cuts the whole die into tiles of 7 by 7
gcells and sets up each tile (its nets, grid and rule checker) before it finds nothing to route there. Pass
1 sets up every tile again, since the router treats every tile as having a violation up to pass 1. From pass
2 on, a tile without violations is skipped. Passes 0 and 1 therefore cost the same whether a stage routes 18
nets or 1,563. ``help detailed_route`` offers no region or box option (``-box`` belongs to
``detailed_route_debug``), and ``-droute_end_iter`` only cuts the later passes.

We measured this on a small design built with ORFS in the build folder of this work (``build/orfs``,
scripts in ``build/exp``, neither part of the repository): 36 copies of ORFS's asap7 ``gcd`` in a chain,
12,727 instances on a 96 by 96 gcell grid, so 196 tiles a pass, two threads. After a full route and fill, an
ECO took away the fill, put a buffer on one net and resized three cells in a 4 by 4 um box, locked and
legalized as ``eco.tcl`` does, destroyed the wires of the 8 nets touched and ran the incremental global
route. With the router's debug lines (``set_debug_level DRT autotuner 1``) every tile of passes 0 and 1 took
between 0.8 and 2 s, the far corner as well as the box; in pass 2, 4 of 225 tiles did any work::

    [DEBUG DRT-autotuner] worker (0.000 0.000) (3.990 3.990) time 0.845860651 prev_#DRVs 1 curr_#DRVs 0
    pass 0: 196 tiles, 196 over 0.05 s, 420.8 s in all
    pass 1: 196 tiles, 196 over 0.05 s, 461.5 s in all
    pass 2: 225 tiles, 4 over 0.05 s, 12.0 s in all

===============================================  ===========  ============  ===========  ===========  ==========
run                                              pin access   pass 0        pass 1       later        all passes
===============================================  ===========  ============  ===========  ===========  ==========
full route from the global route                 2:14         5:00 (2,240)  6:15 (198)   4:11         15:29
no change, same session after the full route     4:17         3:38 (0)                                3:38
no change, new session                           2:43         4:08 (8)      3:59 (8)     1:27         9:35
ECO, new session                                 2:38         3:40 (13)     3:59 (8)     1:42         9:22
ECO, same session after the no-change route      2:47         3:33 (8)      3:57 (0)                  7:30
ECO, new session, single steps                   2:55         3:10 (13)     0:11 (3)     1:10         4:31
===============================================  ===========  ============  ===========  ===========  ==========

A second ``detailed_route`` in the same session, as ORFS runs it after ``repair_antennas``, is not
incremental in any other way: it reads every net's wires again, redoes pin access for the whole block and
sets up every tile in passes 0 and 1 (196 tiles each, 410.4 and 453.1 s). It was faster above because the
route before it had cleared 8 violations that a new session finds when it reads the routed database
back (spacing of ``clknet_0_clk`` and ``clk`` to ``VDD`` and ``VSS`` on M1 and M2), which the route that
wrote the database had not reported. Running the first ECO round in the detailed route's session would
therefore save the database write and read and those violations, not the passes over the whole die, so we
do not propose it.

The one setting that helped is the router's single-step mode (``detailed_route -single_step_dr``, then
``drt::step_dr`` for each pass and ``drt::step_end``). Pass 0 runs incremental as before, over the whole
die. The next passes are the router's repair passes (its passes 3 to 22, without pass 17, which rips up
every net). With 100 violations or fewer these work on tiles around the violations and the guides of their
nets, so pass 1 took 11 s instead of 3:59 and the ECO's passes 4:31 instead of 9:22 (7:40 against 12:12 for
the whole session, 3.8 GB at its peak). ``eco.tcl`` and ``slew_eco.tcl`` now route this way, with the
DRT-1231 retry unchanged. Their proc, read from ``eco.tcl`` into the small design's session, routed the same
ECO in 5:08 with 0 violations and no unrouted net. Over a 12 by 12 um box around the change the router's own check (``drt::check_drc``) finds
11 markers after the single steps (also after the proc), 8 after the default route and 12 on the database before the ECO, most
of them end-of-line keep-outs at the same places on the same M2 wires.

On the block a pass over the whole die costs about the same per tile as on the small design: pass 0 of the
full route took 3.1 cpu s per tile (13,981 s over 4,452 tiles) against 3.0 here, and passes 0 and 1 of the
ECO stages 2.3 to 3.0 against 2.2 and 2.4. With 23 times the tiles, passes 0 and 1 take 23 to 29 minutes
each on eight threads. Single steps save pass 1, 23 to 29 minutes a stage, when pass 0 leaves 100 violations
or fewer. Flow 7's stages left 403 to 4,141, and with more than 100 the first repair pass again sets up
every tile, so on such rounds we expect little saving. Pass 0 itself stays a pass over the whole die
whatever we set.

``detailed_route -no_pin_access`` stopped openroad on the same ECO in a new session (signal 6 in
``GuideProcessor::coverPins``, 6 s in), so pin access stays, 2:38 here and 3:43 to 3:55 on the block.

Not checked: the new route on the block (a block route needs 37 GB), and whether the 403 violations of
``12_slew``'s pass 0 (60 spacing markers on M1 and 143 on M2 for 18 nets) are the read-back violations seen
here. ``drt::check_drc`` over the whole small die took 9.6 GB and found 121 markers after the single steps,
and the routed database before the ECO was not checked over the whole die. The small design's timings come
from a shared machine with load averages between 8 and 18 on 15 cores.
