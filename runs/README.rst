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
==============================================  =======  ========  ======  =========  ========  =====  ===========

Area is the standard cells and SRAMs in the core. The stage figures are those
of ``make cts-report``, ``grt-report``, ``route-report`` and ``eco-report``;
the placement row is ``make place-report`` with ideal clocks.

=========================  ===============================================================
record                     what it decided
=========================  ===============================================================
``coef_width.rst``         COEF_W 12, the width nearest 31,000 instances
``clock_gating.rst``       why synthesis inferred no clock gate, and the constraints that
                           let it infer 274
``layout_first_pass.rst``  the clock tree, scan spine, SRAM clock balance, port buffers
                           and supply fixes of the first pass to GDS
``signoff_run.rst``        the full sign-off run and the own scripts on the final layout
``signoff.csv``            the figures of that run, written by ``signoff run --record``
=========================  ===============================================================
