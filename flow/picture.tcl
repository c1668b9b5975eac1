# ==============================================================================
# picture.tcl : layout picture of the placed level
# ==============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)/$level
read_lef $::env(TECH_TECH_LEF)
foreach lef [concat $::env(TECH_CELL_LEFS) $::env(TECH_MACRO_LEFS)] {
    read_lef $lef
}
if {$level eq "rae"} {
    read_lef $::env(SLICE_LEF)
}
read_def $build_dir/4_place.def

file mkdir $build_dir/pictures
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    [file normalize $build_dir/pictures/${level}_place.png]
