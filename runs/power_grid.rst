Power grid, flow 4
==================

Flow 3's grid failed two sign-off checks. Static drop read 10.19% on VDD and 9.48% on VSS against the
specification's 3% at 148.3 mW, and the deck found 150 M6.W.2 markers (M6 taller than 640 nm) in the via
stacks from the M5 straps to the M8 straps. This record gives the cause of both, the grid that replaced it
and what sign-off read on the block built with it.

Cause
-----

The SRAMs draw 123 of the 148 mW, and each bump feeds about 7.5 mA. In flow 3 the M8 and M9 straps were 1.6 um
wide at 25 um per rail, and a bump landed up to 12.5 um along its M9 strap from the nearest M8 strap of its
rail. Even the best-fed cell in sign-off's voltage file (``build/signoff/hba/ir/VDD.voltage.csv``) sat 27 mV
below the supply, so most of the drop was in the path from the feed point into the mesh, not in the rails.
The M6.W.2 markers came from the M5-to-M8 stacks: the M6 pad of each stack took the height of the 1.6 um M8
strap above it, on a layer whose vertical extent the deck holds to 640 nm.

Grid
----

M1 and M2 rails, M5 straps over the macros' M4 supply stripes and M6 straps stay as they were. The changes:

- M8 and M9 straps are 2.0 um wide (the deck's maximum) at 7.143 um per rail, a seventh of the 50 um bump
  pitch. VSS bumps stand at multiples of 50 um and VDD bumps 25 um further, 3.5 mesh pitches, so a crossing of
  each rail's M8 and M9 straps lies under every bump. The grid stage writes the feed points on those
  crossings and stops if a bump is more than half a strap from one.
- M7 straps of 0.544 um at 10.8 um per rail join M6 to M8 (V6 and V7 arrays with cut pitches of 0.34 x 0.08
  um and 0.16 um), and the M5-to-M8 stacks are gone. They take about 13% of M7's tracks.

Variants were compared on flow 3's final database with its grid replaced, using OpenROAD's
``analyze_power_grid`` with sign-off's instance powers from its final run plus 3 mW per SRAM, the kit's
layer resistances as sign-off lists them, and one 1.6 um feed box per bump. That script was a throwaway for
this choice and is not in the repository; the old grid read the same 10.19% on VDD with it as sign-off did.

.. list-table::
   :header-rows: 1

   * - M7 straps
     - M8 and M9 straps
     - Bumps on crossings
     - VDD drop
     - VSS drop
   * - none (stacks from M5)
     - 1.6 um at 25 um
     - no
     - 10.19%
     -
   * - 0.544 um at 10.8 um
     - 1.6 um at 10.8 um
     - no
     - 2.52%
     -
   * - 0.544 um at 10.8 um
     - 1.6 um at 7.2 um
     - no
     - 2.50%
     -
   * - 0.288 um at 10.8 um
     - 1.6 um at 7.2 um
     - no
     - 2.58%
     -
   * - 0.544 um at 10.8 um
     - 2.0 um at 6.0 um
     - no
     - 1.44%
     -
   * - 0.544 um at 10.8 um
     - 1.6 um at 10.0 um
     - yes
     - 1.87%
     -
   * - 0.544 um at 10.8 um
     - 2.0 um at 10.0 um
     - yes
     - 1.63%
     - 2.13%
   * - 0.544 um at 10.8 um
     - 2.0 um at 7.143 um
     - yes
     - 1.48%
     - 1.85%

Denser straps helped only while the bump was far from a crossing; with the bumps on crossings, the wider
strap counted for more than the pitch. VSS reads worse than VDD because it has 24 bumps to VDD's 28. The last
row is the grid of flow 4.

The flow's own KLayout deck (the platform's ``asap7.lydrc``) ran on four 20 um windows of the new grid alone,
streamed from flow 4's grid stage with the standard cells taken out. Inside the windows it found only classes
that stock blocks also break (V6.M7.AUX.2, V7.M8.AUX.2 under the wide straps, and the existing V2, V4 and V5
ones); the width markers that it reported all lay on the windows' cut edges.

Flow 4
------

Flow 4 rebuilt the block from synthesis with this grid (commit 5f58806, with the RTL as it stood before the age
matrix became a flat vector). The global route had no overflow, with M7 at 8.9% of its capacity after the
straps, and read setup +8.0 ps and hold -44.6 ps on its estimate (flow 3: -11.8 and -55.2). The detailed route
ended clean in 9 passes (37,450, 8,620, 7,497, 471, 55, 16, 9, 9, 0 violations), in 8,106 s at 39.0 GB.
Our extraction of it read setup -32.3 ps (TNS -166.1 ps) and hold -36.1 ps, against -6.5 and -37.2 ps in flow
3; the worst setup path ends on the clock gate of a sketch-window entry.

The first ECO round stopped after 53 minutes on a pin without access point (DRT-1231,
``u_host.c3_op[71]$_DFF_P_/D``). Its retry, which looks for the pin's name in the stage log, found nothing
there, because the log is written through a pipe and was not flushed yet. The round now keeps the router's
lines with OpenROAD's ``tee``, and the pin is listed in ``eco(reroute_pins)``; the round was started again
from the routed database.

The second start failed at once: ``tee`` takes its command without Tcl substitution, and the route read the
iteration count as text (STA-0574). With the command built as a list, the third start ran; its route stopped
on another pin without access point (``u_host.c3_op[81]$_DFF_P_/D``, 1,473 violations left at that point),
and the retry took that net's wires up and routed again, as intended.

After 1,473 and then 2,857 violations, the route stopped a third time, on
``u_beacon.u_window.g_entry[2].key[1]$_DFF_P_/D``. Each retry starts the incremental route over, about 50
minutes at this size, and the round was stopped there for lack of time. All three pins are now listed in
``eco(reroute_pins)``. Flow 4 has no final database yet, so the drop and DRC of the new grid on a routed block
are not measured; the figures above come from the design runs only. A retry that restarts the whole route for
each pin is too slow here: the next round should take up the wires around every D and SE pin that the ECO's
new cells crowd before the first route, or let the router finish and repair the few opens after.

With the three pins listed, a fourth start (the same 1,188 hold buffers, 44 slew buffers and 7 clock splits,
2,473 nets routed again) passed its first two iterations (6,132 and 1,463 violations) and stopped in the third
on ``u_report.u_fifo.g_entry[5].word[72]$_DFF_P_/SI``. Its retry was stopped after a few minutes, so that the
release build (flow 5, from a clean checkout of the current RTL) could take the machine's memory for its
detailed route: each route holds about 37 GB of the 47. Flow 4 therefore ends without an ECO round, final
database or sign-off run.

We tested one cause of these stops: that the ECO's fresh pin access gives untouched pins other access points
than those their kept wires use. A script ran the round's repairs on flow 4's routed database (the same 1,188
hold buffers) and then OpenROAD's ``pin_access``, and compared every pin's preferred access point with the one
stored by the detailed route::

    unchanged-instance pins 232698, preferred access point changed on 0

The same comparison without the repairs also found none changed. The cause is therefore not a moved access
point. Nor is it crowding by the new cells, which the record above suggested: all four pins are D or SI pins of
SDFHx1 scan flops, and the nearest cell that the round added or moved lay 2.0 um (``key[1]``), 9.0 um (both
``c3_op`` bits, in adjacent rows) and more than 20 um (``word[72]``) away. The cause stays unknown, and the retry
per pin remains the only handling.
