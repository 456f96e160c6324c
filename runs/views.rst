Hand-off views of flow 7
========================

We wrote the views with ``make views`` from flow 7's final database and extraction (the release build of commit
3f100f6), in the views branch's own build folder, one corner a session on two threads. Each corner took 82 to
92 s and 1.7 GiB, the abstract 12 s.

The first start stopped in the slow corner's session::

    Error: views.tcl, 45 can't set "parasitics": variable is array

The views script named its parasitics source ``parasitics``, which the block settings have used for the fitted
layer values since flow 7 was built, so the script stopped on every checkout since then. The variable was
renamed. The models then equalled the views written in the release build from sign-off's parasitics, since
the final stage's extraction and sign-off's are the same file but for the date.

Models against the routed block
-------------------------------

``make views-compare`` times each model in a wrapper and the routed block with its extraction, both with the
constraints that the model was written from, the functional drivers and loads and no derate, and compares the
worst slack at each port. The first comparison at SS failed on the late clock-to-output at every output and on
the reset ports::

    FAIL  upd_ready, clock to output, late: slack -375.4 ps on the model, -363.9 ps on the block
    FAIL  rpt_valid, clock to output, late: slack -123.4 ps on the model, -111.6 ps on the block
    FAIL  rst_n, setup at input: slack 1364.0 ps on the model, 972.9 ps on the block

At ``upd_ready`` the model's table at 1.44 fF (683.4 ps) was already the block's arrival with the 4 fF load on
it (683.9 ps at 5.62 fF). ``write_timing_model`` had kept the delays timed with the SDC's output loads and
subtracted the driver's delay at the bare net, so every output came 11 to 12 ps late. The reset ports carry a
``set_max_delay -ignore_clock_latency``, and the model folds the capture clock's latency into its setup arc,
which gave ``rst_n`` a setup arc of 365 ps for a 20 ps path. The views are now written from the functional
constraints without the output loads and without a latency-free bound from a port, besides the drivers that
were already left out.

.. list-table::
   :header-rows: 1

   * - Port check at SS, model less block
     - Before
     - After
   * - ``upd_ready``, clock to output, late
     - -11.5 ps
     - +0.4 ps
   * - ``rpt_valid``, clock to output, late
     - -11.8 ps
     - +0.4 ps
   * - ``rst_n``, setup
     - +391.1 ps
     - +3.3 ps
   * - ``upd_ready``, clock to output, early
     - +30.0 ps
     - +19.8 ps

After the change the largest differences over 1,042 port checks were, at SS, TT and FF: setup at the inputs
+5.5, +3.4 and +2.2 ps, hold at the inputs -5.2, -3.4 and -2.3 ps, late clock-to-output +0.6, +0.5 and +0.6 ps,
and early clock-to-output +36.1, +25.3 and +19.5 ps. The input checks are scalar, so they leave out the slew
that the driver gives the pin. The early clock-to-output is the late one, since ``write_timing_model`` writes
only the latest arrival, and the block's earliest comes sooner. Against the tolerance of 5 ps the comparison
fails at every corner (326 checks at SS, 299 at TT and FF), and the row ``views_compare`` stands in
``signoff/pending``. The integration notes give the hold margin that the top must keep at each interface.

The comparison rejected a model whose ``upd_ready`` clock-to-output was 20 ps longer (``make views-rejects``,
-19.6 ps late), and the views check rejected an ff model copied from ss, an abstract without ``upd_valid``,
one with ``upd_valid`` on the east edge and one with an M9 obstruction.

The committed models under ``views/`` are the ones of this run. ``signoff run --only rebuilt`` then passed
3 of 3 (``0 entries differ`` for each corner). What was not run: the shift mode has no model, and no top-level
timing with the models or flat has been done.
