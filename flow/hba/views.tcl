# Timing model and parasitics of the routed block at one corner

source flow/hba/setup.tcl
source flow/lib/flow.tcl
set corner $::env(CORNER)
set output $::env(OUTPUT_DIR)
set design(threads) $::env(THREADS)

# One corner a session: with several loaded, every model gets the slow corner's clock-to-output.
set flow::corners [list $corner]
flow::load_kit
read_db $::env(INPUT_DB)
flow::set_parasitics
set block [ord::get_db_block]

# parasitics: sign-off's extraction when given, else our own of the routed wires, else the router's estimate
set spef $output/hba_$corner.spef
set spef_dir $::env(SPEF_DIR)
set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1 }
    if {[llength [$net getGuides]]} { set guided 1 }
}
if {$spef_dir ne ""} {
    set found [lsearch -all -inline -nocase -regexp [glob -nocomplain -directory $spef_dir *] "/$corner\\.spef\$"]
    if {[llength $found] != 1} { error "expected one $corner parasitics file in $spef_dir, found [llength $found]" }
    exec cp [lindex $found 0] $spef
    set parasitics "sign-off extraction [lindex $found 0]"
} elseif {$routed} {
    extract_parasitics -ext_model_file $kit::platform/rcx_patterns.rules
    write_spef $spef
    set parasitics "own extraction with rcx_patterns.rules"
} elseif {$guided} {
    estimate_parasitics -global_routing -spef_file $spef
    set parasitics "global-route estimate, no wires in the database"
} else {
    estimate_parasitics -placement -spef_file $spef
    set parasitics "placement estimate, no routes in the database"
}

# The model is timed on the file that is handed off, so that the two agree.
read_spef $spef
puts "views $corner: parasitics from $parasitics"

# Functional constraints without the port driver. write_timing_model would add the driving cell's delay
# on the clock port to every arc, and the top sets its own drivers.
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set kept {}
set removed 0
set continued 0
foreach line $lines {
    if {$continued || [regexp {^\s*set_driving_cell\M} $line]} {
        set continued [string match {*\\} $line]
        incr removed
        continue
    }
    lappend kept $line
}
set sdc $output/timing_model_$corner.sdc
set channel [open $sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "views $corner: [file tail $::env(SDC)] read without set_driving_cell, $removed of [llength $lines] lines left out"

set ::clock_tree_built 1
read_sdc $sdc
puts [format "views %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_timing_model -library_name hba_$corner -cell_name hba $output/hba_$corner.lib
puts "views $corner: wrote hba_$corner.lib and hba_$corner.spef"
