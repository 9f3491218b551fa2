lassign $argv file_list sdc out_dir
file mkdir $out_dir

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macro RM_IHPSG13_2P_256x32_c2_bm_bist

# LIBRARIES
# The slow corner first, since the first library sets the units; the macro last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$macro.lef
flow_source $platform/setRC.tcl

# CELLS
# Scan flops come from the flow's swap after the floorplan, lockup latches from
# stitching, delay cells from hold repair. The platform's bar on the clock gate
# is left out, because the gate is the one that synthesis infers.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_flatten_separator /
set_thread_count $::env(SYNTH_THREADS)

# LAYOUT ESTIMATE
# Buffer trees count as the flow will treat them: placement removes and
# rebuilds them when it is timing driven or removes the synthesis buffers.
if {$::env(GPL_TIMING_DRIVEN) || $::env(REMOVE_ABC_BUFFERS)} {
    set_layout_estimate
} else {
    set_layout_estimate -figures {hand_over 0}
}

# SOURCES
set sources {}
set stream [open $file_list]
foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $stream
# A width given in the environment overrides the RTL's default of COEF_W.
set parameters {}
if {[info exists ::env(COEF_W)] && $::env(COEF_W) ne ""} {
    lappend parameters -parameter COEF_W=$::env(COEF_W)
}
# The study of cells by unit keeps the modules, with the logic optimized
# across their borders as in the flat build.
if {[info exists ::env(KEEP_UNITS)] && $::env(KEEP_UNITS) eq "1"} {
    set_keep_hierarchy -all -across
}
read_rtl -top singida_dc -ignore_assertions {*}$parameters $sources

# REGISTERS
# Every register of the RTL keeps its cell and name. Sign-off's check of the
# netlist against the RTL pairs registers by name and cannot follow one that
# synthesis joins to another because both are equal from reset on, nor the
# logic behind it. The RTL holds no constant, unread or equal register but the
# copies whose reasons it gives: the clk_axi toggle and the deskew slot
# counter, and in each equalizer the copy of that counter and the registers
# that every lane keeps beside its own bank. Keeping every register costs no
# more than naming those copies: a list held by don't-touch cost 2,047 um2 of
# cells against it on the frozen RTL.
set_reset_inputs {rst_n rst_b0_n rst_b1_n rst_b2_n rst_b3_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
# Enables of four or more bits become gates. Eight bits at most behind one gate
# keep its output within the fanout limit, so it needs no tree of its own.
# The Gray pointers stay on plain enables: nine bits would be split over two
# gates, and the second clock branch would add to the bus spread.
# An enable read from a register whose clear gatesyn counts as untimed keeps
# its multiplexer. Every clear passes a reset synchronizer's test-mode bypass,
# so gates need test_mode and rst_n timed into clk_core by the constraints.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8 \
    -except {u_writer*/write_pointer_gray* u_reader*/read_pointer_gray*}

# CONSTRAINTS
# gatesyn takes no enable behind a clear that it counts as untimed, and the
# delay bounds on the reset ports into the reset synchronizers make every
# clear so. Synthesis times those paths as recovery paths instead, with the
# branch clocks at four core periods, so that a path between the core and a
# branch domain gets one core period, the bound of the crossings, rather than
# the closest edges of unrelated clocks. Sign-off keeps the bounds of
# asynchronous inputs and the branch period of the specification.
# The grade table is read here first as well: an SDC that fails is only a
# warning to gatesyn, and an unknown GRADE would leave the design without
# clocks.
source constraints/singida_dc_grades.tcl
set stream [open $sdc]
set constraints [read $stream]
close $stream
if {![regsub -line {^set branch_period .+$} $constraints {set branch_period [expr {4 * $core_period}]} constraints]} {
    error "synthesis: no branch period in $sdc"
}
set stream [open $out_dir/synthesis.sdc w]
puts $stream $constraints
close $stream
read_sdc -read_dir /opt/signoff -read_dir constraints $out_dir/synthesis.sdc

unset_path_exceptions -from [get_ports {rst_n rst_b0_n rst_b1_n rst_b2_n rst_b3_n}] \
    -to [get_cells {u_core_reset/stage* u_writer_reset*/stage* u_pointer_reset*/stage* u_reader*/u_branch_reset_sync/stage*}]

synthesize -effort high -stages $out_dir/stages -removed $out_dir/removed.tsv
write_hints $out_dir/hints

# RESULTS
write_netlist $out_dir/singida_dc.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# REGISTER CHECK
# A register bit that synthesis left out, or would have joined to another,
# belongs out of the RTL or in the list above, so the build stops on any.
set dropped {}
foreach record {removed.tsv registers.tsv} {
    set stream [open $out_dir/$record]
    foreach line [split [read $stream] "\n"] {
        set fields [split $line "\t"]
        if {[string match "#*" $line] || [llength $fields] < 3} {
            continue
        }
        if {[lindex $fields 1] ne "kept" && [lindex $fields 0] ni $dropped} {
            lappend dropped [lindex $fields 0]
        }
    }
    close $stream
}
puts "Register check: [llength $dropped] register bits without a cell of their own"
if {[llength $dropped]} {
    error "synthesis: [llength $dropped] register bits are constant, unread or equal to another, such as [lrange $dropped 0 9]"
}
