set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root scripts floorplan_targets.tcl]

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
    puts "floorplan: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0 ? 1 : 0}]
}

# a check that stops on an error fails with the message
proc check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        report 0 $name "could not run: [lindex [split $message \n] 0]"
    }
}

proc um {value} { format %.2f [expr {double($value) / $::dbu}] }

proc names {items {limit 5}} {
    set text [join [lrange $items 0 [expr {$limit - 1}]] ", "]
    if {[llength $items] > $limit} { append text " and [expr {[llength $items] - $limit}] more" }
    return $text
}

proc match_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box {shape} { list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] }

# inputs
if {[info exists argv] && [llength $argv] > 0} {
    set def_file [lindex $argv 0]
} elseif {[info exists ::env(FLOORPLAN_DEF)]} {
    set def_file $::env(FLOORPLAN_DEF)
} else {
    report 0 read "no DEF given (set FLOORPLAN_DEF)"
    finish
}
if {[info exists ::env(FLOW_CONFIG)]} {
    set config_file $::env(FLOW_CONFIG)
} else {
    set config_file [file join $root flow config.mk]
}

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
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "design [$block getName] from $def_file"

# flow settings, as make sees them with the platform's defaults behind
proc flow_setting {name} {
    set platform_config [file join $::env(FLOW_HOME) platforms ihp-sg13g2 config.mk]
    set value [exec make --no-print-directory -s -f $::config_file -f $platform_config \
        PLATFORM_DIR=[file dirname $platform_config] \
        --eval {print-%: ; @echo "$($*)"} print-$name 2>@1]
    string trim $value
}

# A flow script runs in an interpreter of its own, where the named commands
# only record their arguments and every other tool command does nothing.
proc script_calls {file commands} {
    set sandbox [interp create]
    $sandbox eval { set ::calls {} }
    $sandbox eval { proc unknown {args} { return "" } }
    foreach command $commands {
        $sandbox eval [list proc $command {args} "lappend ::calls \[list $command \$args\]; return {}"]
    }
    $sandbox eval [list source $file]
    set calls [$sandbox eval { set ::calls }]
    interp delete $sandbox
    return $calls
}

proc option {arguments name} {
    set index [lsearch -exact $arguments $name]
    if {$index < 0} { return "" }
    lindex $arguments [expr {$index + 1}]
}

proc routing_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { error "unknown routing layer $name" }
    $layer getRoutingLevel
}

# outline
check outline {
    set die [box [$block getDieArea]]
    lassign $die x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set die_area [format "die_area_um2 %.0f" [expr {double($width) * $height / $dbu / $dbu}]]

    set points {}
    set polygon [[$block getDieAreaPolygon] getPoints]
    for {set index 0} {$index < [$polygon size]} {incr index} {
        set point [$polygon get $index]
        set key "[$point getX] [$point getY]"
        if {$key ni $points} { lappend points $key }
    }

    set polygon_outline 0
    if {[llength $points] == 6 && "$x1 $y1" ni $points} {
        set inner {}
        foreach point $points {
            lassign $point x y
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { lappend inner $point }
        }
        if {[llength $inner] == 1} {
            lassign [lindex $inner 0] notch_x notch_y
            set polygon_outline 1
        }
    }
    if {!$polygon_outline} {
        # a rectangle with a hard placement blockage in its northeast corner
        foreach blockage [$block getBlockages] {
            lassign [box [$blockage getBBox]] bx0 by0 bx1 by1
            if {![$blockage isSoft] && $bx1 == $x1 && $by1 == $y1 && $bx0 > $x0 && $by0 > $y0} {
                set notch_x $bx0
                set notch_y $by0
            }
        }
    }
    if {![info exists notch_x]} {
        report 0 outline "$die_area, no L: [llength $points] corners and no northeast notch"
    } else {
        set notch [list $notch_x $notch_y $x1 $y1]
        set ratio [expr {double($width) / $height}]
        set notch_width [expr {double($x1 - $notch_x) / $width}]
        set notch_height [expr {double($y1 - $notch_y) / $height}]
        set outline_ok [expr {abs($ratio / $aspect_ratio - 1) <= $aspect_tolerance
            && abs($notch_width / $notch_width_share - 1) <= $notch_tolerance
            && abs($notch_height / $notch_height_share - 1) <= $notch_tolerance}]
        report $outline_ok outline [format "%s, %s x %s um, W/H %.4f (target %.2f), notch %.4f W by %.4f H from (%s, %s) (target %.2f W by %.2f H)" \
            $die_area [um $width] [um $height] $ratio $aspect_ratio $notch_width $notch_height [um $notch_x] [um $notch_y] \
            $notch_width_share $notch_height_share]
    }
}
if {![info exists notch]} {
    report 0 {other checks} "not run, because they need the outline"
    finish
}

# core of the L: the outline less the row margins
set rows [$block getRows]
if {[llength $rows] == 0} {
    report 0 rows "no rows, so the core and the other checks are unknown"
    finish
}
set margin_x Inf
set margin_y Inf
foreach row $rows {
    lassign [box [$row getBBox]] rx0 ry0
    set margin_x [expr {min($margin_x, $rx0 - $x0)}]
    set margin_y [expr {min($margin_y, $ry0 - $y0)}]
}
set core_x0 [expr {$x0 + $margin_x}]
set core_y0 [expr {$y0 + $margin_y}]
set core_x1 [expr {$x1 - $margin_x}]
set core_y1 [expr {$y1 - $margin_y}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y - $margin_y}]
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)
    - double($core_x1 - $core_notch_x) * ($core_y1 - $core_notch_y)}]

# instances by kind
set macros {}
set cells {}
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[match_any $physical_cells [$master getName]]
              || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical $inst
    } else {
        lappend cells $inst
    }
}

check utilization {
    set cell_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set macro_area 0.0
    foreach inst $macros {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    report [expr {$utilization <= $utilization_ceiling}] utilization [format \
        "%.1f%% of the L core (%.0f um2), cells %.0f um2 (%d, without %d fill, tap and decap), macros %.0f um2 (%d), ceiling %.0f%%, target at RTL freeze %.0f%%" \
        [expr {100 * $utilization}] [expr {$core_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] \
        [llength $cells] [llength $physical] [expr {$macro_area / $dbu / $dbu}] [llength $macros] \
        [expr {100 * $utilization_ceiling}] [expr {100 * $utilization_target}]]
}

check {keep-out instances} {
    set inside {}
    foreach inst [concat $macros $cells $physical] {
        if {[$inst isPlaced] && [overlap [box [$inst getBBox]] $notch]} { lappend inside [$inst getName] }
    }
    report [expr {[llength $inside] == 0}] {keep-out instances} \
        [expr {[llength $inside] ? "[llength $inside] in the notch: [names $inside]" : "none in the notch"}]
}

# every layer needs blockages that cover the notch; the polygon outline makes them
proc covered {boxes area} {
    lassign $area ax0 ay0 ax1 ay1
    set xs [list $ax0 $ax1]
    set ys [list $ay0 $ay1]
    foreach shape $boxes {
        lassign $shape bx0 by0 bx1 by1
        foreach x [list $bx0 $bx1] { if {$x > $ax0 && $x < $ax1} { lappend xs $x } }
        foreach y [list $by0 $by1] { if {$y > $ay0 && $y < $ay1} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cx [expr {0.5 * ([lindex $xs $i] + [lindex $xs [expr {$i + 1}]])}]
            set cy [expr {0.5 * ([lindex $ys $j] + [lindex $ys [expr {$j + 1}]])}]
            set hit 0
            foreach shape $boxes {
                lassign $shape bx0 by0 bx1 by1
                if {$cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1} { set hit 1; break }
            }
            if {!$hit} { return 0 }
        }
    }
    return 1
}

check {keep-out routing} {
    set open {}
    foreach name $notch_layers {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "no layer $name in the technology" }
        set boxes {}
        foreach obstruction [$block getObstructions] {
            set shape [$obstruction getBBox]
            if {[$shape getTechLayer] eq $layer} { lappend boxes [box $shape] }
        }
        if {![covered $boxes $notch]} { lappend open $name }
    }
    set source [expr {$polygon_outline ? "the polygon outline" : "routing blockages"}]
    report [expr {[llength $open] == 0}] {keep-out routing} [expr {[llength $open]
        ? "notch open on [join $open {, }]"
        : "notch blocked on [join $notch_layers {, }] by $source"}]
}

check {keep-out supply} {
    set crossing {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[overlap [box $shape] $notch]} {
                    set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
                    lappend crossing "[$net getName] $layer at ([um [$shape xMin]], [um [$shape yMin]])"
                }
            }
        }
    }
    report [expr {[llength $crossing] == 0}] {keep-out supply} [expr {[llength $crossing]
        ? "[llength $crossing] supply shapes in the notch: [names $crossing 3]"
        : "no supply shape in the notch"}]
}

check halo {
    set halo_x 0
    set halo_y 0
    set setting [flow_setting MACRO_PLACE_HALO]
    if {[llength $setting] == 2} {
        lassign $setting halo_x halo_y
        set source "MACRO_PLACE_HALO"
    } elseif {$setting eq ""} {
        set source "no halo set, the macro outline alone"
    } else {
        error "MACRO_PLACE_HALO is '$setting'"
    }
    set hx [expr {round($halo_x * $dbu)}]
    set hy [expr {round($halo_y * $dbu)}]
    set areas {}
    foreach inst $macros {
        lassign [box [$inst getBBox]] mx0 my0 mx1 my1
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend areas [list [expr {$mx0 - [$halo xMin]}] [expr {$my0 - [$halo yMin]}] \
                [expr {$mx1 + [$halo xMax]}] [expr {$my1 + [$halo yMax]}]]
        } else {
            lappend areas [list [expr {$mx0 - $hx}] [expr {$my0 - $hy}] [expr {$mx1 + $hx}] [expr {$my1 + $hy}]]
        }
    }
    set intruders {}
    foreach inst [concat $cells $physical] {
        set shape [box [$inst getBBox]]
        foreach area $areas {
            if {[overlap $shape $area]} { lappend intruders [$inst getName]; break }
        }
    }
    report [expr {[llength $intruders] == 0}] halo [format "%s (%s x %s um): %s" $source $halo_x $halo_y \
        [expr {[llength $intruders] ? "[llength $intruders] cells inside: [names $intruders]" : "no cell inside"}]]
}

# the side of the outline that a pin box lies on
proc pin_side {shape} {
    lassign $shape px0 py0 px1 py1
    if {$px1 == $::notch_x && $py0 >= $::notch_y && $py1 <= $::y1} { return notch_west }
    if {$py1 == $::notch_y && $px0 >= $::notch_x && $px1 <= $::x1} { return notch_south }
    if {$px0 == $::x0} { return west }
    if {$py0 == $::y0} { return south }
    if {$px1 == $::x1} { return east }
    if {$py1 == $::y1} { return north }
    return inside
}

check pins {
    set sides {}
    set unplaced {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] { lappend shapes [box $shape] }
        }
        if {[llength $shapes] == 0} {
            lappend unplaced [$bterm getName]
            continue
        }
        set pin_sides_seen [lsort -unique [lmap shape $shapes { pin_side $shape }]]
        dict set sides [$bterm getName] [join $pin_sides_seen +]
    }
    report [expr {[llength $unplaced] == 0}] {pins placed} [expr {[llength $unplaced]
        ? "[llength $unplaced] without a pin: [names $unplaced]" : "[dict size $sides] ports have pins"}]

    set grouped {}
    foreach {side patterns} $pin_sides {
        set wrong {}
        set count 0
        dict for {name seen} $sides {
            if {![match_any $patterns $name]} continue
            lappend grouped $name
            incr count
            if {$seen ne $side} { lappend wrong "$name on $seen" }
        }
        report [expr {$count > 0 && [llength $wrong] == 0}] "pins $side" [expr {[llength $wrong]
            ? "[llength $wrong] of $count ([join $patterns { }]) elsewhere: [names $wrong]"
            : "$count ports ([join $patterns { }])"}]
    }

    set loose {}
    set on_notch {}
    dict for {name seen} $sides {
        if {$name ni $grouped} { lappend loose $name }
        if {[string match *notch* $seen] && ![match_any [dict get $pin_sides notch_west] $name]} {
            lappend on_notch "$name on $seen"
        }
    }
    report [expr {[llength $loose] == 0}] {pins without a side} \
        [expr {[llength $loose] ? "[llength $loose] ports in no group: [names $loose]" : "every port is in a group"}]
    report [expr {[llength $on_notch] == 0}] {pins on the notch} [expr {[llength $on_notch]
        ? "[llength $on_notch] other ports: [names $on_notch]" : "only [join [dict get $pin_sides notch_west] { }]"}]
}

# the macro edge that holds most signal pins
proc pin_edge {inst} {
    lassign [box [$inst getBBox]] mx0 my0 mx1 my1
    set count [dict create south 0 north 0 west 0 east 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [box [$iterm getBBox]] px0 py0 px1 py1
        if {$py0 == $my0} { dict incr count south }
        if {$py1 == $my1} { dict incr count north }
        if {$px0 == $mx0} { dict incr count west }
        if {$px1 == $mx1} { dict incr count east }
    }
    set best none
    set most 0
    dict for {edge number} $count {
        if {$number > $most} { set best $edge; set most $number }
    }
    return $best
}

check macros {
    set claimed {}
    foreach {group pattern count directions edge_row} $sram_groups {
        set members {}
        foreach inst $macros {
            if {[string match $pattern [$inst getName]]} {
                lappend members $inst
                lappend claimed [$inst getName]
            }
        }
        set problems {}
        if {[llength $members] != $count} { lappend problems "[llength $members] found, $count expected" }
        set rows_seen [lsort -integer -unique [lmap inst $members { [$inst getBBox] yMin }]]
        if {[llength $rows_seen] != [llength $directions]} {
            lappend problems "[llength $rows_seen] rows, [llength $directions] expected"
        } else {
            foreach inst $members {
                set want [lindex $directions [lsearch -exact $rows_seen [[$inst getBBox] yMin]]]
                set edge [pin_edge $inst]
                if {$edge ne $want} { lappend problems "[$inst getName] ([$inst getOrient]) faces $edge, $want expected" }
            }
        }
        if {$edge_row eq "south" && [lindex $rows_seen 0] - $core_y0 > $sram_row_edge_limit * $dbu} {
            lappend problems "lowest row [um [expr {[lindex $rows_seen 0] - $core_y0}]] um above the core's south edge"
        }
        set orientations [lsort -unique [lmap inst $members { $inst getOrient }]]
        report [expr {[llength $problems] == 0}] "macros $group" [expr {[llength $problems]
            ? [names $problems 3]
            : "[llength $members] in [llength $rows_seen] row(s) at y [join [lmap y $rows_seen { um $y }] {, }], [join $orientations {, }], pins facing [join $directions { and }]"}]
    }
    set others [lmap inst $macros { expr {[$inst getName] in $claimed ? [continue] : [$inst getName]} }]
    report [expr {[llength $others] == 0}] {macros in no group} \
        [expr {[llength $others] ? [names $others] : "none"}]
}

# free space in front of a pin edge, up to the next macro or the core edge
proc channel {inst edge} {
    lassign [box [$inst getBBox]] mx0 my0 mx1 my1
    switch $edge {
        north {
            set limit [expr {$mx1 > $::core_notch_x ? $::core_notch_y : $::core_y1}]
            if {$my1 > $limit} { set limit $::core_y1 }
            set distance [expr {$limit - $my1}]
        }
        south { set distance [expr {$my0 - $::core_y0}] }
        east {
            set limit [expr {$my1 > $::core_notch_y ? $::core_notch_x : $::core_x1}]
            set distance [expr {$limit - $mx1}]
        }
        west { set distance [expr {$mx0 - $::core_x0}] }
        default { error "[$inst getName] has no pin edge" }
    }
    set nearest edge
    foreach other $::macros {
        if {$other eq $inst} continue
        lassign [box [$other getBBox]] ox0 oy0 ox1 oy1
        switch $edge {
            north { set gap [expr {$ox0 < $mx1 && $mx0 < $ox1 && $oy0 >= $my1 ? $oy0 - $my1 : Inf}] }
            south { set gap [expr {$ox0 < $mx1 && $mx0 < $ox1 && $oy1 <= $my0 ? $my0 - $oy1 : Inf}] }
            east { set gap [expr {$oy0 < $my1 && $my0 < $oy1 && $ox0 >= $mx1 ? $ox0 - $mx1 : Inf}] }
            west { set gap [expr {$oy0 < $my1 && $my0 < $oy1 && $ox1 <= $mx0 ? $mx0 - $ox1 : Inf}] }
        }
        if {$gap < $distance} {
            set distance $gap
            set nearest [$other getName]
        }
    }
    list $distance $nearest
}

check channels {
    set narrow {}
    set smallest Inf
    foreach inst $macros {
        lassign [channel $inst [pin_edge $inst]] distance nearest
        set smallest [expr {min($smallest, $distance)}]
        if {$distance < $min_channel * $dbu} {
            lappend narrow "[$inst getName] [pin_edge $inst] [um $distance] um to $nearest"
        }
    }
    report [expr {[llength $narrow] == 0}] channels [expr {[llength $narrow]
        ? "[llength $narrow] pin edges under $min_channel um: [names $narrow 3]"
        : "narrowest [um $smallest] um in front of a pin edge, at least $min_channel um"}]
}

# scan chains
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend inputs $iterm }
    }
    return $inputs
}

# clock port behind a clock pin, through single-input cells and clock gates
proc clock_domain {net} {
    set seen {}
    while {$net ne "NULL" && $net ni $seen} {
        if {[dict exists $::domain_of $net]} { return [dict get $::domain_of $net] }
        lappend seen $net
        set driver [net_driver $net]
        if {$driver eq ""} {
            set port [input_port $net]
            break
        }
        set inst [$driver getInst]
        if {[match_any $::clock_gate_cells [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength [signal_inputs $inst]] == 1} {
            set net [[lindex [signal_inputs $inst] 0] getNet]
        } else {
            set port ""
            break
        }
    }
    if {![info exists port]} { set port "" }
    foreach net $seen { dict set ::domain_of $net $port }
    return $port
}

# scan inputs and scan-out ports reached from a net through buffers and inverters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[match_any $::scan_cells $master]} {
                if {[[$iterm getMTerm] getName] in {SCD SI}} { lappend found $iterm }
            } elseif {[llength [signal_inputs $inst]] == 1 && ![[$inst getMaster] isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

set domain_of [dict create]
set chains [dict create]
check {scan chains} {
    set broken {}
    set on_chain [dict create]
    for {set index 0} {$index < $scan_chains} {incr index} {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            lappend broken "chain $index has no scan_in or scan_out port"
            continue
        }
        set order {}
        set net [$scan_in getNet]
        set ending ""
        while {1} {
            if {$net eq "NULL"} { set ending "open net"; break }
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set ending [expr {[llength $loads] ? "[llength $loads] scan loads on one net" : "no scan load"}]
                break
            }
            set load [lindex $loads 0]
            if {[string match *dbBTerm* $load]} {
                if {$load ne $scan_out} { set ending "reaches [$load getName]" }
                break
            }
            set inst [$load getInst]
            if {[dict exists $on_chain $inst]} { set ending "[$inst getName] twice"; break }
            dict set on_chain $inst $index
            lappend order $inst
            set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
            set next {}
            foreach output $outputs {
                if {[llength [scan_loads $output]]} { lappend next $output }
            }
            if {[llength $next] != 1} {
                set ending [expr {[llength $next] ? "forks after [$inst getName]" : "ends after [$inst getName]"}]
                break
            }
            set net [lindex $next 0]
        }
        if {$ending ne "" || [llength $order] == 0} {
            if {$ending eq ""} { set ending "no flop" }
            lappend broken "chain $index: $ending ([llength $order] flops traced)"
        } else {
            dict set chains $index $order
        }
    }
    set lengths [lmap {index order} $chains { llength $order }]
    report [expr {[llength $broken] == 0}] {scan chains} [expr {[llength $broken]
        ? "[expr {$scan_chains - [dict size $chains]}] of $scan_chains not stitched from scan_in to scan_out: [names $broken 3]"
        : "$scan_chains chains, lengths [join $lengths { }]"}]

    set missing {}
    set plain {}
    set untraced {}
    set tap_on_chain {}
    set flop_count 0
    set outside [dict create]
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {![match_any $flop_cells $master]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} continue
        set domain [clock_domain [$clock getNet]]
        if {$domain eq ""} {
            lappend untraced [$inst getName]
        } elseif {$domain in $scan_clocks} {
            incr flop_count
            if {![match_any $scan_cells $master]} {
                lappend plain "[$inst getName] ($master)"
            } elseif {![dict exists $on_chain $inst]} {
                lappend missing [$inst getName]
            }
        } else {
            dict incr outside $domain
            if {[dict exists $on_chain $inst]} { lappend tap_on_chain "[$inst getName] on $domain" }
        }
    }
    set problems {}
    if {[llength $plain]} { lappend problems "[llength $plain] not scan flops: [names $plain 3]" }
    if {[llength $missing]} { lappend problems "[llength $missing] on no chain: [names $missing 3]" }
    if {[llength $untraced]} { lappend problems "[llength $untraced] with no clock port: [names $untraced 3]" }
    if {[llength $tap_on_chain]} { lappend problems "[llength $tap_on_chain] of other clocks on a chain: [names $tap_on_chain 3]" }
    report [expr {[llength $problems] == 0}] {scan coverage} [expr {[llength $problems]
        ? [join $problems "; "]
        : "all $flop_count flops of [join $scan_clocks { and }] on a chain, [join [lmap {domain count} $outside { string cat "$count of $domain" }] {, }] off the chains"}]
}

check {scan clocks} {
    if {[dict size $chains] == 0} { error "no stitched chain" }
    set mixed {}
    set summary {}
    foreach {index order} $chains {
        set domains [lsort -unique [lmap inst $order { clock_domain [[$inst findITerm CLK] getNet] }]]
        if {[llength $domains] != 1} { lappend mixed "chain $index mixes [join $domains { and }]" }
        dict lappend summary [join $domains +] $index
    }
    if {[dict size $chains] < $scan_chains} { lappend mixed "only [dict size $chains] of $scan_chains chains traced" }
    report [expr {[llength $mixed] == 0}] {scan clocks} [expr {[llength $mixed]
        ? [names $mixed 3]
        : [join [lmap {domain indexes} $summary { string cat "$domain chains " [join $indexes ,] }] "; "]}]
}

check {scan chain ends} {
    if {[dict size $chains] == 0} { error "no stitched chain" }
    set bad {}
    foreach {index order} $chains {
        set last [[lindex $order end] getName]
        if {[regexp $first_stage_pattern $last]} { lappend bad "chain $index ends on $last" }
        for {set position 0} {$position < [llength $order] - 1} {incr position} {
            set stage [lindex $order $position]
            if {![regexp $first_stage_pattern [$stage getName]]} continue
            set next [lindex $order [expr {$position + 1}]]
            set data [$next findITerm D]
            if {$data eq "NULL" || [$data getNet] ne [[$stage findITerm Q] getNet]} {
                lappend bad "chain $index runs from [$stage getName] to [$next getName], not to its second stage"
            }
        }
    }
    if {[dict size $chains] < $scan_chains} { lappend bad "only [dict size $chains] of $scan_chains chains traced" }
    report [expr {[llength $bad] == 0}] {scan chain ends} [expr {[llength $bad]
        ? [names $bad 3]
        : "no stitched chain ends on a synchronizer's first stage, and each first stage is followed by its second"}]
}

# layers
check {signal layers} {
    set limit [routing_level $top_signal_layer]
    set found {}
    set top [flow_setting MAX_ROUTING_LAYER]
    if {$top eq ""} { error "MAX_ROUTING_LAYER is empty" }
    lappend found "MAX_ROUTING_LAYER $top" [routing_level $top]
    set script [flow_setting FASTROUTE_TCL]
    if {$script ne ""} {
        if {![file readable $script]} { error "cannot read FASTROUTE_TCL $script" }
        set ::env(MIN_ROUTING_LAYER) [flow_setting MIN_ROUTING_LAYER]
        set ::env(MAX_ROUTING_LAYER) $top
        foreach call [script_calls $script {set_routing_layers}] {
            set range [option [lindex $call 1] -signal]
            if {$range ne ""} {
                lassign [split $range -] bottom upper
                lappend found "[file tail $script] -signal $range" [routing_level $upper]
            }
        }
    }
    set high [lmap {text level} $found { expr {$level > $limit ? $text : [continue]} }]
    report [expr {[llength $high] == 0}] {signal layers} [expr {[llength $high]
        ? "above $top_signal_layer: [join $high {, }]"
        : "[join [lmap {text level} $found { set text }] {, }], at or below $top_signal_layer"}]
}

check {supply layers} {
    set script [flow_setting PDN_TCL]
    if {$script eq "" || ![file readable $script]} { error "cannot read PDN_TCL '$script'" }
    set named {}
    foreach call [script_calls $script {add_pdn_stripe add_pdn_ring}] {
        lassign $call command arguments
        lappend named {*}[option $arguments -layer] {*}[option $arguments -layers]
    }
    set named [lsort -unique $named]
    set drawn {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} { lappend drawn [[$shape getTechLayer] getName] }
            }
        }
    }
    set drawn [lsort -unique $drawn]
    set absent {}
    foreach layer $supply_layers {
        if {$layer ni $named} { lappend absent "$layer not in [file tail $script]" }
        if {$layer ni $drawn} { lappend absent "$layer not in the layout's supply wires" }
    }
    report [expr {[llength $absent] == 0}] {supply layers} [expr {[llength $absent]
        ? [join $absent ", "]
        : "[join $supply_layers {, }] in [file tail $script] and in the supply wires (layers [join $drawn { }])"}]
}

finish
