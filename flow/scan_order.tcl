# ==============================================================================
# scan_order.tcl : scan chain order by clock tree leaf
# ==============================================================================

# The chains were stitched by location before the tree existed, so most
# neighbours in a chain hang on different clock gates. A shift path has almost
# no data delay, and the clock path below the point where two branches part
# is derated early at launch and late at capture, so such a neighbour pair
# needs a delay cell at the fast corner. Each run of flops between two fixed
# points is ordered again here so that neighbours share a leaf net, and
# leaves of one gate follow each other. The first and last flop of a run, its
# length and every lockup latch stay where they are.

if {![info exists scan_order_by_leaf] || !$scan_order_by_leaf} {
    return
}

set block [ord::get_db_block]

proc scan_location {inst} {
    lassign [[$inst getBBox] getBox] box
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Source of a scan input through buffers and inverters: the driving pin, or
# "" for a port, with the number of inversions on the way. Repair can put
# clock inverters on a flop output that also feeds a scan input.
proc scan_source {iterm} {
    set net [$iterm getNet]
    set inversions 0
    while {$net ne "NULL"} {
        set driver [output_iterm $net]
        if {$driver eq ""} {
            return [list "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![repeater $inst] && ![string match CKINV* $master]} {
            return [list $driver $inversions]
        }
        incr inversions [regexp {^(CK)?INV} $master]
        set net [signal_input $inst]
    }
    return [list "" $inversions]
}

# Clock gate above a leaf net, or "root"
proc clock_branch {net} {
    while {$net ne "NULL"} {
        set driver [output_iterm $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        if {![repeater $inst]} {
            break
        }
        set net [signal_input $inst]
    }
    return root
}

# ------------------------------------------------------------------------------
# Runs of flops as stitched
# ------------------------------------------------------------------------------
proc scan_runs {} {
    global block
    set flops {}
    set next [dict create]
    set heads {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lappend flops $inst
        lassign [scan_source [$inst findITerm SI]] source inversions
        if {$inversions % 2} {
            error "scan input of [$inst getName] is inverted"
        }
        if {$source ne "" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
            dict set next [$source getInst] $inst
        } else {
            lappend heads $inst
        }
    }
    set runs {}
    set count 0
    foreach head $heads {
        set run [list $head]
        while {[dict exists $next [lindex $run end]]} {
            lappend run [dict get $next [lindex $run end]]
            if {[llength $run] > [llength $flops]} {
                error "scan chain through [$head getName] closes on itself"
            }
        }
        lappend runs $run
        incr count [llength $run]
    }
    if {$count != [llength $flops]} {
        error "[expr {[llength $flops] - $count}] of [llength $flops] scan flops lie on no chain from a port or latch"
    }
    return $runs
}

proc run_figures {run} {
    global leaf_of branch_of
    set length 0
    set leaf_changes 0
    set branch_changes 0
    set previous ""
    foreach inst $run {
        set here [scan_location $inst]
        if {$previous ne ""} {
            lassign [scan_location $previous] x y
            incr length [expr {abs([lindex $here 0] - $x) + abs([lindex $here 1] - $y)}]
            if {[dict get $leaf_of $previous] ne [dict get $leaf_of $inst]} {
                incr leaf_changes
                if {[dict get $branch_of $previous] ne [dict get $branch_of $inst]} {
                    incr branch_changes
                }
            }
        }
        set previous $inst
    }
    return [list $leaf_changes $branch_changes [format %.0f [microns $length]]]
}

set runs [scan_runs]

set leaf_of   [dict create]
set branch_of [dict create]
set branches  [dict create]
foreach run $runs {
    foreach inst $run {
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf eq "NULL"} {
            error "scan flop [$inst getName] has no clock"
        }
        set name [$leaf getName]
        dict set leaf_of $inst $name
        if {![dict exists $branches $name]} {
            dict set branches $name [clock_branch $leaf]
        }
        dict set branch_of $inst [dict get $branches $name]
    }
}

# ------------------------------------------------------------------------------
# New order
# ------------------------------------------------------------------------------
# Leaves are taken in the order in which the location stitch reached them
# (their mean place in the run), grouped by clock gate. Inside a leaf the
# chain goes to the nearest flop not yet taken.
proc nearest_walk {members from} {
    set order {}
    lassign [scan_location $from] x y
    set places [lmap inst $members {concat [list $inst] [scan_location $inst]}]
    while {[llength $places] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach place $places {
            set distance [expr {abs([lindex $place 1] - $x) + abs([lindex $place 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $places $best] inst x y
        lappend order $inst
        set places [lreplace $places $best $best]
    }
    return $order
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc order_run {run} {
    global leaf_of branch_of
    if {[llength $run] < 4} {
        return $run
    }
    set first [lindex $run 0]
    set last  [lindex $run end]

    set members   [dict create]
    set leaf_rank [dict create]
    set index 0
    foreach inst $run {
        if {$index > 0 && $index < [llength $run] - 1} {
            set leaf [dict get $leaf_of $inst]
            dict lappend members $leaf $inst
            dict lappend leaf_rank $leaf $index
        }
        incr index
    }
    set branch_rank [dict create]
    dict for {leaf ranks} $leaf_rank {
        set rank [mean $ranks]
        dict set leaf_rank $leaf $rank
        dict lappend branch_rank [dict get $branch_of [lindex [dict get $members $leaf] 0]] $rank
    }
    dict for {branch ranks} $branch_rank {
        dict set branch_rank $branch [mean $ranks]
    }

    # The leaf and gate of the first flop lead, those of the last close.
    set end [expr {[llength $run] + 1}]
    dict set branch_rank [dict get $branch_of $last] $end
    dict set branch_rank [dict get $branch_of $first] -1
    if {[dict exists $leaf_rank [dict get $leaf_of $last]]} {
        dict set leaf_rank [dict get $leaf_of $last] $end
    }
    if {[dict exists $leaf_rank [dict get $leaf_of $first]]} {
        dict set leaf_rank [dict get $leaf_of $first] -1
    }

    set keys {}
    dict for {leaf flops} $members {
        set branch [dict get $branch_of [lindex $flops 0]]
        lappend keys [list $leaf [dict get $branch_rank $branch] [dict get $leaf_rank $leaf]]
    }
    set keys [lsort -real -index 2 $keys]
    set keys [lsort -real -index 1 $keys]

    set order [list $first]
    foreach key $keys {
        lappend order {*}[nearest_walk [dict get $members [lindex $key 0]] [lindex $order end]]
    }
    lappend order $last
    return $order
}

# ------------------------------------------------------------------------------
# Restitch
# ------------------------------------------------------------------------------
proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan_q]
        $iterm connect $net
    }
    return $net
}

# Buffers and inverters left without a load on a former scan path are taken
# out, back to the first cell that still drives something.
proc sweep {net} {
    set removed 0
    while {$net ne "NULL"} {
        set loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
        set driver [output_iterm $net]
        if {$loads > 0 || $driver eq "" || ![repeater [$driver getInst]]} {
            break
        }
        set inst [$driver getInst]
        set upstream [signal_input $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
    }
    return $removed
}

set report [open $build_dir/reports/scan_order.rpt w]
puts $report [format "%-5s %6s  %-26s  %-26s  %-22s" run flops \
    "leaf changes before/after" "gate changes before/after" "length um before/after"]
set reconnected 0
set removed 0
set former {}
set expected {}
set run_index 0
foreach run $runs {
    set order [order_run $run]
    if {[lsort $order] ne [lsort $run]} {
        error "run $run_index: the new order holds other flops"
    }
    lassign [run_figures $run] leaf_before branch_before length_before
    lassign [run_figures $order] leaf_after branch_after length_after
    if {[llength $run] > 1} {
        puts $report [format "%-5d %6d  %11d / %-12d  %11d / %-12d  %9s / %-10s" $run_index [llength $run] \
            $leaf_before $leaf_after $branch_before $branch_after $length_before $length_after]
    }

    set previous [lindex $order 0]
    foreach inst [lrange $order 1 end] {
        set scan_in [$inst findITerm SI]
        set source [lindex [scan_source $scan_in] 0]
        if {$source eq "" || [$source getInst] ne $previous} {
            lappend former [[$scan_in getNet] getName]
            $scan_in disconnect
            $scan_in connect [output_net $previous]
            incr reconnected
        }
        set previous $inst
    }
    lappend expected [list [lindex $order 0] [lindex $order end] [llength $order]]
    incr run_index
}
foreach name [lsort -unique $former] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        incr removed [sweep $net]
    }
}

# Same runs, ends and lengths as before
set check {}
foreach run [scan_runs] {
    lappend check [list [lindex $run 0] [lindex $run end] [llength $run]]
}
if {[lsort $check] ne [lsort $expected]} {
    error "scan runs changed their ends or lengths in the new order"
}

puts $report "scan inputs reconnected $reconnected, repeaters removed $removed"
close $report
puts [exec cat $build_dir/reports/scan_order.rpt]
