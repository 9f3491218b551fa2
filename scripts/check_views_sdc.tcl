# Run in openroad with CHECK_LEFS, CHECK_LIBS, CHECK_DEF, CHECK_SPEF, CHECK_SDC
# and CHECK_SLACKS in the environment. With CHECK_ORIGINAL set, the session
# sources that SDC as the flow does and writes its slacks to CHECK_SLACKS.
# Otherwise it reads CHECK_SDC as a hand-off SDC and compares its slacks with
# those in CHECK_SLACKS.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc captured {command} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $command} result]
    set messages [utl::teeStringEnd]
    if {$failed} {
        error $result
    }
    return $messages
}

# {group slack}: the worst slack of each path group that report_checks lists,
# in ns, or {- none} where it finds no path at all, as for ports whose hold
# checks the mode removes.
proc worst_by_group {args} {
    set text [captured [list report_checks {*}$args -group_path_count 1 -format end -digits 4]]
    if {[string trim $text] eq "No paths found."} {
        return {- none}
    }
    set slacks {}
    set group ""
    foreach line [split $text "\n"] {
        if {[regexp {^\S+ group (.+?)\s*$} $line -> group]} {
            set group [string map {" " _} $group]
            continue
        }
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$group eq ""} {
                error "unparsed report_checks $args: $line"
            }
            dict set slacks $group $slack
        }
    }
    if {![dict size $slacks]} {
        error "no path for report_checks $args"
    }
    return $slacks
}

set sdc [need CHECK_SDC]
set slack_file [need CHECK_SLACKS]
set original [expr {[info exists ::env(CHECK_ORIGINAL)] && $::env(CHECK_ORIGINAL) ne ""}]

# TEXT
# A hand-off SDC stands alone: it sources nothing and calls no procedure of the
# sign-off installation.
if {!$original} {
    set input [open $sdc]
    set text [read $input]
    close $input
    set line_number 0
    foreach line [split $text "\n"] {
        incr line_number
        if {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival|^\s*source\s} $line]} {
            error "$sdc:$line_number is not self-contained: $line"
        }
    }
}

# LAYOUT
foreach lef [need CHECK_LEFS] { read_lef $lef }
foreach library [need CHECK_LIBS] { read_liberty $library }
read_def [need CHECK_DEF]
read_spef [need CHECK_SPEF]

# CONSTRAINTS
# Every warning of the reader fails a hand-off SDC.
if {$original} {
    set ::clock_tree_built 1
    source $sdc
} else {
    foreach line [split [captured [list read_sdc $sdc]] "\n"] {
        if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
            error "[file tail $sdc]: $line"
        }
    }
}

# SLACKS
# Besides the worst path of each group, the paths from and to the ports,
# which the reference pins of the port budgets move.
set slacks {}
foreach {name side} {setup max hold min} {
    foreach {paths options} [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
        dict for {group slack} [worst_by_group -path_delay $side {*}$options] {
            dict set slacks "$name $paths $group" $slack
        }
    }
}

if {$original} {
    set output [open $slack_file w]
    dict for {key slack} $slacks { puts $output "$key $slack" }
    close $output
    puts "original slacks of [file tail $sdc] written to $slack_file"
    exit 0
}

# COMPARE
# Differences up to 1 ps are taken for rounding in the written numbers.
set input [open $slack_file]
set expected {}
foreach line [split [string trim [read $input]] "\n"] {
    if {![regexp {^(setup|hold) (all|inputs|outputs) (\S+) (-?[0-9.]+|none)$} $line -> name paths group slack]} {
        error "$slack_file: unparsed line '$line'"
    }
    dict set expected "$name $paths $group" $slack
}
close $input
if {[lsort [dict keys $expected]] ne [lsort [dict keys $slacks]]} {
    puts "original: [lsort [dict keys $expected]]"
    puts "written:  [lsort [dict keys $slacks]]"
    puts "VIEWS SDC FAIL [file tail $sdc]: the path groups differ from the original"
    exit 1
}

set failed 0
dict for {key slack} $slacks {
    set reference [dict get $expected $key]
    set verdict ok
    if {"none" in [list $slack $reference]} {
        if {$slack ne $reference} {
            set verdict DIFFERS
            incr failed
        }
    } elseif {abs($slack - $reference) > 0.001} {
        set verdict DIFFERS
        incr failed
    }
    puts [format "%-28s original %9s  written %9s  %s" $key $reference $slack $verdict]
}
if {$failed} {
    puts "VIEWS SDC FAIL [file tail $sdc]: $failed slacks differ from the original by more than 1 ps"
    exit 1
}
puts "VIEWS SDC PASS [file tail $sdc]"
