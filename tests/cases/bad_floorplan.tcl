set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
set good [expr {[info exists ::env(GOOD_DEF)] ? $::env(GOOD_DEF) : "build/bmr/place.def"}]
set bad [expr {[info exists ::env(BAD_DEF)] ? $::env(BAD_DEF) : "build/bad_floorplan.def"}]
read_def $good
set block [ord::get_db_block]

# one reference SRAM turned to face south, on the same spot
set sram [$block findInst u_slot_mem.u_slot1_ref_even.u_macro]
lassign [list [[$sram getBBox] xMin] [[$sram getBBox] yMin]] x y
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation 0 0
$sram setLocation [expr {$x - [[$sram getBBox] xMin]}] [expr {$y - [[$sram getBBox] yMin]}]
$sram setPlacementStatus FIRM

# tdo moved to the north edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm tdo] getBPins] {
    foreach shape [$bpin getBoxes] {
        odb::dbBox_destroy $shape
    }
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer Metal2] 100000 [expr {[$die yMax] - 1000}] 100200 [$die yMax]
}

# chain 2 cut at its tenth flop, past any buffers on the way
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [next_flop [[$inst findITerm X] getNet]]
        }
    }
    error "no scan flop after [$net getName]"
}

set net [[$block findBTerm {scan_in[2]}] getNet]
for {set count 0} {$count < 10} {incr count} {
    set flop [next_flop $net]
    set net [[$flop findITerm Q] getNet]
}
[$flop findITerm SCD] disconnect

write_def $bad
