# edges on the site and row grid
proc snap {value step} {
    expr {round($value / $step) * $step}
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
    set width [lindex $argv 0]
} else {
    set width $::env(FLOOR_WIDTH)
}

set ::site_width 0.48
set ::row_height 3.78
set ::margin_x [expr {21 * $::site_width}]
set ::margin_y [expr {3 * $::row_height}]

set ::core_x0 $::margin_x
set ::core_y0 $::margin_y
set ::core_x1 [expr {$::core_x0 + [snap [expr {$width - 2 * $::margin_x}] $::site_width]}]
set ::core_y1 [expr {$::core_y0 + [snap [expr {$width / 1.6 - 2 * $::margin_y}] $::row_height]}]
set ::die_width [expr {$::core_x1 + $::margin_x}]
set ::die_height [expr {$::core_y1 + $::margin_y}]

# inner corner of the notch, which takes 0.4 W by 0.45 H for the FFT engine
set ::core_notch_x [expr {$::core_x0 + [snap [expr {0.6 * $::die_width - 2 * $::margin_x}] $::site_width]}]
set ::core_notch_y [expr {$::core_y0 + [snap [expr {0.55 * $::die_height - 2 * $::margin_y}] $::row_height]}]
set ::notch_x [expr {$::core_notch_x + $::margin_x}]
set ::notch_y [expr {$::core_notch_y + $::margin_y}]

set ::die_polygon [list 0 0 $::die_width 0 $::die_width $::notch_y \
    $::notch_x $::notch_y $::notch_x $::die_height 0 $::die_height]
set ::core_polygon [list $::core_x0 $::core_y0 $::core_x1 $::core_y0 $::core_x1 $::core_notch_y \
    $::core_notch_x $::core_notch_y $::core_notch_x $::core_y1 $::core_x0 $::core_y1]

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
    switch [lindex $argv 1] {
        die { puts [lmap value $::die_polygon { format %.2f $value }] }
        core { puts [lmap value $::core_polygon { format %.2f $value }] }
    }
}
