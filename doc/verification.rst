Singida-DC verification
=======================

The block is verified at three levels: a self-checking testbench of the RTL
against a bit-exact reference model, the sign-off command's function, logic,
layout and timing checks, and a few scripts of our own for what sign-off does
not judge. This note lists what each covers and what is left unchecked.

Testbench
---------

``tb/singida_dc_tb.sv`` drives the four branch ports, each on its own clock
with its own phase and ppm offset, and the AXI4-Lite port. The reference
model ``tb/singida_dc_model.sv`` is written from the specification and takes
the width ``COEF_W`` from the RTL's initial tap value, so the same bench runs
at every width. Beside the set-level model it keeps the state of each branch
at every decision edge (disabled, joining, in the sum, stale), the members of
each set, and the 32 snapshot valid bits with ``STATUS[15:8]`` edge by edge,
under the settle rule.
The SRAMs are observed only through the bench's own model of the macro, which
records every access. The bench compares with the model:

* every output symbol, decision, tag and frame flag, and its latency from the
  slot in which the set was issued;
* every coefficient written to a bank, every saved snapshot and every
  restored, rescaled, zero or initialization tap set;
* the counters and status bits at the end of each run and, where the run
  says so, while they count.

The workload run also checks every decision against the point that was sent,
once the taps are trained. Every run has a watchdog, and a failing run ends
the simulator with a non-zero exit. The runs are the entries of
``bench.plusargs`` in ``design.json``. The ``branch_enable`` and
``snapshots`` runs take their scenarios in turn, each from ``rst_n`` with
settings of its own and with a verdict line of its own, and each scenario can
also be run alone by its name (``+test=NAME``). Sign-off's design check
allows twelve runs, which is why these cases are grouped into two runs. The
runs from ``registers`` to ``counters`` leave ``BRANCH_EN`` at 0xF
(``CONTROL`` reads 0xF1 or 0xF0) and expect ``IN_SUM`` in ``STATUS``.

==================  ===================================================================  ==============
run                 content                                                              review rows
==================  ===================================================================  ==============
``workload``        line rate with skews up to 192 symbols, an echo channel with noise,   DR-1 to DR-3,
                    12 profile switches at every arrival phase of the slowest branch,     DR-15, DR-16,
                    branch 1 out of the sum in frame 9 and joining at the switch set of   DR-E6
                    frame 10, every bank write and snapshot against the model, the
                    figures below
``registers``       every register, strobes, address and data apart, reads while a        DR-10
                    counter steps, requests on the first edges after reset
``reset_core``      rst_n in mid-traffic, transfers offered on each of the first edges    DR-10
                    after release, bank initialization and STATUS
``reset_branch``    each branch reset alone in mid-traffic, a marker on each of the       DR-10, DR-12
                    first edges after release, STATUS hold bits while in reset
``reset_commit``    a branch reset at four offsets around the commit of a switch set;     DR-12
                    no profile change without an issued set
``skew``            skew of exactly 192 symbols                                           DR-1
``slip``            a dropped and a repeated symbol in mid-frame on one branch, and an    DR-5
                    overflow on every branch
``votes``           tags that disagree between branches, with and without a majority
``snapshots``       22 scenarios on snapshots, their valid bits and the settle rule       DR-11, DR-13,
                    (see Snapshot scenarios and Settle scenarios)                         DR-E7, DR-R1,
                                                                                          DR-R2, DR-R6 to
                                                                                          DR-R8, DR-S1,
                                                                                          DR-S4, DR-S6,
                                                                                          DR-S7
``switch_writes``   writes to the incoming profile's registers in the switch slot         DR-9
``counters``        the TIMEOUT counter up to its saturation, SETS and STATUS
``branch_enable``   30 scenarios on branch enable (see Branch enable scenarios)           DR-E1 to DR-E4,
                                                                                          DR-E6 to DR-E12
==================  ===================================================================  ==============

The workload run prints these figures, which the sign-off goals read. The
values are those that the workload run of ``make bench-four-state`` printed
on release 2.0's frozen RTL (``e69b1da``). The bench check of sign-off
(``signoff run --only lock,design,bench``) gave the same on that commit, and
the same as ``signoff run --only lock,design,bench,coverage,mutants`` on the
RTL of the commit that added the testbench. The sign-off run recorded for
release 2.1, whose RTL and bench ``rtl/`` and ``tb/`` now hold, gave the
same nine figures.

=========================  ==========  ===============
figure                     value       limit
=========================  ==========  ===============
cycles_per_symbol          8.000       8.0 at most
latency_cycles             20          24 at most
latency_spread_cycles      0           0
error_to_write_cycles      7           8 at most
profile_switches           12          12 at least
workload_cycles            43,660      under 50,000
lost_symbols               0           0
repeated_symbols           0           0
tag_errors                 0           0
=========================  ==========  ===============

The coverage and mutants checks of sign-off give these figures. The RTL of
release 2.1, which ``rtl/`` now holds, is release 2.0's frozen RTL with the
settle rule, unchanged since ``0a677f1``. Its figures come from sign-off's
function checks on that commit (run record Release 2.1 bench), and those of
release 2.0 from the sign-off run recorded for it.

=========================  ==================================  ==================================
figure                     release 2.0 (``e69b1da``)           release 2.1 (``0a677f1``)
=========================  ==================================  ==================================
lines covered              965 of 965 (100%)                   977 of 977 (100%)
branches covered           359 of 359 (100%)                   366 of 366 (100%)
general mutants caught     30 of 30, one more proved           30 of 30, one more proved
                           equivalent                          equivalent
control mutants caught     19 of 20, one more proved           19 of 20, one more proved
                           equivalent                          equivalent
=========================  ==================================  ==================================

No mutant of the release 2.1 draw fell in the lines of the settle rule. The
variants of the rule (see Variants of the settle rule) stand in for
mutants there.

The first draw on the frozen RTL left general mutant 5 alive, the AXI
slave's ``data_hold[13]`` inverted. Only a write data beat that comes ahead
of its address is taken from that hold register, and no run had sent byte 1
of ``GAIN`` or ``SLICE`` that way. The ``registers`` run now writes every
field bit of profile 7 with the data beat an edge ahead of its address, as
0 and as 1, and reads each back, and the draw catches the mutant in that run.

The control mutant that survives in both draws is the deskew's
``set_sample`` loaded with ``slot_end`` inverted (mutant 104 in release
2.1's draw), as in the draws on release 1.0's and 1.1's RTL. The
register is read only in slot cycle 0, where both loads hold the same set,
so no output changes. Only an RTL assertion sees the difference, and the
mutants are run without assertions (see Bench with assertions).

The equalizer converges at ``COEF_W = 12`` with the step sizes of the
workload run: after training, the largest distance between an output and its
decision is 7 to 12 LSB against half spacings of 26 to 256. A profile that
starts untrained in 256-QAM behind a strong echo does not converge at any
step size from 64 to 255, at width 12 or 16, because its first decisions are
mostly wrong. The workload therefore trains in QPSK first, as a modem does.

Speed grades
~~~~~~~~~~~~

The bench runs the block at either speed grade. It takes the grade from the
core period that sign-off passes (``+period_ns``, the first clock of the
design description) as the factor ``period_ns / 7.2727``, which is exactly
1.0 at the base grade. The factor scales every time of the base grade's
schedule:

* the branch clock periods, each with its ppm offset, and their phases;
* the nominal branch clock and the symbol time, which set every symbol's
  due time, the bursts, and the lag of ``lag_sweep`` in slots;
* the stream's lead, the waits of power-up and restart, the reset pulses and
  the lead before a release, and the dwell times of the scenarios.

The rest of the bench counts core or branch clock edges, or uses one of the
fixed times below, each of which holds at both grades. The figures are
those of the fast grade, with the base grade's in parentheses.

==============================================  ===============================================
fixed time                                      why it holds at both grades
==============================================  ===============================================
input change 5 ns after each bclk edge          inside the input delay window, 1.81 to
                                                11.91 ns (2.0 to 13.1 ns), and under half a
                                                bclk period
``release_time``: 600 ps from a core edge and   5,412 ps of each core period (6,074 ps) and
2,000 ps from a bclk edge                       at least 22,730 ps of each bclk period
                                                (25,403 ps) stay clear
``release_time``: search steps of 737 ps        much shorter than the clear part of a core
                                                period
``edge_after_clear``: 600 ps from a core edge   as for ``release_time``
two 1 ns waits at power-up                      the first ends before the first core edge
                                                at 3,306 ps (3,637 ps), and the second,
                                                after a falling edge, is under half a core
                                                period
``reset_commit``: 300 ps either side of E-2,    under half a core period
and 2 ps after a falling edge
``give_up_reset``: 300 ps before G-2            under half a core period
``member_faults``: 1 ns after D                 under half a core period
``blink_fault``: the fall 1 ns after D-8, the   the span is 2,612 ps (3,274 ps), and the
rise from 2.5 ns after D-4 to 1.5 ns before     1.6 ns zone around a bclk2 edge covers at most
D-3 in steps of 0.7 ns, 0.8 ns clear of a       three of its four steps (five). The pulse of at
bclk2 edge                                      least 27.9 ns (30.6 ns) still exceeds a bclk2
                                                period.
watchdogs of 600 µs, 900 µs (``counters``),     every run is shorter at the fast grade
4 ms (``snapshots``) and 6 ms
(``branch_enable``), and 500 µs a scenario
==============================================  ===============================================

The bench writes the clock periods in ps as ``int'(x + 0.5)``. Because
``int'`` already rounds to the nearest, a period comes out rounded up, by at
most 1 ps. The core half period of 3,636.35 ps becomes 3,637 ps, so the core
runs at 7,274 ps at the base grade and at 6,612 ps at the fast grade. At the
base grade branch 1 (29,415.29 ps) runs at 29,416 ps, and at the fast grade
branch 2 (26,736.18 ps) runs at 26,737 ps. We keep the code, because the
base grade's logs must equal those of release 2.1. The block still takes
symbols faster than the fastest branch sends them, 17.184 against 17.005 MBd
at the base grade and 18.905 against 18.706 MBd at the fast grade.

The branch clocks are not taken from the core period. At 137.5/34.0 of the
core period 7.2727 ns, branch 2 (+60 ppm) would be 29,409.89 ps and round
to 29,410 ps, 1 ps shorter than now, which changes five of the twelve runs.
Its base period of 29,410.0001 ps lies only 0.0001 ps from a rounding step.
With the factor at 1.0, ``make bench-compare`` finds the logs of all twelve
runs equal to those of release 2.1 (``826dc16``), and ``make
bench-compare-case`` shows that it fails on a bench with that 1 ps.

At the fast grade the factor is 0.90908, the branch clocks run at 26,730 to
26,746 ps, and the workload is fed at 18.70 MBd, the fast grade's line rate,
against 18.91 MBd that the block takes. The workload's cycle goal
(49,999 cycles, 8 cycles per symbol) then measures the same schedule in core
cycles as at the base grade, because 151.25/18.7 = 137.5/17.0 = 8.088 core
cycles per line symbol. The fast run therefore repeats the base grade's
measure rather than adding one. Its figures meet the same goals.

=========================  ==============  ==============  ===============
figure                     7.2727 ns       6.6115 ns       limit
=========================  ==============  ==============  ===============
cycles_per_symbol          8.000           8.000           8.0 at most
latency_cycles             20              20              24 at most
latency_spread_cycles      0               0               0
error_to_write_cycles      7               7               8 at most
profile_switches           12              12              12 at least
workload_cycles            43,660          43,700          49,999 at most
lost_symbols               0               0               0
repeated_symbols           0               0               0
tag_errors                 0               0               0
=========================  ==============  ==============  ===============

The fast workload takes 43,700 cycles where the schedule gives about 43,665,
because of the bench's steering and not of the block. To cover every write
phase of a switch set (design review, DR-1), the bench holds the first symbol
of a frame of branch 3, the slowest branch, until its write lands on a slot
phase not yet hit. Each long hold leaves a backlog, which the block works off
at 0.088 cycles a symbol. At the fast grade the last long hold (about 216
cycles) falls at symbol 3200, and 36 cycles of it are still queued when the
stream ends. At the base grade it falls at symbol 2400 and has drained by
symbol 4900. On a copy of the bench with the steering turned off, the
workload took 43,660 cycles at the base grade and 43,668 at the fast grade.
With the steering on, nine core periods up to 0.03% from either grade's gave
43,652 to 43,796 cycles, depending on which frame takes the last long hold.

These are the figures of the bench of ``ceb0510`` in the four-state
simulator and in sign-off's bench check, which gave the same (run record
Release 3.0 bench). Every run passes at both grades. The fast grade's
four-state runs are made with ``make bench-four-state GRADE=fast``.
``GRADE`` takes the period from the fast design description and gives the
workload report the fast limits. ``make check`` runs sign-off's bench check
at both grades, the fast one as ``signoff run signoff/singida_dc_fast.toml
--only lock,design,bench``, and judges coverage and mutants at the base
grade alone. The fast grade's full sign-off (``make signoff-fast``) judges
them at that grade as well, with the gate-level runs (run record Fast grade
sign-off).

Branch enable scenarios
~~~~~~~~~~~~~~~~~~~~~~~

The ``branch_enable`` run takes 30 scenarios. The bench's sum model follows
each set's members, the joins, the sets passed over and the give-ups, and
drops the sum on a reset of a member as the specification does. It reports a
commit with an empty sum, a missing member head, markers on part of the sum,
a sequence gap in the sum, a joiner left out while no member had passed 200
entries, an alignment without a marker on an enabled branch, and a commit at
a decision edge where a member's reset, seen while its enable copy read 0,
drops alignment.

==========================  ============================================================  ===============
scenario                    content                                                       review rows
==========================  ============================================================  ===============
``disable_traffic``         a branch disabled in mid-traffic, then held in reset with
                            its valid low: stream, latency and counts unchanged
``rejoin_lag0``,            rejoins lagging the sum by 0, 100 and 192 symbols and         DR-E1
``rejoin_lag100``,          leading it by 192, each at the first common marker with no
``rejoin_lag192``,          time-out
``rejoin_lead192``
``rejoin_lead_late``        a leading joiner enabled after its marker went by, passed     DR-E6
                            over and joining at the next marker
``late_marker150``,         lagging joiners enabled just after a marker set of the sum:   DR-E12
``late_marker192``          one time-out, then a join at the next marker set
``no_marker``               a joiner that never sends a marker: one time-out, no          DR-E1
                            overflow, its enable bit cleared
``last_in_sum``             the last branch of the sum disabled while another joins: no   DR-E2, DR-E7
                            output, then realignment on the joiner alone with the
                            initialization taps
``near_full``               a branch disabled with its buffer near full, with every Gray  DR-E3, DR-E11
                            pointer step checked and no overflow counted
``enable_in_reset``         a branch enabled while in reset: no wait, no time-out         DR-E6
``sum_votes``               the vote with 3, 2 and 1 branches in the sum
``all_disabled``            every branch disabled, then realignment with the              DR-E7
                            initialization taps on every lane
``switch_slot``             enable writes in the slot of a profile commit and in the
                            switch slot
``overflow_disabled``       an overflow of a disabled branch: counted, alignment kept     DR-E11
``clear_meets_write``,      a ``CONTROL`` write on the edge of the block's clear: the     DR-E9
``clear_meets_byte1``       write wins with byte 0 strobed, the clear otherwise
``enable_blink``            a disable undone before the decision edge leaves a member     DR-E8
                            untouched
``member_faults``           a member's reset and sequence gaps drop alignment at once
``distance199``,            a joiner whose last marker lies 199 or 200 entries back, all  DR-E6, DR-E12
``distance200``             popped, at the sum's marker set: at 199 passed over with no
                            wait, then its held marker released with one time-out and
                            a join a frame later; at 200 the set waits 24 symbols for
                            it and it joins
``distance201``,            200 or 199 entries popped and one more written between edges  DR-E6, DR-E12
``distance200_cycle6``,     D-5 and D-4 of the decision edge D, so that it shows in slot
``distance199_cycle7``      cycle 6 (distance 201 and 200, the set waits), or 199
                            popped and one written between D-4 and D-3, which shows in
                            cycle 7 only (distance 199, passed over)
``joiner_overflow``         a branch disabled with a full buffer and enabled again four   DR-E11
                            edges after the decision edge: its overflow reaches the
                            core while it joins, four sets in a row are committed
                            around it, alignment is kept, and it joins at its marker
``wait_reset``              a member reset 40 symbols into a wait for a joiner that
                            lags by 120: alignment drops at once, no give-up and no
                            time-out; with the member disabled the others align on the
                            markers of frame 2, and the member joins a frame later
``give_up_reset``           a member reset that reaches the core in slot cycle 7 of the
                            edge at which a joiner without markers would be given up:
                            nothing committed, no give-up, its enable bit kept
``lag_sweep``               rejoins at lags of 108 to 188 symbols in steps of 8 with no   DR-E1
                            backlog: each set waits the lag to within 2 slots, the
                            fullest member holds the lag plus 0 to 3 entries, no
                            time-out
``lead_backlog``            two joiners that lead by 110 with a backlog of about 112:     DR-E10, DR-E12
                            one holds its marker and releases it with a time-out, the
                            other is enabled after its marker went by; the set waits
                            until a member passes 200 and gives both up (three
                            time-outs, both enable bits cleared)
==========================  ============================================================  ===============

The ten scenarios from ``distance199`` on read each joiner decision back from
the buffer traffic that the SRAM model records: the first decision edge D at
which every branch of the sum holds its marker head, the joiner's distance
at D as the deskew counts it (the pops since its last marker plus the
entries that reach the occupancy in slot cycle 6), and the edge at which the
set is committed. Each asserts the distance it was built for and the commit
edge that the decision gives: D when the joiner is passed over, the first
edge at which the joiner holds its marker when the set waits for it, and the
first edge with a member above 200 entries in slot cycle 6 when it gives up.
The timed scenarios hold the latest member before its marker and release it
so that its write fixes D, and assert the probe's record of the timed write
against the planned edge. On copies of the deskew, ``distance200`` and
``distance200_cycle6`` failed with the wait condition made strictly above 200,
``distance199`` and ``distance199_cycle7`` failed with a popped marker
counted as 1, and ``distance200_cycle6`` and ``distance199_cycle7`` failed with
the distance taken in slot cycle 7, which the static scenarios pass. These
copies are not kept.

The zero taps of a join or of a stale lane, and the initialization taps of an
aligning set whose lanes are all stale, are checked at every such slot,
against the model and as a check of their own (DR-E4, DR-R7).

The expected counts of ``wait_reset`` were corrected once the sum model
dropped the sum on a member's reset. After the reset of branch 1
during the wait, the set of frame 2 is an alignment of branches 0, 2 and 3,
so the scenario expects alignments at frames 0 and 2 and a single join, that
of branch 1 at frame 3. The earlier expectation, branch 3 joining at frame 2,
followed the bench's sum model, which had not dropped the sum on the reset.
At the ports the two readings give the same set, and STATUS read after the
reset shows the drop.

Snapshot scenarios
~~~~~~~~~~~~~~~~~~

The ``snapshots`` run takes 22 scenarios, the eight below and the 14 settle
scenarios of the next section. ``snapshot_profiles`` is the earlier profile
and tap-shift sequence, with ``BRANCH_EN`` at 0xF. It checks the old and new
profile, the restore or rescale and the shift of every switch in the bank
traffic, tap 0 entering profile 2 at a quarter both through profile 1 and
from profile 0, and STATUS at the end against the model. Every other
scenario states its outcome with its settings, and the run checks it once
the stream has drained:

* for every switch and every lane that a bank is known to hold, which
  snapshot the bank reads in the switch slot and what it writes back:
  restore (the new profile's snapshot), rescale (its own snapshot of the old
  profile), zero taps or the initialization taps, in the bank traffic and in
  the model;
* every read of ``STATUS[15:8]`` that the scenario states, at once against
  the value that it gives and at the end against the model's bits at the
  read's edge;
* the model's 32 bits at the end;
* the alignments, the joins, and the slots of lanes that enter the sum stale,
  with how many of them read the initialization taps;
* every symbol outside the scenario's loss windows reaching the output once,
  with its frame's tag, and the counters and STATUS at the end as in every
  run.

The bench does not read the 32 bits in the RTL. It sees them only through
``STATUS[15:8]``, the OR over lanes, and through the snapshot that each bank
reads at a switch.

==========================  ============================================================  ===============
scenario                    content                                                       review rows
==========================  ============================================================  ===============
``snapshot_profiles``       ``BRANCH_EN`` 0xF: profiles 1, 2, 0, 5, 1, 2, 0 and 7, no     DR-11, DR-13
                            adaptation in the first two frames, rst_n in frame 4 so
                            that profile 2 is reached again with no snapshot, and
                            ``TAPSHIFT[0]`` written 5 in frame 6, which acts at the
                            next switch as a left shift by 5 with saturation
``snapshot_fault_restore``  ``BRANCH_EN`` 0xF: switch 0 to 1, ``rst_b2_n`` in             DR-R1
                            mid-frame, realignment, and the switch back restores
                            every lane; a second reset of branch 2, and a
                            realignment that is itself the switch 0 to 1, which
                            restores as well
``snapshot_join_switch``    profiles 0 and 2 saved by the whole sum, branch 3 disabled    DR-R2, DR-S4
                            (every bit clears) and joining at the switch set 5 to 2,
                            where lane 3 reads zero taps and the others rescale; the
                            save of profile 5 there sets no bit, because no switch
                            lies between the leave and the join, so the switch back to
                            5 rescales every lane, and the next switch to 2 restores
                            all four
``snapshot_leave_commit``   branch 1 disabled two edges before the commit of the          DR-R2
                            switch 0 to 1, which is committed without it and rescales;
                            STATUS at the commit, one edge after it (every bit clear)
                            and after the save (no bit, for the saved taps were
                            adapted with branch 1); after branch 1 rejoins the switch
                            back to 0 rescales every lane, and the next switch
                            restores all four
``snapshot_frozen``         sum {0, 1} and a switch, then sum {0} with branch 1           DR-E7, DR-R7
                            disabled for two frames, then one write that enables
                            branch 1 and disables branch 0: the sum empties, branch 1
                            aligns alone with the initialization taps, and the switch
                            to profile 0, whose snapshot of lane 1 holds taps frozen
                            two frames earlier, rescales; each stale edge comes with
                            no switch between it and the next save, so the saves of
                            frames 1, 2 and 5 set no bit and no switch restores
``snapshot_members``        profile 1 saved by all four lanes, branch 3 disabled, and     DR-R6
                            the switch back to 1 rescales lanes 0 to 2 (the sum
                            shrank), its save of profile 5 setting no bit; profile 1
                            then saved by the three, branch 3 rejoins, and the switch
                            back to 1 rescales every lane (the sum grew); profiles 1
                            and 5 are both 16-QAM
``realign_all_stale``       every branch disabled while aligned and enabled again: all    DR-R7
                            four lanes align with the initialization taps, and the
                            first save after that sets no bit; then sum {0} and one
                            write that swaps branch 0 for branch 1, which aligns alone
                            at a switch set and reads the initialization taps in place
                            of the rescale
``blink_fault``             ``BRANCH_EN[2]`` written 0 at D-8 and 1 at D-2, and an        DR-R8
                            ``rst_b2_n`` pulse that the core sees only while the copy
                            reads 0; the set before D carries sequence 15 and the
                            restarted stream begins with sequence 0 and no marker:
                            STATUS aligned at D-4 and D and dropped at D+4, nothing
                            committed at D, one count in BRESET2, and no symbol out
                            between the drop and the realignment
==========================  ============================================================  ===============

Settle scenarios
~~~~~~~~~~~~~~~~

Profile control holds two registers for the settle rule (plan, Settle
rule), and the save's lanes pass through
``settled_lanes = save_lanes & ~{4{sum_changed}}`` before ``set_lanes``, so
the bits and ``snapshot_new`` take the same gated term.

================  =====  ================================================================
register          reset  loads
================  =====  ================================================================
``sum_changed``   0      1 at the edge at which the bits clear for a lane that became
                         stale, 0 at the end of the last slot whose update a switch
                         drops (``settle_end``), the set winning
``dropped_slot``  0      ``next_drop_update`` at every slot end, so it is 1 in the slots
                         whose updates are dropped
================  =====  ================================================================

The model keeps the slot of the last stale edge and the last slot that
ended a window of dropped updates, and a save sets its bits only when the
stale edge does not come later. It latches each switch by its own slot, so
that two switches fewer than four slots apart each keep their read source,
their save and their latched bits (not those that a save set at their own
commit edge), and the windows of dropped updates join. The bench's tracker
of the bank traffic applies the same rule to the saves it sees, and the
stray markers of ``settle_close_switches`` come from a table of in-frame
markers with the tag for the rest of their frame.

The 14 settle scenarios run in the ``snapshots`` run, each from ``rst_n``
with a verdict line of its own. Each states its switches lane by lane and
its ``STATUS[15:8]`` reads, and the run checks them as for the other
snapshot scenarios. A leave is aimed at a decision edge in slots from the
commit D of a frame's marker set, with ``BRANCH_EN`` written two edges
ahead, and the scenario checks that the set of that edge is the first
without the branch.

============================  ==============================================================  ===========
scenario                      content                                                         review rows
============================  ==============================================================  ===========
``settle_leave_commit``       profile 3 (256-QAM) trained through profile 0 and saved by the
``settle_leave_1``            whole sum, branch 3 leaving at D of the switch 3 to 0, or 1,
``settle_leave_2``            2, 3 or 8 sets before it: no bit from that save (``STATUS``
``settle_leave_3``            0x00 at D+12), a frame in profile 0 with three lanes, and the
``settle_leave_8``            switch back rescales every lane with no decision of the next
                              frame off the sent point
``settle_leave_save``         branch 3 leaving at D+8 or D+24 of the switch 0 to 1: the bits
``settle_leave_window``       clear, the window's end forgets the leave, the save of profile
                              1 in frame 2 sets lanes 0 to 2 and the switch back restores
``settle_leave_window_end``   the same with the leave at D+32, just after the window: the
                              save of profile 1 sets no bit and the switch back rescales
``settle_two_switches``       branch 3 leaving two sets before the switch 0 to 1, the save
                              of profile 1 at the switch to 2 setting lanes 0 to 2, and the
                              switch back to 1 restoring; branch 2 then leaves
``settle_close_switches``     sum {0} after branches 1 to 3 leave, the switch 1 to 2 and,     DR-S1
                              one slot later, a stray marker of branch 0 tagged 4 that the
                              one-branch sum takes as the switch 2 to 4: neither save sets a
                              bit, the switch back to 2 rescales, and the next switch to 4
                              restores
``settle_join_switch``        a leave, the switch 0 to 1 and a join at a marker set of        DR-S4
                              profile 1: the save at the switch to 2 sets all four lanes and
                              the switch back to 1 restores; branch 2 then leaves
``settle_join_no_switch``     the same leave and join with no switch between: the save of     DR-S4
                              profile 0 sets no bit and the switch back rescales
``settle_fault_drop``         a leave three sets before the switch 0 to 1, a reset of branch  DR-S6
                              2 about 20 sets later, and a realignment that is the switch 1
                              to 2: its save sets the bits of profile 1, whose taps took
                              only the updates before the drop, and the switch back to 1
                              restores them
``settle_join_bits``          the bits of profile 1 set for lanes 0 to 2, a join of lane 3,   DR-S7
                              and a switch to 1 that rescales while ``STATUS[9]`` reads 1 up
                              to its commit
============================  ==============================================================  ===========

Two switches fewer than four slots apart cannot come from the tag
protocol. ``settle_close_switches`` makes them through the ports with a
stray marker in a one-branch sum, which has no marker cross-check, and
checks that the two switch slots are adjacent.

Against release 2.0's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

Each settle scenario was run alone with the bench that ``tb/`` now holds
against release 2.0's RTL, at ``0a677f1`` (run record Release 2.1 bench).
Those whose outcome the rule changes failed as follows, and
``settle_leave_save``, ``settle_leave_window``, ``settle_two_switches``,
``settle_join_switch`` and ``settle_join_bits`` passed.

=============================  ===============================================================
scenario                       on release 2.0's RTL
=============================  ===============================================================
``settle_leave_commit`` to     fails: ``STATUS`` reads 0x08 at D+12 (the save set lanes 0 to
``settle_leave_8``             2 of profile 3), the switch back reads the snapshot of profile
                               3 (restore), and 372 of 400 decisions after it are off the sent
                               point
``settle_leave_window_end``    fails: ``STATUS`` 0x02 after the save of profile 1, and the
                               switch back restores
``settle_close_switches``      fails: ``STATUS`` 0x06 after the two saves, and the switch back
                               to 2 restores
``settle_join_no_switch``      fails: ``STATUS`` 0x01 after the save of profile 0, and the
                               switch back restores
``settle_fault_drop``          fails only on the bits of profile 0, which release 2.0's save
                               sets (``STATUS`` 0x01 in the reset, 0x03 after the realignment)
=============================  ===============================================================

``settle_two_switches`` and ``settle_join_switch`` end with a leave of
branch 2, which clears every bit, so that the bits of the first save, which
release 2.0 sets and the rule does not, leave no trace at rest.

With the rule, a lane that becomes stale with no switch between it and the
next save costs that save its bits. Beside the settle scenarios this
changes the stated outcome of five snapshot scenarios, and the outcome of
the ``workload`` run and of 24 ``branch_enable`` scenarios, whose
expectation comes from the model alone. Release 2.0's bench failed on the
RTL of the rule exactly in these, on the differences below, and passed the
other nine runs and the other scenarios.

=========================  ========================================================================
run or scenario            expectation with the rule, against release 2.0's
=========================  ========================================================================
``snapshot_join_switch``   no bit from the save of profile 5 at the join (``STATUS`` 0x20 becomes
                           0x00, then 0x24 becomes 0x04)
``snapshot_leave_commit``  no bit from the save of profile 0 (0x01 becomes 0x00 at D+12, 0x03
                           becomes 0x02 later)
``snapshot_frozen``        a lane becomes stale ahead of each of the saves of frames 1, 2 and 5
                           with no switch between (lanes 2 and 3 at the alignment, then lane 1,
                           then lane 0), so they set no bit, and the switches to profile 4 in
                           frames 3 and 6 rescale where release 2.0 restores
``snapshot_members``       the save of profile 5 sets no bit, so the switch 1 to 5 in frame 4
                           rescales lanes 0 to 2 where release 2.0 restores
``realign_all_stale``      no bit from the first save after the realignment (0x02 becomes 0x00)
``workload``               no bit of profile 0 from the save at the join of branch 1 (``STATUS``
                           at rest)
24 of 30 scenarios of      ``STATUS`` at rest, from the model: ``disable_traffic``, the rejoins but
``branch_enable``          ``rejoin_lag0``, ``no_marker``, ``near_full``, ``enable_in_reset``,
                           ``sum_votes``, ``switch_slot``, ``overflow_disabled``, both
                           ``clear_meets`` scenarios, ``enable_blink``, the five distance
                           scenarios, ``joiner_overflow``, ``wait_reset``, ``give_up_reset``,
                           ``lag_sweep`` and ``lead_backlog``
=========================  ========================================================================

In the ``branch_enable`` run no switch changes between restore and rescale,
and the six scenarios without a change are ``rejoin_lag0``,
``late_marker150``, ``late_marker192``, ``last_in_sum``, ``all_disabled``
and ``member_faults``.

Variants of the settle rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make settle-rule-cases`` applies each of five variants of profile control
(``tests/cases/settle_*.patch``) to a copy of ``rtl/`` and ``tb/`` and runs
the scenario listed in ``tests/cases/settle_rule_variants.txt``, which must
fail in the bench's own checks on the line given there.

==========================  ===========================================  ============================
variant                     change                                       fails
==========================  ===========================================  ============================
``settle_clear_at_save``    cleared at the end of the save slot, the     ``settle_close_switches``:
                            first rule of DR-S1                          the switch back to 2
                                                                         restores
``settle_clear_early``      cleared at the end of slot S+1               ``settle_leave_window``: the
                                                                         switch back to 1 rescales
``settle_clear_late``       cleared at the end of slot S+3               ``settle_leave_window_end``:
                                                                         the switch back restores
``settle_never_cleared``    never cleared                                ``settle_two_switches``: the
                                                                         switch back to 1 rescales
``settle_reset_lost``       ``sum_changed`` kept through ``rst_n``       ``snapshots``: no bit from
                                                                         the first save of
                                                                         ``settle_leave_commit``
==========================  ===========================================  ============================

The lost reset shows only in the whole ``snapshots`` run, where
``settle_two_switches`` ends with a lane stale since the last window and
``settle_leave_commit``, which follows it, reads the bits of its first save.
``make settle-assertion-case`` takes the clear in every cycle of the last
dropped slot, not only at its end
(``tests/cases/settle_clear_any_cycle.patch``). No port shows it, because a
set in slot cycle 0 of that slot is cleared again before any save reads it,
and ``settle_leave_window``, whose leave sets ``sum_changed`` in that cycle,
ends with BENCH PASS and fails on ``settle_never_meets_clear`` alone. A
variant that gates only the bits and not ``snapshot_new`` (DR-S2) is not in
the list. It changes no port, because a latch excludes only bits that the
gated save could not have set, and it is left to the equivalence proof.

Both targets passed on ``c73cc3a``: each variant failed its scenario on the
line listed, and the assertion case on ``settle_never_meets_clear`` alone.
They had passed in the same way on release 2.1's copy of the RTL (run
records Release 2.1 bench and Release 2.1 sign-off).

Lane snapshot rules and BRANCH_EN 0xF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the lane snapshot rules, 13 of the 20 scenarios of ``branch_enable``
from ``disable_traffic`` to ``member_faults`` expect other snapshot bits,
switch outcomes or taps than release 1.1 gave for the same stimulus. Their
stimulus and their own checks are those of release 1.1's bench, and every
difference comes through the model.

* A lane that becomes stale clears every bit, so ``STATUS[15:8]`` lacks bits
  that release 1.1 kept, in ``disable_traffic``, ``near_full``,
  ``enable_in_reset``, ``sum_votes``, ``overflow_disabled`` and
  ``enable_blink``.
* A switch rescales where release 1.1 restored, because a lane went stale
  after the save, in ``rejoin_lag0``, ``rejoin_lag100``, ``late_marker150``,
  ``late_marker192`` and ``switch_slot``.
* The joiner in ``last_in_sum`` and every lane in ``all_disabled`` align with
  the initialization taps in place of zero taps, and their bits differ too.

In the other seven (``rejoin_lag192``, ``rejoin_lead192``,
``rejoin_lead_late``, ``no_marker``, ``clear_meets_write``,
``clear_meets_byte1`` and ``member_faults``) no bit that release 1.1 sets is
missing from the OR over lanes, and no switch returns to a profile saved
before a lane went stale.

We ran the bench of ``e69b1da`` on release 1.1's RTL, the RTL of ``e76bb70``
with its patch applied in a scratch copy that is not kept, through ``make
bench-four-state`` with ``SCRIPT_RTL_DIR`` and ``BENCH_TESTS``. Exactly these 13 failed, each
on the difference named above: ``STATUS`` at rest in the first six, the
snapshot read at a switch in the next five, and the taps of the aligning
slot in the last two. The other seven passed. Of the ten joiner scenarios,
``joiner_overflow`` and ``wait_reset`` failed on ``STATUS`` at rest and
``lag_sweep`` on a restore, for the same reasons. Where release 1.1 restored
after the sum had grown (``rejoin_lag100``, ``late_marker150``), its first
output after the switch came out at about 1.23 times the model's.

Every run whose ``BRANCH_EN`` stays at 0xF gives release 1.1's output. These
are ``registers``, ``reset_core``, ``reset_branch``, ``reset_commit``,
``skew``, ``slip``, ``votes``, ``switch_writes`` and ``counters``, and the
scenarios ``snapshot_profiles``, ``snapshot_fault_restore`` and
``member_faults``. All of them passed on release 1.1's RTL in the same
scratch run, so release 1.1 gives the outputs, bank writes, counters and
final ``STATUS`` that the model of the lane snapshot rules gives. With every
enable at 1 no lane becomes stale, every save sets all four lanes, and the
model restores exactly where release 1.1's single bit is set, as the
specification gives in Snapshot valid bits. The assertions
``full_sum_kept``, ``full_sum_fresh``, ``full_switch_saves_all`` and
``uniform_lanes_kept`` check the RTL's side of that argument in every run of
``make bench-four-state``. The ``workload`` run writes 0xD in frame 9, so its
switches 4 to 6 and 6 to 1 in frames 11 and 12 rescale where release 1.1
restores, and it failed on release 1.1's RTL at the first of them. Its
figures are unchanged. ``blink_fault`` writes 0xB for six cycles. On
release 1.1's RTL alignment did not drop at D, and the set committed there
took symbol 608 of branch 2 beside symbol 560 of the others.

This comparison was run with release 2.0's bench, before the settle rule.
The rule leaves the argument as it stands, because with every enable at 1
nothing sets ``sum_changed`` and every save meets the rule, which
``sum_changed_only_on_clear`` checks in every run.

Own scripts
-----------

These scripts cover limits that the sign-off command does not measure. Each
exits non-zero when it fails or cannot run, and each was seen to fail on a
damaged input kept in ``tests/cases`` (``make script-cases``,
``make check-cases``).

=========================  ========================================================
script                     check
=========================  ========================================================
``check_floorplan.tcl``    outline aspect and starting utilization, macro places
                           and orientations, halos, pin sides and branch order,
                           band density, scan chains, routing layers
``check_flow.tcl``         constraints that match nothing, unconstrained endpoints,
                           macro legality, supply pins off a supply net
``clock_skew.tcl``         skew and insertion per clock and domain, both modes,
                           both corners, against 0.6 ns and 2.7 ns
``gray_report.tcl``        spread and delay of the eight Gray pointer buses at both
                           corners, against 1.0 ns and 7.27 ns
``capture_hold.tcl``       hold at the fast corner in scan capture (clk_scan on
                           every tree, scan_en at 0), the crossings included
``scan_flush_tb.sv``       random bits flushed through every chain of the layout's
                           netlist with rst_n high
``four_state_tb.sv``       no control output unknown after reset, from an all-X
                           start
=========================  ========================================================

Sign-off times three modes: func, shift and capture. Capture holds
test_mode at 1 and scan_en at 0, so that every tree runs on the test clock
and the crossings of the functional mode become paths of one clock, whose
hold is checked. Its one false path inside a clock, on the scan inputs of the
flops, rests on the sign-off equivalence proof of the final netlist with
scan_en at 0, as the capture SDC states.

Equivalence in CI
-----------------

``make check`` proves two netlists against the RTL, each with the five clock
ports listed (clk_core, bclk0 to bclk3). The synthesized netlist is proved
with every input free, so the scan enables of the clock gates are covered
too. The placed netlist is the last one of the CI flow. It is written from
the placement database after scan stitching and the placement's repair, and
is proved in the functional setting, with scan_en and test_mode held at 0.
The RTL ties scan_out to 0 while the chains drive it in the netlist, so
scan_out is taken off both sides of that proof.

==============  ==================  ==========  =====================
netlist         held at 0           taken off   time (``271a356``)
==============  ==================  ==========  =====================
synthesized     none                none        18 s
placed          scan_en, test_mode  scan_out    14 s
==============  ==================  ==========  =====================

``make equivalence-cases`` gives the placed proof a netlist in which the
first two-input NAND is made a NOR (``tests/cases/equivalence_swapped_gate.sed``),
and the proof fails after 79 s with that gate named as the suspect. A proof
that runs out of its time budget gives no answer and fails as well. Only a
completed proof passes.

The placed proof leaves the shift path of the chains to the scan flush. The
netlists after the clock tree, routing and the ECO are left to the sign-off
equivalence check of the final netlist, which runs outside CI.

Counter saturation run
----------------------

A 16-bit counter reaches its top only after 65,535 events, and SETS wraps
after 2^32 sets, far beyond the time budget of the testbench runs. Only
TIMEOUT is taken to its top there. ``tb/counter_saturation_tb.sv``
is a short directed run of its own (``make counter-saturation``, part of
``make check``). It forces each counter register a few counts below its top,
drives the remaining events through the ports and reads every counter over
AXI4-Lite after each round. Because it reaches into the design, it is not
listed among the sign-off bench runs. The simulator runs it in four states
with the kit's cell and SRAM models, and it also builds and passes in
Verilator.

A counter is forced at a falling clk_core edge and released at the next, and
then keeps the value until its own next count. These names are the run's only
references into the design:

===========  =====================================  ===========  ======================================  ==============================
register     forced                                 value        events driven through the ports         values read after each round
===========  =====================================  ===========  ======================================  ==============================
MISMATCH     ``u_deskew.u_mismatch_counter.count``  0xFFFD       4 aligned sets with a marker on         FFFE, FFFF, FFFF, FFFF
                                                                 branch 0 alone
SEQGAP       ``u_deskew.u_seqgap_counter.count``    0xFFFD       4 sets that skip two sequence numbers   FFFE, FFFF, FFFF, FFFF
OVERFLOW<b>  ``u_overflow_counter.count``           0xFFFC each  two dropped symbols on each filled      FFFE, then FFFF after 4 events
             (in each ``g_branch_counters[b]``)                  branch in each of the 4 gap rounds      (branches 0, 3) or 8 (1, 2)
BRESET<b>    ``u_reset_counter.count``              0xFFFD each  4 assertions of all four branch resets  FFFE, FFFF, FFFF, FFFF
             (in each ``g_branch_counters[b]``)
SWITCHES     ``u_profile.switch_count``             0xFFFD       4 marker sets tagged with profiles      FFFE, FFFF, FFFF, FFFF
                                                                 1 to 4
SETS         ``u_deskew.u_set_counter.count``       0xFFFF_FFFD  5 sets without markers                  FFFF_FFFE, FFFF_FFFF, 0, 1, 2
===========  =====================================  ===========  ======================================  ==============================

The events are made as follows.

* Marker mismatch: an aligned set with a marker on branch 0 alone fails its
  check. Branch 0 keeps its marker, the other heads are discarded, and
  markers on branches 1 to 3 realign the stream.
* Sequence gap and overflow: one branch stays silent, so the aligned deskew
  neither commits nor discards while the other three fill. Each of them takes
  257 symbols (256 buffer entries and the head register), the last one a
  marker, and drops the next two. The overflow ends alignment, the three
  discard down to their markers, and a marker on the silent branch realigns
  the stream. The next set skips two sequence numbers on the filled branches.
  Branches 3 and 0 are silent in turn.
* Branch reset: all four reset ports are held low until STATUS shows every
  branch in reset, released, and followed by a common marker.
* Profile switch: a marker set whose four tags name a new profile. STATUS
  must show that profile.

After each deposit and each round the run reads all thirteen counter
registers and compares the whole 32-bit word, so the bits above a field must
be zero. TIMEOUT must stay at zero, and the number of ``out_valid`` pulses
must equal the sets that the stimulus commits. A deposit is read back before
its events, which shows that the forced name is the register behind the AXI
read. The run fails on any ``$error`` and when its last line is not
``COUNTER SATURATION PASS``. On the RTL of the commit that added the run it
made 28 checks with 1,152 register reads and 26 sets, in 104 us of simulated
time and well under a second. ``make counter-saturation-case`` applies
``tests/cases/counter_seqgap_wraps.patch`` (SEQGAP without its stop at
0xFFFF) to a copy of the RTL, and the run must then fail with
``SEQGAP reads 0x00000000, expected 0x0000ffff``, which it does after the
third gap round.

The run leaves out:

* the counts between zero and the loaded value, so a fault in the carries
  into the middle bits of a counter is not seen here;
* TIMEOUT, which the ``counters`` run of the testbench takes to its top;
* a set that counts a mismatch and a gap at once, and a read in the cycle in
  which a counter counts;
* varied branch clocks. All four branches run at one bclk period, with phases
  less than a core cycle apart, so that buffers filled together drop their
  symbols at the same edges. The testbench runs cover the crossings.

Bench with assertions
---------------------

The RTL's source holds 51 concurrent assertions, 28 of them in the deskew
and 8 in profile control. Sign-off runs the bench in Verilator, which checks
none of them, so ``make bench-four-state`` runs every run that
``design.json`` lists, with its sources and clock period, in the four-state
simulator with the kit's cell models and the bench's own SRAM model. A run
passes when the simulator exits 0, which it does not after a failed
assertion or an ``$error``, and when the bench's last verdict is BENCH PASS.
Each run takes one thread, ``BENCH_JOBS`` at a time (3 unless given), with
``branch_enable`` and ``counters`` started first. The target is part of
``make check``.

These assertions check the lane snapshot rules, the settle rule, the
initialization taps and the held blink fault. ``stale_lane_holds_no_bit`` and
``restore_on_exact_match`` stand once for each of the eight profiles.

==============================  ===============  =============================================================
assertion                       module           what must hold
==============================  ===============  =============================================================
``full_sum_kept``               deskew           with every enable copy at 1, an empty or full sum stays empty
                                                 or full
``full_sum_fresh``              deskew           with every enable copy at 1 and the sum empty or full, no lane
                                                 becomes stale
``fault_wins_over_disable``     deskew           a fault drop at a slot end leaves the stale lanes as they were
``blink_term_exact``            deskew           the blink term of the decision is the OR of the held faults of
                                                 the sum's members
``blink_drops_alignment``       deskew           a held fault of a member still in the sum drops alignment, and
                                                 nothing is committed at that edge
``init_only_when_all_stale``    deskew           a commit stages the initialization taps exactly when it aligns
                                                 a set whose members are all stale
``valid_clear_wins``            profile control  every bit is 0 at the edge after a clear, even with a save in
                                                 the same cycle
``full_switch_saves_all``       profile control  a switch with no lane stale in this cycle or the last saves all
                                                 four lanes
``uniform_lanes_kept``          profile control  bits that agree across the lanes in every profile keep
                                                 agreeing while each save sets none or all four
``stale_lane_holds_no_bit``     profile control  a lane stale in this cycle and the last holds no bit of the
                                                 profile
``restore_on_exact_match``      profile control  a switch to the profile restores exactly when its bits before
                                                 the commit equal the lanes not stale in this cycle or the
                                                 last, and there is at least one
``settle_never_meets_clear``    profile control  the set and the clear of ``sum_changed`` never meet
``sum_changed_only_on_clear``   profile control  ``sum_changed`` rises only with a clear of the bits, so with
                                                 no lane ever stale it stays 0
``init_replaces_zero_term``     equalizer        the initialization start replaces only products that the zero
                                                 regressor has already made zero
==============================  ===============  =============================================================

On release 2.0's frozen RTL (``e69b1da``) all twelve runs passed with no
assertion failing. With ``BENCH_JOBS=4`` they took 48 s of wall time on a
machine shared with other work (load average about 15). On release 2.1's
RTL and bench, which ``rtl/`` and ``tb/`` now hold, all twelve passed with
the 51 assertions, in 32 s with ``BENCH_JOBS=4`` (``0a677f1``), and so did
the four-state run and the counter saturation run.

``make bench-four-state-case`` shows that the assertions are compiled in and
stop a run. It applies ``tests/cases/bench_set_sample_early.patch`` to a
copy of the RTL, which loads the deskew's ``set_sample`` in every slot cycle
but the last, where the equalizer reads it only in slot cycle 0. This is the
control mutant that the sign-off mutants check leaves alive, because no
output changes. The ``registers`` run then ends with BENCH PASS from the
bench's own checks and still fails, on ``issue_held_for_slot``. The case is
part of ``make check`` and of ``make script-cases``, and takes about 2 s.

``release_time`` searches in steps of 737 ps for a reset release clear of
every clock edge, and fails the run if 2,000 steps find none. ``make
release-time-case`` widens the guard to 20 ns either side of each branch
clock edge (``tests/cases/release_time_no_room.patch``), so that no time is
clear, and the ``reset_core`` run must then end in BENCH FAIL on that
message. It is part of ``make check`` and of ``make script-cases``. No run of
either grade reaches the limit (``make bench-four-state`` at both grades on
``tb/`` of this change, all twelve runs BENCH PASS).

Weak points
-----------

* Commits are checked after the fact outside the joiner scenarios. The model
  flags a joiner wrongly passed over, but a wait that should not have
  happened shows only in the scenarios from ``distance199`` on.
* The release of a held marker is checked as a necessary condition (at least
  201 entries behind it), not as happening in the first cycle above 200.
* An entry that has been read from the buffer but not yet popped counts in
  neither part of the distance, for three cycles. An entry written between
  edges D-8 and D-5 therefore does not count at D, as the specification's
  sum of count and occupancy gives. No scenario aims an entry at that
  window.
* A member's overflow during a wait cannot be made: a member ends the wait
  when it passes 200 entries, at least 55 entries before its buffer is full.
  A sequence gap or a marker mismatch of the sum fails the check at the first
  decision edge of a set, before any wait, and the heads of the sum stand
  still during a wait. A failed check at a marker set that would wait for a
  joiner is not run.
* A joiner's overflow cannot meet a marker that it holds, because a joiner
  above 200 entries releases its marker, and a full buffer holds 256.
* Leads other than 192 and 110, and lags with a backlog other than that of
  ``joiner_overflow``, are not run.
* A disable and a fault at one decision edge (the fault wins, and the
  disabled lane is not stale there), and a branch disabled and enabled again
  while the block is not aligned, are in the model but no scenario drives
  them.
* The sum model takes the branch resets from the ports but not the
  overflows. A fault at a disable's edge and a fault held while the enable
  copy reads 0 are therefore followed for resets only. A member's overflow
  reaches the sum model only through the heads of the next commit.
* No scenario aims a lane's stale edge at the decision edge that ends a save
  slot, where a save and a clear of one bit meet. The model lets the clear
  win, and ``valid_clear_wins`` checks the RTL at every clear, but the case
  itself is not driven.
* Two switches fewer than four slots apart are driven once, one slot apart,
  through a stray marker in a one-branch sum. Two and three slots apart, and
  a realignment on a restarted frame as the second switch, are in the model
  but no scenario drives them.
* A leave at a decision edge without a commit reaches the model only at the
  next commit. The model orders the stale edge by its slot, so the save is
  judged right, but no scenario puts such a leave inside a window of dropped
  updates.
* ``settle_fault_drop`` shows that a switch that follows an alignment drop
  sets bits on taps that took only the updates before the drop (lane 0's tap
  0 of profile 1 saved as 552, against 665 after a full frame with the same
  three lanes in ``settle_join_bits``, at ``d184d39``). The rule allows it,
  and the scenario holds it as the expected outcome.
* A leave inside the window of dropped updates is forgotten, although the
  updates of the sets before it, and the run-down of the leaving lane's taps
  over the next seven sets, were made with that lane. No scenario measures
  what that costs a later restore.
* The initialization taps are tap 0 at 1.0 in every lane of the aligning
  set, whatever the profile's ``TAPSHIFT`` and however many lanes align. The
  bench checks these taps bit for bit and compares every later output with
  the model, but it scores no decision after an all-stale alignment, so how
  long decisions stay wrong after one, for example with a single branch at
  64-QAM, is not measured.
* Decisions are scored against the sent points only in the workload run and
  in the five settle scenarios of a leave before a switch. The other
  ``branch_enable`` and ``snapshots`` scenarios check restore or rescale in
  the bank traffic and compare every output with the model, but a rule that
  the RTL and the model share is not judged by its decisions. In
  particular ``snapshot_members`` checks the rescale of every lane after the
  sum shrank or grew, not the decision error rate, and uses profiles 1 and 5
  (16-QAM, ``TAPSHIFT`` 1 and 0). In the single-branch sums of
  ``snapshot_frozen`` and ``realign_all_stale`` the run's notes show lane 0's
  saved tap 0 at 2047, the top of the 12-bit range.
* A second draw of mutants on release 1.1's RTL left two that no short run
  reaches: a synchronizer flop refilled after reset before it is read, and
  the upper-byte gate of OVERFLOW1. The draw on the frozen RTL did not pick
  them, so they stay untested. A second draw on release 2.1's RTL (seed 2,
  at ``4df6342``) left two more, both resets lost in code older than the
  rule and reloaded before anything reads them: the first stage of writer
  0's read pointer synchronizer, and reader 1's ``fetch_data``. Neither was
  proved, and no run was added for them.
* The twelve runs leave little of the 40 s that sign-off asks for all runs
  together, because gate-level simulation and the mutants repeat them. The
  bench check (``signoff run --only lock,design,bench``) on ``e69b1da`` gave
  ``rtl_simulation_s`` 38.8 s on a machine shared with other work, and the
  same check on release 2.0's first RTL, before the snapshot scenarios, had
  taken 41 s. With the 14 settle scenarios the runs took 62 s in release
  2.1's bench check, on a machine that ran other work beside it, and
  sign-off noted that gate-level simulation and the mutants slow down above
  40 s.
* ``make settle-rule-cases`` and ``make settle-assertion-case`` run in the
  four-state simulator only.
* Since the settle rule was folded into ``rtl/``, no target runs the settle
  scenarios against release 2.0's RTL. The outcomes given under Against
  release 2.0's RTL rest on the run of ``0a677f1``.
* The floorplan check, the chain script and the skew report still take a
  mapping table of used spare cells (``SPARE_MAP``) for a metal-only change.
  The cases that showed the mapped-pin rule failing on a bad table went with
  release 2.1's targets, so that rule has no case in this tree.

Not checked
-----------

* Counts of MISMATCH, SEQGAP, SWITCHES, OVERFLOW and BRESET from zero up to a
  few counts below their top, and of SETS below 0xFFFF_FFFD: the counter
  saturation run starts from forced values.
* Channels that change over time. A snapshot restored long after it was saved
  then starts far from the channel, which is a property of the snapshot
  scheme.
* The four-state run covers the functional mode with one seed, about 3,600
  core cycles.
* The scan flush uses the kit's cell models without delays; shift timing is
  left to the sign-off timing of the shift mode.
