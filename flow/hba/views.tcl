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

# parasitics: sign-off's extraction or the final stage's when given, else our own of the routed wires, else
# the router's estimate
set spef $output/hba_$corner.spef
set spef_dir $::env(SPEF_DIR)
set spef_file $::env(SPEF)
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
    set spef_source "sign-off extraction [lindex $found 0]"
} elseif {$spef_file ne ""} {
    exec cp $spef_file $spef
    set spef_source "extraction $spef_file"
} elseif {$routed} {
    extract_parasitics -ext_model_file $kit::platform/rcx_patterns.rules
    write_spef $spef
    set spef_source "own extraction with rcx_patterns.rules"
} elseif {$guided} {
    estimate_parasitics -global_routing -spef_file $spef
    set spef_source "global-route estimate, no wires in the database"
} else {
    estimate_parasitics -placement -spef_file $spef
    set spef_source "placement estimate, no routes in the database"
}

# The model is timed on the file that is handed off, so that the two agree.
read_spef $spef
puts "views $corner: parasitics from $spef_source"

# Functional constraints without the port drivers and loads, which the top sets for itself.
# write_timing_model would add the clock port's driving cell to every arc, and it kept the delays timed
# with the output loads while it subtracted the driver's delay at the bare net (11 ps too late at upd_ready,
# SS, on flow 7). A bound from a port that ignores clock latency is left out too, because the model folds
# the capture clock's latency into its setup arc, and the reset ports then get a plain setup arc.
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set kept {}
set removed 0
set continued 0
foreach line $lines {
    if {$continued || [regexp {^\s*(set_driving_cell|set_load)\M} $line]
        || [regexp {^\s*set_max_delay\M.*-ignore_clock_latency.*-from \[get_ports} $line]} {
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
puts "views $corner: [file tail $::env(SDC)] read without port drivers, loads and latency-free port bounds, $removed of [llength $lines] lines left out"

set ::clock_tree_built 1
read_sdc $sdc
puts [format "views %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_timing_model -library_name hba_$corner -cell_name hba $output/timing_model_$corner.lib
puts "views $corner: wrote timing_model_$corner.lib and hba_$corner.spef"
