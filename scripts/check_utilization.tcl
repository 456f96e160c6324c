# Holds the synthesized cells and the macros to the starting utilization in the core

source flow/hba/setup.tcl
source $::env(KIT)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# utilization at synthesis, from the synthesis report, against the core
set channel [open $::env(SYNTH_STAT)]
set stat [read $channel]
close $channel
if {![regexp {Chip area for module '\\hba': ([0-9.]+)} $stat -> cell_area]} { error "no chip area in $::env(SYNTH_STAT)" }
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}] }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set total_area [expr {$cell_area + $macro_area}]
set utilization [expr {$total_area / $core_area}]
puts [format "utilization at synthesis %.2f%% (cells and macros %.1f um2, core %.1f um2)" [expr {100 * $utilization}] $total_area $core_area]
if {abs($utilization - $floorplan(utilization)) > $check(utilization_tolerance)} {
    puts [format "FAIL: utilization %.2f%% is not %.0f%% within %.1f points" [expr {100 * $utilization}] [expr {100 * $floorplan(utilization)}] [expr {100 * $check(utilization_tolerance)}]]
    exit 1
}
puts "utilization check passed"
