# ==============================================================================
# common.tcl : level, technology and checkpoint set-up for every stage
# ==============================================================================

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)/$level
set corner     [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

set_thread_count $::env(THREADS)
source [file dirname [info script]]/settings_$level.tcl

file mkdir $build_dir/reports $build_dir/logs

# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------
proc tech {name} {
    if {![info exists ::env(TECH_$name)] || $::env(TECH_$name) eq ""} {
        error "technology set-up gives no TECH_$name"
    }
    return $::env(TECH_$name)
}

proc read_technology {} {
    global corner level
    read_lef [tech TECH_LEF]
    foreach lef [concat [tech CELL_LEFS] [tech MACRO_LEFS]] {
        read_lef $lef
    }
    foreach lib [concat [tech LIB_$corner] [tech MACRO_LIBS_$corner]] {
        read_liberty $lib
    }
    if {$level eq "rae"} {
        read_lef $::env(SLICE_LEF)
        read_liberty $::env(SLICE_LIB)
    }
}

proc read_rc {} {
    source [tech LAYER_RC]
}

proc read_list {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]]]
    close $handle
    return $names
}

# ------------------------------------------------------------------------------
# Checkpoints
# ------------------------------------------------------------------------------
proc load_stage {name} {
    global build_dir signal_layers clock_layers
    read_technology
    read_db $build_dir/$name.odb
    set ::block [ord::get_db_block]
    read_constraints flow
    read_rc
    set_dont_use [read_list [tech DONT_USE]]
    set_dont_use [read_list [tech HOLD_CELLS]]
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc read_constraints {mode} {
    global level
    set sdc $::env(SDC_DIR)/${level}_$mode.sdc
    if {![file exists $sdc]} {
        error "missing constraints $sdc"
    }
    read_sdc $sdc
}

proc save_stage {name} {
    global build_dir
    write_db  $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc report_stage {name} {
    global build_dir
    set report $build_dir/reports/$name.rpt
    report_tns                                  > $report
    report_wns                                 >> $report
    report_worst_slack -max                    >> $report
    report_design_area                         >> $report
    report_checks -path_delay max -group_path_count 5 \
        -fields {slew cap fanout} -digits 1    >> $report
    puts [exec cat $report]
}

# Distances in database units on the manufacturing grid
proc dbu {microns} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {round($microns * $units)}]
}

proc microns {units} {
    return [expr {double($units) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}
