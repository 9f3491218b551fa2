# SPEED GRADES
# Times in ns. The fast grade's periods and port budgets are the base grade's
# divided by 1.1 and rounded to the tighter side. Its max delay is one fast
# core period rounded down, 6.61 and not 6.60. The bclk period is that of
# 37.4 MHz plus 300 ppm, 26.72995 ns, rounded down to 26.72.
set speed_grades {
    {figure               base      fast}
    {core_period          7.2727    6.6115}
    {branch_period        29.40     26.72}
    {branch_input_min     2.0       1.81}
    {branch_input_max     13.1      11.91}
    {decision_output_max  2.9       2.64}
    {axi_delay_max        7.3       6.64}
    {max_delay            7.27      6.61}
}

# GRADE, as a Tcl variable (sign-off's mode variables) or in the environment,
# names the column. Unset or empty is the base grade.
set speed_grade base
if {[info exists ::GRADE] && $::GRADE ne ""} {
    set speed_grade $::GRADE
} elseif {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set speed_grade $::env(GRADE)
}

set grade_column [lsearch -exact [lrange [lindex $speed_grades 0] 1 end] $speed_grade]
if {$grade_column < 0} {
    error "speed grade '$speed_grade' is not in the grade table, which has [lrange [lindex $speed_grades 0] 1 end]"
}

set grade_figures [dict create]
foreach row [lrange $speed_grades 1 end] {
    dict set grade_figures [lindex $row 0] [lindex $row [expr {$grade_column + 1}]]
}
