# ==============================================================================
# flat_timing.tcl : flat timing of the top with its slices expanded
# ==============================================================================

set flat_dir $::env(FLAT_DIR)
set part     [expr {[info exists ::env(FLAT_PART)] ? $::env(FLAT_PART) : "flat"}]

set_thread_count $::env(THREADS)
file mkdir $flat_dir

proc need {path} {
    if {$path eq "" || ![file exists $path]} {
        error "flat timing: missing input '$path'"
    }
    return $path
}

proc tech {name} {
    if {![info exists ::env(TECH_$name)] || $::env(TECH_$name) eq ""} {
        error "flat timing: technology set-up gives no TECH_$name"
    }
    return $::env(TECH_$name)
}

# ------------------------------------------------------------------------------
# Netlist and parasitics of one layout
# ------------------------------------------------------------------------------
# Used only where the flow has not written its own. A routed database is
# extracted. A layout that is only placed gets the placement estimates, from
# its DEF in the open layout tool, because the SPEF that the flow's layout
# tool writes from its estimates carries wrong units (a 6-pin net of some
# 5 fF reads 4.6e6 pF).
proc note_source {paths text} {
    foreach path $paths {
        set handle [open $path.source w]
        puts $handle $text
        close $handle
    }
}

if {$part eq "parasitics"} {
    set database [need $::env(FLAT_DB)]
    set netlist  $::env(FLAT_NETLIST)
    set spef     $::env(FLAT_SPEF)

    read_db $database
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        error "flat timing: $database holds no routed net"
    }

    write_verilog $netlist
    extract_parasitics -ext_model_file [need [tech RCX_RULES]]
    write_spef $spef
    note_source [list $netlist $spef] "extracted from $database"
    exit 0
}

if {$part eq "estimate"} {
    set layout  [need $::env(FLAT_DEF)]
    set netlist $::env(FLAT_NETLIST)
    set spef    $::env(FLAT_SPEF)

    read_lef [need [tech TECH_LEF]]
    set lefs [concat [tech CELL_LEFS] [tech MACRO_LEFS]]
    set libs [concat [tech LIB_SS] [tech MACRO_LIBS_SS]]
    if {[info exists ::env(FLAT_SLICE_VIEW)]} {
        lappend lefs $::env(FLAT_SLICE_VIEW).lef
        lappend libs $::env(FLAT_SLICE_VIEW)_SS.lib
    }
    foreach lef $lefs {
        read_lef [need $lef]
    }
    foreach lib $libs {
        read_liberty [need $lib]
    }
    read_def $layout
    source [need [tech LAYER_RC]]

    write_verilog $netlist
    estimate_parasitics -placement -spef_file $spef
    note_source [list $netlist $spef] "estimate (placement) from $layout"
    exit 0
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------
# One corner and one mode a session, because a session with several corners
# mixes their clock latencies. The block part times the same top against the
# slice's timing view, for the difference that the flat part shows.
set corner $::env(CORNER)
set mode   $::env(FLAT_MODE)
set report $flat_dir/${part}_${mode}_$corner.rpt
set sdc    [need $::env(SDC_DIR)/rae_$mode.sdc]

set top_netlist [need $::env(TOP_NETLIST)]
set top_spef    [need $::env(TOP_SPEF)]
if {$part eq "flat"} {
    set slice_netlist [need $::env(SLICE_NETLIST)]
    set slice_spef    [need $::env(SLICE_SPEF)]
    set inputs        [list $top_netlist $top_spef $slice_netlist $slice_spef]
} elseif {$part eq "block"} {
    set slice_lib [need [string map [list _SS.lib _$corner.lib] $::env(SLICE_LIB)]]
    set inputs    [list $top_netlist $top_spef $slice_lib]
} else {
    error "flat timing: unknown part $part"
}

set handle [open $report w]
puts $handle "flat timing: $part, mode $mode, corner $corner"
puts $handle "\n==== inputs"
foreach path [concat $inputs $sdc] {
    set origin flow
    if {[file exists $path.source]} {
        set origin [string trim [exec cat $path.source]]
    }
    puts $handle [format "%-16s %s" $origin $path]
}
close $handle

proc section {title} {
    set handle [open $::report a]
    puts $handle "\n==== $title"
    close $handle
}

proc line {text} {
    set handle [open $::report a]
    puts $handle $text
    close $handle
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lib [concat [tech LIB_$corner] [tech MACRO_LIBS_$corner]] {
    read_liberty [need $lib]
}
if {$part eq "block"} {
    read_liberty $slice_lib
} else {
    read_verilog $slice_netlist
}
read_verilog $top_netlist
link_design -hier rae

set slices [get_cells -filter "ref_name == rae_slice" *]
if {![llength $slices]} {
    error "flat timing: the top holds no rae_slice instance"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
read_spef $top_spef
if {$part eq "flat"} {
    foreach slice $slices {
        read_spef -path [get_full_name $slice] $slice_spef
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The port budgets count from the tree's mean arrival, which needs the
# parasitics read first.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's constraints carry no SRAM derate, because the top holds no SRAM.
# The slices' SRAMs are timed here, so they get the slice's derate.
if {$part eq "flat"} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]
    set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram*]
    set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
}

# The functional constraints remove the setup check at the slices' scan_in
# pins, which are no endpoints once the slices are expanded. The check is
# removed through them instead, for the same reason: scan_en is held at 0, so
# no register takes the scan data. Hold stays checked.
if {$part eq "flat" && $mode eq "func"} {
    set scan_inputs [lmap slice $slices {string cat [get_full_name $slice] /scan_in*}]
    set_false_path -setup -through [get_pins $scan_inputs]
}

# Port paths belong to the top alone, and their budgets count from the mean
# clock arrival over every register, which the slice registers move in the
# flat design. They are kept in groups of their own and reported, and the
# verdict leaves them to the top's sign-off.
group_path -name inputs  -from [all_inputs]
group_path -name outputs -to [all_outputs]

# ------------------------------------------------------------------------------
# Annotation and clocks
# ------------------------------------------------------------------------------
# A driver without parasitics counts only where it has a load. Unused input
# ports, tie cells and the SRAM outputs that nothing reads have none.
proc load_count {name} {
    set objects [get_pins -quiet $name]
    if {![llength $objects]} {
        set objects [get_ports -quiet $name]
    }
    if {![llength $objects]} {
        error "flat timing: no pin or port $name"
    }
    set nets [get_nets -quiet -of_objects $objects]
    if {![llength $nets]} {
        return 0
    }
    set loads [llength [get_pins -quiet -of_objects $nets]]
    incr loads [llength [get_ports -quiet -of_objects $nets]]
    return [expr {$loads - 1}]
}

section annotation
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
line [string trim $annotation]
set loaded {}
foreach text [split $annotation \n] {
    set name [string trim $text]
    if {$name ne "" && ![string match "Found *" $name] && [load_count $name] > 0} {
        lappend loaded $name
    }
}
line "Found [llength $loaded] unannotated drivers with loads."
foreach name $loaded {
    line "  $name"
}

section clocks
foreach clock [all_clocks] {
    line [format "%-10s mean arrival %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------
# Worst slack and total negative slack of each path group
proc group_figures {delay} {
    foreach group [concat [lmap clock [all_clocks] {get_name $clock}] inputs outputs] {
        set worst [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1]
        if {![llength $worst]} {
            line [format "group %-10s %s none" $group $delay]
            continue
        }
        set total 0.0
        foreach end [find_timing_paths -path_group $group -path_delay $delay -slack_max 0 \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            set total [expr {$total + [get_property $end slack]}]
        }
        line [format "group %-10s %s wns %.1f tns %.1f" $group $delay \
            [get_property [lindex $worst 0] slack] $total]
    }
}

section setup
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
group_figures max
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report

section hold
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
group_figures min
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report

# ------------------------------------------------------------------------------
# Slice boundaries
# ------------------------------------------------------------------------------
# Worst setup and hold slack through each slice's inputs and outputs. In the
# block part a path through an input ends at the view's check there.
proc slice_pins {slice direction} {
    set pins {}
    foreach pin [get_pins [get_full_name $slice]/*] {
        if {[get_property $pin direction] eq $direction && [get_property $pin name] ne "clk"} {
            lappend pins $pin
        }
    }
    return $pins
}

proc worst {pins delay} {
    set ends [find_timing_paths -through $pins -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
        return none
    }
    return [format %.1f [get_property [lindex $ends 0] slack]]
}

section interface
line [format "%-12s %-9s %10s %10s" slice direction setup hold]
set crossing {}
foreach slice $slices {
    foreach direction {input output} {
        set pins [slice_pins $slice $direction]
        lappend crossing {*}$pins
        line [format "%-12s %-9s %10s %10s" [get_full_name $slice] $direction \
            [worst $pins max] [worst $pins min]]
    }
}

section "crossing setup"
report_checks -through $crossing -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -through $crossing -path_delay max -group_path_count 2 -fields {slew cap fanout} \
    -digits 1 >> $report

section "crossing hold"
report_checks -through $crossing -path_delay min -group_path_count 20 -format end -digits 1 >> $report
report_checks -through $crossing -path_delay min -group_path_count 2 -fields {slew cap fanout} \
    -digits 1 >> $report

section end
