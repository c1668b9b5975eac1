# ==============================================================================
# net_lengths.tcl : lengths and layers of the far row's nets (layout tool)
# ==============================================================================
# The routers route nets under a length bound first and give way with them
# last. The flow gives the nets, the bound and the layers.
set_net_routing -max_length $::far_row_max_length_um $::far_row_nets
set_net_routing -layers $::far_row_input_layers $::far_row_input_nets
