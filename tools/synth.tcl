set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(SYNTH_THREADS)

# slow corner, the macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# wire loads from the layers, not from the library
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# scan flops come in layout; latches and delay cells are not wanted here
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# registers stay as written, so that equivalence and scan see them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# enables become gates wherever the clock allows
set_clock_gating -cells sg13g2_slgcp_1

# Logic is optimised across the module borders and grouped back into the
# modules, and the netlist is written flat with every cell named after its
# unit (u_lag_array._123_), for reports and placement by unit.
set_keep_hierarchy -all -across
set_flatten_separator .

read_rtl -top bmr {*}$::env(RTL_FILES)
read_sdc -read_dir constraints -read_dir /opt/signoff $::env(SYNTH_SDC)

# gatesyn keeps the multiplexer of every enable whose registers sit behind a
# reset that it cannot time, and it takes neither a reset under a delay
# limit nor one that test_mode selects under case analysis as timed. The
# resets and test_mode are timed as plain inputs here, so that those enables
# become clock gates.
unset_case_analysis [get_ports test_mode]
unset_path_exceptions -from [get_ports {rst_n reg_rst_n trst_n}]
set_input_delay -clock clk 0.0 [get_ports {rst_n test_mode}]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
set_input_delay -clock tck 0.0 [get_ports trst_n]

synthesize -stages $out/stages
write_hints $out/hints
report_results
report_checks -path_count 5

write_netlist -flat -paths $out/synth.v
write_register_record $out/registers.tsv
write_cell_counts -netlist $out/synth.v -top bmr $out/cells.txt

# totals with and without buffers
set total 0
set buffers 0
set counts [open $out/cells.txt]
foreach line [split [read $counts] \n] {
    if {[regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count cell]} {
        if {$cell eq "cells"} continue
        incr total $count
        if {[string match sg13g2_buf_* $cell]} { incr buffers $count }
    }
}
close $counts
set summary [open $out/synth_cells.txt w]
puts $summary "cells $total"
puts $summary "buffers $buffers"
puts $summary "cells without buffers [expr {$total - $buffers}]"
close $summary
