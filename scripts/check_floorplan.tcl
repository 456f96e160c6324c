# Holds the placed database and the flow's settings to the floorplan and scan targets

source flow/hba/setup.tcl
source flow/lib/scan.tcl
source $::env(KIT)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} { lappend ::failures $message }
proc um {value} { return [expr {double($value) / $::dbu}] }

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "utilization of the placed database %.2f%%" [expr {100 * $placed_area / $core_area}]]

# outline
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "core %.3f x %.3f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
if {abs($aspect - $floorplan(aspect)) > $check(aspect_tolerance)} { fail [format "aspect %.3f is not %.2f" $aspect $floorplan(aspect)] }

# macros: count, orientation, halo kept free of rows
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
if {[llength $macros] != $check(macros)} { fail "[llength $macros] macros, expected $check(macros)" }
set halo [expr {round($floorplan(halo) * $dbu)}]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} { fail "macro [$inst getName] has orientation [$inst getOrient]" }
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_step} { incr off_track }
    }
    if {$off_track} { fail "macro [$inst getName] has $off_track pins off the M4 tracks" }
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
            set clear_x [expr {[$row_box xMin] >= [$box xMax] + $halo || [$row_box xMax] <= [$box xMin] - $halo}]
            set clear_y [expr {[$row_box yMin] >= [$box yMax] + $halo || [$row_box yMax] <= [$box yMin] - $halo}]
            if {!$clear_x && !$clear_y} {
                fail "row [$row getName] enters the halo of [$inst getName]"
                break
            }
        }
    }
}

# rows beside the macros, each with a tap
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $kit::tap_cell} continue
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
}
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] { if {$x >= [$box xMin] && $x < [$box xMax]} { set tapped 1; break } }
    }
    if {!$tapped} { incr bare }
}
if {$bare} { fail "$bare rows have no tap" }

# keep-outs at the pin channels' mouths
set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
puts "soft blockages: $soft"
if {$soft < $check(channel_blockages)} { fail "$soft soft blockages, expected one at each of the $check(channel_blockages) channel mouths" }

# pins by side
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {pattern wanted} $check(pin_sides) {
        if {[string match $pattern $name]} { set side $wanted; break }
    }
    if {$side eq ""} { fail "pin $name has no side in the floorplan"; continue }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                     [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    if {$found ne $side} { fail "pin $name is on the $found side, not the $side" }
    if {$layer in {M8 M9}} { fail "signal pin $name is on $layer" }
    if {$name in {clk rst_n}} {
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
        if {$offset > $check(centre_tolerance)} { fail [format "pin %s is %.0f%% of the width from the south centre" $name [expr {100 * $offset}]] }
    }
}

# routing layers: signals on M1 to M7, the grid alone on M8 and M9
lassign $kit::signal_layers lowest highest
set top [[$tech findLayer $check(top_signal_layer)] getRoutingLevel]
if {[[$tech findLayer $highest] getRoutingLevel] > $top} { fail "the flow routes signals up to $highest" }
# The layers of a routed wire, from its path and via records (dbWire has no shape list in this binding).
proc wire_layers {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {1} {
        set op [$decoder next]
        if {$op == 12} break
        if {$op in {0 1 2 3}} { dict set layers [[$decoder getLayer] getName] 1 }
        if {$op == 6} { dict set layers [[[$decoder getVia] getTopLayer] getName] 1 }
        if {$op == 7} { dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1 }
    }
    return [dict keys $layers]
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer [wire_layers $wire] {
            if {[[$tech findLayer $layer] getRoutingLevel] > $top} { fail "net [$net getName] is routed on $layer" }
        }
    }
    if {[llength [$net getSWires]]} { fail "signal net [$net getName] has special wires" }
}

# scan chains: from each scan input through SI and QN to its scan output, on one clock
proc driver_through_buffers {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return [list port [lindex [$net getBTerms] 0]] }
        set inst [$driver getInst]
        # buffers, and the HB delay cells that hold repair puts on scan paths (flow 6)
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return [list cell $inst] }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_through_buffers $net] kind object
        if {$kind eq "port"} { return [$object getName] }
        if {![string match ICG* [[$object getMaster] getName]]} { return "" }
        set net [[$object findITerm CLK] getNet]
    }
    return ""
}
set on_chain {}
for {set index 0} {$index < $scan(clk_chains) + $scan(pclk_chains)} {incr index} {
    set wanted [expr {$index < $scan(clk_chains) ? "clk" : "pclk"}]
    set net [[$block findBTerm scan_out\[$index\]] getNet]
    set length 0
    set clocks {}
    while 1 {
        lassign [driver_through_buffers $net] kind object
        if {$kind eq "port"} {
            if {$object eq "NULL" || [$object getName] ne "scan_in\[$index\]"} { fail "chain $index does not start at scan_in\[$index\]" }
            break
        }
        if {![string match $scan(scan_prefix)* [[$object getMaster] getName]]} {
            fail "chain $index passes [$object getName] ([[$object getMaster] getName])"
            break
        }
        if {[dict exists $on_chain [$object getName]]} { fail "[$object getName] is on two chains"; break }
        dict set on_chain [$object getName] $index
        dict incr clocks [clock_port $object]
        incr length
        set net [[$object findITerm SI] getNet]
        if {$net eq "NULL"} { fail "chain $index ends at [$object getName] with SI open"; break }
    }
    puts "chain $index: $length flops on [dict keys $clocks]"
    if {[dict keys $clocks] ne $wanted} { fail "chain $index runs on [dict keys $clocks], not $wanted" }
}

# every flop scanned but a synchronizer's earlier stages, and every enable on scan_en
set plain [lmap inst [scan::synchronizer_stages $scan(synchronizer_stage)] {$inst getName}]
puts "synchronizer stages kept plain: [llength $plain]"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match $scan(scan_prefix)* $master]} {
        if {$name in $plain} { fail "synchronizer stage $name is a scan flop" }
        if {![dict exists $on_chain $name]} { fail "scan flop $name is on no chain" }
        lassign [driver_through_buffers [[$inst findITerm SE] getNet]] kind object
        if {$kind ne "port" || $object eq "NULL" || [$object getName] ne "scan_en"} { fail "scan flop $name has SE off scan_en" }
    } elseif {[string match $scan(flop_prefix)* $master] && $name ni $plain} {
        fail "flop $name is not scanned"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] { puts "FAIL: $failure" }
    if {[llength $failures] > 50} { puts "FAIL: [expr {[llength $failures] - 50}] more" }
    exit 1
}
puts "floorplan check passed: [file tail $::env(INPUT_DB)]"
