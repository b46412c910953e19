source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set report_dir $::env(ECO_REPORT_DIR)

source $flow_dir/global_route.tcl
source $flow_dir/routing.tcl

# names come from the netlist, where the database drops the escape and
# keeps the bus brackets escaped
proc eco_name {kind name} {
    set block [ord::get_db_block]
    set plain [string trimleft $name \\]
    foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    error "ECO: no [string tolower $kind] $name"
}

set ::eco_touched [dict create]
proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "ECO: net $name exists" }
    odb::dbNet_create [ord::get_db_block] $name
    dict set ::eco_touched $name 1
}

proc eco_connect {inst_name pin net_name} {
    set inst [eco_name Inst $inst_name]
    set net [eco_name Net $net_name]
    # the spares are dont_touch, which also bars a change of their pins
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: no pin $inst_name/$pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::eco_touched [$old getName] 1
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    dict set ::eco_touched [$net getName] 1
}

# cells, their masters and places as the base left them
set cells_before [open $report_dir/cells_before.txt w]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $cells_before "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
}
close $cells_before

global_route -start_incremental
source $::env(ECO_CHANGES)

# Every net that the change leaves alone is held, so that the router
# neither rips it up nor moves it aside.
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $::eco_touched [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
set rerouted 0
foreach name [lsort [dict keys $::eco_touched]] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
utl::report "ECO: nets routed again: $rerouted, held: [llength $held_nets]"
set touched_file [open $report_dir/nets_rerouted.txt w]
puts $touched_file [join [lsort [dict keys $::eco_touched]] \n]
close $touched_file
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

set_propagated_clock [all_clocks]
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
foreach net $held_nets { $net setDoNotTouch 0 }
global_connect
check_antennas -report_file $report_dir/antennas.log

set cells_after [open $report_dir/cells_after.txt w]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $cells_after "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
}
close $cells_after
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
