# Core cut by the top rows to the size that the netlist gives without the
# spare cells, as if the outline had been derived without them.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set cut [expr {$spare_area / 0.53}]

set rows [lsort -integer -decreasing -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]]
set removed 0.0
foreach entry $rows {
    if {$removed >= $cut} break
    set row [lindex $entry 0]
    set removed [expr {$removed + double([[$row getBBox] dx]) * [[$row getBBox] dy]}]
    odb::dbRow_destroy $row
}
puts [format "rows removed: %.0f um2 for %.0f um2 of spare cells" [expr {$removed / $dbu / $dbu}] [expr {$spare_area / $dbu / $dbu}]]
write_def $::env(OUT)
