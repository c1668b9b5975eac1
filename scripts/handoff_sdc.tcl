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
# Both sign-off corners are loaded in one session, so the register that the
# helper picks lies nearest the mean arrival at both, as it would for an
# integration session that loads them together.
set level   $::env(LEVEL)
set corners {SS FF}
set_thread_count $::env(THREADS)

proc tech {name} {
    if {![info exists ::env(TECH_$name)] || $::env(TECH_$name) eq ""} {
        error "hand-off SDC: technology set-up gives no TECH_$name"
    }
    return $::env(TECH_$name)
}

define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [tech LIB_$corner] [tech MACRO_LIBS_$corner]] {
        read_liberty -corner $corner [need $lib]
    }
    if {$level eq "rae"} {
        read_liberty -corner $corner [need $::env(HANDOFF_SLICE_DIR)/rae_slice_$corner.lib]
    }
}
read_db [need $::env(HANDOFF_SDC_LAYOUT)]
foreach corner $corners {
    read_spef -corner $corner [need $::env(HANDOFF_SDC_SPEF)]
}

set sdc [need $::env(HANDOFF_SDC_SOURCE)]
set handle [open $sdc]
set source_text [read $handle]
close $handle

# ------------------------------------------------------------------------------
# Writer
# ------------------------------------------------------------------------------
if {$part eq "write"} {
    set calls [regexp -all -inline {\[at_mean_arrival ([^\]\s]+)\]} $source_text]
    if {[llength $calls] != 2} {
        error "hand-off SDC: $sdc calls at_mean_arrival [expr {[llength $calls] / 2}] times, not once"
    }
    set clock_name [lindex $calls 1]

    set ::clock_tree_built 1
    read_sdc $sdc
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
    puts "hand-off SDC: $level $clock_name reference pin $pin_name"

    set output [open $::env(HANDOFF_SDC_OUT) w]
    set name [file tail $::env(HANDOFF_SDC_OUT)]
    puts $output "# [string repeat = 77]"
    puts $output "# $name : $level hand-off constraints, reference pin resolved"
    puts $output "# [string repeat = 77]"
    puts $output "# Generated by scripts/handoff_sdc.tcl from $sdc on"
    puts $output "# [file tail $::env(HANDOFF_SDC_LAYOUT)] of $level. Do not edit."
    set in_banner 1
    foreach text [split [string trimright $source_text \n] \n] {
        if {$in_banner && [string match "#*" $text]} continue
        set in_banner 0
        if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $text]} continue
        if {[regexp {\[at_mean_arrival } $text]} {
            puts $output "# Port delays count from the register clock pin nearest the mean"
            puts $output "# arrival of $clock_name at SS and FF on the finished layout."
            set text [string map [list "\[at_mean_arrival $clock_name\]" \
                "\[list -clock $clock_name -reference_pin \[get_pins {$pin_name}\]\]"] $text]
        }
        puts $output $text
    }
    close $output
    exit 0
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
if {$part ne "time"} {
    error "hand-off SDC: unknown part $part"
}

# Only the project's SDC needs the tree flag, for the helper that it sources.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc slack_of {text} {
    if {[regexp {(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)} $text -> slack]} {
        return $slack
    }
    if {[string trim $text] eq "" || [string match "*No paths found*" $text]} {
        return none
    }
    error "hand-off SDC: unread report '$text'"
}

set report [open $::env(HANDOFF_SDC_REPORT) w]
puts $report "hand-off SDC timing"
puts $report "# $level, $sdc"

foreach corner $corners {
    foreach {check side} {setup max hold min} {
        with_output_to_variable text {
            report_checks -path_delay $side -scenes $corner -format slack_only -digits 3
        }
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

        foreach port [get_ports *] {
            with_output_to_variable text {
                report_checks -through $port -path_delay $side -scenes $corner -format end -digits 3
            }
            puts $report "$corner/$check/port/[get_full_name $port] [slack_of $text]"
        }
    }
}
puts $report end
close $report
