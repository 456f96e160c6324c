# Times one database on one SPEF read two ways, in one session each: READ=once (read_spef without a corner)
# or READ=corners (read_spef -corner for each corner). Prints the worst setup and hold slack of every corner
# and the hold slack at the pins named in PINS, so that the two readings can be set side by side.
#   INPUT_DB=... SDC=... SPEF=... READ=once|corners [PINS="a/D b/D"] openroad -exit scripts/spef_read_compare.tcl
# (make spef-read-compare)

source flow/hba/setup.tcl
source flow/lib/flow.tcl
flow::start
set ::flow_scan_free 1
set ::clock_tree_built 1
flow::read_constraints

# ESTIMATE=file writes the placement estimate as SPEF (one file a corner, file_ss.spef and so on) and ends,
# for a database that has no wires.
if {[info exists ::env(ESTIMATE)]} {
    estimate_parasitics -placement -spef_file $::env(ESTIMATE)
    exit
}
set spef $::env(SPEF)
if {![file exists $spef]} { error "spef_read_compare: no file $spef" }
switch -- $::env(READ) {
    once    { read_spef $spef }
    corners { foreach corner $flow::corners { read_spef -corner $corner $spef } }
    default { error "spef_read_compare: READ must be once or corners, not '$::env(READ)'" }
}

proc worst {corner path_delay} {
    set paths [find_timing_paths -path_delay $path_delay -corner $corner -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { error "spef_read_compare: no $path_delay path at $corner" }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
foreach corner $flow::corners {
    set setup [worst $corner max]
    set hold [worst $corner min]
    puts [format "spef_read_compare %s corner %s: setup WNS %.2f ps, hold WNS %.2f ps" $::env(READ) $corner $setup $hold]
}
set pins [expr {[info exists ::env(PINS)] ? $::env(PINS) : ""}]
foreach name $pins {
    set pin [get_pins $name]
    if {![llength $pin]} { error "spef_read_compare: no pin $name" }
    foreach corner $flow::corners {
        set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
        if {![llength $paths]} { error "spef_read_compare: no hold path to $name at $corner" }
        puts [format "spef_read_compare %s corner %s: hold at %s %.2f ps" $::env(READ) $corner $name \
                  [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
}
