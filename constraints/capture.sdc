set clk_period 40.0
source constraints/clocks.sdc

# scan capture: flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# scan capture: resets from rst_n, SRAM read registers load their scan input
set_case_analysis 1 [get_ports test_mode]

source constraints/interface.sdc
source constraints/crossings.sdc
