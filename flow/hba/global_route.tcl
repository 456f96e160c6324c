# Global route, setup and hold repair on its estimate, fill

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

# Tree cells locked around each legalization
# A legalization that moves a cell of the clock tree has the incremental route route its nets again, and the
# new routes were far worse: clknet_0_u_host.c6_clk went from 180 um on M4 to M6 (62 ps of slew at its far
# leaf at FF) to 294 um, 132 of them on M2 and M3 (510 ps). The registers stay free.
proc legalize {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst [lsort -unique $held] { $inst setPlacementStatus PLACED }
}

# Repair on the routed estimate. Only the legalization runs inside the incremental brackets,
# since a repair inside them reroutes after every change and did not finish in 12 minutes.
estimate_parasitics -global_routing
repair_design -slew_margin $route(slew_margin)
global_route -start_incremental
legalize
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route(setup_margin)
flow::limit_fast_vt
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion

# Hold repair at both corners
# On the estimate itself, the resizer routes each new hold buffer's net globally before it times it, and
# 1,377 endpoints were still open after 20 minutes. The estimate is therefore written out and read back over a
# placement estimate: nets that the repair leaves alone keep their routed parasitics, and a new net is timed
# from its placement until the incremental route below. On flow 8's global-route database it took 109 s.
# It keeps setup at route(setup_margin), since it times its new nets from placement. With a setup margin of 0,
# upd_valid to u_ingress.u_buffer.count[1] ended at -14.2 ps through one of its buffers, where setup repair
# had left every path at +10.0 ps or more.
# The incremental route must start before the repair, or the router does not know the new nets and the
# legalization stops in GlobalRouter::addDirtyNet (signal 11).
estimate_parasitics -global_routing -spef_file $flow::build/${name}_estimate.spef
estimate_parasitics -placement
foreach corner $flow::corners {
    read_spef -corner $corner $flow::build/${name}_estimate_$corner.spef
    file delete $flow::build/${name}_estimate_$corner.spef
}
global_route -start_incremental
repair_timing -hold -hold_margin $route(hold_margin) -setup_margin $route(setup_margin) -max_buffer_percent $route(hold_buffer_percent)
flow::limit_fast_vt
legalize
# The incremental route after setup repair once ended in congestion (GRT-0116) where a full route of
# the same placement had none; the detailed router takes the few overfull edges, and its violation
# count judges them.
global_route -end_incremental -allow_congestion
flow::report_stage ${name}_after_hold global_routing

# Slew and setup again
# The route after hold repair left seven slew misses (379.9 ps on place14105/A at worst) and setup at -19.4 ps
# on upd_data paths through the tree stage's hold buffers, where setup repair had left +10.0 ps or more.
# Buffer removal stays off here, so that those hold buffers are resized rather than taken out.
repair_design -slew_margin $route(slew_margin)
repair_timing -setup -setup_margin $route(setup_margin) -skip_buffer_removal
flow::limit_fast_vt
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it stays as the check.
check_antennas

# Fill goes in before the detailed route, so that the router sees the decap cells' M1 too. Rows
# with fast-threshold cells need fillers of that implant as well.
set fillers [concat $kit::fillers [lmap cell $kit::fillers { string map [list $kit::base_suffix $kit::fast_suffix] $cell }]]
filler_placement $fillers
check_placement -verbose
flow::report_stage $name global_routing
report_check_types -max_slew -max_capacitance -violators
flow::save
