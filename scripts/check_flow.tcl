# Holds a placed singida_dc to its constraints, macro legality and supply connections.
# Run in openroad with DEF, LEFS, LIBS and SDC in the environment; exits 1 on any failure.

set failed 0

proc result {ok name text} {
    global failed
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        incr failed
        puts "FAIL $name: $text"
    }
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
    return $::env($name)
}

foreach lef [split [need LEFS]] {
    read_lef $lef
}
foreach lib [split [need LIBS]] {
    read_liberty $lib
}
read_def [need DEF]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Every object that a constraint names must exist. The object queries are
# wrapped while the SDC is read, so that one that matches nothing is caught by
# name, even where the command around it accepts an empty list. A query with
# -quiet may match nothing by design.
set unmatched {}
set queries 0
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        incr ::queries
        set objects [::checked_COMMAND {*}$args]
        if {[llength $objects] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $objects
    }]
}
set sdc [need SDC]
if {[catch {read_sdc $sdc} message]} {
    result 0 sdc/read "[file tail $sdc] stopped: $message"
} else {
    result [expr {$queries > 0}] sdc/read "$queries object queries in [file tail $sdc]"
}
result [expr {[llength $unmatched] == 0}] sdc/matched "[llength $unmatched] match nothing [lrange $unmatched 0 3]"

# ENDPOINTS
# Every endpoint must be timed in this mode. An output port that carries a
# forwarded clock is a clock source, not an endpoint of data, and is left out.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set listed {}
set stated 0
foreach line [split $report "\n"] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> count]} {
        set stated $count
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        lappend listed $name
    } elseif {[string trim $line] ne ""} {
        result 0 timing/report "line not understood: $line"
    }
}
result [expr {$stated == [llength $listed]}] timing/report "$stated unconstrained endpoints stated, [llength $listed] listed"
set unconstrained [lmap name $listed {expr {$name in $clock_sources ? [continue] : $name}}]
result [expr {[llength $unconstrained] == 0}] timing/endpoints "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 3]"

# MACROS
# Inside the core, on the manufacturing grid, fixed, in a legal orientation
# and apart from each other.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result [expr {[llength $macros] == 8}] macros/count "[llength $macros] macros, 8 expected"
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set orient_ok [expr {[$inst getOrient] in {R0 MX MY R180}}]
    result [expr {$inside && $on_grid && $fixed && $orient_ok}] macros/$name \
        "inside core $inside, on grid $on_grid, fixed $fixed ([$inst getPlacementStatus]), orient [$inst getOrient]"
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
            lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
        }
    }
}
result [expr {[llength $overlaps] == 0}] macros/overlap "[llength $overlaps] overlapping pairs [lrange $overlaps 0 1]"

# SUPPLIES
# Every supply pin of every cell and macro is on a supply net, and both nets
# reach their pins through the grid without a floating instance.
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend floating [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
result [expr {[llength $floating] == 0}] supply/pins "[llength $floating] supply pins off a supply net [lrange $floating 0 3]"
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        result 0 supply/$net "grid check failed: $message"
    } else {
        result 1 supply/$net "every instance reaches the grid"
    }
}

puts "flow check: $failed failed"
exit [expr {$failed > 0}]
