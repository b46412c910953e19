# Repair of the ECO on extracted wires, with the margins that the ECO's
# settings give. Cells that the flow script holds keep their size and place.
repair_routed_timing \
    -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin $::env(ECO_HOLD_MARGIN) \
    -fill_share 0.012 \
    -repair_args [list -skip_pin_swap] \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
