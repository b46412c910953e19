source [file join [file dirname [file normalize [info script]]] common.tcl]

set corner [setting CORNER slow]
set mode [setting MODE func]
set reading "flat reading $corner $mode"
set handoff [setting HANDOFF_DIR build/handoff]
set read_dir [setting READ_DIR $handoff/read]
file mkdir $read_dir

if {[catch {
    if {$corner ni {slow typ fast}} { fail "CORNER is '$corner', slow, typ or fast expected" }
    set netlist $handoff/bmr.v
    set spef $handoff/bmr.spef
    set sdc $handoff/bmr_$mode.sdc
    foreach file [list $netlist $spef $sdc] { need_file $file }

    read_cell_liberty $corner
    read_verilog $netlist
    link_design bmr
    read_spef $spef
    read_sdc $sdc

    # Every driven net must have its wires in the SPEF. Tie cells are left
    # out, because their outputs carry constants and no timing, and so are
    # open outputs, such as the spare cells', which have no wires.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "parasitic annotation can't be read: [string trim $annotation]"
    }
    if {$partial > 0} { fail "$partial drivers with part of their parasitics in $spef" }
    set drivers [lmap line [split $annotation \n] { if {![string match " *" $line]} continue; string trim $line }]
    if {[llength $drivers] != $unannotated} { fail "list of unannotated drivers can't be read" }
    set missing {}
    set open 0
    foreach driver [lsearch -all -inline -not -regexp $drivers {/L_(LO|HI)$}] {
        if {[[get_pins $driver] net] eq "NULL"} {
            incr open
        } else {
            lappend missing $driver
        }
    }
    if {[llength $missing]} { fail "[llength $missing] drivers without parasitics in $spef, first [string trim [lindex $missing 0]]" }
    puts "parasitics: every driver annotated but [expr {$unannotated - $open}] tie cell outputs and $open open outputs"

    set figures [dict create setup [worst_design_slack max] hold [worst_design_slack min]]
    foreach check {setup hold} {
        if {[dict get $figures $check] eq "none"} { fail "no constrained path for $check" }
    }
    set figures [dict merge $figures [port_figures]]

    # arrival at each clock's reference register, early and late
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set references [dict create]
    foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set references $clock $pin
    }
    foreach clock $clock_ports {
        if {![dict exists $references $clock]} { fail "$sdc names no reference register for $clock" }
        set pin [dict get $references $clock]
        set early [get_property [get_pins $pin] arrival_min_rise]
        set late [get_property [get_pins $pin] arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            fail "arrival of $clock at $pin can't be read: '$early' and '$late'"
        }
        dict set figures arrival.$clock.early $early
        dict set figures arrival.$clock.late $late
        puts "reference $clock: $pin, early [format %.3f $early] ns, late [format %.3f $late] ns"
    }

    write_figures $read_dir/flat_${corner}_$mode.txt $figures
    foreach name {setup hold input.setup input.hold output.setup output.hold} {
        puts [format "%-13s %8.3f ns" $name [dict get $figures $name]]
    }
} message]} {
    fail [lindex [split $message \n] 0]
}
puts "FLAT READ PASS $corner $mode"
