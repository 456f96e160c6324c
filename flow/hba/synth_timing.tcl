# Setup timing of the synthesized netlist at SS, on the view that synthesis maps against

source flow/hba/setup.tcl
source $::env(KIT)
set report $::env(OUTPUT)

# libraries
# The SRAMs have a typical view only, which the flow reads at every corner; the constraints derate them.
foreach library [concat $kit::lib_ss $kit::macro_libs] { read_liberty $library }

# netlist and constraints
read_verilog $::env(NETLIST)
link_design $design(name)
read_sdc $::env(SDC)

# ABC maps on pin loads alone, since the libraries carry no wire-load model, so no parasitics are read here
# either. The clocks stay ideal.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
if {abs($setup_wns) > 1e6} { error "no constrained setup path in $::env(NETLIST)" }

# report
set summary [list \
    "stage 01_synth" \
    [format "setup WNS %.1f ps, TNS %.1f ps (no wire parasitics)" $setup_wns $setup_tns]]
set channel [open $report w]
puts $channel [join $summary \n]\n
close $channel
puts [join $summary \n]
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report
