Release 2.1 bench
=================

Release 2.1 adds the settle rule of the snapshot bits to profile control.
Its RTL, model and testbench change is ``eco/settle_rule.patch``, which
``make eco2-source`` applies to a copy in ``build/singida_dc_eco2/src``.
This record gives what was run on that copy and on release 2.0's RTL with
the patched bench, with the commit of each run. The scenarios and the
expectations that changed are described in the verification note
(Release 2.1: settle rule).

===========  ==================================================================
commit       content
===========  ==================================================================
``f1a9d41``  model and bench of the rule, twelve settle scenarios, ``make
             eco2-bench-cases``
``296e564``  profile control (``sum_changed``, ``dropped_slot``, two
             assertions), ``settle_fault_drop`` and ``settle_join_bits``
``4df6342``  the model reads a switch latch only inside a test of its key
``d184d39``  ``make eco2-rule-cases``, and the order of the ``snapshots`` run
``0a677f1``  ``make eco2-assertion-case``
===========  ==================================================================

The patch of ``0a677f1`` is that of ``d184d39``.

Directed runs
-------------

The 14 new scenarios run inside the ``snapshots`` run, which now takes 22,
because sign-off's design check allows twelve runs and all twelve are in
use. Each has its own verdict line and runs alone by its name.

On the patched copy of ``0a677f1`` every run passed in the four-state
simulator with the RTL's 51 assertions (``make bench-four-state``, 12 runs
in 32 s with 4 jobs), the four-state run found none of 14 control outputs
unknown in 7,351 samples, and the counter saturation run passed its 28
checks. In the five scenarios of a leave before a switch, 0 of the 400
decisions after the switch back differ from the sent points.

Release 2.0's RTL
-----------------

``make eco2-bench-cases`` ran every scenario of the patched ``snapshots``
run of ``0a677f1`` against release 2.0's RTL. It passed: each scenario
failed or passed as ``tests/cases/settle_rule_on_release_2_0.txt`` lists.

::

    settle_leave_commit: fails with: no bit from the save of profile 3: STATUS[15:8] reads 0x08
    settle_leave_commit: fails with: reads the snapshot of profile 3, expected 0 (rescale)
    settle_leave_commit: fails with: decisions after the switch back to profile 3 differ from the sent points
    settle_leave_window_end: fails with: after the save of profile 1: STATUS[15:8] reads 0x02
    settle_close_switches: fails with: no bit from the saves of profiles 1 and 2: STATUS[15:8] reads 0x06
    settle_join_no_switch: fails with: reads the snapshot of profile 0, expected 1 (rescale)
    settle_fault_drop: fails with: branch 2 in reset: STATUS[15:8] reads 0x01
    settle_join_bits: passes as expected
    ECO2 BENCH CASES PASS

============================  ==========  ====================================================
scenario                      release     how
                              2.0's RTL
============================  ==========  ====================================================
``settle_leave_commit``,      fail        the save of profile 3 sets lanes 0 to 2 (``STATUS``
``settle_leave_1`` to 3,                  0x08 at D+12), the switch back restores, and 372 of
``settle_leave_8``                        400 decisions after it are off the sent point
``settle_leave_window_end``   fail        the save of profile 1 sets lanes 0 to 2, and the
                                          switch back restores
``settle_close_switches``     fail        both saves set lane 0 (``STATUS`` 0x06), and the
                                          switch back to 2 restores
``settle_join_no_switch``     fail        the save of profile 0 sets all four lanes, and the
                                          switch back restores
``settle_fault_drop``         fail        only through the bits of profile 0, which the save
                                          before the drop sets (0x01 in the reset, 0x03 after)
``settle_leave_save``,        pass        the rule does not change their outcome
``settle_leave_window``,
``settle_two_switches``,
``settle_join_switch``,
``settle_join_bits``
============================  ==========  ====================================================

The five release 2.0 scenarios whose stated outcome the patch changes
(``snapshot_join_switch``, ``snapshot_leave_commit``, ``snapshot_frozen``,
``snapshot_members``, ``realign_all_stale``) fail there too, on the lines
listed, and ``snapshot_profiles``, ``snapshot_fault_restore`` and
``blink_fault`` pass. The target failed, as it must, with
``settle_join_switch`` listed as failing.

Release 2.0's bench on the patched RTL
--------------------------------------

Release 2.0's ``tb/`` ran unchanged against the patched RTL of ``296e564``,
which has not changed since, in the four-state simulator. Nine runs passed (``registers``, ``reset_core``,
``reset_branch``, ``reset_commit``, ``skew``, ``slip``, ``votes``,
``switch_writes``, ``counters``), with no assertion failing. Three failed,
each where the rule changes the outcome:

==================  ==============================================================================
run                 failed on
==================  ==============================================================================
``workload``        ``STATUS`` at rest reads 0x0f005013 against 0x0f005113: no bit of profile 0
                    from the save at the join of branch 1, which left in frame 9
``snapshots``       5 of 8 scenarios: ``snapshot_join_switch`` and ``snapshot_leave_commit`` on
                    ``STATUS`` reads, ``snapshot_frozen`` and ``snapshot_members`` on switches that
                    rescale where release 2.0 restores, ``realign_all_stale`` on one ``STATUS``
                    read
``branch_enable``   24 of 30 scenarios, each on ``STATUS`` at rest alone (one error each)
==================  ==============================================================================

In every case the rule behind it is that a lane that becomes stale with no
switch between it and the next save costs that save its bits. The patched
bench states these outcomes, and the model gives them in the runs whose
expectation is the model's.

Variants of the rule
--------------------

``make eco2-rule-cases`` passed: the clear at the end of the save slot
failed ``settle_close_switches`` (DR-S1's first rule), the clear one slot
early failed ``settle_leave_window``, one slot late
``settle_leave_window_end``, never ``settle_two_switches``, and
``sum_changed`` kept through ``rst_n`` failed the whole ``snapshots`` run
at the first save of ``settle_leave_commit``. The target failed when a
variant was listed against a scenario that it does not break. Before the
order of the ``snapshots`` run was changed in ``d184d39``, no scenario
caught the lost reset. ``make eco2-assertion-case`` passed: with the clear
taken in every cycle of the last dropped slot, ``settle_leave_window``
ended with BENCH PASS and failed on ``settle_never_meets_clear``.

Sign-off function checks
------------------------

``signoff run signoff/singida_dc_eco2.toml --only
lock,design,bench,coverage,mutants --out build/check/eco2_bench`` ran
three times.

The first run, on ``296e564``, failed bench, coverage and mutants: every run
of the compiled bench failed at slot 3, with the model reading a snapshot in
a slot that carries no switch. The model chose the save target of every
slot with a conditional expression that names the switch latch of the next
slot, and the compiled simulator evaluated that read in every slot, which
creates the key of an associative array. Every slot then looked like a
switch slot. The four-state simulator evaluates only the chosen arm, so
none of our own runs had shown it. ``4df6342`` reads the latch only inside
a test of its key.

The second run, on ``4df6342``, passed its four checks in 996 s, with the
runs taking 55 s in all. The third, on ``0a677f1``, passed them in 1,038 s,
with another sign-off run of a different worktree on the machine::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        19 of 19 items passed, 835 s
            note: the runs took 62 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 915 s
    PASS  mutants      2 of 2 items passed, 1038 s
            note: survivor 104 (control): rtl/deskew.sv:410: u_deskew.slot_end inverted as the condition of 'end else if (slot_end) begin', in the logic of u_deskew.set_sample
    SIGNOFF PARTIAL singida_dc_eco2 (not signed off): 4 passed; not applicable: lock

=========================  ==================  ==================================
figure                     release 2.0         patched RTL (``0a677f1``)
=========================  ==================  ==================================
bench runs                 12 of 12            12 of 12
time of all runs           52 s                62 s
lines covered              965 of 965          977 of 977
branches covered           359 of 359          366 of 366
general mutants caught     30 of 30, 1 equiv.  30 of 30, 1 equiv.
control mutants caught     19 of 20, 1 equiv.  19 of 20, 1 equiv.
=========================  ==================  ==================================

The release 2.0 column gives the figures of the frozen RTL (``e69b1da``) from
the verification note and the run time from release 2.0's sign-off run. No mutant
of this draw fell in the new lines, whose 12 lines and 7 branches the
coverage counts. The one survivor is control mutant 104, the deskew's
``set_sample`` loaded with ``slot_end`` inverted, as in release 2.0's draw.
The equalizers read it only in slot cycle 0, where both loads hold the same
set, so no port shows it, and the RTL's assertion ``issue_held_for_slot``
catches it in the four-state runs (README, What stays open). The variants of
the rule above stand in for mutants in the new lines.

A second draw (``--seed 2``, ``--out build/check/eco2_mutants_seed2``) on
``4df6342`` passed with 29 of 30 general and 19 of 20 control mutants
caught. One more general mutant (25, a bank read register's reset) was set
aside by sign-off's rule for RAM reads and redrawn, and two control mutants
were proved equivalent. It picked no mutant in the new lines either. Its
two survivors are resets lost in release 2.0's code, both reloaded before
anything reads them, and they are kept listed:

* general 12, ``u_writer0.u_read_pointer_sync.stage1`` never reset. The
  synchronizer's first stage loads the reader's Gray pointer, which its
  reset holds at zero, at every bclk edge, and the bench holds every reset
  over several bclk edges, so the stage holds zero before the second stage
  leaves reset.
* control 111, ``u_reader1.fetch_data`` never reset. The reader's branch
  reset synchronizer is cleared by ``rst_n`` and holds ``in_reset`` for the
  first two edges after it, which load ``fetch_data`` with 0, and while
  ``in_reset`` is 1 no read is started and no head is loaded.

Neither was proved, and no run was added for them. That draw's bench build
started a minute before the copy was made again for the new order of the
``snapshots`` run (``d184d39``), so it most likely ran the earlier order,
which changes the sequence of the scenarios and none of their checks.

Synthesis
---------

``make eco2-synth`` synthesized the patched RTL of ``296e564`` (the RTL has
not changed since) with release 2.0's script. The self-check proved each
step from the design as read to the netlist. It gave 34,619 cells, 4,947 of
them registers, and 1,306,792 um2, with the clock met by 0.01 ns on the
synthesis estimate. The two new registers are
``u_profile/sum_changed$_DFFE_PP0P_`` and
``u_profile/dropped_slot$_DFFE_PP0P_``, each an ``sg13g2_dfrbpq_1``.

Not run
-------

* The gate-level simulation, equivalence and every layout check of the
  patched RTL, which belong to the ECO.
* The new scenarios and the rule variants in the compiled simulator against
  release 2.0's RTL. They ran in the four-state simulator only.
* A proof of the two survivors of the second draw.
