# ==============================================================================
# floorplan_rae_slice.tcl : slice outline from area, SRAMs, port groups
# ==============================================================================

# ------------------------------------------------------------------------------
# Area after scan insertion
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set swap_area  0.0
set flops      0
set macros     {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    foreach {plain scan} $scan_flop_map {
        if {[string match ${plain}_* [$master getName]]} {
            set scan_master [[ord::get_db] findMaster [string map [list $plain $scan] [$master getName]]]
            set swap_area [expr {$swap_area + ([$scan_master getWidth] - [$master getWidth]) \
                                 * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
            incr flops
        }
    }
}

set start_area [expr {$cell_area + $swap_area + $macro_area}]
set core_area  [expr {$start_area / $start_utilization}]
set core_h     [expr {sqrt($core_area / $aspect_ratio)}]
set core_w     [expr {$core_area / $core_h}]

# Round the core up to the grid, then let the die follow. Once the outline is
# frozen, the die keeps it whatever the area.
if {[info exists die_outline]} {
    lassign $die_outline die_w die_h
} else {
    set die_w [expr {ceil(($core_w + 2 * $core_margin) / $grid_x) * $grid_x}]
    set die_h [expr {ceil(($core_h + 2 * $core_margin) / $grid_y) * $grid_y}]
}
set core_w [expr {$die_w - 2 * $core_margin}]
set core_h [expr {$die_h - 2 * $core_margin}]

set report [open $build_dir/reports/floorplan_area.rpt w]
puts $report [format "%-28s %12.1f um2" "standard cells (synthesis)" $cell_area]
puts $report [format "%-28s %12.1f um2 (%d flops)" "scan swap increase" $swap_area $flops]
puts $report [format "%-28s %12.1f um2 (%d macros)" "macros" $macro_area [llength $macros]]
puts $report [format "%-28s %12.1f um2" "start area" $start_area]
puts $report [format "%-28s %12.1f um2 at %.1f %%" "core area needed" $core_area [expr {100 * $start_utilization}]]
puts $report [format "%-28s %8.3f x %8.3f um" "core" $core_w $core_h]
puts $report [format "%-28s %8.3f x %8.3f um" "die" $die_w $die_h]
puts $report [format "%-28s %12.2f %%" "start utilization" [expr {100 * $start_area / ($core_w * $core_h)}]]
close $report
puts [exec cat $build_dir/reports/floorplan_area.rpt]

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]] \
    -site      $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# SRAMs along the north edge
# ------------------------------------------------------------------------------
# Each R0 macro has its pins on the west edge and each MY macro on the east
# edge, so an MY macro followed by an R0 macro faces one channel. The width
# left over after the macros and their back-to-back gaps is shared equally.
proc pins_east {orient} {
    return [expr {$orient eq "MY"}]
}

set placed_macros {}
set macro_width   0.0
set channels      0
set previous      ""
foreach {pattern orient} $macro_layout {
    set inst [$block findInst $pattern]
    if {$inst eq "NULL" || [lsearch $macros $inst] < 0} {
        error "no macro instance $pattern"
    }
    lappend placed_macros $inst $orient
    set macro_width [expr {$macro_width + [microns [[$inst getMaster] getWidth]]}]
    if {$previous ne ""} {
        if {[pins_east $previous] && ![pins_east $orient]} {
            incr channels
        }
    }
    set previous $orient
}
if {[llength $placed_macros] / 2 != [llength $macros]} {
    error "[llength $macros] macros in the netlist, [expr {[llength $placed_macros] / 2}] in the layout"
}

set back_gaps [expr {[llength $macros] - 1 - $channels}]
set channel_w [expr {($core_w - $macro_width - $back_gaps * $macro_back_gap) / $channels}]
set core_top  [expr {$die_h - $core_margin}]

set x $core_margin
set previous ""
foreach {inst orient} $placed_macros {
    set master [$inst getMaster]
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {$previous ne ""} {
        if {[pins_east $previous] && ![pins_east $orient]} {
            set x [expr {$x + $channel_w}]
        } else {
            set x [expr {$x + $macro_back_gap}]
        }
    }
    # Pins sit on M4 tracks when the origin is on the 0.048 um grid
    set macro_x [expr {round($x / $grid_x) * $grid_x}]
    set macro_y [snap [expr {$core_top - $height}] 0.048]
    if {$macro_x + $width > $die_w - $core_margin + 1e-6} {
        set macro_x [snap [expr {$die_w - $core_margin - $width}] $site_width]
    }
    place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    odb::dbBlockage_create $block \
        [dbu [expr {$macro_x - $macro_halo}]] [dbu [expr {$macro_y - $macro_halo}]] \
        [dbu [expr {$macro_x + $width + $macro_halo}]] [dbu [expr {$macro_y + $height + $macro_halo}]]
    set x [expr {$x + $width}]
    set previous $orient
}
puts [format "SRAM channels: %d of %.2f um" $channels $channel_w]

# ------------------------------------------------------------------------------
# Ports on the south edge
# ------------------------------------------------------------------------------
source [file dirname [info script]]/pins.tcl

set ports [ordered_ports $pin_groups]
check_pin_coverage $ports
set span  [pin_span $ports $pin_step $pin_group_gap]
set start [expr {($die_w - $span) / 2}]
place_ports_south $ports $start $pin_step $pin_group_gap $pin_layers
