# Netlist of a stage database for the scan shift simulation, without fillers and taps as in finishing

source $::env(KIT)
read_db $::env(INPUT_DB)

set fillers [concat $kit::fillers [lmap cell $kit::fillers { string map [list $kit::base_suffix $kit::fast_suffix] $cell }]]
write_verilog -remove_cells [concat $fillers $kit::tap_cell] $::env(OUTPUT)
