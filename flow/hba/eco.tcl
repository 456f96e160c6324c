# ECO round on the routed database: timing repair on extracted parasitics, then an incremental route

source flow/hba/setup.tcl
source flow/lib/flow.tcl
flow::start
set_thread_count $stage_threads(detail_route)
set ::flow_scan_free 1
set ::clock_tree_built 1
set block [ord::get_db_block]
set stage [file rootname [file tail $::env(OUTPUT_DB)]]

# Sign-off's parasitics when a sign-off run left them, else our own extraction of the same wires.
# Our extraction is read once for each corner, as sign-off reads its own. Read once without a corner, the
# corners share one parasitic analysis point, and the fast corner's hold read about 5.6 ps better than
# sign-off's on the same paths (flow 6: +5.4 ps here, -0.18 ps at sign-off); that the shared point's
# reduction follows the first corner's drivers is our reading of the cause, not a measurement.
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]
set spefs {}
foreach corner $flow::corners {
    set found [lsort -unique [glob -nocomplain $spef_dir/*[string toupper $corner]*.spef $spef_dir/*${corner}*.spef]]
    if {[llength $found] == 1} { lappend spefs $corner [lindex $found 0] }
}
if {[llength $spefs] == 2 * [llength $flow::corners]} {
    foreach {corner spef} $spefs { read_spef -corner $corner $spef }
    puts "eco: sign-off parasitics from $spef_dir"
} elseif {[file exists [file rootname $::env(INPUT_DB)].spef]} {
    foreach corner $flow::corners { read_spef -corner $corner [file rootname $::env(INPUT_DB)].spef }
    puts "eco: the routed stage's own extraction [file rootname $::env(INPUT_DB)].spef"
} else {
    error "eco: no parasitics, neither sign-off's in '$spef_dir' nor the routed stage's"
}
# The constraints come after the parasitics, as at sign-off: the port budgets count from the register
# whose clock arrival is nearest the mean when the SDC is read (at_mean_arrival), and read before the
# extraction, that register was picked on arrivals without wires. On tree v3's routed block this stage
# read +3.5 ps of hold so, and -8.3 ps on scan_in[4] at the fast corner with the parasitics read first,
# where sign-off read -8.2 ps (runs/clock_tree.rst).
flow::read_constraints
flow::report_stage ${stage}_before extraction

# A round with nothing to mend writes its input through: setup no worse than eco(pass_setup_ps), which the
# threshold swap after the rounds can recover, hold at every corner at least eco(pass_hold_ps), no slew or
# capacitance miss, and no clock pin over eco(clock_slew_ps). Its route would otherwise re-run the router's
# passes over the whole die for an hour.
set round [expr {[string match 12_eco* [file tail $::env(INPUT_DB)]] ? 2 : 1}]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
# (sta::max_fanout_violation_count crashes openroad here, in CheckFanouts::check; fanout is left to sign-off)
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set fast_clock_pins 0
if {$eco(clock_slew_ps) ne ""} {
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */$cts(macro_clock_pin)]] {
        if {[get_property $pin slew_max] > $eco(clock_slew_ps)} { incr fast_clock_pins }
    }
}
puts [format "eco: round %d finds setup WNS %.2f ps, hold WNS %.2f ps, %d slew and capacitance misses, %d clock pins over %s ps" \
          $round $setup_wns $hold_wns $electrical $fast_clock_pins $eco(clock_slew_ps)]
if {$setup_wns >= $eco(pass_setup_ps) && $hold_wns >= $eco(pass_hold_ps) && $electrical == 0 && $fast_clock_pins == 0} {
    puts "eco: nothing to mend; the round writes its input through"
    flow::save
    file copy -force [file rootname $::env(INPUT_DB)].spef $flow::build/$stage.spef
    foreach corner $flow::corners { read_spef -corner $corner $flow::build/$stage.spef }
    flow::report_stage $stage extraction
    exit 0
}

# repair_timing keeps the SPEF on the nets it leaves alone and times those it changes by the incremental
# global route (it sets the parasitics source to the detailed route itself on a routed design). Setting that
# source before repair_design made it build a tree from the global route of every net, and it stopped on a
# net whose guides reach one pin of six (RSZ-0074, flow 3); repair_design therefore runs without a source
# and times the few nets it changes with wire-load models (EST-0027).

# cells as they stand, to find what the repair changes
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]] }

# The incremental global route starts before any change, so that it routes the nets that the round
# makes: three split clock nets made before it had no guides and were left unrouted (flow 3).
remove_fillers
global_route -start_incremental

# Clock nets whose registers see more than eco(clock_slew_ps) of slew at the slow corner are split: a leaf at
# the widest gap between its sinks along the longer side, a buffer that also drives buffers between those and
# its registers. Each part gets its buffer at its sinks' centre, the copy on the same input net. Sign-off holds
# clock pins to 60 ps at the typical corner.
set split 0
if {$eco(clock_slew_ps) ne ""} {
    set leaves {}
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */$cts(macro_clock_pin)]] {
        if {[get_property $pin slew_max] <= $eco(clock_slew_ps)} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
    set dbu [$block getDbUnitsPerMicron]
    dict for {leaf inst} $leaves {
        set net [[$inst findITerm Y] getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]] }
        }
        # A tree buffer that drives both buffers and registers keeps the buffers, and its copy takes the
        # registers (flow 3: three pins at 92 ps on such nets, which a split by position left alone).
        set buffers {}
        set registers {}
        foreach sink $sinks {
            if {[string match BUF* [[[[lindex $sink 0] getInst] getMaster] getName]]} { lappend buffers $sink } else { lappend registers $sink }
        }
        if {[llength $buffers] && [llength $registers]} {
            set sorted [concat $buffers $registers]
            set cut [llength $buffers]
            set by_kind 1
        } elseif {[llength $buffers] || [llength $sinks] < 4} {
            continue
        } else {
            set by_kind 0
            set xs [lmap sink $sinks { lindex $sink 1 }]
            set ys [lmap sink $sinks { lindex $sink 2 }]
            set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set sorted [lsort -integer -index $index $sinks]
            set gap 0
            set cut 0
            for {set i 2} {$i < [llength $sorted] - 1} {incr i} {
                set step [expr {[lindex $sorted $i $index] - [lindex $sorted $i-1 $index]}]
                if {$step > $gap} { set gap $step; set cut $i }
            }
        }
        set copy [odb::dbInst_create $block [$inst getMaster] ${leaf}_eco]
        set copy_net [odb::dbNet_create $block [$net getName]_eco]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach sink [lrange $sorted $cut end] {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $copy_net
        }
        # The tree buffer keeps its place, so that the buffers below it keep their latency.
        set placed [list $copy [lrange $sorted $cut end]]
        if {!$by_kind} { lappend placed $inst [lrange $sorted 0 $cut-1] }
        foreach {buffer part} $placed {
            set x [expr {[tcl::mathop::+ {*}[lmap sink $part { lindex $sink 1 }]] / [llength $part]}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $part { lindex $sink 2 }]] / [llength $part]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        if {!$by_kind} {
            puts [format "eco: clock leaf %s split, %d and %d sinks, at a gap of %.1f um" $leaf $cut [expr {[llength $sorted] - $cut}] [expr {double($gap) / $dbu}]]
        } else {
            puts [format "eco: clock buffer %s keeps %d buffers, its copy takes %d registers" $leaf $cut [expr {[llength $sorted] - $cut}]]
        }
        incr split
    }
}
puts "eco: $split clock leaves split"

repair_design -slew_margin $eco(slew_margin)
repair_timing -setup -setup_margin $eco(setup_margin)
# The kit bars the delay cells (its *xp* pattern), so hold repair took BUFx2 at about 10 ps a cell at the fast
# corner, and 1,409 of them for misses up to 43 ps (flow 5). They are freed for hold repair alone, after the
# setup and slew repairs, so that no other repair picks them.
# They delay a weak output's load steeply at the slow corner: one on an input port's path to a clock gate's
# enable took 161.6 ps there and left setup at -37.5 ps (flow 6), while hold repair had judged it by the
# endpoint's pin load. The second round, which mends the first's few leftovers, keeps to BUFx2.
foreach cell [expr {$round == 1 ? $eco(hold_cells) : $eco(second_hold_cells)}] { unset_dont_use [get_lib_cells */$cell] }
repair_timing -hold -hold_margin $eco(hold_margin) -setup_margin 0 -max_buffer_percent $eco(hold_buffer_percent)
flow::limit_fast_vt

# Only new, resized and moved cells move; the rest are locked around the legalization.
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# Wires of every net whose pins changed or moved are taken up and routed again.
set touched {}
foreach inst [$block getInsts] {
    set key [$inst getName]
    if {[dict exists $before $key] && [dict get $before $key] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {net_name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# pins that an earlier round, or an earlier attempt of this stage, found without an access point: their
# nets are routed again as well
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
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no pin $pin_name" }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set touched [$net getName] $net
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
# The router's passes 0 and 1 set up every tile of the die however few nets are routed again, and only from
# pass 2 on does a tile without violations skip (flow 7's slew stage: 26 and 23 minutes for 18 nets). So
# the route runs pass by pass with -single_step_dr, a development option that the router's help leaves out:
# the incremental pass 0, then the router's repair passes 3 to 22 without 17, which would rip up every net.
# When pass 0 leaves 100 violations or fewer, the repair passes work only around them, and the whole die
# is set up once instead of twice.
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

# The router can stop on a pin that its neighbours' kept wires leave without an access point (DRT-1231),
# on a net that the round did not touch (flow 3: u_sketch.u_window.g_entry[4].word[20]/SE). A route that
# stops leaves the wires of its finished workers in the database: flow 5 retried in the same session and
# began its fourth attempt with 1,990 violations that twenty passes did not clear. So the stop ends the
# stage with exit code 3 after writing the pins to $retry_file, and the build starts the stage again from
# its input database, with those pins' nets taken up as well.
# The error's text is the message's number alone, and the stage log is not flushed yet when the route
# stops (flow 4), so the router's own lines are kept to find the pin.
set route_log ""
set command [list eco_route $flow::build/$stage.drc.rpt $eco(end_iteration)]
if {[catch {tee -variable route_log $command} message]} {
    set found {}
    foreach {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} "$message\n$route_log"] {
        if {$pin_name ni $retry_pins} { lappend found $pin_name }
    }
    if {![llength $found] || [llength $retry_pins] >= $eco(route_attempts)} { error "eco: detailed route failed: $message" }
    set channel [open $retry_file a]
    foreach pin_name $found {
        puts $channel $pin_name
        puts "eco: no access point on $pin_name; the stage starts again with its net routed again"
    }
    close $channel
    exit 3
}
set fillers [concat $kit::fillers [lmap cell $kit::fillers { string map [list $kit::base_suffix $kit::fast_suffix] $cell }]]
filler_placement $fillers
check_placement -verbose
flow::save

# STA takes the extraction only from a SPEF file that it reads.
extract_parasitics -ext_model_file $kit::platform/rcx_patterns.rules
write_spef $flow::build/$stage.spef
foreach corner $flow::corners { read_spef -corner $corner $flow::build/$stage.spef }
flow::report_stage $stage extraction
