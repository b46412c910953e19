set clk_period 6.25
source constraints/clocks.sdc

# memory BIST at speed: scan shift off
set_case_analysis 0 [get_ports scan_en]
# memory BIST at speed: scan test off, resets through their synchronizers
set_case_analysis 0 [get_ports test_mode]

source constraints/interface.sdc
source constraints/crossings.sdc
