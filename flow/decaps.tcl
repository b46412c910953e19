source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Targets come from the specification's Decoupling section, with each
# cell's capacitance at the typical corner as the kit's models give it.
set target_pf $::env(DECAP_TARGET_PF)
set band_share $::env(DECAP_BAND_SHARE)
# decap_8 where it fits, decap_4 in the rest of a gap
set decap_ff [dict create sg13g2_decap_8 35.5 sg13g2_decap_4 17.9]
set wide [[ord::get_db] findMaster sg13g2_decap_8]
set narrow [[ord::get_db] findMaster sg13g2_decap_4]

# where the current density is highest: the lane band, and the read-register
# strips beside the histogram rows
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

set strip [expr {round(30.0 * $units)}]
set lane_bottom [tcl::mathfunc::max {*}[lmap box [macro_boxes u_slot_mem.u_slot*_ref_*] { lindex $box 3 }]]
set lane_top [tcl::mathfunc::min {*}[lmap box [macro_boxes u_slot_mem.u_slot*_cur_*] { lindex $box 1 }]]
set busy [list [list [expr {round($::core_x0 * $units)}] $lane_bottom [expr {round($::core_x1 * $units)}] $lane_top]]
foreach box [macro_boxes u_phase_hist.u_hist0_*] {
    lassign $box x0 y0 x1 y1
    lappend busy [list $x0 $y1 $x1 [expr {$y1 + $strip}]]
}
foreach box [macro_boxes u_phase_hist.u_hist1_*] {
    lassign $box x0 y0 x1 y1
    lappend busy [list $x0 [expr {$y0 - $strip}] $x1 $y0]
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}

# Spare cells keep 5 um of free sites around them, so that a later change
# in metal can reach their pins.
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName]]} continue
    set cluster [lindex [split [$inst getName] _] 1]
    set box [$inst getBBox]
    dict lappend clusters $cluster [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set keep_out {}
dict for {cluster edges} $clusters {
    set xs {}
    set ys {}
    foreach {x0 y0 x1 y1} $edges {
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    lappend keep_out [list [expr {[tcl::mathfunc::min {*}$xs] - 5 * $units}] [expr {[tcl::mathfunc::min {*}$ys] - 5 * $units}] \
        [expr {[tcl::mathfunc::max {*}$xs] + 5 * $units}] [expr {[tcl::mathfunc::max {*}$ys] + 5 * $units}]]
}

# free slots of one decap in each row, between the placed cells
# Two sites stay free beside every cell, which keeps the cells' own wires on
# Metal1 clear of the decaps.
set margin [expr {round(0.96 * $units)}]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set slots [dict create busy {} spread {}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set cells {}
    if {[dict exists $taken $y]} {
        foreach cell [dict get $taken $y] {
            if {[lindex $cell 1] > [$box xMin] && [lindex $cell 0] < [$box xMax]} { lappend cells $cell }
        }
    }
    set cells [lsort -integer -index 0 $cells]
    lappend cells [list [$box xMax] [$box xMax]]
    set x [$box xMin]
    foreach cell $cells {
        lassign $cell cell_x0 cell_x1
        set end [expr {min($cell_x0 - $margin, [$box xMax])}]
        foreach master [list $wide $narrow] {
            set width [$master getWidth]
            while {$x + $width <= $end} {
                set centre_x [expr {$x + $width / 2}]
                if {![inside $centre_x $y $keep_out]} {
                    set region [expr {[inside $centre_x $y $busy] ? "busy" : "spread"}]
                    dict lappend slots $region [list $x $y [$row getOrient] $master]
                }
                set x [expr {$x + $width}]
            }
        }
        set x [expr {max($x, $cell_x1 + $margin)}]
        set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
    }
}

# each region's share, spread evenly over its slots
set report [open $::env(REPORTS_DIR)/decaps.txt w]
puts $report "region slots decap_8 decap_4 capacitance_pF"
set total_ff 0.0
set total_count 0
foreach {region share} [list busy $band_share spread [expr {1.0 - $band_share}]] {
    set free [dict get $slots $region]
    set free_ff 0.0
    foreach slot $free {
        set free_ff [expr {$free_ff + [dict get $decap_ff [[lindex $slot 3] getName]]}]
    }
    set wanted_ff [expr {$target_pf * $share * 1000.0}]
    if {$free_ff < $wanted_ff} {
        utl::warn FLW 1 [format "%s region holds %.0f of the %.0f pF wanted" $region [expr {$free_ff / 1000}] [expr {$wanted_ff / 1000}]]
    }
    set fraction [expr {min(1.0, $wanted_ff / max($free_ff, 1.0))}]
    set placed [dict create sg13g2_decap_8 0 sg13g2_decap_4 0]
    set region_ff 0.0
    set credit 0.0
    set index 0
    foreach slot $free {
        set credit [expr {$credit + $fraction}]
        if {$credit < 1.0} continue
        set credit [expr {$credit - 1.0}]
        lassign $slot x y orient master
        set inst [odb::dbInst_create $block $master "decap_${region}_$index"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict incr placed [$master getName]
        set region_ff [expr {$region_ff + [dict get $decap_ff [$master getName]]}]
        incr index
    }
    puts $report [format "%s %d %d %d %.1f" $region [llength $free] [dict get $placed sg13g2_decap_8] [dict get $placed sg13g2_decap_4] [expr {$region_ff / 1000}]]
    set total_ff [expr {$total_ff + $region_ff}]
    incr total_count $index
}
puts $report [format "total - - - %.1f" [expr {$total_ff / 1000}]]
close $report
global_connect
utl::report [format "decaps: %d cells, %.1f pF" $total_count [expr {$total_ff / 1000}]]

# The wires are already in place, so the router reroutes only what now
# touches a decap's Metal1.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_decap_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
log_cmd detailed_route {*}$route_args
