# ==============================================================================
# bumps.tcl : supply sources on the M9 straps
# ==============================================================================

# Each rail's M9 straps stand one bump pitch apart. A source is put on every
# strap at every bump pitch along it, for static drop analysis at sign-off.
set sources {}
foreach net_name {VDD VSS} {
    set points {}
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set low  [microns [$box yMin]]
            set high [microns [$box yMax]]
            for {set y [expr {$bump_pitch / 2}]} {$y < $high} {set y [expr {$y + $bump_pitch}]} {
                if {$y > $low} {
                    lappend points [list M9 [format %.3f $x] [format %.3f $y]]
                }
            }
        }
    }
    if {$points eq ""} {
        error "no M9 strap on $net_name"
    }
    dict set sources $net_name [lsort -unique $points]
}

set toml [open $build_dir/reports/power_sources.toml w]
set tcl  [open $build_dir/reports/power_sources.tcl w]
puts $toml "\[power\]"
dict for {net_name points} $sources {
    set entries [lmap point $points {format {["%s", %s, %s]} {*}$point}]
    puts $toml "sources.$net_name = \[\n    [join $entries ",\n    "]\n\]"
    puts $tcl  "set power_sources($net_name) {$points}"
    puts "bumps: $net_name [llength $points]"
}
close $toml
close $tcl
