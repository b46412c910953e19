# Release 2.1 on the spares of release 2.0: ERROR bit 2 (output held) and
# the version words. One spare a line: its name inside the cluster, the
# cluster, then pin=net. Nets named eco_* are new; the others are nets of
# the routed 2.0 netlist. "load INSTANCE PIN NET" moves a 2.0 input pin to
# a new net, after the old gate that drove it.
#
# flag: next = held | (flag & ~(write & address 3 & wdata[2])), where held
# is the inverse of the egress unit's buffered load enable (net13436, which
# is ~out_tvalid | out_tready)
nand2_1_b1  spare_11  A=_0206_ B=_1929_ Y=eco_clear_data_n
nand2_1_b2  spare_11  A=_0077_ B=net11387 Y=eco_write_n
o21ai_1_b1  spare_00  A1=eco_clear_data_n A2=eco_write_n B1=spare_00_sdfrbp_1_a1_scan Y=eco_keep_n
nand2_1_b1  spare_00  A=net13436 B=eco_keep_n Y=eco_flag_next
sdfrbp_1_a1 spare_00  D=eco_flag_next
register    spare_00_sdfrbp_1_a1 u_regs.error[2]

# ERROR read: bit 2 = old | (address 3 & flag)
a21oi_1_b1  spare_11  A1=_1929_ A2=spare_00_sdfrbp_1_a1_scan B1=\u_reg_port._121_ Y=eco_read2_n
inv_1_b1    spare_11  A=eco_read2_n Y=eco_read2
load \u_reg_port.rdata_hold[2]$_DFFE_PP_ D eco_read2

# VERSION read: bit 0 = old | address 7
nor2_1_b1   spare_11  A=\u_reg_port._109_ B=\u_reg_port._147_ Y=eco_read0_n
inv_1_b2    spare_11  A=eco_read0_n Y=eco_read0
load \u_reg_port.rdata_hold[0]$_DFFE_PP_ D eco_read0

# IDCODE capture: bits 28 and 29 AND state[2], bit 30 OR its inverse
# (\u_tap._015_, the capture select); A0 of the mux stays on its tie
mux2_1_b1   spare_47  A1=\u_tap._150_ S=net22957 X=eco_id28
load \u_tap.dr[28]$_DFFE_PP_ D eco_id28
inv_1_b1    spare_47  A=\u_tap._151_ Y=eco_id29_n
nor2_1_b1   spare_47  A=eco_id29_n B=\u_tap._015_ Y=eco_id29
load \u_tap.dr[29]$_DFFE_PP_ D eco_id29
nor2_1_b2   spare_47  A=\u_tap._152_ B=\u_tap._015_ Y=eco_id30_n
inv_1_b2    spare_47  A=eco_id30_n Y=eco_id30
load \u_tap.dr[30]$_DFFE_PP_ D eco_id30
