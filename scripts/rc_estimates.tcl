# ==============================================================================
# rc_estimates.tcl : pre-route parasitics of the final layout
# ==============================================================================

source [file dirname [info script]]/../flow/common.tcl

set stage $::env(STAGE)
file mkdir $::env(CHECK_DIR)

read_technology
read_db $build_dir/$stage.odb
read_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_constraints flow
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Estimates, as placement and global routing make them
# ------------------------------------------------------------------------------
estimate_parasitics -placement -spef_file $::env(CHECK_DIR)/placement.spef

global_route
flow_hook groute_estimates
estimate_parasitics -global_routing -spef_file $::env(CHECK_DIR)/global_route.spef
