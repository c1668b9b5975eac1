# ==============================================================================
# views.tcl : abstract, timing views, netlist and parasitics
# ==============================================================================

source [file dirname [info script]]/common.tcl

set view_source $::env(VIEW_SOURCE)
set view_dir    $::env(VIEW_DIR)
set view_part   [expr {[info exists ::env(VIEW_PART)] ? $::env(VIEW_PART) : "layout"}]
set view_mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set routed      [expr {[string match {[78]_*} $view_source]}]
set with_tree   [expr {![string match {[1-4]_*} $view_source]}]

read_technology
read_db $build_dir/$view_source.odb
set block [ord::get_db_block]
read_rc

if {$view_part eq "liberty"} {
    # The model counts a port's driving cell into every arc of that port, so
    # the views are timed from a copy of the constraints without drivers.
    # The functional view keeps the plain name, and other modes add theirs.
    set view_name  [expr {$view_mode eq "func" ? $corner : "${view_mode}_$corner"}]
    set source_sdc $::env(SDC_DIR)/${level}_$view_mode.sdc
    set view_sdc   $view_dir/${level}_views_$view_name.sdc
    set input  [open $source_sdc]
    set output [open $view_sdc w]
    foreach text [split [read $input] \n] {
        if {![string match *set_driving_cell* $text]} {
            puts $output $text
        }
    }
    # The model writer leaves out exceptions given with -to, which would leave
    # the top's scan inputs timed for setup in functional mode. Every endpoint
    # of those inputs is a scan data pin that the constraints take out of setup,
    # so the exception is restated from the ports.
    if {$level eq "rae" && $view_mode eq "func"} {
        puts $output {set_false_path -setup -from [get_ports scan_in*]}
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
    write_timing_model -library_name ${level}_$view_name $view_dir/${level}_$view_name.lib
} else {
    # The top's supply pins are its bumps. Each becomes a square of the M9
    # strap's width at a point that the power grid stage wrote for the drop
    # analysis, in place of the whole strap.
    if {$level eq "rae"} {
        source $build_dir/reports/power_sources.tcl
        set half  [expr {[dbu $pdn_m9_width] / 2}]
        set layer [[ord::get_db_tech] findLayer $pdn_pin_layer]
        foreach net_name {VDD VSS} {
            set bterm [$block findBTerm $net_name]
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
            set bpin [odb::dbBPin_create $bterm]
            foreach point [lsort -real -index 1 [lsort -real -index 2 $power_sources($net_name)]] {
                lassign $point point_layer x y
                if {$point_layer ne $pdn_pin_layer} {
                    error "bump of $net_name on $point_layer, not on $pdn_pin_layer"
                }
                set x [dbu $x]
                set y [dbu $y]
                odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] \
                    [expr {$x + $half}] [expr {$y + $half}]
            }
            $bpin setPlacementStatus FIRM
        }
    }
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
    write_verilog $view_dir/$level.v
    if {$routed} {
        extract_parasitics -ext_model_file [tech RCX_RULES]
        write_spef $view_dir/$level.spef
    }
}
