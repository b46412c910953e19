source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set ::pin_length 1.0
set ::pin_width 0.2
set ::track_y 0.42
set ::track_x 0.48

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}

# a column of Metal3 pins on a vertical edge, centred on a height
proc pin_column {names x middle pitch} {
    set first [expr {$middle - 0.5 * $pitch * ([llength $names] - 1)}]
    foreach name $names {
        set y [expr {round($first / $::track_y) * $::track_y}]
        place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size [list $::pin_length $::pin_width]
        set first [expr {$first + $pitch}]
    }
}

# a row of Metal2 pins on the south edge, centred on a position
proc pin_row {names middle pitch} {
    set first [expr {$middle - 0.5 * $pitch * ([llength $names] - 1)}]
    foreach name $names {
        set x [expr {round($first / $::track_x) * $::track_x}]
        place_pin -pin_name $name -layer Metal2 -location [list $x [expr {0.5 * $::pin_length}]] -pin_size [list $::pin_width $::pin_length]
        set first [expr {$first + $pitch}]
    }
}

set west [expr {0.5 * $::pin_length}]
set pitch [expr {8 * $::track_y}]

# current stream, beside its input register in the inner corner
set notch_side [expr {$::notch_x - 0.5 * $::pin_length}]
pin_column [ports cur_*] $notch_side [expr {0.5 * ($::notch_y + $::die_height)}] $pitch

# reference stream, in the gap of the reference row
pin_row [ports ref_*] [expr {0.5 * $::die_width}] [expr {5 * $::track_x}]

# West edge of the south arm, from south to north: scan, clock and reset,
# register port and test access port, and the output stream beside the north
# strip. The histogram rows close the west edge of the north arm.
set scan {}
foreach index [lsort -integer [lmap name [ports scan_in*] { scan $name {scan_in[%d]} }]] {
    lappend scan "scan_in\[$index\]" "scan_out\[$index\]"
}
lappend scan scan_en test_mode
pin_column $scan $west [expr {0.22 * $::notch_y}] $pitch
pin_column {clk rst_n} $west [expr {0.33 * $::notch_y}] $pitch
pin_column [concat [ports reg_*] tck tms tdi tdo trst_n] $west [expr {0.50 * $::notch_y}] $pitch
pin_column [ports out_t*] $west [expr {0.86 * $::notch_y}] [expr {6 * $::track_y}]

set open {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { lappend open [$bterm getName] }
}
if {[llength $open]} {
    error "ports without a place: $open"
}
