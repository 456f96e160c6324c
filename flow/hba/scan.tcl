# Scan of the slice: swap after the floorplan, stitch after global placement

source flow/hba/setup.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
flow::start
set block [ord::get_db_block]

switch $::env(FLOW_STEP) {
    swap {
        set plain [scan::synchronizer_stages $scan(synchronizer_stage)]
        scan::swap $scan(flop_prefix) $scan(scan_prefix) $plain scan_en
    }
    stitch {
        # scan flops by clock
        set domains {}
        foreach inst [$block getInsts] {
            if {![string match $scan(scan_prefix)* [[$inst getMaster] getName]]} continue
            set port [scan::clock_port $inst]
            if {$port ni {clk pclk}} { error "scan flop [$inst getName] is clocked from '$port'" }
            dict lappend domains $port $inst
        }

        # eight chains on clk from scan_in[0..7], one on pclk from scan_in[8]
        set row_height [expr {round($scan(row_height) * [$block getDbUnitsPerMicron])}]
        set chains [concat \
            [scan::order_by_location [dict get $domains clk] $scan(clk_chains) $row_height] \
            [scan::order_by_location [dict get $domains pclk] $scan(pclk_chains) $row_height]]
        set clocks [concat [lrepeat $scan(clk_chains) clk] [lrepeat $scan(pclk_chains) pclk]]
        set record {}
        foreach flops $chains clock $clocks index [lsearch -all $clocks *] {
            scan::stitch $flops scan_in\[$index\] scan_out\[$index\] $kit::hold_buffer
            puts "scan: chain $index on $clock, [llength $flops] flops"
            lappend record [list $index $clock $flops]
        }

        # Tie cells that only held the scan outputs low now drive nothing.
        foreach inst [$block getInsts] {
            if {![string match TIELO* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm L] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} { odb::dbNet_destroy $net }
            }
        }

        # Chain order for the shift simulation; every link goes from QN to SI, so each flop inverts.
        set channel [open $::env(CHAIN_FILE) w]
        puts $channel "\["
        foreach entry $record {
            lassign $entry index clock flops
            set names [lmap inst $flops { string map {\\ ""} [$inst getName] }]
            puts -nonewline $channel "  {\"chain\": $index, \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$index\]\", "
            puts -nonewline $channel "\"scan_out\": \"scan_out\[$index\]\", \"inverting\": true, \"flops\": \[\"[join $names {", "}]\"\]}"
            puts $channel [expr {$index < [llength $record] - 1 ? "," : ""}]
        }
        puts $channel "\]"
        close $channel
    }
}

flow::save
