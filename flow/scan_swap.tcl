# ==============================================================================
# scan_swap.tcl : plain flops to scan flops
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage 2_pdn
set block [ord::get_db_block]
set db    [ord::get_db]

# The kit's scan flops have QN only, like DFFHQN, so the swap keeps polarity.
# No flop with an asynchronous reset may remain, because none has a scan twin.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing"
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master_name] || [string match DFFHQx4* $master_name]} {
        lappend refused [$inst getName]
        continue
    }
    set scan_name ""
    foreach {plain scan} $scan_flop_map {
        if {[string match ${plain}_* $master_name]} {
            set scan_name [string map [list $plain $scan] $master_name]
        }
    }
    if {$scan_name eq ""} {
        continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no scan master $scan_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

if {$refused ne ""} {
    error "[llength $refused] flops without a scan twin, such as [lindex $refused 0]"
}

global_connect
puts "scan swap: $swapped flops"
set report [open $build_dir/reports/scan_swap.rpt w]
puts $report "swapped $swapped"
close $report

save_stage 3_scan_swap
