# ==============================================================================
# scan_stitch.tcl : scan chains and scan enable tree by location
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc location {inst} {
    lassign [[$inst getBBox] getBox] box
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {iterm} {
    return [location [$iterm getInst]]
}

proc net_of {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {port_name} {
    global block
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "no port $port_name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties each scan output low, through a buffer or straight from a tie
# cell. Free the port and sweep that driver once it drives nothing else.
proc free_output_port {port_name} {
    global block
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL"} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} {
            break
        }
        odb::dbNet_destroy $net
        set net "NULL"
        if {$driver ne "" && [regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            if {$input ne "NULL"} {
                set net [$input getNet]
            }
            odb::dbInst_destroy $driver
        } elseif {$driver ne ""} {
            error "$port_name is driven by [$driver getName], not by a constant"
        }
    }
    return $bterm
}

# A point in the rows just below a slice pin on its south edge
proc slice_pin_location {slice pin} {
    set mterm [[$slice getMaster] findMTerm $pin]
    set box [$mterm getBBox]
    set origin [$slice getLocation]
    return [list [expr {[lindex $origin 0] + ([$box xMin] + [$box xMax]) / 2}] \
                 [expr {[lindex $origin 1] - [dbu 4.32]}]]
}

# No chain may end on a synchronizer's first stage
proc first_stage {inst} {
    global sync_first_stage
    return [string match $sync_first_stage [$inst getName]]
}

# ------------------------------------------------------------------------------
# Scan flops by location
# ------------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [concat [list $inst] [location $inst]]
    }
}
if {[llength $flops] < $scan_chains} {
    error "only [llength $flops] scan flops"
}

# Equal strips from west to east. Inside a strip the chain climbs the west
# half in bands and comes back down the east half, so both ends lie near the
# south edge where the ports are.
set band [dbu 5.4]
proc strip_order {members} {
    global band
    set xs [lsort -integer [lmap member $members {lindex $member 1}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach member $members {
        lassign $member inst x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        if {$x < $middle} {
            lappend west [list $inst $row $key]
        } else {
            lappend east [list $inst $row $key]
        }
    }
    set west [lsort -integer -index 2 $west]
    set west [lsort -integer -increasing -index 1 $west]
    set east [lsort -integer -decreasing -index 2 $east]
    set east [lsort -integer -decreasing -index 1 $east]
    return [lmap member [concat $west $east] {lindex $member 0}]
}

set lockup_master [$db findMaster $lockup_cell]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rae_slice"} {
        lappend slices [$inst getName] $inst
    }
}
set slices [lmap {name inst} [lsort -stride 2 -dictionary $slices] {set inst}]

# Each chain ends in the level's own segment, whose last stage is the one
# nearest to the scan output port, to keep that wire short.
proc chain_target {k} {
    global block
    set box [[$block findBTerm "scan_out\[$k\]"] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
}

proc nearest_last {order target} {
    lassign $target target_x target_y
    set best 0
    set best_distance inf
    set index 0
    foreach inst $order {
        lassign [location $inst] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [concat [lreplace $order $best $best] [list [lindex $order $best]]]
}

set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set first [expr {$k * $total / $scan_chains}]
    set last  [expr {($k + 1) * $total / $scan_chains - 1}]
    set order [strip_order [lrange $flops $first $last]]
    set order [nearest_last $order [chain_target $k]]
    if {[first_stage [lindex $order end]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    lappend chains $order
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------


proc add_lockup {name data_net clock_net near} {
    global block lockup_master
    set latch [odb::dbInst_create $block $lockup_master $name]
    [$latch findITerm D]   connect $data_net
    [$latch findITerm CLK] connect $clock_net
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $out
    $latch setLocation [lindex $near 0] [lindex $near 1]
    $latch setPlacementStatus PLACED
    return $out
}

# In the top, a far-row slice's scan outputs cross the near row on wire that
# no buffer can break, so the slice drives each of them through a strong
# buffer beside its pin.
proc add_port_buffer {name net bterm} {
    global block db scan_out_buffer
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] $name]
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $out
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + [dbu 1.08]}]
    $buffer setPlacementStatus PLACED
    return $out
}

set report [open $build_dir/reports/scan_chains.rpt w]
for {set k 0} {$k < $scan_chains} {incr k} {
    set previous [port_net "scan_in\[$k\]"]

    # The slices' chains come first, each behind a lockup latch on the clock
    # that launched into it. The latch stands at the receiving pin, so that a
    # long hop is still timed from the rising edge, through a latch that is
    # open by the time the data arrive.
    set index 0
    foreach slice $slices {
        set scan_in [$slice findITerm "scan_in\[$k\]"]
        set clock [[$slice findITerm clk] getNet]
        if {[$scan_in getNet] ne "NULL"} {
            $scan_in disconnect
        }
        set previous [add_lockup scan_lockup_${k}_$index $previous $clock [slice_pin_location $slice "scan_in\[$k\]"]]
        $scan_in connect $previous
        set scan_out [$slice findITerm "scan_out\[$k\]"]
        if {[$scan_out getNet] ne "NULL"} {
            $scan_out disconnect
        }
        set previous [net_of $scan_out [$slice getName]_scan_out_$k]
        incr index
    }

    # The level's own segment comes last, so that in the functional mode the
    # scan output port is driven by a register of this level near the port,
    # not by a slice's output across the near row.
    set order [lindex $chains $k]
    if {$slices ne ""} {
        set first [lindex $order 0]
        set previous [add_lockup scan_lockup_${k}_$index $previous $clock [location $first]]
    }
    set length 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] [$inst getName]_scan_q]
        incr length
    }

    set bterm [free_output_port "scan_out\[$k\]"]
    if {$slices eq ""} {
        set previous [add_port_buffer scan_out_buffer_$k $previous $bterm]
    }
    $bterm connect $previous
    puts $report [format "chain %d  flops %6d  slices %d" $k $length [llength $slices]]
}
close $report
puts [exec cat $build_dir/reports/scan_chains.rpt]

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# Loads are split in halves along x and y in turn until a group has no more
# than the fanout limit, and each group gets a buffer at its centre.
set buffer_master [$db findMaster $scan_enable_buffer]
set trunk_master  [$db findMaster $scan_enable_trunk]
set root [port_net scan_en]

proc split_loads {loads axis limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$axis + 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    set other [expr {1 - $axis}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $other $limit] \
                   [split_loads [lrange $sorted $half end] $other $limit]]
}

# Placement may already have buffered the net, with buffers or pairs of
# inverters. They are taken out and their loads gathered with their polarity,
# so that the tree is built once, from the port.
proc enable_loads {net inverted} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set out [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} {
                lappend loads {*}[enable_loads $out [expr {$inverted ^ [string match INV* $master]}]]
                odb::dbNet_destroy $out
            }
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
    return $loads
}

proc gather {iterms net} {
    set loads {}
    foreach iterm $iterms {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
        lappend loads [concat [list $iterm] [pin_location $iterm]]
    }
    return $loads
}

set plain {}
set inverted {}
foreach load [enable_loads $root 0] {
    lassign $load iterm polarity
    if {$polarity} {
        lappend inverted $iterm
    } else {
        lappend plain $iterm
    }
}
set loads [gather $plain $root]
if {$inverted ne ""} {
    set inverter [odb::dbInst_create $block [$db findMaster [string map {BUF INV} $scan_enable_buffer]] scan_en_inverter]
    set inverter_net [odb::dbNet_create $block scan_en_inverted]
    [$inverter findITerm Y] connect $inverter_net
    set inverted_loads [gather $inverted $inverter_net]
    $inverter setLocation {*}[lrange [lindex $inverted_loads 0] 1 2]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $root
    lappend loads [concat [list [$inverter findITerm A]] [location $inverter]]
}
set depth 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
    set next {}
    set group_index 0
    foreach group [split_loads $loads 0 $scan_enable_fanout] {
        set name scan_en_buffer_${depth}_$group_index
        set buffer [odb::dbInst_create $block [expr {$depth ? $trunk_master : $buffer_master}] $name]
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach load $group {
            lassign $load iterm load_x load_y
            $iterm disconnect
            $iterm connect $net
            incr x $load_x
            incr y $load_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $root
        lappend next [list [$buffer findITerm A] $x $y]
        incr group_index
        incr buffers
    }
    set loads $next
    incr depth
}
puts "scan enable tree: $buffers buffers in $depth levels"

global_connect
