Design review
=============

The plan was reviewed by reading it against the requirements alone, for ordinary operation, for limits, errors
and mode changes, and against its budgets. A second reading of the plan added four cases. Each finding below was
shown with a worked case. The fix is in the specification and the RTL, and the last column names the test or
run that shows that it holds, and the last its result. The results are those of sign-off's bench check, ``make
model``, ``make model-faults`` and ``make formal`` on the frozen RTL, except that DR3 and F1 give sign-off's bench
run ``bench`` on the RTL with the skip on a window entry (commit 1eafa55). Every bench run named here passes, and
the window models pass with each faulty variant stopping on its counterexample.

The skip on a window entry changes the forwarding rules of the plan, so it was read again in the same way, against
the requirements, the plan, the block specification and the byte-mask forwarding of "Superscalar and
Out-of-Order Execution" (section "Load/store ordering and memory disambiguation"). Rows F2 to F4 give what we
found. Their figures come from sign-off's bench check on commit 949f3ca (``--out /var/cache/hba/review/bench``),
``make model``, ``make model-faults`` for the fault without the pin, and copies of the RTL in the build folder that
were changed for one experiment each and are not kept.

Row E1 was found in a reading of the released design against the interface specification's epoch rules. Its
figures come from sign-off's bench check on main and on a scratch copy with the ingress of commit 6eb3b80.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 20 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR1
     - ``upd_valid`` is high every cycle when the epoch advances. Flushes could enter only in slots without an
       update, so none enters, and a host of the old epoch is never reported while the load lasts.
     - high
     - Flushes take every empty slot, and while a sweep has indices left the front end gives one slot in 16 to
       it, about 16,400 cycles a sweep and 1,024 update slots an epoch.
     - bench run ``epoch`` (every old-epoch host reported, sweep length and rate printed)
     - pass: the sweep took 1,024 update slots (``STAT`` 10) and every old-epoch host was reported, sweep of 16,414 cycles at 936.3 updates/us
   * - DR2
     - An eviction storm makes one report per update. One cycle of low ``rpt_ready`` puts a report into the
       single-port queue macro, and from then on the C7 write always beats the port's read, so the slice runs at
       half rate.
     - high
     - A register FIFO of eight entries between C7 and the macro, macro read first whenever it holds reports,
       reports in order.
     - bench run ``evict_storm`` (order, no loss, no idle port cycle with a waiting report, slots lost against stall
       cycles)
     - pass: 1,600 updates in 1,720 cycles with 124 cycles of ``rpt_ready`` low and 120 update slots lost, 3,657 reports in order
   * - DR3
     - A two-entry input buffer with a registered ``upd_ready`` gives accept, accept, idle (0.67 G updates/s),
       because the ready must assume no pop while the hold is decided at C2 in the same cycle.
     - high
     - Three entries, ``upd_ready`` high when count plus current ready is at most two.
     - bench run ``workload`` (throughput figure) and ``holds`` (no update lost or duplicated)
     - pass: 999.6 updates/us on the workload, and no update lost or duplicated over 1,219 window and 630 report holds
   * - DR4
     - Host A, three idle cycles, then A again. The second update skips its read against the first, whose window
       entry drains meanwhile while the bypass registers hold bubbles, so A's state goes stale.
     - high
     - Skip only when an operation at C3 or C4 has the key in that same cycle. Farther back, read the macro.
     - bench run ``same_key`` (same-key pairs at spacings 1 to 6, with and without holds) and the pipeline model
     - pass: 66,793 updates, 66,046 of them with a skipped read, state matches the model
   * - DR5
     - A spare register between the macro output and the merge, or on the host-to-cardinality hop, makes a
       same-host write three updates back miss both the merge and the two-deep bypass.
     - high
     - Spare registers only between C1 and C2 or after C5. The bypass depth is an RTL parameter equal to the
       cycles from merge to window entry, and the pipeline model carries the same parameter.
     - pipeline model at the RTL's spacing and its faulty variant, bench run ``same_key`` (same key three and
       four apart in one bank)
     - pass: pipeline model (675,072 states) and ``same_key``, faulty variant stops on its counterexample
   * - DR6
     - After an odd number of accesses both toggles rest at 1. A core reset alone clears the acknowledge, so the
       next access completes at once and never executes. An APB reset alone clears the request, so the core
       executes an access that nobody issued.
     - high
     - The core half of the crossing is reset by ``presetn`` synchronized into ``clk``, so both toggles clear
       together. It answers with an error while the core is in reset or walking.
     - bench runs ``core_reset`` and ``apb_reset`` (odd and even access counts, mid-access resets, an access in
       the first cycle after each reset)
     - pass in both runs, accesses right after each reset execute once
   * - DR7
     - If a core reset clears the slice number, the first updates after the walk are dropped as misrouted. If it
       does not, nothing initializes the configuration at power-on and X reaches ``upd_ready``.
     - medium
     - Configuration and the slice enable are reset by ``presetn`` synchronized into ``clk``. ``upd_ready``
       stays low until the walk ends and the enable is set.
     - bench run ``core_reset`` (updates right after the walk without reprogramming) and the four-state run
     - pass: updates accepted right after the walk, no unknown control output after reset
   * - DR8
     - The synchronous reset reaches the input buffer and the ready flop in the same cycle, so ``upd_ready`` is
       still 1 in the first cycle in which the buffer is in reset and that transfer is lost.
     - medium
     - The ready flop takes the reset one stage ahead of the buffer. A core reset may withdraw an offered report.
     - bench run ``core_reset`` (``upd_ready`` low from edge 3 after ``rst_n`` falls, as the interface states)
     - pass
   * - R1
     - An APB reset alone clears the configuration that the running datapath still uses. The slice number
       becomes 0, so updates already accepted fail the slice check, and an epoch shift of 0 starts a sweep that
       reports every host in mid-epoch.
     - high
     - The datapath has its own copy of the settings, which follows the registers only while the slice is not
       active and empty. A cleared enable always lowers ``upd_ready``.
     - bench run ``apb_reset`` (accepted updates finish under the old settings, host state kept)
     - pass: 4,301 updates accepted, none lost or misrouted
   * - R2
     - The shortest APB reset right after a write that set ENABLE. The core half, synchronized from the port,
       leaves reset before the ``pclk`` half has cleared its request toggle, sees it still at 1, and executes
       the held write again.
     - high
     - The core copy of the APB reset is taken from the last flop of the ``pclk`` reset pipeline, so the core
       half stays in reset until the request toggle has cleared.
     - bench run ``apb_reset`` (three-cycle reset after the enabling write, ENABLE reads 0 afterwards)
     - pass: shortest reset with 56 updates taken before it crossed, ENABLE reads 0
   * - R3
     - A threshold report displaced by an old-epoch or eviction report is never sent, because the next update
       makes no new crossing.
     - high
     - Reported flags per kind. A kind is reported while it is crossed, enabled and not yet reported, so a
       displaced kind stays owed until the host's next update or its own epoch or eviction report.
     - bench run ``thresholds`` (owed kinds after eviction and after an epoch report)
     - pass
   * - R4
     - A 48-bit statistic read as two 32-bit words is wrong by 2^32 when the count carries past bit 31 between
       the two accesses.
     - medium
     - A low-word read copies the high 16 bits into a holding register that every high-word read returns. The
       interface specifies the low-then-high order.
     - the statistics proof (``make formal``), which shows that a high-word read always completes the count of
       the last low-word read from any start, and bench run ``registers`` for the read order
     - proof and cover pass, ``registers`` passes
   * - F1
     - A run of updates of different hosts in one bank keeps that bank busy with reads, so its window entries
       cannot drain, and once the window is full the front end holds. On the workload this happened 14 times in
       20,000 updates at depth 5, so the slice took 999.3 updates per microsecond rather than 1,000.
     - medium
     - None within the legal depths. A deeper window makes the holds rarer (53, 14 and 2 at depths 4, 5 and 6)
       but cannot remove them with single-port macros, since k updates in one bank need 2k bank cycles. The skip
       on a window entry (block specification, section "Forwarding windows", rule 3) lets an update whose key
       stands in the window skip its read, so that its bank drains instead, which leaves 8 holds at depth 5.
     - bench run ``workload`` (throughput figure), ``make workload-draws`` and the sizing record
     - open: 999.6 updates/us, 8 window holds in 20,000 updates on the bench's draw; about 998.9 (997.3 to 999.8,
       4 to 55 holds) over 36 draws of the hosts (``runs/throughput.rst``)
   * - F2
     - Host A twice back to back, with the second A held at C2 for three cycles by another cause. The first A's
       word enters the host window at the end of the third hold cycle, and the second A then skips its read on
       that entry. It is the only entry of its bank, so without a pin it drains in the cycle of the skip and the
       merge takes a macro that was not read (the counterexample of the pipeline model's fault without the pin).
     - high
     - None needed. In a hold cycle the window finds the pin for the update that stays at C2, and when the
       entering write has its key, the pin is that write's entry. A pin is set only with the skip, so no read
       meets it, and a full window's write takes the oldest entry of a draining bank, never the pinned one.
     - pipeline model and its fault without the pin, a directed simulation of the window alone, bench check
     - pass: pipeline model 691,904 states with no error, the fault stops with "host modify sees unknown
       data" at 17,949 states. The window alone keeps the entry (no drain) and merges its word over an unread
       macro, and a copy without the pin drains it. Bench 16 of 16, 999.6 updates/us with 8 window holds
   * - F3
     - The bench never makes the case of F2. A copy of the RTL without the pin only in that case (a hold cycle in
       which the entering write has the held key) passes all twelve bench runs, and a count of pins that kept an
       entry from draining in the cycle after such a write was 0 in every run.
     - medium
     - A bench case in which the first update's write enters the window in a hold cycle while a second update of
       the same host waits at C2, at spacings 1 to 3 with holds of 3 to 1 cycles, from report space and from a
       full window.
     - bench run ``same_key``, case ``window_entry_held`` (the first update's write enters the window in the
       third of three hold cycles for report space while the second waits at C2), run against the RTL copy
       without that pin
     - pass: the copy fails ``same_key`` at cycle 2358 (``report not owed at this point``, host 106e6f14 expected
       with 2 updates), and the RTL passes. Before the case was added the copy passed all twelve runs, a copy
       with no pin at all failed ten of them, and one with no pin in any hold cycle failed ``evict_storm``
   * - F4
     - An update whose key is at C3 or C4 and whose youngest window entry is certain to stand. The RTL pins that
       entry as well as skipping on the bypass, but the pipeline model and the reference model pin only when the
       bypass skip does not apply. The pinned entry is then the youngest of its key, so order per key and a full
       window's write are not affected, but the drain order that the RTL has is not the one that the models
       check.
     - low
     - Either the window's skip is taken only without the bypass skip, or both models pin as the RTL does, and
       the rule 3 text of the block specification says which.
     - reading of the window, stage and model code, and a count of pins in bench runs ``same_key``, ``holds``
       and ``workload``
     - open: 65,948 of the 66,337 skipped reads of ``same_key`` pinned an entry as well as skipping on the
       bypass, and 28 and 1 did so in ``holds`` and ``workload``. The workload's 8 holds still equal the model's
   * - E1
     - Three advances one cycle apart, each newer by about 21,845 epochs, take ``E`` round the 16-bit range to
       the epoch of a host at index 1019 that the restarted sweeps never reached. The host's next update then
       finds its entry's epoch equal to ``E``, adds to the old counts and loses its epoch report. Sustained load at
       ``EPOCH_SHIFT`` 0 does the same over 2^16 epochs, since every advance restarts the sweep before it passes
       index 62 or so.
     - high
     - The ingress keeps the sweep base, ``E`` when the last complete sweep began, and an advancing update whose
       epoch lies 2^15 or more beyond it waits while the sweep runs, so no valid entry is 2^15 epochs behind
       ``E`` (Interface specification, Allocation, eviction and epoch end).
     - bench run ``epoch,epoch_alias,epoch_wrap`` (the three advances, and eight advances of 8,192 epochs in
       back-to-back traffic with a quiet host at 1019), pytest cases of the reference model
     - pass on commit c71b87f; with the ingress before the wait (commit 6eb3b80) ``epoch_alias`` and
       ``epoch_wrap`` fail with ``report not owed at this point`` where the host's epoch report was due
