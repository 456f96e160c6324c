# Shared procs of the physical flow: kit loading, stage databases, object queries and checks

namespace eval flow {
    variable build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
    variable corners {ss ff}
}

# kit, libraries and parasitics
proc flow::load_kit {} {
    variable corners
    source $::env(KIT)
    set_thread_count $::design(threads)
    suppress_message STA 1212

    read_lef $kit::tech_lef
    foreach path $kit::cell_lefs { read_lef $path }
    foreach path $kit::macro_lefs { read_lef $path }

    define_corners {*}$corners
    foreach corner $corners {
        foreach path [concat [set kit::lib_$corner] $kit::macro_libs] { read_liberty -corner $corner $path }
    }
}

proc flow::set_parasitics {} {
    foreach command $kit::layer_rc { {*}$command }

    # block values, where given, replace the kit's
    foreach layer [lsort [array names ::parasitics]] {
        set values $::parasitics($layer)
        if {[string match V* $layer]} {
            set_layer_rc -via $layer -resistance [dict get $values resistance]
        } else {
            set_layer_rc -layer $layer -resistance [dict get $values resistance] -capacitance [dict get $values capacitance]
        }
    }

    # set_layer_rc -via also writes the cut layer's resistance into the technology, where extract_parasitics
    # reads it. The kit's values, which are sign-off's, go back there, so that the block values reach the
    # estimates alone and our extraction stays sign-off's.
    set tech [ord::get_db_tech]
    foreach command $kit::layer_rc {
        if {[lindex $command 1] eq "-via"} {
            [$tech findLayer [lindex $command 2]] setResistance [expr {[lindex $command 4] * 1e3}]
        }
    }

    set_wire_rc -clock -layer M5
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal [join $kit::signal_layers -] -clock [join $kit::clock_layers -]
    }
}

proc flow::set_dont_use {} {
    foreach pattern $kit::dont_use {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} { ::set_dont_use $cells }
    }
}

# stage databases
proc flow::start {} {
    load_kit
    if {[info exists ::env(INPUT_DB)]} { read_db $::env(INPUT_DB) }
    set_parasitics
    set_dont_use
}

proc flow::read_constraints {} {
    read_sdc $::env(SDC)
}

proc flow::save {} {
    if {[llength [[ord::get_db_block] getGlobalConnects]]} { global_connect }
    write_db $::env(OUTPUT_DB)
    puts "saved [file tail $::env(OUTPUT_DB)]"
}

# Macros are found by master and by the names along their instance path, in order. A generate index
# may read g_bank[0], g_bank\[0\], g_bank.0 or g_bank_0 after flattening.
proc flow::path_pattern {names} {
    set parts {}
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> stem index]} {
            lappend parts "${stem}(\\\\?\\\[|\\.|_)${index}(\\\\?\\\])?(?!\[0-9\])"
        } else {
            lappend parts "${name}(?!\[A-Za-z0-9_\])"
        }
    }
    return "(^|\[./\])[join $parts {.*}]"
}

proc flow::find_macros {master names} {
    set pattern [path_pattern $names]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp -- $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc flow::find_macro {master names} {
    set found [find_macros $master $names]
    if {[llength $found] != 1} {
        error "expected one $master on the path $names, found [llength $found]: [lmap inst $found {$inst getName}]"
    }
    return [lindex $found 0]
}

# threshold share
proc flow::fast_vt_share {} {
    set cells 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
        incr cells
        if {[string match *$kit::fast_suffix [$master getName]]} { incr fast }
    }
    return [list $fast $cells]
}

# Swaps the fast cells with the most setup slack back to the base threshold until the share is within the cap.
proc flow::limit_fast_vt {} {
    lassign [fast_vt_share] fast cells
    set allowed [expr {int(floor($kit::fast_vt_cap * $cells))}]
    if {$fast <= $allowed} {
        puts [format "fast threshold: %d of %d cells (%.1f%%), cap %.0f%%" $fast $cells [expr {100.0 * $fast / $cells}] [expr {100 * $kit::fast_vt_cap}]]
        return
    }
    set ranked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *$kit::fast_suffix $name]} continue
        set base [string range $name 0 end-[string length $kit::fast_suffix]]$kit::base_suffix
        set slack 1e30
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend ranked [list $slack $inst $base]
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        if {$fast - $swapped <= $allowed} break
        lassign $entry slack inst base
        set master [[ord::get_db] findMaster $base]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        incr swapped
    }
    puts "fast threshold: swapped $swapped cells back to $kit::base_vt to meet the cap"
    limit_fast_vt
}

# reports
proc flow::report_stage {name {parasitics placement}} {
    variable build
    set path $build/$name.rpt
    if {$parasitics in {placement global_routing}} { estimate_parasitics -$parasitics }
    lassign [fast_vt_share] fast cells
    set summary [list \
        "stage $name" \
        [format "setup WNS %.1f ps, TNS %.1f ps (%s parasitics)" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $parasitics] \
        [format "hold WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] \
        [format "fast threshold share %d of %d cells (%.1f%%)" $fast $cells [expr {$cells ? 100.0 * $fast / $cells : 0}]]]
    set channel [open $path w]
    puts $channel [join $summary \n]\n
    close $channel
    puts [join $summary \n]
    report_design_area >> $path
    report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $path
    report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 1 >> $path
}
