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
The specification of release 1.1 carries each fix. The runs named below are
the bench runs of the change's directed tests and the sign-off run of its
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
       the deskew holds the set until the joining head holds one too. If a
       branch of the sum passes 200 entries first, the set goes without the
       joining branch, a time-out is counted and the branch returns to
       disabled.
     - bench runs that rejoin a branch lagging by 0, 100 and 192 symbols and
       one leading by 192, each joining at the first common marker with no
       set lost; a bench run with a joining branch that sends no marker,
       expecting one time-out and no overflow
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
