# The north-south wires pass the SRAM rows only in their gaps, and the read
# registers crowd the pin edge of the current row. With the usual cuts for
# IHP (0.65 on Metal2, 0.5 on Metal3, 0.15 above) 1,564 tracks overflowed
# there, so only light cuts are made. They are set here, not in
# FASTROUTE_TCL, so that routability-driven placement does not read them.
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15
