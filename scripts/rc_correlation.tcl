# Wire R, C and delay of every signal net, for rc_correlation.py, in one of two sessions:
# MODE=estimate on the global-route database (its guides give the estimate; on a detailed-routed database
# they no longer reach the pins, EST-0026, and every estimate came out zero), and MODE=extract on the
# detailed-routed database with its SPEF. Each gives the net's length per layer and its vias, from its
# own route. The estimate keeps only the reduced model of each net, so its R column reads zero unless
# CAPACITANCE=far_end reads it back as SPEF.

source flow/hba/setup.tcl
source flow/lib/flow.tcl
set flow::corners {ss}
flow::load_kit
read_db $::env(INPUT_DB)
flow::set_parasitics
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scene [sta::cmd_scene]

# signal nets with a driver (and, for the extraction, a routed wire)
set nets {}
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} continue
    if {$::env(MODE) eq "extract" && [$db_net getWire] eq "NULL"} continue
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == output"]]} continue
    lappend nets $net
}

# R and C of the net's wire, and the wire delay (worst of rise and fall, late) to each load pin
proc record {nets} {
    global scene
    set found {}
    foreach net $nets {
        set loads {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set vertex [lindex [$pin vertices] 0]
            set delay 0.0
            set edges [$vertex in_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] ne "wire"} continue
                foreach arc [$edge timing_arcs] { set delay [expr {max($delay, [$edge arc_delay $arc $scene max])}] }
            }
            $edges finish
            lappend loads [get_full_name $pin] $delay
        }
        dict set found [get_full_name $net] [list [rsz::sum_parasitic_network_resist $net] [$net wire_capacitance $scene max] $loads]
    }
    return $found
}

set mode $::env(MODE)
set capacitance [expr {[info exists ::env(CAPACITANCE)] ? $::env(CAPACITANCE) : "pi"}]
if {$mode eq "estimate" && $capacitance eq "pi"} {
    estimate_parasitics -global_routing
} elseif {$mode eq "estimate" && $capacitance eq "far_end"} {
    # The estimate puts half of each wire's capacitance at either end. Our extraction, like sign-off's,
    # puts each segment's at one node, so the written estimate is moved that way and read back.
    set estimate_spef [file rootname $::env(OUTPUT)].spef
    estimate_parasitics -global_routing -spef_file $estimate_spef
    set arguments {}
    lassign [lmap name $kit::signal_layers { [$tech findLayer $name] getRoutingLevel }] lowest highest
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        set resistance [est::layer_resistance $layer $scene]
        if {$level >= $lowest && $level <= $highest} {
            lappend arguments --layer [$layer getName]=[expr {$resistance * 1e-9}],[expr {[est::layer_capacitance $layer $scene] * 1e9}]
        } elseif {[$layer getType] eq "CUT" && $resistance > 0} {
            lappend arguments --via [$layer getName]=[expr {$resistance * 1e-3}]
        }
    }
    puts [exec python3 scripts/spef_far_end.py $estimate_spef $estimate_spef.far_end {*}$arguments]
    read_spef $estimate_spef.far_end
} elseif {$mode eq "extract"} {
    read_spef $::env(SPEF)
} else {
    error "MODE must be estimate or extract and CAPACITANCE pi or far_end, not '$mode' and '$capacitance'"
}
set values [record $nets]

# one row per net: R (ohm), C (F), then each layer's length (um) and each cut layer's via count; one row per load pin with its wire delay (s); one row per layer with the R (kohm/um, vias kohm) and
# C (fF/um) that the estimate was given
set layers [lmap layer [$tech getLayers] { if {[$layer getRoutingLevel] || [$layer getType] eq "CUT"} { set layer } else continue }]
set channel [open $::env(OUTPUT) w]
puts $channel [join [concat {kind name r c} [lmap layer $layers { $layer getName }]] \t]
foreach layer $layers {
    set resistance [est::layer_resistance $layer $scene]
    if {[$layer getRoutingLevel]} {
        puts $channel [join [list layer [$layer getName] [expr {$resistance * 1e-9}] [expr {[est::layer_capacitance $layer $scene] * 1e9}]] \t]
    } else {
        puts $channel [join [list layer [$layer getName] [expr {$resistance * 1e-3}] 0.0] \t]
    }
}
foreach net $nets {
    set name [get_full_name $net]
    lassign [dict get $values $name] r c loads
    set row [list net $name $r $c]
    if {$mode eq "extract"} {
        set lengths [drt::route_layer_lengths [[sta::sta_to_db_net $net] getWire]]
    } elseif {[catch {grt::route_layer_lengths [sta::sta_to_db_net $net]} lengths]} {
        set lengths {}
    }
    if {[llength $lengths]} {
        foreach layer $layers {
            set value [lindex $lengths [$layer getNumber]]
            lappend row [expr {[$layer getRoutingLevel] ? double($value) / [$block getDbUnitsPerMicron] : $value}]
        }
    }
    puts $channel [join $row \t]
    foreach {pin delay} $loads { puts $channel [join [list load $pin $delay $name] \t] }
}
close $channel
puts "rc correlation ($mode): [llength $nets] signal nets written to $::env(OUTPUT)"
