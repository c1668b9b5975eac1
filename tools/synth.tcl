# =============================================================================
# synth.tcl : gatesyn synthesis of the slice and the top
# =============================================================================

# Words: TOP FILE_LIST OUT_DIR, or the variables SYNTH_TOP, SYNTH_FILES and
# SYNTH_OUT. The constraints default to constraints/TOP_func.sdc.
lassign $argv top file_list out_dir
foreach {name variable} {top SYNTH_TOP file_list SYNTH_FILES out_dir SYNTH_OUT} {
    if {[set $name] eq "" && [info exists ::env($variable)]} { set $name $::env($variable) }
    if {[set $name] eq ""} { error "synth.tcl: give $name as a word or as $variable" }
}
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
set sdc_file [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/${top}_func.sdc"}]
file mkdir $out_dir

set_thread_count 8

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The merged SS view comes first, so times are in ps and loads in fF.
read_liberty $tech_dir/asap7_SS.lib
read_liberty $tech_dir/fakeram_256x128_SS.lib
read_liberty $tech_dir/fakeram7_64x256_SS.lib

set handle [open $tech_dir/dont_use_synth.txt]
set_dont_use [split [string trim [read $handle]]]
close $handle

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------
# Registers keep their names and polarity, and equal or constant ones stay, so
# that the netlist pairs register by register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
    set_keep_hierarchy -all -across
}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
set handle [open $file_list]
set sources {}
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {![file exists $line]} { error "synth.tcl: $file_list names $line, which does not exist" }
    lappend sources $line
}
close $handle
if {![llength $sources]} { error "synth.tcl: $file_list names no source" }

# The top takes the slice as a black box, since the slice is hardened apart.
if {$top eq "rae"} {
    read_rtl -top $top -ignore_assertions -blackbox rae_slice $sources
} else {
    read_rtl -top $top -ignore_assertions $sources
}
link_design

# Clock gates that the RTL instantiates stay, even those that are always open.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $sdc_file

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out_dir/stages

write_netlist $out_dir/$top.v

set handle [open $sdc_file]
set constraints [netlist_names [read $handle]]
close $handle
set handle [open $out_dir/$top.sdc w]
puts -nonewline $handle $constraints
close $handle

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_results                     > $out_dir/results.txt
report_cell_usage                  > $out_dir/cell_usage.txt
report_checks -path_count 20       > $out_dir/timing.txt
report_checks -path_count 200 -format end >> $out_dir/timing.txt

set counts [dict create synth_cells 0 logic_cells 0 flops 0 clock_gates 0 macros 0 black_boxes 0 \
                cell_area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
    set area [get_property $cell area]
    set master [get_property $cell ref_name]
    if {$area eq ""} {
        dict incr counts black_boxes
        continue
    }
    dict incr counts synth_cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        continue
    }
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {![get_property $cell is_buffer] && ![string match TIE* $master]} { dict incr counts logic_cells }
    if {[string match ICG* $master]} { dict incr counts clock_gates }
    if {[string match DFF* $master] || [string match SDF* $master]} { dict incr counts flops }
}

set handle [open $out_dir/counts.txt w]
dict for {name value} $counts {
    if {[string match *area $name]} { set value [format %.1f $value] }
    puts $handle [format "%-12s %s" $name $value]
}
close $handle
