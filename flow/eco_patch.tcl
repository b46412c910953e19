source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT_DIR)/patch.txt w]

source [file join [file dirname [info script]] scan_nets.tcl]

proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|.*gcp)} [$master getName]]}
}

proc pin_of {inst_name pin} {
    set block [ord::get_db_block]
    if {$inst_name eq ""} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} { error "no port $pin" }
        return $bterm
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "no instance $inst_name in the database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $inst_name" }
    return $iterm
}

# cone of the changed pins, back to registers, macros and ports
set changed_pins [dict create]
set cone [dict create]
set stack {}
foreach pair $eco_changed {
    lassign $pair inst_name pin
    set term [pin_of $inst_name $pin]
    dict set changed_pins $term 1
    if {[$term getNet] ne "NULL"} { lappend stack [$term getNet] }
}
while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[dict exists $cone $inst] || [sequential $inst]} continue
    dict set cone $inst 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend stack [$iterm getNet] }
    }
}

# Only cells whose every load is in the cone or a changed pin go. The rest
# still serve pins that keep their logic.
set removed $cone
set dropped 1
while {$dropped} {
    set dropped 0
    foreach inst [dict keys $removed] {
        set keep 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]]} { set keep 1 }
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                if {![dict exists $removed [$load getInst]] && ![dict exists $changed_pins $load]} { set keep 1 }
            }
        }
        if {$keep} {
            dict unset removed $inst
            set dropped 1
        }
    }
}

# registers behind each net of the cone, for placing the new cells
set leaf_memo [dict create]
proc leaves {net} {
    global leaf_memo
    if {[dict exists $leaf_memo $net]} { return [dict get $leaf_memo $net] }
    dict set leaf_memo $net {}
    set result {}
    set driver [net_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[sequential $inst]} {
            set result [list [$inst getName]]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set result [lsort -unique [concat $result [leaves [$iterm getNet]]]]
                }
            }
        }
    }
    dict set leaf_memo $net $result
    return $result
}

set freed {}
foreach inst [dict keys $removed] {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set result [lsort -unique [concat $result [leaves [$iterm getNet]]]]
        }
    }
    lassign [$inst getLocation] x y
    lappend freed [list [$inst getName] [[$inst getMaster] getName] $x $y $result]
}
set by_leaf [dict create]
set index 0
foreach cell $freed {
    foreach leaf [lindex $cell 4] { dict lappend by_leaf $leaf $index }
    incr index
}
puts $report "cone [dict size $cone]"
puts $report "removed [llength $freed]"
foreach cell [lsort -index 0 $freed] { puts $report "removed [lindex $cell 0] [lindex $cell 1]" }

# old logic out
foreach term [dict keys $changed_pins] {
    if {[$term getNet] ne "NULL"} { dict set ::eco_touched [[$term getNet] getName] 1 }
    $term disconnect
}
set emptied {}
foreach inst [dict keys $removed] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend emptied [$iterm getNet]
            dict set ::eco_touched [[$iterm getNet] getName] 1
        }
    }
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $emptied] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

# placement anchors: where the old cell with the most registers in common
# stood, so that each compare tree takes the sites that its old tree freed
proc anchor {leaves} {
    global by_leaf freed
    set score [dict create]
    foreach leaf $leaves {
        if {![dict exists $by_leaf $leaf]} continue
        foreach index [dict get $by_leaf $leaf] { dict incr score $index }
    }
    set best ""
    set best_score 0.0
    foreach index [dict keys $score] {
        set common [dict get $score $index]
        set union [expr {[llength $leaves] + [llength [lindex $freed $index 4]] - $common}]
        set value [expr {double($common) / $union}]
        if {$value > $best_score} {
            set best_score $value
            set best $index
        }
    }
    if {$best eq ""} { return [list "" 0.0] }
    return [list [lrange [lindex $freed $best] 2 3] $best_score]
}

proc centroid {points} {
    if {![llength $points]} { return "" }
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]
}

# Unit of a register: its name without the last part (the register itself).
proc unit_of {name} {
    set parts [split $name .]
    join [lrange $parts 0 end-1] .
}

# The unit that a cell of the new logic works for: the one, other than its
# own, whose registers it reads most.
proc working_unit {leaves own} {
    set count [dict create]
    foreach leaf $leaves {
        set unit [unit_of $leaf]
        if {[string match "$own*" $unit] && $own ne ""} continue
        dict incr count $unit
    }
    set best ""
    set best_count 0
    dict for {unit number} $count {
        if {$number > $best_count} {
            set best $unit
            set best_count $number
        }
    }
    return $best
}

# New registers sit with the registers of the unit that they work for: a
# check stage beside its macro's read registers, others with their own unit.
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set new_registers {}
set foreign_registers [dict create]
foreach register $eco_registers {
    lassign $register name master pins leaves
    set own [lindex [split $name .] 0]
    set unit [working_unit $leaves $own]
    if {$unit eq ""} { set unit $own }
    set points {}
    foreach inst [$block getInsts] {
        if {[string match "$unit.*" [$inst getName]] && [sequential $inst] && ![[$inst getMaster] isBlock]} {
            lappend points [$inst getLocation]
        }
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    if {$unit ne $own} { dict set foreign_registers $inst 1 }
    lassign [centroid $points] x y
    $inst setLocation $x $y
    lappend new_registers $inst
}

# sites freed by the old logic, by the unit that each old cell worked for
set freed_by_unit [dict create]
foreach cell $freed {
    lassign $cell name master x y leaves
    set unit [working_unit $leaves [lindex [split $name .] 0]]
    if {$unit ne ""} { dict lappend freed_by_unit $unit [list $x $y] }
}

# the free site of a unit's old logic nearest to the unit's registers among
# the leaves, two new cells a site at most
set site_use [dict create]
proc freed_site {unit leaves} {
    global freed_by_unit site_use
    set block [ord::get_db_block]
    set points {}
    foreach leaf $leaves {
        if {[unit_of $leaf] ne $unit} continue
        set inst [$block findInst $leaf]
        if {$inst ne "NULL"} { lappend points [$inst getLocation] }
    }
    lassign [centroid $points] tx ty
    set best ""
    set best_distance 1e18
    set index 0
    foreach site [dict get $freed_by_unit $unit] {
        set key "$unit/$index"
        incr index
        if {[dict exists $site_use $key] && [dict get $site_use $key] >= 2} continue
        lassign $site x y
        set distance [expr {$tx eq "" ? 0 : abs($x - $tx) + abs($y - $ty)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $key
            set best_site $site
        }
    }
    if {$best eq ""} { return [list $tx $ty] }
    dict incr site_use $best
    return $best_site
}

# A new cell that matches an old one closely takes its place. Any other
# gate of a unit's logic takes the free site of that unit's old logic that
# lies nearest to the unit's registers that it reads, so that each compare
# tree keeps to its old tree's sites beside the macro's read registers
# instead of gathering at the loads. Buffers, inverters and ties follow their loads afterwards.
set new_cells {}
set followers {}
foreach cell $eco_cells {
    lassign $cell name master pins leaves source
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set inputs [llength [lsearch -all -regexp [dict keys $pins] {^(A|B|C|D)(_N)?$|^A\d|^B\d|^C\d|^S\d?$}]]
    set point ""
    if {$inputs > 1} {
        lassign [anchor $leaves] point score
        if {$score < 0.6} {
            set unit [working_unit $leaves [lindex [split $source .] 0]]
            if {$unit ne "" && [dict exists $freed_by_unit $unit]} {
                set point [freed_site $unit $leaves]
            }
        }
        if {$point eq ""} { set point [centroid [lmap leaf $leaves {
            set leaf_inst [$block findInst $leaf]
            if {$leaf_inst eq "NULL"} continue
            $leaf_inst getLocation
        }]] }
    }
    if {$point ne ""} {
        $inst setLocation {*}$point
    } else {
        lappend followers $inst
    }
    lappend new_cells [list $inst $pins [expr {$point ne ""}]]
}

# nets of the new logic
set net_of [dict create]
# Liberty's fanout limit, which binds the clock tree too
set leaf_fanout 8

# nets of a clock gate's tree, each with its distance from the gate in
# inverters (even for the gate's own phase) and the driver's place
proc tree_nets {gate} {
    set block [ord::get_db_block]
    set gate_inst [$block findInst $gate]
    if {$gate_inst eq "NULL"} { error "no clock gate $gate" }
    set result {}
    set queue [list [list [[$gate_inst findITerm GCLK] getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        lappend result [list $net $inverted [[[net_driver $net] getInst] getLocation]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master]} continue
            set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
            if {[$output getNet] eq "NULL"} continue
            lappend queue [list [$output getNet] [expr {($inverted + [string match sg13g2_inv_* $master]) % 2}]]
        }
    }
    return $result
}

# the nearest net of the gate's tree in its own phase that has room for one
# more load, and its distance; leaves only, or any level
proc tree_net {gate inst leaves_only} {
    global leaf_fanout
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach entry [tree_nets $gate] {
        lassign $entry net inverted place
        if {$inverted || [llength [$net getITerms]] - 1 >= $leaf_fanout} continue
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} { incr sinks }
        }
        if {$leaves_only && !$sinks} continue
        lassign $place px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    list $best $best_distance
}

# A new register placed with another unit, far from its gate's tree, or
# with no leaf of room near it, hangs on a branch of its own, which starts
# with a buffer on the nearest net of the tree that has room and gets its
# tree once the register is placed.
set clock_branches [dict create]
set branch_distance [expr {500 * [$block getDbUnitsPerMicron]}]
proc clock_branch {gate inst} {
    global clock_branches branch_distance foreign_registers
    set block [ord::get_db_block]
    lassign [tree_net $gate $inst 1] leaf distance
    if {$leaf ne "" && ($distance <= $branch_distance || ![dict exists $foreign_registers $inst])} { return $leaf }
    if {[dict exists $clock_branches $gate]} { return [lindex [dict get $clock_branches $gate] 0] }
    lassign [tree_net $gate $inst 0] root distance
    if {$root eq ""} { error "no net of the tree of $gate has room for a branch" }
    set index [dict size $clock_branches]
    set net [odb::dbNet_create $block eco1_clock_$index]
    $net setSigType CLOCK
    set driver [net_driver $root]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco1_clock_buffer_$index]
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[[$driver getInst] getLocation]
    dict set clock_branches $gate [list $net $buffer]
    return $net
}

proc eco_net {net user} {
    global eco_nets net_of
    set block [ord::get_db_block]
    if {[dict exists $net_of $net]} { return [dict get $net_of $net] }
    set binding [dict get $eco_nets $net]
    switch [lindex $binding 0] {
        new {
            set db_net [$block findNet [lindex $binding 1]]
            if {$db_net eq "NULL"} { set db_net [odb::dbNet_create $block [lindex $binding 1]] }
        }
        pin {
            set term [pin_of [lindex $binding 1] [lindex $binding 2]]
            set db_net [$term getNet]
            if {$db_net eq "NULL"} {
                set db_net [odb::dbNet_create $block "[lindex $binding 1]_[lindex $binding 2]"]
                $term connect $db_net
            }
        }
        port {
            set db_net [[pin_of "" [lindex $binding 1]] getNet]
        }
        clock {
            # every sink of a clock takes its own nearest leaf or branch
            return [clock_branch [lindex $binding 1] $user]
        }
        same {
            # the nearest pin whose net already carries the same logic
            lassign [$user getLocation] x y
            set best ""
            set best_distance 1e18
            foreach candidate [lrange $binding 1 end] {
                lassign $candidate inst_name pin
                set term [pin_of $inst_name $pin]
                if {$inst_name eq "" || [$term getNet] eq "NULL"} continue
                lassign [[$term getInst] getLocation] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [$term getNet]
                }
            }
            if {$best eq ""} { error "no net for $net" }
            return $best
        }
    }
    dict set net_of $net $db_net
    return $db_net
}

foreach register $eco_registers inst $new_registers {
    foreach {pin net} [lindex $register 2] {
        [$inst findITerm $pin] connect [eco_net $net $inst]
    }
}
foreach entry $new_cells {
    lassign $entry inst pins
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [eco_net $net $inst]
    }
}
foreach {end_key net} $eco_ends {
    set split [string last / $end_key]
    set term [pin_of [string range $end_key 0 [expr {$split - 1}]] [string range $end_key [expr {$split + 1}] end]]
    $term connect [eco_net $net [expr {[string match *ITerm* $term] ? [$term getInst] : ""}]]
}

# buffers, inverters and ties go to the middle of their loads, from the
# loads back to the sources
set placed [dict create]
foreach entry $new_cells {
    if {[lindex $entry 2]} { dict set placed [lindex $entry 0] 1 }
}
proc load_points {inst placed} {
    set points {}
    set waiting 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} continue
            set other [$load getInst]
            if {[string match eco1_* [$other getName]] && ![dict exists $placed $other]} {
                incr waiting
                continue
            }
            lappend points [$other getLocation]
        }
        foreach bterm [[$iterm getNet] getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
    }
    list $points $waiting
}
set pass 0
while {[llength $followers] && $pass < 50} {
    set waiting_list {}
    foreach inst $followers {
        lassign [load_points $inst $placed] points waiting
        if {$waiting && $pass < 40} {
            lappend waiting_list $inst
            continue
        }
        set point [centroid $points]
        if {$point eq ""} { set point [centroid [lmap register $new_registers { $register getLocation }]] }
        $inst setLocation {*}$point
        dict set placed $inst 1
    }
    set followers $waiting_list
    incr pass
}

# new flops take scan_en from the nearest flop's enable net
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach other [$block getInsts] {
        if {$other eq $inst || ![string match sg13g2_sdf* [[$other getMaster] getName]]} continue
        set enable [$other findITerm SCE]
        if {[$enable getNet] eq "NULL" || [[$enable getNet] getName] eq "scan_read_enable"} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [$enable getNet]
        }
    }
    [$inst findITerm SCE] connect $best
}

# power pins of the new cells
global_connect
foreach inst [concat $new_registers [lmap entry $new_cells { lindex $entry 0 }]] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set ::eco_touched [[$iterm getNet] getName] 1 }
    }
}

# only the new cells move
set statuses [dict create]
set new_set [dict create]
dict for {gate branch} $clock_branches {
    set buffer [lindex $branch 1]
    dict set new_set $buffer 1
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set ::eco_touched [[$iterm getNet] getName] 1 }
    }
}
foreach inst $new_registers { dict set new_set $inst 1 }
foreach entry $new_cells { dict set new_set [lindex $entry 0] 1 }
foreach inst [$block getInsts] {
    if {[dict exists $new_set $inst]} {
        $inst setPlacementStatus PLACED
        continue
    }
    dict set statuses $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM COVER}} { $inst setPlacementStatus LOCKED }
}
detailed_placement

# trees of the new clock branches, legalized with the rest held
if {[dict size $clock_branches]} {
    set branch_nets [lmap branch [dict values $clock_branches] { [lindex $branch 0] getName }]
    clock_tree_synthesis -clk_nets $branch_nets -sink_clustering_size 8 -max_skew 0.25
    foreach inst [$block getInsts] {
        if {[dict exists $statuses $inst] || [dict exists $new_set $inst]} continue
        dict set new_set $inst 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set ::eco_touched [[$iterm getNet] getName] 1 }
        }
    }
    detailed_placement
}
dict for {inst status} $statuses { $inst setPlacementStatus $status }

set moved 0
foreach entry $new_cells {
    lassign $entry inst
    lassign [$inst getLocation] x y
    puts $report "added [$inst getName] [[$inst getMaster] getName] $x $y"
}
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    puts $report "added [$inst getName] [[$inst getMaster] getName] $x $y"
}
puts $report "added cells [llength $new_cells]"
puts $report "added registers [llength $new_registers]"
close $report

write_db $::env(RESULTS_DIR)/5_eco_patch.odb
