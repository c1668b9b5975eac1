# ==============================================================================
# eco_timing.tcl : the ECO layout timed on the sign-off's extraction
# ==============================================================================

source [file dirname [info script]]/common.tcl

set eco_dir    $::env(ECO_LAYOUT_DIR)
set spef_dir   $::env(ECO_SPEF_DIR)
set out        $eco_dir/reports/1_eco_slacks.tsv

# ------------------------------------------------------------------------------
# Layout, constraints and the sign-off's parasitics, corner by corner
# ------------------------------------------------------------------------------
# The routed repair's extraction reads long wires of the far row short, so the
# ECO is timed on the sign-off's SPEF of each corner instead.
read_technology $repair_corners
read_db $eco_dir/1_eco.odb
set ::clock_tree_built 1
read_constraints flow
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
foreach name $repair_corners {
    set spef $spef_dir/$name.spef
    if {![file exists $spef]} {
        error "missing sign-off parasitics $spef"
    }
    read_spef -corner $name $spef
}

# ------------------------------------------------------------------------------
# Worst setup and hold, and the worst path to each endpoint at SS, in ps
# ------------------------------------------------------------------------------
# Worst slack and total negative slack over the endpoints of one corner
proc corner_slacks {name delay} {
    set worst ""
    set total 0.0
    foreach end [sta::find_timing_paths -path_delay $delay -corner [sta::find_corner $name] \
                     -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total]
}

set report [open $eco_dir/reports/1_eco_timing.rpt w]
foreach name $repair_corners {
    foreach {delay label} {max setup min hold} {
        lassign [corner_slacks $name $delay] worst total
        puts $report [format "%-3s %-5s wns %8.2f ps  tns %10.2f ps" $name $label $worst $total]
    }
}
close $report
puts [exec cat $eco_dir/reports/1_eco_timing.rpt]

set handle [open $out w]
puts $handle "# 1_eco [file normalize $eco_dir/1_eco.odb] on [file normalize $spef_dir]"
set count 0
foreach end [sta::find_timing_paths -path_delay max -corner [sta::find_corner SS] \
                 -group_path_count 100000000 -endpoint_path_count 1] {
    puts $handle "[get_full_name [$end pin]]\t[format %.2f [expr {[$end slack] * 1e12}]]"
    incr count
}
puts $handle "# end $count"
close $handle
puts "eco_timing: $count endpoints written to $out"
