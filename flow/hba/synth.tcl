# Synthesis of the block for yosys -c, from the files that design.json names

yosys -import
package require json

source flow/hba/setup.tcl
source $::env(KIT)
set output $::env(OUTPUT)
set reports [file rootname $output]

set channel [open $::env(DESIGN)]
set design_json [json::json2dict [read $channel]]
close $channel
set top [dict get $design_json top]
if {$top ne $design(name)} { error "design.json names top $top, the flow builds $design(name)" }

# kit cells and macros as black boxes
foreach library [concat $kit::lib_ss $kit::macro_libs] {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $library
}

# elaborate
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach path [dict get $design_json inc] { lappend slang_args -I $path }
# Window depth other than the RTL's default, for the sizing runs only
if {[info exists ::env(WINDOW_DEPTH)]} {
    lappend slang_args -G WINDOW_DEPTH=$::env(WINDOW_DEPTH)
}
if {[dict exists $design_json defines]} {
    foreach define [dict get $design_json defines] { lappend slang_args -D $define }
}
read_slang {*}$slang_args {*}[dict get $design_json files]
hierarchy -check -top $top

# coarse and fine synthesis, flat
set adder_map +/choices/kogge-stone.v
synth -flatten -top $top -noabc -extra-map $adder_map -run :fine
synth -top $top -noabc -extra-map $adder_map -run fine:check
chformal -remove

# Flops are named after the register bit they hold, before a purge leaves only top-level net names.
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# map flops and logic to the base threshold; the resizer spends the fast one later
set base_libs {}
set fast_libs {}
foreach library $kit::lib_ss {
    if {[string match *_${kit::base_vt}_* [file tail $library]]} { lappend base_libs $library }
}
set dont_use_args {}
foreach pattern $kit::dont_use { lappend dont_use_args -dont_use $pattern }
set seq_lib [lsearch -inline $base_libs *_SEQ_*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints $reports.abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $kit::hold_buffer"
puts $channel "set_load 3.898"
close $channel

# Delay-driven mapping without ABC's own buffering, which strings high-fanout nets into chains of
# small buffers; the placer and the resizer buffer those nets from their placement instead. ABC sees
# no wires, clock-to-output, setup or uncertainty, so its target is the period less a margin for them.
set period [expr {$synth(clock_period_ps) - $synth(margin_ps)}]
set abc_script $reports.abc.script
set channel [open $abc_script w]
foreach command [list strash {&get -n} {&fraig -x} &put scorr dc2 dretime strash {&get -n} {&dch -f} "&nf -D $period" &put \
                     topo {stime -c} "upsize -D $period" "dnsize -D $period" {stime -p}] {
    puts $channel $command
}
close $channel
set abc_libs {}
foreach library $base_libs { lappend abc_libs -liberty $library }
abc -D $period -script $abc_script {*}$abc_libs {*}$dont_use_args -constr $constraints
setundef -zero
splitnets
opt_clean -purge

# ties and pass-through buffers
hilomap -singleton -hicell {*}$kit::tie_high -locell {*}$kit::tie_low
insbuf -buf $kit::hold_buffer A Y
opt_clean -purge

# reports and netlist
tee -o $reports.check.rpt check
# The macros' Liberty areas differ from their layouts, so the area reported here is the standard cells' alone.
set stat_args {}
foreach library $base_libs { lappend stat_args -liberty $library }
tee -o $reports.stat.rpt stat {*}$stat_args
set channel [open $reports.stat.rpt]
set stat [read $channel]
close $channel
regexp -line {^\s+([0-9]+)\s+\S+\s+cells$} $stat -> cells
regexp {Chip area for module '\\[^']+': ([0-9.]+)} $stat -> area
set macros 0
foreach macro $kit_settings(macros) {
    if {[regexp -line "^\\s+(\[0-9\]+)\\s+\\S+\\s+$macro\$" $stat -> count]} { incr macros $count }
}
puts [format "synthesis: %d standard cells, %.1f um2, and %d macros" [expr {$cells - $macros}] $area $macros]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $output
