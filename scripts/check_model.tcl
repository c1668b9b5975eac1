# ==============================================================================
# check_model.tcl : port slack of a level's layout or its model
# ==============================================================================

set model_dir $::env(MODEL_DIR)
set part      $::env(MODEL_PART)
set corner    $::env(CORNER)
set mode      $::env(MODEL_MODE)
set groups    $::env(MODEL_GROUPS)
set level     [expr {[info exists ::env(MODEL_LEVEL)] ? $::env(MODEL_LEVEL) : "rae"}]

set_thread_count $::env(THREADS)
file mkdir $model_dir

proc need {path} {
    if {$path eq "" || ![file exists $path]} {
        error "model check: missing input '$path'"
    }
    return $path
}

proc tech {name} {
    if {![info exists ::env(TECH_$name)] || $::env(TECH_$name) eq ""} {
        error "model check: technology set-up gives no TECH_$name"
    }
    return $::env(TECH_$name)
}

set sdc [need $::env(MODEL_SDC)]
if {$part eq "layout"} {
    # The slice's SRAM views are read with the kit's cells below.
    switch $level {
        rae {
            set netlist    $::env(TOP_NETLIST)
            set parasitics $::env(TOP_SPEF)
            set block_libs [list $::env(SLICE_LIB)]
        }
        rae_slice {
            set netlist    $::env(SLICE_NETLIST)
            set parasitics $::env(SLICE_SPEF)
            set block_libs {}
        }
        default {
            error "model check: unknown level $level"
        }
    }
    set inputs [list [need $netlist] [need $parasitics]]
    foreach lib $block_libs {
        lappend inputs [need $lib]
    }
} elseif {$part eq "model"} {
    set layout_report [need $model_dir/layout_${mode}_$corner.rpt]
    set inputs [list [need $::env(MODEL_LIB)] [need $::env(MODEL_WRAPPER)] $layout_report]
} else {
    error "model check: unknown part $part"
}

set report $model_dir/${part}_${mode}_$corner.rpt
set handle [open $report w]
puts $handle "model check: $part, mode $mode, corner $corner"
puts $handle "\n==== inputs"
foreach path [concat $inputs $sdc] {
    puts $handle $path
}
close $handle

proc line {text} {
    set handle [open $::report a]
    puts $handle $text
    close $handle
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lib [concat [tech LIB_$corner] [tech MACRO_LIBS_$corner]] {
    read_liberty [need $lib]
}

if {$part eq "layout"} {
    foreach lib $block_libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $level
    read_spef $parasitics

    # The port budgets count from the tree's mean arrival, which needs the
    # parasitics read first.
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} else {
    read_liberty $::env(MODEL_LIB)
    read_verilog $::env(MODEL_WRAPPER)
    link_design ${level}_model
    read_sdc $sdc
}

# ------------------------------------------------------------------------------
# Clock reference
# ------------------------------------------------------------------------------
# The budgets count from the clock arrival at a reference register near the
# mean of the level's registers, early or late as each check takes it. The model
# has no registers, so its port delays are moved by the arrivals that the
# layout gives at that register.
set clock_name [get_name [lindex [all_clocks] 0]]

if {$part eq "layout"} {
    set reference [lindex [at_mean_arrival $clock_name] end]
    with_output_to_variable text {report_arrival $reference}
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "model check: no clock arrival at [get_full_name $reference]"
    }
} else {
    set_propagated_clock [all_clocks]
    set early ""
    set handle [open $layout_report]
    foreach text [split [read $handle] \n] {
        regexp "^$clock_name +reference early (-?\[0-9.\]+) late (-?\[0-9.\]+)" $text -> early late
    }
    close $handle
    if {$early eq ""} {
        error "model check: $layout_report gives no reference arrival of $clock_name"
    }
}

line "\n==== clocks"
line [format "%-10s reference early %.1f late %.1f" $clock_name $early $late]

# Slack offset of the model's paths: an input starts at the reference, and
# an output is required relative to it.
if {$part eq "layout"} {
    set offset(from,max) 0.0
    set offset(from,min) 0.0
    set offset(to,max)   0.0
    set offset(to,min)   0.0
} else {
    set offset(from,max) [expr {-$late}]
    set offset(from,min) $early
    set offset(to,max)   $early
    set offset(to,min)   [expr {-$late}]
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
# Paths as the timer reports them: slack, the credit for clock reconvergence,
# whether the endpoint is a latch that borrows time, and both ends.
proc report_paths {args} {
    with_output_to_variable text {report_checks {*}$args -digits 3}
    set paths {}
    foreach block [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
        set start ""
        set end   ""
        set slack ""
        set crpr  0.0
        regexp {^\s*(\S+)} $block -> start
        regexp {Endpoint: (\S+)} $block -> end
        regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $block -> slack
        regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $block -> crpr
        if {$start eq "" || $end eq "" || $slack eq ""} {
            error "model check: unparsed path report '[string range $block 0 200]'"
        }
        set borrows [string match "*time borrowed from endpoint*" $block]
        lappend paths [list $slack [expr {abs($crpr)}] $borrows $start $end]
    }
    return $paths
}

# A path into a latch that borrows time counts by the path that leaves the
# latch, because only that one can run out of time.
set search_depth 50

# A path from an input port to an output port (the reset's gated valid and
# ready ports) has a maximum delay without clock latency, so no reference
# arrival applies to it. Such paths are kept apart as the kind "through",
# and the clocked paths of a port are searched behind them.
proc group_worst {ports delay direction {kind clocked}} {
    global search_depth
    if {![llength $ports]} {
        return {}
    }
    set paths [report_paths -$direction $ports -path_delay $delay -sort_by_slack \
                   -group_path_count $search_depth -endpoint_path_count 5]
    set input_names [lmap port [all_inputs] {get_full_name $port}]
    set kept {}
    foreach path $paths {
        set from_port [expr {[lindex $path 3] in $input_names}]
        if {$direction eq "from" || ($kind eq "through") == $from_port} {
            lappend kept $path
        }
    }
    set worst {}
    set most_credit 0.0
    foreach path $kept {
        lassign $path slack crpr borrows start end
        if {$borrows} {
            set outputs [get_pins -of_objects [get_cells $end] -filter "direction == output"]
            set onward [lindex [lsort -real -index 0 [report_paths -through $outputs -path_delay $delay \
                                                          -sort_by_slack -group_path_count 1]] 0]
            if {![llength $onward]} {
                error "model check: no path leaves the latch $end"
            }
            lassign $onward slack crpr
            set end "$end -> [lindex $onward 4]"
        }
        # The model has no reconvergence credit, so the path that it must
        # match is the one with the least slack once that credit is taken off.
        if {![llength $worst] || $slack - $crpr < [lindex $worst 0] - [lindex $worst 1]} {
            set worst [list $slack $crpr $start $end]
        }
        set most_credit [expr {max($most_credit, $crpr)}]
    }
    # Paths beyond the search have no less slack than the last one searched,
    # and no more credit than the most seen here is assumed for them.
    if {[llength $paths] >= $search_depth && [llength $worst] &&
        [lindex $worst 0] - [lindex $worst 1] > [lindex $paths end 0] - $most_credit} {
        error "model check: the $search_depth worst paths leave the worst slack undecided"
    }
    return $worst
}

set data_inputs [all_inputs -no_clocks]

line "\n==== groups"
line [format "%-10s %-9s %-5s %10s %8s  %s" group direction delay slack crpr "startpoint -> endpoint"]
foreach group $groups {
    set ports(from) {}
    set ports(to)   {}
    foreach port [get_ports -quiet $group] {
        if {[get_property $port direction] eq "output"} {
            lappend ports(to) $port
        } elseif {[lsearch -exact $data_inputs $port] >= 0} {
            lappend ports(from) $port
        }
    }
    foreach {direction name kind} {from input clocked to output clocked to through through} {
        foreach delay {max min} {
            set worst [group_worst $ports($direction) $delay $direction $kind]
            if {![llength $worst]} {
                line [format "%-10s %-9s %-5s %10s" $group $name $delay none]
                continue
            }
            lassign $worst slack crpr start end
            if {$kind eq "clocked"} {
                set slack [expr {$slack + $offset($direction,$delay)}]
            }
            line [format "%-10s %-9s %-5s %10.1f %8.1f  %s -> %s" $group $name $delay $slack $crpr $start $end]
        }
    }
}

line "\n==== end"
