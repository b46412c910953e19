source [file join [file dirname [info script]] scan_nets.tcl]

set block [ord::get_db_block]
set chain_count 16

# scan flops by clock
set flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $inst $x $y]
}

# a chain never ends on the first flop of a synchronizer
proc first_stage {inst} {
    regexp {(^|\.)meta(\[\d+\])?(\$|$)} [$inst getName]
}

# A chain runs east along the lower half of its band and back west along the
# upper half, so that both ends lie near the scan ports on the west edge.
proc chain_order {members} {
    set half [expr {[llength $members] / 2}]
    set by_height [lsort -real -index 2 $members]
    set lower [lsort -real -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
    set upper [lsort -real -decreasing -index 1 [lrange $by_height $half end]]
    set order [lmap member [concat $lower $upper] { lindex $member 0 }]
    if {[first_stage [lindex $order end]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![first_stage [lindex $order $index]]} break
        }
        set last [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $last
    }
    return $order
}

# reg_clk gets chains in proportion to its flops, at least one
set register_count [llength [dict get $flops reg_clk]]
set core_count [llength [dict get $flops clk]]
set register_chains [expr {max(1, round(double($chain_count) * $register_count / ($register_count + $core_count)))}]
set core_chains [expr {$chain_count - $register_chains}]

# bands of equal count from south to north, one chain each
set chains {}
foreach {domain count} [list clk $core_chains reg_clk $register_chains] {
    set members [lsort -real -index 2 [dict get $flops $domain]]
    set total [llength $members]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        lappend chains $domain [chain_order [lrange $members $first $last]]
    }
}

# In capture the SRAM read registers load their scan input, so whatever
# follows a synchronizer's first stage on a chain would see that stage
# directly. Its own second stage follows it instead.
proc second_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"
                && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set followers [dict create]
foreach {domain order} $chains {
    foreach inst $order {
        if {[first_stage $inst]} {
            set next [second_stage $inst]
            if {$next eq ""} { error "synchronizer stage [$inst getName] drives no scan flop" }
            dict set followers $inst $next
        }
    }
}
set seconds [dict values $followers]
set paired {}
foreach {domain order} $chains {
    set kept {}
    foreach inst $order {
        if {$inst in $seconds} continue
        lappend kept $inst
        if {[dict exists $followers $inst]} { lappend kept [dict get $followers $inst] }
    }
    lappend paired $domain $kept
}
set chains $paired

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# remove cells left without loads, such as the tie behind scan_out
proc sweep {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [net_driver $net]
        if {$driver ne ""} { sweep [$driver getInst] }
    }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock length first last"
set index 0
foreach {domain order} $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [output_net [lindex $inst 0]]
    }

    set port_net [$scan_out getNet]
    set driver [net_driver $port_net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        $driver disconnect
        sweep $inst
    }
    $scan_out disconnect
    $scan_out connect $net
    if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
        odb::dbNet_destroy $port_net
    }

    puts $report "$index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    utl::report "scan chain $index on $domain: [llength $order] flops"
    incr index
}
close $report
