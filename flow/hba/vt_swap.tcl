# Last setup repair on the routed database: cells on the failing paths take their fast-threshold twin.
# A twin has the same footprint and pins, so no wire changes and the extraction of the stage before stays
# valid; only the GDS is written again. A round that leaves hold negative and worse than before is undone.
# A hold phase then takes clock buffers above the worst hold endpoints to the fast threshold (below).

source flow/hba/setup.tcl
source flow/lib/flow.tcl
flow::start
set ::flow_scan_free 1
set ::clock_tree_built 1
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set spef [file rootname $::env(INPUT_DB)].spef
if {![file exists $spef]} { error "vt_swap: no extraction $spef" }
foreach corner $flow::corners { read_spef -corner $corner $spef }
# constraints after the parasitics, as at sign-off (see eco.tcl)
flow::read_constraints
flow::report_stage ${stage}_before extraction

set db [ord::get_db]
set margin [sta::time_ui_sta [expr {$vt_swap(setup_margin_ps)}]]
proc hold_worst {} { sta::worst_slack_cmd min }
set swapped {}
for {set round 1} {$round <= $vt_swap(rounds)} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count $vt_swap(paths) -slack_max $vt_swap(setup_margin_ps)]
    if {![llength $paths]} break
    set batch {}
    foreach path $paths {
        foreach pin [[$path path] pins] {
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {![string match *$kit::base_suffix $name] || [dict exists $batch [$inst getName]]} continue
            set twin [$db findMaster [string range $name 0 end-[string length $kit::base_suffix]]$kit::fast_suffix]
            if {$twin eq "NULL" || [[$twin getSite] getName] ne [[[$inst getMaster] getSite] getName]} continue
            dict set batch [$inst getName] [list $inst [$inst getMaster] $twin]
        }
    }
    if {![dict size $batch]} break
    set hold_before [hold_worst]
    dict for {name entry} $batch { lassign $entry inst old twin; $inst swapMaster $twin }
    set hold_after [hold_worst]
    if {$hold_after < min($hold_before, 0)} {
        dict for {name entry} $batch { lassign $entry inst old twin; $inst swapMaster $old }
        puts [format "vt_swap: round %d undone, hold %.1f ps after against %.1f before" $round \
                  [sta::time_sta_ui $hold_after] [sta::time_sta_ui $hold_before]]
        break
    }
    lappend swapped {*}[dict keys $batch]
    puts [format "vt_swap: round %d, %d cells to %s, setup WNS %.1f ps, hold WNS %.1f ps" $round [dict size $batch] \
              $kit::fast_vt [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui $hold_after]]
}

puts "vt_swap: [llength [lsort -unique $swapped]] cells swapped: [lsort -unique $swapped]"

# Hold phase: while the block's worst hold endpoint, at any corner, is short of vt_swap(hold_margin_ps), the
# clock buffers above its register are tried at the fast threshold, from the leaf up: an earlier capture edge
# lifts its hold. A swap is kept only if the worst hold rises, setup stays at or above the lower of its value
# before and the setup margin, and every port register below the buffer stays within vt_swap(port_window_ps)
# of its clock's mean arrival at every corner, or no farther than before (sign-off's window at ASAP7 is 5% of
# the period, 50 ps at 1 GHz).
# The mean is taken once, before the phase: a few buffers among 11,000 registers move it little. The registers
# that the buffer also launches from lose hold by as much; the worst-hold test bounds that.
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    return [$driver getInst]
}
proc clock_pin_of {inst} {
    foreach name [list CLK $::cts(macro_clock_pin)] {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}
# the registers and SRAMs below a clock buffer, through buffers and clock gates
proc clock_sinks {inst} {
    set found {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue next]
        foreach iterm [$next getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach sink [[$iterm getNet] getITerms] {
                if {![$sink isInputSignal]} continue
                set load [$sink getInst]
                set master [[$load getMaster] getName]
                if {[string match BUF* $master] || [string match $::cts(clock_gate) $master]} {
                    lappend queue $load
                } else {
                    lappend found [$load getName]
                }
            }
        }
    }
    return $found
}
proc clock_offsets {names means} {
    set worst 0.0
    set ::port_sinks 0
    foreach name $names {
        if {![dict exists $::port_registers $name]} continue
        set pin [sta::find_pin $name/CLK]
        if {$pin eq "NULL"} { set pin [sta::find_pin $name/$::cts(macro_clock_pin)] }
        if {$pin eq "NULL"} { error "vt_swap: no clock pin of $name in timing" }
        incr ::port_sinks
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict for {corner time} $corners {
                if {![dict exists $means $clock $corner]} continue
                set worst [expr {max($worst, abs($time - [dict get $means $clock $corner]) * 1e12)}]
            }
        }
    }
    return $worst
}

set hold_margin [sta::time_ui_sta [expr {$vt_swap(hold_margin_ps)}]]
set hold_swapped {}
if {[hold_worst] < $hold_margin && $vt_swap(hold_rounds) > 0} {
    # port registers and each clock's mean arrival, as sign-off and the clock report measure them
    set port_registers {}
    set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] in {clk pclk}} continue; set port }]
    foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[get_cells -quiet -of_objects $start] ne ""} { dict set port_registers [get_full_name [get_cells -of_objects $start]] 1 }
    }
    set means {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set sums {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners { dict lappend sums $corner $time }
        }
        dict for {corner values} $sums { dict set means $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }
    }
    puts "vt_swap: hold phase, [dict size $port_registers] port registers"
    set tried {}
    for {set round 1} {$round <= $vt_swap(hold_rounds)} {incr round} {
        set hold_before [hold_worst]
        if {$hold_before >= $hold_margin} break
        set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
        if {![llength $paths]} break
        set endpoint [get_property [lindex $paths 0] endpoint]
        if {[$endpoint is_top_level_port]} { puts "vt_swap: hold endpoint [get_full_name $endpoint] is a port"; break }
        set register [[sta::sta_to_db_pin $endpoint] getInst]
        set clock_pin [clock_pin_of $register]
        if {$clock_pin eq "NULL"} { puts "vt_swap: hold endpoint [get_full_name $endpoint] has no clock pin"; break }
        set setup_before [sta::worst_slack_cmd max]
        set kept ""
        set inst [clock_driver $clock_pin]
        for {set level 0} {$level < 8 && $inst ne "NULL" && $kept eq ""} {incr level} {
            set name [[$inst getMaster] getName]
            if {[string match BUF*$kit::fast_suffix $name]} {
                set inst [clock_driver [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]]
                continue
            }
            if {![string match BUF*$kit::base_suffix $name]} break
            set above [clock_driver [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]]
            set twin [[ord::get_db] findMaster [string range $name 0 end-[string length $kit::base_suffix]]$kit::fast_suffix]
            if {$twin ne "NULL" && ![dict exists $tried [$inst getName]]} {
                dict set tried [$inst getName] 1
                set old [$inst getMaster]
                set sinks [clock_sinks $inst]
                set offset_before [clock_offsets $sinks $means]
                $inst swapMaster $twin
                set hold_after [hold_worst]
                set setup_after [sta::worst_slack_cmd max]
                set offset [clock_offsets $sinks $means]
                if {$hold_after > $hold_before && $setup_after >= min($setup_before, $margin) &&
                    $offset <= max($vt_swap(port_window_ps), $offset_before)} {
                    set kept [$inst getName]
                    lappend hold_swapped $kept
                    puts [format "vt_swap: hold round %d, %s to %s for %s: hold WNS %.2f -> %.2f ps, setup WNS %.2f ps, %d port registers below, farthest %.1f ps from the mean" \
                              $round $kept $kit::fast_vt [get_full_name $endpoint] [sta::time_sta_ui $hold_before] \
                              [sta::time_sta_ui $hold_after] [sta::time_sta_ui $setup_after] $::port_sinks $offset]
                } else {
                    $inst swapMaster $old
                    puts [format "vt_swap: hold round %d, %s undone: hold WNS %.2f ps, setup WNS %.2f ps, %d port registers below, farthest %.1f ps from the mean" \
                              $round [$inst getName] [sta::time_sta_ui $hold_after] [sta::time_sta_ui $setup_after] $::port_sinks $offset]
                }
            }
            set inst $above
        }
        if {$kept eq ""} {
            puts "vt_swap: hold round $round, no clock buffer above [get_full_name $endpoint] lifts hold; the phase ends"
            break
        }
    }
}
puts "vt_swap: [llength $hold_swapped] clock buffers swapped for hold: $hold_swapped"
puts [format "vt_swap: setup WNS %.2f ps, hold WNS %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [hold_worst]]]
flow::limit_fast_vt
flow::save
file copy -force $spef $flow::build/$stage.spef
flow::report_stage $stage extraction
