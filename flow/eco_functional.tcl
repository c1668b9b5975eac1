# ==============================================================================
# eco_functional.tcl : functional ECO on the released top
# ==============================================================================

source [file dirname [info script]]/common.tcl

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
# The repairs after the edit may size and buffer only the new cells and the
# nets that they drive or read: released cells, and released nets whose pins
# the edit left alone, are held
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc record_net_pins {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL"} {
            set ::released_pins([$net getName]) [net_pins $net]
        }
    }
}

proc hold_released {flag} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[info exists ::released([$inst getName])] && ![regexp $::fill_pattern [[$inst getMaster] getName]]} {
            $inst setDoNotTouch $flag
        }
    }
    set held 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[info exists ::released_pins($name)] && $::released_pins($name) eq [net_pins $net]} {
            $net setDoNotTouch $flag
            incr held
        }
    }
    puts "functional eco: [expr {$flag ? {held} : {freed}}] released cells and $held unchanged nets"
}
# New gates that read an input port directly are moved behind the port's
# released buffer (a hold buffer at some ports), as every released reader is
proc keep_port_buffers {} {
    set moved 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set buffered ""
        set readers {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![info exists ::released([$inst getName])]} {
                lappend readers $iterm
            } elseif {$buffered eq "" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        set buffered [$output getNet]
                    }
                }
            }
        }
        if {$buffered eq "" || ![llength $readers]} {
            continue
        }
        foreach iterm $readers {
            $iterm disconnect
            $iterm connect $buffered
            incr moved
        }
    }
    puts "functional eco: $moved pins of new cells moved behind port buffers"
}

set build_dir $eco_dir

record_net_pins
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
set resized {}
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
    if {$master ne [[$inst getMaster] getName] && ![regexp $fill_pattern $master]} {
        lappend resized $name
    }
    unset released($name)
}
set report [open $eco_dir/reports/eco_changes.rpt w]
puts $report "cells added        [llength $added]"
puts $report "cells removed      [array size released]"
puts $report "released moved     [llength $moved]"
puts $report "released resized   [llength $resized]"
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
foreach name [lsort $resized] {
    puts $report "resized  $name"
}
close $report
puts [exec head -5 $eco_dir/reports/eco_changes.rpt]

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
