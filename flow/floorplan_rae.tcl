# ==============================================================================
# floorplan_rae.tcl : top outline, slice rows, pin order
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline from the slice
# ------------------------------------------------------------------------------
set slice [[ord::get_db] findMaster $slice_master]
if {$slice eq "NULL"} {
    error "no abstract of $slice_master"
}
set slice_w [microns [$slice getWidth]]
set slice_h [microns [$slice getHeight]]

set edge   [expr {$core_margin + $slice_edge_gap}]
set die_w  [expr {ceil((2 * $edge + 3 * $slice_w + 2 * $column_channel) / $grid_x) * $grid_x}]
set near_y [expr {ceil(($core_margin + $spine_height) / $grid_y) * $grid_y}]
set far_y  [expr {ceil(($near_y + $slice_h + $row_channel) / $grid_y) * $grid_y}]
set die_h  [expr {ceil(($far_y + $slice_h + $edge) / $grid_y) * $grid_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]] \
    -site      $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Slices in two rows above the spine
# ------------------------------------------------------------------------------
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices [$inst getName]
    }
}
if {[llength $slices] != [llength $slice_layout] / 3} {
    error "[llength $slices] slices in the netlist, [expr {[llength $slice_layout] / 3}] in the layout"
}

set report [open $build_dir/reports/floorplan_area.rpt w]
foreach {name column row} $slice_layout {
    if {[lsearch -exact $slices $name] < 0} {
        error "no slice $name"
    }
    set x [expr {round(($edge + $column * ($slice_w + $column_channel)) / $grid_x) * $grid_x}]
    set y [expr {$row ? $far_y : $near_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    odb::dbBlockage_create $block \
        [dbu [expr {$x - $macro_halo}]] [dbu [expr {$y - $macro_halo}]] \
        [dbu [expr {$x + $slice_w + $macro_halo}]] [dbu [expr {$y + $slice_h + $macro_halo}]]
    puts $report [format "%-10s at %9.3f %9.3f" $name $x $y]
}

# The channels around the slices carry wires only, so every row above the
# spine is removed. A register or buffer left there would sit at the far end
# of wire that crosses the near row, and the channels' rows are too few to
# take the far row's interface registers.
set spine_top [dbu [expr {$near_y - $macro_halo}]]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $spine_top} {
        odb::dbRow_destroy $row
    }
}

puts $report [format "%-28s %8.3f x %8.3f um" "slice" $slice_w $slice_h]
puts $report [format "%-28s %8.3f x %8.3f um (%.2f to 1)" "die" $die_w $die_h [expr {$die_w / $die_h}]]
puts $report [format "%-28s %8.3f um" "spine height" [expr {$near_y - $core_margin}]]
close $report
puts [exec cat $build_dir/reports/floorplan_area.rpt]

# ------------------------------------------------------------------------------
# Ports in the written pin order
# ------------------------------------------------------------------------------
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/pins_rae.tcl

set all_ports {}
foreach {block_name groups} $pin_blocks {
    set ports [ordered_ports $groups]
    set span [pin_span $ports $pin_step $pin_group_gap]
    switch $block_name {
        west    { set start $pin_end_margin }
        centre  { set start [expr {($die_w - $span) / 2}] }
        east    { set start [expr {$die_w - $pin_end_margin - $span}] }
    }
    place_ports_south $ports $start $pin_step $pin_group_gap $pin_layers
    lappend all_ports {*}$ports
}
check_pin_coverage $all_ports
