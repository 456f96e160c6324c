# Incremental detailed route of an ECO stage (eco.tcl, slew_eco.tcl)
#
# The router's first passes set up every tile of the die however few nets are routed again: flow 9's ECO
# rounds spent about 20 minutes on pass 0 and 20 on pass 1 for 13 to 501 nets. Here every routed net that the
# stage leaves alone is held as special wiring while the router works: the router then takes its shapes as
# fixed, as it takes the power grid, routes only the nets that are left regular, and checks them against the
# held shapes. Afterwards each held net gets its own wire and guides back.
#
# A held net cannot make way, so three kinds of net stay regular: the nets whose wires the stage took up, the
# nets with a shape on M1 or V1 within eco(pin_margin_um) of a cell that the stage placed, moved or resized
# (the router sees those against the cell's pins, which are on M1), and, on a later attempt, the nets that an attempt before named in a
# violation. A route that still ends with violations writes those nets to the stage's .free_nets file and its
# database to .partial.odb, and exits with code 3; the build then runs flow/hba/eco_resume.tcl on that
# database, which routes on with those nets regular and finishes the stage (the build's eco_stage). From
# attempt eco(full_route_attempt) on, nothing is held and the route runs over the whole die as before.

namespace eval eco_route {
    # layers on which a held wire can meet a new cell's pins
    variable pin_layers {M1 V1}
}

# Shapes of a wire as odb draws them: {layer x1 y1 x2 y2} for segments and patches, {via kind via x y} for vias.
proc eco_route::wire_shapes {wire} {
    set shapes {}
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set pshape [odb::new_dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $pshape]} {
            set shape [odb::dbWirePathShape_shape_get $pshape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set kind tech
                if {$via eq "NULL"} { set via [$shape getVia]; set kind block }
                lappend shapes [list via $kind $via {*}[$shape getViaXY]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $itr
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $pshape
    return $shapes
}

# Does a wire's shape on the pin layers touch one of the boxes in the bucket grid?
proc eco_route::near {shapes grid bucket} {
    variable pin_layers
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            set via [lindex $shape 2]
            if {[[$via getBottomLayer] getName] ni $pin_layers} continue
            lassign [lrange $shape 3 4] x1 y1
            set x2 $x1
            set y2 $y1
        } else {
            if {[lindex $shape 0] ni $pin_layers} continue
            lassign [lrange $shape 1 4] x1 y1 x2 y2
        }
        for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
            for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
                if {![dict exists $grid $i,$j]} continue
                foreach box [dict get $grid $i,$j] {
                    lassign $box bx1 by1 bx2 by2
                    if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} { return 1 }
                }
            }
        }
    }
    return 0
}

# Holds every routed signal net but those named in $free and those near $boxes ({x1 y1 x2 y2} in database
# units, grown by $margin). Returns what release needs.
proc eco_route::hold {block free boxes margin} {
    set tech [[$block getDb] getTech]
    set bucket [expr {10 * [$block getDbUnitsPerMicron]}]
    set grid [dict create]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
        lassign $box x1 y1 x2 y2
        for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
            for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
                dict lappend grid $i,$j $box
            }
        }
    }
    set held {}
    set near 0
    set regular 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || [dict exists $free [$net getName]]} { incr regular; continue }
        set shapes [wire_shapes $wire]
        if {[near $shapes $grid $bucket]} { incr near; incr regular; continue }
        # The router checks a special net's guides against pins that it no longer counts as the net's
        # (DRT-0218), so the guides are kept aside.
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        $net clearGuides
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - kind via x y
                odb::dbSBox_create $swire $via $x $y STRIPE
                continue
            }
            lassign $shape layer x1 y1 x2 y2
            # The router reads a special box as a centre line and a width, so the narrow side must be even;
            # direction 1 is horizontal and 2 vertical. A shape type other than NONE keeps its ends as drawn.
            if {$y2 - $y1 <= $x2 - $x1} {
                if {($y2 - $y1) % 2} { incr y2 }
                set direction 1
            } else {
                if {($x2 - $x1) % 2} { incr x2 }
                set direction 2
            }
            odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE $direction
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $swire $guides]
    }
    # The router then crashed when it wrote its access points back to the database (dbITerm::setAccessPoint,
    # flow 9's first round); the kept access points of the held nets' pins are our reading of the cause. The
    # catalogue of access points is cleared, as on a design read from DEF, and the router's pin access, which
    # runs over every cell in any case, builds it again.
    set indices {}
    foreach inst [$block getInsts] {
        if {[$inst getPinAccessIdx] >= 0} { dict set indices [$inst getPinAccessIdx] 1 }
        $inst setPinAccessIdx -1
        foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
    }
    foreach lib [[$block getDb] getLibs] {
        foreach master [$lib getMasters] {
            foreach index [dict keys $indices] { $master clearPinAccess $index }
        }
    }
    puts [format "eco route: %d nets held as special wiring; %d regular, %d of them beside a changed cell" \
              [llength $held] $regular $near]
    return $held
}

proc eco_route::release {held} {
    foreach entry $held {
        lassign $entry net wire swire guides
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer x1 y1 x2 y2 congested connected jumper
            set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            if {$connected} { $new setIsConnectedToTerm 1 }
            if {$jumper} { $new setIsJumper 1 }
        }
    }
    puts "eco route: [llength $held] held nets have their wires back"
}

# The router's pass sequence: the incremental pass 0, then its repair passes 3 to 22 without 17, which would
# rip up every net, until no violation is left (-single_step_dr is a development option that the router's help
# leaves out).
proc eco_route::passes {report passes} {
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
    set drvs [detailed_route_num_drvs]
    drt::step_end
    return $drvs
}

# Nets that a violation report names.
proc eco_route::report_nets {report} {
    set nets {}
    if {![file exists $report]} { return $nets }
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        # e.g. "srcs: net:_11040_ net:net13733"
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} { lappend nets $name }
            }
        }
    }
    close $channel
    return [lsort -unique $nets]
}

# Routes the stage's changes. $touched: dict of the nets whose wires the stage took up; $changed: the
# instances that it placed, moved or resized. Returns the router's violation count. Exits with code 3 for
# another attempt when a held route leaves violations.
proc eco_route::run {block stage touched changed report passes attempt} {
    set free_file $flow::build/$stage.free_nets
    if {$attempt >= $::eco(full_route_attempt)} {
        puts "eco route: attempt $attempt routes over the whole die"
        return [passes $report $passes]
    }
    set free $touched
    if {[file exists $free_file]} {
        set channel [open $free_file]
        foreach name [split [string trim [read $channel]] \n] { dict set free $name 1 }
        close $channel
    }
    set boxes {}
    foreach inst $changed {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set margin [expr {round($::eco(pin_margin_um) * [$block getDbUnitsPerMicron])}]
    set held [hold $block $free $boxes $margin]
    set drvs [passes $report $passes]
    release $held
    if {$drvs > 0} {
        set named [report_nets $report]
        set channel [open $free_file a]
        foreach name $named { puts $channel $name }
        close $channel
        write_db $flow::build/$stage.partial.odb
        puts "eco route: $drvs violations on attempt $attempt; the next attempt routes on from\
              $stage.partial.odb with the [llength $named] nets that they name left regular"
        exit 3
    }
    return 0
}
