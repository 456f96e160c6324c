# Port timing of the block's Liberty model against STA of the routed block at one corner

source flow/hba/setup.tcl
source flow/lib/flow.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set output $::env(OUTPUT_DIR)
set design(threads) $::env(THREADS)
set flow::corners [list $corner]
flow::load_kit

# The routed block with the parasitics handed off beside the model, or the model alone in a wrapper
# whose ports carry the same names.
if {$mode eq "block"} {
    read_db $::env(INPUT_DB)
    read_spef $::env(SPEF)
} else {
    read_lef $::env(ABSTRACT)
    read_liberty $::env(MODEL)
    set channel [open $::env(NETLIST)]
    set text [read $channel]
    close $channel
    set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text]
    set names {}
    set lines {}
    foreach {match direction range name} $declarations {
        lappend names $name
        lappend lines "  $direction $range$name;"
    }
    set wrapper $output/compare_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module hba_context ([join $names {, }]);"
    puts $channel [join $lines \n]
    puts $channel "  hba u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design hba_context
}

# The constraints that the model was written from, read before the tree is declared built, so that
# every port delay counts from the clock edge at the port in both sessions. Clocks are then
# propagated, the derates that write_timing_model leaves out are removed, and the ports get the
# functional drivers and loads.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
set channel [open $::env(FUNC_SDC)]
set functional [read $channel]
close $channel
if {![regexp -line {^\s*set_driving_cell\s+(.*?)\s*\[all_inputs\]\s*$} $functional -> driver]
    || ![regexp -line {^\s*set_load\s+(.*?)\s*\[all_outputs\]\s*$} $functional -> load]} {
    error "no set_driving_cell on all inputs or set_load on all outputs in $::env(FUNC_SDC)"
}
set_driving_cell {*}$driver [all_inputs -no_clocks]
set_load {*}$load [all_outputs]
puts "compare $mode $corner: inputs but the clocks driven by $driver, outputs loaded with $load"

# worst slack of the paths that start or end at each port
set rows {}
set unconnected {}
foreach object [concat [all_inputs -no_clocks] [all_outputs]] {
    set port [get_full_name $object]
    set direction [get_property $object direction]
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
        lappend unconnected $port
        continue
    }
    foreach {side kind} [expr {$direction eq "input" ? {max "setup at input" min "hold at input"} :
                                                          {max "clock to output, late" min "clock to output, early"}}] {
        set slack [get_property $object slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        lappend rows [list $port $kind $slack]
    }
}
set table $output/compare_${mode}_$corner.tsv
set channel [open $table w]
foreach row $rows { puts $channel [join $row \t] }
close $channel
puts "compare $mode $corner: [llength $rows] port checks written to [file tail $table],\
      [llength $unconnected] ports connected to nothing left out ([lrange $unconnected 0 3] ...)"
if {$mode eq "block"} { exit 0 }

# model against block
set tolerance $::env(TOLERANCE_PS)
set channel [open $::env(BLOCK_TABLE)]
set block_rows [split [string trim [read $channel]] \n]
close $channel
foreach line $block_rows {
    lassign [split $line \t] port kind slack
    set expected([list $port $kind]) $slack
}
foreach row $rows {
    lassign $row port kind slack
    set modelled([list $port $kind]) $slack
}
set failures 0
set compared 0
foreach key [lsort [array names expected]] {
    if {![info exists modelled($key)]} {
        puts "FAIL  [join $key {, }]: timed on the block ([format %.1f $expected($key)] ps slack), absent from the model"
        incr failures
        continue
    }
    incr compared
    lassign $key port kind
    set difference [expr {$modelled($key) - $expected($key)}]
    if {![info exists largest($kind)] || abs($difference) > abs([lindex $largest($kind) 0])} {
        set largest($kind) [list $difference $port]
    }
    if {abs($difference) > $tolerance} {
        puts [format "FAIL  %s: slack %.1f ps on the model, %.1f ps on the block" [join $key {, }] $modelled($key) $expected($key)]
        incr failures
    }
}
foreach key [lsort [array names modelled]] {
    if {![info exists expected($key)]} {
        puts "FAIL  [join $key {, }]: timed on the model only"
        incr failures
    }
}
if {!$compared} {
    puts "FAIL  no port check could be compared"
    incr failures
}

# A positive difference means that the model promises the top more slack than the block has.
foreach kind {"setup at input" "hold at input" "clock to output, late" "clock to output, early"} {
    if {![info exists largest($kind)]} continue
    lassign $largest($kind) difference port
    puts [format "compare %s: %s, largest difference %+.1f ps at %s" $corner $kind $difference $port]
}
puts [format "compare %s: %d port checks against a tolerance of %.1f ps, %s" \
          $corner $compared $tolerance [expr {$failures ? "$failures failed" : "passed"}]]
exit [expr {$failures ? 1 : 0}]
