source [file join [file dirname [file normalize [info script]]] common.tcl]

set corner [setting CORNER slow]
set mode [setting MODE func]
set reading "model reading $corner $mode"
# the func views keep the names of release 1.0
set view [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set handoff [setting HANDOFF_DIR build/handoff]
set read_dir [setting READ_DIR $handoff/read]
file mkdir $read_dir

if {[catch {
    if {$corner ni {slow typ fast}} { fail "CORNER is '$corner', slow, typ or fast expected" }
    set liberty $handoff/bmr_$view.lib
    set sdc $handoff/bmr_$mode.sdc
    set flat_figures $read_dir/flat_${corner}_$mode.txt
    foreach file [list $liberty $sdc $flat_figures] { need_file $file }
    set flat [read_figures $flat_figures]

    read_liberty $liberty
    set cell [sta::find_liberty_cell bmr]
    if {$cell eq "NULL" || $cell eq ""} { fail "$liberty has no cell bmr" }

    # a top with every pin of the block on a port of its own
    set ports {}
    set declarations {}
    set connections {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} continue
        set name [$port name]
        set direction [get_property $port direction]
        if {$direction ni {input output}} { fail "pin $name has direction '$direction'" }
        set range ""
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} { lappend bits [[$members next] name] }
            $members finish
            if {![regexp {\[(\d+)\]$} [lindex $bits 0] -> first] || ![regexp {\[(\d+)\]$} [lindex $bits end] -> last]} {
                fail "bits of bus $name can't be read"
            }
            set range "\[$first:$last\] "
        }
        lappend ports $name
        lappend declarations "  $direction $range$name;"
        lappend connections "    .$name\($name\)"
    }
    $iterator finish
    if {![llength $ports]} { fail "cell bmr of $liberty has no pins" }
    set top_verilog $read_dir/bmr_top_$view.v
    set handle [open $top_verilog w]
    puts $handle "module bmr_top ([join $ports {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  bmr u_bmr (\n[join $connections ,\n]\n  );\nendmodule"
    close $handle
    read_verilog $top_verilog
    link_design bmr_top

    # The block's constraints of the same mode, less its name. Each port delay
    # counts from a reference register inside the block, so it is moved by
    # that register's arrival in the flat reading, on the side (early or late)
    # that the flat timing takes. The derates stay, because the model's
    # clock-to-output arcs are written without them.
    set handle [open $sdc]
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    set moved 0
    foreach line $lines {
        if {[regexp {^\s*current_design\M} $line]} continue
        if {[string first -reference_pin $line] >= 0} {
            set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$}
            if {![regexp $pattern $line -> command value clock side middle rest]} { fail "$sdc: line can't be read: $line" }
            set key arrival.$clock.[dict get {min early max late} $side]
            if {![dict exists $flat $key] || ![string is double -strict [dict get $flat $key]]} {
                fail "$flat_figures has no $key"
            }
            set shift [expr {$command eq "set_input_delay" ? [dict get $flat $key] : -[dict get $flat $key]}]
            set line "$command [format %.4f [expr {$value + $shift}]] -clock \[get_clocks {$clock}\] -$side $middle$rest"
            incr moved
        }
        lappend kept $line
    }
    if {$moved == 0} { fail "$sdc names no reference register" }
    set top_sdc $read_dir/bmr_top_${mode}_$corner.sdc
    set handle [open $top_sdc w]
    puts $handle [join $kept \n]
    close $handle
    read_sdc $top_sdc
    foreach clock $clock_ports {
        puts [format "%-8s port delays moved by %.3f ns (early) and %.3f ns (late)" $clock \
            [dict get $flat arrival.$clock.early] [dict get $flat arrival.$clock.late]]
    }

    set figures [port_figures]

    # clock-to-output of the stream outputs, which clk launches
    set latest none
    set earliest none
    foreach port [data_ports output {cur_tready ref_tready out_*}] {
        set pin [get_pins u_bmr/[get_full_name $port]]
        foreach side {max min} {
            foreach edge {rise fall} {
                set arrival [get_property $pin arrival_${side}_$edge]
                if {![string is double -strict $arrival]} { fail "arrival at $pin can't be read: '$arrival'" }
                if {$side eq "max" && ($latest eq "none" || $arrival > $latest)} { set latest $arrival }
                if {$side eq "min" && ($earliest eq "none" || $arrival < $earliest)} { set earliest $arrival }
            }
        }
    }
    if {$latest eq "none"} { fail "no stream output" }
    dict set figures clock_to_output.min $earliest
    dict set figures clock_to_output.max $latest
    write_figures $read_dir/model_$view.txt $figures
    foreach name {input.setup input.hold output.setup output.hold clock_to_output.min clock_to_output.max} {
        puts [format "%-19s %8.3f ns" $name [dict get $figures $name]]
    }
} message]} {
    fail [lindex [split $message \n] 0]
}
puts "MODEL READ PASS $corner $mode"
