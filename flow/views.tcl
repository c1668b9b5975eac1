# ==============================================================================
# views.tcl : abstract, timing views, netlist and parasitics
# ==============================================================================

source [file dirname [info script]]/common.tcl

set view_source $::env(VIEW_SOURCE)
set view_dir    $::env(VIEW_DIR)
set view_part   [expr {[info exists ::env(VIEW_PART)] ? $::env(VIEW_PART) : "layout"}]
set routed      [expr {[string match {[78]_*} $view_source]}]
set with_tree   [expr {![string match {[1-4]_*} $view_source]}]

read_technology
read_db $build_dir/$view_source.odb
set block [ord::get_db_block]
read_rc

if {$view_part eq "liberty"} {
    # The model counts a port's driving cell into every arc of that port, so
    # the views are timed from a copy of the constraints without drivers.
    set source_sdc $::env(SDC_DIR)/${level}_func.sdc
    set view_sdc   $view_dir/${level}_views_$corner.sdc
    set input  [open $source_sdc]
    set output [open $view_sdc w]
    foreach text [split [read $input] \n] {
        if {![string match *set_driving_cell* $text]} {
            puts $output $text
        }
    }
    close $input
    close $output

    if {$with_tree} {
        set ::clock_tree_built 1
    }
    read_sdc $view_sdc
    if {$with_tree} {
        set_propagated_clock [all_clocks]
    }
    if {$routed} {
        read_spef $view_dir/$level.spef
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
} else {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
    write_verilog $view_dir/$level.v
    if {$routed} {
        extract_parasitics -ext_model_file [tech RCX_RULES]
        write_spef $view_dir/$level.spef
    }
}
