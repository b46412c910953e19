# setup repair on placed wires, then legal again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_pin_swap
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
