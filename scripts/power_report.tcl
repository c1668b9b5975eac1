# ==============================================================================
# power_report.tcl : cell power, leakage and slack of a signed-off layout
# ==============================================================================

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power report: $name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        error "power report: missing input $path"
    }
    return $path
}

set run_dir [need POWER_LEVEL_DIR]
set out_dir [need POWER_OUT]
set part    [need POWER_PART]
set corner  [need CORNER]
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries, layout and parasitics
# ------------------------------------------------------------------------------
foreach lib [need POWER_LIBS] {
    read_liberty [need_file $lib]
}
read_db [need_file $run_dir/layout/final.odb]

# The extraction names its hierarchy divider in the header, which the reader
# must take before the SPEF is read.
proc read_parasitics {} {
    global run_dir corner
    set spef [need_file $run_dir/parasitics/$corner.spef]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}

proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

proc output_pins {inst} {
    return [get_pins -quiet -of_objects $inst -filter "direction == output"]
}

proc open_table {name header} {
    global out_dir
    set handle [open $out_dir/$name w]
    puts $handle [join $header \t]
    return $handle
}

# ==============================================================================
# Timing
# ==============================================================================
# Setup at SS and hold at FF in the functional mode, with the constraints read
# as sign-off reads them: the tree is built, and the parasitics are read again
# after the SDC because a load set after an arrival query is not seen until
# the SPEF is read once more.
if {$part eq "timing"} {
    set check [expr {$corner eq "FF" ? "min" : "max"}]
    set ::clock_tree_built 1
    read_parasitics
    read_sdc [need_file [need POWER_SDC]]
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_parasitics

    set registers {}
    foreach inst [all_registers -cells] {
        dict set registers [plain_name $inst] 1
    }

    set table [open_table timing_$corner.tsv {instance cell register clock_network buffer inverter slack_ps}]
    set cells 0
    foreach inst [get_cells *] {
        set lib_cell [$inst liberty_cell]
        set kind {0 0}
        if {$lib_cell ne "NULL"} {
            set kind [list [$lib_cell is_buffer] [$lib_cell is_inverter]]
        }
        set name [plain_name $inst]
        set slack ""
        set clock 0
        foreach pin [output_pins $inst] {
            if {[llength [get_property $pin clocks]] > 0} {
                set clock 1
            }
            set value [get_property $pin slack_$check]
            if {$value ne "" && [string is double $value] && abs($value) < 1e20
                && ($slack eq "" || $value < $slack)} {
                set slack $value
            }
        }
        puts $table [join [list $name [get_property $inst ref_name] [dict exists $registers $name] $clock \
            {*}$kind [expr {$slack eq "" ? "none" : $slack}]] \t]
        incr cells
    }
    close $table
    puts "power report: $cells cells timed, $check slack at $corner"
    exit 0
}

# ==============================================================================
# Power
# ==============================================================================
# The session holds no clock while power is computed, as in sign-off's power
# check: with clocks defined, every pin on the clock network would take the
# clock's full activity in place of the workload's, gated branches included.
# The SDC is read for its drivers and loads alone.
if {$part ne "power"} {
    error "power report: POWER_PART must be power or timing, not $part"
}
# At TT and FF only leakage is wanted, which depends on the pin states alone,
# so those sessions read no parasitics or constraints.
set split [expr {$corner eq "SS"}]
if {$split} {
    read_parasitics
    read_sdc [need_file [need POWER_SDC]]
    delete_clock [all_clocks]
    unset_case_analysis [all_inputs]
    read_parasitics
}

set activity [need_file $run_dir/activity/activity.tcl]
namespace eval ::so {}
source $activity

set scene [sta::cmd_scene]
set leaf_cells [get_cells *]

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------
set power {}
set cell_of {}
foreach inst $leaf_cells {
    set name [plain_name $inst]
    dict set power $name [sta::instance_power $inst $scene]
    dict set cell_of $name [get_property $inst ref_name]
}

# ------------------------------------------------------------------------------
# Register clock pins
# ------------------------------------------------------------------------------
# The clock pins' density is cut to a millionth rather than to zero. The
# internal power of a flop's output is weighted by the density of its related
# pin (the clock), so at zero the output's own power would vanish with it.
set clock_pin_power {}
if {$split} {
    set scale 1e-6
    set clocked {}
    set settings {}
    foreach pin [all_registers -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} {
            continue
        }
        lassign [get_property $pin activity] density duty
        lappend settings $pin [expr {$density * $scale}] $duty
        lappend clocked $inst
    }
    # Every change of activity invalidates the propagated activities, so all
    # are read before the first is set.
    foreach {pin density duty} $settings {
        sta::set_power_pin_activity $pin $density $duty
    }
    foreach inst [lsort -unique $clocked] {
        set name [plain_name $inst]
        set full [lindex [dict get $power $name] 0]
        set reduced [lindex [sta::instance_power $inst $scene] 0]
        dict set clock_pin_power $name [expr {($full - $reduced) / (1.0 - $scale)}]
    }
    puts "power report: [llength $clocked] register clock pins"
}

# ------------------------------------------------------------------------------
# Cell sizes
# ------------------------------------------------------------------------------
# Written before the twin swaps, which change the database's masters
if {$split} {
    set table [open_table masters.tsv {cell width_um height_um block}]
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    dict for {name master} $masters {
        puts $table [join [list $name [ord::dbu_to_microns [$master getWidth]] \
            [ord::dbu_to_microns [$master getHeight]] [$master isBlock]] \t]
    }
    close $table
}

# ------------------------------------------------------------------------------
# Leakage of slower twins
# ------------------------------------------------------------------------------
# Each SLVT cell is swapped to its LVT twin, then every SLVT and LVT cell to
# its RVT twin, and the instance leakage is read at the same pin states. The
# swaps stay in this session and are never written.
set twin_leakage {}
if {$split} {
    foreach to {L R} {
        set swapped 0
        set missing 0
        foreach inst $leaf_cells {
            set cell [dict get $cell_of [plain_name $inst]]
            if {![regexp "^(.*)_ASAP7_75t_(SL|L)\$" $cell -> base flavour]
                || [regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
                continue
            }
            if {$to eq "L" && $flavour ne "SL"} {
                continue
            }
            set twin ${base}_ASAP7_75t_$to
            if {[get_lib_cells -quiet */$twin] eq ""} {
                incr missing
                continue
            }
            replace_cell [get_full_name $inst] $twin
            incr swapped
        }
        foreach inst $leaf_cells {
            set name [plain_name $inst]
            set original [dict get $cell_of $name]
            if {$original ne [get_property $inst ref_name]} {
                dict set twin_leakage $name $to [lindex [sta::instance_power $inst $scene] 2]
            }
        }
        puts "power report: $swapped cells swapped to $to, $missing without a twin"
    }
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
set table [open_table power_$corner.tsv \
    {instance cell internal_w switching_w leakage_w total_w clock_pin_w lvt_leakage_w rvt_leakage_w}]
dict for {name values} $power {
    set row [concat [list $name [dict get $cell_of $name]] $values]
    lappend row [expr {[dict exists $clock_pin_power $name] ? [dict get $clock_pin_power $name] : 0.0}]
    foreach to {L R} {
        lappend row [expr {[dict exists $twin_leakage $name $to] ? [dict get $twin_leakage $name $to] : "none"}]
    }
    puts $table [join $row \t]
}
close $table

puts "power report: [dict size $power] instances at $corner"
