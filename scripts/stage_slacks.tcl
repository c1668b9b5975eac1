# ==============================================================================
# stage_slacks.tcl : setup slack of each endpoint as a stage sees it
# ==============================================================================

source [file dirname [info script]]/../flow/common.tcl

set stage $::env(STAGE)
set out   $::env(CHECK_DIR)/${stage}_slacks.tsv
file mkdir $::env(CHECK_DIR)

read_technology
read_db $build_dir/$stage.odb
read_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------------------------
# Clocks and constraints of the stage
# ------------------------------------------------------------------------------
# The stage's own constraints are read, with the allowances that the flow
# makes before the tree, and scan_en is held low as in the functional mode
# that sign-off times. From the clock tree on, the port budgets follow the
# built tree, as they do in the stage itself.
if {$stage ne "4_place"} {
    set ::clock_tree_built 1
}
read_constraints flow
set_case_analysis 0 [get_ports scan_en]
if {$stage ne "4_place"} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Parasitics of the stage
# ------------------------------------------------------------------------------
# Global routes are not kept in the database, so they are made again here.
if {$stage eq "6_groute"} {
    global_route
    flow_hook groute_estimates
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Worst path to each endpoint, in ps
# ------------------------------------------------------------------------------
set handle [open $out w]
puts $handle "# $stage [file normalize $build_dir/$stage.odb]"
set count 0
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
    puts $handle "[get_full_name [$end pin]]\t[format %.2f [expr {[$end slack] * 1e12}]]"
    incr count
}
puts $handle "# end $count"
close $handle
puts "stage_slacks: $count endpoints of $stage written to $out"
