proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# limits in ns
set clocks {clk reg_clk tck}
set skew_clock clk
set skew_limit [setting CLOCK_SKEW_MAX 0.40]
set insertion_limit [setting INSERTION_DELAY_MAX 2.5]
set insertion_corners {slow}
set lead_min [setting SRAM_LEAD_MIN 0.2]
set lead_max [setting SRAM_LEAD_MAX 0.6]
set lead_corners {slow}

set sram_cells {RM_IHPSG13_*}
set sram_clock_pins {CLK A_CLK B_CLK}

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

# A missed target passes only while signoff/pending lists its key.
set pending_file [file normalize [setting PENDING signoff/pending]]
set listed 0

proc judge {ok name key text} {
    if {!$ok && [file readable $::pending_file]} {
        set handle [open $::pending_file]
        set rows [split [read $handle] \n]
        close $handle
        if {[lsearch -regexp $rows "^$key\\s"] >= 0} {
            incr ::listed
            puts "FAIL $name: $text, listed in $::pending_file as $key"
            return
        }
    }
    report $ok $name $text
}

proc finish {} {
    puts "clock report $::corner: $::passed passed, $::failed failed, $::listed listed"
    exit [expr {$::failed > 0 || $::passed == 0 ? 1 : 0}]
}

# a check that stops on an error fails with the message
proc check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        report 0 $name "could not run: [lindex [split $message \n] 0]"
    }
}

proc ns {value} { format %.3f $value }

# Paths are resolved before the move to the repository root, from which the
# constraints source their files.
set def_file [file normalize [setting FINAL_DEF build/bmr/final.def]]
set spef_file [file normalize [setting FINAL_SPEF build/bmr/final.spef]]
set corner [setting CORNER slow]
set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

if {[catch {
    if {$corner ni {slow fast}} { error "CORNER is '$corner', slow or fast expected" }
    foreach file [list $def_file $spef_file] {
        if {![file readable $file]} { error "cannot read $file" }
    }

    # The cells are timed with the platform's Liberty, as in the flow's stage reports.
    set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
    set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
    set liberty [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    set sram_liberty [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
    read_liberty $platform/lib/sg13g2_stdcell_$liberty.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_liberty.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_liberty.lib

    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    read_def $def_file
    if {[ord::get_db_block] eq "NULL"} { error "no design in $def_file" }
    read_spef $spef_file

    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
} message]} {
    report 0 read [lindex [split $message \n] 0]
    finish
}
puts "clock arrivals at the $corner corner: $def_file with $spef_file"

# The list of unannotated drivers reaches only a file, not a variable.
check parasitics {
    close [file tempfile listing]
    report_parasitic_annotation -report_unannotated > $listing
    set channel [open $listing]
    set lines [split [read $channel] \n]
    close $channel
    file delete $listing
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set drivers 0
    set on_clock {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string match Found* $line]} continue
        incr drivers
        if {$line in $clock_ports} {
            lappend on_clock $line
        } elseif {[set pin [get_pins -quiet $line]] ne ""} {
            # open outputs, such as a spare clock gate's, drive no net
            if {[$pin net] ne "NULL" && [sta::is_clock $pin]} { lappend on_clock $line }
        } elseif {[get_ports -quiet $line] eq ""} {
            error "unannotated driver '$line' not found"
        }
    }
    report [expr {[llength $on_clock] == 0}] parasitics [expr {[llength $on_clock]
        ? "[llength $on_clock] clock drivers without parasitics: [join [lrange $on_clock 0 2] {, }]"
        : "$drivers drivers without parasitics, none on a clock net"}]
}

# Each figure is the arrival midway between early and late, from the clock
# edge that triggers the register. Every register of the kit triggers on a
# rising clock pin, so a register of the falling clock edge sees that edge
# inverted. An arrival outside the first half period means another edge was
# taken, and it is refused.
proc arrival {pin clock edge} {
    set times {}
    foreach side {min max} {
        set value [get_property $pin arrival_${side}_rise]
        if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
            error "no rising arrival at [get_full_name $pin] (got '$value')"
        }
        lappend times $value
    }
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
    set half_period [expr {0.5 * [get_property [get_clocks $clock] period]}]
    set latency [expr {([lindex $times 0] + [lindex $times 1]) / 2 - $edge_time}]
    if {$latency < 0 || $latency >= $half_period} {
        error "arrival [ns $latency] at [get_full_name $pin] is not within half a period of the $edge edge of $clock"
    }
    return $latency
}

proc spread {values} {
    if {[llength $values] == 0} { error "no values" }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list $low $mean $high [expr {$high - $low}]
}

proc row {label count figures} {
    puts [format "%-26s %6s %8s %8s %8s %8s" $label $count {*}[lmap value $figures { ns $value }]]
}

# register clock pins by clock, flops apart from SRAMs
set flops [dict create]
set srams [dict create]
set clock_of_pin [dict create]
check sinks {
    set empty {}
    foreach clock $clocks {
        dict set flops $clock {}
        dict set srams $clock {}
        foreach edge {rise fall} {
            foreach pin [all_registers -${edge}_clock [get_clocks $clock] -edge_triggered -clock_pins] {
                if {[dict exists $clock_of_pin [get_full_name $pin]]} {
                    error "[get_full_name $pin] is a sink of [lindex [dict get $clock_of_pin [get_full_name $pin]] 0] and of $clock $edge"
                }
                set cell [get_property [get_cells -of_objects $pin] ref_name]
                set time [arrival $pin $clock $edge]
                if {[string match $sram_cells $cell]} {
                    dict lappend srams $clock [list $pin $time]
                } else {
                    dict lappend flops $clock [list $pin $time]
                }
                dict set clock_of_pin [get_full_name $pin] [list $clock $time]
            }
        }
        if {[llength [dict get $flops $clock]] == 0} { lappend empty $clock }
    }
    report [expr {[llength $empty] == 0}] sinks [expr {[llength $empty]
        ? "no flops on [join $empty {, }]"
        : [join [lmap clock $clocks { string cat "$clock [llength [dict get $flops $clock]]" }] {, }]}]
}

# every SRAM clock pin must be a sink of some clock
set sram_pins {}
check {SRAM clock pins} {
    set unclocked {}
    foreach inst [get_cells -hierarchical -filter "ref_name =~ $sram_cells"] {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] ni $sram_clock_pins} continue
            lappend sram_pins $pin
            if {![dict exists $clock_of_pin [get_full_name $pin]]} { lappend unclocked [get_full_name $pin] }
        }
    }
    report [expr {[llength $sram_pins] > 0 && [llength $unclocked] == 0}] {SRAM clock pins} [expr {[llength $unclocked]
        ? "[llength $unclocked] reached by no clock: [join [lrange $unclocked 0 2] {, }]"
        : "[llength $sram_pins] pins ([join $sram_clock_pins /]), all clocked"}]
}

# arrivals
set figures [dict create]
check arrivals {
    puts ""
    puts [format "%-26s %6s %8s %8s %8s %8s" group pins min mean max spread]
    foreach clock $clocks {
        foreach {kind pins} [list flops [dict get $flops $clock] {SRAM clock pins} [dict get $srams $clock]] {
            if {[llength $pins] == 0} continue
            set values [spread [lmap item $pins { lindex $item 1 }]]
            dict set figures $clock $kind $values
            row "$clock $kind" [llength $pins] $values
        }
    }
}

# SRAM read lead: mean arrival at the read registers less the arrival at the
# clock pin of their port; the read registers are found by connectivity
set leads {}
check {SRAM read registers} {
    set missing {}
    set lines {}
    foreach pin $sram_pins {
        set inst [get_cells -of_objects $pin]
        set port [string range [get_property $pin lib_pin_name] 0 end-3]
        lassign [dict get $clock_of_pin [get_full_name $pin]] clock sram_time
        set times {}
        foreach dout [get_pins -of_objects $inst -filter "direction == output"] {
            if {![string match ${port}DOUT* [get_property $dout lib_pin_name]]} continue
            foreach load [get_pins -of_objects [get_nets -of_objects $dout] -filter "direction == input"] {
                if {[get_property $load lib_pin_name] ne "D"} continue
                set key [get_full_name [get_cells -of_objects $load]]/CLK
                if {![dict exists $clock_of_pin $key]} {
                    error "read register [get_full_name $load] has no clocked CLK pin"
                }
                lappend times [lindex [dict get $clock_of_pin $key] 1]
            }
        }
        if {[llength $times] == 0} {
            lappend missing [get_full_name $pin]
            continue
        }
        set mean [lindex [spread $times] 1]
        set lead [expr {$mean - $sram_time}]
        lappend leads $lead
        lappend lines [format "%-46s %6d %8s %8s %8s" [get_full_name $pin] [llength $times] [ns $sram_time] [ns $mean] [ns $lead]]
    }
    puts ""
    puts [format "%-46s %6s %8s %8s %8s" {SRAM clock pin} reads clock reads lead]
    puts [join $lines \n]
    report [expr {[llength $missing] == 0 && [llength $leads] > 0}] {SRAM read registers} [expr {[llength $missing]
        ? "no read register on DOUT of [llength $missing] ports: [join [lrange $missing 0 2] {, }]"
        : "[llength $leads] ports"}]
}
puts ""

# limits
check "$skew_clock skew" {
    set skew [lindex [dict get $figures $skew_clock flops] 3]
    judge [expr {$skew <= $skew_limit}] "$skew_clock skew" clock_skew \
        "[ns $skew] ns between the earliest and latest flop, at most $skew_limit ns"
}

check {insertion delay} {
    set latest {}
    set highest 0
    foreach clock $clocks {
        set high [lindex [dict get $figures $clock flops] 2]
        set highest [expr {max($highest, $high)}]
        lappend latest "$clock [ns $high]"
    }
    set text "latest flop [join $latest {, }] ns"
    if {$corner in $insertion_corners} {
        judge [expr {$highest <= $insertion_limit}] {insertion delay} clock_insertion "$text, at most $insertion_limit ns"
    } else {
        puts "INFO insertion delay: $text, limit applies at $insertion_corners"
    }
}

check {SRAM lead} {
    lassign [spread $leads] low mean high
    set text "[ns $low] to [ns $high] ns, mean [ns $mean], over [llength $leads] ports"
    if {$corner in $lead_corners} {
        judge [expr {$low >= $lead_min && $high <= $lead_max}] {SRAM lead} sram_clock_lead "$text, $lead_min to $lead_max ns required"
    } else {
        puts "INFO SRAM lead: $text, limits apply at $lead_corners"
    }
}

finish
