# ==============================================================================
# handoff_sdc.tcl : hand-off SDC writer and its timing comparison
# ==============================================================================

set part $::env(HANDOFF_SDC_PART)

proc need {path} {
    if {$path eq "" || ![file exists $path]} {
        error "hand-off SDC: missing input '$path'"
    }
    return $path
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
# Runs in plain tclsh. Each report line is 'KEY VALUE', where KEY names the
# corner, the check and the port or path group, and VALUE is a slack in ps or
# 'none' where no path was found.
proc read_report {path} {
    set handle [open [need $path]]
    set lines [split [read $handle] \n]
    close $handle
    if {[lindex $lines 0] ne "hand-off SDC timing"} {
        error "hand-off SDC: $path is no timing report"
    }
    set values [dict create]
    set ended 0
    foreach text [lrange $lines 1 end] {
        if {$text eq "" || [string match "#*" $text]} continue
        if {$text eq "end"} {
            set ended 1
            continue
        }
        if {[llength $text] != 2 || ![regexp {^(-?[0-9.]+|none)$} [lindex $text 1]]} {
            error "hand-off SDC: unread line in $path: $text"
        }
        dict set values [lindex $text 0] [lindex $text 1]
    }
    if {!$ended} {
        error "hand-off SDC: $path stops before its end line"
    }
    return $values
}

if {$part eq "compare"} {
    set tolerance $::env(HANDOFF_SDC_TOLERANCE)
    set project [read_report $::env(PROJECT_REPORT)]
    set handoff [read_report $::env(HANDOFF_REPORT)]
    set label   $::env(HANDOFF_SDC_LABEL)

    set failed 0
    set largest 0.0
    foreach key [lsort -unique [concat [dict keys $project] [dict keys $handoff]]] {
        if {![dict exists $project $key] || ![dict exists $handoff $key]} {
            puts "FAIL $label $key: timed with one SDC only"
            incr failed
            continue
        }
        set expected [dict get $project $key]
        set found    [dict get $handoff $key]
        if {$expected eq "none" || $found eq "none"} {
            if {$expected ne $found} {
                puts "FAIL $label $key: $expected with the project SDC, $found with the hand-off SDC"
                incr failed
            }
            continue
        }
        set difference [expr {$found - $expected}]
        set largest [expr {max($largest, abs($difference))}]
        if {abs($difference) > $tolerance} {
            puts [format "FAIL %s %s: %.3f with the project SDC, %.3f with the hand-off SDC, off by %+.3f ps" \
                $label $key $expected $found $difference]
            incr failed
        }
    }

    set count [dict size $project]
    if {$count == 0} {
        puts "FAIL $label: no slack in the report"
        exit 1
    }
    if {$failed} {
        puts "FAIL $label: $failed of $count items off by more than $tolerance ps"
        exit 1
    }
    puts [format "PASS %s: %d items, largest difference %.3f ps (tolerance %s ps)" $label $count $largest $tolerance]
    exit 0
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# One corner is loaded a session, with the libraries and extraction of the
# sign-off run, as sign-off times each corner. The register that the helper
# picks depends on all three. A session with several corners, the flow's
# extraction or the merged views of the technology set-up each picked
# another register, which moved port slack by up to 27 ps.
set level  $::env(LEVEL)
set corner $::env(CORNER)
set facts  $::env(HANDOFF_SDC_FACTS)
set_thread_count $::env(HANDOFF_SDC_THREADS)
suppress_message STA 1212

proc tech {name} {
    if {![info exists ::env(TECH_$name)] || $::env(TECH_$name) eq ""} {
        error "hand-off SDC: technology set-up gives no TECH_$name"
    }
    return $::env(TECH_$name)
}

read_lef [need [tech TECH_LEF]]
foreach lef [concat [tech CELL_LEFS] [tech MACRO_LEFS]] {
    read_lef [need $lef]
}
if {$level eq "rae"} {
    read_lef [need $::env(HANDOFF_SLICE_DIR)/rae_slice.lef]
}

# Libraries as the sign-off run read them, with the slice's own view taken
# from the hand-off
set handle [open [need $facts/sta.tcl]]
set script [read $handle]
close $handle
if {![regexp {\nset ::so::libs \[list ([^\n]*)\]\n} $script -> libraries]} {
    error "hand-off SDC: $facts/sta.tcl names no libraries"
}
foreach lib $libraries {
    if {[regexp {/rae_slice_[A-Z]+\.lib$} $lib]} {
        set lib $::env(HANDOFF_SLICE_DIR)/rae_slice_$corner.lib
    }
    read_liberty [need $lib]
}

read_def [need $::env(HANDOFF_SDC_LAYOUT)]

# The extraction names its hierarchy with its own divider.
set spef [need $::env(HANDOFF_SDC_SPEF)]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Only the project's SDC needs the tree flag, for the helper that it sources.
set sdc [need $::env(HANDOFF_SDC_SOURCE)]
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# ------------------------------------------------------------------------------
# Timing report
# ------------------------------------------------------------------------------
proc slack_text {value} {
    if {$value eq "" || [string match -nocase "*inf*" $value]} {
        return none
    }
    return [format %.3f $value]
}

proc write_report {path level corner sdc} {
    set report [open $path w]
    puts $report "hand-off SDC timing"
    puts $report "# $level, $corner alone, $sdc"
    foreach {check side property} {setup max slack_max hold min slack_min} {
        with_output_to_variable text [list report_checks -path_delay $side -format slack_only -digits 3]
        set groups 0
        foreach row [split $text \n] {
            if {[regexp {^(\S+)\s+(-?[0-9]+\.[0-9]+)\s*$} $row -> group slack]} {
                puts $report "$corner/$check/group/$group $slack"
                incr groups
            }
        }
        if {!$groups} {
            error "hand-off SDC: no worst $check slack at $corner"
        }

        # Worst slack of the paths through each port
        foreach port [get_ports *] {
            puts $report "$corner/$check/port/[get_full_name $port] [slack_text [get_property $port $property]]"
        }
    }
    puts $report end
    close $report
}

# ------------------------------------------------------------------------------
# Writer
# ------------------------------------------------------------------------------
# Writes the hand-off SDC of this corner and times the project's SDC in the
# same session, which is the reference of the comparison.
set handle [open $sdc]
set source_text [read $handle]
close $handle

if {$part eq "write"} {
    set calls [regexp -all -inline {\[at_mean_arrival ([^\]\s]+)\]} $source_text]
    if {[llength $calls] != 2} {
        error "hand-off SDC: $sdc calls at_mean_arrival [expr {[llength $calls] / 2}] times, not once"
    }
    set clock_name [lindex $calls 1]

    set words [at_mean_arrival $clock_name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "hand-off SDC: the helper gives no reference pin for $clock_name ($words)"
    }
    set pin_name [get_full_name [lindex $words $at+1]]
    set found [get_pins -quiet $pin_name]
    if {[llength $found] != 1 || [get_full_name $found] ne $pin_name} {
        error "hand-off SDC: $pin_name does not name exactly one pin"
    }
    puts "hand-off SDC: $level $corner $clock_name reference pin $pin_name"

    # Same register as in the sign-off run's timer facts
    set handle [open [need $facts/sta.tsv]]
    set recorded [regexp -all -inline -line "^reference\t$clock_name\t(\\S+)\t" [read $handle]]
    close $handle
    if {[llength $recorded] != 2} {
        error "hand-off SDC: $facts/sta.tsv has no single reference row for $clock_name"
    }
    if {[lindex $recorded 1] ne $pin_name} {
        error "hand-off SDC: sign-off used [lindex $recorded 1] at $corner, this session $pin_name"
    }

    set output [open $::env(HANDOFF_SDC_OUT) w]
    set name [file tail $::env(HANDOFF_SDC_OUT)]
    puts $output "# [string repeat = 77]"
    puts $output "# $name : $level hand-off constraints for $corner"
    puts $output "# [string repeat = 77]"
    puts $output "# Generated by scripts/handoff_sdc.tcl from $sdc on"
    puts $output "# [file tail $::env(HANDOFF_SDC_LAYOUT)] and [file tail $spef] of $level. Do not edit."
    set in_banner 1
    foreach text [split [string trimright $source_text \n] \n] {
        if {$in_banner && [string match "#*" $text]} continue
        set in_banner 0
        if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $text]} continue
        if {[regexp {\[at_mean_arrival } $text]} {
            puts $output "# Port delays count from the register clock pin nearest the mean"
            puts $output "# arrival of $clock_name at $corner, timed alone, on the finished layout."
            set text [string map [list "\[at_mean_arrival $clock_name\]" \
                "\[list -clock $clock_name -reference_pin \[get_pins {$pin_name}\]\]"] $text]
        }
        puts $output $text
    }
    close $output

    write_report $::env(HANDOFF_SDC_REPORT) $level $corner $sdc
    exit 0
}

if {$part ne "time"} {
    error "hand-off SDC: unknown part $part"
}
write_report $::env(HANDOFF_SDC_REPORT) $level $corner $sdc
