set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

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
write_timing_model -library_name $view -cell_name bmr $out/$view.lib

if {$::env(VIEWS) eq "all"} {
    write_verilog $out/bmr.v
    write_abstract_lef -bloat_occupied_layers $out/bmr.lef
}
