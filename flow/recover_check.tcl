# ==============================================================================
# recover_check.tcl : flavour swaps against the floors of one mode
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings_recover.tcl

set recover_dir $::env(RECOVER_DIR)
set spef_dir    $::env(RECOVER_SPEF_DIR)
set signoff_dir $::env(RECOVER_SIGNOFF_DIR)
set mode        $::env(RECOVER_MODE)

# ------------------------------------------------------------------------------
# Released layout in the mode, on the sign-off's parasitics
# ------------------------------------------------------------------------------
read_technology $repair_corners
read_db $::env(RECOVER_START)
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
foreach name $repair_corners {
    read_spef -corner $name $spef_dir/$name.spef
}

proc endpoint_slacks {corner delay} {
    set slacks [dict create]
    foreach end [sta::find_timing_paths -path_delay $delay -corner [sta::find_corner $corner] \
                     -group_path_count 100000000 -endpoint_path_count 1] {
        dict set slacks [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
    }
    return $slacks
}

proc signoff_slacks {corner delay} {
    set path $::signoff_dir/timing/$::mode/$corner/sta.tsv
    if {![file exists $path]} {
        error "missing sign-off timing $path"
    }
    set slacks [dict create]
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $delay} {
            set pin   [lindex $fields 5]
            set slack [expr {[lindex $fields 4] * 1e3}]
            if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
                dict set slacks $pin $slack
            }
        }
    }
    close $handle
    if {![dict size $slacks]} {
        error "no $delay slack in $path"
    }
    return $slacks
}

set base_setup [endpoint_slacks SS max]
set base_hold  [endpoint_slacks FF min]
set signoff_setup [signoff_slacks SS max]
set signoff_hold  [signoff_slacks FF min]

# ------------------------------------------------------------------------------
# Swaps of the stage, replayed
# ------------------------------------------------------------------------------
set changes $recover_dir/reports/recover_changes.rpt
if {![file exists $changes]} {
    error "missing $changes"
}
set handle [open $changes]
set replayed 0
while {[gets $handle line] >= 0} {
    if {![regexp {^swapped\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name from to]} {
        continue
    }
    set cell [get_cells $name]
    if {[get_property $cell ref_name] ne $from} {
        error "$name is [get_property $cell ref_name], not $from"
    }
    replace_cell $cell $to
    incr replayed
}
close $handle

# ------------------------------------------------------------------------------
# Endpoints against their floors
# ------------------------------------------------------------------------------
# The floor of an endpoint is its optimism against sign-off plus the guard,
# as in the stage. An endpoint under its floor may not be slower.
set after_setup [endpoint_slacks SS max]
set after_hold  [endpoint_slacks FF min]

set report [open $recover_dir/reports/recover_check_$mode.rpt w]
set misses 0
foreach {check base after signoff guard} [list \
        setup $base_setup $after_setup $signoff_setup $recover_setup_guard_ps($level) \
        hold  $base_hold  $after_hold  $signoff_hold  $recover_hold_guard_ps($level)] {
    set worst_before 1e30
    set worst_after  1e30
    set count 0
    dict for {pin slack} $after {
        set before [dict get $base $pin]
        set own 0.0
        if {[dict exists $signoff $pin]} {
            set own [expr {max(0.0, $before - [dict get $signoff $pin])}]
        }
        set floor [expr {$own + $guard}]
        set worst_before [expr {min($worst_before, $before)}]
        set worst_after  [expr {min($worst_after, $slack)}]
        incr count
        if {$slack < $floor && $slack < $before - 0.005} {
            puts $report [format "MISS %-5s %-60s before %8.2f after %8.2f floor %6.2f" \
                              $check $pin $before $slack $floor]
            incr misses
        }
    }
    puts $report [format "%-5s %-5s %6d endpoints, worst %8.2f ps before, %8.2f ps after" \
                      $mode $check $count $worst_before $worst_after]
}
puts $report "$replayed swaps replayed, $misses endpoints under their floors slower"
close $report
puts [exec cat $recover_dir/reports/recover_check_$mode.rpt]
if {$misses} {
    error "recover check: $misses endpoints of mode $mode under their floors got slower"
}
