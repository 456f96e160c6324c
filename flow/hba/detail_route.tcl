# Detailed route on the global route's guides, then our own extraction for the stage report

source flow/hba/setup.tcl
source flow/lib/flow.tcl
flow::start
set_thread_count $stage_threads(detail_route)
set ::flow_scan_free 1
set ::clock_tree_built 1
set name [file rootname [file tail $::env(OUTPUT_DB)]]

detailed_route -output_drc $flow::build/$name.drc.rpt -droute_end_iter $route(end_iteration) \
    -save_guide_updates -verbose 1
set markers 0
if {[file exists $flow::build/$name.drc.rpt]} {
    set channel [open $flow::build/$name.drc.rpt]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts "detailed route: $markers violations"

# The database is written before extraction, which drops the router's patches.
flow::save
extract_parasitics -ext_model_file $kit::platform/rcx_patterns.rules
write_spef $flow::build/$name.spef
foreach corner $flow::corners { read_spef -corner $corner $flow::build/$name.spef }
# constraints after the parasitics, as at sign-off (see eco.tcl)
flow::read_constraints
flow::report_stage $name extraction
