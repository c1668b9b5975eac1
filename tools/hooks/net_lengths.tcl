# ==============================================================================
# net_lengths.tcl : length bound of the far row's output nets (layout tool)
# ==============================================================================
# The routers route nets under a length bound first and give way with them
# last. The flow gives the nets and the bound.
set_net_routing -max_length $::far_row_max_length_um $::far_row_nets
