# Martos-HBA functional mode (ps, fF)

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF
set core_period 1000
set apb_period 10000

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan off
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    # Scan is off in this mode. The flow leaves scan_en free so that shift paths get hold repair too.
    set_case_analysis 0 [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# flow-update port, west edge
set core_reference [at_mean_arrival clk]
set update_inputs [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$core_reference -max 650 $update_inputs
set_input_delay {*}$core_reference -min 0 $update_inputs
set_output_delay {*}$core_reference -max 650 [get_ports upd_ready]
set_output_delay {*}$core_reference -min 0 [get_ports upd_ready]

# report port, east edge
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$core_reference -max 450 [get_ports rpt_ready]
set_input_delay {*}$core_reference -min 0 [get_ports rpt_ready]
set_output_delay {*}$core_reference -max 450 $report_outputs
set_output_delay {*}$core_reference -min 0 $report_outputs

# APB, north edge
set apb_reference [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 5000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 5000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# resets
set_input_delay {*}$core_reference 0 [get_ports rst_n]
set_input_delay {*}$apb_reference 0 [get_ports presetn]
# Resets are asynchronous at the pins and enter two-flop synchronizers, so only their delay is bounded.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n presetn}]
# The synchronizers take any arrival, so the reset inputs have no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB to core crossing
# The request toggle is synchronized into clk, and the address and write data that it qualifies
# are held while it is in flight, so the crossing is bounded by one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
# Held data is captured a synchronizer delay after it settles, so it has no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# core to APB crossing
# The acknowledge toggle is synchronized into pclk with the read data held, bounded like the request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
# Held data is captured a synchronizer delay after it settles, so it has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# scan ports: eight chains on the core clock, the last one on the APB clock
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_reference -max 5000 $scan_core_inputs
set_input_delay {*}$core_reference -min 0 $scan_core_inputs
set_output_delay {*}$core_reference -max 5000 $scan_core_outputs
set_output_delay {*}$core_reference -min 0 $scan_core_outputs
set_input_delay {*}$apb_reference -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_reference -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[8]}]
# With scan_en held at 0 the chains carry no functional data, and their shift timing is the shift mode's.
set_false_path -setup -from [get_ports {scan_in[*]}]
# The scan outputs likewise only matter while shifting.
set_false_path -setup -to [get_ports {scan_out[*]}]
