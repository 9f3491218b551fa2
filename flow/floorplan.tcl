# SYNTHESIZED AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set synthesized_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set synthesized_area [expr {$synthesized_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# SPARE CELLS
# They are placed before global placement, so the outline holds them too.
source [file join [file dirname [file normalize [info script]]] spare_group.tcl]
set spare_area [expr {$::env(SPARE_GROUPS) * [spare_group_area]}]

# SITE GRID
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
if {$site eq "NULL"} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::env(PLACE_SITE)]
        if {$site ne "NULL"} break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# OUTLINE
# The core holds the synthesized area at the target utilization, and the die
# around it has the target aspect. With margins mx and my and die height h:
# (aspect * h - 2 mx) (h - 2 my) = core area. A die given in DIE_OUTLINE
# (width and height in microns) is taken as it is, with the same margins.
set utilization $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(DIE_ASPECT_RATIO)
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_target [expr {($synthesized_area + $spare_area) / $utilization}]

if {[info exists ::env(DIE_OUTLINE)] && $::env(DIE_OUTLINE) ne ""} {
    lassign $::env(DIE_OUTLINE) die_width die_height
    set core_width [expr {round(($die_width - 2.0 * $margin_x) / $site_width) * $site_width}]
    set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
    if {abs($core_width + 2.0 * $margin_x - $die_width) > 0.001 || abs($core_height + 2.0 * $margin_y - $die_height) > 0.001} {
        utl::error FLW 901 "DIE_OUTLINE $::env(DIE_OUTLINE) is not a whole number of sites and rows inside the margins"
    }
} else {
    set a $aspect
    set b [expr {-2.0 * ($margin_x + $aspect * $margin_y)}]
    set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

    set core_width [expr {round(($aspect * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]
    set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
    set die_width [expr {$core_width + 2.0 * $margin_x}]
    set die_height [expr {$core_height + 2.0 * $margin_y}]
}

# The flow's own floorplan step takes the die and core from these two settings.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Floorplan: synthesized area %.0f um2 and spare cells %.0f um2, core %.1f x %.1f um (%.1f%%), die %.1f x %.1f um (aspect %.3f)" \
    $synthesized_area $spare_area $core_width $core_height \
    [expr {100.0 * ($synthesized_area + $spare_area) / ($core_width * $core_height)}] \
    $die_width $die_height [expr {$die_width / $die_height}]]
