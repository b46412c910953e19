set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(TREE_DEF)

set ::flow [file dirname [info script]]

# The heat map takes its data from a global route run inside the GUI, so the
# tree's database is routed there with the flow's layer settings.
proc draw_congestion {} {
    set out $::env(PICTURE_DIR)
    source $::flow/routing.tcl
    source $::flow/global_route.tcl
    global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 1600 $out/congestion.png
}

gui::show draw_congestion false
