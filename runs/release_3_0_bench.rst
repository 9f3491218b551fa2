Release 3.0 bench
=================

Release 3.0 folds release 2.1's settle rule into ``rtl/`` and ``tb/`` and
defines a second speed grade, with every functional clock 10% faster (clk_core
6.6115 ns, bclk 26.72 ns, line rate 18.7 MBd). This record covers the bench
at both grades: its runs at the base grade against those of release 2.1, its
runs at the fast grade, and every time in the bench that depends on the
grade. The RTL is that of the fold and did not change.

===========  ==================================================================
commit       content
===========  ==================================================================
``fe63d68``  the grade factor on the branch clock periods, the nominal branch
             clock and the symbol time
``9ea0674``  the same factor on the phases, waits, pulses, leads and dwell
             times of the schedule
``ceb0510``  no branch offer in test mode, and the decision edge of
             ``joiner_overflow`` moved on where no bclk0 edge is clear
``f547a60``  ``make bench-compare``, ``scripts/compare_bench_logs.py`` and
             ``make bench-compare-case``
===========  ==================================================================

Every run of the new bench below used the bench of ``ceb0510``. The later
commits change no file of ``tb/`` or ``rtl/``.

The grade factor
----------------

Sign-off passes the core period as ``+period_ns``. The bench takes the
grade from it as ``period_ns / 7.2727`` and multiplies each time of the base
grade's schedule by that factor. The division of the given period by the
same literal is exactly 1.0 at the base grade, so every product there is the
base-grade value to the bit, and the runs are those of release 2.1.

We did not take the branch clocks from the core frequency. The bench rounds
the core half period to whole ps, so 7.2727 ns runs at 7,274 ps, and even
34.0/137.5 of the exact 137.5005 MHz gives branch 2 (+60 ppm) a period of
29,410 ps against 29,411 ps. With only that change (the bench of
``tests/cases/bench_clock_from_core.patch``), five of the twelve runs differ
from release 2.1's, though every run still passes:

::

    reset_branch: differs, 3 of 15 bench lines, 15 in the reference and 15 now
      first at line 8:
        reference: NOTE 83723.740 ns: branch 2 released the marker of symbol 1200 at edge 11459 with 201 entries written behind it
        now:       NOTE 83752.836 ns: branch 2 released the marker of symbol 1200 at edge 11463 with 201 entries written behind it
      FIGURE lines equal (0)
    slip: differs, 1 of 14 bench lines, 14 in the reference and 14 now
      first at line 13:
        reference: NOTE 382525.112 ns: expected counters: mismatch 2, seqgap 1, timeout 0, overflow 5 1 3 1
        now:       NOTE 382525.112 ns: expected counters: mismatch 2, seqgap 1, timeout 0, overflow 5 1 2 1
      FIGURE lines equal (0)
    BENCH LOGS DIFFER in 5 of 12 runs: reset_branch reset_commit slip snapshots branch_enable

The workload run and its figures did not change in that case, so a
comparison of FIGURE lines alone would not have seen it.

Base grade against release 2.1
------------------------------

The reference is ``826dc16`` with its own ``eco/settle_rule.patch``
applied, which gives release 2.1's RTL, model and bench, file for file the
``rtl/`` and ``tb/`` of the fold. ``make bench-compare`` clones it under
``build/``, runs the twelve runs of the reference and of the working tree in
the four-state simulator at the design description's 7.2727 ns, and
compares every line that the bench prints (NOTE, FIGURE, SWITCH, RUN, BENCH
and TRACE) run by run. The simulator's own messages are left out, because
they carry line numbers of the bench and paths. It ran on ``f547a60`` and
passed:

::

    design descriptions name the same sources and bench runs (build/bench_compare/reference/design.json, design.json)
    bench-four-state: 12 runs in 55 s with 4 jobs
    bench-four-state: 12 runs in 47 s with 4 jobs
    workload: equal, 53 bench lines, 9 FIGURE lines
    ...
    snapshots: equal, 333 bench lines, 0 FIGURE lines
    counters: equal, 23 bench lines, 0 FIGURE lines
    branch_enable: equal, 478 bench lines, 0 FIGURE lines
    BENCH LOGS EQUAL in all 12 runs (build/bench_compare/reference_runs against build/bench_compare/current_runs)

``make bench-compare-case`` runs the same comparison with the bench of
``tests/cases/bench_clock_from_core.patch`` on ``reset_branch`` and
``skew``, and passes when ``reset_branch`` differs and ``skew`` does not. It
passed. A missing log, or a log without a verdict, also fails the
comparison.

Sign-off's bench check builds the bench in Verilator. We ran ``signoff run
signoff/singida_dc.toml --only lock,design,bench`` on ``f547a60`` and
``--only design,bench`` in the patched clone of ``826dc16``, where the lock
check has no locked files to compare with. Both passed with the same
figures. ``scripts/compare_bench_logs.py --log 'run.test={run}.log'`` found
the bench lines of all twelve run logs equal, and the lines in which
sign-off reports the clock periods and edge counts that each run applied,
and the reset, were equal too.

The four-state and the Verilator logs are not equal to each other in four
runs (``registers``, ``reset_commit``, ``snapshots``, ``branch_enable``),
for example the switch of ``registers`` in slot 651 against 650. They
differ in the same way for release 2.1's bench, so they say nothing about
this change, and they were not examined further.

Fast grade
----------

The committed fast configuration and design description are not on this
branch yet. Sign-off ran with a scratch copy under ``build/grade_fast/``:
``signoff/singida_dc.toml`` with ``include =
"signoff/singida_dc_fast.limits.toml"``, and ``design.json`` with clk_core
at 6.6115 ns and bclk0 to bclk3 at 26.72 ns. ``signoff run
build/grade_fast/singida_dc_fast.toml --only lock,design,bench`` passed, and
the bench check's clock items read:

::

    clock/clk_core  pass  period_ns is 6.6115; the runs applied 6.612 ns
    clock/bclk0     pass  period_ns is 26.72; the runs applied 26.73 ns
    clock/bclk3     pass  period_ns is 26.72; the runs applied 26.74, 26.75 ns

``make bench-four-state BENCH_PERIOD=6.6115`` passed as well, with no RTL
assertion failing. At 6.6115 ns the factor is 0.909084. The symbol time
is then 53,475.5 ps, so the workload is fed at 18.70 MBd, and the block
takes a symbol every 8 cycles of 6,612 ps, 18.91 MBd.

===================  =============  =============  =============  =============  ===================
run                  7.2727 ns,     7.2727 ns,     6.6115 ns,     6.6115 ns,     simulated length
                     four-state     Verilator      four-state     Verilator      (µs), base / fast
===================  =============  =============  =============  =============  ===================
``workload``         pass           pass           pass           pass           322.5 / 293.4
``registers``        pass           pass           pass           pass           66.5 / 60.4
``reset_core``       pass           pass           pass           pass           147.1 / 133.7
``reset_branch``     pass           pass           pass           pass           195.4 / 177.7
``reset_commit``     pass           pass           pass           pass           217.5 / 197.7
``skew``             pass           pass           pass           pass           110.8 / 100.7
``slip``             pass           pass           pass           pass           382.5 / 347.7
``votes``            pass           pass           pass           pass           241.2 / 219.2
``snapshots``        22 of 22       22 of 22       22 of 22       22 of 22       2,828.5 / 2,571.3
``switch_writes``    pass           pass           pass           pass           168.6 / 153.3
``counters``         pass           pass           pass           pass           698.8 / 635.2
``branch_enable``    30 of 30       30 of 30       30 of 30       30 of 30       3,899.4 / 3,541.3
===================  =============  =============  =============  =============  ===================

The lengths are the time of each run's last note in the four-state run. The
workload's FIGURE lines were the same in both simulators at each grade:

=========================  ==============  ==============  ===============
figure                     7.2727 ns       6.6115 ns       goal
=========================  ==============  ==============  ===============
cycles_per_symbol          8.000           8.000           8 at most
latency_cycles             20              20              24 at most
latency_spread_cycles      0               0               0
error_to_write_cycles      7               7               8 at most
profile_switches           12              12              12 at least
workload_cycles            43,660          43,700          49,999 at most
lost_symbols               0               0               0
repeated_symbols           0               0               0
tag_errors                 0               0               0
=========================  ==============  ==============  ===============

At the fast grade the workload measured 4,071 full-buffer intervals against
3,219 at the base grade, and its switch sets still met all 8 slot cycles.
Release 2.1's bench at 6.6115 ns would have fed 17.0 MBd and measured only
the base rate.

What failed at the fast grade first
-----------------------------------

With the factor on the branch clocks and the schedule alone (``fe63d68``
and ``9ea0674``), every run failed at 6.6115 ns on the power-up check of the
test-mode bypass, and ``joiner_overflow`` failed as well:

::

    BENCH ERROR 79.344 ns: test mode: writer 3 with its reset port high wrote 1 of 2 symbols
    BENCH ERROR 2858472.042 ns: no bclk0 edge lets the sum commit again at D+8

The branch drivers offer the next symbol 5 ns after each bclk edge, and
with no stream they drive ``in_valid`` low. They did so during the bypass
check too, where the writers run on clk_core and the check drives the
inputs. At 7.2727 ns bclk3's offer fell at 57,994 ps, 198 ps before the
check set its second symbol at 58,192 ps. At 6.6115 ns (``9ea0674``) it
fell at 53,176 ps, between that symbol (52,896 ps) and the clk_core edge that takes
it (56,202 ps). The drivers now make no offer in test mode. At the base
grade that removes only clears that the check overwrote or that fell on a
branch held in reset, and the logs stayed equal.

``joiner_overflow`` looks for a bclk0 edge whose write falls between edges
D-6 and D-1 and at least 600 ps from a core edge. bclk0 is 4.04 core
periods, so that span holds one or two bclk0 edges, and where they lie near
core edges it holds none. Inside the ``branch_enable`` run at 6.6115 ns
the first D had none and the next slot had one. The scenario now moves D on
by a slot, up to three times, before it fails. At the base grade the first
D is taken as before.

Times in the bench and the grade
--------------------------------

We read every time in ``tb/`` and sorted it into four groups.

Scaled by the grade factor, so that a fast run keeps the base schedule in
core cycles (fast values rounded to the ps in the bench):

==========================================  ====================================  =======================
time                                        where                                 base / fast
==========================================  ====================================  =======================
branch clock periods with ppm offsets       ``power_up``, ``restart``             29,403 to 29,421 ps /
                                                                                  26,730 to 26,746 ps
nominal branch clock                        initial and frame bursts              29,411.8 / 26,737.7 ps
symbol time                                 every due time, the lag of            58,823.5 / 53,475.5 ps
                                            ``lag_sweep`` in slots (1.0109 and
                                            1.0110 slots a symbol)
branch clock phases                         first edge, release guard             1,234 to 23,573 ps,
                                                                                  and 500 ps in the
                                                                                  rejoins / 0.90908 of
                                                                                  these
stream lead                                 ``start_stream``                      150 / 136.4 ns
power-up wait and release of rst_n          ``power_up``                          100 and 57.3 ns /
                                                                                  90.9 and 52.1 ns
stop and restart of a sequence              ``stop_for_restart``, ``restart``     200, 300, 57.3 ns /
                                                                                  181.8, 272.7, 52.1 ns
rst_n low                                   ``snapshot_profiles``                 100 / 90.9 ns
reset held before a STATUS read, and        ``reset_branch``, ``wait_reset``,     300 / 272.7 ns
rst_n with requests waiting                 ``hold_branch_reset``, ``registers``
between hold-bit reads                      ``reset_branch``                      250 / 227.3 ns
lead before a release time                  callers of ``release_time``           70, 300, 1 ns /
                                                                                  63.6, 272.7, 0.9 ns
dwell times                                 ``counters`` (between TIMEOUT         23, 3, 5 µs /
                                            reads), ``last_in_sum``,              20.9, 2.73, 4.55 µs
                                            ``snapshot_frozen``,
                                            ``realign_all_stale``,
                                            ``all_disabled``
==========================================  ====================================  =======================

Counted in clock periods or edges, and so right at both grades: the slot
grid and every aimed edge (``time_of_edge``, ``predict_slot``, commit and
decision edges); the AXI master, which drives at the falling clk_core edge
and aims requests at clk_axi edges that the block derives; a write within 3
bclk periods of its offer, an offer dropped after 5, a stall of 12, a branch
reset of at least 3 and the wait of 6 in ``overflow_disabled``; a read at
least 2 core periods after its write; the throughput window of 4 core
periods; the offsets of ``reset_commit`` (2.5 core periods, and 2 periods
300 ps either side); and the counts of cycles and edges (the drain's 600
idle cycles, 48 edges for a released marker, 64 for a latency).

Margins to a clock edge, which hold at both grades:

============================================  ========================================================
margin                                        why it holds at 6.6115 ns
============================================  ========================================================
input change 5 ns after each bclk edge        inside the input delay window of both grades (2.0 to
                                              13.1 ns, 1.81 to 11.91 ns) and under half a bclk period
``release_time``: 600 ps from a core edge,    82% of a core period and 85% of a bclk period stay
2 ns from a bclk edge, steps of 737 ps        clear (83% and 86% at the base grade)
``edge_after_clear``: 600 ps                  as above
``reset_commit``: 300 ps either side of E-2   under half a core period
``give_up_reset``: 300 ps before G-2          the same
``member_faults``: 1 ns after D               the same
``blink_fault``: the rise 2.5 ns after D-4    the span is 2,612 ps (3,274 ps at the base grade), and
to 1.5 ns before D-3, 0.8 ns from a bclk2     a 1.6 ns zone around a bclk2 edge covers at most three
edge, in steps of 0.7 ns, the fall 1 ns       of its four steps (five at the base grade); the pulse is
after D-8                                     at least 4 core periods and 1.5 ns, 27.9 ns against one
                                              bclk2 period of 26.7 ns (30.6 against 29.4 ns), as the
                                              interface asks
test mode steps of 1 ns and 2 ps after a      under half a core period
falling edge
============================================  ========================================================

Run limits, which hold at both grades because every run is shorter at the
fast grade: the watchdogs of 600 µs (``slip`` 382.5 µs is the longest), 900
µs for ``counters`` (698.8 µs), 6 ms for ``branch_enable`` (3.90 ms) and
4 ms for ``snapshots`` (2.83 ms), and 500 µs for each scenario
(``lag_sweep`` about 384 µs at the base grade and 349 µs at the fast).

Coverage and mutants
--------------------

``signoff run signoff/singida_dc.toml --only
lock,design,bench,coverage,mutants`` on ``f547a60`` passed in 1,342 s, with
other work on the machine:

::

    PASS  bench        19 of 19 items passed, 1064 s
    PASS  coverage     3 of 3 items passed, 1194 s
    PASS  mutants      2 of 2 items passed, 1341 s
            note: survivor 104 (control): rtl/deskew.sv:410: u_deskew.slot_end inverted as the condition of 'end else if (slot_end) begin', in the logic of u_deskew.set_sample

=========================  ==========================  ==========================
figure                     release 2.1 (``0a677f1``)   release 3.0 (``f547a60``)
=========================  ==========================  ==========================
lines covered              977 of 977 (100%)           977 of 977 (100%)
branches covered           366 of 366 (100%)           366 of 366 (100%)
general mutants caught     30 of 30, one equivalent    30 of 30, one equivalent
control mutants caught     19 of 20, one equivalent    19 of 20, one equivalent
=========================  ==========================  ==========================

The survivor is control mutant 104, the deskew's ``set_sample`` loaded with
``slot_end`` inverted, as in every draw since release 1.0. No port shows it,
and the RTL assertion ``issue_held_for_slot`` catches it in ``make
bench-four-state-case``, which passed on this bench. The bench lines of the
twelve Verilator runs of this check are equal to those of release 2.1's
bench. ``make settle-rule-cases`` and ``make settle-assertion-case`` passed
too, each variant failing on its listed line.

Not run or not checked
----------------------

* At the fast grade, only the lock, design and bench checks ran. Gate-level
  runs, coverage and mutants were not run there, and its runs have no
  reference to compare with, so the bench's own checks and the model judge
  them.
* The fast configuration and design description were scratch copies under
  ``build/``, not the committed ones.
* ``make check`` was not run as a whole. Its bench steps (``make
  bench-four-state``, ``bench-four-state-case``) and the bench check with
  coverage and mutants were.
* ``release_time`` keeps a release 2 ns from every bclk edge by the phases
  that ``default_settings`` sets. The branch clocks start once in a
  simulation, and the later scenarios of ``branch_enable`` and
  ``snapshots`` change their periods without a new phase, so in those
  scenarios the guard is computed against a phase that the clocks no longer
  have, and ``phase_ps[3] = 500`` of the rejoins acts only when such a
  scenario runs alone. The guard to the core edges is right. We left it, because
  a guard from the clocks' own edges would move release times and the
  base-grade runs would no longer be release 2.1's.
* Sign-off noted 76 s (base) and 74 s (fast) for the twelve Verilator runs,
  over the 40 s it asks for. Release 2.1's bench took 82 s in the same
  check on the same machine at the time, so the figure follows the
  machine's load rather than this change.
