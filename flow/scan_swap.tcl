set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

source [file join [file dirname [info script]] scan_nets.tcl]

set scan_en [$block findNet scan_en]
set test_mode [$block findNet test_mode]

# In test_mode the SRAM read registers load their scan input, so that no
# unknown from a macro reaches a chain in capture.
set read_enable [odb::dbNet_create $block scan_read_enable]
set read_gate [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] scan_read_gate]
[$read_gate findITerm A] connect $scan_en
[$read_gate findITerm B] connect $test_mode
[$read_gate findITerm X] connect $read_enable

set swapped [dict create clk 0 reg_clk 0 read 0]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue
    # the TAP on tck stays out of the chains
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain ni {clk reg_clk}} continue

    set name [$inst getName]
    set read_register [reads_macro $inst]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    if {$read_register} {
        [$scan findITerm SCE] connect $read_enable
        dict incr swapped read
    } else {
        [$scan findITerm SCE] connect $scan_en
    }
    dict incr swapped $domain
}

# inferred clock gates open in shift
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set enable [$inst findITerm SCE]
    if {[tied_low [$enable getNet]]} {
        $enable disconnect
        $enable connect $scan_en
        incr gates
    }
}

utl::report "scan flops: [dict get $swapped clk] on clk, [dict get $swapped reg_clk] on reg_clk, [dict get $swapped read] SRAM read registers among them"
utl::report "clock gates with their test enable joined to scan_en: $gates"
