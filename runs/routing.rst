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
