Martos-HBA block specification
==============================

Martos-HBA is one slice of the host behavior aggregator of the network detection appliance chip. The chip carries
eight slices, and each owns one eighth of the source-address hash space. A slice takes one flow update per cycle
from the flow tracker, keeps six traffic counters, a HyperLogLog sketch of distinct destinations and a beacon
detector for each of 1,024 hosts, and sends host reports to the scoring engine. It is signed off in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C, 5% OCV, hold also at FF) as one flat block of about 46,000 cells and 21 SRAM macros.

What the ports and registers do is specified in the Martos-HBA interface document, which this specification does
not repeat. Here we describe how the slice does it, with the sizes and margins that follow.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Work
   * - ingress
     - ``u_ingress``
     - input buffer, ``upd_ready``, hashes, slice check, epoch, sweep, front-end hold, C1
   * - host stage
     - ``u_host``
     - host table (8 macros), host window, table walk, allocation and counters
   * - cardinality stage
     - ``u_sketch``
     - sketch table (8 macros), sketch window, register maximum, ``hsum`` and ``zeros``
   * - beacon stage
     - ``u_beacon``
     - beacon table (4 macros), beacon window, beacon record
   * - report builder
     - ``u_report``
     - C6 assembly, C7 register FIFO, 64x256 queue macro, output register
   * - control
     - ``u_control``
     - registers, datapath settings copy, statistics, core half of the APB crossing
   * - APB
     - ``u_apb``
     - ``pclk`` half of the APB crossing
   * - reset
     - ``u_reset``
     - reset synchronizers and distribution

Pipeline
--------

Cycle numbers count from the cycle in which ``upd_valid`` and ``upd_ready`` are both high (C0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - C0
     - transfer into a three-entry input buffer, ``upd_ready`` is a flop
   * - C1
     - source hash (CRC-32 XOR network) to slice, index and bank, destination hash to sketch register and rank,
       slice check, epoch, sweep visits enter here
   * - C2
     - the one read point: host, sketch and beacon reads issued together on the op's bank, the front-end hold is
       decided here
   * - C3
     - read data returns and is merged once with each stage's window into a registered word
   * - C4
     - host modify: tag and epoch check, allocate or evict, six counters (bytes 40 bits), traffic threshold
   * - C5
     - cardinality modify (4-bit maximum, clear on allocation, ``hsum`` and ``zeros``), beacon modify, the host
       entry is completed with ``hsum`` and ``zeros`` and enters the host window
   * - C6
     - report decision and assembly
   * - C7
     - report queue write, or bypass to the output register

From acceptance to the last stage's write is seven cycles, against the specification's limit of nine. Spare
registers may go only between C1 and C2 or after C5, because forwarding counts on one cycle from read to merge
and two from merge to window entry. Stages after C2 never stall.

The input buffer has three entries. ``upd_ready`` is high when the buffer's count plus the current ``upd_ready``
is at most two, so it is computed from registers alone. The third entry absorbs the transfer that arrives while
a hold decided at C2 keeps C1 full, so the port runs at one update per cycle and the hold never reaches the ready
flop in the cycle in which it is decided.

Tables
------

.. list-table::
   :header-rows: 1

   * - Table
     - Macros
     - Arrangement
   * - host, 1,024 x 256 bits
     - 8 x ``fakeram_256x128``
     - four banks by index bits 1:0, each bank two macros side by side for one 256-bit entry
   * - sketch, 1,024 x 256 bits
     - 8 x ``fakeram_256x128``
     - the same four banks, one 256-bit word of 64 four-bit registers per host
   * - beacon, 1,024 x 128 bits
     - 4 x ``fakeram_256x128``
     - four banks, one macro each
   * - report queue, 64 x 256 bits
     - 1 x ``fakeram7_64x256``
     - FIFO with register stages before and after it

The macro row address is index bits 9:2. The host entry holds two parts. The host stage owns nibbles 0 to 44
(valid, reported-traffic flag, address, epoch and counters) and the cardinality stage owns nibbles 45 to 53
(``hsum``, ``zeros`` and the reported-sketch flag). Nibbles 54 to 63 are written 0. The beacon entry holds the
crossed and reported flags, ``cand``, ``last``, ``mean``, ``dev`` and ``streak``. The offsets are in ``hba_pkg``.

A traffic or sketch crossing needs no stored flag, because counters only rise and ``hsum`` only falls within an
epoch. A beacon streak can fall, so the beacon record keeps a sticky crossed flag. Each kind has a reported flag,
set when a threshold report carries the kind. A kind that is crossed, enabled and not reported is owed.

Forwarding windows
------------------

The macros are single-port and have no write mask, so every write to a macro is a whole word. Each stage owns a
window of ``WINDOW_DEPTH`` in-flight writes. An entry holds the table index (its key), a nibble mask and a whole
word. A read at C2 returns the macro's word at C3, and the stage merges it nibble by nibble with the youngest
window entry whose key matches and whose mask covers the nibble. This is the byte-mask store-to-load forwarding
of "Superscalar and Out-of-Order Execution", section "Load/store ordering and memory disambiguation", with the
window in the place of the store queue and a nibble in the place of a byte. Since every entry that enters a
window is a complete word, the youngest matching entry always covers every nibble, and the mask matters for the
two-part host entry before it is complete.

The host entry is written by two stages. The host stage writes counters, tag and epoch at C4, and the cardinality
stage writes ``hsum`` and ``zeros`` at C5. The two parts are joined in a staging register by nibble mask, and only
the complete word enters the host window at the end of C5.

The rules that make forwarding exact:

1. A write made after an update's merge at C3 reaches that update from a bypass register of the writing stage
   (its last two outputs), never from the window alone, because a window entry may drain in between. The bypass
   depth equals the cycles from merge to window entry, two, and is an RTL parameter.
2. Each cycle, every bank that has no read drains its oldest window entry that is not pinned (rule 3). Several
   banks may drain in one cycle. Reads always win the bank.
3. An update's reads are skipped when, in the cycle it is at C2, a valid operation at C3 or C4 has the same key,
   since that operation's outputs will be in the bypass registers when they are needed. The bank is then free to
   drain, so a stream to one host, or two hosts alternating, never stalls. The reads are also skipped when the
   key's youngest window entry is certain to stand in that cycle (the skip on a window entry). This is the case
   when the entry entered at the end of the cycle before, or when in the cycle before it was not its bank's oldest
   entry that is not pinned, so that it could not drain whatever the hold did. The window then pins that entry for
   the cycle. The pinned entry does not drain, its bank drains its oldest other entry instead, if it has one, and
   the merge takes the whole word from the pinned entry, because every entry is complete. Any other match does not
   qualify, because its entry may drain before the update merges, so the macro is read. For example, a key whose
   only entry was the next to drain in its bank in the cycle before is read from the macro.
4. When a window is full, a write will enter it at the end of the cycle, and every entry waits on the bank that
   C2 is about to read, the front end holds for one cycle. No read is issued then, every bank drains, and no
   write is ever refused. A stream of different hosts in one bank therefore runs at half rate.

The window depth is the design's main size parameter. It is set, within 3 to 6, to the value whose synthesized
standard-cell count comes nearest the specification's 46,000 cells, and the record of that choice is in the run
records.

Reports and epochs
------------------

The report decision is split by stage. The host stage knows at C4 whether the operation displaces an entry
(eviction or epoch report) and whether the traffic kind is owed. The cardinality and beacon stages decide their
own kinds at C5. Because one report carries every kind in its kind field, no arbitration is needed between kinds.
A stage sets its reported flag only when the operation makes a threshold report, so a kind displaced by an
eviction or epoch report stays owed. C6 assembles the report from the three stages' outputs, and C7 pushes it.

The report queue has three parts in order: a register FIFO of eight entries after C7, the 64-entry macro, and an
output FIFO of three entries whose head drives ``rpt_valid`` and ``rpt_data``, 75 reports in all. When the parts
behind it are empty, a report passes straight to the output FIFO and ``rpt_valid`` rises in the cycle after the
C7 push. The macro has one port, so it is read at full rate whenever it holds reports and the output FIFO has
room, and the register FIFO spills into it only in cycles without a read. While the macro holds reports it takes
no writes, so the only space the queue can promise is the register FIFO's. The front end therefore holds while
C2 holds an operation and the register FIFO's free entries are fewer than the valid operations from C2 to C7,
each of which can make one report. A stall of L cycles on ``rpt_ready`` with one report per update then costs
about L update slots (0 for L = 1, 20 for L = 20, as measured on the unit bench).

When the epoch advances, the sweep enters one flush operation per host index into C1. Flushes take every slot
that carries no update, and while the sweep has indices left the front end also gives one slot in 16 to it, so a
sweep ends within 16 x 1,024 = 16,384 slots even at full load and costs 1,024 update slots an epoch. The ingress
keeps the sweep base, which follows ``E`` while no sweep runs and keeps its value while one does, so it is the
epoch of the last complete sweep, the oldest that a valid entry can hold. An advancing update whose epoch lies
2^15 or more beyond it waits at the head of the input buffer while the sweep runs, and the sweep then takes
every slot, so ``E`` stays within 2^15 of every valid entry's epoch and the entries' 16-bit epoch compare is
exact.

Settings and control
--------------------

Configuration and statistics registers live in the ``clk`` domain. The datapath runs with its own copy of the
settings, which follows the registers only while the slice is not active and empty. This keeps the operations in
flight on the settings they started with when an APB reset clears the registers, and it means that a setting
never changes under an operation. ``upd_ready`` falls whenever ENABLE is clear.

Statistics are 48-bit counters. A low-word read copies the high 16 bits into one holding register, so that the
two halves of a statistic come from one count even when it carries past bit 31 between the two APB accesses.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (``func``)
     - Period (``shift``)
     - Drives
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - everything but the APB slave
   * - ``pclk``
     - 10 ns
     - 10 ns
     - the APB half of the crossing

An APB access crosses by a request toggle and an acknowledge toggle, each through a two-flop synchronizer, with
address, write data and read data held stable while the toggles are in flight. Every other path between the
domains is bounded by a maximum delay of one core period with the hold check removed.

Both resets are synchronous inside the block. Each reset port enters its domain through a two-flop synchronizer,
and the synchronized core reset is pipelined and replicated per unit. The ``upd_ready`` flop takes the reset one
stage ahead of the input buffer, so it is low in the first cycle in which the buffer is in reset. ``presetn`` is
also synchronized into ``clk``, from the last flop of its ``pclk`` reset pipeline rather than from the port, so
that the core half of the crossing leaves reset only after the request toggle has cleared. That copy resets the
core half of the APB crossing and the configuration registers. So an APB reset clears both toggles of the
crossing together, and software's configuration survives a core reset.

Full scan uses mux-D scan flops with synchronous reset. Eight chains run on ``clk`` and one on ``pclk``, stitched
by location. The first stage of every synchronizer stays out of the chains. Clock gates are integrated gates
behind a wrapper, with the test enable driven by ``scan_en``.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS, 1,000 ps
   * - flow-update input to input buffer flop
     - 1,000 - 650 - 30 = 320 ps less setup and derate, so the buffer sits within about 30 um of its pins
   * - ``upd_ready`` flop to pin
     - 320 ps, its next value computed a cycle ahead from registered flags
   * - macro read to C3 merge register
     - 218 ps macro (plus 10% derate on its typical-only view), bank select and merge, about 550 ps
   * - modify loops (C4, C5)
     - bypass select, a select, a 40-bit add or a 4-bit maximum, from registers, about 600 ps
   * - front-end hold to the C2, C1 and buffer enables and the macros' enables
     - one cycle, through clock-gate enables, about 550 ps from the east end to the host banks
   * - report output flop to pin, ``rpt_ready`` to first flop
     - 1,000 - 450 - 30 = 520 ps each
   * - APB
     - every APB output from a flop and every input into a flop, 5 ns of 10 ns left

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is tall, sized so that standard cells and macros fill 54% of
the core after synthesis. With about 6,000 um2 of cells and 29,600 um2 of macros that is about 320 x 200 um. The
data flow runs west to east. Macros sit in a row along the north edge and a row along the south edge, grouped by
stage from west to east: host, sketch, then beacon with the report queue. Each 256-bit bank is two macros facing
each other across a pin channel (one mirrored, since every pin is on one edge, on M4), and banks stand back to
back. Stage logic, windows and pipeline registers fill the band between the rows and the pin channels. The input
buffer and ``upd_ready`` form a column at the west edge, the report output register a column at the east edge,
and the control unit sits at a gap in the north row under the APB pins. Macros are never rotated, since their M4
pins would then lie parallel to the edge.

Power and clock
---------------

Signals route on M1 to M7. The grid uses M1 rails, M2, M5, M6 and M7 straps (M5 crossing the macros' M4 supply
stripes), and M8 and M9 for a mesh that carries nothing else. The block's supply pins are on M9. Static drop is
held to the specification's 3% per rail with 3 mW per SRAM, fed at the chip's bump points over the block, one
source per bump, 50 um apart per rail.

The SRAMs draw about five sixths of the block's power, so the mesh must spread each bump's current over a wide
area. The M8 and M9 straps are 2 um wide (the deck's maximum) at 7.143 um per rail, a seventh of the bump pitch,
which puts a crossing of both rails' straps under every bump. M7 straps (0.544 um every 10.8 um per rail) join
the horizontal M6 straps to M8, because a via stack from M5 straight to M8 leaves M6 pads taller than the deck
allows. The M7 straps take about 13% of that layer's tracks.

One clock tree serves the registers and the macros' clock pins. Port registers are balanced to the tree's mean,
which the port budgets count from.

Model checking of the forwarding windows
----------------------------------------

Two Murphi models check the forwarding windows of the stateful stages. Both are in ``model/murphi`` and are
checked with rumur, whose generated C is compiled with ``-O2 -mcx16`` and runs on two threads. Fields that carry
nothing (an idle window entry, a bubble's key) are undefined, so they do not multiply the states. ``make model``
runs the design models and fails unless every run ends without an error. ``make model-faults`` runs the fault
variants, and each must stop with its own expected error. A run that cannot be built, crashes or runs past five
minutes fails.

Message model
~~~~~~~~~~~~~

The message model (``window_messages.m``) is one stage's window and its banks, driven by a free read point and a
free modify stage. A write enters the window at the end of the cycle. A read goes to its bank, and its data comes
back one cycle later to the merge, which lays the window over it nibble by nibble. A drain takes the oldest entry
of every bank that is not read in that cycle to the bank as a whole word. The front-end hold applies. A message
that its receiver does not expect in its present state is an error, for example read data that arrives when the
merge expects none, a drain that meets a read at the bank, or a write that finds the window full. At most three
operations (at C3, C4 and C5) are in flight, and each write is a complete word.

It checks that every read returns, for each nibble, the last write to it, up to and including the write that
enters in the read's own cycle, that the window and bank together hold the last write of every nibble, that each
bank drains the entries of one key in write order, that no write is refused, and that the front end never holds
for more than three cycles in a row. It runs with a window of depth 2, two banks, two keys and a word of two
nibbles with two values each, under all three masks, once with one key in each bank and once with both keys in
bank 0.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model (``window_pipeline.m``) follows the host window cycle by cycle, from the read point at C2 to
window entry at the end of C5. In each cycle the front end offers a key or a bubble to C2, and it may also hold for
a cause that the model does not decide (report space, the sketch and beacon windows). The host entry is a word of
two nibbles. The host stage writes nibble 0 at C4 and the cardinality stage writes nibble 1 at C5, each as an
increment modulo 4, the two parts join in the staging register, and only the complete word enters the window. The
model has both skips at C2 and the pin, the merge at C3, the bypass registers of both writers, the drains and the
hold, and no other stall or bypass. Each window entry carries a flag that says whether it is certain to stand in
the cycle, as the RTL knows it a cycle ahead. A macro that is not read returns unknown data.

It checks that each modify step sees exactly the value of a sequential reference table to which every update is
applied in order, and never unknown data, that every bank word equals the reference whenever the pipeline and
window are empty, that no write is refused, and that the window's own hold never lasts more than three cycles in
a row. It runs with three keys (two share bank 0, one has bank 1), two banks, a window of depth 2 and a bypass
depth of 2, the parameter that equals the cycles from merge to window entry, as in the RTL.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - message model, one key per bank
     - 68,256
     - 20 s
     - no error
   * - message model, both keys in bank 0
     - 68,256
     - 21 s
     - no error
   * - pipeline model
     - 691,904
     - 22 s
     - no error
   * - pipeline model, depth 3 (by hand, one thread)
     - 1,326,272
     - 95 s
     - no error
   * - pipeline model, spare register between C4 and C5, bypass depth 3 (by hand, one thread)
     - 9,481,344
     - 647 s
     - no error
   * - message model, depth 3, one key per bank (by hand)
     - 764,576
     - 309 s
     - no error

The message model at depth 3 runs past five minutes, so ``make model`` keeps depth 2. With three keys it took
453 s, so it was cut to two keys in two arrangements. A third key active while the window holds entries of two
others is then covered only by the pipeline model. The spare register run shows that a register between C4 and
C5 is safe only when the bypass depth grows with it. The window's own hold reaches three cycles in a row, the
number of stages from C2 to window entry, and never more.

.. list-table::
   :header-rows: 1

   * - Fault variant
     - Error found
     - States
   * - skip on the previous update with the same key (DR4)
     - host modify sees unknown data
     - 18,779
   * - skip on a window entry without the pin
     - host modify sees unknown data
     - 17,949
   * - spare register between macro output and merge (DR5)
     - host modify sees stale data
     - 74,817
   * - spare register between C4 and C5, bypass depth left at 2 (DR5)
     - host modify sees stale data
     - 4,531
   * - no front-end hold
     - window refuses a write
     - 4,924
   * - a partial word enters the window
     - invariant "window and bank hold every write" fails
     - 253
   * - the read point reads during a hold
     - drain meets a read
     - 696

Rules the models fix
~~~~~~~~~~~~~~~~~~~~

#. A read issued at C2 in cycle t is merged at C3 in cycle t+1 with the window as it stands at the start of that
   cycle, so it sees a write of the same key that enters the window at the end of cycle t. A later write reaches
   the update through the bypass.
#. The window is full when all ``WINDOW_DEPTH`` entries are valid at the start of the cycle. A drain and the
   entering write take effect at the same clock edge, so a write may take the entry that drains in that cycle.
#. Each bank drains its own oldest entry that is not pinned, with no order between banks. Order per key follows,
   because a key belongs to one bank and a pinned entry is the youngest of its key.
#. A drain writes the whole word, so every window entry must be complete. The modify stages pass on the whole
   field, including nibbles that an update leaves unchanged, and the mask selects nibbles only in the merge.
#. The bypass registers shift in every cycle, and a bubble shifts in as an invalid entry. They hold the stage's
   last two cycles of output, not its last two valid outputs. The youngest valid entry with the key wins over the
   older one and over the merged word.
#. The skip decision is made in the cycle in which the update leaves C2. A held update decides again in every
   cycle of the hold, because the operations at C3 and C4 move on and window entries drain. The skip on a window
   entry must be known a cycle ahead, before the hold is, so it counts only an entry that stands whatever the hold
   does: one that enters at the end of the cycle before, or one that in the cycle before is not its bank's oldest
   entry that is not pinned.
#. A skipped update issues no read, so it never causes the window's hold, and every bank may drain in that cycle.
   After a skip against the operations at C3 and C4, its fields come entirely from the bypass. After a skip on a
   window entry, they come from the pinned entry in the merge, and later writes reach it through the bypass. The
   pin is needed because an entry that entered at the end of the cycle before may be its bank's oldest, and it
   would drain in the cycle of the skip and leave the merge with a macro that was not read.
#. No read is issued in any hold cycle, whatever its cause, and C3 receives a bubble.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model has the host window only, and the message model has no pin, so the skip on a window entry
is checked in the pipeline model alone. The sketch and beacon windows have one writer at C5, with the same
timing as the second part of the host entry, and their holds enter the model as holds of another cause, which are
neither bounded nor checked there. The input buffer, C1, C6, C7 and the report queue are not modelled, and a flush
is an operation with a key like any other. The modify steps are increments, because tag check, allocation,
eviction, maximum and sums do not change what is forwarded. Both models keep the window as a list in age order,
whereas the RTL keeps entries in slots with an age matrix, so the models check the rules and not that
implementation. Resets, scan and the APB side are not modelled.

Counterexamples
~~~~~~~~~~~~~~~

Hosts A and B share bank 0 and a dash is a cycle without an update at C2. Each trace is also a testbench case on
the design, which must give the sequential result.

.. list-table::
   :header-rows: 1

   * - Fault
     - Updates at C2, one per cycle
     - What goes wrong under the fault
   * - skip on the previous update with the same key (DR4)
     - A - - - A
     - the second A skips its read, its bank drains the first A's entry, and its C4 finds only bubbles in the
       bypass
   * - skip on a window entry without the pin
     - A A, the second A held at C2 for report space until the first A's write has entered the window
       (``window_entry_held`` in the bench's same_key run); C A B D E F - A (``window_entry_case``)
     - the second A skips its read on the first A's entry, which is its bank's oldest and drains in the cycle of
       the skip, so the merge takes a word that was never read; in the second trace it drains where the pin
       would have the bank drain B's entry
   * - spare register after the macro (DR5)
     - A - - - A -
     - the first A's entry drains while the second A's old word waits in the spare register
   * - spare register between C4 and C5 (DR5)
     - A - - A
     - the first A's output has left the two-deep bypass before the second A reaches C4
   * - no front-end hold
     - A A A - B A
     - at depth 2 every entry waits on bank 0 when the third A's write arrives, and the write is refused
   * - partial word in the window
     - A, then a write of A's nibble 0 alone, then a read of another bank
     - the drain writes a nibble that the writer does not own, so the sum and zero count must survive a drain
       that follows the host's update at once

Details settled in the RTL
--------------------------

The plan left these points open. They are fixed here because the testbench and the reference model rely on
them.

Ingress and sweep
~~~~~~~~~~~~~~~~~

A slot is any cycle in which C1 can load, a hold cycle with C1 empty included. While the sweep is busy, a 4-bit
counter gives every 16th slot to it, and the counter is not cleared when a sweep restarts. A misrouted update
uses its C1 slot and makes no operation, and the sweep does not take that slot. The wait for the sweep base is
registered before it reaches the sweep, so the wait's first slot carries no operation and the sweep takes every
slot from the next one; statistic 10 counts both. A flush carries the current
epoch, and its update fields are not used. ``E`` resets to 0. The ingress keeps its own copies of the slice, a
one-hot epoch shift and the beacon shift, one cycle behind the datapath copy, which is safe because that copy
changes only while the slice is disabled and empty. The slice check and the epoch compare are made on all three
buffer entries and selected afterwards, so the compare is off the path from the buffer's head pointer. On the
workload at full load a sweep took 16,413 cycles, and the rate during it was 936.3 updates per microsecond.

Stages
~~~~~~

A flush reads the host and beacon tables only. It writes the host entry, with the valid bit cleared, only when
the entry holds a host of an older epoch, and it passes its host and cardinality parts through the bypass, so
later operations take them from there. It is never a source for sketch words or beacon records. Only updates at
C3 or C4 allow a skip against the operations ahead, whereas the entry of a skip on a window entry may come from any
operation, a flush's host write included. Each stage decides the skip on a window entry from its own window, and
statistic 11 counts the updates whose host-table read is skipped, for either reason. Both skips are decided a cycle
ahead and registered. The window finds the pin for the operation that will enter C2 (``ahead_valid``,
``ahead_key``, ``ahead_hit``) and for the one that stays at C2 in a hold (``ahead_held_valid``, ``ahead_held_key``,
``ahead_held_hit``), and the hold selects between them in the last mux, for the stage's skip flag and the pin
alike. A write into a full window never takes the pinned entry. The two bypass registers of the plan are one output
register read in two successive cycles, and the older write is folded in at C3 for the host part and at C4 for
the cardinality, sketch and beacon parts. The bypass depth of two is therefore fixed by the pipeline rather than
set by a parameter. The host modify and beacon step are each built twice, once from the merged word and once
from the previous operation's output, and the select comes last, so that the back-to-back loop is one select
deep. When a window is full, a write takes the oldest entry of the lowest-numbered bank that drains whatever the
hold does, or, when every entry is in the bank being read, the oldest of that bank, which drains because the
stage then raises its hold request. The slot is chosen from registers only. The table walk writes row r of all
four host banks in cycle r after the core reset ends, 256 cycles in all. Unused macro bits (host bits 216 to
255, beacon bits 116 to 127) are written 0.

Report queue
~~~~~~~~~~~~

The queue's free count is the register FIFO's. On the bypass path ``rpt_valid`` rises in the cycle after the C7
push. Statistics 3 to 7 are decoded from the pushed report's kind bits, one cycle after the push.

APB and control
~~~~~~~~~~~~~~~

The ``pclk`` half launches an access in its setup phase, or from its access phase when the setup phase fell in
the last cycles of the reset pipeline, so the first access after ``presetn`` rises is served. All 12 address bits
are decoded, and a misaligned address is an unlisted offset. ACTIVE is ENABLE and not in core reset or walk,
registered, and the settings copy follows the registers when ACTIVE is low and IDLE is high. It stays closed in
the first cycle after ENABLE falls, so an update taken at that edge keeps its settings. The APB reset ordering
needs ``pclk`` at least about four times slower than ``clk``. The core reset flops of the six units carry a keep
attribute, since synthesis would otherwise merge them into one net of high fan-out.
