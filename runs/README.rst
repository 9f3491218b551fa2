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
==============================================  =======  ========  ======  =========  ========  =====  ===========

Area is the standard cells and SRAMs in the core. The stage figures are those
of ``make cts-report``, ``grt-report``, ``route-report`` and ``eco-report``;
the placement rows are ``make place-report`` with ideal clocks. The run of
``17fa0e1`` failed sign-off's RTL check on 1,019 registers. The release 1.1
rows are ``make eco1-report`` on the ECO's database, from the RTL of the
change at that time; the first two were development runs of the ECO stage
(commits of the stage, RTL of the change as ``runs/eco_1_1.rst`` says).

=========================  ===============================================================
record                     what it decided
=========================  ===============================================================
``coef_width.rst``         COEF_W 12, the width nearest 31,000 instances
``clock_gating.rst``       why synthesis inferred no clock gate, and the constraints that
                           let it infer 274
``layout_first_pass.rst``  the clock tree, scan spine, SRAM clock balance, port buffers
                           and supply fixes of the first pass to GDS
``signoff_run.rst``        the full sign-off run and the own scripts on the layout of
                           7a030c4
``closure.rst``            clock gates at each cause of a miss, the redundant flops, the
                           register policy, tie sharing and the outline, with figures
                           before and after
``gating_census.rst``      registers behind an enable gate by unit, and every ungated
                           group with its reason (generated)
``exceptions.rst``         the endpoints that each timing exception covers, by mode
``eco_1_1.rst``            release 1.1 as a functional ECO on the routed layout of release
                           1.0: the timing of the first RTL, the registered decision terms,
                           the clock slew of spread flops, and the final figures
                           (generated from the sign-off run)
``release_1_0.rst``        the clean-checkout run of release 1.0 (``271a356``), its
                           verdicts, time, checksums and the release bars
``signoff.csv``            the figures of the layout of ``9f1f60e``, which release 1.0
                           (``271a356``) rebuilt unchanged, written by ``signoff run
                           --record``
=========================  ===============================================================
