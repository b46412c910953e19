set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The cells are timed by the platform's Liberty, as in the flow and at
# sign-off. The PDK's own copy is a later revision and reads slower.
set corner $::env(CORNER)
set liberty [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_liberty [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$liberty.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_liberty.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_liberty.lib

# An unrouted stage is timed from the database, because a DEF without wires
# gives the clock tree other estimates than those that the flow repaired on.
set layout $::env(STAGE_LAYOUT)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    read_def $layout
}

# constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
if {$::env(PARASITICS) eq "extracted"} {
    # options of the extractor that the tool layer adds, if any
    set extract_args {}
    if {[info exists ::env(EXTRACT_ARGS)]} {
        set extract_args $::env(EXTRACT_ARGS)
    }
    extract_parasitics {*}$extract_args -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# SRAM read data, macro DOUT to its read register
set read_data [get_pins *.u_macro/*_DOUT*]
group_path -name sram_read -through $read_data

set out $::env(REPORT_DIR)/$corner
file mkdir $out
report_worst_slack -max -digits 3 > $out/setup.rpt
report_tns -max -digits 3 >> $out/setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $out/setup.rpt
report_worst_slack -min -digits 3 > $out/hold.rpt
report_tns -min -digits 3 >> $out/hold.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $out/hold.rpt
report_checks -path_delay max -path_group sram_read -format full_clock_expanded -digits 3 > $out/sram_read.rpt
report_clock_skew -digits 3 > $out/clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
