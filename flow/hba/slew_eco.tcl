# Slew repair on the routed database: drivers of pins over their slew limit take a stronger cell
#
# repair_design in the ECO rounds times unrouted changes by wire-load models (EST-0027) and so left three
# pins over their 320 ps limit at SS, which our extraction and sign-off both read (flow 7). Here the misses
# are read on the extraction, and each driver takes the smallest larger cell of its family, at its own
# threshold first, that brings every pin of its net within eco(slew_margin) percent of the limit; a net that
# no such cell mends is split by a buffer (below). Only those cells move, and only their nets are routed
# again. A stage with no miss writes its input through.

source flow/hba/setup.tcl
source flow/lib/flow.tcl
flow::start
set_thread_count $stage_threads(detail_route)
set ::flow_scan_free 1
set ::clock_tree_built 1
set db [ord::get_db]
set block [ord::get_db_block]
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set spef [file rootname $::env(INPUT_DB)].spef
if {![file exists $spef]} { error "slew: no extraction $spef" }
foreach corner $flow::corners { read_spef -corner $corner $spef }
# constraints after the parasitics, as at sign-off (see eco.tcl)
flow::read_constraints
flow::report_stage ${stage}_before extraction

# misses as the report lists them: pin, limit, slew, slack
set text ""
tee -variable text { report_check_types -max_slew -violators -no_line_splits }
set misses {}
foreach {line pin limit} [regexp -all -inline -line {^(\S+)\s+(\S+)\s+\S+\s+-\S+\s+\(VIOLATED\)} $text] {
    dict set misses $pin $limit
}
set counted [sta::max_slew_violation_count]
if {$counted != [dict size $misses]} { error "slew: $counted misses counted, [dict size $misses] read from the report" }
puts "slew: $counted pins over their limit: [dict keys $misses]"
if {!$counted} {
    puts "slew: nothing to mend; the stage writes its input through"
    flow::save
    file copy -force $spef $flow::build/$stage.spef
    flow::report_stage $stage extraction
    exit 0
}

# driving cells of the nets that hold the misses
set drivers {}
dict for {name limit} $misses {
    set sta_net [get_nets -of_objects [get_pins $name]]
    set net [sta::sta_to_db_net $sta_net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "slew: no driving cell on the net of $name" }
    set inst [$driver getInst]
    set bound [expr {$limit * (1.0 - $eco(slew_margin) / 100.0)}]
    if {[dict exists $drivers [$inst getName]]} { set bound [expr {min($bound, [lindex [dict get $drivers [$inst getName]] 2])}] }
    dict set drivers [$inst getName] [list $inst $net $bound $sta_net]
}

proc worst_slew {sta_net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $sta_net] { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    return $worst
}

# A family is the cell's name with its drive (x1, xp5, x6f) taken out. A barred pattern that the cell itself
# matches does not bar its family, so that a scan flop (SDF*, barred for synthesis) can take a larger one.
proc larger_cells {master} {
    global db
    set name [$master getName]
    set own ""
    foreach suffix [list $kit::base_suffix $kit::fast_suffix] {
        if {[string match *$suffix $name]} { set own $suffix }
    }
    if {$own eq "" || ![regexp {^(.+?)x(p?\d+[a-z]*)$} [string range $name 0 end-[string length $own]] -> stem drive]} { return {} }
    set found {}
    foreach lib [$db getLibs] {
        foreach candidate [$lib getMasters] {
            set other [$candidate getName]
            foreach suffix [list $kit::base_suffix $kit::fast_suffix] {
                if {![string match *$suffix $other]} continue
                set core [string range $other 0 end-[string length $suffix]]
                if {![regexp {^(.+?)x(p?\d+[a-z]*)$} $core -> other_stem other_drive] || $other_stem ne $stem} continue
                if {[$candidate getWidth] <= [$master getWidth]} continue
                set barred 0
                foreach pattern $kit::dont_use {
                    if {[string match $pattern $other] && ![string match $pattern $name]} { set barred 1 }
                }
                if {!$barred} { lappend found [list [expr {$suffix eq $own ? 0 : 1}] [$candidate getWidth] $candidate] }
            }
        }
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] { lindex $entry 2 }]
}

# cells as they stand, then the incremental global route, both before any change
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]] }
remove_fillers
global_route -start_incremental

set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set hold_floor [expr {min($hold_before, [sta::time_ui_sta $eco(hold_margin)])}]
set setup_floor [expr {min($setup_before, 0.0)}]
set resized {}
set splits {}
dict for {name entry} $drivers {
    lassign $entry inst net bound sta_net
    set old [$inst getMaster]
    set slew_before [worst_slew $sta_net]
    set kept ""
    foreach candidate [larger_cells $old] {
        $inst swapMaster $candidate
        set slew [worst_slew $sta_net]
        if {$slew <= $bound && [sta::worst_slack_cmd min] >= $hold_floor && [sta::worst_slack_cmd max] >= $setup_floor} {
            set kept $candidate
            break
        }
        $inst swapMaster $old
    }
    # No cell within the margin: the net is split (below).
    if {$kept eq ""} {
        lappend splits $name
        continue
    }
    lappend resized $name
    puts [format "slew: %s %s -> %s, worst slew on %s %.1f -> %.1f ps" $name [$old getName] [$kept getName] \
              [$net getName] $slew_before [worst_slew $sta_net]]
}
# A net that no cell of its driver's family brings within its bound is split: the half of its loads farther
# from the driver goes behind a slew_split(buffer) at their centre. Flow 9's _13808_ (CKINVDCx20, the family's
# largest, 41 loads from the middle of the die) read 403 ps at SS after its second ECO round. A clock net
# keeps its number of levels: its far half goes to a copy of its driver beside it, fed from the same net
# (flow 9's clknet_1_1_0_clk_regs, 13 leaves over 116 x 145 um, 330 ps at its farthest leaf inputs with the
# family's largest buffer too).
set split_count 0
foreach name $splits {
    lassign [dict get $drivers $name] inst net bound sta_net
    lassign [$inst getLocation] driver_x driver_y
    set ranked {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "slew: no position for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y \
                            [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    if {![llength $far]} { error "slew: [$net getName] has no loads to split" }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / double([llength $far]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / double([llength $far]) / $dbu}]
    set slew_before [worst_slew $sta_net]
    set load_count [llength $ranked]
    if {[$net getSigType] eq "CLOCK"} {
        set copy [odb::dbInst_create $block [$inst getMaster] slew_split_$split_count]
        set copy_net [odb::dbNet_create $block slew_split_net_$split_count]
        $copy_net setSigType CLOCK
        set input [lindex [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue; set iterm }] 0]
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        [$copy findITerm [[[$net getFirstOutput] getMTerm] getName]] connect $copy_net
        foreach load $far {
            set iterm [sta::sta_to_db_pin [lindex $load 3]]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation $driver_x $driver_y
        $copy setPlacementStatus PLACED
        set x [expr {$driver_x / double($dbu)}]
        set y [expr {$driver_y / double($dbu)}]
    } else {
        insert_buffer -buffer_cell [lindex [get_lib_cells */$slew_split(buffer)] 0] -net $sta_net \
            -load_pins [lmap load $far { lindex $load 3 }] -location [list $x $y] \
            -buffer_name slew_split_$split_count -net_name slew_split_net_$split_count
    }
    puts [format "slew: %s (%s) split, %d of its %d loads behind slew_split_%d at (%.1f, %.1f) um, worst slew %.1f ps before" \
              [$net getName] [[$inst getMaster] getName] [llength $far] $load_count $split_count $x $y $slew_before]
    incr split_count
}
# The split nets keep the extraction of the whole net until they are routed, so their slew and the slack
# through them are judged on the stage's own extraction at its end (report below) and by sign-off.
puts [format "slew: setup WNS %.2f -> %.2f ps, hold WNS %.2f -> %.2f ps" [sta::time_sta_ui $setup_before] \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui $hold_before] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
flow::limit_fast_vt

# only the resized cells move
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# nets of changed cells, and of pins without access point in an earlier stage or attempt
set touched {}
foreach inst [$block getInsts] {
    set key [$inst getName]
    if {[dict exists $before $key] && [dict get $before $key] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
set retry_file $flow::build/$stage.retry_pins
set retry_pins {}
if {[file exists $retry_file]} {
    set channel [open $retry_file]
    set retry_pins [split [string trim [read $channel]] \n]
    close $channel
}
foreach pin_name [lsort -unique [concat $eco(reroute_pins) $retry_pins]] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ ""} $pin_name]] }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "slew: no pin $pin_name" }
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
}
dict for {net_name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "slew: [dict size $touched] nets rerouted"
global_route -end_incremental

# The route runs pass by pass, as in the ECO rounds (eco.tcl says why).
proc eco_route {report passes} {
    detailed_route -output_drc $report -verbose 1 -single_step_dr
    drt::step_dr 7 0 3 8 0 8 0.95 3 1
    set repairs {
        {7 0 8 8 32 16} {7 -1 8 8 32 16} {7 -2 8 8 32 16} {7 -3 8 8 32 16} {7 -4 8 8 32 16} {7 -5 8 8 32 16}
        {7 -6 8 8 32 16} {7 0 8 16 32 24} {7 -1 8 16 32 24} {7 -2 8 16 32 24} {7 -3 8 16 32 24}
        {7 -4 8 16 32 24} {7 -5 8 16 32 32} {7 -6 8 16 32 32} {7 0 8 32 32 32} {7 -1 8 32 32 32}
        {7 -2 8 32 32 80} {7 -3 8 32 32 80} {7 -4 8 32 32 80}
    }
    foreach repair [lrange $repairs 0 $passes-2] {
        if {[detailed_route_num_drvs] == 0} break
        drt::step_dr {*}$repair 0.95 0 0
    }
    drt::step_end
}

# A stop on a pin without access point ends the stage with exit code 3, as in the ECO rounds (eco.tcl).
set route_log ""
set command [list eco_route $flow::build/$stage.drc.rpt $eco(end_iteration)]
if {[catch {tee -variable route_log $command} message]} {
    set found {}
    foreach {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} "$message\n$route_log"] {
        if {$pin_name ni $retry_pins} { lappend found $pin_name }
    }
    if {![llength $found] || [llength $retry_pins] >= $eco(route_attempts)} { error "slew: detailed route failed: $message" }
    set channel [open $retry_file a]
    foreach pin_name $found {
        puts $channel $pin_name
        puts "slew: no access point on $pin_name; the stage starts again with its net routed again"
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
report_check_types -max_slew -violators
