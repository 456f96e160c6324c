Runs
====

One row per flow run that decided something, newest last. Setup and hold are the worst slack over the slow and
fast corners as the flow sees them at the last stage reached (placement or global-route estimates before
routing, our own extraction after it). TNS is the setup TNS. Overflow is the global router's total, DRC the
detailed router's violation count, and area the standard-cell area with its utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - placement, depth 5
     - detailed placement
     - +18.2
     - 0
     - -1.3
     -
     -
     - 38,654 (57%)
     - placement.rst
   * - clock 1, depth 4
     - clock tree, stopped
     - not measured, 388 failing endpoints
     -
     -
     -
     -
     -
     - clock_tree.rst
   * - clock 2
     - clock tree, stopped
     - not measured
     -
     -
     -
     -
     -
     - clock_tree.rst
   * - clock 3
     - clock tree, stopped
     - not measured
     -
     -
     -
     -
     -
     - clock_tree.rst
   * - clock 4
     - clock tree, stopped in hold repair
     - +8.5
     - 0
     - -118.6
     -
     -
     -
     - clock_tree.rst
   * - flow 1
     - clock tree
     - +7.5
     - 0
     - +6.0
     -
     -
     - 39,860 (59%)
     - clock_tree.rst
   * - flow 1
     - global route, repair inside the incremental brackets, stopped
     - +10.0
     -
     - -29.1, not repaired
     - 0
     -
     -
     - routing.rst
   * - flow 1
     - global route, hold repair on its estimate, stopped
     - +10.0
     -
     - -56.8, not repaired
     - 0
     -
     -
     - routing.rst
   * - flow 1
     - global route
     - +8.8
     - 0
     - -56.4
     - 0
     -
     - 39,877 (59%)
     - routing.rst
   * - flow 1
     - detailed route, first pass; the run ended with the session
     -
     -
     -
     - 0
     - 37,963 after the first pass
     -
     - routing.rst
   * - flow 2
     - detailed route
     - -2.3
     - -2.9
     - -48.8
     - 0
     - 0
     - 39,877 (59%)
     - routing.rst
   * - flow 2
     - ECO round, hold repair and incremental route
     - -31.7
     - -60.4
     - -12.1
     - 0
     - 0
     - 39,960 (59%)
     - routing.rst
   * - flow 3
     - clock tree, late port leaves re-parented
     - -8.9
     - -22.2
     - +1.1
     -
     -
     -
     - clock_tree.rst
   * - flow 3
     - global route
     - +5.4
     - 0
     - -109.7
     - 0
     -
     - 39,639 (59%)
     - routing.rst
   * - flow 3
     - detailed route of the first tree, stopped at 50 minutes
     -
     -
     -
     - 0
     -
     -
     - clock_tree.rst
   * - flow 3
     - clock tree, leaf buffers at their sinks
     - +2.8
     - 0
     - +5.4
     -
     -
     - 39,628 (59%)
     - clock_tree.rst
   * - flow 3
     - global route of the second tree
     - -11.8
     - -147.1
     - -55.2
     - not printed; incremental route ended congested
     -
     -
     - routing.rst
   * - flow 3
     - detailed route of the second tree
     - -6.5
     - -37.1
     - -37.2
     -
     - 0
     - 39,653 (59%)
     - routing.rst
   * - flow 3
     - sign-off, all checks, on the detailed route before the ECO round
     - -6.5
     - -37.1
     - -38.1
     -
     - 0 routing; 150 M6.W.2 in the grid
     - 39,387 (59%), cells and SRAMs
     - signoff.rst
   * - flow 3
     - ECO round (8 clock leaves split, 1,476 hold buffers), finishing, GDS
     - -23.7
     - -50.6
     - -31.3
     -
     - 0
     -
     - routing.rst
   * - flow 3
     - sign-off, all checks, on the final database (SIGNOFF FAIL)
     - -23.7
     - -50.6
     - -34.8
     -
     - 0 routing; 3 nets unrouted; 150 M6.W.2 in the grid
     - 39,499 (59%), cells and SRAMs
     - signoff.rst
   * - flow 4 (new grid)
     - detailed route; ECO round stopped on pins without access point
     - -32.3
     - -166.1
     - -36.1
     - 0
     - 0
     - 39,642 (59%), cells and SRAMs
     - power_grid.rst
   * - flow 5 (release build)
     - clock tree, after the re-parenting fix
     - +1.0
     - 0
     - +1.1
     -
     -
     -
     - clock_tree.rst
   * - flow 5
     - global route
     - +8.4
     - 0
     - -66.4
     - 0
     -
     -
     - routing.rst
   * - flow 5
     - detailed route, 27 passes
     - -15.7
     - -29.8
     - -43.0
     -
     - 0
     - 39,555 (59%), cells and SRAMs
     - routing.rst
   * - flow 5
     - ECO round (1,409 hold buffers); route stalled
     - -28.7
     - -46.9
     - -16.1
     -
     - 1,990
     - 39,666 (59%), cells and SRAMs
     - routing.rst
   * - flow 5
     - sign-off, all checks, on the detailed route before the ECO round
     - -15.7
     - -29.8
     - -41.9
     -
     - 0 routing; drc passes
     - 39,289 (59%), cells and SRAMs
     - signoff.rst
   * - flow 6 (flow 5 to detailed route)
     - first ECO round (1,070 new cells, 1,013 of them HB4xp67), 7 passes
     - -37.5
     - -71.5
     - -15.1
     -
     - 0
     -
     - routing.rst
   * - flow 6
     - second ECO round (185 BUFx2), 7 passes
     - -1.0
     - -1.0
     - +2.2
     -
     - 0
     - 39,680 (59%), cells and SRAMs
     - routing.rst
   * - flow 7 (release build, empty folder, commit 9fa9057 to the detailed route)
     - clock tree
     - +1.0
     - 0
     - +1.1
     -
     -
     - 39,522 (59%), cells and SRAMs
     - routing.rst
   * - flow 7
     - global route, after its setup repair
     - +0.4
     - 0
     - -44.7
     - 0
     -
     - 39,552 (59%), cells and SRAMs
     - routing.rst
   * - flow 7
     - detailed route, 9 passes, 8,790 s
     - -1.3
     - -3.0
     - -39.4
     -
     - 0
     - 39,552 (59%), cells and SRAMs
     - routing.rst
   * - flow 7
     - first ECO round, fourth start (three stopped on pins without access point), 8 passes
     - -3.2
     - -9.3
     - -18.0
     -
     - 0
     - 39,634 (59%), cells and SRAMs
     - routing.rst
   * - flow 7
     - second ECO round, second start, 7 passes
     - +0.7
     - 0
     - +3.7
     -
     - 0
     - 39,641 (59%), cells and SRAMs
     - routing.rst
   * - flow 7
     - slew stage (one flop to SDFHx2, 18 nets routed again, 6 passes), threshold swap, finishing
     - +12.5
     - 0
     - +3.6
     -
     - 0
     - 39,641 (59%), cells and SRAMs
     - routing.rst
   * - flow 7
     - sign-off, SIGNOFF OPEN (throughput goal)
     - +12.5 (SS)
     - 0
     - +4.1 (FF)
     -
     - 0 (258 rules)
     - 39,641 (59%), cells and SRAMs
     - signoff.rst
   * - flow 8
     - global route, block parasitics, after its setup repair
     - -2.5
     - -3.5
     - -160.0
     - 0
     -
     - 39,596 (59%), cells and SRAMs
     - routing.rst
   * - regrouped tree, run 3
     - global route, hold repaired on its estimate
     - -19.4
     - -56.8
     - +7.6
     - 0
     -
     - 39,799 (59%), cells and SRAMs
     - clock_tree.rst
   * - regrouped tree, run 4
     - global route, design and setup repair after hold repair
     - +0.5
     - 0
     - +7.0
     - 0
     -
     - 39,803 (59%), cells and SRAMs
     - clock_tree.rst
   * - regrouped tree, run 5
     - global route, scan flops locked in legalization
     - -4.9
     - -4.9
     - -10.2
     - 0
     -
     - 39,800 (59%), cells and SRAMs
     - clock_tree.rst
   * - regrouped tree, run 6
     - global route, slew, setup and hold repaired together last
     - -8.8
     - -8.8
     - +12.1
     - 0
     -
     - 39,800 (59%), cells and SRAMs
     - clock_tree.rst
   * - flow 9
     - global route, skip on a window entry, hold repaired before routing
     - +8.7
     - 0
     - +4.0
     - 0
     -
     - 39,996 (60%), cells and SRAMs
     - routing.rst
   * - flow 9
     - detailed route, 12 threads, 6,587 s
     - -51.8
     - -1,606.0
     - -19.5
     -
     - 0
     - 39,996 (60%), cells and SRAMs
     - routing.rst
   * - flow 9
     - first ECO round, 4,544 s
     - -28.2
     - -352.2
     - -13.7
     -
     - 0
     - 40,013 (60%), cells and SRAMs
     - routing.rst
   * - flow 9
     - second ECO round, 3,205 s (24 slew misses left)
     - +4.5
     - 0
     - +4.9
     -
     - 0
     - 40,022 (60%), cells and SRAMs
     - routing.rst
   * - flow 9
     - slew stage, two nets split, second attempt (DRT-1231 on the first), 3,176 s
     - +6.8
     - 0
     - -23.1
     -
     - 0
     - 40,023 (60%), cells and SRAMs
     - routing.rst
   * - tree v3 (branch ``tree``)
     - global route on flow 9's placement, wide branch buffered, chains spaced
     - -4.3
     - -4.3
     - +4.4
     - 0
     -
     - not read
     - clock_tree.rst
   * - held ECO route (commit c759ba6), trial on flow 9's detailed route
     - first ECO round, 2,194 s over two attempts; sign-off's DRC fails (34 markers on M2.S.6, M4.S.2, M5.S.2)
     - -52.3
     - -1,391.6
     - -15.0
     -
     - 0 (router)
     - 40,013 (60%), cells and SRAMs
     - routing.rst
   * - flow 10, release build on c759ba6
     - stopped in the detailed route once the held route's DRC failed; repeated flow 9 up to there
     - +8.7 (global route)
     - 0
     - +4.0
     -
     -
     - not read
     - routing.rst
   * - tree v3 (branch ``tree``)
     - detailed route on flow 9's placement, 7,305 s; merged into the flow
     - -15.1
     - -56.1
     - -10.5
     -
     - 0
     - not read
     - clock_tree.rst
   * - tree v3 (branch ``tree``)
     - first ECO round on its detailed route, 3,244 s
     - -17.8
     - -17.8
     - +3.5
     -
     - 0
     - 39,974 (60%), cells and SRAMs
     - clock_tree.rst
   * - tree v3 (branch ``tree``)
     - finished (later rounds wrote through) and ``signoff run``: SIGNOFF FAIL on hold at a scan input (-8.2 ps at FF), rebuilt (no views) and record (cell area)
     - +4.5 (sign-off, SS)
     - 0
     - -8.2 (sign-off, FF)
     -
     - 0
     - 10,062 um2 cell area (sign-off)
     - clock_tree.rst
   * - tree v3 (branch ``tree``), finish of commit 4e1f8f2 on its ``12_vt_swap.odb``
     - constraints read after our extraction: setup and hold as sign-off reads them (the old order: -17.8 and +3.5)
     - +3.8
     - 0
     - -8.3 (FF)
     -
     - 0
     - 39,974 (60%), cells and SRAMs
     - clock_tree.rst
   * - flow 11, release build (clean clone of 4e1f8f2)
     - detailed route, 7,192 s; the tree v3 trial's figures up to here
     - -15.1
     - -46.3
     - -10.5
     -
     - 0
     - 39,939 (60%), cells and SRAMs
     - routing.rst
   * - flow 11, release build
     - first ECO round, 2,847 s: 326 hold buffers, one of them a delay cell on a clock-gate enable's port path
     - -43.9
     - -43.9
     - +3.5
     -
     - 0
     - not read
     - routing.rst
   * - flow 11, release build
     - second ECO round, 2,198 s; the slew stage, third round and threshold swap changed nothing
     - +6.4
     - 0
     - +3.6
     -
     - 0
     - not read
     - routing.rst
   * - flow 11, release build
     - ``make signoff`` 17,026.5 s: SIGNOFF FAIL on rebuilt alone (the models were flow 9's), record passing; sign-off +6.4 ps setup at SS, +2.9 ps hold at FF
     - +6.4 (sign-off, SS)
     - 0
     - +2.9 (sign-off, FF)
     -
     - 0
     - 10,063 um2 cell area (sign-off)
     - signoff.rst
   * - estimate before the SDC in the clock and global-route stages (branch ``order``), on flow 11's placement
     - global route; kept on its branch (the stage-margin miss moves to the routing row)
     - -14.4
     - -14.4
     - -2.8
     -
     -
     - not read
     - clock_tree.rst
   * - flow 12, release build on the sweep-base wait (clean clone of f1a9d18)
     - global route, 1,481.8 s; -112.3 ps before its repair, on SRAM write-data paths behind the stage's hold buffers
     - -34.0
     - -67.1
     - -0.3
     - 0
     -
     - 39,830 (59%), cells and SRAMs
     - routing.rst
   * - flow 12, release build
     - detailed route, 5,988.6 s
     - -46.0
     - -634.4
     - -9.9
     -
     - 0
     - 40,095 (60%), cells and SRAMs
     - routing.rst
   * - flow 12, release build
     - first ECO round, two attempts (a pin without an access point): 30 cells changed, 135 hold buffers
     - +3.5
     - 0
     - -7.8
     -
     - 0
     - not read
     - routing.rst
   * - flow 12, release build
     - second ECO round (16 hold buffers) and the slew stage (one net split); the third round and the threshold swap changed nothing
     - +5.9
     - 0
     - +5.0
     -
     - 0
     - 40,115 (60%), cells and SRAMs
     - routing.rst
   * - flow 12, release build
     - ``make signoff`` 19,783.8 s: SIGNOFF FAIL on rebuilt alone (the models were flow 11's), record passing; with the models renewed, SIGNOFF OPEN on the throughput goal alone
     - +5.9 (sign-off, SS)
     - 0
     - +5.0 (sign-off, FF)
     -
     - 0
     - 10,203 um2 cell area (sign-off)
     - signoff.rst
