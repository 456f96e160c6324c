# Clock tree: one tree for registers and SRAMs, the SRAMs levelled with their registers, then repair at both corners

source flow/hba/setup.tcl
source flow/lib/flow.tcl
flow::start
set_thread_count $stage_threads(clock)
set ::flow_scan_free 1
flow::read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock gates beside their registers
set moved {}
foreach inst [$block getInsts] {
    if {![string match $cts(clock_gate) [[$inst getMaster] getName]]} continue
    set x 0
    set y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} continue
        incr x $pin_x
        incr y $pin_y
        incr sinks
    }
    if {!$sinks} continue
    lassign [$inst getLocation] old_x old_y
    set new_x [expr {$x / $sinks}]
    set new_y [expr {$y / $sinks}]
    $inst setLocation $new_x $new_y
    lappend moved [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu)}]
}
detailed_placement
puts [format "clock gates: %d moved to their registers' centre, %.1f um on average" [llength $moved] \
          [expr {[llength $moved] ? [tcl::mathop::+ {*}$moved] / [llength $moved] : 0}]]

# Tree buffers every cts(buffer_distance) along the builder's own wires, so that no net of the tree is long
# enough for its routed resistance to stray far from the estimate. The routed tree of the first full pass had
# a 100 um net behind the report port's leaf, 62 ps late against the mean where placement said 37 ps.
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
    -distance_between_buffers $cts(buffer_distance) \
    -sink_clustering_enable -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
    -repair_clock_nets

# Wide leaves regrouped
# The builder fills each register cluster up to cts(cluster_size) and lets it grow past cts(cluster_diameter),
# so registers that placement put apart from their gate's group join a distant cluster. On flow 8's global
# route, clkbuf_leaf_0_u_host.u_build.report_clk drove 11 registers at x 183 to 193 um and 9 at x 131 to 136 um
# from a buffer between them, and they saw 204.6 ps of slew at TT. Where a leaf spans more than
# cts(leaf_span), or registers hang on a net of the tree itself, the registers of all leaves below that tree
# buffer are cut again along the longer side, at a gap of cts(leaf_gap) or more, else into even parts, until
# each group fits cts(cluster_size) sinks in cts(leaf_span). The SRAMs' leaves stay as built.
proc tree_cell {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match BUF* $name] || [string match INV* $name] || [string match $::cts(clock_gate) $name]}
}

proc dummy_load {inst} {
    expr {[string match INV* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq "NULL"}
}

# A buffer's dummy loads move with it. Left behind, clkload180 stood 100 um from clkbuf_4_5_0_u_host.c6_clk
# after the regrouping, and the leaf read 218 ps at FF on the global route.
proc move_buffer {buffer x y} {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [dummy_load [$iterm getInst]]} {
            [$iterm getInst] setLocation $x $y
        }
    }
    $buffer setLocation $x $y
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [tree_cell [$iterm getInst]]} continue
        lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
    return $sinks
}

proc leaf_buffer {inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { return 0 }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} { return 0 }
        if {[tree_cell [$iterm getInst]] && ![dummy_load [$iterm getInst]]} { return 0 }
        incr sinks
    }
    return [expr {$sinks > 0}]
}

proc span {group} {
    set xs [lmap sink $group { lindex $sink 1 }]
    set ys [lmap sink $group { lindex $sink 2 }]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc partition {group {size ""} {limit ""}} {
    global cts dbu
    if {$size eq ""} { set size $cts(cluster_size) }
    if {$limit eq ""} { set limit $cts(leaf_span) }
    set count [llength $group]
    lassign [span $group] width height
    if {$count <= $size && max($width, $height) <= $limit * $dbu} { return [list $group] }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $group]
    set gap 0
    set cut 0
    for {set i 1} {$i < $count} {incr i} {
        set step [expr {[lindex $sorted $i $index] - [lindex $sorted $i-1 $index]}]
        if {$step > $gap} {
            set gap $step
            set cut $i
        }
    }
    if {$gap < $cts(leaf_gap) * $dbu} {
        set parts [expr {max(2, int(ceil(double($count) / $size)))}]
        set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
    }
    concat [partition [lrange $sorted 0 $cut-1] $size $limit] [partition [lrange $sorted $cut end] $size $limit]
}

set parents {}
foreach inst [$block getInsts] {
    if {[leaf_buffer $inst]} { dict lappend parents [[$inst findITerm A] getNet] $inst }
}
set leaf_master [[ord::get_db] findMaster [lindex $cts(buffers) 0]]
set added 0
set removed 0
set regrouped 0
dict for {parent leaves} $parents {
    set wide 0
    set pool {}
    foreach leaf $leaves {
        set sinks [clock_sinks [[$leaf findITerm Y] getNet]]
        lassign [span $sinks] width height
        if {max($width, $height) > $cts(leaf_span) * $dbu} { set wide 1 }
        lappend pool {*}$sinks
    }
    set direct [lmap sink [clock_sinks $parent] { if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} continue; set sink }]
    if {!$wide && ![llength $direct]} continue
    if {!$wide} {
        set pool {}
        set leaves {}
    }
    set groups [partition [concat $pool $direct]]
    puts [format "clock tree: %s, %d leaves and %d registers on the net regrouped into %d leaves" \
              [$parent getName] [llength $leaves] [llength $direct] [llength $groups]]
    incr regrouped

    set index 0
    foreach group $groups {
        if {$index < [llength $leaves]} {
            set buffer [lindex $leaves $index]
            set net [[$buffer findITerm Y] getNet]
        } else {
            set buffer [odb::dbInst_create $block $leaf_master clkbuf_regroup_$added]
            set net [odb::dbNet_create $block clknet_regroup_$added]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $net
            incr added
        }
        foreach sink $group {
            set iterm [lindex $sink 0]
            if {[$iterm getNet] eq $net} continue
            $iterm disconnect
            $iterm connect $net
        }
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
        move_buffer $buffer $x $y
        $buffer setPlacementStatus PLACED
        incr index
    }

    # leaves left without registers go, with their dummy loads
    foreach buffer [lrange $leaves $index end] {
        set net [[$buffer findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { odb::dbInst_destroy [$iterm getInst] }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "clock tree: $regrouped groups of leaves regrouped, $added leaf buffers added, $removed removed"

# The builder leaves the last buffers of a gated tree at the branch points of its own topology, up to 40 um
# from the registers that they drive: on flow 3's first global route, clkbuf_4_9__f_u_host.c6_clk stood at
# (147, 67) um and its 20 registers at x 184 to 190 um, with 194 ps of slew at their clock pins at TT. Each
# buffer that drives only registers and SRAMs moves to the centre of its sinks, and its input net grows instead.
set relocated {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set x 0
    set y 0
    set sinks 0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        # the builder's dummy loads: an inverter with nothing on its output
        if {[string match INV* [$master getName]] && [[[$iterm getInst] findITerm Y] getNet] eq "NULL"} continue
        if {[string match BUF* [$master getName]] || [string match INV* [$master getName]] || [string match $cts(clock_gate) [$master getName]]} {
            set sinks 0
            break
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        incr sinks
    }
    if {!$sinks} continue
    lassign [$inst getLocation] old_x old_y
    set new_x [expr {$x / $sinks}]
    set new_y [expr {$y / $sinks}]
    set distance [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu)}]
    if {$distance < 5} continue
    move_buffer $inst $new_x $new_y
    lappend relocated $distance
}
detailed_placement
puts [format "clock tree: %d leaf buffers moved to their sinks' centre, %.1f um on average, %.1f at most" [llength $relocated] \
          [expr {[llength $relocated] ? [tcl::mathop::+ {*}$relocated] / [llength $relocated] : 0}] \
          [expr {[llength $relocated] ? [tcl::mathfunc::max {*}$relocated] : 0}]]

# Wide branches get a level of their own
# A tree buffer whose loads are all tree buffers, more than cts(branch_fanout) of them over more than
# cts(branch_hpwl) of half-perimeter, drives a long net whose routed delay strays from its estimate. On flow 9,
# clknet_1_1_0_clk_regs drove the 13 regrouped clk_regs leaves over 116 x 145 um with 64.2 fF; the route left
# its driver on M3 with a via stack to M7 and back, and every leaf came 19 to 24 ps later on our extraction
# than on the global route's estimate, where every other wire of the tree came earlier (runs/routing.rst,
# Flow 9: clock arrivals). Its loads are cut into groups of at most cts(branch_group) within cts(leaf_span),
# and each group hangs on a buffer of its own beside the driver, so that all of them keep the same number of
# levels, the driver's net stays short, and each long wire carries one group's load instead of all. Buffers at
# the groups' centres were tried first on flow 9's placement: the driver's net then still spanned 121 x 195 um
# with ten loads.
proc branch_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dummy_load $inst]} continue
        if {![string match BUF* [[$inst getMaster] getName]]} { return {} }
        lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
    return $loads
}

set wide_branches {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set loads [branch_loads $net]
    if {[llength $loads] <= $cts(branch_fanout)} continue
    lassign [span $loads] width height
    if {$width + $height <= $cts(branch_hpwl) * $dbu} continue
    lappend wide_branches $net $loads
}
set branch_buffers 0
foreach {net loads} $wide_branches {
    set groups [partition $loads $cts(branch_group) $cts(leaf_span)]
    foreach group $groups {
        set buffer [odb::dbInst_create $block $leaf_master clkbuf_branch_$branch_buffers]
        set output [odb::dbNet_create $block clknet_branch_$branch_buffers]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $output
        }
        $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
        $buffer setPlacementStatus PLACED
        incr branch_buffers
    }
    lassign [span $loads] width height
    puts [format "clock tree: %s, %d tree buffers over %.1f x %.1f um, now behind %d branch buffers" \
              [$net getName] [llength $loads] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [llength $groups]]
}
if {$branch_buffers} { detailed_placement }
puts "clock tree: [expr {[llength $wide_branches] / 2}] wide branches, $branch_buffers branch buffers added"

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
flow::read_constraints
estimate_parasitics -placement

# The tree builder balances the gated branches against each other only coarsely, and the SRAMs sit
# a gate and a branch ahead of their registers. Both are levelled by chains of tree buffers at the
# sink: a clock gate's chain delays all its registers, an SRAM's brings it to its nearest registers.
proc arrival {pin_name} {
    set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
    return [expr {[dict get $arrivals $::cts(root_port) ss] * 1e12}]
}

proc register_latencies {} {
    set found {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $::cts(root_port)] {
        dict set found $pin [expr {[dict get $corners ss] * 1e12}]
    }
    return $found
}

proc lengthen_chain {iterm count} {
    global block cts chains
    lassign [$iterm getAvgXY] found x y
    set stem [string map {\\ "" . _ \[ _ \] _} [[$iterm getInst] getName]]
    for {set i 0} {$i < $count} {incr i} {
        set index [expr {[dict exists $chains $iterm] ? [llength [dict get $chains $iterm]] : 0}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(level_buffer)] clkbuf_level_${stem}_$index]
        set output [odb::dbNet_create $block clknet_level_${stem}_$index]
        $output setSigType CLOCK
        set source [$iterm getNet]
        $iterm disconnect
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $output
        $iterm connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict lappend chains $iterm $buffer
    }
}

# A chain's buffers stand evenly on the line from its source net's driver to its sink, not at the sink. At
# the sink, the source net ran the whole way alone: on flow 9 the level buffer of u_beacon.g_bank[0].u_ram
# stood at the SRAM's pin, 98.7 um from clkbuf_leaf_11_clk, and saw 225 ps of slew at SS on our extraction.
proc space_chains {} {
    global chains
    dict for {iterm buffers} $chains {
        set driver [[[[lindex $buffers 0] findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found x0 y0
        if {!$found} continue
        lassign [$iterm getAvgXY] found x1 y1
        if {!$found} continue
        set count [llength $buffers]
        set index 0
        foreach buffer $buffers {
            incr index
            set fraction [expr {double($index) / ($count + 1)}]
            $buffer setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]
        }
    }
}

# The first pass of each rounds down. A sink's load taken off the tree's net speeds that net up, so
# the first stages add less than the nominal delay, and the second pass rounds to the nearest.
proc level {sinks} {
    global cts chains
    foreach pass {1 2} {
        sta::worst_slack_cmd max
        foreach {iterm target now} [{*}$sinks] {
            set gap [expr {($target - $now) / $cts(level_buffer_ps)}]
            set count [expr {int($pass == 1 ? floor($gap) : round($gap))}]
            set have [expr {[dict exists $chains $iterm] ? [llength [dict get $chains $iterm]] : 0}]
            lengthen_chain $iterm [expr {max(0, min($count, $cts(level_chain_max) - $have))}]
        }
        space_chains
        detailed_placement
        estimate_parasitics -placement
    }
}

# clock gates to the latency that most registers have
proc gate_sinks {} {
    global block cts
    set latencies [register_latencies]
    if {![info exists ::gate_target]} {
        set sorted [lsort -real [dict values $latencies]]
        set ::gate_target [lindex $sorted [expr {int($cts(level_percentile) * ([llength $sorted] - 1))}]]
    }
    set target $::gate_target
    set groups {}
    dict for {pin latency} $latencies {
        set driver ""
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            set driver ""
            foreach iterm [[$input getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        }
        if {$driver ne "" && [string match $cts(clock_gate) [[[$driver getInst] getMaster] getName]]} {
            dict lappend groups [[$driver getInst] findITerm CLK] $latency
        }
    }
    set sinks {}
    dict for {iterm values} $groups {
        lappend sinks $iterm $target [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $sinks
}

# SRAMs to their nearest registers
proc macro_sinks {} {
    global block cts
    set registers {}
    dict for {pin latency} [register_latencies] {
        lappend registers [list {*}[lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] $latency]
    }
    set sinks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $cts(macro_clock_pin)]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set ranked {}
        foreach register $registers {
            lassign $register x y latency
            lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $latency]
        }
        set near [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 $cts(macro_neighbours)-1] { lindex $entry 1 }]
        lappend sinks $iterm [expr {[tcl::mathop::+ {*}$near] / [llength $near]}] [arrival [$inst getName]/$cts(macro_clock_pin)]
    }
    return $sinks
}

# registers on port paths: endpoints of paths from the data inputs, startpoints of paths to the outputs
proc port_registers {} {
    set found {}
    set inputs [lmap port [all_inputs] { if {[get_full_name $port] in {clk pclk}} continue; set port }]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set found [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set cells [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$cells ne ""} { dict set found [get_full_name $cells] 1 }
    }
    return $found
}

# Port registers to the mean of all registers, since the port budgets count from it: an early leaf of port
# registers gets a chain at its buffer's input. A late leaf cannot be brought forward here and is reported.
proc port_sinks {} {
    global cts
    set latencies [register_latencies]
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    set ports [port_registers]
    set groups {}
    dict for {pin latency} $latencies {
        if {![dict exists $ports [get_full_name [$pin instance]]]} continue
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                dict lappend groups [[$iterm getInst] findITerm A] $latency
            }
        }
    }
    set sinks {}
    dict for {iterm values} $groups {
        set now [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$now < $mean - $cts(port_tolerance)} { lappend sinks $iterm $mean $now }
    }
    set ::port_report [list $mean [tcl::mathfunc::min {*}[join [dict values $groups]]] [tcl::mathfunc::max {*}[join [dict values $groups]]]]
    return $sinks
}

# A leaf of port registers that lies late hangs, as a rule, behind a buffer that repair_clock_nets put on a
# long net of the tree, about 45 ps a buffer at SS. Its buffer then takes its clock from the net before that
# buffer, one hop a pass, and the chains above bring it back to the mean if that makes it early.
proc reparent_late_ports {} {
    global cts
    set latencies [register_latencies]
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    set ports [port_registers]
    set groups {}
    dict for {pin latency} $latencies {
        if {![dict exists $ports [get_full_name [$pin instance]]]} continue
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            dict lappend groups [[$driver getInst] findITerm A] $latency
        }
    }
    set moves {}
    dict for {iterm values} $groups {
        set now [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$now <= $mean + $cts(port_tolerance)} continue
        set parent [[$iterm getNet] getFirstOutput]
        if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} continue
        set net [[[$parent getInst] findITerm A] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        # A clock gate's output takes no more buffers: sixteen leaves hung on one gate's output put its
        # port registers 240 ps late (flow 5).
        if {![string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
        puts [format "clock tree: %s (port registers at %.1f ps, mean %.1f ps) moved from %s to %s" \
                  [[$iterm getInst] getName] $now $mean [[$iterm getNet] getName] [$net getName]]
        lappend moves $iterm [$iterm getNet] $now
        $iterm disconnect
        $iterm connect $net
    }
    estimate_parasitics -placement

    # A move that left its leaf later than before goes back.
    set after {}
    dict for {pin latency} [register_latencies] {
        if {![dict exists $ports [get_full_name [$pin instance]]]} continue
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver ne "NULL"} { dict lappend after [[$driver getInst] findITerm A] $latency }
    }
    set moved 0
    set reverted 0
    foreach {iterm old_net before} $moves {
        if {![dict exists $after $iterm]} { incr moved; continue }
        set values [dict get $after $iterm]
        set now [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$now <= $before} { incr moved; continue }
        puts [format "clock tree: %s back on %s, its port registers at %.1f ps after the move, %.1f ps before" \
                  [[$iterm getInst] getName] [$old_net getName] $now $before]
        $iterm disconnect
        $iterm connect $old_net
        incr reverted
    }
    if {$reverted} { estimate_parasitics -placement }
    return $moved
}

set chains {}
level gate_sinks
level macro_sinks
foreach pass {1 2} { if {![reparent_late_ports]} break }
level port_sinks
# A port leaf moved up a hop takes any SRAM on it along, about 50 ps early: on flow 9's tree
# u_beacon.g_bank[1].u_ram ended at 420.6 ps against its registers' 475.8 with no chain, and 98.7 um from its
# leaf, at 201.6 ps of slew at TT on the global route. The SRAMs are levelled once more after the ports.
level macro_sinks
sta::worst_slack_cmd max
port_sinks
lassign $::port_report mean early late
puts [format "clock tree: port registers at SS from %.1f to %.1f ps against the mean of all registers, %.1f ps" $early $late $mean]
foreach {iterm target now} [concat [gate_sinks] [macro_sinks]] {
    set count [expr {[dict exists $chains $iterm] ? [llength [dict get $chains $iterm]] : 0}]
    puts [format "clock tree: %s at %.1f ps (target %.1f ps) behind %d chain buffers" \
              [[$iterm getInst] getName] $now $target $count]
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# repair at both corners
repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin) -setup_margin 0 -max_buffer_percent $cts(hold_buffer_percent)
flow::limit_fast_vt
detailed_placement
optimize_mirroring
check_placement -verbose

flow::report_stage [file rootname [file tail $::env(OUTPUT_DB)]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -min -digits 1
report_tns -min -digits 1
flow::save
