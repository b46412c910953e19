
set block [ord::get_db_block]

proc first_stage {inst} {
    regexp {(^|\.)meta(\[\d+\])?(\$|$)} [$inst getName]
}

# scan input of the next flop on a chain, or the scan output port, seen
# through the buffers and inverter pairs that repair put on the scan path
proc chain_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend loads $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend loads $bterm }
        }
    }
    return $loads
}

# Each new flop goes onto a chain of its own clock right after the nearest
# flop of that chain, so the chain gains one short hop.
set new_flops {}
foreach register $eco_registers {
    lappend new_flops [$block findInst [lindex $register 0]]
}
set stitched {}
foreach inst $new_flops {
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach other [$block getInsts] {
        if {$other in $new_flops || ![string match sg13g2_sdf* [[$other getMaster] getName]]} continue
        if {[first_stage $other]} continue
        set q [[$other findITerm Q] getNet]
        if {$q eq "NULL" || ![llength [chain_loads $q]]} continue
        if {[clock_port [[$other findITerm CLK] getNet]] ne $domain} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $other
        }
    }
    if {$best eq ""} { error "no chain on $domain for [$inst getName]" }
    set loads [chain_loads [[$best findITerm Q] getNet]]
    if {[llength $loads] != 1} { error "[$best getName] leads to [llength $loads] chain loads" }
    set load [lindex $loads 0]
    set previous [$load getNet]
    $load disconnect
    $load connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $previous
    dict set ::eco_touched [$previous getName] 1
    dict set ::eco_touched [[[$inst findITerm Q] getNet] getName] 1
    lappend stitched [list [$inst getName] [$best getName] $domain]
}

# chains as they now run, from each scan input
set report [open $::env(ECO_REPORT_DIR)/scan_chains.txt w]
puts $report "chain clock length first last"
for {set index 0} {$index < 16} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    set port ""
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} { error "chain $index splits or stops after [llength $order] flops" }
        set load [lindex $loads 0]
        if {[string match *BTerm* $load]} {
            set port [$load getName]
            break
        }
        set next [$load getInst]
        lappend order $next
        set net [[$next findITerm Q] getNet]
        if {[llength $order] > 100000} { error "chain $index does not end" }
    }
    if {$port ne "scan_out\[$index\]"} { error "chain $index ends on $port" }
    set domain [clock_port [[[lindex $order 0] findITerm CLK] getNet]]
    puts $report "$index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
foreach entry $stitched {
    puts $report "stitched [join $entry { }]"
}
close $report

write_db $::env(RESULTS_DIR)/5_eco_scan.odb
