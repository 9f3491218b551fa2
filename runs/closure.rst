Closure of gating, redundant cells and the outline
==================================================

The layout of commit ``7a030c4`` passed the full sign-off but left four items
open against the specification: clock gating covered half of the registers,
twelve combiner flops never reached an output, the tie cells of the SRAMs
doubled as a per-pin overhead, and the planned size of 31,000 instances did
not match the design. This record covers the changes that close them, each
with its cause, and the figures of the layout that they give. The RTL had
been frozen at ``6aae237``; every RTL change below names its reason.

The "after" figures come from ``make signoff`` on a clean checkout of commit
``9f1f60e`` (RTL ``d0319cc``), the first layout with the tie cells shared
through placement, and from the own scripts on that layout with the sign-off
parasitics. ``runs/signoff.csv`` was recorded from the same layout. The
clean-checkout run of the closing commit, which rebuilt it, is in
``runs/release_1_0.rst``.

Clock gating
------------

Synthesis left 2,463 of 4,886 registers ungated. We went through the misses
by cause.

* Enables behind a synchronized branch reset or overflow (about 379 bits).
  The delay bounds on the reset ports into the branch reset synchronizers made
  every clear behind them untimed to synthesis, and an enable read from such a
  register keeps its multiplexer. Synthesis now lifts those bounds as it did
  for the core synchronizer, and times the branch clocks at four core periods
  so that a reset path into a branch domain gets one core period. With the
  real 29.4 ns period the closest edges left 0.31 ns and the estimate missed
  the clock by 0.35 ns. Declaring the clocks asynchronous instead stopped all
  gating. Sign-off keeps the bounds and the specified period.
* The AXI slave and register file (337 bits). Synthesis infers no gate behind
  the clk_axi gate, also with clk_axi defined as a plain clock in synthesis.
  The RTL now gates them through the ``clock_gate`` wrapper: one gate a byte
  for the address, write data and read data holds, and five gates a profile
  in the register file.
* The branch writers. Synthesis infers no gate on the branch clocks, so the
  symbol register (loaded on ``in_valid``) and the sequence count (on a valid
  symbol) get RTL gates. The symbol register used to load every cycle.
* Saturating counts. Synthesis split their enables into per-bit terms under
  four bits, so the deskew event counters moved into an ``event_counter``
  unit with a gate a byte. TIMEOUT now loads only on a timeout.

The RTL gates take ``scan_en`` on their test enable, as the inferred ones do
after the scan swap. A first version gave them ``test_mode``, which opened
them in test mode and let the sequence count run on every clock there. The
testbench's test-mode check caught that.

The census (``runs/gating_census.rst``, from ``tools/gating_census.py`` on the
register record of synthesis) gives 2,824 of 4,878 registers behind an
enable gate. The rest load every cycle (the equalizer pipeline, the readers'
data and pointer registers, the valid flags), are synchronizer stages or Gray
pointers, or are 42 bits of one- to three-bit registers with an enable of
their own (profile flags, ``aligned``, the AXI valids, the writers' overflow
toggles).

The gate enables are timed in every mode (``make gate-enables``, 379 gates):

========  =========================  ========================
mode      setup, slow corner (ns)    hold, fast corner (ns)
========  =========================  ========================
func      +1.956                     +0.210
shift     +4.561                     +0.210
capture   +4.561                     +0.210
========  =========================  ========================

In shift and capture, the twelve writer gates whose enable is ``b<b>_valid``
get no hold check, since those modes hold the functional inputs with a hold
false path. The script lists them, and fails on any other untimed enable.

Redundant cells
---------------

* The combiner kept bits 5:0 of the low gain product, which enter the rounding
  sum where the other terms are zero and so never carry into the kept bits.
  The register is now bits 21:6 and the sum counts in units of 64 (twelve
  flops less). The equalizers' bank bases lose their top bit, which was
  constant (the map ends at 0x4F).
* Register policy. Synthesis keeps every register under its RTL name, constant
  and equal ones included. A build that let them go, keeping only the
  synchronizer stages, Gray pointers and per-lane copies by name, dropped 70
  more bits than one that keeps them all. Its removed-register record lists
  24 constant bits (16 in the slicer's threshold multiples, the top address
  bit of each equalizer's two bank address registers) and 46 equal to
  another (42 in the slicer, the deskew slot counter's three bits and one
  combiner flag). It saved 28 cells (32,855 against 32,883 at RTL
  ``179e542``). But synthesis joined the deskew slot counter to the first
  equalizer's lane counter, which equals it from reset on, and sign-off's
  register-by-register check of the netlist against the RTL then failed on
  1,019 registers behind it. We went back to keeping every register and
  listed the 70 bits in ``signoff/pending``.
* Ties. The flow's tie repair gave each tied SRAM pin its own tie cell.
  ``flow/tie_share.tcl`` now lets up to eight neighbouring pins of one macro
  within 20 um share one, which leaves 2,048 tied macro pins on 420 tie cells.
  In the first layout with it (``7281f12``) the placement's design repair
  split the shared nets again and added 1,635 tie cells back, so the script
  now marks the shared nets dont_touch. The layout of ``9f1f60e``, which
  release 1.0 (``271a356``) rebuilt unchanged, has 460 tie cells in all,
  against 2,088 in that of ``7281f12``.
* The west and east pin rows sat one row length south of their lanes, which
  pushed branch 3's pins off the die into the south-west corner. They are now
  centred on their lanes.

Outline and size
----------------

The floorplan derives the outline at 53% of the netlist, which now gives
2,120.6 by 1,179.4 um (2.501 mm², 53.0%), inside the 2.52 mm² of the limits.
The planned size in the specification is the measured count by unit.

Before and after
----------------

==================================  ===============  ===============
figure                              before           after
==================================  ===============  ===============
cells, synthesis (sign-off count)   33,746           32,838
cells, placed (sign-off count)      42,161           39,779
cell area (um²)                     673,075          656,604
registers                           4,886            4,878
registers behind an enable gate     2,423            2,824
clock gates                         275              379
power, workload (mW)                81.7             78.8
clock tree power (mW)               10.2             9.6
setup, func slow (ns)               +0.708           +0.798
setup, shift slow (ns)              +3.743           +3.258
setup, capture slow (ns)            +2.067           +2.833
hold, func fast (ns)                +0.117           +0.118
hold, shift fast (ns)               +0.122           +0.118
hold, capture fast (ns)             +0.128           +0.118
die area (mm²)                      2.518            2.504
starting utilization                53.5%            53.0%
final utilization                   59.0%            58.7%
skew, func (ns)                     0.203            0.199
skew, shift (ns)                    0.300            0.200
insertion, slow (ns)                1.758            1.726
clk_axi insertion, slow (ns)        –                1.677
Gray pointer spread (ns)            0.378            0.573
excepted of timed endpoints         17,270/41,423    17,450/41,651
static IR drop, VDD                 0.08%            0.10%
==================================  ===============  ===============

Power is sign-off's figure at the typical corner with the activity of the
testbench's workload run on the final netlist. It fell by 3.5%, most of it in
the flops and the clock tree. The SRAMs (34.9 mW) are unchanged. The clk_axi
registers now sit behind a second gate, and their insertion is within 0.05 ns
of clk_core's latest sink. The Gray spread grew on one bus: bit 0 of read
pointer 3 reaches its synchronizer later than the other bits, which leaves
0.57 ns of spread at the slow corner against the 1.0 ns limit. Skew is the
largest of the slow and fast corners, from the own skew report.

Not done
--------

* The 70 register bits above stay, as ``signoff/pending`` says.
* 42 register bits in one- to three-bit groups keep their multiplexers.
* Power is estimated from a zero-delay simulation, so glitch power is left
  out.
