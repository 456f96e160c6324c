# Clock arrival and slew at SS (late, rising) at every pin of the clock tree's cells and at every register and
# SRAM clock pin, with each tree net's wire capacitance, for scripts/clock_correlation.py. MODE=estimate times
# a global-route database on its own guides; MODE=extract times a routed database on the SPEF given.
# Output lines: kind pin arrival_ps slew_ps net wire_fF (kind: sink, in or out).

source flow/hba/setup.tcl
source flow/lib/flow.tcl
set flow::corners {ss}
flow::load_kit
read_db $::env(INPUT_DB)
flow::set_parasitics
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
switch $::env(MODE) {
    estimate { estimate_parasitics -global_routing }
    extract { read_spef $::env(SPEF) }
    default { error "clock_arrivals: MODE must be estimate or extract, not $::env(MODE)" }
}
set scene [sta::cmd_scene]
set block [ord::get_db_block]

proc value {pin property} {
    set found [get_property $pin $property]
    if {$found eq "" || ![string is double $found]} { error "clock_arrivals: no $property at [get_full_name $pin]" }
    return [format %.3f $found]
}

proc sta_pin {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "clock_arrivals: no timing pin $name" }
    return $pin
}

set out [open $::env(OUTPUT) w]
set sinks 0
foreach pin [all_registers -clock_pins] {
    puts $out "sink [get_full_name $pin] [value $pin arrival_max_rise] [value $pin slew_max_rise] - 0"
    incr sinks
}
set tree 0
foreach db_net [$block getNets] {
    if {[$db_net getSigType] ne "CLOCK"} continue
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
    set pin [sta_pin $driver]
    set wire [format %.3f [expr {[[get_nets -of_objects $pin] wire_capacitance $scene max] * 1e15}]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
        set input [sta_pin $iterm]
        puts $out "in [get_full_name $input] [value $input arrival_max_rise] [value $input slew_max_rise] [[$iterm getNet] getName] 0"
    }
    puts $out "out [get_full_name $pin] [value $pin arrival_max_rise] [value $pin slew_max_rise] [$db_net getName] $wire"
    incr tree
}
close $out
if {!$sinks || !$tree} { error "clock_arrivals: $sinks clock pins and $tree tree nets found" }
puts "clock_arrivals: $sinks clock pins, $tree tree nets"
