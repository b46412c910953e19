source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] scan_nets.tcl]

# the flow sources hooks inside a procedure
global spare_gates spare_flops spare_clock_gate tie_loads rows_by_y cluster_row_height cluster_site_width obstacles \
    cluster_width cluster_gap origin_x origin_y clock_net leaves domain_roots clusters report

set block [ord::get_db_block]
set tech_units [$block getDbUnitsPerMicron]

# cluster contents
# Gates are the design's most used functions. Their inputs are tied low by
# the cluster's tie cells, at most seven loads each, and their outputs open.
set spare_gates {
    nand2_1 nand2_1 nor2_1 nor2_1 inv_1 inv_1 inv_4 a21oi_1 o21ai_1
    mux2_1 xor2_1 buf_2 buf_8
}
set spare_flops {sdfrbp_1 sdfrbp_1}
set spare_clock_gate slgcp_1
set tie_loads 7

# regions
proc macro_boxes {pattern} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc span {boxes index reduce} {
    set values [lmap box $boxes { expr {[lindex $box $index] / double([[ord::get_db_block] getDbUnitsPerMicron])} }]
    return [tcl::mathfunc::$reduce {*}$values]
}

set reference [macro_boxes u_slot_mem.u_slot*_ref_*]
set current [macro_boxes u_slot_mem.u_slot*_cur_*]
set lower_histogram [macro_boxes u_phase_hist.u_hist0_*]
set upper_histogram [macro_boxes u_phase_hist.u_hist1_*]

set lane_bottom [span $reference 3 max]
set lane_top [span $current 1 min]
set strip_bottom [span $current 3 max]
set strip_top [expr {min([span $lower_histogram 1 min], $::core_notch_y)}]
set histogram_bottom [span $lower_histogram 3 max]
set histogram_top [span $upper_histogram 1 min]
set histogram_east [span [concat $lower_histogram $upper_histogram] 2 max]

# The inner corner, between the histogram rows and the notch and up to 0.4
# of the north arm's height, is kept for the current stream's pins and their
# input register.
set corner_x0 $histogram_east
set corner_y0 $::core_notch_y
set corner_y1 [expr {$::core_notch_y + 0.4 * ($::core_y1 - $::core_notch_y)}]

# Rows of clusters along each band, 280 um apart, and 240 um in the
# histogram band, whose read-register strips lie further from its rows. The
# two rows of the lane band and of the histogram band lie beside the
# read-register strips, far enough in that each covers half its band.
proc band_points {y x0 x1 pitch} {
    set count [expr {max(1, round(($x1 - $x0) / $pitch))}]
    set step [expr {($x1 - $x0) / $count}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        lappend points [list [expr {$x0 + ($index + 0.5) * $step}] $y]
    }
    return $points
}

set lane_height [expr {$lane_top - $lane_bottom}]
set histogram_height [expr {$histogram_top - $histogram_bottom}]
set targets {}
foreach {region y x0 x1 pitch} [list \
        lane [expr {$lane_bottom + 0.31 * $lane_height}] $::core_x0 $::core_x1 280.0 \
        lane [expr {$lane_top - 0.31 * $lane_height}] $::core_x0 $::core_x1 280.0 \
        strip [expr {0.5 * ($strip_bottom + $strip_top)}] $::core_x0 $::core_x1 280.0 \
        histogram [expr {$histogram_bottom + 0.28 * $histogram_height}] $::core_x0 $histogram_east 240.0 \
        histogram [expr {$histogram_top - 0.28 * $histogram_height}] $::core_x0 $::core_notch_x 240.0] {
    foreach point [band_points $y $x0 $x1 $pitch] {
        lappend targets [list $region {*}$point]
    }
}

# one more beside each control unit, at the centre of its registers
proc unit_centre {prefix} {
    set xs {}
    set ys {}
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "$prefix.*" [$inst getName]]} continue
        if {![[$inst getMaster] isSequential]} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    }
    if {[llength $xs] == 0} { error "no registers in $prefix" }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

foreach unit {u_reg_port u_tap u_mbist u_slot_ctrl u_egress} {
    lappend targets [list $unit {*}[unit_centre $unit]]
}

# legal places
# A cluster takes two abutting rows. It may not touch a macro or its halo,
# a blockage, a fixed cell, another cluster, the inner corner or a channel
# narrower than 80 um between macros.
set rows_by_y [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set row_ys [lsort -integer [dict keys $rows_by_y]]
set cluster_row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set cluster_site_width [[lindex [lindex [dict get $rows_by_y [lindex $row_ys 0]] 0] 3] getWidth]

set obstacles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - 40 * $tech_units}] [expr {[$box yMin] - 10 * $tech_units}] \
            [expr {[$box xMax] + 40 * $tech_units}] [expr {[$box yMax] + 10 * $tech_units}]]
    } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend obstacles [list [expr {round($corner_x0 * $tech_units)}] [expr {round($corner_y0 * $tech_units)}] \
    [expr {round($::core_notch_x * $tech_units)}] [expr {round($corner_y1 * $tech_units)}]]

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

proc row_covers {y x0 x1} {
    if {![dict exists $::rows_by_y $y]} { return 0 }
    foreach row [dict get $::rows_by_y $y] {
        if {[lindex $row 0] <= $x0 && $x1 <= [lindex $row 1]} { return 1 }
    }
    return 0
}

set cluster_width [expr {round(64.0 * $tech_units)}]
set cluster_gap [expr {round(0.96 * $tech_units)}]
set origin_x [expr {round($::core_x0 * $tech_units)}]
set origin_y [lindex $row_ys 0]

# nearest free place to a point, searched outwards row by row
proc find_place {x y} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set want_x [expr {round($x * $units) - $::cluster_width / 2}]
    set want_y [expr {round($y * $units) - $::cluster_row_height}]
    set step [expr {10 * $::cluster_site_width}]
    set best {}
    set best_distance 1e18
    for {set dy 0} {$dy <= 80 && $dy * $::cluster_row_height < $best_distance} {incr dy} {
        foreach sign {1 -1} {
            set row_index [expr {round(double($want_y - $::origin_y) / $::cluster_row_height) + $sign * $dy}]
            set y0 [expr {$::origin_y + $row_index * $::cluster_row_height}]
            for {set dx 0} {$dx <= 300} {incr dx} {
                set distance [expr {hypot($dx * $step, $y0 - $want_y)}]
                if {$distance >= $best_distance} break
                foreach side {1 -1} {
                    set x0 [expr {$want_x + $side * $dx * $step}]
                    set x0 [expr {$::origin_x + (($x0 - $::origin_x) / $::cluster_site_width) * $::cluster_site_width}]
                    set box [list $x0 $y0 [expr {$x0 + $::cluster_width}] [expr {$y0 + 2 * $::cluster_row_height}]]
                    if {![row_covers $y0 [lindex $box 0] [lindex $box 2]]} continue
                    if {![row_covers [expr {$y0 + $::cluster_row_height}] [lindex $box 0] [lindex $box 2]]} continue
                    if {[overlaps $box $::obstacles]} continue
                    set best [list $x0 $y0]
                    set best_distance $distance
                    break
                }
            }
        }
    }
    if {$best eq ""} { error "no place for a spare cluster near $x $y" }
    return $best
}

# supply and control nets of the clk domain
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on port $name" }
    return [$bterm getNet]
}
set clock_net [port_net clk]

# Reset and scan enable come from the nearest clk flop whose pin traces back,
# through buffers and pairs of inverters, to the root that most clk flops share, so that each spare
# adds one load to a leaf of that tree.
proc buffered_root {net} {
    set inverted 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $cell]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $cell]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [expr {$inverted ? "~[$net getName]" : [$net getName]}]
}

set leaves [dict create RESET_B {} SCE {}]
set roots [dict create RESET_B [dict create] SCE [dict create]]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[clock_port [[$inst findITerm CLK] getNet]] ne "clk"} continue
    lassign [$inst getLocation] x y
    foreach pin {RESET_B SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set root [buffered_root [$iterm getNet]]
        set count [expr {[dict exists $roots $pin $root] ? [dict get $roots $pin $root] + 1 : 1}]
        dict set roots $pin $root $count
        dict lappend leaves $pin [list [$iterm getNet] $root $x $y]
    }
}
set domain_roots [dict create]
foreach pin {RESET_B SCE} {
    set best ""
    set best_count 0
    dict for {root count} [dict get $roots $pin] {
        if {$count > $best_count} {
            set best $root
            set best_count $count
        }
    }
    if {$best eq ""} { error "no $pin net in the clk domain" }
    dict set domain_roots $pin $best
    utl::report "spare flops: $pin from the tree of $best ($best_count clk flops)"
}

proc nearest_leaf {pin x y} {
    set best ""
    set best_distance 1e18
    foreach leaf [dict get $::leaves $pin] {
        lassign $leaf net root leaf_x leaf_y
        if {$root ne [dict get $::domain_roots $pin]} continue
        set distance [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc master {name} {
    set found [[ord::get_db] findMaster sg13g2_$name]
    if {$found eq "NULL"} { error "no cell sg13g2_$name" }
    return $found
}

# one cluster at (x0, y0): flops, clock gate and ties in the lower row,
# gates and ties in the upper row, two sites apart
proc place_cluster {index x0 y0} {
    set block [ord::get_db_block]
    set name [format spare_%02d $index]
    set placed {}
    set lower [concat $::spare_flops $::spare_clock_gate tielo tielo]
    set upper [concat $::spare_gates tielo tielo]
    foreach cells [list $lower $upper] y [list $y0 [expr {$y0 + $::cluster_row_height}]] {
        set orient [lindex [lindex [dict get $::rows_by_y $y] 0] 2]
        set x $x0
        set count [dict create]
        foreach cell $cells {
            dict incr count $cell
            set inst [odb::dbInst_create $block [master $cell] "${name}_${cell}_[expr {$y == $y0 ? "a" : "b"}][dict get $count $cell]"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend placed $inst
            set x [expr {$x + [[$inst getMaster] getWidth] + $::cluster_gap}]
        }
        if {$x - $x0 > $::cluster_width} { error "cluster $name is wider than its place" }
    }
    return $placed
}

proc tie_inputs {name insts} {
    set block [ord::get_db_block]
    set ties {}
    foreach inst $insts {
        if {[[$inst getMaster] getName] eq "sg13g2_tielo"} { lappend ties $inst }
    }
    set pins {}
    foreach inst $insts {
        set cell [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $cell] && $pin ne "D"} continue
            if {[string match sg13g2_slgcp* $cell] && $pin ne "GATE"} continue
            lappend pins $iterm
        }
    }
    if {[llength $pins] > [llength $ties] * $::tie_loads} { error "cluster $name has too few ties for [llength $pins] inputs" }
    set tie_index 0
    foreach tie $ties {
        set net [odb::dbNet_create $block "${name}_tie$tie_index"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $pins [expr {$tie_index * $::tie_loads}] [expr {($tie_index + 1) * $::tie_loads - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr tie_index
    }
}

# clusters
set report [open $::env(REPORTS_DIR)/spares.csv w]
puts $report "instance,cell,cluster,x_um,y_um"
set clusters {}

proc add_cluster {region x y} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set index [llength $::clusters]
    set name [format spare_%02d $index]
    lassign [find_place $x $y] x0 y0
    set insts [place_cluster $index $x0 $y0]
    lappend ::obstacles [list [expr {$x0 - 20 * $units}] [expr {$y0 - 2 * $::cluster_row_height}] \
        [expr {$x0 + $::cluster_width + 20 * $units}] [expr {$y0 + 4 * $::cluster_row_height}]]
    lappend ::clusters [list $name [expr {($x0 + $::cluster_width / 2) / double($units)}] [expr {($y0 + $::cluster_row_height) / double($units)}]]

    tie_inputs $name $insts
    foreach inst $insts {
        set cell [[$inst getMaster] getName]
        lassign [$inst getLocation] lx ly
        if {[string match sg13g2_sdf* $cell]} {
            [$inst findITerm CLK] connect $::clock_net
            [$inst findITerm RESET_B] connect [nearest_leaf RESET_B $lx $ly]
            [$inst findITerm SCE] connect [nearest_leaf SCE $lx $ly]
        } elseif {[string match sg13g2_slgcp* $cell]} {
            [$inst findITerm CLK] connect $::clock_net
            [$inst findITerm SCE] connect [nearest_leaf SCE $lx $ly]
        } else {
            $inst setDoNotTouch 1
        }
        lassign [$inst getLocation] lx ly
        puts $::report [format "%s,%s,%s,%.2f,%.2f" [$inst getName] $cell $name [expr {$lx / double($units)}] [expr {$ly / double($units)}]]
    }
    utl::report [format "%s (%s) at %.1f %.1f um" $name $region [expr {$x0 / double($units)}] [expr {$y0 / double($units)}]]
}

foreach target $targets {
    add_cluster {*}$target
}

# Registers still far from every cluster get one more at the nearest free
# place. The margin under the check's 210 um allows for the registers'
# moves in the placement that follows.
set reach 180.0
for {set round 0} {$round < 12} {incr round} {
    set far_register ""
    set far_distance $reach
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $tech_units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $tech_units}]
        set nearest 1e9
        foreach cluster $clusters {
            set nearest [expr {min($nearest, hypot($x - [lindex $cluster 1], $y - [lindex $cluster 2]))}]
        }
        if {$nearest > $far_distance} {
            set far_distance $nearest
            set far_register [list [$inst getName] $x $y]
        }
    }
    if {$far_register eq ""} break
    lassign $far_register name x y
    utl::report [format "register %s is %.0f um from a cluster" $name $far_distance]
    add_cluster gap $x $y
}
close $report

# scan
# The chains were stitched after the first placement. Each spare flop goes
# into the chain of the nearest clk flop, right after it, unless that flop is
# a synchronizer's first stage, whose own second stage must follow it, or
# one whose successor lies behind a cell that repair put on its output.
proc chain_successor {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return $bterm }
    }
    return ""
}

# next flop or scan_out after a chain's net, through buffers and inverters
# that repair put on it
proc chain_next {net {depth 0}} {
    set next [chain_successor $net]
    if {$next ne "" || $depth > 24} { return $next }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set next [chain_next [$output getNet] [expr {$depth + 1}]]
            if {$next ne ""} { return $next }
        }
    }
    return ""
}

set chain_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {[clock_port [[$inst findITerm CLK] getNet]] ne "clk"} continue
    if {[regexp {(^|\.)meta(\[\d+\])?(\$|$)} [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [chain_successor $net] eq ""} continue
    lassign [$inst getLocation] x y
    lappend chain_flops [list $inst $x $y]
}

set spliced 0
foreach inst [$block getInsts] {
    if {![string match spare_*_sdf* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set previous ""
    set nearest 1e18
    foreach entry $chain_flops {
        set distance [expr {hypot([lindex $entry 1] - $x, [lindex $entry 2] - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set previous [lindex $entry 0]
        }
    }
    set previous_net [[$previous findITerm Q] getNet]
    set successor [chain_successor $previous_net]
    $successor disconnect
    [$inst findITerm SCD] connect $previous_net
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm Q] connect $net
    $successor connect $net
    lappend chain_flops [list $inst $x $y]
    incr spliced
}
utl::report "spare flops stitched into the chains: $spliced"

# chain lengths with the spares
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock length first last"
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    while {1} {
        set next [chain_next $net]
        if {$next eq ""} {
            foreach iterm [$net getITerms] { puts "open chain net [$net getName]: [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]" }
            error "chain $index is open after [llength $order] flops"
        }
        if {[$next getTypeName] eq "dbBTerm"} break
        set flop [$next getInst]
        lappend order $flop
        set net [[$flop findITerm Q] getNet]
    }
    set domain [clock_port [[[lindex $order 0] findITerm CLK] getNet]]
    puts $report "$index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report

global_connect
utl::report "spare clusters: [llength $clusters]"
