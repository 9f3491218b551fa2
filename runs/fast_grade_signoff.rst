Fast grade sign-off
===================

The fast grade runs every functional clock 10% faster (151.25 MHz core) on
release 3.0's outline and pins (plan, Speed grades). Its limits are in
``signoff/singida_dc_fast.limits.toml``, and ``signoff/singida_dc_fast.toml``
reads the same layout, SDC files and bench as the base grade, with ``GRADE``
set to ``fast`` in every mode and the fast design description. The trial of
release 3.0 ran only the timing checks (``runs/release_3_0_fast.rst``). Here
every check ran, on release 3.0's layout as the base grade built it. Nothing
of the layout was changed, so the fast grade comes with no layout of its own.

Runs
----

Every run below used the layout that ``make signoff`` built from a clean
clone of ``a9112f7`` (``runs/release_3_0_signoff.rst``, Size limit of the
plan). Its DEF sha256 (``ef5f11a01e385ef5...``) and GDS digest
(``bf920f8086be8036...``) are release 3.0's. The clone was then moved to
the commit of each row, and the stage stamps held, so no stage ran again.

=======  ======================================================  ====================================  =======
commit   run                                                     verdict                               time
=======  ======================================================  ====================================  =======
2043001  ``signoff run signoff/singida_dc_fast.toml --record``   SIGNOFF PASS, record written and not  1,149 s
                                                                 compared
2043001  own timing scripts with ``GRADE=fast``, on the          every report passes                   325 s
         parasitics of that run
16a573a  ``signoff run signoff/singida_dc_fast.toml --release``  SIGNOFF PASS, 30 checks, ``release``  1,179 s
                                                                 true
16a573a  ``signoff run signoff/singida_dc_fast.toml --early``    SIGNOFF PARTIAL, as an early run      40 s
         on the placed DEF                                       is: 4 passed, placement not
                                                                 applicable
1fdb0cb  ``make signoff-fast``: the same sign-off run, then the  SIGNOFF PASS, 30 checks, and every    1,432 s
         own timing scripts with ``GRADE=fast`` on its           report passes
         parasitics
0f6dbae  ``make views-fast`` on the parasitics of that run       VIEWS SDC PASS for each of the six    6 min
                                                                 SDC files
472ea26  ``make views-fast`` with the workload report            the same, and WORKLOAD REPORT PASS:   417 s
                                                                 9 figures, 12 switches
=======  ======================================================  ====================================  =======

The release run's summary::

    PASS  size         2 of 2 items passed, 6 s
    PASS  slack        54 of 54 items passed, 100 s
    PASS  clocks       27 of 27 items passed, 183 s
    PASS  power        7 of 7 items passed, 759 s
    PASS  bench        19 of 19 items passed, 857 s
    PASS  coverage     3 of 3 items passed, 900 s
    PASS  mutants      2 of 2 items passed, 1036 s
    PASS  gatesim      24 of 24 items passed, 1175 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS singida_dc_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

The fast column is the release run at ``16a573a``, the base column the base
grade's release run on the same layout and commit. The own reports come
from ``make signoff-fast`` at ``1fdb0cb`` (fast), whose lines equal those of
the scripts at ``2043001``, and from ``make signoff`` at ``a9112f7``
(base).

=================================  ==================  ==============  ==============  ====================
figure                             fast limit          fast grade      base grade      source
=================================  ==================  ==============  ==============  ====================
setup slack, func, slow corner     0 ns or more        +0.117 ns       +0.778 ns       sign-off slack
setup slack, capture, slow corner  0 ns or more        +2.079 ns       +2.739 ns       sign-off slack
hold slack, every mode and corner  0 ns or more        +0.068 ns       +0.068 ns       sign-off slack
clk_core port register skew        0.5 ns              0.076 ns        0.076 ns        sign-off clocks
clock skew in each domain          0.6 ns              0.214 ns        0.214 ns        own skew report
Gray pointer delay                 6.61 ns             0.692 ns        0.692 ns        Gray pointer report
clock-gate enables, setup          0 ns or more        +1.314 ns       +1.976 ns       own gate-enable
                                                                                       report
cycles a symbol                    8                   8.000           8.000           bench, workload
workload cycles                    49,999              43,700          43,660          bench, workload
coverage, lines and branches       90%                 100%, 100%      100%, 100%      sign-off coverage
mutants, all and control           85%, 70%            100%, 95%       100%, 95%       sign-off mutants
power, workload                    none                90.1 mW         82.1 mW         sign-off power
workload energy                    none                26,446 nJ       26,476 nJ       sign-off power
static IR drop                     3%                  0.072%          0.070%          sign-off ir
size, buffers and ties aside       46,500 cells        33,709          33,709          sign-off size
die area                           2,551,000 um2       2,550,765 um2   2,550,765 um2   sign-off goals
=================================  ==================  ==============  ==============  ====================

Hold, skew and the Gray spread come out the same at both grades, on the same
layout and parasitics. Power rises by the clock ratio at almost the same
energy for the workload, which runs about the same number of cycles. The
paths that bind setup are those of the trial: the equalizer's filter
multipliers and the SRAM read (tables in ``runs/fast_grade_trial.rst``).

The own timing scripts at the fast grade::

    clock skew (func, slow): 7 of 7 rows within limits
    gray report (slow): 8 of 8 buses within 1.0 ns spread
    gate enables (func, slow): 381 gates, setup 1.314 ns, hold 0.685 ns (0 held by the tester), 27 spare gates tied off
    gate enables (func, fast): 381 gates, setup 4.429 ns, hold 0.226 ns (0 held by the tester), 27 spare gates tied off
    capture hold (fast): worst 0.068 ns, 0 endpoints below zero

What this does not cover
------------------------

* Of the hand-off views the SDC files and the workload report are written
  again at the fast grade (``make views-fast``). The LEF, Liberty, netlist
  and SPEF serve both grades.
* The scan flush, four-state and counter saturation runs drive their own
  fixed clocks without delays and read no grade, so they were not run again.
  The floorplan check reads no grade either.
* The fast grade's workload figure includes a bench effect of about 36
  cycles (test plan, Speed grades).
