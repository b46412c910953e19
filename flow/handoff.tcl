set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

proc read_lines {file} {
    set handle [open $file]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    return $lines
}

# line range of each setup and recovery group of the ports, a dict of port
# (a bus without its bit) and capturing clock pattern
proc check_groups {lines ports} {
    set groups {}
    set pin ""
    set first -1
    set index -1
    foreach line $lines {
        incr index
        if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} continue
        if {$line eq "      timing() \{"} {
            set first $index
            set related ""
            set type ""
        } elseif {$first >= 0} {
            regexp {^        related_pin : "([^"]+)";$} $line -> related
            regexp {^        timing_type : (\w+);$} $line -> type
            if {$line ne "      \}"} continue
            regsub {\[\d+\]$} $pin {} port
            if {[dict exists $ports $port] && [string match [dict get $ports $port] $related]
                    && [regexp {^(setup|recovery)_} $type]} {
                set key [list $pin $related $type]
                if {[dict exists $groups $key]} { error "two $type checks of $pin against $related" }
                dict set groups $key [list $first $index]
            }
            set first -1
        }
    }
    return $groups
}

proc table_templates {lines} {
    set templates {}
    set name ""
    set index -1
    foreach line $lines {
        incr index
        if {[regexp {^  lu_table_template\((\w+)\) \{$} $line -> name]} {
            set body [list $line]
        } elseif {$name ne ""} {
            lappend body $line
            if {$line eq "  \}"} {
                dict set templates $name $body
                set name ""
                set last $index
            }
        }
    }
    if {![dict size $templates]} { error "no table templates" }
    return [list $templates $last]
}

# the written model with the checks of the ports replaced by those of the
# ideal one, whose templates are renamed
proc splice_checks {written ideal ports out} {
    set lines [read_lines $written]
    set ideal_lines [read_lines $ideal]
    set groups [check_groups $lines $ports]
    set ideal_groups [check_groups $ideal_lines $ports]
    if {![dict size $groups]} { error "$written has no setup or recovery check of [dict keys $ports]" }
    if {[lsort [dict keys $groups]] ne [lsort [dict keys $ideal_groups]]} {
        error "the checks of [dict keys $ports] differ between the models with propagated and ideal clocks"
    }
    lassign [table_templates $ideal_lines] templates -
    lassign [table_templates $lines] - last_template

    set used {}
    set starts {}
    dict for {key range} $groups {
        set body [join [lrange $ideal_lines {*}[dict get $ideal_groups $key]] \n]
        foreach {- name} [regexp -all -inline {\((\w+)\) \{} $body] {
            if {$name eq "scalar"} continue
            if {![dict exists $templates $name]} { error "$ideal has no template $name" }
            dict set used $name 1
        }
        regsub -all {\((\w+)\)(?= \{)} $body {(ideal_\1)} body
        regsub -all {\(ideal_scalar\)} $body {(scalar)} body
        dict set starts [lindex $range 0] [list [lindex $range 1] $body]
    }

    set handle [open $out.new w]
    set skip -1
    set index -1
    foreach line $lines {
        incr index
        if {$index <= $skip} continue
        if {[dict exists $starts $index]} {
            lassign [dict get $starts $index] skip body
            puts $handle $body
            continue
        }
        puts $handle $line
        if {$index == $last_template} {
            foreach name [dict keys $used] {
                puts $handle [regsub {\((\w+)\)} [join [dict get $templates $name] \n] {(ideal_\1)}]
            }
        }
    }
    close $handle
    file rename -force $out.new $out
    puts "[dict size $groups] setup and recovery checks of [join [dict keys $ports] {, }] taken from the model with ideal clocks"
}

# one corner a session, so that no view takes another corner's delays
set liberty [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_liberty [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$liberty.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_liberty.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_liberty.lib
read_db $::env(DATABASE)

# Every session times the wires of the SPEF that the slow corner writes. The
# router's extraction alone leaves timing without wire delay, which put the
# clock tree paths of the views of run o3 about 0.7 ns short.
source $platform/setRC.tcl
set spef $out/bmr.spef
if {$::env(VIEWS) eq "all"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# constraints of the built tree, without the port drivers; the wires are read
# first, because the port delays count from a register chosen by its arrival
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

if {$::env(VIEWS) eq "constraints"} {
    write_sdc -no_timestamp $out/bmr_$::env(MODE).sdc
    exit
}

# the func views keep the names of release 1.0
set view [expr {$::env(MODE) eq "func" ? "bmr_$corner" : "bmr_$::env(MODE)_$corner"}]
write_timing_model -library_name $view -cell_name bmr $out/$view.lib.propagated

if {$::env(VIEWS) eq "all"} {
    write_verilog $out/bmr.v
    write_abstract_lef -bloat_occupied_layers $out/bmr.lef
}

# The block bounds the register port's inputs into clk and every reset by a
# maximum delay without clock latency, but the model writer takes the
# capturing register's clock latency off each check, so the views read them
# up to one insertion delay optimistic. Their setup and recovery checks are
# taken from a second model written with ideal clocks, which counts no
# latency. Their hold and removal checks stay as written, because the block
# times none.
set latency_free {reg_req clk reg_write clk reg_addr clk reg_wdata clk rst_n * reg_rst_n * trst_n *}
unset_propagated_clock [all_clocks]
write_timing_model -library_name $view -cell_name bmr $out/$view.lib.ideal
splice_checks $out/$view.lib.propagated $out/$view.lib.ideal $latency_free $out/$view.lib
file delete $out/$view.lib.propagated $out/$view.lib.ideal
