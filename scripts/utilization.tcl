set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root scripts floorplan_targets.tcl]

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# limits on (cells + macros) / core of the L
set utilization_max [setting UTILIZATION_MAX $utilization_target]
set utilization_tolerance 0.01
set utilization_min [setting UTILIZATION_MIN 0.60]

set passed 0
set failed 0

proc report {ok name text} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $text"
    } else {
        incr ::failed
        puts "FAIL $name: $text"
    }
}

proc finish {} {
    puts "utilization: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0 || $::passed == 0 ? 1 : 0}]
}

proc check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        report 0 $name "could not run: [lindex [split $message \n] 0]"
    }
}

proc box {shape} { list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] }

proc um2 {value} { format %.0f [expr {double($value) / $::dbu / $::dbu}] }

proc match_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# layout
set def_file [file normalize [setting FINAL_DEF build/bmr/final.def]]
if {[catch {
    set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
    set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    if {![file readable $def_file]} { error "cannot read $def_file" }
    read_def $def_file
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "no design in $def_file" }
} message]} {
    report 0 read [lindex [split $message \n] 0]
    finish
}
set dbu [$block getDbUnitsPerMicron]
puts "utilization of [$block getName] in $def_file"

# die: bounding box, polygon and the inner corner of the notch
lassign [box [$block getDieArea]] x0 y0 x1 y1
set points {}
set polygon [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$polygon size]} {incr index} {
    set point [$polygon get $index]
    set key [list [$point getX] [$point getY]]
    if {$key ni $points} { lappend points $key }
}
set die_polygon_area 0.0
for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] xa ya
    lassign [lindex $points [expr {($index + 1) % [llength $points]}]] xb yb
    set die_polygon_area [expr {$die_polygon_area + double($xa) * $yb - double($xb) * $ya}]
}
set die_polygon_area [expr {abs($die_polygon_area) / 2}]
set die_box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
set inner {}
foreach point $points {
    lassign $point x y
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { lappend inner $point }
}
if {[llength $points] != 6 || [llength $inner] != 1 || [list $x1 $y1] in $points} {
    report 0 outline "no L with a northeast notch: [llength $points] corners, [llength $inner] inside the bounding box"
    finish
}
lassign [lindex $inner 0] notch_x notch_y

# The core of the L is the outline less the row margins, as in the floorplan
# check. The rows alone would leave out the SRAMs and their halos.
set rows [$block getRows]
if {[llength $rows] == 0} {
    report 0 rows "no rows in $def_file"
    finish
}
set margin_x Inf
set margin_y Inf
set row_area 0.0
foreach row $rows {
    lassign [box [$row getBBox]] rx0 ry0 rx1 ry1
    set margin_x [expr {min($margin_x, $rx0 - $x0)}]
    set margin_y [expr {min($margin_y, $ry0 - $y0)}]
    set row_area [expr {$row_area + double($rx1 - $rx0) * ($ry1 - $ry0)}]
}
set core_x0 [expr {$x0 + $margin_x}]
set core_y0 [expr {$y0 + $margin_y}]
set core_x1 [expr {$x1 - $margin_x}]
set core_y1 [expr {$y1 - $margin_y}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y - $margin_y}]
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)
    - double($core_x1 - $core_notch_x) * ($core_y1 - $core_notch_y)}]

check rows {
    set outside {}
    foreach row $rows {
        lassign [box [$row getBBox]] rx0 ry0 rx1 ry1
        if {$rx0 < $core_x0 || $ry0 < $core_y0 || $rx1 > $core_x1 || $ry1 > $core_y1
            || ($rx1 > $core_notch_x && $ry1 > $core_notch_y)} {
            lappend outside [$row getName]
        }
    }
    report [expr {[llength $outside] == 0}] rows [expr {[llength $outside]
        ? "[llength $outside] rows outside the core of the L: [join [lrange $outside 0 2] {, }]"
        : "[llength $rows] rows of [um2 $row_area] um2, all inside the core of the L"}]
}

# instances by kind, with fill and decap left out as in the floorplan check
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set left_out [dict create]
set diodes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[match_any $physical_cells [$master getName]]
              || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict incr left_out [regsub {_[0-9]+$} [$master getName] {_*}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE_ANTENNACELL"} { incr diodes }
    }
}
report [expr {$cells > 0}] cells [format "%d cells of %s um2 with %d antenna diodes, left out %s" \
    $cells [um2 $cell_area] $diodes \
    [expr {[dict size $left_out] ? [join [lmap {name count} $left_out { string cat "$count $name" }] {, }] : "none"}]]

# figures
puts ""
puts [format "%-34s %14s" area um2]
foreach {label value} [list \
    "die, bounding box" $die_box_area \
    "die, L polygon" $die_polygon_area \
    "core of the L" $core_area \
    "rows" $row_area \
    "standard cells" $cell_area \
    "macros ($macros)" $macro_area] {
    puts [format "%-34s %14s" $label [um2 $value]]
}
puts [format "core %.2f to %.2f by %.2f to %.2f um, notch from (%.2f, %.2f)" \
    [expr {double($core_x0) / $dbu}] [expr {double($core_x1) / $dbu}] \
    [expr {double($core_y0) / $dbu}] [expr {double($core_y1) / $dbu}] \
    [expr {double($core_notch_x) / $dbu}] [expr {double($core_notch_y) / $dbu}]]
puts ""

set utilization [expr {($cell_area + $macro_area) / $core_area}]
set ceiling [expr {$utilization_max + $utilization_tolerance}]
report [expr {$utilization <= $ceiling}] {utilization ceiling} [format \
    "%.2f%% of the core of the L, at most %.2f%% (%.2f%% and %.2f%% tolerance)" \
    [expr {100 * $utilization}] [expr {100 * $ceiling}] [expr {100 * $utilization_max}] [expr {100 * $utilization_tolerance}]]
report [expr {$utilization >= $utilization_min}] {utilization floor} [format \
    "%.2f%% of the core of the L, at least %.2f%%" [expr {100 * $utilization}] [expr {100 * $utilization_min}]]

finish
