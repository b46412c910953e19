source [file join [file dirname [info script]] outline.tcl]

# Scan flops go in before the grid and before placement, so that both see
# their final size.
source [file join [file dirname [info script]] scan_swap.tcl]

set die_area [expr {$::die_width * $::die_height - ($::die_width - $::notch_x) * ($::die_height - $::notch_y)}]
utl::report [format "outline %.2f x %.2f um, notch from x %.2f and y %.2f, %.3f mm2" \
    $::die_width $::die_height $::notch_x $::notch_y [expr {$die_area / 1e6}]]
