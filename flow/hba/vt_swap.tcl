# Last setup repair on the routed database: cells on the failing paths take their fast-threshold twin.
# A twin has the same footprint and pins, so no wire changes and the extraction of the stage before stays
# valid; only the GDS is written again. A round that leaves hold worse than before, or negative, is undone.

source flow/hba/setup.tcl
source flow/lib/flow.tcl
flow::start
set ::flow_scan_free 1
set ::clock_tree_built 1
flow::read_constraints
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set spef [file rootname $::env(INPUT_DB)].spef
if {![file exists $spef]} { error "vt_swap: no extraction $spef" }
foreach corner $flow::corners { read_spef -corner $corner $spef }
flow::report_stage ${stage}_before extraction

set db [ord::get_db]
set margin [sta::time_ui_sta [expr {$vt_swap(setup_margin_ps)}]]
proc hold_worst {} { sta::worst_slack_cmd min }
set swapped {}
for {set round 1} {$round <= $vt_swap(rounds)} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count $vt_swap(paths) -slack_max $vt_swap(setup_margin_ps)]
    if {![llength $paths]} break
    set batch {}
    foreach path $paths {
        foreach pin [[$path path] pins] {
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {![string match *$kit::base_suffix $name] || [dict exists $batch [$inst getName]]} continue
            set twin [$db findMaster [string range $name 0 end-[string length $kit::base_suffix]]$kit::fast_suffix]
            if {$twin eq "NULL" || [[$twin getSite] getName] ne [[[$inst getMaster] getSite] getName]} continue
            dict set batch [$inst getName] [list $inst [$inst getMaster] $twin]
        }
    }
    if {![dict size $batch]} break
    set hold_before [hold_worst]
    dict for {name entry} $batch { lassign $entry inst old twin; $inst swapMaster $twin }
    set hold_after [hold_worst]
    if {$hold_after < min($hold_before, 0)} {
        dict for {name entry} $batch { lassign $entry inst old twin; $inst swapMaster $old }
        puts [format "vt_swap: round %d undone, hold %.1f ps after against %.1f before" $round \
                  [sta::time_sta_ui $hold_after] [sta::time_sta_ui $hold_before]]
        break
    }
    lappend swapped {*}[dict keys $batch]
    puts [format "vt_swap: round %d, %d cells to %s, setup WNS %.1f ps, hold WNS %.1f ps" $round [dict size $batch] \
              $kit::fast_vt [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui $hold_after]]
}

puts "vt_swap: [llength [lsort -unique $swapped]] cells swapped: [lsort -unique $swapped]"
flow::limit_fast_vt
flow::save
file copy -force $spef $flow::build/$stage.spef
flow::report_stage $stage extraction
