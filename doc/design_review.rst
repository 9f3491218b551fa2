Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. A second reading of the plan
against the requirements added DR-11 to DR-14, and the first full workload
run of the testbench found DR-15 and DR-16. Each row gives the failing
case, its severity, the fix that the specification now carries, and the test
or run that covers it. The runs are described in the verification note.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The deskew issued a set as soon as all heads were valid. The slowest
       branch's entry can arrive at any cycle of a slot, while the save of the
       old taps starts at cycle 3 of the slot before the switch, so in most
       switches the flag came too late and the snapshot was partly saved.
     - serious
     - A one-set staging register. A set is committed one slot before it is
       issued, and the vote and the switch flag are formed at commit.
     - workload run, switches at every arrival phase; every saved and
       restored tap compared with the model
   * - DR-2
     - The regressor index counted sets issued since n. The line shifts at
       cycle 25, between the samples of tap 1 and tap 2, so tap 1 was updated
       with x(n-2) in every slot with a set.
     - serious
     - The index counts line shifts since x(n) entered, at the edge where each
       tap's regressor is sampled.
     - every bank write compared with the bit-exact model
   * - DR-3
     - The pad stages followed the slicer, so the error formed at 17 and waited
       to 20, and error to first write was 10 cycles against 8.
     - serious
     - Pad stages ahead of the slicer. The error register is at 20 and the
       write of tap 0 at 27.
     - FIGURE error_to_write_cycles against its limit
   * - DR-4
     - A 0 shifted into the second stage of the core reset synchronizer reset
       the whole domain in mid-shift.
     - serious
     - A test-mode mux at each reset synchronizer output selects the raw reset
       port. rst_n is held high in shift.
     - scan shift simulation through every chain; reset crossings per mode
   * - DR-5
     - The sequence stepped on every written entry, so a symbol lost upstream
       on one branch left the sequences in step, and the misaligned branch was
       summed until the next reset.
     - serious
     - After alignment every set carries a marker on all branches or on none.
       The sequence counts every offered symbol, so an overflow leaves a gap.
       Each fault drops alignment and is counted.
     - bench runs with a dropped symbol, a repeated symbol and an overflow
   * - DR-6
     - A divider flop with its own tree put clk_axi at about 3.2 ns of
       insertion, and in shift the bclk and clk_axi flops landed 1 ns after
       the core flops.
     - serious
     - clk_axi is clk_core through a gate opened every other cycle. The bclk
       muxes are fed by a hand-built spine within 0.3 ns of the core leaves.
     - insertion and skew report per clock and domain, both modes and corners
   * - DR-7
     - A lane's equalizer needs about 0.125 mm2, more than the strip beside its
       bank.
     - serious
     - Each lane uses its whole band, with multipliers and delay line beside
       the EB.
     - band density in the floorplan check; placed timing of the bank paths
   * - DR-8
     - SRAM clock pins tapped 0.4 ns early still failed DIN hold by 0.24 ns and
       took 0.2 ns of the skew window.
     - moderate
     - SRAM clock pins balanced with the flops, and delay cells on every used
       macro input.
     - sign-off hold at both corners on the macro inputs; skew report with the
       macro clock pins
   * - DR-9
     - A tap-shift write landing in the switch slot scaled half the taps by
       the old value and half by the new.
     - moderate
     - Profile control latches the switch's parameters at commit. Parameter
       writes act from the next set entering the stage, a tap shift from the
       next switch.
     - bench run that writes the incoming profile's registers in the switch
       slot
   * - DR-10
     - The writer waited for the reader's release through a synchronizer, so
       its first accepting edge varied, and a marker on the first edges could
       be dropped.
     - moderate
     - The writer is released by its own synchronizer, so the symbol at the
       third bclk edge is the first accepted. A branch reset keeps the
       pointers, and the reader discards the buffer by moving its read pointer.
     - each reset alone in mid-traffic with a marker on each of the first four
       edges, and AXI accesses in the first cycle after rst_n
   * - DR-11
     - The rescale shifted the just-saved taps by the new profile's tap shift.
       From profile 1 (shift 1) to profile 2 (shift 2) with no snapshot the
       taps came out at 1/8 instead of 1/4.
     - serious
     - The rescale shifts by the signed difference of the new and old tap
       shifts, latched at commit, saturating on a left shift.
     - bench run that reaches one unvisited profile from two different old
       profiles
   * - DR-12
     - A branch reset cleared core state asynchronously while the commit,
       staging and profile registers kept running, so a commit could be half
       taken and the profile changed with no switch set issued.
     - serious
     - The branch reset reaches the core only through a synchronizer. The
       reader and the alignment clear synchronously, and a committed set is
       always issued.
     - branch reset runs in mid-traffic; alignment and profile checked
       against the model
   * - DR-13
     - The first switch after reset saved the untrained initial taps as the
       reset profile's valid snapshot, so a later return to that profile
       restored them.
     - serious
     - A save sets the snapshot valid bit only if a set was issued in that
       profile since rst_n.
     - bench run that returns to profile 0 after training in another
   * - DR-14
     - In scan capture (test_mode 1, scan_en 0) all trees run on clk_scan, and
       the Gray pointer paths become same-edge paths whose hold is false in
       func and unchecked in shift.
     - serious
     - A capture mode with clk_scan on every tree and scan_en at 0, in which
       hold is repaired after the clock tree and at global route, the
       crossings included.
     - sign-off timing of the capture mode at every corner; capture-mode
       hold report of the crossings; Gray pointer report for the spread
       after the repair
   * - DR-15
     - The error was the output minus the decision, so each update moved the
       taps up the gradient. With an echo on the channel, tap 0 of lane 0
       left 1.0 within one frame and saturated within three, and most
       decisions were wrong. The model, written from the same plan, agreed.
     - serious
     - The error is the decision minus the output.
     - workload run, decisions against the sent points after training
   * - DR-16
     - The tap step was the gradient shifted right, which rounds toward minus
       infinity. At COEF_W 12 every small negative gradient moved a tap down
       by one LSB while small positive ones did nothing, and the taps drifted.
     - moderate
     - The step rounds to the nearest LSB. The plan gives the smallest
       gradient that moves a tap at each width.
     - workload run at COEF_W 12, decisions against the sent points

Release 1.1: branch enable
--------------------------

The plan of the branch enable change was reviewed in the same way, from the
requirements, the specification of release 1.0 and the plan of the change.
The specification of release 1.1 carries each fix. The release 1.1 text was
then reviewed again by working cases through it. This found DR-E6 to DR-E11
and a number of points that the text left open. The RTL now carries the
fixes of DR-E6 to DR-E8, and the text settles the open points that the RTL
decides. Working the new join rule through enable times between two markers
then led to DR-E12, whose fix the RTL now carries as well. The runs named below are the scenarios of
the bench's branch_enable run, its workload run and the sign-off run of the
ECO layout.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-E1
     - Branch 3 lags branches 0 to 2 by 100 symbols and is disabled, then
       enabled. The sum commits marker F before branch 3's marker F reaches
       its head, and branch 3 holds that marker until its buffer passes 200
       entries. The same happens at every later marker, so branch 3 never
       joins and a time-out is counted every frame.
     - serious
     - At the next set in which every head of the sum holds a start of frame,
       the deskew holds the set until the joining head holds one too, if the
       joining branch has popped no marker in its last 200 entries (see
       DR-E6). If a branch of the sum passes 200 entries first, the set goes
       without the joining branch, a time-out is counted and the branch
       returns to disabled.
     - branch_enable scenarios rejoin_lag0, rejoin_lag100, rejoin_lag192 and
       rejoin_lead192, each joining at the first common marker with no
       time-out and no set lost; no_marker, a joining branch that sends no
       marker, with one time-out and no overflow
   * - DR-E2
     - Branch 0 alone in the sum, branch 1 joining, branches 2 and 3
       disabled. When branch 0 is disabled, alignment holds, the commit
       condition over an empty sum is true in every slot, and all-zero sets
       leave the block every 8 cycles.
     - serious
     - Alignment drops whenever no branch is in the sum, and the enabled
       branches align by the rule for the unaligned state.
     - bench run that disables the last branch of the sum while another is
       joining, expecting no output and realignment on the joining branch
   * - DR-E3
     - A disabled reader followed the synchronized write pointer. With 150
       entries buffered at the disable, the read pointer jumped 150 entries
       at one edge while writer b ran, so the writer could sample a mix of
       Gray bits, drop a symbol and count a false overflow.
     - moderate
     - A disabled reader drains one entry at a time and holds no marker. The
       read pointer jumps only under a branch reset, as in release 1.0.
     - bench run that disables a branch with its buffer near full, with the
       assertion that each Gray pointer changes by at most one bit per edge,
       and no overflow counted
   * - DR-E4
     - At 256-QAM a branch carrying a quarter of the amplitude is disabled.
       The output falls to three quarters, six of the eight levels on each
       half axis are decided wrongly, and the decision-directed update
       shrinks the taps further. Rejoining with stale taps overshoots the other way.
     - moderate
     - The block does not rescale. The integration notes tell software to
       remove a branch once it has faded, or to rewrite the gain with the
       removal. A lane's taps read as zero in its join slot, so a branch
       re-enters from zero.
     - model and bench check of the zero taps in the join slot; the
       integration notes
   * - DR-E5
     - The ECO adds loads to nets of release 1.0 (head valid, start of frame,
       tag bits, register read multiplexers) and clock pins to tree leaves.
       Repairing only the changed paths would leave unchanged paths that now
       fail setup or hold.
     - moderate
     - Sign-off timing on every path, mode and corner, with any failing path
       repaired by new or resized cells. Clock leaves that take new sinks are
       chosen with load margin, and their skew is checked again.
     - the ECO's sign-off run and the skew report of the ECO layout
   * - DR-E6
     - Branch 3 leads the sum by 100 symbols, its marker is drained while it
       is disabled, and it is enabled 40 symbols later. At the sum's marker
       set it holds no marker, and its next one is 300 symbols away, so the
       sum paused about 200 symbols, gave it up and kept about 200 extra
       entries. With that backlog a leading branch enabled again timed out
       at every retry. A branch enabled in reset failed the same way.
     - serious
     - Each branch counts the entries popped since its last marker, held at
       200 in reset. The sum waits only for a joining branch out of reset
       whose count is 200. Any other joining branch without a marker is
       passed over with no wait and no time-out, and a leading one joins one
       frame later. A first fix that armed joining branches at a marker set
       delayed every lagging join by a frame with a time-out, against DR-E1,
       and was replaced.
     - branch_enable scenarios rejoin_lead_late, passed over and joining a
       frame later; enable_in_reset, no wait, no time-out and CONTROL
       unchanged; no_marker and rejoin_lag100 for the wait; workload run
   * - DR-E7
     - Sum {0}, branch 1 disabled for hours. Branch 1 is enabled and branch 0
       disabled before the join, so alignment drops and branch 1 aligns alone
       with the taps it had hours earlier. The same happens when every branch
       is disabled and one is enabled. A profile switch while a branch is out
       saves its frozen taps to the old profile's snapshot, and a switch back
       restores them after the branch has rejoined from zero.
     - moderate
     - A lane is stale from a set committed without its branch, or from a
       decision edge at which its branch leaves the sum by its enable. A stale
       lane reads zero taps in the slot of the next set with its branch, at a
       join or at alignment. Release 1.1 keeps the snapshot case as
       documented behaviour. Release 2.0 fixes it with snapshot valid bits
       per profile and lane, which no save sets for a stale lane and which
       all clear when a lane becomes stale (DR-R1, DR-R2, DR-R6).
     - branch_enable scenarios last_in_sum, one branch realigning alone with
       zero taps, and all_disabled, every lane zero at realignment, where
       release 2.0 reads the initialization taps (DR-R7); the snapshot case
       by scenario snapshot_frozen of the snapshots run
   * - DR-E8
     - Branch 2 of the sum is written 0 two cycles after a decision edge and
       1 four cycles later. Its reader popped the head in between, so the next
       set skipped a sequence number, counted a sequence gap and dropped
       alignment, and the output stopped for a frame or more.
     - moderate
     - A branch in IN_SUM is popped only by commits. A disabled branch is
       drained only from the decision edge that takes it out of the sum, so a
       disable undone before that edge leaves the branch untouched.
     - branch_enable scenario enable_blink, a disable undone within the slot
       and one across a decision edge, with no sequence gap and no time-out
   * - DR-E9
     - CONTROL reads 0xF1 while branch 3 joins, and a give-up makes it 0x71.
       Software then writes 0xF0 from the old read to clear ADAPT, which
       enables branch 3 again, and the sum waits for it and gives it up
       again.
     - moderate
     - No change to the RTL. BRANCH_EN stays in CONTROL[7:4] as the interface
       gives it. The integration notes tell software to write CONTROL from
       its own copy of the intended enables and to read TIMEOUT and IN_SUM to
       see give-ups.
     - branch_enable scenarios clear_meets_write, the write wins and the
       branch is given up again, and clear_meets_byte1; the software side
       documented, no test
   * - DR-E10
     - The text said that after a give-up a joining branch whose lead or lag,
       added to the extra entries, passes 200 times out again. That holds for
       a lead only. A lagging branch waits its lag less the extra entries and
       joins as without a backlog. Lead and lag had no reference.
     - minor
     - Lead and lag are taken at the ports against the latest branch of the
       sum, and only a lead plus the backlog is bounded by 200.
     - branch_enable scenarios lead_backlog, a lead of 110 with a backlog of
       about 112, one joiner releasing its held marker with a time-out and
       one enabled after its marker went by, both given up at the first edge
       with a member above 200 entries; lag_sweep, lags of 108 to 188 with no
       backlog, each set waiting the lag to within 2 slots. Lags with a
       backlog other than that of joiner_overflow are not run
   * - DR-E11
     - The overflow row said that a disabled branch fills only while in
       reset or enabled, but in reset its writer accepts nothing, and a
       disabled reader drains faster than any branch delivers. The drain
       margin read "one symbol in about 8.1 core cycles at most" where "at
       least" was meant, and left out bursts of one symbol per bclk cycle
       (about 4.04 cycles).
     - minor
     - Text corrected. A disabled branch overflows only with a buffer that
       was full at its disable.
     - branch_enable scenarios near_full, no overflow while draining, and
       overflow_disabled, the overflow of a branch full at its disable
   * - DR-E12
     - Frames of 400 symbols. Branch 3 lags the sum by 150 symbols and is
       enabled 50 symbols after the sum's marker set, before its own marker
       of that frame. It held that marker, which the sum had passed, and
       released it with a time-out. Its count restarted at the release and
       reached only about 133 by the sum's next marker set, so it was passed
       over, and the same repeated every frame. The branch never joined and
       TIMEOUT counted once a frame. Up to a lag of about 125 symbols it
       joined one frame late with one time-out.
     - serious
     - A joining branch is judged by the entries written to its buffer since
       its last marker, its count plus its occupancy in slot cycle 6, in place
       of the count of DR-E6. The entries behind the released marker make the
       next marker set wait, and the branch joins there, one frame late, with
       one time-out. A leading branch whose lead and the sum's backlog pass
       200 is now waited for and given up after its release, where it was
       passed over.
     - branch_enable scenarios late_marker150, a lag of 150 enabled 50
       symbols after the marker set, and late_marker192, a lag of 192 enabled
       5 symbols after it, each with one time-out and a join at the next
       marker set; both fail on the RTL of a3ea663. Other lags in the window
       were run only before the fix, on a scratch copy of the bench.
       distance199 and distance200 judge a joiner whose last marker lies 199
       or 200 entries back, all popped, at the sum's marker set.
       distance201 and distance200_cycle6 add to 200 or 199 popped entries
       one that shows in slot cycle 6, and distance199_cycle7 one that shows
       in cycle 7 only. Each asserts its distance and the commit edge that
       its decision gives, and all but distance201 failed on copies of the
       deskew with an off-by-one in the wait condition, the count or the
       cycle read. lead_backlog runs the leading case with a backlog both
       ways (see DR-E10)

Release 2.0: branch enable in the RTL, spare cells, a new layout
----------------------------------------------------------------

The plan of release 2.0 was reviewed in the same way, from the requirements,
the plan and the specification of release 1.1. The specification now carries
each fix. The lane snapshot rules of DR-R1 and DR-R2 were then read again by
working cases through them, which found DR-R6 to DR-R10 and four points that
the text left open. The last column names the run that must cover each row,
and a row stays open until its run passes on release 2.0. The scenarios named
in it are those of the bench's ``snapshots`` run.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-R1
     - BRANCH_EN is 0xF. A switch from profile 0 to profile 1 sets the
       snapshot bits of profile 0 in every lane. rst_b2_n then pulses in
       mid-traffic, alignment drops and IN_SUM goes to 0. The first rule
       cleared a lane's bits whenever its branch left the sum, so all 32 bits
       cleared, and the switch back to profile 0 rescaled every lane where
       release 1.1 restores. Every fault lost every snapshot.
     - serious
     - The bits clear only when a lane becomes stale as the specification
       defines it, and then all 32 clear (DR-R6). An alignment drop on a
       fault makes no lane stale and clears no bit.
     - scenario snapshot_fault_restore, a branch of the sum reset in
       mid-traffic, realignment and the switch back, expecting the restore;
       every bench run of release 1.1 with BRANCH_EN at 0xF giving the same
       output on release 2.0
   * - DR-R2
     - Branch 3 has been out of the sum for an hour. It is enabled and joins
       at marker set J, which also carries a new tag, so J is a switch set.
       The save of slot J-1 wrote lane 3's frozen taps to the old profile P
       and set lane 3's bit of P, so the next switch back to P restored taps
       an hour old. A branch that leaves the sum at the commit edge of a
       switch likewise had its bit cleared and set at one edge.
     - serious
     - A save sets lane b's bit only if lane b is not stale at the switch
       commit and branch b is in the switch set. A clear and a set of one bit
       at one edge leave it clear. With DR-R6 the switch back then rescales
       every lane, because the bits lack lane b.
     - scenarios snapshot_join_switch, a join at a switch set, and
       snapshot_leave_commit, a leave at the commit edge of a switch with the
       branch back in the sum before the switch back, each expecting every
       lane rescaled at the later switch back
   * - DR-R3
     - About 60 spare scan flops sat on no chain and no clock. The floorplan
       check's chain rule, which compares the chained flops with every scan
       flop, failed at every landing, their data, scan and enable pins were
       unconstrained endpoints, and not every flop had the test clock. A
       metal-only change that used one would also need a clock sink near the
       deskew, where the leaves were already full in release 1.1.
     - moderate
     - Spare flops are scan flops with D tied low, clocked from a nearby
       clk_core leaf within its load margin and stitched into the nearest
       chain. The gating census lists them as ungated, with the reason. A
       spare clock gate left off the tree is named in every check that counts
       it.
     - scan flush and chain rule with the spares; skew report with the spare
       sinks; sign-off's constrained and electrical checks
   * - DR-R4
     - A first tile of 150 um gave about 80 groups, 1,120 cells and, at
       eight tied pins per tie cell, about 480 ties: about 24,500 um2, or
       4.9% of the cells, three times the budget of 1.5%. Left out of the
       outline's derivation, they raised the starting utilization to about
       53.9%. Repair also split the shared tie nets.
     - moderate
     - The budget is about 1.5% of the function's standard-cell area (about
       8,000 um2 in about 30 groups), derived in the specification. The
       outline is derived with the spares in. Spare ties belong to their
       group and repair leaves them alone.
     - floorplan check: utilization at 53% with the spares, and the spare
       count and area against the specification
   * - DR-R5
     - Release 1.0's die is 2.504 mm2 against a die-area goal of 2.52 mm2.
       Release 2.0's netlist with the spares derives about 2.548 mm2 at 53%,
       so the goal failed on a correct floorplan, and the east edge, which
       the FEC decoder abuts, moves about 17 um.
     - moderate
     - The die-area goal is the outline that 53% gives on release 1.1's
       netlist with the spare budget, 2,551,000 um2. The integration notes
       give the new outline and pin positions beside those of release 1.0.
     - sign-off goals; the outline table of the integration notes
   * - DR-R6
     - BRANCH_EN 0xF at 256-QAM, trained, with the taps of each lane near
       1/4. A switch from P to Q sets P's bits in all four lanes. BRANCH_EN
       is then written 0x7, only lane 3's bits clear, and lanes 0 to 2 adapt
       in Q towards 1/3 each. The switch back to P restored lanes 0 to 2 at
       1/4 each, a gain of 0.75, which puts 15 of 16 decisions on a wrong
       point before noise. With the sum grown from three to four between the
       save and the restore, three lanes restored at 1/3 beside one rescaled
       at 1/4 gave 1.25. The bit of a lane does not say with which other
       branches its taps were adapted.
     - serious
     - Every bit clears when any lane becomes stale. A switch restores only
       when the bits of the new profile name exactly the lanes of the switch
       set that are not stale at the commit, and that set is not empty.
       Otherwise every lane rescales from its own just-saved taps.
     - scenario snapshot_members, the shrunk and the grown sum at 16-QAM
       (profiles 1 and 5, tap shifts 1 and 0), each expecting every lane
       rescaled at the switch back, seen in the banks' reads and writes of
       the switch slot; the decision rate is not measured
   * - DR-R7
     - Every branch of the sum is disabled while aligned and enabled again,
       or the sum is {0}, branch 1 joins, and branch 0 is disabled so that
       branch 1 aligns alone. Every lane of the aligning set is stale and
       started from zero taps. The output is then zero, every decision is
       the same point, and the update has no phase reference, so a lane can
       lock at any of four rotations 90 degrees apart and give wrong
       decisions until rst_n.
     - serious
     - When every lane of the set that sets alignment is stale, each reads
       the initialization taps (tap 0 at 1.0, the others zero) in place of
       zero taps. A stale lane beside one that is not stale still starts
       from zero.
     - scenario realign_all_stale, every branch disabled and enabled again,
       and the one-branch swap, each expecting the initialization taps in
       the aligning slot
   * - DR-R8
     - Branch 2 of the sum carried sequence 15 in the last set. BRANCH_EN[2]
       is written 0 at D-8 and 1 at D-2, and an rst_b2_n pulse reaches the
       core while the copy reads 0. Reader 2 discards its buffer, but the
       reset dropped alignment only while the copy read 1, so branch 2
       stayed in the sum. The restarted stream starts at sequence 0, the
       one expected after 15, and a set without a marker passed its checks
       with branch 2 off by the discarded entries until the next marker. In
       the other 15 of 16 cases a sequence gap was counted where a reset
       drop was meant.
     - moderate
     - A reset or an overflow of a branch in IN_SUM while its copy reads 0
       is latched. If the branch is still in the sum after the next decision
       edge, alignment drops at that edge and nothing is committed. If it
       leaves there, the flag clears.
     - scenario blink_fault, the blink with an rst_b2_n pulse inside it,
       last sequence 15 and a first symbol without a marker, expecting the
       drop at the decision edge, no set with the misaligned symbol, and the
       counts of the model
   * - DR-R9
     - Aligned at 0xF, an rst_b0_n pulse drops alignment, and while not
       aligned BRANCH_EN is written 0x0 and then 0xF. By the stale rules no
       lane becomes stale, because no set is committed and no branch is in
       the sum to leave it, but a special case said that disabling every
       branch makes all four lanes stale. The two readings differ in the
       taps of the aligning slot, the decisions and STATUS[15:8].
     - moderate
     - Text corrected. Disabling every branch of the sum while aligned makes
       every lane stale, and a disable and a re-enable while not aligned
       leave the lanes as they were.
     - document fix; the existing runs at BRANCH_EN 0xF, and the case
       itself has no scenario
   * - DR-R10
     - The equivalence at BRANCH_EN 0xF named release 1.0 in one place and
       release 1.1 in others, and the one-bit rule that it is checked
       against was written nowhere in the specification.
     - minor
     - Release 1.1 is the reference throughout, and its rule is stated once.
       One bit per profile is set at D+8 when a set has been issued in the
       old profile since rst_n, and only rst_n clears it. Release 1.1 at 0xF
       behaves as release 1.0.
     - document fix; the existing runs at BRANCH_EN 0xF

The same reading left four points open, which the specification now
settles.

* A1, a disable and a fault at one decision edge. The fault wins, nothing
  is committed, and the disabled branch is not stale there. It becomes
  stale at the set that aligns the others without it.
* A2, the zero taps of a join slot. They are zero read data. The update's
  regressor, the delay-line sample, is untouched.
* A3, switch sets fewer than four slots apart, which the tag protocol never
  gives. The specification states what the RTL does, each switch handled
  in full with the updates dropped from the first switch slot to two slots
  after the second. ``settle_close_switches`` drives the case once, one
  slot apart (DR-S1).
* A4, the edge at which STATUS[0] and IN_SUM clear on a fault of the sum. It
  is the edge that ends the first cycle in which the fault reaches the core,
  as in the RTL.

One point stayed open in release 2.0. A branch that leaves the sum at the
commit of a switch, or a few sets before it, is not recorded by the bits.
The clear of its stale edge comes before the save's bits, so the save marks
the other lanes' taps of the old profile valid although they were adapted
with that branch, and a switch back with the same branches restores them at
the gain of the old sum (0.75 for one of four equal branches). The settle
rule closes it (below), and the settle scenarios ``settle_leave_commit`` to
``settle_leave_8`` cover it.

Release 2.1: the settle rule
----------------------------

The plan of the settle rule, and of its change in metal on release 2.0's
layout, was reviewed in the same way, from the requirements and the plan.
That reading found DR-S1 to DR-S4, and the specification carries each fix.
The specification's text of the rule was then read again, by working cases
through it edge by edge, before the RTL was changed. That found DR-S5 to
DR-S9. None of them changes the rule. The scenarios named are those of the
bench's ``snapshots`` run, and the variants are those of ``make
settle-rule-cases``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-S1
     - Lane 3 leaves at E before a switch S (P to Q) at D, so the save of P
       sets no bit. A rule that ends ``sum_changed`` at the end of that save
       (D+8) fails when a second switch S' (Q to R) commits at D+8. Updates
       are dropped from slot S on, so save slot S writes into Q's snapshot
       the taps that slot S read, P's taps adapted with lane 3, and sets Q's
       bits of lanes 0 to 2 at D+16. A later switch to Q restores a combined
       gain of 0.75.
     - serious
     - ``sum_changed`` clears at the end of the last slot whose update a
       switch drops (S+2, later when a second switch extends the window). A
       set and a clear at one edge: the set wins, and an assertion states
       that they never meet.
     - ``settle_close_switches``: a leave, then two switches fewer than four
       slots apart, no bit from either save and the rescale at the switch
       back; ``make settle-rule-cases``, whose variant
       ``settle_clear_at_save`` (the first rule) fails it and whose other
       variants move the clear; ``make settle-assertion-case`` for the
       assertion
   * - DR-S2
     - The set term ``set_lanes`` has two readers, the bits and
       ``snapshot_new``. Synthesis may hold the term only inside the enables
       of the bits' clock gates. A mapping that gates only those enables
       loads ``snapshot_new`` with 0111 where the patched RTL loads 0000, and
       the proof fails at that register although the ports agree.
     - moderate
     - The RTL gates ``save_lanes``, whose only reader is ``set_lanes``. The
       mapping gates each ``save_lanes`` flop's one reader besides the chain,
       which is every copy of the term in release 2.0's netlist.
     - sign-off equivalence of the final netlist with the RTL, and the
       proofs of ``make check``; in release 2.1 the same of the ECO netlist
       against the resynthesized RTL (run record Release 2.1 sign-off)
   * - DR-S3
     - The floorplan check holds every spare cell to its ties, so the used
       flops' D and reset pins and the used gates' inputs fail the spare
       rules on the ECO layout. Renaming the cells into profile control
       breaks the count of 513, and the used flop then feeds the bits with no
       name to match ``sum_changed``.
     - moderate
     - A committed mapping table lists each used spare cell, its group, place
       and the RTL register or net it implements, and each pin with its net.
       The floorplan check counts all 513, holds the unused ones to the spare
       rules and the listed pins to their nets. The chain script, scan flush
       and skew report count a used flop as a function flop. Names stay
       ``spare_``.
     - release 2.1: floorplan check, scan flush and skew report on its
       layout with the table, and sign-off's equiv and rtl checks (run
       record Release 2.1 sign-off); ``make release-2.1``, whose build
       checks the table against the query. Release 3.0 uses no spare cell.
   * - DR-S4
     - Every joining lane was made stale earlier, by its own leave or by the
       aligning set that left it out, and that edge set ``sum_changed``. With
       ``BRANCH_EN`` written 0x7 and then 0xF with no switch between, lane 3
       joins, the next save sets no bit, and the switch back rescales where
       release 2.0 restores. A join run that expects release 2.0's restore
       fails on correct RTL.
     - moderate
     - The join run puts a switch between the leave and the join and expects
       the restore. A variant without that switch expects the rescale. The
       specification states that an outage spanning no switch costs the
       first restore after the join.
     - ``settle_join_switch`` and ``settle_join_no_switch``;
       ``snapshot_join_switch``
   * - DR-S5
     - The gate of ``settled_lanes[1]`` stands in group 21, about 220 um east
       of its reader, and an ``sg13g2_nor2_1`` drives the return wire. By the
       slow library's tables a 220 um wire gives a transition of about
       0.54 ns, over the 0.5 ns limit of the SDC, and a metal-only change
       can't size the cell.
     - moderate
     - None needed on the layout as routed: with sign-off's extraction the
       transition at the reader (``_33444_/A``) is 0.449 ns at the slow
       corner, and the group's ``buf_4`` stays free to drive the wire if a
       later change needs it.
     - sign-off's electrical check of release 2.1 at every corner; in
       release 3.0 the gate is synthesized and placed with the rest of
       profile control
   * - DR-S6
     - The dwell of at least 397 updates fails when alignment drops during
       the dwell: a leave, a switch S to Q with its save gated, an overflow
       drop about 20 sets later, and a realignment whose tag gives a switch
       S2 from Q. S2's save sets Q's bits on taps that took about 20
       updates, a gain error of about 0.18.
     - minor
     - The specification counts the dwell in committed sets, without an
       alignment drop, and says what a drop leaves. Setting ``sum_changed``
       on a fault drop would break the equality with release 2.0 at
       ``BRANCH_EN`` 0xF.
     - ``settle_fault_drop``: a leave, a switch with its save gated, an
       alignment drop by a branch reset, and the realignment that switches
       again and sets the bits as the rule says
   * - DR-S7
     - The text read as if a rescale always came with ``STATUS[8+p]`` at 0.
       Q's bits set for lanes 0 to 2 stay when lane 3 joins, and a switch to
       Q then rescales with the field at 1.
     - minor
     - Plan and interface note: a 0 means that a switch will rescale, a 1
       does not mean that it will restore.
     - ``settle_join_bits``: a join that leaves a profile's bits standing,
       then a switch to it that rescales with the field at 1
   * - DR-S8
     - For a leave at D+24 the text counted one to three updates with the
       branch still in the sum, and left out the run-down of the next seven
       sets, which the Disabled branch section gives.
     - minor
     - Text fix.
     - none needed, the model follows the rule as it stands
   * - DR-S9
     - The dwell table gave 71 updates from 1/4 to 1/15 for profile 2, where
       ``ln(15/4) / 0.0184`` is 71.8.
     - minor
     - Text fix, 72.
     - none needed

The reading also worked these cases through and found them as stated: the
next state of ``sum_changed`` in the spare cells, set at E+1 and cleared at
the decision edge where ``dropped_slot`` reads 1 and ``next_drop_update`` 0;
set and clear never at one edge; all 32 bits at 0 while ``sum_changed`` is
1; every row of the lane 3 table; second switches at D+8, D+16 and D+24;
joins, faults, resets and ``BRANCH_EN`` held at 0xF, where ``sum_changed``
stays 0; the reads of ``STATUS[15:8]`` around D+8; the gate reaching
``snapshot_new``; the dwell arithmetic.

One weakness stays, and the specification states it. A switch S' four or
more slots after S, which only a stray marker can give, follows the end of
the window, so its save sets bits on taps that took few updates since S.
Under the tag protocol S' comes at least 400 sets after S.

Release 3.0: speed grades
-------------------------

The second speed grade (plan, Speed grades) and the way the bench follows
it (verification note, Speed grades) were reviewed from the requirements,
the locked limits of both grades and the plan, by working cases through the
grade table, the derivation rule and the bench's scaling. That reading found
DR-G1 to DR-G8 before the constraints and the bench were changed. The text
that followed was then read once more, by recomputing every figure and
selection; that found DR-G9 to DR-G20. Every fix is in the specification,
the constraints, the configurations or the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-G1
     - Branch clocks taken as 34.0/137.5 of the core clock. At +period_ns
       7.2727 branch 2 (+60 ppm) rounds to 29,410 ps instead of 29,411, and
       from the simulated core period (7,274 ps) every branch moves by about
       5 ps. Over the workload branch 2 drifts 10.8 ns, 1.5 core cycles, its
       synchronizers see writes on other edges, and the base runs are no
       longer those of release 2.1.
     - serious
     - The bench scales release 2.1's own branch-clock and symbol-schedule
       expressions by period_ns / 7.2727, exactly 1.0 at the base grade.
     - ``make bench-compare``: logs and FIGURE lines of the twelve runs at
       7.2727 ns equal those of ``826dc16``; ``make bench-compare-case``
       fails the comparison on the 34.0/137.5 bench
   * - DR-G2
     - The max delay has no mode. With the shift SDC's crossing bound and the
       capture SDC's port bound left at 7.27 ns, the sdc check fails in shift
       and capture at every corner under the fast limits (7.27 against
       6.61).
     - moderate
     - Both bounds come from the grade table, 6.61 ns at the fast grade.
     - ``make fast-trial``: sdc and slack items of every mode and corner
   * - DR-G3
     - A bclk period of 26.73 ns, rounded the easy way, fails the period limit
       of bclk0 to bclk3, which is 26.72 ns (37.4 MHz plus 300 ppm is
       26.72995 ns).
     - moderate
     - 26.72 ns in the plan, the grade table and the fast design description.
     - ``make fast-trial``: clock items; ``make grade-design-check``
   * - DR-G4
     - ``BCLK_NOMINAL_PS`` and ``SYMBOL_PS`` kept at 34.0 MHz feed a fast run
       at 17.0 MBd, 9% under the fast line rate, and the fast workload never
       measures its own rate (about 48,030 cycles).
     - moderate
     - Both constants scale by the factor of DR-G1, and the fast workload is
       fed at 18.7 MBd.
     - the workload at 6.6115 ns (``runs/release_3_0_bench.rst``);
       ``make check-bench-fast``
   * - DR-G5
     - The max delay of 6.61 ns is not 7.27 ns divided by 1.1 and rounded to
       the tighter side, which is 6.60 ns.
     - minor
     - The rule is stated as it is: one core period rounded down, as in the
       base grade. 6.61 ns lies below 7.27 ns and below one fast period.
     - none needed
   * - DR-G6
     - clk_core at 6.6116 ns rounds the exact 6.61157 ns up where 7.2727 ns
       rounds down, and clk_axi then comes out at 13.2232 ns, past the
       13.2231 ns of the rule.
     - minor
     - 6.6115 ns and 13.2230 ns.
     - ``make fast-trial``: clock items
   * - DR-G7
     - After the settle rule is folded into ``rtl/``, the release 2.1 targets
       apply its patch a second time and fail, and the bench cases would
       take release 2.1's RTL for release 2.0's.
     - minor
     - Those targets are retired for ``make release-2.1``, and the settle
       rule's variants apply to ``rtl/``.
     - ``make release-2.1`` to its DEF checksum; ``make
       settle-rule-cases``, ``make settle-assertion-case``
   * - DR-G8
     - The Gray pointer report held its bound at 7.27 ns and would judge the
       fast grade against the base bound.
     - minor
     - The report takes the bound from the grade table.
     - ``make script-cases``: the report under ``GRADE=fast`` states 6.61 ns
   * - DR-G9
     - ``GRADE=fast`` left in the shell moves the base configuration's SDCs
       to the fast column, and its port items then fail (11.91 ns against the
       13.1 ns limit).
     - moderate
     - Every mode of the base configuration names the base grade.
     - sign-off of the base configuration with ``GRADE=fast`` in the
       environment (``runs/release_3_0.rst``)
   * - DR-G10
     - ``make GRADE=fast`` after a base build found every stage up to date and
       kept the base-constrained netlist and layout.
     - moderate
     - The grade is kept in ``build/grade``, which every stage's stamp takes
       in, so a change of grade builds the stages again.
     - a stamp run: ``synth.inputs changed`` after ``GRADE=fast``, and no
       change at the same grade
   * - DR-G11
     - "Every fast figure is at least as hard" is false for the maximum port
       delays as figures (11.91 ns below 13.1 ns). Only the budgets get
       harder, and only if the neighbours are 10% faster too.
     - moderate
     - The plan states it for the budgets and names the neighbours'
       condition, and the integration notes repeat it.
     - none needed
   * - DR-G12
     - No regular run judged the bench at the fast grade, so a regression of
       the fast runs alone would land unseen.
     - moderate
     - ``make check`` runs the bench under the fast configuration.
     - ``make check-bench-fast`` in ``make check``
   * - DR-G13
     - The fast bench could be run with ``BENCH_PERIOD`` alone, where the
       workload report takes the base grade's limits.
     - minor
     - The verification note gives ``GRADE=fast`` as the one way.
     - none needed
   * - DR-G14
     - The rule did not reproduce the table: no rounding step was given, and
       clk_axi by the rule is 13.2231 ns, not 13.2230 ns.
     - minor
     - The plan gives the steps and derives clk_axi as twice clk_core.
     - none needed
   * - DR-G15
     - "Every clock 10% faster" against the shared 40 ns scan period.
     - minor
     - Every functional clock.
     - none needed
   * - DR-G16
     - The list of what the max delay bounds left out the functional mode's
       idle scan ports.
     - minor
     - Completed.
     - none needed
   * - DR-G17
     - The note that 34.0/137.5 of the exact core frequency moves branch 2 is
       false: at exactly 137.5 MHz branch 2 is 29,410.0001 ps and rounds as
       before. Only the core period of 7.2727 ns gives 29,409.89 ps.
     - minor
     - Reworded, with branch 2's closeness to a rounding step.
     - none needed
   * - DR-G18
     - The bench's picosecond values are rounded up by at most 1 ps, not to
       the nearest (the core runs at 7,274 and 6,612 ps).
     - minor
     - Stated, with the throughput margins that remain at both grades.
     - none needed
   * - DR-G19
     - The bench times that are not scaled were listed only in a run record.
     - minor
     - Listed in the verification note, each with why it holds at both
       grades.
     - the fast runs of ``runs/release_3_0_bench.rst``; ``make
       check-bench-fast``
   * - DR-G20
     - The integration notes' example read the SDC into a session with no
       library or design, and did not say that the hand-off SDCs are of the
       base grade.
     - minor
     - A complete session, and the grade of the hand-off files.
     - none needed

The second reading also worked these through and found them as stated:
every fast figure against the locked fast limits, the rounding directions
(periods and minimum input delays down, maximum delays up), hold checks at
both grades, the shift and capture bounds, the block and line rates (18.906
against 18.706 MBd at the fast grade, 1.07% margin at both), the bench's
factor at both grades and the fast branch periods, phases and line rate,
and the workload's length in core cycles, which is the same at both grades
(8.088 core cycles a line symbol), so the fast workload repeats the base
measure in cycles. It left open why the fast workload takes 43,700 cycles
where the rounding of the core period alone gives about 43,665. The cause
is the bench's steering of branch 3, not the block (test plan, Speed
grades).
