create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
create_clock -name tck -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
