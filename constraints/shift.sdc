set clk_period 40.0
source constraints/clocks.sdc

# scan shift: flops load their scan input, clock gates open
set_case_analysis 1 [get_ports scan_en]
# scan shift: resets from rst_n
set_case_analysis 1 [get_ports test_mode]

source constraints/interface.sdc
source constraints/crossings.sdc
