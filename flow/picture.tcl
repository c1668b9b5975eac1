# ==============================================================================
# picture.tcl : layout picture of a level
# ==============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)/$level
set stage     [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "4_place"}]
read_lef $::env(TECH_TECH_LEF)
foreach lef [concat $::env(TECH_CELL_LEFS) $::env(TECH_MACRO_LEFS)] {
    read_lef $lef
}
if {$level eq "rae"} {
    read_lef $::env(SLICE_LEF)
}
read_def $build_dir/$stage.def

file mkdir $build_dir/pictures
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    [file normalize $build_dir/pictures/${level}_[string range $stage 2 end].png]
