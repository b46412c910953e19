# Sign-off times the slow corner with 1.12 times the extracted capacitance,
# which took 0.56 ns from a path of weak drivers on long wires that the repair
# had left at +0.32 ns (run f2). A fill share of 0.012 puts 12% more wire
# capacitance on paths near the target. Pin swaps stay off, because rebuilt
# cones kept the equivalence check of the final netlist from finishing.
repair_routed_timing \
    -setup_margin $::env(ROUTED_SETUP_MARGIN) \
    -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -fill_share 0.012 \
    -repair_args [list -skip_pin_swap] \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
