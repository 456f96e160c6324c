# Placement: timing-driven global placement, design repair, detailed placement

source flow/hba/setup.tcl
source flow/lib/flow.tcl
flow::start
set ::flow_scan_free 1
flow::read_constraints

switch $::env(FLOW_STEP) {
    global {
        global_placement -timing_driven -density $place(density)
    }
    resize {
        estimate_parasitics -placement
        buffer_ports -inputs -outputs
        repair_tie_fanout [lindex $kit::tie_low 0]/[lindex $kit::tie_low 1]
        repair_tie_fanout [lindex $kit::tie_high 0]/[lindex $kit::tie_high 1]
        repair_design
        repair_timing -setup -setup_margin $place(setup_margin)
        flow::limit_fast_vt
    }
    detail {
        detailed_placement
        optimize_mirroring
        check_placement -verbose
    }
}

flow::report_stage [file rootname [file tail $::env(OUTPUT_DB)]]
flow::save
