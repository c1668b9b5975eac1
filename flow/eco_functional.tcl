# ==============================================================================
# eco_functional.tcl : functional ECO on the released top
# ==============================================================================

source [file dirname [info script]]/common.tcl

source [file dirname [info script]]/settings_eco.tcl

set eco_dir $::env(ECO_LAYOUT_DIR)
file mkdir $eco_dir/reports $eco_dir/final

load_stage 8_finish $repair_corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Released placement
# ------------------------------------------------------------------------------
# Every released cell but the fill is locked, so that only the new cells are
# placed. The fill is taken out for the edit and put back afterwards, and the
# placer names each filler by its row and site, so fill away from the new
# cells comes back unchanged.
set fill_pattern {^(FILLER|DECAP)}
array set released {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set released($name) [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
                             [[$inst getMaster] getName]]
    if {![regexp $fill_pattern [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
    }
}

# ------------------------------------------------------------------------------
# Edit, placement and routing of the changed nets
# ------------------------------------------------------------------------------
# The repair after the edit may size and buffer only the new cells
proc hold_released {flag} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[info exists ::released([$inst getName])] && ![regexp $::fill_pattern [[$inst getMaster] getName]]} {
            $inst setDoNotTouch $flag
        }
    }
}
# New clock gates drive their registers directly
proc size_new_clock_gates {} {
    set master [[ord::get_db] findMaster $::eco_clock_gate_master]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![info exists ::released([$inst getName])] && [string match ICG* [[$inst getMaster] getName]]} {
            $inst swapMaster $master
            puts "functional eco: clock gate [$inst getName] is $::eco_clock_gate_master"
        }
    }
}
set build_dir $eco_dir

set eco_netlist   $::env(ECO_NETLIST)
set extract_args  [list -ext_model_file [tech RCX_RULES]]
set eco_nets ""
flow_hook functional_eco
if {$eco_nets eq ""} {
    error "no functional ECO ran: the layout tool's hook is missing"
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists released($name)]} {
        $inst setPlacementStatus [lindex $released($name) 2]
    }
}

# ------------------------------------------------------------------------------
# Fill, antennas and checks
# ------------------------------------------------------------------------------
set filler_masters {}
foreach flavour {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_masters ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $filler_masters
global_connect
check_placement
check_antennas -report_file $eco_dir/reports/antennas.rpt

# ------------------------------------------------------------------------------
# Changes against the released layout
# ------------------------------------------------------------------------------
set moved   {}
set added   {}
set kinds   [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists released($name)]} {
        lappend added $name
        continue
    }
    lassign $released($name) location orient status master
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
    }
    unset released($name)
}
set report [open $eco_dir/reports/eco_changes.rpt w]
puts $report "cells added        [llength $added]"
puts $report "cells removed      [array size released]"
puts $report "released moved     [llength $moved]"
puts $report "nets with new pins $eco_nets"
foreach name [lsort $added] {
    set inst [$block findInst $name]
    puts $report "added    $name [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name [lsort [array names released]] {
    puts $report "removed  $name [lindex $released($name) 3]"
}
foreach name [lsort $moved] {
    puts $report "moved    $name"
}
close $report
puts [exec head -4 $eco_dir/reports/eco_changes.rpt]

write_db  $eco_dir/1_eco.odb
write_def $eco_dir/1_eco.def
write_def $eco_dir/final/$level.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set spef $eco_dir/reports/1_eco.spef
extract_parasitics {*}$extract_args
write_spef $spef
read_spef $spef
report_stage 1_eco
