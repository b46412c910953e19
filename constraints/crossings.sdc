# Register port into clk: the master holds reg_write, reg_addr and
# reg_wdata until reg_ack rises, and reg_req reaches the access only after
# its two-flop synchronizer. The bound keeps the data within one clk period
# of the request, on top of the port budget spent outside.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] [expr {$register_budget + $clk_period}]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Register port back to reg_clk: the acknowledge passes a two-flop
# synchronizer, and the read data is held from before it rises until
# reg_req falls, so one clk period bounds both.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# BIST request from the TAP: held until acknowledged, and synchronized by
# two flops in clk, so one clk period bounds it.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST status to the TAP: acknowledge, running and done pass a two-flop
# synchronizer, and the fail word is read only while the synchronized done
# is high, so one clk period bounds them.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
