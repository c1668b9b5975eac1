# ==============================================================================
# pdn_rae.tcl : M7 strap pairs, M8 and M9 mesh, slice connections
# ==============================================================================

# ------------------------------------------------------------------------------
# Straps and mesh
# ------------------------------------------------------------------------------
# Each rail's M9 straps stand in groups, one group every bump pitch and the
# two rails' groups half a pitch apart. A bump covers its whole group.
set m8_spacing [expr {$pdn_m8_pitch / 2 - $pdn_m8_width}]

add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
    -pitch $pdn_m7_pitch -offset $pdn_m7_offset
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $m8_spacing \
    -pitch $pdn_m8_pitch -offset [expr {$pdn_m8_pitch / 4}]
foreach net_name {VDD VSS} rail_offset [list 0 [expr {$bump_pitch / 2}]] {
    for {set strap 0} {$strap < $pdn_m9_group} {incr strap} {
        set offset [expr {$pdn_bump_offset + $rail_offset + $strap * $pdn_m9_group_pitch}]
        add_pdn_stripe -grid core -layer M9 -nets $net_name -width $pdn_m9_width \
            -pitch $bump_pitch -offset $offset
    }
}

# pdngen's default V6 and V8 arrays break the deck's cut spacing, so both
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------
# The slice brings its supply up to M6 straps. The M7 pairs that cross it
# drop onto those straps through V6, and reach the M8 mesh through V7.
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE \
    -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
