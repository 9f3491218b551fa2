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
at every width. The SRAMs are observed only through the bench's own model of
the macro, which records every access. The bench compares with the model:

* every output symbol, decision, tag and frame flag, and its latency from the
  slot in which the set was issued;
* every coefficient written to a bank, every saved snapshot and every
  restored or rescaled tap set;
* every decision against the point that was sent, once the taps are trained;
* the counters and status bits at the end of each run and, where the run
  says so, while they count.

Every run has a watchdog, and a failing run ends the simulator with a
non-zero exit. The runs are the entries of ``bench.plusargs`` in
``design.json``.

==================  ===================================================================  ==============
run                 content                                                              review rows
==================  ===================================================================  ==============
``workload``        line rate with skews up to 192 symbols, an echo channel with noise,   DR-1 to DR-3,
                    12 profile switches at every arrival phase of the slowest branch,     DR-15, DR-16
                    every bank write and snapshot against the model, the figures below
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
``snapshots``       switches into profiles with and without a snapshot, one profile       DR-11, DR-13
                    reached from two old profiles, return to the reset profile
``switch_writes``   writes to the incoming profile's registers in the switch slot         DR-9
``counters``        the TIMEOUT counter up to its saturation, SETS and STATUS
==================  ===================================================================  ==============

The workload run prints these figures, which the sign-off goals read. The
values are those of ``signoff run --only lock,design,bench,coverage,mutants``
on the RTL of the commit that added the testbench.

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

On the RTL of commit d0319cc (clock gates in the RTL, the combiner's low
product narrowed), coverage was 100% of lines (823) and branches (295), and
the mutants check caught all 30 general mutants (one replaced as proved
equivalent) and 19 of 20 in control logic. On the RTL
frozen at 6aae237 it had been 29 of 30 and 19 of 20. The survivor of bit 3 of
the combiner's low product is gone with the twelve flops that held bits 5:0,
which no carry left. The remaining survivor was worked through and found
unable to change any output:

* Inverting the load of the deskew's ``set_sample`` at the slot end: the
  register is read only at cycle 0 of the slot, where both loads hold the same
  set. Only an RTL assertion sees the difference, and the mutants are run
  without assertions.

The equalizer converges at ``COEF_W = 12`` with the step sizes of the
workload run: after training, the largest distance between an output and its
decision is 7 to 12 LSB against half spacings of 26 to 256. A profile that
starts untrained in 256-QAM behind a strong echo does not converge at any
step size from 64 to 255, at width 12 or 16, because its first decisions are
mostly wrong. The workload therefore trains in QPSK first, as a modem does.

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

The RTL's source holds 37 concurrent assertions, 22 of them in the deskew.
Sign-off runs the bench in Verilator, which checks none of them, so ``make
bench-four-state`` runs every run that ``design.json`` lists, with its
sources and clock period, in the four-state simulator with the kit's cell
models and the bench's own SRAM model. A run passes when the simulator exits
0, which it does not after a failed assertion or an ``$error``, and when the
bench's last verdict is BENCH PASS. Each run takes one thread, three at a
time, with ``branch_enable`` started first.

On the RTL and bench of the commit that added the target, all twelve runs
passed with no assertion failing. They took 31 to 34 s of wall time with
three jobs on a machine shared with other work (load average about 9), of
which ``branch_enable`` alone took 19 to 32 s. The target is part of
``make check``, to which it adds about half a minute.

``make bench-four-state-case`` shows that the assertions are compiled in and
stop a run. It applies ``tests/cases/bench_set_sample_early.patch`` to a
copy of the RTL, which loads the deskew's ``set_sample`` in every slot cycle
but the last, where the equalizer reads it only in slot cycle 0. This is the
one control mutant that the sign-off mutants check leaves alive, because no
output changes. The ``registers`` run then ends with BENCH PASS from the
bench's own checks and still fails, on ``issue_held_for_slot``. The case is
part of ``make check`` and of ``make script-cases``, and takes about 2 s.

Release 1.1
-----------

The branch enable bench was written as part of release 1.1's patch and is now
the bench of release 2.0. Its model keeps each branch's state at every
decision edge (disabled, joining, in the sum, stale) with the sum, the
members of each set, the joins, the sets passed over and the give-ups, and
reports a commit with an empty sum, a missing member head, markers on part of
the sum, a sequence gap in the sum, a joiner left out while no member had
passed 200 entries, and an alignment without a marker on an enabled branch.
The existing runs write ``CONTROL`` as 0xF1 and 0xF0 and expect ``IN_SUM`` in
``STATUS``. The design check allows twelve runs, so the new cases form one
run, ``branch_enable``, of 30 scenarios, each from ``rst_n`` and each also
runnable alone. The ``workload`` run drops branch 1 in frame 9 and rejoins it
at the profile switch of frame 10, with the figures of release 1.0.

==========================  ============================================================  ===============
scenario                    content                                                       review rows
==========================  ============================================================  ===============
``disable_traffic``         a branch disabled in mid-traffic, then held in reset with     DR-E5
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
                            output, then realignment on the joiner
``near_full``               a branch disabled with its buffer near full, with every Gray  DR-E3, DR-E11
                            pointer step checked and no overflow counted
``enable_in_reset``         a branch enabled while in reset: no wait, no time-out         DR-E6
``sum_votes``               the vote with 3, 2 and 1 branches in the sum
``all_disabled``            every branch disabled, then realignment with zero taps on     DR-E7
                            every lane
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
                            same markers, and the member joins a frame later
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

The zero taps of a join or of a stale lane are checked at every such slot,
against the model and as a check of their own (DR-E4). On the patched RTL the
benches cover 100% of lines (920) and branches (336). Mutants were drawn
again on it: 30 of 30 caught, and 19 of 20 in control logic, where the one
survivor is release 1.0's (``set_sample`` loaded with ``slot_end`` inverted,
read only in slot cycle 0 where both hold the same set). A second draw left
two survivors that no short run reaches (a synchronizer flop refilled after
reset before it is read, and the upper-byte gate of OVERFLOW1). These
figures are from the sign-off bench, coverage and mutants checks on the
final release 1.1 RTL and bench.

With the ten joiner scenarios added (30 in ``branch_enable``), the same
checks passed on release 2.0's first RTL, with ``-j 3``: lines and branches
100%, 30 of 30 mutants caught and 19 of 20 in control logic, where the
survivor is again the ``set_sample`` load. The twelve runs took 41 s in all
in Verilator, ``branch_enable`` 22.5 s for 3.9 ms of simulated time, against
42 s and 20.7 s for 3.0 ms before the addition, which is above the 40 s that
sign-off asks for (its note says gatesim and mutants then run slowly). The
whole ``make check-bench`` took 30.5 minutes on a machine shared with other
work.

The layout ECO proves each round of its patch against the patched RTL, and
the sign-off run of release 1.1 proves the final netlist against the
synthesized one (equiv) and against the patched RTL (rtl).

The weak points listed for release 1.1 are now covered as follows:

* The joiner boundary is hit. Distances of exactly 199, 200 and 201 are
  asserted at the deciding edge, 200 and 199 also through an entry timed
  into slot cycle 6 or 7, so an off-by-one of the wait condition, of the
  count or of the cycle that it reads is seen.
* Waits are checked where a joiner is decided. A marker set that passes a
  joiner over must commit at its first decision edge, and one that waits
  must commit at the edge that ends the wait, so a wait that should not
  happen, or a set one slot late, fails these scenarios.
* A joiner's overflow (``joiner_overflow``) and a member reset during a wait,
  in mid-wait and at the give-up edge (``wait_reset``, ``give_up_reset``),
  are run. Lags from 100 to 192 are run every 8 symbols and at 192
  (``lag_sweep`` with ``rejoin_lag100`` and ``rejoin_lag192``), and a lead
  whose sum with the backlog passes 200 is run both ways the text gives.
* All twelve runs are run with the RTL's assertions in ``make check`` (see
  Bench with assertions).

Weak points that remain:

* Elsewhere commits are still checked after the fact. The model flags a
  joiner wrongly passed over, but a wait that should not have happened shows
  only in the scenarios above.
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
* The bench's sum model follows the heads and does not drop the sum on a
  fault. A fault followed by an alignment on the markers that the sum
  already held looks to it like a join, as in ``wait_reset``, where STATUS
  read after the reset shows the drop. Only the ports are compared, and
  there the two are the same set.
* Leads other than 192 and 110, and lags with a backlog other than that of
  ``joiner_overflow``, are not run.

Not checked
-----------

* Counts of MISMATCH, SEQGAP, SWITCHES, OVERFLOW and BRESET from zero up to a
  few counts below their top, and of SETS below 0xFFFF_FFFD: the counter
  saturation run starts from forced values.
* Only one draw of mutants has been run.
* Channels that change over time. A snapshot restored long after it was saved
  then starts far from the channel, which is a property of the snapshot
  scheme.
* The four-state run covers the functional mode with one seed, about 3,600
  core cycles.
* The scan flush uses the kit's cell models without delays; shift timing is
  left to the sign-off timing of the shift mode.
