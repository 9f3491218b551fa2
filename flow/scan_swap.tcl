# Runs after the floorplan and before the power grid: swapping masters on a
# database that already holds the grid crashes the tool on this kit.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# SCAN ENABLE NET
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# FLOPS
# The master cannot be swapped in place, since the scan flop has two more pins:
# a scan twin takes over the nets and then the name of each flop.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} {
        if {[regexp {^sg13g2_(df|dl)} $master_name]} {
            lappend left "[$inst getName] ($master_name)"
        }
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
if {[llength $left]} {
    utl::error FLW 901 "Flops without a scan twin: [lrange $left 0 9]"
}

# CLOCK GATES
# Gates that synthesis inferred have their test enable tied low. They get
# scan_en there, so that every flop behind them takes clk_scan in shift. Gates
# of the RTL keep the test enable that it gives them.
set gate_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gate_insts $inst
    }
}
set gates 0
foreach inst $gate_insts {
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    set tie {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set tie [$iterm getInst]
            }
        }
        if {$tie eq "" || [llength [$net getBTerms]]} continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$tie ne "" && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    incr gates
}

puts "Scan swap: $swapped flops replaced by scan flops, $gates inferred clock gates on scan_en"

# The constraints named the replaced flops, so they are read again.
read_sdc $::env(FUNC_SDC_FILE)
