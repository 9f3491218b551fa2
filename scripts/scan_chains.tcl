# Run in openroad with DEF, LEFS, NETLIST and CHAINS (both written) in the environment.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

foreach lef [need LEFS] {
    read_lef $lef
}
read_def [need DEF]
set block [ord::get_db_block]

# PATH CELLS
# Between two chain flops the data may pass buffers, delay cells, inverters
# and one lockup latch. Inverters and inverted flop outputs flip the data.
proc passes {master pin} {
    if {[regexp {^sg13g2_(buf|dlygate|dlygate4sd[0-9]*|antennanp)_?} $master] && $pin eq "A"} {
        return buffer
    }
    if {[regexp {^sg13g2_inv_} $master] && $pin eq "A"} {
        return inverter
    }
    if {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
        return lockup
    }
    return ""
}

# Everything that a net reaches through path cells: scan inputs of flops and
# chain output ports, each with the number of inversions and lockups on the way.
proc chain_targets {net inverted} {
    set targets {}
    set queue [list [list $net $inverted 0 0]]
    set visited [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted lockups depth
        if {$net eq "NULL" || [dict exists $visited [$net getName]] || $depth > 24} continue
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend targets [list port [$bterm getName] $inverted $lockups]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                lappend targets [list flop $inst $inverted $lockups]
                continue
            }
            set kind [passes $master $pin]
            if {$kind eq ""} continue
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal]} continue
                lappend queue [list [$out getNet] [expr {$inverted ^ ($kind eq "inverter")}] \
                    [expr {$lockups + ($kind eq "lockup")}] [expr {$depth + 1}]]
            }
        }
    }
    return $targets
}

# A flop hands its bit on from Q, or inverted from Q_N.
proc flop_targets {inst} {
    set targets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inverted [expr {[[$iterm getMTerm] getName] eq "Q_N"}]
        lappend targets {*}[chain_targets [$iterm getNet] $inverted]
    }
    return $targets
}

# CHAINS
# Spare flops are scan flops like any other: they count in the chain lengths
# and the flush shifts through them. Each chain also reports its own.
# A spare flop that a metal-only change uses (SPARE_MAP, its mapping table)
# is a function flop from then on, and is not counted as spare.
set used_spares [dict create]
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
    set stream [open $::env(SPARE_MAP)]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(spare_\S+)\t} $line -> cell]} { dict set used_spares $cell 1 }
    }
    close $stream
    if {[dict size $used_spares] == 0} {
        error "$::env(SPARE_MAP) names no spare cell"
    }
}

set lengths {}
set spare_counts {}
set inversions {}
set total_lockups 0
set on_chain [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        error "no port scan_in\[$chain\]"
    }
    set targets [chain_targets [$port getNet] 0]
    set length 0
    set spares 0
    set lockups 0
    set inverted 0
    while 1 {
        if {[llength $targets] != 1} {
            error "chain $chain after $length flops reaches [llength $targets] scan inputs or ports, expected one: [lrange $targets 0 3]"
        }
        lassign [lindex $targets 0] kind target target_inverted target_lockups
        set inverted [expr {$inverted ^ $target_inverted}]
        incr lockups $target_lockups
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                error "chain $chain ends at port $target"
            }
            break
        }
        set name [$target getName]
        if {[dict exists $on_chain $name]} {
            error "chain $chain reaches $name a second time"
        }
        dict set on_chain $name $chain
        incr length
        incr spares [expr {[string match spare_* $name] && ![dict exists $used_spares $name]}]
        set targets [flop_targets $target]
    }
    puts [format "chain %d: %d flops (%d spare), %d lockup latches, %s" $chain $length $spares $lockups \
        [expr {$inverted ? "inverting" : "not inverting"}]]
    lappend lengths $length
    lappend spare_counts $spares
    lappend inversions $inverted
    incr total_lockups $lockups
}

# Every scan flop must be on a chain, or the flush leaves it out.
set scan_flops 0
set missing {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} {
            lappend missing [$inst getName]
        }
    }
}
if {[llength $missing]} {
    error "[llength $missing] of $scan_flops scan flops are on no chain, such as [lrange $missing 0 4]"
}
set used_flops [llength [lmap name [dict keys $on_chain] {expr {[dict exists $used_spares $name] ? 1 : [continue]}}]]
puts "scan chains: $scan_flops flops on 8 chains, [tcl::mathop::+ {*}$spare_counts] of them spare flops, $used_flops used spare flops counted as function flops, $total_lockups lockup latches"

# OUTPUTS
set stream [open [need CHAINS] w]
puts $stream "localparam int CHAIN_COUNT = 8;"
puts $stream "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $stream "localparam int CHAIN_SPARES \[CHAIN_COUNT\] = '{[join $spare_counts {, }]};"
puts $stream "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $inversions {, }]};"
close $stream
write_verilog [need NETLIST]
