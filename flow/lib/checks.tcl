# Checks that stop the flow: constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supplies

source flow/hba/setup.tcl
source flow/lib/flow.tcl
flow::load_kit
read_db $::env(INPUT_DB)
flow::set_parasitics
set failures {}

# Every pattern of every object query in the constraints must match something.
set unmatched {}
proc strict_query {command arguments} {
    global unmatched
    if {"-of_objects" ni $arguments && "-filter" ni $arguments && [llength $arguments]} {
        set flags [lsearch -all -inline -not -exact [lrange $arguments 0 end-1] -quiet]
        foreach pattern [lindex $arguments end] {
            if {![llength [loose_$command -quiet {*}$flags $pattern]]} { lappend unmatched "$command $pattern" }
        }
    }
    return [loose_$command {*}$arguments]
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::loose_$command
    proc ::$command {args} "strict_query $command \$args"
}
set ::flow_scan_free [info exists ::env(FLOW_SCAN_FREE)]
read_sdc $::env(SDC)
foreach query $unmatched { lappend failures "[file tail $::env(SDC)]: $query matches nothing" }

# unconstrained endpoints, unclocked registers, loops
sta::redirect_string_begin
check_setup -verbose
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
    puts $report
    lappend failures "[file tail $::env(SDC)]: check_setup reports [llength [split $report \n]] lines"
}

if {![info exists ::env(SKIP_LAYOUT)]} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]

    # macros inside the core, on the grid, unrotated, apart
    set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is [$inst getPlacementStatus]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
        if {[$inst getOrient] ni {R0 MY}} { lappend failures "macro $name has orientation [$inst getOrient]" }
        foreach other $macros {
            if {$other eq $inst || [$other getName] <= $name} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend failures "macros $name and [$other getName] overlap"
            }
        }
    }

    # every supply pin on its net, and each net's grid connected
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            }
        }
    }
    if {$open > 10} { lappend failures "[expr {$open - 10}] more supply pins are unconnected" }

    # Before legalization the cells' rails don't meet the grid yet, so only the grid itself is checked.
    set grid_args [expr {[info exists ::env(GRID_BEFORE_LEGAL)] ? "-floorplanning" : ""}]
    foreach net_name {VDD VSS} {
        if {[catch {check_power_grid -net $net_name {*}$grid_args} message]} { lappend failures "check_power_grid $net_name: $message" }
    }

    # fast threshold within its cap
    lassign [flow::fast_vt_share] fast cells
    puts [format "fast threshold share: %d of %d cells (%.1f%%), cap %.0f%%" $fast $cells [expr {100.0 * $fast / $cells}] [expr {100 * $kit::fast_vt_cap}]]
    if {$fast > $kit::fast_vt_cap * $cells} { lappend failures "fast threshold share is above its cap" }
}

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL: $failure" }
    exit 1
}
puts "flow checks passed: [file tail $::env(SDC)] on [file tail $::env(INPUT_DB)]"
