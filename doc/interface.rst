Martos-HBA interface
====================

A Martos-HBA slice takes per-packet flow updates from the flow tracker on its west edge, keeps per-host state
for the hosts of its eighth of the source-address hash space, and sends host reports to the scoring engine on
its east edge. Software sets it up and reads its statistics over APB on the north edge. This document gives
everything that can be seen at the ports and registers. The implementation is in the block specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, held for at least 2 ``clk`` cycles
   * - ``upd_valid``
     - in
     - 1
     - ``clk``
     - an update is offered
   * - ``upd_data``
     - in
     - 256
     - ``clk``
     - the update, fields below
   * - ``upd_ready``
     - out
     - 1
     - ``clk``
     - the slice takes the update in this cycle if ``upd_valid`` is high
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - a report is offered
   * - ``rpt_data``
     - out
     - 256
     - ``clk``
     - the report, fields below
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - the scoring engine takes the report in this cycle if ``rpt_valid`` is high
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low, held for at least 3 ``pclk`` cycles
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, 4 KB, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - error response, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs, eight chains on ``clk`` and chain 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs

A transfer takes place on a rising edge of ``clk`` at which both valid and ready are high. ``upd_ready`` and
``rpt_valid`` come straight from flops. The tracker may offer an update without waiting for ``upd_ready`` and may
change or withdraw an offer that has not been taken. Once ``rpt_valid`` is high, ``rpt_valid`` and ``rpt_data``
hold until the report is taken, except that a core reset withdraws it.

Update format
-------------

Addresses are IPv4. The timestamp counts microseconds and must not decrease from one update to the next. Fields
that the slice does not use are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 31:0
     - ``src_addr``
     - host key, hashed to slice, index and bank
   * - 63:32
     - ``dst_addr``
     - sketch and beacon
   * - 79:64
     - ``src_port``
     - not used
   * - 95:80
     - ``dst_port``
     - low-port counter
   * - 127:96
     - ``byte_delta``
     - byte counter
   * - 143:128
     - ``packet_delta``
     - packet counter
   * - 151:144
     - ``tcp_flags``
     - FIN bit 0, SYN bit 1, RST bit 2, ACK bit 4
   * - 159:152
     - reserved
     - not used
   * - 207:160
     - ``timestamp``
     - epoch and beacon time
   * - 255:208
     - reserved
     - not used

Hashing
-------

The source hash ``hs`` is the CRC-32 of ``src_addr`` with polynomial 0x04C11DB7, zero initial value, no
reflection and no final inversion, taking the address from bit 31 down to bit 0. The destination hash ``hd`` is
the same CRC with polynomial 0x1EDC6F41 over ``dst_addr``. From them:

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - slice
     - ``hs[31:29]``
   * - host index
     - ``hs[9:0]``, bank ``hs[1:0]``
   * - sketch register
     - ``hd[5:0]``
   * - sketch rank
     - one more than the number of leading zeros of ``hd[31:6]``, at most 15

For example, ``src_addr`` = 0x0A000001 gives ``hs`` = 0x4131AD64 (slice 2, index 0x164, bank 0), and
``dst_addr`` = 0xC0A80001 gives ``hd`` = 0xF59F97D5 (register 21, rank 1).

An update whose slice differs from ``CTRL.SLICE`` is misrouted. It is dropped and counted, and changes nothing
else.

Host state
----------

The slice keeps one entry for each of its 1,024 host indices, tagged with the full source address. A host is
identified by its address, so two hosts that share an index evict each other. Each entry belongs to an epoch.

Epochs
~~~~~~

The epoch of an update is ``(timestamp >> EPOCH_CFG.EPOCH_SHIFT) mod 2^16``. The slice keeps a current epoch
``E``. The first accepted, correctly routed update after a core reset sets ``E`` to its own epoch. A later update
whose epoch ``e`` is newer, that is ``(e - E) mod 2^16`` between 1 and 32,767, advances ``E`` to ``e`` and starts
a sweep, after waiting for a running sweep where the sweep base requires it (see Allocation, eviction and epoch
end). Every update is applied in the current epoch after any advance, so an update whose epoch is older than
``E`` counts in ``E``.

Counters
~~~~~~~~

Each update adds to its host's counters in the current epoch. Every counter saturates at its largest value.

.. list-table::
   :header-rows: 1

   * - Counter
     - Width
     - Added per update
   * - bytes
     - 40
     - ``byte_delta``
   * - packets
     - 24
     - ``packet_delta``
   * - updates
     - 16
     - 1
   * - syn
     - 16
     - 1 if SYN is set and ACK is clear
   * - rst
     - 16
     - 1 if RST is set
   * - lowport
     - 16
     - 1 if ``dst_port`` is below 1024

Sketch
~~~~~~

Each host has a HyperLogLog sketch of 64 registers of 4 bits, and the slice keeps two figures of it, the
harmonic sum ``hsum`` (24 bits, in units of 2^-15) and the count of zero registers ``zeros``. An empty sketch
has every register 0, ``hsum`` = 0x200000 and ``zeros`` = 64. An update with register ``j`` and rank ``r`` sets
register ``j`` to the larger of its value ``m`` and ``r``. When that raises it from ``m`` to ``r``, ``hsum`` loses
``2^(15-m)`` and gains ``2^(15-r)``, and ``zeros`` falls by one if ``m`` was 0. The scoring engine computes the
estimate from ``hsum`` and ``zeros``, and software sets ``SKETCH_THR`` from the estimate it wants to report.

Beacon
~~~~~~

Each host has a beacon record: a candidate destination ``cand``, the time of its last contact ``last``, an
interval mean ``mean`` and deviation ``dev`` (24 bits each), a streak count ``streak`` (8 bits), and a crossed
flag. Beacon time is ``t = (timestamp >> EPOCH_CFG.BEACON_SHIFT) mod 2^24``. For each update, with ``d`` its
``dst_addr``, in this order:

1. When the host is new (see allocation), the record is ``cand = d``, ``last = t`` and every other field 0.
2. Otherwise, if ``d`` differs from ``cand``, then ``cand = d``, ``last = t``, ``mean = dev = streak = 0``, and the
   crossed flag keeps its value.
3. Otherwise let ``interval = (t - last) mod 2^24``. If ``interval`` is below ``BEACON_GAP``, only ``last = t``.
4. Otherwise, if ``streak`` is 0, then ``mean = interval``, ``dev = 0``, ``streak = 1`` and ``last = t``.
5. Otherwise let ``err = |interval - mean|``. The contact is regular when ``err`` is at most
   ``(mean >> BEACON_CFG.TOL_SHIFT) + dev``. A regular contact sets ``streak`` to the smaller of ``streak + 1`` and
   255, ``mean = mean + floor((interval - mean) / 8)`` and ``dev = dev + floor((err - dev) / 8)``, where the
   differences are signed. Any other contact sets ``mean = interval``, ``dev = 0`` and ``streak = 1``. Both set
   ``last = t``.

After every update the crossed flag is set if ``streak`` is at least ``BEACON_CFG.STREAK_THR``. It is cleared only
when the host is new.

Allocation, eviction and epoch end
----------------------------------

An update for host ``h`` at index ``i`` finds one of four cases in the entry at ``i``:

.. list-table::
   :header-rows: 1

   * - Entry at ``i``
     - Result
   * - invalid
     - ``h`` is new in ``E``
   * - ``h``, epoch ``E``
     - the update is added
   * - ``h``, an older epoch
     - an epoch report of ``h``'s old state, then ``h`` is new in ``E``
   * - another host ``g``
     - a report of ``g`` (an epoch report if ``g``'s epoch is older than ``E``, else an eviction report), then
       ``h`` is new in ``E``

An entry's epoch is older whenever it differs from ``E``. A new host starts with zero counters, an empty sketch,
a new beacon record and no thresholds reported, and then takes its update. Evictions are counted in
statistic 2 whether or not their report is enabled.

When ``E`` advances, a sweep visits every index from 0 to 1,023 in order. At an index whose entry holds a host
of an older epoch, it makes an epoch report of that host and leaves the entry invalid. So every host of the old
epoch is reported exactly once, by the sweep or by the next update at its index, whichever comes first, and the
report is the same either way.

The sweep takes every cycle in which no update is ready to enter the pipeline, and one cycle in 16 even when one
is. It starts in the cycle after the advancing update enters the pipeline and visits at most one index a cycle,
so index ``i`` is not swept earlier than ``i + 1`` cycles after the advancing update was accepted. At one update per
cycle a sweep takes about 16,400 cycles and costs 1,024 update slots, so the update rate during it is 15/16 of
the port rate. If ``E`` advances again during a sweep, the sweep starts over from index 0.

The sweep base is the value that ``E`` held when the last complete sweep began, and ``E`` itself while no sweep
runs; no valid entry holds an epoch older than it. While a sweep runs, an update whose epoch ``e`` is newer and
lies 32,768 or more epochs beyond the base, that is ``(e - base) mod 2^16`` of at least 32,768, waits at the head
of the input buffer until the sweep has ended, and the sweep takes every cycle meanwhile. The wait lasts at most
1,025 cycles in which the front end is not held, and the cycles of it are counted in statistic 10. So ``E`` never
moves 32,768 or more epochs past the epoch of a valid entry, and no valid entry's epoch is newer than ``E`` in the
sense of Epochs.

Thresholds and reports
----------------------

Each host can cross three thresholds in an epoch:

.. list-table::
   :header-rows: 1

   * - Kind
     - Crossed when
   * - traffic
     - bytes is at least ``BYTES_THR`` or syn is at least ``SYN_THR``
   * - sketch
     - ``hsum`` is below ``SKETCH_THR``
   * - beacon
     - the beacon crossed flag is set

Each update makes at most one report, and a sweep visit makes at most one. The report is chosen in this order:

1. An epoch or eviction report of the entry that the update displaces, if there is one and its kind is enabled
   in ``REPORT_EN``. Its kind field also carries every enabled threshold kind that the displaced host had crossed
   and not yet reported.
2. Otherwise a threshold report of the update's host, after the update, if some enabled threshold kind is
   crossed and has not been reported for this host in this epoch. Its kind field carries every such kind, and
   each of them is then reported.
3. Otherwise no report.

When the displacement's kind is disabled there is no displacement report, and the displaced host's owed kinds
are dropped with it. A threshold at 0 is taken literally, so ``BYTES_THR`` or ``SYN_THR`` at 0 makes every host
cross the traffic kind at its first update, ``STREAK_THR`` at 0 sets every beacon crossed flag, and ``SKETCH_THR``
at 0 is never crossed.

A threshold kind that was crossed while a displacement report took the update's place stays owed. It is reported
by the host's next update, or carried by the host's own epoch or eviction report, whichever comes first. Owed
traffic and sketch kinds are judged with the thresholds in force when the report is made, and the beacon kind by
its crossed flag. Note that thresholds are level conditions, so a kind that is enabled later is reported at the
host's next update if it is crossed by then.

Report format
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - kind: evict bit 0, epoch bit 1, traffic bit 2, sketch bit 3, beacon bit 4
   * - 7:5
     - slice, ``CTRL.SLICE``
   * - 39:8
     - host address
   * - 55:40
     - host epoch
   * - 95:56
     - bytes
   * - 119:96
     - packets
   * - 135:120
     - updates
   * - 151:136
     - syn
   * - 167:152
     - rst
   * - 183:168
     - lowport
   * - 207:184
     - ``hsum``
   * - 215:208
     - ``zeros``
   * - 247:216
     - beacon ``cand``
   * - 255:248
     - beacon ``streak``

A displacement report carries the displaced host's state as it was before the update or sweep visit. A
threshold report carries the state after the update.

Reports leave in the order in which their updates and sweep visits entered the pipeline. The queue holds 64
reports in its memory plus registers. None is lost, since the front end waits for space. While a report waits
and ``rpt_ready`` is high, ``rpt_valid`` is high in every cycle. A stall of L cycles on ``rpt_ready`` costs about
L update slots when every update makes a report. Without contention, that is with the queue empty, ``rpt_ready``
high and no hold of the front end or wait for the sweep while the update waits, a report is offered at most 9
cycles after its update was accepted. Each hold or wait cycle adds one cycle.

Throughput and ordering
-----------------------

With ``rpt_ready`` high and no sweep running, the slice takes about 990, 996, 999 and 999.6 updates per
microsecond from hosts drawn uniformly over its indices at window depths 3, 4, 5 and 6, and the cycles lost are
window holds (statistic 8), as the bench's ``uniform`` test measured them (``make throughput``).
Updates to one host, back to back or at any spacing, never wait. A stream of different hosts in one bank may
run at half rate. The cases where requests meet on one resource have these outcomes:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - same host in consecutive cycles, or at any spacing
     - every update is applied in acceptance order, with no wait
   * - two hosts at one index
     - in acceptance order, each displacing the other with a report
   * - different hosts in one bank
     - in acceptance order, at one update every two cycles at worst
   * - a full window
     - the front end waits, ``upd_ready`` may fall, no update is lost or duplicated
   * - a full report queue
     - the front end waits until the queue can hold every report that the updates in flight can make
   * - a sweep visit and an update at one index
     - in the order in which they entered the pipeline, see Epochs for the bounds on that order
   * - the advancing update and the sweep
     - the advancing update is applied first, in the new epoch
   * - an APB write and updates in flight
     - settings change only while the slice is disabled and empty, see Settings

Registers
---------

Every register is 32 bits wide. An access to an unlisted offset gets ``apb_pslverr`` = 1 and reads 0. A write to
a read-only register is ignored without error. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48424101
   * - 0x004
     - ``CTRL``
     - RW
     - ENABLE bit 0, SLICE bits 10:8
   * - 0x008
     - ``STATUS``
     - RO
     - SWEEP bit 1, IDLE bit 2, ACTIVE bit 3, EPOCH_VALID bit 4
   * - 0x00C
     - ``EPOCH_CFG``
     - RW
     - EPOCH_SHIFT bits 5:0, BEACON_SHIFT bits 13:8
   * - 0x010
     - ``REPORT_EN``
     - RW
     - EVICT bit 0, EPOCH bit 1, TRAFFIC bit 2, SKETCH bit 3, BEACON bit 4
   * - 0x014
     - ``BYTES_THR_LO``
     - RW
     - bytes threshold bits 31:0
   * - 0x018
     - ``BYTES_THR_HI``
     - RW
     - bytes threshold bits 39:32 in bits 7:0
   * - 0x01C
     - ``SYN_THR``
     - RW
     - bits 15:0
   * - 0x020
     - ``SKETCH_THR``
     - RW
     - bits 23:0
   * - 0x024
     - ``BEACON_CFG``
     - RW
     - STREAK_THR bits 7:0, TOL_SHIFT bits 11:8
   * - 0x028
     - ``BEACON_GAP``
     - RW
     - bits 23:0
   * - 0x02C
     - ``EPOCH``
     - RO
     - current epoch ``E`` bits 15:0, 0 until set
   * - 0x100 + 8k
     - ``STAT_LO`` k
     - RO
     - bits 31:0 of statistic k
   * - 0x104 + 8k
     - ``STAT_HI`` k
     - RO
     - bits 47:32 of statistic k in bits 15:0

Every read-write register resets to 0 on an APB reset and keeps its value through a core reset. ``STATUS`` bits
mean: SWEEP, a sweep has indices left; IDLE, the input buffer, the pipeline and the sweep are empty; ACTIVE, the
slice takes updates; EPOCH_VALID, ``E`` has been set. There is no walk bit, because every access during the walk
is answered with an error.

Statistics
~~~~~~~~~~

Each statistic is a 48-bit count that wraps, cleared by a core reset. Reading ``STAT_LO`` k returns the low word
and copies the high 16 bits of the same count into a holding register, which any ``STAT_HI`` read returns. So
software reads a statistic low word first, then high word, and the two halves come from one count. The holding
register is cleared by a core reset, and a read that gets an error copies nothing.

.. list-table::
   :header-rows: 1

   * - k
     - Statistic
   * - 0
     - updates accepted at the port, misrouted ones included
   * - 1
     - updates misrouted
   * - 2
     - hosts of the current epoch evicted by another host
   * - 3
     - eviction reports
   * - 4
     - epoch reports
   * - 5
     - reports carrying the traffic kind
   * - 6
     - reports carrying the sketch kind
   * - 7
     - reports carrying the beacon kind
   * - 8
     - cycles held for a full window
   * - 9
     - cycles held for report space
   * - 10
     - cycles in which the sweep took the slot of a waiting update, or an update waited for the sweep to end
   * - 11
     - updates whose table reads were skipped

Settings
~~~~~~~~

The datapath runs with its own copy of ``CTRL.SLICE``, ``EPOCH_CFG``, ``REPORT_EN`` and the thresholds. The copy
follows the registers in every cycle in which the slice is not active and the input buffer, the pipeline and the
sweep are empty. So a setting written while the slice is active takes effect when software clears ENABLE, waits
for IDLE and sets ENABLE again. ``upd_ready`` is low whenever ENABLE is clear.

APB
~~~

Accesses follow the APB protocol with wait states. Counted from its setup phase to the cycle in which
``apb_pready`` is high, an access takes 5 ``pclk`` cycles, because it crosses to ``clk`` and back. It takes 8, 7 or
6 when its setup phase is sampled at the first, second or third rising edge of ``pclk`` at which ``presetn`` is
high (one edge later where the synchronizer of ``presetn`` takes the rise an edge late). Read data and the error
flag are valid in the cycle in which ``apb_pready`` is high, and a write returns read data 0. Every APB output
comes from a flop.

Resets
------

The two resets are independent. Each may be asserted at any time, in mid-traffic or in the middle of an APB
access.

Core reset
~~~~~~~~~~

Let edge 0 be the first rising edge of ``clk`` at which ``rst_n`` is low. The ``upd_ready`` flop is cleared at edge
3, so the last transfer can take place at edge 3 and ``upd_ready`` is low in every cycle after it. The input
buffer and the pipeline see their reset in the cycle after edge 3 and are cleared at edge 4, so no transfer takes
place in a cycle in which they are in reset. Updates accepted up to edge 3 are discarded. ``rpt_valid`` is cleared
at edge 4 and any offered report is withdrawn. The report queue, the statistics, ``E``
and the sweep are cleared.

After ``rst_n`` rises, the slice walks its host table and writes every entry invalid, which takes 256 cycles.
From edge 3 until the walk ends, any APB access gets ``apb_pslverr`` = 1, reads 0 and changes nothing. An access
that overlaps edge 3 or the end of the walk gets either answer, whole. The read-write registers keep their values.
If ENABLE is set, the ``upd_ready`` flop is set at the 260th rising edge of ``clk`` after the first one at which
``rst_n`` is high (one edge later where the synchronizer takes the rise an edge late). The first transfer can take
place at the next edge, and the slice runs with the settings it had.

APB reset
~~~~~~~~~

No access may be started while ``presetn`` is low. Let edge 0 be the first rising edge of ``pclk`` at which
``presetn`` is low, as for the core reset. ``apb_pready`` and ``apb_pslverr`` are cleared at edge 3 and stay low
until the reset has passed the APB synchronizer, and an access in progress is abandoned. The read-write registers
return to 0 after the reset has crossed into ``clk``, so ENABLE clears and the ``upd_ready`` flop is cleared at the
fourth rising edge of ``clk`` after edge 2 (one edge later where the synchronizer into ``clk`` takes the reset an
edge late). That edge is the last at which a transfer can take place, and the updates already accepted finish with
the settings the datapath copied. Host state, statistics, the report queue and ``E`` are kept. The first access
after ``presetn`` rises is served, and no access made before the reset is executed again.
