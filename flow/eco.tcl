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
source $flow_dir/scan_nets.tcl
source $flow_dir/eco_scan.tcl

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

# Repair on extracted wires, by the router's own command, may size and
# buffer only the new cells and the nets that were routed again. Every other
# cell is held in size and place.
set new_cells [dict create]
foreach cell $eco_cells { dict set new_cells [lindex $cell 0] 1 }
foreach register $eco_registers { dict set new_cells [lindex $register 0] 1 }
set held [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} continue
    dict set held $inst [$inst getPlacementStatus]
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM COVER}} { $inst setPlacementStatus LOCKED }
}
# sign-off's on-chip variation, so that the repair reads hold on the new
# clock branch as the sign-off does
set_timing_derate -early 0.95
set_timing_derate -late 1.05
source $::env(ECO_REPAIR_TCL)
dict for {inst status} $held {
    $inst setDoNotTouch 0
    $inst setPlacementStatus $status
}
foreach net $held_nets { $net setDoNotTouch 0 }

# Hold into the new registers, read on wires from a SPEF at the fast
# corner. The repair above reads extracted wires without their delay, and
# took the hold of a check stage on the new clock branch as 0.19 ns better
# than the sign-off did (trial e0g). A delay cell goes before each D pin
# that lacks the margin, where setup has more than a nanosecond to spare.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_REPORT_DIR)/wires.spef
read_spef $::env(ECO_REPORT_DIR)/wires.spef
global_route -start_incremental
set pads 0
foreach register $eco_registers {
    set pin [get_pins "[lindex $register 0]/D"]
    for {set round 0} {$round < 3} {incr round} {
        if {[get_property $pin slack_min] >= $::env(ECO_PAD_HOLD_MARGIN) || [get_property $pin slack_max] < 1.0} break
        insert_buffer -load_pins $pin -buffer_cell $::env(ECO_PAD_CELL) -buffer_name eco1_hold_$pads -net_name eco1_hold_net_$pads
        set pad [[net_driver [[[$block findInst [lindex $register 0]] findITerm D] getNet]] getInst]
        $pad setPlacementStatus PLACED
        foreach iterm [$pad getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set eco_touched [[$iterm getNet] getName] 1 }
        }
        incr pads
    }
}
utl::report "hold pads before new registers: $pads"
dict for {inst status} $held {
    if {$status ni {FIXED LOCKED FIRM COVER}} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {inst status} $held { $inst setPlacementStatus $status }
global_connect
foreach net $held_nets { $net setDoNotTouch 1 }
global_route -end_incremental -congestion_report_file $::env(ECO_REPORT_DIR)/congestion_pads.rpt
detailed_route -output_drc $::env(ECO_REPORT_DIR)/route_drc_pads.rpt -droute_end_iter 64 -verbose 1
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
