# ==============================================================================
# pdn.tcl : supply grid
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage 1_floorplan

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Rails and straps up to M6
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
    -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
    -pitch $pdn_m6_pitch -offset $pdn_m6_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Level grid above M6
# ------------------------------------------------------------------------------
source [file dirname [info script]]/pdn_$level.tcl

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

if {$level eq "rae"} {
    source [file dirname [info script]]/bumps.tcl
}

save_stage 2_pdn
