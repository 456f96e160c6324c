Window depth
============

The forwarding window depth is the design's main size parameter. We set it to the legal value (3 to 6) whose
synthesized standard-cell count comes nearest the specification's 46,000 cells, and measured what each depth
costs on the sustained workload. Synthesis is ``make sizing`` (the flow's own synthesis script, flat, LVT at SS,
one run per depth), on the RTL of the commit that sets the depth to 5. The workload figures come from
``signoff run --only bench`` on copies of the same RTL with only the default depth changed.

.. list-table::
   :header-rows: 1

   * - Depth
     - Standard cells
     - Cell area (um2)
     - Flops
     - Workload (updates/us)
     - Window holds in the workload
   * - 3
     - 42,221
     - 6,201.6
     - 9,878
     - not measured, the run stopped on a bench check
     -
   * - 4
     - 41,785
     - 6,570.2
     - 10,506
     - 997.4
     - 53
   * - 5
     - 46,096
     - 7,116.2
     - 11,137
     - 999.3
     - 14
   * - 6
     - 46,592
     - 7,435.2
     - 11,771
     - 999.9
     - 2

Depth 5 is 96 cells from 46,000 and is kept. The cell count is not monotonic from 3 to 4, because ABC maps the
flat netlist differently at each size, but the flop count grows by about 630 flops an entry (three stages, a
256-bit, a 256-bit and a 128-bit word with key and mask).

No depth reaches the specification's goal of 1,000 updates per microsecond on the workload. The holds come
from runs of updates of different hosts in one bank. Each such update writes every table of that bank while the
bank is read again in the next cycle, so the entries cannot drain, and once the window is full the front end
must hold for a cycle. A deeper window makes the runs that fill it rarer (53, 14 and 2 holds in 20,000 updates)
but cannot remove them with single-port macros, since a run of k updates in one bank needs 2k bank cycles. The
goal stays open in signoff/pending with its figure.

Throughput attempts
===================

The depth sweep above was the first attempt at the goal of 1,000 updates per microsecond. Two more were made in
the reference model first (``model/hba.py``, tested in ``model/test_hba.py``), and the RTL was changed only for
the one that showed a gain there. The workload, the window depth (5) and every limit are unchanged.

The workload's trace. Sign-off's bench check runs ``tb/hba_tb.sv`` with ``+test=workload``, the first of the
plusargs in ``design.json``, and the bench makes its 20,000 updates with its own xorshift generator.
``hba.sustained_workload()`` makes the same words again: the generator from the bench's seed after the 120 draws
that reset and configuration take, the hosts from hashes through the inverse of the source hash, and the draws
in the bench's order (Verilator evaluates the arguments of the bench's ``make_update`` from the right). The words
equal, one by one, the ``TRACE UPD`` lines that the bench binary of run ``bench_base`` prints with ``+trace``
(their SHA-256 is in the tests). ``hba.window_holds()`` follows the read point and one window cycle by cycle with
the rules of the specification. On the trace it gives 206, 53, 14 and 2 holds at depths 3 to 6 and 193 skipped
reads, the bench's figures in the table above and its statistic 11, and at depth 5 it holds in the same cycles
as the bench, whose accepted updates show each gap four updates later.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Workload (updates/us)
     - Window holds
     - Skipped reads (STAT 11)
   * - ``bench_base``: ``signoff run signoff/hba.toml --only bench --out /var/cache/hba/tput/bench_base``
     - dc19460
     - 999.3
     - 14
     - 193
   * - ``bench``: the same with ``--out /var/cache/hba/tput/bench``
     - with the skip on a window entry
     - 999.6
     - 8
     - 324

Attempt 2, skipping the read of an entry that the window or a later stage already holds. Of the 19,807 reads of
the workload at depth 5, 107 find their index at C5 and 162 find it in the window, 134 of them in an entry that
could not drain in the cycle before; every other read is of an index that neither holds, as the holds' cause
suggested. In the model a skip for an index at C5 alone (its write enters at the end of the cycle, so the merge
finds it) removes one hold (13). A skip on a window entry removes six (8 holds, 324 skipped reads): the update's
bank then drains another entry in the cycle it would have read. Five of the six had a host repeated in the 16
updates before them; the sixth (update 4,389, after 8 of 16 in its bank) gains from bank cycles freed earlier.
The skip decided a cycle ahead, on an entry certain to stand, does as well as one decided in the cycle on any
entry (8), and adding the skip at C5 changes nothing (8). Write combining, a write taking the entry of its index instead of a new
one, gives 10 holds alone and 8 with the skip. The RTL has the skip on a window entry: ``bench`` measured 999.6
with 8 holds and 324 skipped reads, the model's figures, in the same cycles. The model gives 42 holds at depth 4
and 1 at depth 6. A copy at depth 6 (``--out /var/cache/hba/tput/depth6/bench``) took the 20,000 updates in 20,001
cycles, 999.95 updates/us, which the bench prints to one decimal as 1000.0. That is not the goal, and the depth
stays 5, the one nearest 46,000 cells.

Attempt 3, the fewest holds that any schedule reaches. ``hba.fewest_holds()`` finds by dynamic programming the
fewest hold cycles over every schedule of holds and drains that knows the whole trace, with the design's rules
for reads (each update reads its bank at C2 unless an update at C3 or C4 has its index, no read in a hold cycle)
and window entries (one per write from the end of C5, single-port banks, one access a cycle). On the trace it is
152, 42, 11 and 2 at depths 3 to 6. With those rules the goal is out of reach at every legal depth, and the
design's 14 at depth 5 is 3 above the best. The best schedule found holds 6 to 20 updates before the design's
holds, farther ahead than the four updates that C1 and the input buffer show. The skip of attempt 2 changes the read rule, and its 8 holds are below
that bound. For rules that go further (a read skipped whenever the index is in the window or at C3 to C5,
writes combined by index, any drain and hold), a relaxed bound for one stretch of 41 updates and one bank
(entries of other banks cost nothing, the window starts with any indices of the stretch) finds no hold needed
before any of the remaining holds (updates 2,884 to 2,924 and 2,888 to 2,928 in bank 0, 4,956 to 4,996, 7,091 to
7,131 and 7,347 to 7,387 in bank 2, 16,552 to 16,592 in bank 3). That relaxation is weak, since with the design's
rules it finds a hold in only one of three such stretches, and an exact search over the window's indices did not
finish. So the trace proves the goal out of reach for the design's rules, not for every rule.

The remaining 8 holds each follow 16 updates of which one bank takes 10 to 12, all of different hosts, so every
one needs a read and a write of that bank. No skip and no combining removes them; more bank cycles would (more
banks, two ports) or a deeper window. The goal stays open in signoff/pending.
