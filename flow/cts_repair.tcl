# Port delays count from the mean arrival at the registers, which exists
# only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
