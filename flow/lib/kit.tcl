# Writes the ASAP7 set-up that the flow reads, from the installed platform.

lassign $argv platform block_setup output
set output [file normalize $output]
source $block_setup
file mkdir $output $output/lib

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc vt_tag {vt} {
    return [dict get {LVT L SLVT SL RVT R} $vt]
}

set base $kit_settings(base_vt)
set fast $kit_settings(fast_vt)
set vts [list $base $fast]
set config [read_text $platform/config.mk]

# libraries by corner
set corners {ss SS ff FF tt TT}
set liberty {}
foreach {corner tag} $corners {
    set files {}
    foreach vt $vts {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]]
            if {[llength $found] != 1} { error "expected one $group $vt $tag library, found: $found" }
            set source [lindex $found 0]
            set target $output/lib/[file rootname [file tail $source]]
            if {[file extension $source] eq ".gz"} {
                exec gzip -dc $source > $target
            } else {
                set target $output/lib/[file tail $source]
                file copy -force $source $target
            }
            lappend files $target
        }
    }
    dict set liberty $corner $files
}

# Macro views are typical only; every corner reads the same file.
set macro_lefs {}
set macro_libs {}
foreach macro $kit_settings(macros) {
    lappend macro_lefs $platform/lef/$macro.lef
    lappend macro_libs $platform/lib/NLDM/$macro.lib
}

set tech_lef [lindex [regexp -inline {TECH_LEF\s*=\s*\$\(PLATFORM_DIR\)/(\S+)} $config] 1]
set cell_lefs {}
foreach vt $vts { lappend cell_lefs $platform/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef }
foreach path [concat $platform/$tech_lef $cell_lefs] {
    if {![file exists $path]} { error "missing kit file $path" }
}

# cell names by threshold
set masters {}
foreach path $cell_lefs {
    foreach {line name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read_text $path]] { lappend masters $name }
}
set base_suffix _ASAP7_75t_[vt_tag $base]
set fast_suffix _ASAP7_75t_[vt_tag $fast]

# don't-use: the kit's list, RVT, and our own additions
set kit_dont_use {}
foreach {line cells} [regexp -all -inline -line {^export DONT_USE_CELLS\s*\+?=\s*(.*)$} $config] {
    lappend kit_dont_use {*}$cells
}
set dont_use [concat $kit_dont_use *_ASAP7_75t_R $kit_settings(extra_dont_use)]

proc matches_any {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

proc cells_of {pattern} {
    global masters dont_use
    set found {}
    foreach name $masters {
        if {[string match $pattern $name] && ![matches_any $name $dont_use]} { lappend found $name }
    }
    return [lsort -dictionary $found]
}

# clock, hold, tie and filler cells
set clock_buffers {}
foreach name [cells_of BUFx*$base_suffix] {
    if {[regexp {BUFx(\d+)} $name -> drive] && $drive >= 4} { lappend clock_buffers $name }
}
proc kit_cell {variable} {
    global config base
    set pattern [string map [list NAME $variable] {NAME[ \t]*\??=[ \t]*(\S+)_\$\(PRIMARY_VT_TAG\)[ \t]*(\S*)}]
    if {![regexp $pattern $config -> stem port]} { error "no $variable in the kit's configuration" }
    return [string trim "${stem}_[vt_tag $base] $port"]
}
set hold_buffer [kit_cell HOLD_BUF_CELL]
set tie_high [kit_cell TIEHI_CELL_AND_PORT]
set tie_low [kit_cell TIELO_CELL_AND_PORT]
set fillers {}
set filler_block [lindex [regexp -inline {FILL_CELLS_T\s*=\s*([^\n]*(?:\\\n[^\n]*)*)} $config] 1]
foreach stem [string map {\\ ""} $filler_block] { lappend fillers $stem[vt_tag $base] }
set tap_cell [kit_cell TAP_CELL_NAME]
set tap_distance [lindex [regexp -inline -- {-distance\s+(\S+)} [read_text $platform/openRoad/tapcell.tcl]] 1]
foreach name [concat $clock_buffers $hold_buffer [lindex $tie_high 0] [lindex $tie_low 0] $fillers $tap_cell] {
    if {$name ni $masters} { error "kit has no cell $name" }
}

# site, layers and tracks
set site [lindex [regexp -inline {PLACE_SITE\s*\?=\s*(\S+)} $config] 1]
set signal_layers [list [lindex [regexp -inline {MIN_ROUTING_LAYER\s*\?=\s*(\S+)} $config] 1] \
                       [lindex [regexp -inline {MAX_ROUTING_LAYER\s*\?=\s*(\S+)} $config] 1]]
set clock_layers [list [lindex [regexp -inline {MIN_CLK_ROUTING_LAYER\s*\?=\s*(\S+)} $config] 1] \
                      [lindex $signal_layers 1]]
set tracks {}
foreach {line layer arguments} [regexp -all -inline -line {^make_tracks\s+(\S+)\s+(.*)$} [read_text $platform/openRoad/make_tracks.tcl]] {
    lappend tracks [list $layer {*}$arguments]
}

# parasitics: the kit's correlated values, and M8 and M9 from the extraction rules
set layer_rc {}
foreach {line arguments} [regexp -all -inline -line {^(set_(?:layer|wire)_rc\s.*)$} [read_text $platform/setRC.tcl]] {
    lappend layer_rc $arguments
}
set rules [read_text $platform/rcx_patterns.rules]
foreach layer {8 9} {
    if {![regexp "Metal $layer RESOVER 0\\s+DIST count \\d+ width \\S+\\s+0 0 0 (\\S+)" $rules -> resistance]} {
        error "no resistance for M$layer in the extraction rules"
    }
    lappend layer_rc "set_layer_rc -layer M$layer -resistance $resistance"
}

# write the set-up
set channel [open $output/kit.tcl w]
puts $channel "# ASAP7 set-up written by flow/lib/kit.tcl from $platform"
puts $channel "namespace eval ::kit {}"
foreach {name value} [list \
        platform $platform tech_lef $platform/$tech_lef cell_lefs $cell_lefs \
        macro_lefs $macro_lefs macro_libs $macro_libs \
        lib_ss [dict get $liberty ss] lib_ff [dict get $liberty ff] lib_tt [dict get $liberty tt] \
        base_vt $base fast_vt $fast base_suffix $base_suffix fast_suffix $fast_suffix \
        fast_vt_cap $kit_settings(fast_vt_cap) \
        dont_use $dont_use clock_buffers $clock_buffers hold_buffer $hold_buffer \
        tie_high $tie_high tie_low $tie_low fillers $fillers \
        tap_cell $tap_cell tap_distance $tap_distance site $site \
        signal_layers $signal_layers clock_layers $clock_layers tracks $tracks layer_rc $layer_rc] {
    puts $channel [list set ::kit::$name $value]
}
close $channel

# plain lists for reading and review
foreach {name value} [list dont_use $dont_use clock_buffers $clock_buffers hold_buffers $hold_buffer \
                          tie_cells [list $tie_high $tie_low] fillers $fillers] {
    set channel [open $output/$name.txt w]
    puts $channel [join $value \n]
    close $channel
}
puts "kit set-up written to $output/kit.tcl"
