source [file join [file dirname [file normalize [info script]]] common.tcl]

set reading "lef reading"

proc um {value} { format %.2f $value }

set handoff [setting HANDOFF_DIR build/handoff]
set read_dir [setting READ_DIR $handoff/read]
set tech_lef [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef sg13g2_tech.lef]
set block_lef $handoff/bmr.lef
set block_def $handoff/bmr.def
set margin 200.0
file mkdir $read_dir

foreach file [list $tech_lef $block_lef $block_def] { need_file $file }

# The outline comes from the DIEAREA of the DEF view, because the LEF gives
# only the bounding box.
set handle [open $block_def]
set units 0
set outline {}
while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units]} continue
    if {[string match "DIEAREA *" $line]} {
        foreach {- x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line] {
            lappend outline [expr {double($x) / $units}] [expr {double($y) / $units}]
        }
        break
    }
    if {[regexp {^(COMPONENTS|PINS|NETS) } $line]} break
}
close $handle
if {$units == 0 || [llength $outline] < 8} { fail "$block_def: UNITS or a polygonal DIEAREA can't be read" }

# vertical slabs of the bounding box, each with the spans that the outline covers
set xs [lsort -real -unique [lmap {x y} $outline { set x }]]
set ys [lmap {x y} $outline { set y }]
set bottom [tcl::mathfunc::min {*}$ys]
set top [tcl::mathfunc::max {*}$ys]
set edges {}
foreach {x0 y0} $outline {x1 y1} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
    if {$y0 == $y1} { lappend edges [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] $y0] }
}
set free {}
foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set middle [expr {($left + $right) / 2}]
    set crossings [lsort -real [lmap edge $edges {
        lassign $edge from to y
        if {$from < $middle && $middle < $to} { set y } else continue
    }]]
    set covered $bottom
    foreach {low high} $crossings {
        if {$low > $covered} { lappend free [list $left $covered $right $low] }
        set covered $high
    }
    if {$covered < $top} { lappend free [list $left $covered $right $top] }
}
if {![llength $free]} { fail "$block_def: the outline is a rectangle, no notch to check" }

read_lef $tech_lef
read_lef $block_lef
set master [[ord::get_db] findMaster bmr]
if {$master eq "NULL"} { fail "$block_lef has no macro bmr" }
if {[$master getType] ne "BLOCK"} { fail "bmr is of class [$master getType], BLOCK expected" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts "macro bmr: class BLOCK, size [um $width] x [um $height] um"

# an empty chip with the block as its only instance
set top_verilog $read_dir/chip_lef.v
set handle [open $top_verilog w]
puts $handle "module chip ();\n  bmr u_bmr ();\nendmodule"
close $handle
read_verilog $top_verilog
link_design chip
set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set die_rect [odb::Rect]
$die_rect init 0 0 [expr {round([lindex $die 2] * $dbu)}] [expr {round([lindex $die 3] * $dbu)}]
[ord::get_db_block] setDieArea $die_rect
place_inst -name u_bmr -location [list $margin $margin] -orientation R0 -status FIRM

set inst [[ord::get_db_block] findInst u_bmr]
if {$inst eq "NULL"} { fail "no instance u_bmr after linking" }
set status [$inst getPlacementStatus]
if {$status ni {FIRM LOCKED COVER PLACED}} { fail "u_bmr is not placed (status $status)" }
set box [$inst getBBox]
set origin_x [expr {double([$box xMin]) / $dbu}]
set origin_y [expr {double([$box yMin]) / $dbu}]
puts "u_bmr: $status at ([um $origin_x], [um $origin_y]) to ([um [expr {double([$box xMax]) / $dbu}]], [um [expr {double([$box yMax]) / $dbu}]]) um in a die of [um [lindex $die 2]] x [um [lindex $die 3]] um"

# pins and their layers, in the chip's coordinates
set pins 0
array set by_layer {}
set pin_report [open $read_dir/lef_pins.txt w]
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [[$shape getTechLayer] getName]
            lappend layers $layer
            puts $pin_report [format "%-16s %-6s %-10s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getSigType] $layer \
                [expr {$origin_x + double([$shape xMin]) / $dbu}] [expr {$origin_y + double([$shape yMin]) / $dbu}] \
                [expr {$origin_x + double([$shape xMax]) / $dbu}] [expr {$origin_y + double([$shape yMax]) / $dbu}]]
        }
    }
    if {![llength $layers]} { fail "pin [$mterm getName] has no shape" }
    foreach layer [lsort -unique $layers] { lappend by_layer([$mterm getSigType],$layer) [$mterm getName] }
    incr pins
}
close $pin_report
if {$pins == 0} { fail "bmr has no pins" }
puts "pins: $pins, one line a shape in $read_dir/lef_pins.txt"
foreach key [lsort [array names by_layer]] {
    lassign [split $key ,] type layer
    puts [format "  %-7s %-10s %4d pins" [string tolower $type] $layer [llength $by_layer($key)]]
}

# the notch must be free on every layer
set obstructions 0
set layers {}
set blocked 0
foreach shape [$master getObstructions] {
    incr obstructions
    set layer [[$shape getTechLayer] getName]
    lappend layers $layer
    set x0 [expr {double([$shape xMin]) / $dbu}]
    set y0 [expr {double([$shape yMin]) / $dbu}]
    set x1 [expr {double([$shape xMax]) / $dbu}]
    set y1 [expr {double([$shape yMax]) / $dbu}]
    foreach area $free {
        lassign $area fx0 fy0 fx1 fy1
        if {min($x1, $fx1) > max($x0, $fx0) && min($y1, $fy1) > max($y0, $fy0)} {
            puts "  obstruction on $layer ([um $x0], [um $y0]) to ([um $x1], [um $y1]) covers the notch"
            incr blocked
        }
    }
}
if {$obstructions == 0} { fail "bmr has no obstructions" }
set layers [lsort -unique $layers]
puts "obstructions: $obstructions rectangles on [llength $layers] layers ([join $layers {, }])"
set summary [list "size [um $width] [um $height]" "pins $pins" "obstruction_layers [llength $layers]"]
foreach area $free {
    lassign $area fx0 fy0 fx1 fy1
    set text "notch ([um $fx0], [um $fy0]) to ([um $fx1], [um $fy1]) um of the block, ([um [expr {$origin_x + $fx0}]], [um [expr {$origin_y + $fy0}]]) to ([um [expr {$origin_x + $fx1}]], [um [expr {$origin_y + $fy1}]]) um of the chip"
    if {$blocked} { fail "$text: $blocked obstructions cover it" }
    puts "$text: no obstruction on any layer"
    lappend summary "free_notch [um $fx0] [um $fy0] [um $fx1] [um $fy1]"
}
set handle [open $read_dir/lef.txt.new w]
puts $handle [join $summary \n]
close $handle
file rename -force $read_dir/lef.txt.new $read_dir/lef.txt
puts "LEF READ PASS"
