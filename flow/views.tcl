# ==============================================================================
# views.tcl : abstract, timing views, netlist and parasitics
# ==============================================================================

source [file dirname [info script]]/common.tcl

set view_source $::env(VIEW_SOURCE)
set view_dir    $::env(VIEW_DIR)
set view_part   [expr {[info exists ::env(VIEW_PART)] ? $::env(VIEW_PART) : "layout"}]
set routed      [expr {[string match {[78]_*} $view_source]}]

read_technology
read_db $build_dir/$view_source.odb
set block [ord::get_db_block]
read_rc

if {$view_part eq "liberty"} {
    # The constraints leave out the clock driver under SDC_VIEWS, since the
    # model would count its delay into every arc.
    set ::env(SDC_VIEWS) 1
    read_constraints func

    if {$routed} {
        set_propagated_clock [all_clocks]
        read_spef $view_dir/$level.spef
    } else {
        if {[string match {[56]_*} $view_source]} {
            set_propagated_clock [all_clocks]
        }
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
