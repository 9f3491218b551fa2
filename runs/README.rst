Runs
====

Each record below is a run that decided something, with its cause, fix and
figures. The table gives the layouts, with setup at the slow corner and hold
at the fast corner in func, from the flow's stage reports unless the row says
sign-off. Every layout run used 8 threads and repeated exactly from the same
inputs.

==============================================  =======  ========  ======  =========  ========  =====  ===========
run                                             commit   WNS (ns)  TNS     worst      overflow  DRC    area (µm²)
                                                                   (ns)    hold (ns)  (edges)
==============================================  =======  ========  ======  =========  ========  =====  ===========
placement                                       7a030c4  0         0       −0.65      –         –      1,407,559
clock tree                                      7a030c4  0         0       +0.09      –         –      1,433,788
global route                                    7a030c4  0         0       +0.07      1         –      1,437,908
detailed route                                  7a030c4  0         0       +0.08      –         0      1,437,919
routed ECO                                      7a030c4  0         0       +0.13      –         0      1,443,208
sign-off, all modes and corners (setup +0.708)  7a030c4  0         0       +0.117     –         0      1,443,208
sign-off, registers not kept (rtl check fails)  17fa0e1  0         0       +0.114     –         0      1,437,562
sign-off, ties split again (setup +0.739)       7281f12  0         0       +0.110     –         0      1,440,202
placement                                       9f1f60e  0         0       −0.68      –         –      1,389,039
clock tree                                      9f1f60e  0         0       +0.06      –         –      1,416,901
global route                                    9f1f60e  0         0       +0.10      1         –      1,421,706
detailed route                                  9f1f60e  0         0       +0.07      –         0      1,421,706
routed ECO                                      9f1f60e  0         0       +0.12      –         0      1,426,737
sign-off, all modes and corners (setup +0.798)  9f1f60e  0         0       +0.118     –         0      1,426,737
1.1 ECO, first RTL, legalized in place          cda0422  −0.36     −3.28   +0.11      –         0      1,437,727
1.1 ECO, first RTL, patched in full, taps       a934ef3  −0.85     –       +0.10      –         0      –
1.1 ECO, registered decision terms              85d3089  0         0       +0.11      –         0      1,456,951
sign-off of 1.1, all modes and corners          85d3089  0         0       +0.098     –         0      1,456,951
(setup +0.143)
2.0, sign-off of the first layout               24c39fb  0         0       +0.072     –         0      1,473,164
(setup +0.478)
2.0 placement                                   be0ba51  0         0       −0.65      –         –      1,440,031
2.0 clock tree                                  be0ba51  0         0       +0.07      –         –      1,474,461
2.0 global route                                be0ba51  0         0       +0.06      8         –      1,478,139
2.0 detailed route                              be0ba51  0         0       +0.05      –         0      1,478,150
2.0 routed ECO                                  be0ba51  0         0       +0.10      –         0      1,478,691
2.0 sign-off, all modes and corners             be0ba51  0         0       +0.063     –         0      1,478,691
(setup +0.835)
2.1 metal-only change on 2.0's final layout     540e0d9  0         0       +0.10      –         0      1,478,691
2.1 sign-off, all modes and corners             3feb7d9  0         0       +0.063     –         0      1,478,691
(setup +0.835)
3.0 first run, die 0.96 um wider; stopped       8b9d714  –         –       –          –         –      –
after the tree on the reset tree's edge
3.0 sign-off timing, trees with both corners    13d1b1c  0         0       +0.081     –         0      –
(setup +0.794)
3.0 trees at the slow corner with inverters;    6b9e9a9  –         –       –          –         –      –
stopped after the tree on 2,968 clock edges     (note)
3.0 sign-off timing, trees at the slow corner,  6b9e9a9  0         0       +0.070     –         0      –
skew bound 0.09 ns (setup +0.753)               (note)
3.0 placement                                   28fd0ac  0         0       −0.66      –         –      1,442,230
3.0 clock tree                                  28fd0ac  0         0       +0.08      –         –      1,474,104
3.0 global route                                28fd0ac  0         0       +0.07      15        –      1,478,108
3.0 detailed route                              28fd0ac  0         0       +0.08      –         0      1,478,108
3.0 routed ECO                                  28fd0ac  0         0       +0.10      –         0      1,478,524
3.0 sign-off, all modes and corners             28fd0ac  0         0       +0.068     –         0      1,478,524
(setup +0.778)
3.0 at the fast grade, sign-off, all modes and  16a573a  0         0       +0.068     –         0      1,478,524
corners (setup +0.117)
==============================================  =======  ========  ======  =========  ========  =====  ===========

Area is the standard cells and SRAMs in the core. The stage figures are those
of ``make cts-report``, ``grt-report``, ``route-report`` and ``eco-report``;
the placement rows are ``make place-report`` with ideal clocks. The run of
``17fa0e1`` failed sign-off's RTL check on 1,019 registers. The release 1.1
rows are the ECO report of release 1.1's own flow on the ECO's database, from
the RTL of the change at that time; the first two were development runs of
the ECO stage (commits of the stage, RTL of the change as
``runs/eco_1_1.rst`` says). The release 2.0 rows are of the frozen RTL of
``e69b1da``; the stage rows of ``be0ba51`` equal those of the release
commit, whose layout inputs are the same, and the first layout's sign-off
failed only the figures record. The release 2.1 rows are the slacks that
the ECO stage printed on its own extraction (``flow/eco_settle.tcl``) and
the sign-off run from which ``runs/signoff.csv`` was recorded; the stage of
``540e0d9`` is that of the release commit. The release 3.0 rows are those of
``runs/release_3_0.rst``. The two runs marked (note) were made with the
settings of ``6b9e9a9`` changed as their row says (inverters allowed, a skew
bound of 0.09 ns), which were not committed. The stage rows of ``28fd0ac``
are of the release layout, whose layout inputs are those of ``6b9e9a9``. The
fast grade row is the release run of ``runs/fast_grade_signoff.rst`` on the
same layout.

============================  ===============================================================
record                        what it decided
============================  ===============================================================
``coef_width.rst``            COEF_W 12, the width nearest 31,000 instances
``clock_gating.rst``          why synthesis inferred no clock gate, and the constraints that
                              let it infer 274
``layout_first_pass.rst``     the clock tree, scan spine, SRAM clock balance, port buffers
                              and supply fixes of the first pass to GDS
``signoff_run.rst``           the full sign-off run and the own scripts on the layout of
                              7a030c4
``closure.rst``               clock gates at each cause of a miss, the redundant flops, the
                              register policy, tie sharing and the outline, with figures
                              before and after
``gating_census.rst``         registers behind an enable gate by unit, every ungated group
                              with its reason, and the spare cells (generated, release 2.0)
``exceptions.rst``            the endpoints that each timing exception covers, by mode
``eco_1_1.rst``               release 1.1 as a functional ECO on the routed layout of release
                              1.0: the timing of the first RTL, the registered decision terms,
                              the clock slew of spread flops, and the final figures
                              (generated from the sign-off run)
``release_1_0.rst``           the clean-checkout run of release 1.0 (``271a356``), its
                              verdicts, time, checksums and the release bars
``release_rebuilds.rst``      releases 1.0, 1.1, 2.0 and 2.1 rebuilt from their own commits
                              to their recorded DEF checksums
``release_2_0.rst``           the layout of release 2.0: spare cells and outline, maximum
                              transitions, reset tree, hold at the loads, the routed ECO's
                              limits, the SRAM read clocks, skew bound and setup margin, and
                              the figures against release 1.1
``release_2_0_signoff.rst``   the clean-checkout run of release 2.0, its verdicts, time,
                              checksums and the release bars
``release_2_1.rst``           the metal-only change of release 2.1: the mapping onto spare
                              cells, the goals set from it, the ECO run, the new paths, the
                              sign-off run and the own scripts against release 2.0
``release_2_1_bench.rst``     the RTL, model and bench of release 2.1: the settle scenarios on
                              the patched RTL and on release 2.0's, the rule variants,
                              coverage and mutants
``release_2_1_spares.png``    the spare groups of release 2.0's layout, the cells that release
                              2.1 uses and its wires (drawn by ``make eco2-picture`` of
                              ``826dc16``)
``release_2_1_signoff.rst``   the clean-checkout run of release 2.1, its verdicts, time,
                              checksums and the release bars
``release_3_0_bench.rst``     the bench at both speed grades: the grade factor, the runs at the
                              base grade against release 2.1's, the runs and figures at the
                              fast grade, the bench's times and the grade, coverage and mutants
``release_3_0.rst``           the layout of release 3.0: the held outline, the reset tree's
                              repeaters, the cause and fix of the gated launch branch with the
                              fixes tried, and the figures against release 2.1
``release_3_0_signoff.rst``   the clean-checkout run of release 3.0, its verdicts, time,
                              checksums, the release bars and the test command, and the run
                              under the plan's size limit
``release_3_0_fast.rst``      the release 3.0 layout under the fast grade's timing limits: where
                              each path class stands and what limits it
``fast_grade_trial.rst``      the tables of that run by mode, corner and path class
                              (generated by ``make fast-trial``)
``fast_grade_signoff.rst``    the release 3.0 layout signed off at the fast grade: the runs,
                              the figures of both grades and what the fast runs leave out
``signoff.csv``               the figures of the release 3.0 layout at the base grade
                              (``singida_dc``) and at the fast grade (``singida_dc_fast``),
                              and of release 2.1 (``singida_dc_eco2``), written by
                              ``signoff run --record``
``speed_grades.rst``          the grade table on release 2.0's layout: the base grade's
                              sign-off timing, constraints, netlist and own reports equal
                              before and after, and a dry run of the fast configuration
============================  ===============================================================
