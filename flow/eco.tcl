source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
source $flow_dir/scan_nets.tcl

set start_cells [dict create]
foreach inst [$block getInsts] { dict set start_cells [$inst getName] 1 }

# routing layers and capacity as in the flow
source $flow_dir/global_route.tcl
source $flow_dir/routing.tcl

# Fillers give way where the new cells need room and are laid again at the
# end. Those that come back in the same place keep their names.
set fillers [open $::env(ECO_REPORT_DIR)/fillers_before.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        puts $fillers "[$inst getName] [[$inst getMaster] getName] $x $y"
    }
}
close $fillers
remove_fillers

set eco_touched [dict create]
global_route -start_incremental
source $flow_dir/eco_patch.tcl

# Wires of every net whose pins changed are routed again. The other nets
# are held, so that the router neither takes them up around the congestion
# nor moves them to make way, which cost a path of the lane band 0.27 ns in
# trial e0f.
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $eco_touched [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
set rerouted 0
foreach name [lsort [dict keys $eco_touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
utl::report "nets routed again: $rerouted"
set touched_file [open $::env(ECO_REPORT_DIR)/nets_rerouted.txt w]
puts $touched_file [join [lsort [dict keys $eco_touched]] \n]
close $touched_file
global_route -end_incremental -congestion_report_file $::env(ECO_REPORT_DIR)/congestion.rpt

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(ECO_REPORT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(RESULTS_DIR)/5_eco_route.odb
foreach net $held_nets { $net setDoNotTouch 0 }

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(ECO_REPORT_DIR)/antennas.log
# cells that the ECO added, fillers aside, for the record and the picture
set added [open $::env(ECO_REPORT_DIR)/cells_added.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    puts $added "[$inst getName] [[$inst getMaster] getName] $x $y"
}
close $added
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
