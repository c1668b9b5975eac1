# ==============================================================================
# ir_spread.tcl : top static drop with each slice's power spread
# ==============================================================================

set dir      $::env(IR_SPREAD_DIR)
set net_name $::env(NET)
source $dir/inputs.tcl

read_lef $::env(TECH_TECH_LEF)
foreach lef [concat $::env(TECH_CELL_LEFS) $::env(TECH_MACRO_LEFS) $::env(SLICE_LEF) $dir/tiles.lef] {
    read_lef $lef
}
read_def $::env(TOP_DEF)

set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set net   [$block findNet $net_name]
if {$net eq "NULL"} {
    error "no net $net_name"
}

# ------------------------------------------------------------------------------
# Layer resistance
# ------------------------------------------------------------------------------
# The kit's per-um values at each layer's minimum width, as the sign-off
# takes them. The kit gives none for M8 and M9, which take M7's sheet value.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
foreach {line kind name kohms} [regexp -all -inline -line {set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc_text] {
    set layer [$tech findLayer $name]
    set ohms [expr {$kohms * 1000}]
    if {$kind eq "layer"} {
        set ohms [expr {$ohms * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    }
    $layer setResistance $ohms
}
foreach name {M8 M9} {
    [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
}

# ------------------------------------------------------------------------------
# Slices replaced by tiles
# ------------------------------------------------------------------------------
# Each tile is a piece of one supply strap of the slice, with the power of
# the slice's cells under it, so the current enters the top's grid along
# the straps instead of at the slice's centre.
set tile_rows {}
set tile_file [open $dir/tiles.tsv]
while {[gets $tile_file line] >= 0} {
    lappend tile_rows [split $line \t]
}
close $tile_file

set slices 0
set tiles  0
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne $slice_master} {
        continue
    }
    if {[$slice getOrient] ne "R0"} {
        error "[$slice getName] is placed [$slice getOrient], only R0 is handled"
    }
    set slice_name [$slice getName]
    lassign [$slice getLocation] origin_x origin_y
    odb::dbInst_destroy $slice
    incr slices

    foreach row $tile_rows {
        lassign $row tile_name master_name tile_net x y watts
        if {$tile_net ne $net_name} {
            continue
        }
        set master [[ord::get_db] findMaster $master_name]
        set tile [odb::dbInst_create $block $master ${slice_name}_$tile_name]
        $tile setLocation [expr {$origin_x + $x}] [expr {$origin_y + $y}]
        $tile setPlacementStatus FIRM
        [$tile findITerm $net_name] connect $net
        set power([$tile getName]) $watts
        incr tiles
    }
}
if {$slices == 0} {
    error "no instance of $slice_master"
}

# ------------------------------------------------------------------------------
# Power of the top's own cells
# ------------------------------------------------------------------------------
set power_file [open $dir/powers.tsv]
while {[gets $power_file line] >= 0} {
    lassign [split $line \t] name watts
    set power($name) $watts
}
close $power_file

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

set powered 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[info exists power($name)]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $power($name)
        unset power($name)
        incr powered
    }
}
if {[array size power] > 0} {
    error "[array size power] powered instances not in the layout, such as [lindex [array names power] 0]"
}

# ------------------------------------------------------------------------------
# Sources at the bumps
# ------------------------------------------------------------------------------
# The net's pins would feed it over whole straps, so their shapes become
# plain wire and the bump points become its only pin. Each point is a square
# as wide as the strap that it lands on.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_bumps]
}
set pin [odb::dbBPin_create $port]

set source_layers [lsort -unique [lmap source $sources($net_name) {lindex $source 0}]]
set strap_boxes {}
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $source_layers} {
            lappend strap_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set units [$tech getDbUnitsPerMicron]
foreach source $sources($net_name) {
    lassign $source layer_name x y
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set width 0
    foreach box $strap_boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer eq $layer_name && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
            set width [expr {max($width, min($x1 - $x0, $y1 - $y0))}]
        }
    }
    if {$width == 0} {
        error "source $source is on no $layer_name wire of $net_name"
    }
    set half [expr {$width / 2}]
    odb::dbBox_create $pin [$tech findLayer $layer_name] \
        [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------
analyze_power_grid -net $net_name -voltage_file $dir/$net_name.voltage.csv

set summary [open $dir/$net_name.summary.tsv w]
puts $summary "net\t$net_name"
puts $summary "type\t[$net getSigType]"
puts $summary "supply_volts\t$supply_volts"
puts $summary "slices\t$slices"
puts $summary "tiles\t$tiles"
puts $summary "powered\t$powered"
puts $summary "sources\t[llength $sources($net_name)]"
close $summary
