# Power grid: M1 rails, M2, M5 and M6 straps, an M8 and M9 mesh with the block's pins on M9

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
add_pdn_stripe -grid core -layer M8 -width $pdn(mesh_width) -spacing $pdn(mesh_spacing) -pitch $pdn(mesh_pitch) -offset $pdn(mesh_offset)
add_pdn_stripe -grid core -layer M9 -width $pdn(mesh_width) -spacing $pdn(mesh_spacing) -pitch $pdn(mesh_pitch) -offset $pdn(mesh_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run horizontally, so the mesh is reached from the M5 straps by stacked vias. The
# default arrays of V6 and V8 break the deck's cut spacing, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $pdn(cut_pitch_m5_m8)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(cut_pitch_m8_m9)

# The SRAMs' supplies are horizontal M4 stripes, which the core's M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo [lrepeat 4 $floorplan(halo)] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# bump feed points, one per bump and rail, on the M9 strap beneath it
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
}
set pitch [expr {round($pdn(bump_pitch) * $dbu)}]
set channel [open $::env(POWER_SOURCES) w]
puts $channel "# bump feed points on M9, one per bump, for the \[power\] table of the sign-off configuration"
foreach net_name {VDD VSS} shift {0 0.5} {
    set points {}
    for {set y [expr {round($shift * $pitch) + $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
        for {set x [expr {round($shift * $pitch) + $pitch / 2}]} {$x < [$die xMax]} {incr x $pitch} {
            set nearest ""
            foreach strap [dict get $straps $net_name] {
                lassign $strap strap_x low high
                if {$y < $low || $y > $high} continue
                if {$nearest eq "" || abs($strap_x - $x) < abs($nearest - $x)} { set nearest $strap_x }
            }
            if {$nearest eq ""} { error "no M9 strap of $net_name near ($x, $y)" }
            lappend points [format {["M9", %.3f, %.3f]} [expr {double($nearest) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    puts $channel "sources.$net_name = \[[join $points {, }]\]"
    puts "pdn: [llength $points] feed points on $net_name"
}
close $channel

flow::save
