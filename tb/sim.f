-DFUNCTIONAL
--timescale 1ns/1ps
rtl/bmr_pkg.sv
rtl/bmr.sv
rtl/reset_sync.sv
rtl/sync2.sv
rtl/clock_gate.sv
rtl/sram_sp.sv
rtl/sram_tp.sv
rtl/slot_mem.sv
rtl/ingest.sv
rtl/slot_ctrl.sv
rtl/lag_array.sv
rtl/lag_lane.sv
rtl/peak_pick.sv
rtl/interpolate.sv
rtl/shift_apply.sv
rtl/cordic.sv
rtl/phase_hist.sv
rtl/phase_correct.sv
rtl/egress.sv
rtl/regs.sv
rtl/reg_port.sv
rtl/tap.sv
rtl/mbist.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tb/models/sg13g2_slgcp_1.v
tb/bmr_ref_pkg.sv
tb/bmr_tb.sv
