set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set row_height [expr {round(3.78 * $units)}]
set site_width [expr {round(0.48 * $units)}]

proc row_at {block y} {
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $y} { return $row }
    }
    return ""
}

# Each SRAM read register is fixed in the first two rows beyond the halo on
# the macro's pin side, under its DOUT pin. DOUT must reach D with no cell
# between (about 0.2 ns are left at the slow corner), so its net is kept
# from repair.
set placed 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set rows [list]
    set origin_y [lindex [[lindex [$block getRows] 0] getOrigin] 1]
    if {[$macro getOrient] eq "MX"} {
        set first [expr {int(ceil(double([$box yMax] + $halo_y * $units - $origin_y) / $row_height))}]
        set rows [list $first [expr {$first + 1}]]
    } else {
        set last [expr {int(floor(double([$box yMin] - $halo_y * $units - $origin_y) / $row_height)) - 1}]
        set rows [list $last [expr {$last - 1}]]
    }

    set registers {}
    foreach iterm [$macro getITerms] {
        if {![string match *DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
                lappend registers [list [$load getInst] [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
                $net setDoNotTouch 1
            }
        }
    }

    set ends [list [$box xMin] [$box xMin]]
    set index 0
    foreach entry [lsort -integer -index 1 $registers] {
        lassign $entry inst pin_x
        set lane [expr {$index % 2}]
        set width [[$inst getMaster] getWidth]
        set x [expr {max($pin_x - $width / 2, [lindex $ends $lane])}]
        set x [expr {(($x + $site_width - 1) / $site_width) * $site_width}]
        set y [expr {$origin_y + [lindex $rows $lane] * $row_height}]
        set row [row_at $block $y]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lset ends $lane [expr {$x + $width}]
        incr index
        incr placed
    }
}
utl::report "SRAM read registers placed beside their macros: $placed"
