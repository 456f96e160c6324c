# Abstract and gate netlist of the routed block

source flow/hba/setup.tcl
source flow/lib/flow.tcl
set output $::env(OUTPUT_DIR)
set design(threads) $::env(THREADS)
set flow::corners tt
flow::load_kit
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Every layer that the block uses is blocked whole, so the top routes over it on none of them.
set lef $output/hba.lef
write_abstract_lef -bloat_occupied_layers $lef

# The obstruction on the supply pins' layer is dropped, since it would cover the pins themselves. The
# mesh there carries nothing but those pins.
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
}
set supply_layers [lsort -unique $supply_layers]
puts "views: supply pins on $supply_layers"
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set kept {}
set in_obstruction 0
set dropping 0
set dropped 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} { set dropping [expr {$layer in $supply_layers}] }
    if {$in_obstruction && $dropping} { incr dropped; continue }
    lappend kept $line
}
if {!$dropped} { error "hba.lef: no obstruction on $supply_layers to drop" }
set channel [open $lef w]
puts -nonewline $channel [join $kept \n]
close $channel

# pins against the ports
set channel [open $lef]
set pins [lsort [lmap {match name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} [read $channel]] { set name }]]
close $channel
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set missing [lmap port $ports { if {$port in $pins} continue; set port }]
set extra [lmap pin $pins { if {$pin in $ports} continue; set pin }]
if {[llength $missing] || [llength $extra]} {
    error "hba.lef: [llength $missing] ports without a pin ([lrange $missing 0 9]), [llength $extra] pins without a port ([lrange $extra 0 9])"
}
puts "views: hba.lef has a pin for each of the [llength $ports] ports"

set fillers [concat $kit::fillers [lmap cell $kit::fillers { string map [list $kit::base_suffix $kit::fast_suffix] $cell }]]
write_verilog -remove_cells [concat $fillers $kit::tap_cell] $output/hba.v
puts "views: wrote hba.v without fill and taps"
