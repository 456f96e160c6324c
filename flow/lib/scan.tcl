# Scan insertion on the database: flop swap after the floorplan, stitching by location after placement

namespace eval scan {}

# Flops of one synchronizer bit share a prefix and a bit index and count their stages; all but the last stay plain.
proc scan::synchronizer_stages {pattern} {
    set stages {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp -- $pattern [$inst getName] -> prefix stage bit]} {
            dict lappend stages [list $prefix $bit] [list $stage $inst]
        }
    }
    set plain {}
    dict for {key found} $stages {
        if {[llength $found] < 2} { error "synchronizer [join $key] has [llength $found] stage" }
        foreach entry [lrange [lsort -integer -index 0 $found] 0 end-1] { lappend plain [lindex $entry 1] }
    }
    return $plain
}

proc scan::net_of {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    return $net
}

# Replaces each plain flop by its scan twin under the same name, with the enable connected.
proc scan::swap {plain_prefix scan_prefix keep enable} {
    set block [ord::get_db_block]
    set enable_net [net_of $enable]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp "^${plain_prefix}(x\[0-9p\]+_.*)\$" $name -> size]} continue
        if {$inst in $keep} {
            incr kept
            continue
        }
        set twin [[ord::get_db] findMaster $scan_prefix$size]
        if {$twin eq "NULL"} { error "no scan twin $scan_prefix$size for [$inst getName]" }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set replacement [odb::dbInst_create $block $twin $inst_name]
        dict for {pin net} $connections { [$replacement findITerm $pin] connect $net }
        [$replacement findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: swapped $swapped flops to $scan_prefix, kept $kept synchronizer stages plain"
}

# The clock port behind a register's clock pin, through buffers, inverters and clock gates.
proc scan::clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set input ""
        foreach iterm [$cell getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK A}} { set input $iterm }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Cuts the flops into chains of equal length by x. Each strip is taken one clock net at a time, so
# that a link leaves its clock-gate group only a few times per chain, and each group in rows that
# alternate direction. Links within a group see little skew, which keeps shift hold repair small.
proc scan::order_by_location {insts chains row_height} {
    set located {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend located [list $x $y $inst]
    }
    set located [lsort -integer -index 0 $located]
    set total [llength $located]
    set ordered {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set groups {}
        foreach entry [lrange $located $first $last] {
            lassign $entry x y inst
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $entry
        }
        set centres {}
        dict for {clock_net entries} $groups {
            lappend centres [list [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] $clock_net]
        }
        set strip {}
        set forward 1
        foreach centre [lsort -integer -index 0 $centres] {
            set rows {}
            foreach entry [dict get $groups [lindex $centre 1]] {
                dict lappend rows [expr {[lindex $entry 1] / $row_height}] $entry
            }
            foreach row [lsort -integer [dict keys $rows]] {
                set entries [lsort -integer -index 0 [dict get $rows $row]]
                if {!$forward} { set entries [lreverse $entries] }
                foreach entry $entries { lappend strip [lindex $entry 2] }
                set forward [expr {!$forward}]
            }
        }
        lappend ordered $strip
    }
    return $ordered
}

# Drives an output port from a net, reusing the port buffer that synthesis left on the tie-off.
proc scan::drive_port {port net buffer_master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq $buffer_master} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $net
        return
    }
    if {$driver ne ""} { $driver disconnect }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] scan_out_buffer_$port]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
}

# Links QN of each flop to SI of the next, from the chain's scan input to its scan output.
proc scan::stitch {flops scan_in scan_out buffer_master} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm $scan_in] getNet]
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_net_[string map {/ _ . _ \[ _ \] _ \\ _ $ _} [$inst getName]]]
            $qn connect $previous
        }
    }
    drive_port $scan_out $previous $buffer_master
}
