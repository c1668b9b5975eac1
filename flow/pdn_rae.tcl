# ==============================================================================
# pdn_rae.tcl : M7 strap pairs, M8 and M9 mesh, slice connections
# ==============================================================================

# ------------------------------------------------------------------------------
# Straps and mesh
# ------------------------------------------------------------------------------
# One VDD and one VSS M9 strap every bump pitch, half a pitch apart, so each
# rail's bumps land on its own straps.
set m9_spacing [expr {$bump_pitch / 2 - $pdn_m9_width}]
set m9_offset  [expr {$bump_pitch / 2}]
set m8_spacing [expr {$pdn_m8_pitch / 2 - $pdn_m8_width}]

add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
    -pitch $pdn_m7_pitch -offset [expr {$pdn_m7_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $m8_spacing \
    -pitch $pdn_m8_pitch -offset [expr {$pdn_m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing $m9_spacing \
    -pitch $bump_pitch -offset $m9_offset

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
