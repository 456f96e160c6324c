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
