# ==============================================================================
# recover.tcl : flavour swaps for power on a routed level
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings_recover.tcl

set recover_dir $::env(RECOVER_DIR)
set spef_dir    $::env(RECOVER_SPEF_DIR)
set signoff_dir $::env(RECOVER_SIGNOFF_DIR)
file mkdir $recover_dir/reports $recover_dir/final

# ------------------------------------------------------------------------------
# Released layout on the sign-off's parasitics
# ------------------------------------------------------------------------------
# The stage times the functional mode, setup at SS and hold at FF. The shift
# mode is checked after the stage by recover_check.tcl.
read_technology $repair_corners
read_db $::env(RECOVER_START)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
foreach name $repair_corners {
    set spef $spef_dir/$name.spef
    if {![file exists $spef]} {
        error "missing sign-off parasitics $spef"
    }
    read_spef -corner $name $spef
}
set setup_corner [sta::find_corner SS]
set hold_corner  [sta::find_corner FF]

# Endpoint slack of one check at one corner, in ps
proc endpoint_slacks {corner delay} {
    set slacks [dict create]
    foreach end [sta::find_timing_paths -path_delay $delay -corner $corner \
                     -group_path_count 100000000 -endpoint_path_count 1] {
        dict set slacks [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
    }
    return $slacks
}

# Sign-off's endpoint slack of the functional mode at one corner, in ps
proc signoff_slacks {corner delay} {
    set path $::signoff_dir/timing/func/$corner/sta.tsv
    if {![file exists $path]} {
        error "missing sign-off timing $path"
    }
    set slacks [dict create]
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $delay} {
            continue
        }
        set pin   [lindex $fields 5]
        set slack [expr {[lindex $fields 4] * 1e3}]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    close $handle
    if {![dict size $slacks]} {
        error "no $delay slack in $path"
    }
    return $slacks
}

# ------------------------------------------------------------------------------
# Floors
# ------------------------------------------------------------------------------
# An endpoint's floor is the stage's optimism against sign-off there, plus the
# level's guard. An endpoint that sign-off does not time gets the largest
# optimism seen. The swaps are held to the largest floor of a pin endpoint:
# with port paths held, no swapped cell reaches a port.
set base_setup [endpoint_slacks $setup_corner max]
set base_hold  [endpoint_slacks $hold_corner min]

proc endpoint_floors {base signoff guard} {
    set optimism 0.0
    dict for {pin slack} $base {
        if {[dict exists $signoff $pin] && [string first / $pin] >= 0} {
            set optimism [expr {max($optimism, $slack - [dict get $signoff $pin])}]
        }
    }
    set floors [dict create]
    dict for {pin slack} $base {
        set own $optimism
        if {[dict exists $signoff $pin]} {
            set own [expr {max(0.0, $slack - [dict get $signoff $pin])}]
        }
        dict set floors $pin [expr {$own + $guard}]
    }
    return [list $floors [expr {$optimism + $guard}]]
}

lassign [endpoint_floors $base_setup [signoff_slacks SS max] $recover_setup_guard_ps($level)] \
    setup_floors setup_floor
lassign [endpoint_floors $base_hold [signoff_slacks FF min] $recover_hold_guard_ps($level)] \
    hold_floors hold_floor
puts [format "recover: setup floor %.2f ps, hold floor %.2f ps at most" $setup_floor $hold_floor]

# ------------------------------------------------------------------------------
# Cells that may change flavour
# ------------------------------------------------------------------------------
# Held: the clock tree (every driver of a clock net, clock gates among them),
# registers, latches and macros, cells on port nets, fill, and every cell on
# a path from or to a port. A register of another flavour loads its clock
# leaf with another capacitance, which moves the tree's arrivals and with them
# the register that the port budgets count from: sign-off read 680 of the
# slice's port paths 0.31 ps shorter in hold at FF after 120 register swaps.
set flavour_pattern {_ASAP7_75t_(SL|L|R)$}
set held [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set held [[$iterm getInst] getName] clock
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        dict set held [[$iterm getInst] getName] port
    }
}
if {$recover_keep_port_paths($level)} {
    set inputs  [all_inputs -no_clocks]
    foreach cell [concat [get_fanout -from $inputs -only_cells -flat] \
                         [get_fanin -to [all_outputs] -only_cells -flat]] {
        dict set held [get_full_name $cell] port_path
    }
    puts "recover: port paths hold [dict size [dict filter $held value port_path]] cells"
}

set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [dict exists $held $name]} {
        continue
    }
    if {![regexp $flavour_pattern [$master getName]]} {
        continue
    }
    lappend candidates $name
}
puts "recover: [llength $candidates] cells may change flavour, [dict size $held] held"

# The next slower flavour of a cell, or nothing
proc slower_master {master} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
        return ""
    }
    set index [lsearch $::recover_flavours $flavour]
    if {$index < 0 || $index == [llength $::recover_flavours] - 1} {
        return ""
    }
    set next ${base}_ASAP7_75t_[lindex $::recover_flavours [expr {$index + 1}]]
    if {[get_lib_cells -quiet */$next] eq ""} {
        return ""
    }
    return $next
}

# Worst slack through the pins of a cell, clock pins aside, in ps
proc cell_slack {name property} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# A swap lowers the load on each input net, which speeds up the net's driver
# and every path through it: those paths must clear the hold floor.
proc drivers_clear {name} {
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_property $pin is_clock]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            if {[get_property $driver slack_max] < $::setup_floor ||
                [get_property $driver slack_min] < $::hold_floor} {
                return 0
            }
        }
    }
    return 1
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------
# Cells go one flavour slower at a time, those with most slack first. After
# each chunk the timing is updated, and swapped cells whose paths fall under
# the floor go back, the worst half first, until none is left under it.
array set original {}
set swaps 0
for {set pass 1} {$pass <= $recover_passes} {incr pass} {
    set ranked {}
    foreach name $candidates {
        set master [get_property [get_cells $name] ref_name]
        if {[slower_master $master] eq ""} {
            continue
        }
        set slack [cell_slack $name slack_max]
        if {$slack >= $setup_floor} {
            lappend ranked [list $slack $name]
        }
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set pass_swaps 0
    set pass_undone 0
    for {set first 0} {$first < [llength $ranked]} {incr first $recover_chunk} {
        set chunk {}
        foreach entry [lrange $ranked $first [expr {$first + $recover_chunk - 1}]] {
            set name [lindex $entry 1]
            if {[cell_slack $name slack_max] >= $setup_floor && [drivers_clear $name]} {
                lappend chunk $name
            }
        }
        set swapped {}
        foreach name $chunk {
            set master [get_property [get_cells $name] ref_name]
            if {![info exists original($name)]} {
                set original($name) $master
            }
            lappend swapped [list $name $master [cell_slack $name slack_min]]
        }
        foreach entry $swapped {
            lassign $entry name master
            replace_cell [get_cells $name] [slower_master $master]
        }
        while {[llength $swapped]} {
            set under {}
            foreach entry $swapped {
                lassign $entry name master hold
                set slack [cell_slack $name slack_max]
                set after [cell_slack $name slack_min]
                if {$slack < $setup_floor} {
                    lappend under [list $slack $name $master]
                } elseif {$after < $hold_floor && $after < $hold - 0.005} {
                    lappend under [list -1e30 $name $master]
                }
            }
            if {![llength $under]} {
                break
            }
            set under [lsort -real -increasing -index 0 $under]
            set count [expr {max(1, [llength $under] / 2)}]
            set back [lrange $under 0 [expr {$count - 1}]]
            foreach entry $back {
                lassign $entry slack name master
                replace_cell [get_cells $name] $master
                set index [lsearch -exact -index 0 $swapped $name]
                set swapped [lreplace $swapped $index $index]
                incr pass_undone
            }
        }
        incr pass_swaps [llength $swapped]
    }
    puts "recover: pass $pass, [llength $ranked] ranked, $pass_swaps swapped, $pass_undone taken back"
    incr swaps $pass_swaps
    if {!$pass_swaps} {
        break
    }
}

# ------------------------------------------------------------------------------
# Endpoints against their floors
# ------------------------------------------------------------------------------
# No endpoint under its floor may be slower than before, in setup or hold.
proc floor_misses {base after floors} {
    set misses {}
    dict for {pin slack} $after {
        if {![dict exists $base $pin]} {
            lappend misses [list $pin $slack new]
            continue
        }
        set before [dict get $base $pin]
        if {$slack < [dict get $floors $pin] && $slack < $before - 0.005} {
            lappend misses [list $pin $slack $before]
        }
    }
    return $misses
}

# A slower cell also gives a slower edge to the cells that it drives, and
# the worst edge at their outputs reaches paths that do not pass through the
# swapped cell. Where that takes an endpoint under its floor, every swap in
# the endpoint's fan-in goes back.
set undone_cone 0
for {set round 1} {$round <= 5} {incr round} {
    set after_setup [endpoint_slacks $setup_corner max]
    set after_hold  [endpoint_slacks $hold_corner min]
    set setup_misses [floor_misses $base_setup $after_setup $setup_floors]
    set hold_misses  [floor_misses $base_hold $after_hold $hold_floors]
    set ends {}
    foreach entry [concat $setup_misses $hold_misses] {
        lappend ends [lindex $entry 0]
    }
    if {![llength $ends]} {
        break
    }
    foreach end [lsort -unique $ends] {
        set pins [get_pins -quiet $end]
        if {$pins eq ""} {
            set pins [get_ports $end]
        }
        foreach cell [get_fanin -to $pins -only_cells -flat] {
            set name [get_full_name $cell]
            if {[info exists original($name)] && [get_property $cell ref_name] ne $original($name)} {
                replace_cell $cell $original($name)
                incr undone_cone
            }
        }
    }
    puts "recover: round $round, [llength $ends] endpoints under their floors, $undone_cone swaps taken back"
}

# ------------------------------------------------------------------------------
# Changes and reports
# ------------------------------------------------------------------------------
set changed {}
foreach name [lsort [array names original]] {
    set master [get_property [get_cells $name] ref_name]
    if {$master ne $original($name)} {
        lappend changed [list $name $original($name) $master]
    }
}
set report [open $recover_dir/reports/recover_changes.rpt w]
puts $report "cells swapped      [llength $changed]"
puts $report "cells held         [dict size $held]"
puts $report "setup floor        [format %.2f $setup_floor] ps"
puts $report "hold floor         [format %.2f $hold_floor] ps"
puts $report "setup misses       [llength $setup_misses]"
puts $report "hold misses        [llength $hold_misses]"
foreach entry $changed {
    puts $report "swapped  [join $entry { }]"
}
foreach entry $setup_misses {
    puts $report "setup miss  [join $entry { }]"
}
foreach entry $hold_misses {
    puts $report "hold miss   [join $entry { }]"
}
close $report
puts [exec head -6 $recover_dir/reports/recover_changes.rpt]

set handle [open $recover_dir/reports/1_recover_slacks.tsv w]
puts $handle "# 1_recover [file normalize $recover_dir/1_recover.odb] on [file normalize $spef_dir]"
dict for {pin slack} $after_setup {
    puts $handle "$pin\t[format %.2f $slack]"
}
puts $handle "# end [dict size $after_setup]"
close $handle

set handle [open $recover_dir/reports/1_recover_ends.tsv w]
puts $handle "endpoint\tcheck\tbefore_ps\tafter_ps\tfloor_ps"
dict for {pin slack} $after_setup {
    puts $handle [format "%s\tsetup\t%.2f\t%.2f\t%.2f" $pin [dict get $base_setup $pin] $slack [dict get $setup_floors $pin]]
}
dict for {pin slack} $after_hold {
    puts $handle [format "%s\thold\t%.2f\t%.2f\t%.2f" $pin [dict get $base_hold $pin] $slack [dict get $hold_floors $pin]]
}
close $handle

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $recover_dir/1_recover.odb
write_def $recover_dir/1_recover.def
write_def $recover_dir/final/$level.def

if {[llength $setup_misses] || [llength $hold_misses]} {
    foreach entry [lrange $setup_misses 0 1] {
        report_checks -to [lindex $entry 0] -path_delay max -format full_clock_expanded -digits 2
    }
    error "recover: [llength $setup_misses] setup and [llength $hold_misses] hold endpoints under their floors got slower"
}
