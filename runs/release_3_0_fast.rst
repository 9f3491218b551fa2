Release 3.0 at the fast grade
=============================

Release 3.0 is signed off at the base grade. This run measures where its
layout stands against the fast grade (plan, Speed grades), as input to the
work that signs the block off there. It is no bar of release 3.0.

``make fast-trial`` ran sign-off's timing checks (``--only lock,timing``:
corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions) of the release layout under ``signoff/singida_dc_fast.toml``, in
func, shift and capture at the slow, typical and fast corners, in a folder
of its own. The layout is that of ``28fd0ac``, DEF sha256 ``ef5f11a0...``,
the one that ``runs/release_3_0_signoff.rst`` signs off at the base grade.
Every check passed::

    PASS  slack        54 of 54 items passed
    PASS  clocks       27 of 27 items passed
    PASS  electrical   28 of 28 items passed
    PASS  sdc          36 of 36 items passed
    figures: period_ns=6.6115 setup_slack_ns=0.1167 hold_slack_ns=0.068482 ... max_delays_ns=6.61
    SIGNOFF PARTIAL singida_dc_fast (not signed off): 9 passed; not run: design, bench, ...

The sdc items read the fast figures in every mode: clk_core 6.6115 ns, bclk
26.72 ns, branch budgets 11.91 and 1.81 ns, decision outputs 2.64 ns, AXI
6.64 ns, and every max delay at 6.61 ns, the shift crossings and the capture
ports among them. The tables (WNS and TNS by mode and corner, setup by path
class, port bounds and hold) are ``runs/fast_grade_trial.rst``, written by
``scripts/grade_trial.py`` from this run.

Where each class stands
-----------------------

The shortest core period of a class is the fast period less its worst
slack, scaled by the share of the period that its required time follows
(``runs/fast_grade_trial.rst``). The class is that of each endpoint's worst
path, so an endpoint whose worst path starts elsewhere counts there.

============================  ===========  =============  =================================================
class                         worst slack  shortest       what limits it
                              at 6.6115    period
============================  ===========  =============  =================================================
equalizer filter multipliers  +0.117 ns    6.495 ns       the rescale shift, the multiply and its sum in
                                                          one cycle, 5.42 ns of logic and 0.36 ns of
                                                          setup, launched through the slot-start clock
                                                          gate 0.13 ns after the capture
SRAM read                     +0.140 ns    6.472 ns       the SRAM's access time, 5.605 ns at the slow
                                                          corner, and 0.34 ns of setup at the reader
error loop                    +0.329 ns    6.282 ns       the step multiply of the slicer error
equalizer update multipliers  +0.243 ns    6.369 ns       the multiply of the lane's error and sample
other core paths              +0.293 ns    6.319 ns       the combiner's scaling of the sum
clock gate enables            +1.314 ns    5.297 ns       a deskew enable from the readers' head entries
AXI ports                     +2.814 ns    two cycles     the port budget of 6.64 ns in a 13.22 ns cycle
decision output ports         +3.017 ns    far            the 2.64 ns budget against one register
branch input ports            +13.594 ns   far            the branch budget of 11.91 ns
Gray pointers                 +5.552 ns    far            the 6.61 ns bound against 0.69 ns of delay
reset and idle scan ports     +4.877 ns    far            the 6.61 ns bound
capture mode port bounds      +2.079 ns    far            rst_n to the writers' resets under 6.61 ns
hold, fast corner             +0.068 ns    none           hold does not move with the period: the same
                                                          +0.068 ns as at the base grade
============================  ===========  =============  =================================================

The block meets the fast grade's timing limits with +0.117 ns of setup at
the slow corner. The two classes that bind are the equalizer's filter
multipliers and the SRAM read. Both would stop meeting at about 6.47 to
6.50 ns (154 MHz): the SRAM read because the access time is fixed, and the
filter because the repair stopped at its margin. Everything else has at
least 0.24 ns to spare.

What was not run
----------------

Only the timing group ran. The bench at the fast grade runs under ``make
check-bench-fast`` (``runs/release_3_0_bench.rst``); gate-level runs,
coverage and mutants, power and IR drop at the fast periods, the views and
the own scripts under ``GRADE=fast`` were not run on this layout. Power at
the fast grade would be about 10% above the base grade's 82.1 mW, and the
static drop, 0.07% at the base grade, was not measured there.
