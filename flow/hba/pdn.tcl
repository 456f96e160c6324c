# Power grid: M1 rails, M2, M5, M6 and M7 straps, an M8 and M9 mesh with the block's pins on M9

source flow/hba/setup.tcl
source flow/lib/flow.tcl
flow::start
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -spacing $pdn(m7_spacing) -pitch $pdn(m7_pitch) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $pdn(mesh_width) -spacing $pdn(mesh_spacing) -pitch $pdn(mesh_pitch) -offset $pdn(mesh_offset)
add_pdn_stripe -grid core -layer M9 -width $pdn(mesh_width) -spacing $pdn(mesh_spacing) -pitch $pdn(mesh_pitch) -offset $pdn(mesh_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run horizontally. They are joined through the M7 straps rather than by a stacked via
# from M5, whose M6 pads stand taller than the deck's 640 nm (M6.W.2). The default V6 and V8 arrays
# break the deck's cut spacing, so those connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(cut_pitch_m6_m7)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $pdn(cut_pitch_m7_m8)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(cut_pitch_m8_m9)

# The SRAMs' supplies are horizontal M4 stripes, which the core's M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo [lrepeat 4 $floorplan(halo)] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# bump feed points, one per bump and rail, on the M8 and M9 crossing beneath it
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M9"} {
                dict lappend straps $net_name,M9 [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            } elseif {$layer eq "M8"} {
                dict lappend straps $net_name,M8 [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
            }
        }
    }
}

proc nearest_strap {straps along across} {
    set nearest ""
    foreach strap $straps {
        lassign $strap centre low high
        if {$along < $low || $along > $high} continue
        if {$nearest eq "" || abs($centre - $across) < abs($nearest - $across)} { set nearest $centre }
    }
    return $nearest
}

set pitch [expr {round($pdn(bump_pitch) * $dbu)}]
set tolerance [expr {round($pdn(mesh_width) * $dbu / 2)}]
set channel [open $::env(POWER_SOURCES) w]
puts $channel "# bump feed points on M9, one per bump, for the \[power\] table of the sign-off configuration"
foreach net_name {VDD VSS} shift {0 0.5} {
    set points {}
    for {set y [expr {round($shift * $pitch) + $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
        for {set x [expr {round($shift * $pitch) + $pitch / 2}]} {$x < [$die xMax]} {incr x $pitch} {
            set strap_x [nearest_strap [dict get $straps $net_name,M9] $y $x]
            set strap_y [nearest_strap [dict get $straps $net_name,M8] $x $y]
            if {$strap_x eq "" || $strap_y eq "" || abs($strap_x - $x) > $tolerance || abs($strap_y - $y) > $tolerance} {
                error "the $net_name bump at ([expr {$x / $dbu}], [expr {$y / $dbu}]) is not over a crossing of its M8 and M9 straps"
            }
            lappend points [format {["M9", %.3f, %.3f]} [expr {double($strap_x) / $dbu}] [expr {double($strap_y) / $dbu}]]
        }
    }
    puts $channel "sources.$net_name = \[[join $points {, }]\]"
    puts "pdn: [llength $points] feed points on $net_name"
}
close $channel

flow::save
