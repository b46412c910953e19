set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(PLACE_DEF)

# Views are drawn inside the GUI, which fills its heat maps only there.
proc draw_pictures {} {
    set out $::env(PICTURE_DIR)

    # placed cells and macros, without the grid
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 1600 $out/placement.png

    # placement density, whole block and lane band
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 20
    gui::set_heatmap Placement GridY 20
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement rebuild
    save_image -width 1600 $out/density.png

    # the lane band runs from the south edge to the top of the current row
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set top 0
    foreach inst [$block getInsts] {
        if {[string match u_slot_mem.u_slot*_cur_* [$inst getName]] && [[$inst getMaster] isBlock]} {
            set top [expr {max($top, [[$inst getBBox] yMax])}]
        }
    }
    set width [expr {[[$block getDieArea] xMax] / double($units)}]
    save_image -area [list 0 0 $width [expr {$top / double($units) + 10.0}]] -width 1600 $out/lane_band_density.png
}

gui::show draw_pictures false
