Throughput with uniform hosts
=============================

We measured the slice's rate with ``rpt_ready`` high, no sweep running and uniformly spread hosts at each legal
window depth with the bench's ``uniform`` test. It keeps one host at each of the slice's 1,024 indices and offers 30,000 updates back to
back, each to an index drawn uniformly, in one epoch. The settings are the workload's, with ``REPORT_EN`` at
0x1F. Reports never held the front end (statistic 9 stayed at 0 in every run), so there was no reason to turn
them off. The rate is the 29,999 intervals between the first and the last acceptance, in updates per
microsecond at 1.0 GHz, and the holds are the rise of statistic 8 over the stream. Every report was matched
against the bench's model, 2,045 to 2,048 in a run: 1,021 to 1,024 sketch reports and the 1,024 epoch reports
of the sweep that ends the test.

``make throughput`` ran it on commit ef806a3. For each depth the script copies the checkout, changes only the
default ``WINDOW_DEPTH`` in ``rtl/hba.sv`` and the bench's runs in ``design.json`` (``+test=uniform`` with seeds
1 to 4), and runs ``signoff run signoff/hba.toml --only bench`` there. All 16 runs passed.

.. list-table::
   :header-rows: 1

   * - Depth
     - Updates/us, min
     - Updates/us, max
     - Window holds, min
     - Window holds, max
   * - 3
     - 988.66
     - 991.08
     - 270
     - 344
   * - 4
     - 995.59
     - 997.08
     - 88
     - 133
   * - 5
     - 998.67
     - 999.07
     - 28
     - 40
   * - 6
     - 999.53
     - 999.70
     - 9
     - 14

In every run the slots lost at the port equal the window holds exactly, and the test checks that no lost slot
goes without a counted hold. No depth reaches one update per cycle. Uniform hosts hold more often than the
workload, whose hot hosts repeat: at depth 5 the uniform runs skipped 86 to 104 reads (statistic 11) and held
28 to 40 cycles in 30,000 updates, where the workload's run on the same RTL skipped 324 and held 8 in 20,000.
We did not trace the uniform holds one by one, so we have not checked that each follows a run of different
hosts in one bank, as the window depth record found for the workload.

The uniform test is not among the twelve sign-off runs, which are at sign-off's limit. It runs only through
``make throughput``.
