# Global route, setup repair on its estimate, fill

source flow/hba/setup.tcl
source flow/lib/flow.tcl
flow::start
set_thread_count $stage_threads(global_route)
set ::flow_scan_free 1
set ::clock_tree_built 1
flow::read_constraints
set name [file rootname [file tail $::env(OUTPUT_DB)]]

# Track capacity left to the router, per layer. These are the kit's stock adjustments, which left no overflow.
foreach {layer adjustment} $route(adjustments) { set_global_routing_layer_adjustment $layer $adjustment }
set_macro_extension $route(macro_extension)
global_route -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $flow::build/$name.congestion.rpt -verbose
flow::report_stage ${name}_before_repair global_routing

# Repair on the routed estimate. Only the legalization runs inside the incremental brackets,
# since a repair inside them reroutes after every change and did not finish in 12 minutes.
estimate_parasitics -global_routing
repair_design -slew_margin $route(slew_margin)
global_route -start_incremental
detailed_placement
global_route -end_incremental
# Hold is left to the ECO round on extracted parasitics: here every hold buffer's net is routed
# again, and 1,377 endpoints had not been repaired after 20 minutes.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route(setup_margin)
flow::limit_fast_vt
global_route -start_incremental
detailed_placement
# The incremental route after setup repair once ended in congestion (GRT-0116) where a full route of
# the same placement had none; the detailed router takes the few overfull edges, and its violation
# count judges them.
global_route -end_incremental -allow_congestion

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it stays as the check.
check_antennas

# Fill goes in before the detailed route, so that the router sees the decap cells' M1 too. Rows
# with fast-threshold cells need fillers of that implant as well.
set fillers [concat $kit::fillers [lmap cell $kit::fillers { string map [list $kit::base_suffix $kit::fast_suffix] $cell }]]
filler_placement $fillers
check_placement -verbose
flow::report_stage $name global_routing
flow::save
