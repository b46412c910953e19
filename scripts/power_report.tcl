set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

read_verilog $::env(POWER_NETLIST)
link_design bmr

read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The routed netlist is written without fill and antenna cells, so the
# extraction names antenna diodes that are not found here. The report step
# allows those warnings and no others.
read_spef $::env(POWER_SPEF)

# activity at every pin of the netlist, from one window of the testbench
read_saif -scope bmr $::env(POWER_SAIF)

set out $::env(POWER_OUT)
report_activity_annotation > $out.annotation
report_power -digits 6 > $out.power
