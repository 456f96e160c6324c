Martos-HBA integration notes
============================

These notes are for the chip team that places eight Martos-HBA slices. Each slice is one hard block, ``hba``,
with its own ``CTRL.SLICE`` setting. The flow tracker sends every update to the slice that the source hash names,
and a slice drops and counts an update meant for another (the misrouted statistic), so a wiring or setting error
shows up in the statistics rather than in wrong host state.

The figures below come from flow 12, the release build (SIGNOFF OPEN with only the throughput goal open; sign-off
record, eighth run), and from the views that ``make views`` wrote from it. The SRAMs have a typical view only, so the block's internal timing is an
estimate. No port path passes through an SRAM, and the port figures do not rest on the SRAMs' timing.

Placement and pins
------------------

The block is a rectangle 1.6 times as wide as it is tall (331.776 by 208.980 um). The flow-update port is on the
west edge and the report port on the east edge, so slices sit between the tracker and the scoring engine with
their data flowing west to east. APB, ``pclk`` and ``presetn`` are on the north edge, and ``clk``, ``rst_n`` and
the scan ports on the south edge, with ``clk`` at the centre. Signal pins are on M4, M5 and M6. Signals use M1 to
M7 inside the block. M8 and M9 carry only the block's power mesh, and its supply pins are on M9.

The port registers sit next to their pins. The input buffer of the flow-update port, with the ``upd_ready`` flop,
forms a column at the west edge, and the report output register a column at the east edge. The APB interface
sits in the gap of the north macro row, under the APB pins.

Clocks and resets
-----------------

``clk`` (1.0 GHz) clocks everything but the APB slave, and ``pclk`` (100 MHz, asynchronous to ``clk``) clocks the
APB interface and its half of the crossing. No clock leaves the block, and the block has no generated clock. Each
clock has one tree inside the block, so the top delivers each at its pin and balances its own registers to the
block's mean register arrival (next section).

``rst_n`` and ``presetn`` are asynchronous at the pins, and each enters its domain through a two-flop synchronizer.
``rst_n`` must be held low for at least 2 ``clk`` cycles and ``presetn`` for at least 3 ``pclk`` cycles. ``pclk``
must be at least four times slower than ``clk`` for the APB reset to clear both halves of the crossing in order,
which the chip's 100 MHz and 1 GHz meet. The interface specification (Resets) gives each reset cycle by cycle. In
short:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Cleared
     - Kept
   * - ``rst_n``
     - the pipeline, the windows, the report queue (an offered report is withdrawn), the statistics and the sweep,
       then the host table by a walk of 256 cycles, during which ``upd_ready`` stays low and every APB access gets
       ``apb_pslverr`` = 1
     - the configuration registers, so the slice runs with its settings once the walk ends
   * - ``presetn``
     - the APB interface, the crossing and the read-write registers, so ENABLE clears and ``upd_ready`` falls
     - host state, statistics and the report queue, and the updates already accepted finish

Timing at the boundary
----------------------

The block's budgets assume the port delays below, counted from the mean clock arrival at the block's registers.
Each input is driven as if by ``BUFx4_ASAP7_75t_L`` and each output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``upd_*``
     - ``clk``
     - 650 ps
     - 650 ps
   * - ``rpt_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``apb_*``
     - ``pclk``
     - 5.0 ns
     - 5.0 ns

The tracker drives ``upd_data`` unregistered from its match logic across the packet buffer, so the top must hold
its wire from the tracker to the west edge within that 650 ps. ``upd_ready``, ``rpt_valid`` and ``rpt_data`` come
from flops inside the block, and ``upd_data`` goes straight into flops. ``rpt_ready`` passes through logic inside
the block to the clock-gate enables of the report output FIFO, and the block meets that path within the 450 ps
budget. Every APB output comes from a flop. ``apb_psel`` and ``apb_penable`` reach the request clock gate's enable
and flops through logic, within the 5.0 ns budget, and the other APB inputs go straight into flops.

The mean register arrival that the budgets count from, measured from each clock's pin on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, 11,082 registers
     - 474.1 ps
     - 365.0 ps
     - 302.8 ps
   * - ``pclk``, 87 registers
     - 142.4 ps
     - 105.9 ps
     - 85.2 ps

Sign-off found every ``clk`` port register within 15.6 ps of the mean at SS (774 registers, window 50 ps). For
example, at SS the tracker must present ``upd_data`` at the west edge by 474.1 + 650 ps after a ``clk`` edge at the
block's pin, and its own flops must see that edge at the block's mean arrival.

The timing models give the same ports as arcs to the clock pins, with the tree's insertion delay inside them. At
4 fF on each output (``scripts/model_arcs.py`` on the committed models):

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - SS
     - TT
     - FF
   * - ``upd_valid``, ``upd_data``
     - setup, hold to ``clk``
     - -290 to -232, 294 to 370 ps
     - -238 to -196, 239 to 291 ps
     - -205 to -169, 210 to 245 ps
   * - ``rpt_ready``
     - setup, hold to ``clk``
     - -39, 363 ps
     - -45, 285 ps
     - -46, 238 ps
   * - ``upd_ready``
     - ``clk`` to output
     - 699 ps
     - 521 ps
     - 421 ps
   * - ``rpt_valid``, ``rpt_data``
     - ``clk`` to output
     - 617 to 775 ps
     - 464 to 571 ps
     - 377 to 454 ps
   * - ``apb_*`` inputs
     - setup, hold to ``pclk``
     - -26 to 68, 47 to 59 ps
     - -26 to 45, 39 to 49 ps
     - -24 to 33, 38 to 46 ps
   * - ``apb_*`` outputs
     - ``pclk`` to output
     - 235 to 285 ps
     - 170 to 204 ps
     - 133 to 158 ps

The hold values at the flow-update inputs are large because the tree's insertion delay lies inside them. Hold
buffers on those inputs meet the 0 ps minimum input delay counted from the mean arrival, so the values are met
when the top keeps to the budgets above.

Views
-----

``make views`` builds the hand-off from the repository into ``build/views/``, and ``scripts/check_views.py`` holds
the set together. The timing models of the routed block are committed under ``views/``, and sign-off's rebuilt
check fails when they differ from the ones that the build writes. The other views are rebuilt from the release
build and are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Use
   * - GDS
     - ``hba.gds``
     -
     - the routed block, the SRAMs as the kit's abstracts
   * - LEF
     - ``hba.lef``
     -
     - abstract for placement at the top: signal pins on their edges, M1 to M8 blocked over the whole outline,
       VDD and VSS pins on M9 and nothing else there
   * - Liberty
     - ``hba_ss.lib``
     - SS, 0.63 V, 100 C
     - setup at the top
   * - Liberty
     - ``hba_tt.lib``
     - TT
     - typical timing and power runs
   * - Liberty
     - ``hba_ff.lib``
     - FF
     - hold at the top
   * - Verilog netlist
     - ``hba.v``
     -
     - the routed netlist with scan, without fill and taps, for gate simulation and flat timing
   * - SPEF
     - ``hba_ss.spef``, ``hba_tt.spef``, ``hba_ff.spef``
     - each
     - the extraction of the routed block with the kit's rules. ASAP7 has one rule set, so the three files are
       the same, and the corner lies in the cells' Liberty.
   * - SDC
     - ``hba_func.sdc``, ``hba_shift.sdc``
     -
     - the block's constraints by mode

Each model is written in a session with its corner's libraries alone, because with several corners loaded the
fast model took the slow corner's clock-to-output. It is written from the functional constraints without the
port drivers and loads, which the top sets for itself, and without the reset ports' bound, so ``rst_n`` and
``presetn`` carry a plain setup arc to their clock. The models carry no on-chip-variation derate and no clock
uncertainty, which the top applies. The SDC files take their port budgets from ``at_mean_arrival`` in
``/opt/signoff/sdc.tcl``, which the top must source too.

``make views-compare`` times each model against STA of the routed block at the same corner, with the functional
drivers and loads and no derate, and compares the worst slack at every port. A positive difference means that the
model promises the top more slack than the block has:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup at the inputs
     - +6.8 ps
     - +4.1 ps
     - +2.4 ps
   * - hold at the inputs
     - -6.2 ps
     - -4.1 ps
     - -2.6 ps
   * - clock to output, late
     - +0.7 ps
     - +0.6 ps
     - +0.7 ps
   * - clock to output, early
     - +32.9 ps
     - +22.7 ps
     - +17.9 ps

The input checks are scalar in the model, so they leave out the slew of the driver at the pin, and the largest
difference is at ``upd_data[52]`` at SS, where it exceeds the 5 ps tolerance. The early clock-to-output is the real weakness. ``write_timing_model``
writes only the latest arrival at each output, and the top reads it for hold as well, while the block's earliest
arrival comes up to 17.9 ps sooner at FF (13.7 ps at ``upd_ready``, 13.8 ps on ``rpt_*``, 6.0 ps on ``apb_*``,
17.9 ps on ``scan_out``; 32.9 ps on ``scan_out`` at SS). A receiver of these outputs must keep that much hold margin, or the top must time
those paths flat, with ``hba.v`` and its SPEF. Against a tolerance of 5 ps the comparison fails, and the failure
stands in the project's list of open items.

Power
-----

The specification allows a static drop of 3% per rail across the block at 3 mW per SRAM. The block's figure is
measured with one feed point per bump of the chip's bump array over the block, each rail's bumps 50 um apart.
The mesh assumes that array's position: VSS bumps at multiples of 50 um from the block's origin in x and y, and
VDD bumps 25 um further in both. The block's M9 supply pins are straps 2 um wide at 7.143 um per rail, so that an
M8 and M9 crossing of each rail lies under every bump. A top that places the block off this grid feeds it between
crossings, and the block's drop rises. In the grid's design runs, 1.6 um straps read 2.5% with the bumps off the
crossings and 1.9% with them on (power grid record).

On flow 12, at 148.7 mW in the sustained workload at TT, the block dropped 1.48% on VDD and 1.68% on VSS. The drop
in the chip's grid from the bumps to the block's M9 pins comes on top, so the block takes 1.48 and 1.68 points of
the 3% and leaves the chip at most 1.52 points on VDD and 1.32 on VSS at these bumps.

Scan and test modes
-------------------

The block has two modes. In ``func`` ``scan_en`` is low. In ``shift`` ``scan_en`` is high, every scan flop takes
its scan input, every clock gate is open, and both clocks run at 10 ns. The shift constraints give the scan ports
half of the shift period on each side (5.0 ns in and out) and keep the functional ports' budgets.

There are nine chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched by location:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0
     - ``clk``
     - 1,380
   * - 1 to 7
     - ``clk``
     - 1,381
   * - 8
     - ``pclk``
     - 85

Every scan flop has only an inverted output, so each stage inverts. The flow writes the chain order
(``build/flow/scan_chains.json``) for the pattern tools. No chain ends on a synchronizer's first stage, which stays
a plain flop.

What the slice does not check at its ports
------------------------------------------

- The timing models cover the functional mode only. Shift timing at the scan ports, whose setup the functional
  constraints cut, must be taken from the shift constraints on the netlist.
- The models hold one clock-to-output per output, the latest, so hold downstream of the block's outputs is
  optimistic by the figures above.
- Slew and capacitance at the block's pins are not bounded by the models. The block was checked with a
  ``BUFx4_ASAP7_75t_L`` driver on every input and 4 fF on every output, and a weaker driver or a heavier load moves
  its port timing.
- The kit's LEF has no antenna rules, so the abstract carries no antenna values, and nets of the top that end on
  the block's pins are not checked for antennas.
- Crosstalk between the top's wires and the block's is not analysed. The abstract blocks M1 to M8 over the block,
  so no wire of the top crosses it below M9.
- The minimum reset pulses (2 ``clk`` and 3 ``pclk`` cycles) are not checked at the ports. The reset ports are
  bounded only from the pin to the first synchronizer stage (1 ns in the functional mode), since the
  synchronizers take any arrival.
