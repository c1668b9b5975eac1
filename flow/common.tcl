# ==============================================================================
# common.tcl : level, technology and checkpoint set-up for every stage
# ==============================================================================

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)/$level
set corner     [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

set_thread_count $::env(THREADS)

# Defaults that a level's settings may override
set repair_corners        {SS FF}
set port_buffer_cell      BUFx2_ASAP7_75t_L
set constant_output_buffer_cell BUFx10_ASAP7_75t_L
set extra_port_buffers    {}
set clock_max_skew        30
set eco_setup_margin      0
set eco_hold_margin       0
set slew_margin_pct       0
set place_margin_ps       0
set cts_margin_ps         0
set groute_margin_ps      0
set hold_margin_ps        5
set port_buffer_max_um    0
set far_row_exit_um       0
set far_row_exit_buffer_cell BUFx6f_ASAP7_75t_L

source [file dirname [info script]]/settings_$level.tcl

# A release built from a patched copy may add settings of its own
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
    source $::env(RELEASE_SETTINGS)
}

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

# With several corners the first one is the default of every report.
proc read_technology {{corners ""}} {
    global corner level
    read_lef [tech TECH_LEF]
    foreach lef [concat [tech CELL_LEFS] [tech MACRO_LEFS]] {
        read_lef $lef
    }
    if {$level eq "rae"} {
        read_lef $::env(SLICE_LEF)
    }
    if {[llength $corners] < 2} {
        foreach lib [concat [tech LIB_$corner] [tech MACRO_LIBS_$corner]] {
            read_liberty $lib
        }
        if {$level eq "rae"} {
            read_liberty $::env(SLICE_LIB)
        }
        return
    }
    define_corners {*}$corners
    foreach name $corners {
        foreach lib [concat [tech LIB_$name] [tech MACRO_LIBS_$name]] {
            read_liberty -corner $name $lib
        }
        if {$level eq "rae"} {
            read_liberty -corner $name [string map [list _SS.lib _$name.lib] $::env(SLICE_LIB)]
        }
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
proc load_stage {name {corners ""}} {
    global build_dir signal_layers clock_layers
    read_technology $corners
    read_db $build_dir/$name.odb
    set ::block [ord::get_db_block]

    # Once the tree is built, the port budgets count from its mean arrival.
    if {![string match {[1-4]_*} $name]} {
        set ::clock_tree_built 1
    }
    read_constraints flow
    read_rc
    set_dont_use [read_list [tech DONT_USE]]
    set_dont_use [read_list [tech DELAY_CELLS]]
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

# Tool hooks: a file NAME.tcl in the folder FLOW_HOOKS is sourced where a
# stage names NAME. Without FLOW_HOOKS the flow runs without them.
proc flow_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

# Signal nets at the pins of the hardened blocks in the upper half of the
# die: at the top, the far row's nets, which cross the near row on M7.
proc far_row_nets {direction} {
    set block [ord::get_db_block]
    set area  [$block getDieArea]
    set middle [expr {([$area yMin] + [$area yMax]) / 2}]
    set nets {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match fakeram* [$master getName]]} {
            continue
        }
        if {[lindex [$inst getLocation] 1] < $middle} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
                continue
            }
            if {($direction eq "output" && [$iterm isOutputSignal]) ||
                ($direction eq "input" && [$iterm isInputSignal])} {
                lappend nets [$net getName]
            }
        }
    }
    return [lsort -unique $nets]
}

# Length bound of the far row's output nets and layers of its input nets,
# handed to the router's hook
proc limit_far_row_nets {} {
    if {![info exists ::far_row_max_length_um]} {
        return
    }
    set ::far_row_nets       [far_row_nets output]
    set ::far_row_input_nets [far_row_nets input]
    puts "far row: [llength $::far_row_nets] output nets, at most $::far_row_max_length_um um each"
    puts "far row: [llength $::far_row_input_nets] input nets, on $::far_row_input_layers"
    flow_hook net_lengths
}

# ------------------------------------------------------------------------------
# Hold repair cells
# ------------------------------------------------------------------------------
# Hold repair takes any buffer that is not barred, so every buffer outside the
# hold list is barred while it runs. The cells that it adds or resizes are
# listed by master in the log.
proc begin_hold_repair {} {
    set hold   [read_list [tech HOLD_CELLS]]
    set barred [read_list [tech DONT_USE]]
    set ::hold_repair_barred {}
    foreach cell [get_lib_cells */*] {
        set name [get_name $cell]
        if {[$cell is_buffer] && $name ni $hold && $name ni $barred} {
            lappend ::hold_repair_barred $name
        }
    }
    set ::hold_repair_barred [lsort -unique $::hold_repair_barred]
    set_dont_use $::hold_repair_barred
    unset_dont_use $hold
    set ::hold_repair_before [cell_counts]
}

proc end_hold_repair {stage} {
    unset_dont_use $::hold_repair_barred
    set_dont_use [read_list [tech DELAY_CELLS]]

    set hold  [read_list [tech HOLD_CELLS]]
    set after [cell_counts]
    set outside 0
    foreach master [lsort [dict keys [dict merge $::hold_repair_before $after]]] {
        set before [expr {[dict exists $::hold_repair_before $master] ? [dict get $::hold_repair_before $master] : 0}]
        set now    [expr {[dict exists $after $master] ? [dict get $after $master] : 0}]
        if {$now == $before} {
            continue
        }
        set listed [expr {$master in $hold ? "hold list" : "resized"}]
        if {$now > $before && $master ni $hold} {
            incr outside [expr {$now - $before}]
        }
        puts [format "hold repair %-10s %-26s %+6d  %s" $stage $master [expr {$now - $before}] $listed]
    }
    puts "hold repair $stage: $outside cells added outside the hold list"
}

# Hold repair keeps several picoseconds more than its margin on placement
# estimates, and at the top's inputs, which miss by more at SS than at FF, it
# sizes the cells for SS and leaves FF about 30 ps above the margin. Each hold
# cell with slack to spare is therefore taken out where every load keeps the
# margin, and put back otherwise. The cells that stay then get the smallest
# master of the hold list that keeps the margin at every corner and takes no
# setup slack below zero. Misses that only the extracted wires show are left
# to the routed repair.
proc trim_hold_cells {margin} {
    set masters {}
    foreach master [read_list [tech HOLD_CELLS]] {
        lappend masters [list $master [get_property [lindex [get_lib_cells */$master] 0] area]]
    }
    set masters [lsort -real -index 1 $masters]

    # Removal
    set removed 0
    foreach inst [get_cells -quiet hold*] {
        set name [get_name $inst]
        set output [get_pins $name/Y]
        if {[get_property $output slack_min] < $margin + 1} {
            continue
        }
        set master [get_property $inst ref_name]
        set input_net [get_name [get_nets -of_objects [get_pins $name/A]]]
        set loads [lmap pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            get_full_name $pin
        }]
        if {[llength $loads] == 0} {
            continue
        }
        remove_buffers [list $name]
        if {[get_cells -quiet $name] ne ""} {
            continue
        }
        set worst [tcl::mathfunc::min {*}[lmap pin $loads {get_property [get_pins $pin] slack_min}]]
        if {$worst >= $margin} {
            incr removed
            continue
        }
        insert_buffer -net [get_nets $input_net] -load_pins [get_pins $loads] -buffer_cell $master \
            -buffer_name $name -net_name ${name}_net
    }

    # Smallest master that keeps the margin
    set resized 0
    foreach inst [get_cells -quiet hold*] {
        set name   [get_name $inst]
        set output [get_pins $name/Y]
        set hold   [get_property $output slack_min]
        set setup  [get_property $output slack_max]
        if {$hold < $margin + 1} {
            continue
        }
        set original [get_property $inst ref_name]
        set best $original
        foreach entry $masters {
            set master [lindex $entry 0]
            replace_cell $name $master
            if {[get_property $output slack_min] >= $margin && [get_property $output slack_max] >= min($setup, 0)} {
                set best $master
                break
            }
        }
        replace_cell $name $best
        if {$best ne $original} {
            incr resized
        }
    }
    puts "hold cells trimmed: $removed taken out, $resized resized, [llength [get_cells -quiet hold*]] kept"
}

proc cell_counts {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    return $counts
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
