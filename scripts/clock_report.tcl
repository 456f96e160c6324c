# Skew and insertion delay at the registers, the port registers and the SRAM clock pins, at every corner

source flow/hba/setup.tcl
source flow/lib/flow.tcl
set flow::corners {ss tt ff}
flow::load_kit
read_db $::env(INPUT_DB)
flow::set_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics: sign-off's extraction when given, else our own of the routed wires, else the global route's
# estimate, else the placement estimate
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]
set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
    if {!$guided && [llength [$net getGuides]]} { set guided 1 }
}
if {$spef_dir ne ""} {
    foreach corner $flow::corners {
        set spef [lindex [glob -nocomplain $spef_dir/*[string toupper $corner]*.spef $spef_dir/*${corner}*.spef] 0]
        if {$spef eq ""} { error "no parasitics for corner $corner in $spef_dir" }
        read_spef -corner $corner $spef
    }
    set parasitics_source "sign-off extraction ($spef_dir)"
} elseif {$routed} {
    extract_parasitics -ext_model_file $kit::platform/rcx_patterns.rules
    write_spef [file rootname $::env(OUTPUT)].spef
    foreach corner $flow::corners { read_spef -corner $corner [file rootname $::env(OUTPUT)].spef }
    set parasitics_source "own extraction of the routed wires"
} elseif {$guided} {
    estimate_parasitics -global_routing
    set parasitics_source "global-route estimate"
} else {
    estimate_parasitics -placement
    set parasitics_source "placement estimate"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# register latencies by clock, pin and corner, as sign-off measures them (midway between early and late)
set macro_names [::clock_arrival::macros]
set latencies [::clock_arrival::latencies $macro_names]

# registers on port paths: the endpoints of paths from the data inputs and the startpoints of paths to the outputs
set port_registers {}
set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] in {clk pclk}} continue; set port }]
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_cells -quiet -of_objects $start] ne ""} { dict set port_registers [get_full_name [get_cells -of_objects $start]] 1 }
}

# SRAM clock pins and the registers nearest each
set register_places {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match $cts(clock_gate) [[$inst getMaster] getName]]} continue
    lappend register_places [list [$inst getName] {*}[lrange [$clock_pin getAvgXY] 1 2]]
}

set lines {}
proc line {text} { lappend ::lines $text; puts $text }
line "clock tree of [file tail $::env(INPUT_DB)], $parasitics_source"
line "latency is the clock arrival at a pin, midway between early and late; times in ps"
line ""

dict for {clock pins} $latencies {
    foreach corner $flow::corners {
        set values {}
        set port_values {}
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} continue
            set value [expr {[dict get $corners $corner] * 1e12}]
            lappend values $value
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} { lappend port_values $value }
        }
        if {![llength $values]} continue
        set sorted [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set port_offset [expr {[llength $port_values] ? max(abs([tcl::mathfunc::max {*}$port_values] - $mean), abs([tcl::mathfunc::min {*}$port_values] - $mean)) : 0}]
        line [format "%-5s %-3s registers %5d  insertion min %6.1f mean %6.1f max %6.1f  skew %5.1f  p2-p98 %5.1f  port registers %4d, farthest %5.1f from the mean" \
                  $clock $corner [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] \
                  [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
                  [expr {[lindex $sorted [expr {int(0.98 * ([llength $sorted] - 1))}]] - [lindex $sorted [expr {int(0.02 * ([llength $sorted] - 1))}]]}] \
                  [llength $port_values] $port_offset]
        dict set means $clock $corner $mean
    }
}
line ""

# each SRAM against the registers around its clock pin
line "SRAM clock pins against their $cts(macro_neighbours) nearest registers"
set register_latency {}
dict for {pin corners} [dict get $latencies clk] { dict set register_latency [get_full_name [$pin instance]] $corners }
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $cts(macro_clock_pin)]
    lassign [$iterm getAvgXY] found x y
    set vertex [lindex [[sta::find_pin [$inst getName]/$cts(macro_clock_pin)] vertices] 0]
    set macro_corners [dict get [::clock_arrival::at_vertex $vertex rise] clk]
    set text [format "%-36s" [string map {\\ ""} [$inst getName]]]
    foreach corner $flow::corners {
        set ranked {}
        foreach register_place $register_places {
            lassign $register_place name register_x register_y
            if {[dict exists $register_latency $name $corner]} {
                lappend ranked [list [expr {abs($register_x - $x) + abs($register_y - $y)}] [dict get $register_latency $name $corner]]
            }
        }
        set near [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 $cts(macro_neighbours)-1] { lindex $entry 1 }]
        set macro [expr {[dict get $macro_corners $corner] * 1e12}]
        set neighbours [expr {[llength $near] ? [tcl::mathop::+ {*}$near] / [llength $near] * 1e12 : "nan"}]
        append text [format "  %s %6.1f (neighbours %6.1f, %3d, mean %+6.1f)" $corner $macro $neighbours [llength $near] \
                         [expr {$macro - [dict get $means clk $corner]}]]
    }
    line $text
}

# Clock-pin slew at each corner, the larger of rise and fall, late. Sign-off holds it to 60 ps at TT.
line ""
line "clock-pin slew of registers, clock gates and SRAMs, against $eco(clock_slew_ps) ps"
set clock_pins [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */$cts(macro_clock_pin)]]
foreach corner $flow::corners {
    set over 0
    set worst 0
    set worst_pin ""
    foreach pin $clock_pins {
        sta::redirect_string_begin
        report_slews -scenes $corner $pin
        set text [sta::redirect_string_end]
        set slew [tcl::mathfunc::max {*}[lmap {match value} [regexp -all -inline {:([0-9.]+)} $text] { set value }]]
        if {$slew > $eco(clock_slew_ps)} { incr over }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    line [format "%-3s clock pins %5d  over %3d  worst %6.1f at %s" $corner [llength $clock_pins] $over $worst $worst_pin]
}

set channel [open $::env(OUTPUT) w]
puts $channel [join $lines \n]
close $channel
