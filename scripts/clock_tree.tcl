# ==============================================================================
# clock_tree.tcl : clock skew and insertion delay of a stage
# ==============================================================================
#
# Run in the layout tool from the project's root, with the flow's environment
# and CLOCK_STAGE (default 8_finish), CORNER and CLOCK_MAX_SKEW in ps (default
# the flow's bound).

source [file join [file dirname [info script]] .. flow common.tcl]

set stage    [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "8_finish"}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : $clock_max_skew}]
set report   $build_dir/reports/clock_tree_${stage}_$corner.rpt

load_stage $stage
set_propagated_clock [all_clocks]
if {[string match {[78]_*} $stage]} {
    set spef $build_dir/reports/clock_tree_${stage}_$corner.spef
    extract_parasitics -ext_model_file [tech RCX_RULES]
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Tree structure
# ------------------------------------------------------------------------------
# Walk from the clock port through buffers and inverters. Every sink is noted
# with its branch (the clock gate above it, or "free") and its depth.
set sinks      {}
set buffers    0
set max_depth  0

proc walk {net branch depth} {
    global sinks buffers max_depth
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set output [$other getNet]
            }
        }
        if {[regexp {^(BUF|INV|HB)} $master] && $output ne ""} {
            incr buffers
            walk $output $branch [expr {$depth + 1}]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set sinks "[$inst getName]/CLK" [list gate $branch $depth]
            if {$output ne ""} {
                walk $output [$inst getName] [expr {$depth + 1}]
            }
        } elseif {[[$inst getMaster] isBlock]} {
            dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" [list macro $branch $depth]
        } else {
            dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" [list register $branch $depth]
        }
        set max_depth [expr {max($max_depth, $depth)}]
    }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# Latency of a pin: midway between its early and late rising arrival, as the
# port budgets count it.
proc latency {name} {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "no clock arrival at $name"
    }
    return [list [expr {($early + $late) / 2.0}] [get_property $pin slew_max_rise]]
}

proc summary {values} {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $values 0] $mean [lindex $values end]]
}

set handle [open $report w]
proc line {text} {
    global handle
    puts $handle $text
    puts $text
}

set failed 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set port [lindex [get_property $clock sources] 0]
    set sinks {}
    set buffers 0
    set max_depth 0
    walk [$block findNet [[[$block findBTerm [get_full_name $port]] getNet] getName]] free 0

    set registers {}
    set worst_slew 0.0
    set worst_slew_pin ""
    dict for {name info} $sinks {
        lassign $info kind branch depth
        lassign [latency $name] value slew
        dict set sinks $name [list $kind $branch $depth $value]
        if {$kind eq "register"} {
            lappend registers $value
            dict lappend branches $branch $value
        }
        if {$kind ne "gate" && $slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin [string map {\\ ""} $name]
        }
    }
    if {![llength $registers]} {
        error "clock $clock_name reaches no register"
    }
    lassign [summary $registers] lowest mean highest
    set skew [expr {$highest - $lowest}]

    line "Clock $clock_name at $stage, corner $corner"
    line ""
    line [format "  %-28s %10d" "register clock pins" [llength $registers]]
    line [format "  %-28s %10d" "tree buffers and inverters" $buffers]
    line [format "  %-28s %10d" "deepest level" $max_depth]
    line [format "  %-28s %10.1f ps" "insertion delay, least" $lowest]
    line [format "  %-28s %10.1f ps" "insertion delay, mean" $mean]
    line [format "  %-28s %10.1f ps" "insertion delay, most" $highest]
    line [format "  %-28s %10.1f ps" "skew over registers" $skew]
    line [format "  %-28s %10.1f ps at %s" "clock slew at sinks, most" $worst_slew $worst_slew_pin]
    line ""

    line "  Branch                                           regs    least     mean     most"
    foreach branch [lsort [dict keys $branches]] {
        lassign [summary [dict get $branches $branch]] low average high
        line [format "  %-46s %6d %8.1f %8.1f %8.1f" [string map {\\ ""} $branch] \
            [llength [dict get $branches $branch]] $low $average $high]
    }
    line ""

    line "  Macro clock pin                                latency  from mean"
    dict for {name info} $sinks {
        lassign $info kind branch depth value
        if {$kind eq "macro"} {
            line [format "  %-46s %8.1f %8.1f" [string map {\\ ""} $name] $value [expr {$value - $mean}]]
        }
    }
    line ""

    if {$max_skew ne ""} {
        if {$skew > $max_skew} {
            line "FAIL  skew $clock_name [format %.1f $skew] ps over the bound of $max_skew ps"
            set failed 1
        } else {
            line "PASS  skew $clock_name [format %.1f $skew] ps within the bound of $max_skew ps"
        }
    }
    unset -nocomplain branches
}
close $handle

if {$failed} {
    exit 1
}
