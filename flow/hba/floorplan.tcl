# Floorplan of the slice: outline, macro rows, pins, rows and taps

source flow/hba/setup.tcl
source flow/lib/flow.tcl
flow::load_kit
read_verilog $::env(NETLIST)
link_design $design(name)
flow::set_parasitics
flow::set_dont_use
flow::read_constraints

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc lcm {a b} {
    set x $a
    set y $b
    while {$y} { lassign [list $y [expr {$x % $y}]] x y }
    return [expr {$a / $x * $b}]
}

# Sites and M5 tracks coincide on the x grid, and rows set the y grid. Macros stand on the x grid
# and on M4 tracks, so that their pins stay on track.
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $kit::site]
    if {$site ne "NULL"} break
}
set x_grid [lcm [$site getWidth] [[$tech findLayer M5] getPitch]]
set y_grid [$site getHeight]
set track_pitch [[$tech findLayer M4] getPitch]

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$floorplan(core_width) ne ""} {
    set core_width [um $floorplan(core_width)]
    set core_height [um $floorplan(core_height)]
} else {
    # Of the grid sizes next to the ideal outline, take the one nearest both targets.
    set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization) * $dbu * $dbu}]
    set ideal_height [expr {sqrt($core_area / $floorplan(aspect)) / $y_grid}]
    set best ""
    for {set rows [expr {int($ideal_height) - 1}]} {$rows <= int($ideal_height) + 2} {incr rows} {
        set height [expr {$rows * $y_grid}]
        foreach columns [list [expr {int($core_area / $height / $x_grid)}] [expr {int($core_area / $height / $x_grid) + 1}]] {
            set width [expr {$columns * $x_grid}]
            set error [expr {abs(double($width) / $height / $floorplan(aspect) - 1) + abs($width * double($height) / $core_area - 1)}]
            if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $width $height] }
        }
    }
    lassign $best error core_width core_height
}
set margin [um $floorplan(core_margin)]
set utilization [expr {($cell_area + $macro_area) * $dbu * $dbu / double($core_width) / $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%, aspect %.3f" \
          $cell_area $macro_area [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}] \
          [expr {100 * $utilization}] [expr {double($core_width) / $core_height}]]

initialize_floorplan -site $kit::site \
    -die_area [list 0 0 [expr {double($core_width + 2 * $margin) / $dbu}] [expr {double($core_height + 2 * $margin) / $dbu}]] \
    -core_area [list [expr {double($margin) / $dbu}] [expr {double($margin) / $dbu}] \
                    [expr {double($core_width + $margin) / $dbu}] [expr {double($core_height + $margin) / $dbu}]]
foreach tracks $kit::tracks { make_tracks {*}$tracks }
flow::set_parasitics

# macros
set ram [[ord::get_db] findMaster fakeram_256x128]
set queue_ram [[ord::get_db] findMaster fakeram7_64x256]
set ram_height [$ram getHeight]

# Macros stand on the grid; a macro's slot is its width rounded up to the grid.
proc slot {master} {
    global x_grid
    return [expr {([$master getWidth] + $x_grid - 1) / $x_grid * $x_grid}]
}
set ram_width [slot $ram]
set queue_width [slot $queue_ram]
set core_box [$block getCoreArea]
set west [$core_box xMin]
set east [$core_box xMax]
set south [$core_box yMin]
set north_y [expr {([$core_box yMax] - $ram_height) / $track_pitch * $track_pitch}]

# Each row holds five macro pairs and one more opening (the control gap in the north, the queue's
# channel and the queue in the south); the pin channels share what the core width leaves over.
set fixed [expr {10 * $ram_width + $queue_width}]
set channel [expr {($core_width - $fixed) / 6 / $x_grid * $x_grid}]
set last_channel [expr {$core_width - $fixed - 5 * $channel}]
if {$channel < [um $floorplan(pin_channel)]} {
    error "pin channels of [expr {double($channel) / $dbu}] um are below $floorplan(pin_channel) um: the core is too narrow"
}
puts "floorplan: pin channels [expr {double($channel) / $dbu}] um, control gap [expr {double($last_channel + $queue_width) / $dbu}] um"

# A pair faces its pins across a channel: the west macro is mirrored, the east one is not.
set channels {}
proc place_pair {west_macro east_macro x y} {
    global channel ram_width channels
    place_macro -macro_name [$west_macro getName] -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] -orientation MY
    set x_east [expr {$x + $ram_width + $channel}]
    place_macro -macro_name [$east_macro getName] -location [list [expr {double($x_east) / $::dbu}] [expr {double($y) / $::dbu}]] -orientation R0
    lappend channels [list [expr {$x + [[$west_macro getMaster] getWidth]}] $x_east $y]
    return [expr {$x_east + $ram_width}]
}

# north row: host banks 0 and 1, sketch banks 0 and 1, control gap, beacon banks 0 and 1
set x $west
foreach table {u_host u_sketch} {
    foreach bank {0 1} {
        set x [place_pair [flow::find_macro fakeram_256x128 [list $table g_bank\[$bank\] u_lo u_macro]] \
                   [flow::find_macro fakeram_256x128 [list $table g_bank\[$bank\] u_hi u_macro]] $x $north_y]
    }
}
set gap_west $x
set x [expr {$x + $last_channel + $queue_width}]
set gap_east $x
set x [place_pair [flow::find_macro fakeram_256x128 {u_beacon g_bank[0] u_ram u_macro}] \
           [flow::find_macro fakeram_256x128 {u_beacon g_bank[1] u_ram u_macro}] $x $north_y]

# south row: host banks 2 and 3, sketch banks 2 and 3, report queue, beacon banks 2 and 3
set x $west
foreach table {u_host u_sketch} {
    foreach bank {2 3} {
        set x [place_pair [flow::find_macro fakeram_256x128 [list $table g_bank\[$bank\] u_lo u_macro]] \
                   [flow::find_macro fakeram_256x128 [list $table g_bank\[$bank\] u_hi u_macro]] $x $south]
    }
}
set queue [flow::find_macro fakeram7_64x256 {u_report u_queue u_macro}]
set x [expr {$x + $last_channel}]
place_macro -macro_name [$queue getName] -location [list [expr {double($x) / $dbu}] [expr {double($south) / $dbu}]] -orientation R0
lappend channels [list [expr {$x - $last_channel}] $x $south]
set x [place_pair [flow::find_macro fakeram_256x128 {u_beacon g_bank[2] u_ram u_macro}] \
           [flow::find_macro fakeram_256x128 {u_beacon g_bank[3] u_ram u_macro}] [expr {$x + $queue_width}] $south]
if {$x > $east} { error "south row ends at [expr {double($x) / $dbu}] um, the core at [expr {double($east) / $dbu}] um" }

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Soft blockages at the channel mouths keep the placer's logic out of the wires' exit; buffers may still go there.
set halo [um $floorplan(halo)]
set mouth [um $floorplan(mouth_depth)]
foreach opening $channels {
    lassign $opening x_west x_east y
    if {$y == $south} {
        set y_low [expr {$y + $ram_height - $mouth}]
        set y_high [expr {$y + $ram_height}]
    } else {
        set y_low $y
        set y_high [expr {$y + $mouth}]
    }
    set blockage [odb::dbBlockage_create $block [expr {$x_west + $halo}] $y_low [expr {$x_east - $halo}] $y_high]
    $blockage setSoft
}

# rows around the macros, and taps
tapcell -distance $kit::tap_distance -tapcell_master $kit::tap_cell -endcap_master $kit::tap_cell \
    -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo) -row_min_width $floorplan(min_row_width)

# pins: flow update west, report east, APB north over the control gap, scan and core clock south
set band_low [expr {double($south + $ram_height + $halo) / $dbu}]
set band_high [expr {double($north_y - $halo) / $dbu}]
set_io_pin_constraint -pin_names [concat upd_valid upd_ready [get_ports upd_data*]] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [concat rpt_valid rpt_ready [get_ports rpt_data*]] -region right:$band_low-$band_high
set_io_pin_constraint -pin_names [concat pclk presetn [get_ports apb_*]] \
    -region top:[expr {double($gap_west + $halo) / $dbu}]-[expr {double($gap_east - $halo) / $dbu}]

# The clock and reset enter at the south centre, in the pin channel nearest the middle of the die.
set centre [expr {($west + $east) / 2}]
set middle_channel [lindex [lsort -integer -index 0 [lmap opening $channels {
    lassign $opening x_west x_east y
    if {$y != $south} continue
    list [expr {abs(($x_west + $x_east) / 2 - $centre)}] $x_west $x_east
}]] 0]
lassign $middle_channel offset channel_west channel_east
set channel_middle [expr {double($channel_west + $channel_east) / 2 / $dbu}]
set pin_size [[$tech findLayer M5] getWidth]
foreach {name offset} {clk -0.48 rst_n 0.48} {
    place_pin -pin_name $name -layer M5 -location [list [expr {$channel_middle + $offset}] 0] \
        -pin_size [list [expr {double($pin_size) / $dbu}] [expr {2.0 * $pin_size / $dbu}]] -force_to_die_boundary
}
set_io_pin_constraint -pin_names [concat scan_en [get_ports scan_in*] [get_ports scan_out*]] \
    -region bottom:[expr {double($channel_west + $halo) / $dbu}]-[expr {double($channel_east - $halo) / $dbu}]
place_pins -hor_layers $floorplan(pin_layers_horizontal) -ver_layers $floorplan(pin_layers_vertical) \
    -min_distance 2 -min_distance_in_tracks

flow::save
