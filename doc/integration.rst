Martos-HBA integration notes
============================

These notes are for the chip team that places eight Martos-HBA slices. Each slice is one hard block, ``hba``,
with its own ``CTRL.SLICE`` setting. The flow tracker sends every update to the slice that the source hash names,
and a slice drops and counts an update meant for another (the misrouted statistic), so a wiring or setting error
shows up in the statistics rather than in wrong host state.

Views
-----

The hand-off is built by ``make views`` from the repository into ``build/views/`` and is never committed. The
Liberty and SPEF files are written one corner a session, because with several corners loaded the fast model
took the slow corner's clock-to-output. ``scripts/check_views.py`` holds the set together: the netlist's and each
model's pins equal the abstract's, and every register output's clock-to-output falls from ss to tt to ff.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - GDS
     - ``hba.gds``
     - the routed block, the SRAMs as the kit's abstracts
   * - LEF
     - ``hba.lef``
     - abstract for placement at the top, pins and obstructions on M1 to M9
   * - Liberty
     - ``hba_ss.lib``, ``hba_tt.lib``, ``hba_ff.lib``
     - timing model at each corner, with propagated clocks and without the SDC's port driver
   * - Verilog netlist
     - ``hba.v``
     - the routed netlist with scan, without fill and taps
   * - SPEF
     - ``hba_ss.spef``, ``hba_tt.spef``, ``hba_ff.spef``
     - sign-off's extraction of the routed block
   * - SDC
     - ``hba_func.sdc``, ``hba_shift.sdc``
     - the block's constraints by mode

The timing models carry no on-chip-variation derate, and the SRAMs have only a typical view, so their arcs are
the same at every corner. Figures that rest on the SRAMs' timing are estimates. The SDC files take their port
budgets from ``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``, which the top must source too.

Placement and pins
------------------

The block is a rectangle 1.6 times as wide as it is tall. The flow-update port is on the west edge and the
report port on the east edge, so slices sit between the tracker and the scoring engine with their data flowing
west to east. APB, ``pclk`` and ``presetn`` are on the north edge, and ``clk``, ``rst_n`` and the scan ports on the
south edge, with ``clk`` at the centre. Signals use M1 to M7 inside the block. M8 and M9 carry only the block's
power mesh, and its supply pins are on M9.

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
its wire from the tracker to the west edge within that 650 ps. ``upd_ready`` and ``rpt_valid`` come from flops
inside the block, and ``upd_data`` and ``rpt_ready`` go straight into flops.

``rst_n`` and ``presetn`` are asynchronous. ``rst_n`` must be held low for at least 2 ``clk`` cycles and
``presetn`` for at least 3 ``pclk`` cycles. After ``rst_n`` rises the block walks its host table for 256 cycles
before it raises ``upd_ready``. ``pclk`` must be at least four times slower than ``clk`` for the APB reset to
clear both halves of the crossing in order, which the chip's 100 MHz and 1 GHz meet.

Power
-----

The specification allows a static drop of 3% per rail across the block at 3 mW per SRAM. The block's figure is
measured with one feed point per bump of the chip's bump array over the block, each rail's bumps 50 um apart.
The mesh assumes that array's position: VSS bumps at multiples of 50 um from the block's origin in x and y, and
VDD bumps 25 um further in both. The block's M9 supply pins are straps 2 um wide at 7.143 um per rail, so that an
M8 and M9 crossing of each rail lies under every bump. A top that places the block off this grid feeds it between
crossings, and the block's drop rises: in the grid's design runs, 1.6 um straps read 2.5% with the bumps off the
crossings and 1.9% with them on (runs/power_grid.rst).
The drop in the chip's own grid above M9 comes on top of the block's, so the top's budget must leave the block's
share.

Scan
----

There are nine chains. Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``pclk``, from ``scan_in[i]`` to
``scan_out[i]``. Every scan flop has only an inverted output, so each stage inverts, and the chain order is
written by the flow for the pattern tools. ``scan_en`` high opens every clock gate and puts every scan flop into
shift. In shift mode both clocks run at 10 ns.
