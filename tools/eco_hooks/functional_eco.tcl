# ==============================================================================
# functional_eco.tcl : patched netlist into the routed top
# ==============================================================================
# laypnr's update_netlist pairs registers, blocks and ports by name, brings in
# the gates whose signals change, connects new clock and scan pins to nets of
# the same signal nearby, and removes what no longer serves. follow_edits
# opens the incremental session before the edit, and then places the new
# cells, routes the changed nets and times the result on the given extraction.
set ::eco_open   [follow_edits]
set ::eco_nets   [update_netlist $::eco_netlist]
keep_port_buffers

# Setup of the new cones on placement estimates before they are routed,
# since the patched synthesis left them unrepaired
hold_released 1
estimate_parasitics -placement
repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap
hold_released 0

set ::eco_routed [follow_edits -detailed -extract_args $::extract_args]
global_route -end_incremental
puts "functional eco: $::eco_nets nets with other pins"
puts "functional eco: placed and routed $::eco_routed"

# Repair of the new cells alone: the released ones keep kind and place, and
# each round routes its changes again.
hold_released 1
repair_routed_timing -extract_args $::extract_args -skip_hold -more_rounds \
    -setup_margin $::eco_setup_margin \
    -design_args [list -slew_margin $::eco_slew_margin_pct]

begin_hold_repair
repair_routed_timing -extract_args $::extract_args \
    -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -design_args [list -slew_margin $::eco_slew_margin_pct]
end_hold_repair 1_eco
hold_released 0
