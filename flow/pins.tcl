set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set macro [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set row_pitch [expr {ceil(double([$macro getHeight]) / $dbu / $row_height) * $row_height}]

set horizontal_layer Metal3
set vertical_layer Metal2
set side_pitch 4.8
set top_pitch 4.2

# PORT NAMES
# Bits of a bus go from the highest index down, in the order of the ports.
set ports_by_name [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set ports_by_name [$bterm getName] 1
}
proc bus_bits {ports_by_name names} {
    set bits {}
    foreach name $names {
        if {[dict exists $ports_by_name $name]} {
            lappend bits $name
            continue
        }
        set found {}
        dict for {port unused} $ports_by_name {
            if {[regexp "^${name}\\\[(\\d+)\\\]$" $port -> index]} {
                lappend found [list $index $port]
            }
        }
        if {![llength $found]} {
            utl::error FLW 920 "No port $name"
        }
        foreach entry [lsort -integer -decreasing -index 0 $found] {
            lappend bits [lindex $entry 1]
        }
    }
    return $bits
}

# A row of pins centred on a point of one edge, from west to east on the
# north edge and from north to south on the others.
proc place_row {bits layer edge centre pitch die_left die_right die_top} {
    set half [expr {([llength $bits] - 1) * $pitch / 2.0}]
    set start [expr {$edge eq "north" ? $centre - $half : $centre + $half}]
    foreach bit $bits {
        switch $edge {
            west { set location [list $die_left $start] }
            east { set location [list $die_right $start] }
            north { set location [list $start $die_top] }
        }
        place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
        set start [expr {$edge eq "north" ? $start + $pitch : $start - $pitch}]
    }
}

# WEST: BRANCHES
# Each branch enters at the middle of its own lane band, branch 0 at the north.
set band [expr {(($core_top - $core_bottom) - 4.0 * $row_pitch) / 4.0}]
set lane_centre [list \
    [expr {$core_top - $band / 2.0}] \
    [expr {$core_top - $band - 2.0 * $row_pitch - $band / 2.0}] \
    [expr {$core_bottom + $band + 2.0 * $row_pitch + $band / 2.0}] \
    [expr {$core_bottom + $band / 2.0}]]
foreach branch {0 1 2 3} {
    set bits [bus_bits $ports_by_name [list bclk$branch rst_b${branch}_n b${branch}_valid b${branch}_sof \
        b${branch}_tag b${branch}_i b${branch}_q]]
    place_row $bits $horizontal_layer west [lindex $lane_centre $branch] $side_pitch $die_left $die_right $die_top
}

# EAST: DECISIONS
set bits [bus_bits $ports_by_name {out_valid out_sof out_tag out_decision out_i out_q}]
place_row $bits $horizontal_layer east [expr {($core_bottom + $core_top) / 2.0}] $side_pitch $die_left $die_right $die_top

# NORTH: CLOCK AND RESET
# clk_core enters at the middle of the north edge.
place_row {rst_n clk_core} $vertical_layer north [expr {($core_left + $core_right) / 2.0}] $top_pitch \
    $die_left $die_right $die_top

# NORTH: SCAN
# Over the west half.
set bits [bus_bits $ports_by_name {test_mode scan_en scan_in scan_out}]
place_row $bits $vertical_layer north [expr {$core_left + ($core_right - $core_left) / 4.0}] $top_pitch \
    $die_left $die_right $die_top

# NORTH: AXI
# Over the east column, where the AXI slave and the registers sit.
set bits [bus_bits $ports_by_name {clk_axi_out
    s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
    s_axi_bresp s_axi_bvalid s_axi_bready
    s_axi_araddr s_axi_arvalid s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready}]
set east_column [expr {$core_left + 1603.0}]
place_row $bits $vertical_layer north [expr {($east_column + $core_right) / 2.0}] $top_pitch \
    $die_left $die_right $die_top

# CHECK
set left {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend left [$bterm getName]
    }
}
if {[llength $left]} {
    utl::error FLW 921 "Ports without a place: [lrange $left 0 9]"
}
