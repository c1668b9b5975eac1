# ==============================================================================
# cts.tcl : clock tree, timing and hold repair
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage 4_place $repair_corners

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# buffer_ports passes over an input under case analysis (scan_clk at the
# top), and later repair took the buffer of axi_rvalid out again, so input
# buffers are added by hand where missing and kept.
foreach port $extra_port_buffers {
    insert_buffer -net [[$block findBTerm $port] getNet] -buffer_cell $port_buffer_cell -buffer_name input_$port
}

# An input whose nearest load lies further than port_buffer_max_um from its
# pin, as repair at placement leaves behind a port net it has rebuffered, gets
# a buffer at the pin. The wire inside would otherwise tighten the pin's slew
# limit in the level's timing view, which the top's long nets then break.
if {$port_buffer_max_um > 0} {
    set near_buffers 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getSigType] ne "SIGNAL"
            || [regexp {^(clk|scan_)} [$bterm getName]]} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set nearest ""
        foreach iterm [$net getITerms] {
            set location [[$iterm getInst] getLocation]
            set distance [expr {abs([microns [lindex $location 0]] - $pin_x) + abs([microns [lindex $location 1]] - $pin_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest ne "" && $nearest > $port_buffer_max_um} {
            set core [$block getCoreArea]
            set inside_x [expr {min(max($pin_x, [microns [$core xMin]]), [microns [$core xMax]])}]
            set inside_y [expr {min(max($pin_y, [microns [$core yMin]]), [microns [$core yMax]])}]
            insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell \
                -buffer_name input_near -location [list $inside_x $inside_y]
            incr near_buffers
        }
    }
    puts "port buffers put at their pins: $near_buffers"
}
# A far-row output whose nearest load lies further than far_row_exit_um from
# the point where its net leaves the near row gets a buffer at that point,
# below its pin. The wire over the near row can hold no buffer, and a load
# placed aside stretched it across the row gap: 277 um from
# u_slice_3/wr_addr[15] read 336 ps at SS against the 320 ps limit.
if {$far_row_exit_um > 0} {
    set near_blocks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
            lappend near_blocks [$inst getBBox]
        }
    }
    set exit_buffers 0
    foreach net_name [far_row_nets output] {
        set net [$block findNet $net_name]
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || $loads eq ""} {
            continue
        }
        set box [$driver getBBox]
        set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set exit_y ""
        foreach below $near_blocks {
            if {[microns [$below xMin]] <= $pin_x && $pin_x <= [microns [$below xMax]]
                && [microns [$below yMax]] < $pin_y} {
                set exit_y [expr {[microns [$below yMin]] - $macro_halo - 0.5}]
            }
        }
        if {$exit_y eq ""} {
            continue
        }
        set nearest ""
        foreach load $loads {
            set load_box [$load getBBox]
            set distance [expr {abs([microns [expr {([$load_box xMin] + [$load_box xMax]) / 2}]] - $pin_x)
                                + abs([microns [expr {([$load_box yMin] + [$load_box yMax]) / 2}]] - $exit_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $far_row_exit_um} {
            insert_buffer -net [get_nets $net_name] -buffer_cell $far_row_exit_buffer_cell \
                -buffer_name far_exit -location [list $pin_x $exit_y]
            incr exit_buffers
        }
    }
    puts "far-row outputs buffered where they leave the near row: $exit_buffers"
}
foreach inst [$block getInsts] {
    if {[regexp {^(input|far_exit)} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
# Outputs that the RTL holds constant keep synthesis's buffer behind a tie
# cell. Repair passes over a constant net, so that buffer is sized here for
# the port load (run 012: BUFx2 gave 204 ps at 32 fF, and BUFx4f 189 ps at
# 56 fF, against 150 ps).
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            foreach source [[$input getNet] getITerms] {
                if {[$source isOutputSignal] && [string match TIE* [[[$source getInst] getMaster] getName]]} {
                    replace_cell [$inst getName] $constant_output_buffer_cell
                    puts "[$bterm getName]: constant, [$inst getName] sized to $constant_output_buffer_cell"
                }
            }
        }
    }
}
detailed_placement

# The buffers put at the pins keep their legal places, since a later step
# moved one 108 um away from its pin
foreach inst [$block getInsts] {
    if {[regexp {^(input_near|far_exit)} [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the net here and hung
# on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getName] eq "clk"} {
            lappend macro_clock_pins $iterm [$net getName]
            $iterm disconnect
        }
    }
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set clock_cells [read_list [tech CLOCK_CELLS]]
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_cells -root_buf [lindex $clock_cells 0] \
    -max_skew $clock_max_skew
source [file dirname [info script]]/scan_order.tcl

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------
# Leaves of the ungated tree: nets reached from the root through buffers
# alone that drive register clock pins.
proc tree_leaves {net} {
    set leaves {}
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] eq "POWER"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[tree_leaves [$out getNet]]
                }
            }
        } elseif {[$iterm isClocked]} {
            set drives_register 1
        }
    }
    if {$drives_register} {
        lappend leaves $net
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Each macro clock pin gets a buffer of its own beside it, driven from the
# same net as the nearest leaf buffer, so that it sits at the leaf level.
foreach {iterm root_name} $macro_clock_pins {
    set root [$block findNet $root_name]
    lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach leaf [lsort -unique [tree_leaves $root]] {
        set driver [net_driver $leaf]
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $driver
        }
    }
    if {$best eq ""} {
        error "no register tree leaf for [[$iterm getInst] getName]"
    }

    set parent ""
    foreach pin [$best getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            set parent [$pin getNet]
        }
    }
    set name   clkbuf_macro_[string map {. _} [[$iterm getInst] getName]]
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set net    [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $parent
        } elseif {[$pin isOutputSignal]} {
            $pin connect $net
        }
    }
    $iterm connect $net
    puts "[[$iterm getInst] getName]/clk on $name, beside leaf [$best getName]\
        [format %.1f [microns $best_distance]] um away, from net [$parent getName]"
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# The port budgets follow the tree, so the constraints are read again once it
# is built.
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $slew_margin_pct
# Setup repair from here on keeps to the moves that the level's settings
# allow. Left free, it resized most of the slice's cells for area on paths
# that met (19,480 threshold voltage swaps) and spent a median 122 ps of the
# slack that the placed design had shown.
repair_timing -setup -setup_margin $cts_margin_ps {*}$post_place_repair
begin_hold_repair
repair_timing -hold -hold_margin $hold_margin_ps
trim_hold_cells $hold_margin_ps
end_hold_repair 5_cts
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 5_cts
save_stage 5_cts
