Release 1.1 ECO
===============

Release 1.1 adds the branch enable as a functional ECO on the routed layout
of release 1.0. Its flow (``make eco1``, ``flow/eco_functional.tcl`` with
``scripts/eco_patch.py``), the patch and its sign-off configuration stand at
its release commit ``e76bb70``, and ``make release-1.1`` rebuilds its layout
from there. This record gives the method, the runs that decided it, from the
first RTL of the change to the one released, and the figures of the final
layout. The development runs below used the database of release 1.0 rebuilt
from ``8115203`` (DEF sha256 ``0b429267…``, the release checksum), at 8
threads.

Method
------

Release 1.1 is laid into the routed layout of release 1.0 as a functional
ECO, so the block keeps the outline, pins, floorplan, power grid and every
placed cell of release 1.0. The patch ``eco/branch_enable.patch`` turns a
copy of the release 1.0 RTL, model and bench into release 1.1, and make
synthesizes the copy with the script and settings of release 1.0. At
``e76bb70`` release 1.0's own files stay as they are, and ``make signoff``
there still rebuilds its layout.

The ECO stage starts from release 1.0's final routed database.

- Both netlists are simulated on 8,192 patterns of the registers, ports and
  macro outputs, which they share by name. A register whose next state,
  through its clock gates, differs or reads other sources takes its cone
  from the new netlist. The cone is cut at every net that the layout already
  computes with the same values and sources, unless the patterns seldom set
  it.
- Cells of release 1.0 that nothing reads afterwards are removed. They are
  the cones that the change replaces. No other cell of release 1.0 moves.
  Those cells stay locked while the global placer spreads the new cells at
  the flow's density, and while the new cells are legalized, repaired and
  routed.
- A new flop takes the nearest clock leaf of its domain that lets its
  enable through and has room for it (seven sinks). Where none has room, a
  copy of a leaf buffer on the same parent net becomes a new leaf, so that
  its sinks are clocked as the copied leaf's are. The flop joins the scan
  chain behind a flop of that leaf.
- A net of release 1.0 whose new loads stand over 100 µm from its driver
  gets a buffer beside the driver, which repair may size, because the old
  driver is not sized.
- Repair buffers and sizes the new cells only, setup to 0.3 ns and hold to
  the flow's margin on the ends that miss it.
- The routed result is proved equal to the patched RTL. A register that the
  proof finds different is patched again in a next round, whatever the
  patterns said, and its cone is copied whole if it is named twice.

The size of the change follows from the RTL. The patched RTL synthesizes to
33,680 cells against 32,838 for release 1.0 (+842). Of the 106 new flops, 24
hold the branch states (``BRANCH_EN`` and its core copy, ``IN_SUM``, the
stale and join flags), 36 judge each branch's distance from its last marker,
and 46 register the decision terms, the vote and the profile control's
inputs, so that the new logic stays off the long paths between the readers
on the west edge and the deskew, which the ECO cannot shorten. A first RTL
without those registers missed setup by 1.55 ns in the ECO. The patch
replaces the cones of about 410 registers and 19 clock gates with about
2,150 new cells and removes about 1,070, and taps and repair add about 1,100
buffers on the long paths. A trial run of the ECO on the routed database,
before the sign-off run, added 3,287 cells and routed 7,007 nets again. The
targets allow 10% over that, and the sign-off configuration of release 1.1
holds them as goals.

=========================  ========  ===============================================
figure                     target    from
=========================  ========  ===============================================
cells of 1.0 moved         0         the frozen placement of release 1.0
cells added                3,600     2,150 in the cones, 1,100 taps and repair
                                     buffers; trial 3,287
nets rerouted              7,700     nets of new and removed cells and the nets
                                     that the router moves; trial 7,007
=========================  ========  ===============================================

Timing of the first RTL
-----------------------

The first RTL put the branch states into the decision cone of the deskew, the
vote into the profile switch, and a zero gate in front of the SRAM read data
registers. Legalizing the new cells from the mean place of their neighbours
moved 154 of 788 cells over twelve rows, since the rows around the deskew are
full, and setup missed by 0.36 ns:

::

    u_profile/next_restore_shift[3]$_DFFE_PP0P_/D   8.14   8.50   -0.36 (VIOLATED)
    u_equalizer3/read_q[4]$_DFFE_PP0P_/D            8.01   8.25   -0.24 (VIOLATED)
    u_deskew/in_sum[3]$_DFFE_PP0P_/D                8.14   8.22   -0.07 (VIOLATED)

We then spread the new cells with the global placer among the locked cells
of release 1.0 and let repair size and buffer the new cells. Setup came to
+0.16 ns at a repair target of 0 and +0.56 ns at 0.3 ns, with about the same
buffers. The proof against the patched RTL then found three registers
(``u_deskew/staged_tag[0]``, ``u_profile/next_restore_profile[1:0]``) whose
change the random patterns had not shown, since they load in 4 of 8,192
patterns. The ECO now patches such registers in a next round. Patched in
full, the same RTL missed by 1.94 ns. Its worst path ran from a branch reset
synchronizer through an old inverter that now drove new cells 0.3 mm away
(0.26 pF, 1 ns). Buffers beside old drivers with far new loads brought it to
-0.85 ns. Repair with every move allowed on the new cells left -0.85 ns, and
so did timing-driven placement. The remaining path was structural: 1.5 ns of
release 1.0 wire from ``u_reader2/overflow_event`` to the deskew, then 18
levels of new logic (5.5 ns) into ``u_profile/next_restore_shift``.

Registered decision terms
-------------------------

The RTL was restructured so that the new logic leaves those paths. The
per-branch terms of the decision (members, joiners, hold limit, the
distance from the last marker) are registers loaded in the cycles before the
decision edge, the profile control takes its switch decision one edge after
the decision edge from registered outputs of the deskew, and the zero taps
act on the filter input and the write-back instead of the SRAM read data.
Behaviour at the ports is that of the specification, cycle for cycle. In the
ECO the worst setup came to +0.32 to +0.51 ns by the router's extraction.

A trial sign-off run then failed the clock slew at the typical corner,
279.6 ps against 150 ps, at ``u_deskew/decide_open[3]`` and 12 other new
flops, which the placer had spread with their logic up to 0.3 mm from their
leaf. New flops and new leaf buffers are now legalized beside their leaf and
held there while the placer spreads the rest, and the clock check passed.

Final layout
------------

With the final RTL and bench, the ECO took three rounds. The first two
proofs named 19 registers, whose next state the patterns had not shown to
change, and the third round was proved equal to the patched RTL.

=====================================  ======================================
figure                                 value
=====================================  ======================================
registers whose cones changed          408, and 19 clock gates with a new
                                       enable
new flops                              106, each a scan flop
cells of the patch                     2,149 (106 flops, 11 new leaf
                                       buffers, 42 hold multiplexers)
taps beside old drivers                400
repair buffers                         342 for slew, load and fanout, 394 for
                                       setup, 2 for hold
cells added                            3,287
cells removed                          1,065, the replaced cones
cells of release 1.0 resized or moved  0
nets routed again                      7,007
=====================================  ======================================

Each new flop takes the nearest clock leaf of its domain that lets its
enable through and has room. 42 registers sit on a leaf whose gate is wider
than their enable and hold their value through a multiplexer on the new
enable. These are the groups whose enable no gate of release 1.0 has: the
distance counters, the registered decision terms and part of the profile
control's inputs. A new gate for them would clock them a gate's delay later
than their leaf. Eleven leaves were added as copies of a leaf buffer on the
same parent net, where no leaf had room.

Before and after, from the sign-off runs (release 1.0 from the clean
checkout of ``8115203``, release 1.1 from the run of ``e76bb70`` below):

=============================  ============  ============
figure                         release 1.0   release 1.1
=============================  ============  ============
setup func slow (ns)           +0.798        +0.143
setup func fast (ns)           +3.180        +3.171
setup shift slow (ns)          +3.258        +2.693
setup capture slow (ns)        +2.833        +1.676
hold func fast (ns)            +0.118        +0.098
hold shift fast (ns)           +0.118        +0.098
hold capture fast (ns)         +0.118        +0.098
power (mW)                     78.8          80.2
cell area (µm²)                656,604       686,818
wire length (mm)               1,996         2,385
synthesized cells              32,838        33,680
=============================  ============  ============

Sign-off of release 1.1
-----------------------

We cloned ``85d3089`` into a fresh folder, linked ``build/`` to an empty
folder and ran ``make signoff-eco1``. It rebuilt release 1.0's layout to its
release checksum (DEF sha256 ``0b429267…``), and the ECO to a DEF equal byte
for byte to that of the development runs (sha256 ``9efc254b…``), proved
equal to the patched RTL in its third round. Its sign-off step then failed on
every check that reads the SRAM: an edit of the goals had cut the modes,
port budgets, macro, scan, structure and crossing sections out of
``signoff/singida_dc_eco1.toml``. Commit ``e76bb70`` restores them and
changes no input of the layout. ``make signoff-eco1`` in the same checkout
took the layout as built and ended as follows, in 1,438 s for the sign-off
run:

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  placement    3 of 3 items passed, 143 s
    PASS  antenna      1 of 1 items passed, 150 s
    PASS  grid         7 of 7 items passed, 176 s
    PASS  parasitics   3 of 3 items passed, 186 s
    PASS  crossings    8 of 8 items passed, 188 s
    PASS  electrical   28 of 28 items passed, 190 s
    PASS  slack        54 of 54 items passed, 203 s
    PASS  corners      15 of 15 items passed, 253 s
    PASS  equiv        6 of 6 items passed, 312 s
    PASS  macros       7 of 7 items passed, 312 s
    PASS  clocks       27 of 27 items passed, 369 s
    PASS  constrained  26 of 26 items passed, 370 s
    PASS  exceptions   3 of 3 items passed, 373 s
    PASS  sdc          36 of 36 items passed, 374 s
    PASS  frozen       6 of 6 items passed, 420 s
    PASS  bench        19 of 19 items passed, 500 s
    PASS  coverage     3 of 3 items passed, 672 s
    PASS  routing      6 of 6 items passed, 799 s
    PASS  power        7 of 7 items passed, 964 s
    PASS  mutants      2 of 2 items passed, 1138 s
    PASS  gatesim      24 of 24 items passed, 1185 s
    PASS  ir           2 of 2 items passed, 1249 s
    PASS  lvs          10 of 10 items passed, 1253 s
    PASS  rtl          7 of 7 items passed, 1349 s
    PASS  drc          3 of 3 items passed, 1438 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        13 of 13 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS singida_dc_eco1: 31 passed; not applicable: rebuilt, levels, faults

The own scripts then ran on the ECO layout with sign-off's parasitics. The
skew report passed with clk_core at 0.400 ns in func at the slow corner and
0.415 ns in shift (release 1.0: 0.199 and 0.200), the latest sink being a
new flop of the marker distance counters on a copied leaf, with insertion
1.966 ns against 2.7 ns. The Gray pointer report passed with a widest spread
of 0.708 ns (read pointer 3) against 1.0 ns. The gate-enable report passed
in every mode (setup +1.099 ns, hold +0.208 ns), and capture hold was
+0.098 ns. The scan flush passed on 8 chains of 610 to 652 flops, 4,984
flops in all, and the four-state run, the counter saturation run on the
patched copy and the floorplan check on the floorplan and on the ECO's final
DEF passed. The floorplan check's layer rule had never read a routed DEF
(the wire query it used does not exist), and now reads the wires through
the wire decoder; ``make eco1-layer-case`` shows it failing on the ECO's DEF
with one signal segment moved to TopMetal1.

What was not done or not checked:

* The ECO never moves a cell of release 1.0, so the new logic on long paths
  is limited to new cells and their buffers, which leaves setup at +0.143 ns
  against +0.798 ns, and the clock skew of clk_core doubled within its limit.
* The patch pairs nets by simulation and rests on the proof of each round.
  Its rounds are bounded at three, and this one took three.
* The ECO added 106 flops and 3,287 cells, against about ten flops and a few
  hundred cells that the plan of the change expected (Method above derives
  the targets that were met).
* ``signoff run --release`` was not run on release 1.1. The kit's extra DRC
  rules stay off, as for release 1.0.
* The weak points of the release 1.1 bench are listed in the verification
  note, section Release 1.1.

Behaviour
---------

Release 1.1 has the branch enable of release 2.0, with the same rules for the
commit, alignment, joining, the vote and the counters, and the same fields
(``BRANCH_EN`` in ``CONTROL[7:4]``, ``IN_SUM`` in ``STATUS[27:24]``). With
``BRANCH_EN`` held at 0xF the two releases are the same cycle for cycle at
the ports, register reads included. Release 1.1 differs in these points.

* Its snapshots carry one valid bit per profile, eight in all, shared by the
  four lanes. A save sets the old profile's bit when a set has been issued
  in that profile since ``rst_n``, and only ``rst_n`` clears the bits. A
  switch therefore restores every lane or rescales every lane, and
  ``STATUS[15:8]`` shows the eight bits. Release 2.0 has one bit per profile
  and lane.
* A switch while a branch is out of the sum saves the taps at which its lane
  stopped into the old profile's snapshot and sets that profile's bit. A
  later switch back to that profile restores those taps, also after the
  branch has rejoined from zero taps. Release 1.1 keeps this as documented
  behaviour (design review, DR-E7). Software that wants a clean lane avoids
  switching back while the branch is out, or takes the branch out and puts
  it back after the switch. Release 2.0 sets no bit of a stale lane and
  rescales it from its own taps (DR-R1, DR-R2).
* Its netlist keeps the 70 register bits that are constant, unread or equal
  to another from reset on (``signoff/pending``, registers_kept), as release
  1.0's does. Release 2.0 removes them from the RTL, except copies made on
  purpose for load or distance.
* It carries the structure that the ECO needed: 46 registers of decision
  terms, the vote and the profile control's inputs, which keep the new logic
  off paths that the ECO could not shorten, and 42 registers that hold their
  value through a multiplexer because no clock gate of release 1.0 has their
  enable. Release 2.0 revisits both on its own layout.
* Its layout is release 1.0's, with the outline, pins and every placed cell
  kept, and it has no spare cells.

Targets and results
-------------------

The figures below are from the sign-off run of release 1.1 in the clean checkout
and from the own scripts on its layout and parasitics, and are recorded in
``runs/signoff.csv`` under ``singida_dc_eco1``.

===============================  =================  ==========================  =========================
target                           limit              measured                    source
===============================  =================  ==========================  =========================
ECO: cells of 1.0 moved          0                  0                           sign-off frozen, goals
ECO: cells added                 3,600 at most      3,287                       sign-off frozen, goals
ECO: nets routed again           7,700 at most      7,007                       sign-off frozen, goals
ports, pins, outline             as release 1.0     unchanged                   sign-off frozen
clk_core at the slow corner      137.5 MHz          setup slack +0.143 ns       sign-off slack, all modes
hold at every corner             0 ns or more       +0.098 ns                   sign-off slack
clock skew in each domain        0.6 ns             0.400 ns in func,           own skew report
                                                    0.415 ns in shift
insertion delay                  2.7 ns             1.966 ns                    own skew report
Gray pointer spread              1.0 ns             0.708 ns                    Gray pointer report
clock-gate enables               0 ns or more       setup +1.099 ns,            own gate-enable report
                                                    hold +0.208 ns
hold in scan capture             0 ns or more       +0.098 ns                   own capture-hold report
throughput, latency              8 cycles, 24       8.000, 20, spread 0         bench, workload with a
                                                                                branch dropped and rejoined
lost, repeated, mistagged        0                  0, 0, 0                     bench, workload
coverage                         90%                100% of 920 lines and       sign-off coverage
                                                    336 branches
scan                             every flop         8 chains, 610 to 652        scan flush
power, workload                  none               80.2 mW                     sign-off power
===============================  =================  ==========================  =========================
