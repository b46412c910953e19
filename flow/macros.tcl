source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set edge_inset 50.0
set spacing 20.0
set current_gap 200.0
# north-south wires cross the current row between its macros too
set current_spacing 30.0

proc macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc place_row {insts x y orientation spacing} {
    foreach inst $insts {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth] / 1000.0 + $spacing}]
    }
}

proc row_width {insts spacing} {
    set width [expr {-$spacing}]
    foreach inst $insts {
        set width [expr {$width + [[$inst getMaster] getWidth] / 1000.0 + $spacing}]
    }
    return $width
}

# Every SRAM has its pins on its bottom edge. The reference row is flipped
# (MX) so that its pins face north into the lane band; the current row faces
# south into it. The reference pins lie between the two groups.
set reference [macros u_slot_mem.u_slot*_ref_*]
set group [row_width [lrange $reference 0 2] $spacing]
place_row [lrange $reference 0 2] $edge_inset $::core_y0 MX $spacing
place_row [lrange $reference 3 5] [expr {$::die_width - $edge_inset - $group}] $::core_y0 MX $spacing

# current row on top of the lane band, a gap in the middle for wires
set current [macros u_slot_mem.u_slot*_cur_*]
set group [row_width [lrange $current 0 2] $current_spacing]
set current_y [expr {0.335 * $::die_height}]
place_row [lrange $current 0 2] [expr {0.5 * ($::die_width - $current_gap) - $group}] $current_y R0 $current_spacing
place_row [lrange $current 3 5] [expr {0.5 * ($::die_width + $current_gap)}] $current_y R0 $current_spacing

# Cells spread into the channels beside and between the current macros
# fill the tracks that the north-south wires need there, so only buffers
# may be placed in them.
set current_boxes {}
foreach inst $current {
    set box [$inst getBBox]
    lappend current_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set current_boxes [lsort -integer -index 0 $current_boxes]
set dbu [$block getDbUnitsPerMicron]
set channel_edges [list [expr {round($::core_x0 * $dbu)}]]
foreach box $current_boxes {
    lappend channel_edges [lindex $box 0] [lindex $box 2]
}
lappend channel_edges [expr {round($::core_x1 * $dbu)}]
set bottom [lindex [lindex $current_boxes 0] 1]
set top [lindex [lindex $current_boxes 0] 3]
foreach {left right} $channel_edges {
    if {$right - $left > 100 * $dbu} continue
    set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
    $blockage setSoft
}

# Histogram banks: lower row faces north, upper row faces south. Wires
# between phase_hist and the north strip pass the lower row in its middle
# gap and in the inner corner, so the rows start at the core's west edge and
# leave a wide gap between the two banks.
set histogram [macros u_phase_hist.u_hist*]
set height [expr {[[[lindex $histogram 0] getMaster] getHeight] / 1000.0}]
set histogram_x [expr {$::core_x0 + 10.0}]
set histogram_gap 100.0
place_row [lrange $histogram 0 1] $histogram_x [expr {$::notch_y + $spacing}] MX $histogram_gap
place_row [lrange $histogram 2 3] $histogram_x [expr {$::core_y1 - $height}] R0 $histogram_gap

foreach inst [concat $reference $current $histogram] {
    lassign [$inst getLocation] x y
    utl::report [format "%-40s %-3s %9.2f %9.2f" [$inst getName] [$inst getOrient] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
source [file join [file dirname [info script]] read_registers.tcl]
