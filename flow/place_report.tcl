set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_def $::env(PLACE_DEF)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# SRAM read data, macro DOUT to its read register
set read_data {}
foreach pin [get_pins *.u_macro/*_DOUT*] { lappend read_data $pin }
group_path -name sram_read -through $read_data

set out $::env(REPORT_DIR)
report_design_area > $out/area.rpt
report_worst_slack -max -digits 3 > $out/setup.rpt
report_tns -digits 3 >> $out/setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $out/setup.rpt
report_checks -path_delay max -path_group sram_read -group_path_count 10 -digits 3 > $out/sram_read.rpt
report_checks -path_delay max -path_group sram_read -group_path_count 640 -endpoint_path_count 1 -format end -digits 3 >> $out/sram_read.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# congestion of a first global route, before the clock tree
source flow/routing.tcl
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
