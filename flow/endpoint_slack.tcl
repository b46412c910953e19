set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set liberty [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_liberty [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$liberty.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_liberty.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_liberty.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(STAGE_LAYOUT)

set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set extract_args {}
if {[info exists ::env(EXTRACT_ARGS)]} {
    set extract_args $::env(EXTRACT_ARGS)
}
extract_parasitics {*}$extract_args -ext_model_file $platform/rcx_patterns.rules

# one line an endpoint, setup at the slow corner and hold at the fast one
set delay [dict get {slow max fast min} $corner]
report_checks -path_delay $delay -format end -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -digits 3 > $::env(SLACK_FILE)
