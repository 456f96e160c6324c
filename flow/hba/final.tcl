# Finishing: legality, supplies, the final database, DEF and netlist, and our own extraction for the records

source flow/hba/setup.tcl
source flow/lib/flow.tcl
flow::start
set ::flow_scan_free 1
set ::clock_tree_built 1
set name [file rootname [file tail $::env(OUTPUT_DB)]]
set output [file rootname $::env(OUTPUT_DB)]

check_placement -verbose
flow::save
write_def $output.def
set fillers [concat $kit::fillers [lmap cell $kit::fillers { string map [list $kit::base_suffix $kit::fast_suffix] $cell }]]
write_verilog -remove_cells [concat $fillers $kit::tap_cell] $output.v

# Our own extraction, with the kit's rules, for the stage report; sign-off extracts afresh.
extract_parasitics -ext_model_file $kit::platform/rcx_patterns.rules
write_spef $output.spef
foreach corner $flow::corners { read_spef -corner $corner $output.spef }
# constraints after the parasitics, as at sign-off (see eco.tcl)
flow::read_constraints
flow::report_stage $name extraction
report_check_types -max_slew -max_capacitance -max_fanout -violators
