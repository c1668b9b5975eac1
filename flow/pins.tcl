# ==============================================================================
# pins.tcl : ports in bit order along the south edge
# ==============================================================================

# Track origin and pitch across the edge, per vertical layer
set track_x {
    M3  {0.009 0.036}
    M5  {0.012 0.048}
    M7  {0.016 0.064}
}

# Ports of each group in the order given, buses from bit 0 upwards, with a
# GAP marker between groups
proc ordered_ports {groups} {
    set ports {}
    foreach {group names} $groups {
        if {$ports ne ""} {
            lappend ports GAP
        }
        foreach name $names {
            set bits {}
            set names [lsort -unique [lmap port [get_ports -quiet [list $name ${name}\[*\]]] {get_full_name $port}]]
            foreach port_name $names {
                if {[regexp {\[(\d+)\]$} $port_name -> index]} {
                    lappend bits [list $index $port_name]
                } else {
                    lappend bits [list -1 $port_name]
                }
            }
            if {$bits eq ""} {
                error "pin group $group: no port $name"
            }
            foreach bit [lsort -integer -index 0 $bits] {
                lappend ports [lindex $bit 1]
            }
        }
    }
    return $ports
}

proc check_pin_coverage {ports} {
    set missing {}
    foreach port [get_ports *] {
        if {[lsearch -exact $ports [get_full_name $port]] < 0} {
            lappend missing [get_full_name $port]
        }
    }
    if {$missing ne ""} {
        error "ports in no pin group: [lrange $missing 0 9]"
    }
}

proc pin_span {ports step gap} {
    set span 0.0
    foreach port $ports {
        set span [expr {$span + ($port eq "GAP" ? $gap : $step)}]
    }
    return $span
}

# Consecutive ports alternate between the layers, so each layer carries a
# pin every second step
proc place_ports_south {ports start step gap layers} {
    global track_x
    set x $start
    set index 0
    foreach port $ports {
        if {$port eq "GAP"} {
            set x [expr {$x + $gap}]
            continue
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [dict get $track_x $layer] offset pitch
        set track [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $port -layer $layer -location [list $track 0] -force_to_die_boundary
        set x [expr {$x + $step}]
        incr index
    }
    return $x
}
