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

The workload over draws of its hosts
====================================

The sign-off bench runs the sustained workload once, on seed 1's draw of its 48 hot, 600 warm and 2,000 cold
hosts and of the stream. ``make workload-draws`` ran the bench's ``workload`` test on commit 3111b17 at depth 5
with seeds 1 to 36, each a new draw of the hosts (all within the slice) and of the stream of 20,000 updates, one
offered per cycle in one epoch with ``rpt_ready`` high. The script copies the checkout, sets the bench's runs
in ``design.json`` to ``+test=workload`` with each seed, and runs ``signoff run signoff/hba.toml --only bench``
there. All 36 runs passed, every report matched against the bench's model. The rate is the 19,999 intervals
between the first and the last acceptance, in updates per microsecond at 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - Runs
     - Updates/us, min
     - Updates/us, max
     - Updates/us, mean
     - Window holds, min
     - Window holds, max
     - Window holds, mean
   * - 36
     - 997.26
     - 999.80
     - 998.85
     - 4
     - 55
     - 23.1

Seed 1, the sign-off run's draw, gave 999.60 with 8 window holds; seeds 5 and 6 gave 999.80 and 999.75 (4 and
5 holds), seed 25 997.26 (55). In every run the slots lost at the port equal the rise of statistic 8, and
statistics 9 and 10 stayed at 0, so no update was held for report space or a sweep. The test fails when a slot
is lost without a counted hold; a copy of the RTL whose statistic 8 never counts failed it on seed 1 ("8 update
slots were lost at the port with only 0 hold cycles counted").
