set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(ROUTED_DEF)

# cells that the ECO added, from its report
set added {}
set handle [open $::env(ECO_ADDED)]
foreach line [split [read $handle] \n] {
    if {[llength $line] >= 2} { lappend added [lindex $line 0] }
}
close $handle

proc draw_changes {} {
    global added
    set block [ord::get_db_block]
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/Metal1" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $added {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { gui::highlight_inst $name 0 }
    }
    save_image -width 1600 $::env(PICTURE_DIR)/eco.png
    save_image -width 800 $::env(PICTURE_DIR)/eco_small.png
}

gui::show draw_changes false
