set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# MACROS BY LANE
# Lane b holds the elastic buffer u_buffer<b> and the coefficient bank u_bank<b>.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_(buffer|bank)([0-3])\\?/u_macro$} [$inst getName] -> kind lane]} {
        utl::error FLW 910 "Macro [$inst getName] belongs to no lane"
    }
    dict set macros $kind $lane $inst
}
foreach kind {buffer bank} {
    foreach lane {0 1 2 3} {
        if {![dict exists $macros $kind $lane]} {
            utl::error FLW 911 "No macro u_${kind}${lane}/u_macro"
        }
    }
}
set master [[dict get $macros buffer 0] getMaster]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# COLUMNS
# West margin for the branch input registers and bclk muxes, then the EB
# column, the deskew channel and the bank column.
set column_x [dict create \
    buffer [expr {$core_left + 60.0}] \
    bank [expr {$core_left + 900.0}]]

# ROWS
# North to south: lane 0 band, EB/bank rows 0 and 1 back to back, lane 1 and
# lane 2 bands, rows 2 and 3 back to back, lane 3 band. Rows 0 and 2 are
# mirrored so that their pins face up, into lanes 0 and 2; rows 1 and 3 face
# down, into lanes 1 and 3.
set row_pitch [expr {ceil($macro_height / $row_height) * $row_height}]
set band [expr {(($core_top - $core_bottom) - 4.0 * $row_pitch) / 4.0}]
set row_y [dict create]
set y [expr {$core_top - $band - $row_pitch}]
dict set row_y 0 [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
dict set row_y 1 [expr {[dict get $row_y 0] - $row_pitch}]
set y [expr {[dict get $row_y 1] - 2.0 * $band - $row_pitch}]
dict set row_y 2 [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
dict set row_y 3 [expr {[dict get $row_y 2] - $row_pitch}]
set orientation {0 MX 1 R0 2 MX 3 R0}

# PLACEMENT AND HALOS
# The halo is narrow on the pin edge, where the read data registers sit next
# to the pins, and wider at the ends of each macro.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach kind {buffer bank} {
    foreach lane {0 1 2 3} {
        set inst [dict get $macros $kind $lane]
        set x [expr {round([dict get $column_x $kind] / $site_width) * $site_width}]
        set y [dict get $row_y $lane]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $orientation $lane]
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
            [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
        set box [$inst getBBox]
        puts [format "Macro %s at (%.2f, %.2f) %s" [$inst getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
    }
}
