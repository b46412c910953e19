proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc fail {text} {
    puts "FAIL $::reading: $text"
    exit 1
}

proc need_file {file} {
    if {![file isfile $file] || [file size $file] == 0} { fail "$file is missing or empty" }
}

# the cells' Liberty of the flow's platform and the kit's SRAM Liberty, as the
# flow's stage reports read them
proc read_cell_liberty {corner} {
    set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
    set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
    set liberty [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set sram_liberty [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    set files [list $platform/lib/sg13g2_stdcell_$liberty.lib]
    foreach sram {1P 2P} {
        lappend files $kit/sg13g2_sram/lib/RM_IHPSG13_${sram}_256x32_c2_bm_bist_$sram_liberty.lib
    }
    foreach file $files {
        need_file $file
        read_liberty $file
    }
}

# port groups of the interface, with the data ports apart from the clocks
set ::clock_ports {clk reg_clk tck}
set ::interfaces {
    current_stream {cur_*}
    reference_stream {ref_*}
    output_stream {out_*}
    register_port {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
    test_access {tms tdi tdo}
    scan {scan_in* scan_out*}
    reset {rst_n}
    register_reset {reg_rst_n}
    test_reset {trst_n}
}

proc data_ports {direction {patterns *}} {
    set ports {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            if {[get_full_name $port] in $::clock_ports} continue
            if {[get_property $port direction] eq $direction} { lappend ports $port }
        }
    }
    return $ports
}

# worst slack in ns of the paths from or to the ports, or none
proc worst_slack {delay side ports} {
    if {![llength $ports]} { return none }
    set ends [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    set worst none
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} { fail "slack '$slack' of a path $side the ports can't be read" }
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc worst_design_slack {delay} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    set worst none
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} { fail "slack '$slack' can't be read" }
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# figures of the ports, overall and by interface; the overall ones must exist
proc port_figures {} {
    set figures {}
    foreach {name side direction} {input from input output to output} {
        foreach {check delay} {setup max hold min} {
            set value [worst_slack $delay $side [data_ports $direction]]
            if {$value eq "none"} { fail "no constrained path $side an $direction port for $check" }
            dict set figures $name.$check $value
        }
    }
    foreach {interface patterns} $::interfaces {
        foreach {name side direction} {input from input output to output} {
            set ports [data_ports $direction $patterns]
            if {![llength $ports]} continue
            foreach {check delay} {setup max hold min} {
                dict set figures $interface.$name.$check [worst_slack $delay $side $ports]
            }
        }
    }
    return $figures
}

proc write_figures {file figures} {
    set handle [open $file.new w]
    dict for {name value} $figures {
        if {[string is double -strict $value]} { set value [format %.3f $value] }
        puts $handle "$name $value"
    }
    close $handle
    file rename -force $file.new $file
}

proc read_figures {file} {
    need_file $file
    set handle [open $file]
    set figures {}
    foreach line [split [string trim [read $handle]] \n] {
        if {[llength $line] != 2} { fail "$file: line '$line' can't be read" }
        dict set figures {*}$line
    }
    close $handle
    return $figures
}
