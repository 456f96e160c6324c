# ECO stage, later attempt: routes on from the database that an earlier attempt of the stage left with
# violations (flow/lib/eco_route.tcl), with the nets that they named left regular, then finishes the stage as
# eco.tcl and slew_eco.tcl do. The stage's repairs are in that database already.

source flow/hba/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco_route.tcl
flow::start
set_thread_count $stage_threads(detail_route)
set ::flow_scan_free 1
set ::clock_tree_built 1
flow::read_constraints
set block [ord::get_db_block]
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set attempt $::env(ECO_ATTEMPT)
puts "eco resume: attempt $attempt of $stage routes on from [file tail $::env(INPUT_DB)]"

# pins that an earlier attempt found without an access point: their nets are routed again
set touched {}
set retry_file $flow::build/$stage.retry_pins
set retry_pins {}
if {[file exists $retry_file]} {
    set channel [open $retry_file]
    set retry_pins [split [string trim [read $channel]] \n]
    close $channel
}
foreach pin_name [lsort -unique $retry_pins] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ ""} $pin_name]] }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco resume: no pin $pin_name" }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set touched [$net getName] $net
}
if {[dict size $touched]} {
    global_route -start_incremental
    global_route -end_incremental
}

# A stop on a pin without access point ends the attempt with exit code 3, as in eco.tcl.
set route_log ""
set command [list eco_route::run $block $stage $touched {} $flow::build/$stage.drc.rpt $eco(end_iteration) $attempt]
if {[catch {tee -variable route_log $command} message]} {
    set found {}
    foreach {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} "$message\n$route_log"] {
        if {$pin_name ni $retry_pins} { lappend found $pin_name }
    }
    if {![llength $found] || [llength $retry_pins] >= $eco(route_attempts)} { error "eco resume: detailed route failed: $message" }
    set channel [open $retry_file a]
    foreach pin_name $found {
        puts $channel $pin_name
        puts "eco resume: no access point on $pin_name; the next attempt routes its net again"
    }
    close $channel
    exit 3
}
set fillers [concat $kit::fillers [lmap cell $kit::fillers { string map [list $kit::base_suffix $kit::fast_suffix] $cell }]]
filler_placement $fillers
check_placement -verbose
flow::save

extract_parasitics -ext_model_file $kit::platform/rcx_patterns.rules
write_spef $flow::build/$stage.spef
foreach corner $flow::corners { read_spef -corner $corner $flow::build/$stage.spef }
flow::report_stage $stage extraction
