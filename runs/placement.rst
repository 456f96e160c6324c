Placement at window depth 5
===========================

This run took the RTL with the window depth set to 5 through synthesis, floorplan, scan swap, grid, global
placement, scan stitching, repair and detailed placement (``make flow`` up to ``08_detail_place``), at SS with
placement parasitics, ideal clocks, 5% OCV and the 30 ps setup uncertainty, on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - synthesis
     -
     -
     -
     - 46,096 standard cells, 7,116.2 um2
   * - global placement
     - -138.1
     - -20,743.0
     - -9.6
     - 52,373
   * - repair
     - +20.1
     - 0
     - -1.2
     - 53,264
   * - detailed placement
     - +18.2
     - 0
     - -1.3
     - 53,264

The placed counts include tap cells and the buffers that placement and repair add. Repair spent the fast
threshold on 232 cells (0.4%). Placed timing is within the specification's 5% of the period before routing, with 18 ps to spare, so
the RTL needed no change for timing at this point.

The worst paths after detailed placement are the 48-bit statistics increment, which synthesis builds as a chain
of OR gates (+18.2 ps), and the beacon stage's C5 word into its window entries (+18.8 ps)::

    Startpoint: u_control.u_statistics.g_count[11].value[3]$_SDFF_PP0_
    Endpoint: u_control.u_statistics.g_count[11].value[47]$_SDFF_PP0_
                                  18.2   slack (MET)
    Startpoint: u_beacon.c5_word[62]$_DFF_P_
    Endpoint: u_beacon.u_window.g_entry[3].word[106]$_DFF_P_
                                  18.8   slack (MET)

.. image:: placement.png
   :width: 480

The picture (``make placement-picture``) shows the standard cells in the band between the two macro rows and in
the pin channels between facing macros, the M5, M6, M8 and M9 straps over everything, the update port's input
buffer at the west edge and the report output register at the east edge.
