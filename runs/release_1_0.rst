Release 1.0
===========

Release 1.0 is commit ``271a356``. We cloned it into a fresh folder, linked
``build/`` to an empty folder, and ran ``make signoff``: synthesis, every
layout stage to the GDS, the routed ECO, the full sign-off run in func, shift
and capture at the slow, typical and fast corners, the own scripts and
``make views``. It ended with exit status 0 after 2,909 s (48 min on 15
cores, layout stages at 8 threads), of which the sign-off run took 1,126 s.

The sign-off verdicts of that run:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  placement    3 of 3 items passed, 105 s
    PASS  grid         7 of 7 items passed, 178 s
    PASS  antenna      1 of 1 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  bench        18 of 18 items passed, 196 s
    PASS  crossings    8 of 8 items passed, 199 s
    PASS  macros       7 of 7 items passed, 205 s
    PASS  parasitics   3 of 3 items passed, 218 s
    PASS  electrical   28 of 28 items passed, 222 s
    PASS  slack        54 of 54 items passed, 230 s
    PASS  corners      15 of 15 items passed, 236 s
    PASS  coverage     3 of 3 items passed, 257 s
    PASS  constrained  26 of 26 items passed, 403 s
    PASS  clocks       27 of 27 items passed, 403 s
    PASS  exceptions   3 of 3 items passed, 403 s
    PASS  sdc          36 of 36 items passed, 404 s
    PASS  gatesim      22 of 22 items passed, 513 s
    PASS  power        7 of 7 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 551 s
    PASS  routing      6 of 6 items passed, 580 s
    PASS  ir           2 of 2 items passed, 794 s
    PASS  lvs          10 of 10 items passed, 1030 s
    PASS  rtl          7 of 7 items passed, 1057 s
    PASS  drc          3 of 3 items passed, 1126 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS singida_dc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Notes of the run that bear on what was judged:

::

    note: not a full proof: 695 of 17215 compare points rest on 20000 random cycles (u_combiner.high_i[10], u_combiner.high_i[11], u_combiner.high_i[12] and 692 more)
    note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/singida_dc_capture.sdc:78
    note: survivor 101 (control): rtl/deskew.sv:173: u_deskew.slot_end inverted as the condition of 'end else if (slot_end) begin', in the logic of u_deskew.set_sample
    note: static, with ideal supplies: VDD over its 83 pin shapes on TopMetal1; VSS over its 84 pin shapes on TopMetal1
    note: activity comes from a run without cell delays, so glitch power is left out
    note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    note: density was not checked

The false path at line 78 of the capture constraints is the hold false path
into the scan inputs, whose proof stands beside it and in the verification
note. The survivor is worked through in the verification note.

The own scripts passed on the same layout with the parasitics of that run:

::

    clock skew (func, slow): 7 of 7 rows within limits
    clock skew (func, fast): 7 of 7 rows within limits
    clock skew (shift, slow): 7 of 7 rows within limits
    clock skew (shift, fast): 7 of 7 rows within limits
    gray report (slow): 8 of 8 buses within 1.0 ns spread
    gray report (fast): 8 of 8 buses within 1.0 ns spread
    gate enables (func, slow): 379 gates, setup 1.956 ns, hold 0.621 ns (0 held by the tester)
    gate enables (func, fast): 379 gates, setup 5.035 ns, hold 0.210 ns (0 held by the tester)
    gate enables (shift, slow): 379 gates, setup 4.561 ns, hold 0.694 ns (12 held by the tester)
    gate enables (shift, fast): 379 gates, setup 6.277 ns, hold 0.210 ns (12 held by the tester)
    gate enables (capture, slow): 379 gates, setup 4.561 ns, hold 0.694 ns (12 held by the tester)
    gate enables (capture, fast): 379 gates, setup 6.277 ns, hold 0.210 ns (12 held by the tester)
    capture hold (fast): worst 0.118 ns, 0 endpoints below zero
    scan chains: 4878 flops on 8 chains, 8 lockup latches
    SCAN FLUSH PASS
    FOUR-STATE PASS
    floorplan check: 4 passed, 0 failed

``make views`` wrote every view and both reports:

::

    VIEWS COMPARE PASS: 336 delay tables, fast below slow in each
    pin order: 268 signal ports (N 127, E 33, S 0, W 108), 2 supply pins left out
    READ VIEWS PASS
    VIEWS SDC PASS singida_dc_func_slow.sdc
    VIEWS SDC PASS singida_dc_func_fast.sdc
    VIEWS SDC PASS singida_dc_shift_slow.sdc
    VIEWS SDC PASS singida_dc_shift_fast.sdc
    VIEWS SDC PASS singida_dc_capture_slow.sdc
    VIEWS SDC PASS singida_dc_capture_fast.sdc
    WORKLOAD REPORT PASS: 9 figures, 12 switches

Release bars
------------

On the same layout we then ran ``signoff run signoff/singida_dc.toml
--release`` with an ``--out`` of its own. Every check passed again, and the
run left out the kit's extra DRC rules, as it does at a release of over
10,000 cells:

::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS singida_dc: 30 passed; not applicable: frozen, rebuilt, levels, faults

No release bar failed, so no row was added to the pending list for one.

Layout
------

=========  ================================================================
file       SHA-256
=========  ================================================================
DEF        0b429267af5185ed26a817600639e65a3090274ae74dc22cb3264f98cf9ee5bf
GDS        85ec3d4f7e2436bef77cff648982082bc923ad106565ab39da621eb9ecfca49a
GDS, run   3324588b580bd5911222c4d265d03084c75c357c7d27f27d9e21cb83e6de375d
dates out
=========  ================================================================

``runs/signoff.csv`` was recorded from the clean-checkout run of ``9f1f60e``,
whose layout inputs equal those of ``271a356``. The DEF of that run is the
same file, byte for byte. Its GDS differs only in the run dates that the GDS
merge writes into the 246 BGNLIB and BGNSTR records, and
``scripts/gds_digest.py``, which zeroes them, gives both the same checksum.

Against the previous record
---------------------------

The previous record was the layout of ``7a030c4``, at the frozen RTL.

=========================  ==========  ==========
figure                     7a030c4     271a356
=========================  ==========  ==========
synthesized cells          33,746      32,838
cell area (um²)            673,075     656,604
die area (mm²)             2.518       2.504
core area (mm²)            2.446       2.432
power, workload (mW)       81.7        78.8
setup slack, worst (ns)    +0.708      +0.798
hold slack, worst (ns)     +0.117      +0.118
timed endpoints            41,423      41,651
excepted endpoints         17,270      17,450
wire length (m)            1.976       1.996
=========================  ==========  ==========

The causes are in the closure record. Every figure lies within 2% of
``runs/signoff.csv``, as the record check found.

Behaviour
---------

Release 1.0 has no branch enable. Every branch takes part in every set, as
in release 2.0 with ``BRANCH_EN`` held at 0xF, and release 2.0 then gives
the outputs, the counts and the snapshot choices of release 1.0 cycle for
cycle. Only these registers differ.

* ``CONTROL`` holds ``ADAPT`` alone. Bits [7:4] are reserved and read as
  zero, like every bit above a field, and software may write ``CONTROL`` as
  0x1 or 0x0. Later releases hold ``BRANCH_EN`` in those bits, where the
  same write disables every branch.
* ``STATUS[27:24]`` reads as zero, where release 2.0 shows ``IN_SUM``.

Release 1.0's own rules are those of release 2.0 with all four branches in
the sum. Alignment needs a start of frame at all four heads, and a reset or
an overflow of any branch drops it, so a demodulator held in reset stops the
output until it leaves reset and delivers frames again. The vote is the tag
that at least three of the four heads carry. MISMATCH and SEQGAP count over
all four branches, TIMEOUT counts only held markers released above 200
entries, and ``STATUS[23:20]`` shows a branch that holds a start of frame
while not aligned. The snapshots carry one valid bit per profile, shared by
the four lanes. With every branch in the sum no lane is ever stale, so these
bits make the same choice of restore or rescale as release 2.0's bits per
lane (plan, Snapshot valid bits).

The netlist keeps the 70 register bits of ``signoff/pending``
(registers_kept), which release 2.0 removes from its RTL, and the layout has
no spare cells.

Targets and results
-------------------

There is one level, so the sign-off timing is already flat. The figures below
come from the sign-off run of release 1.0 (``271a356``) and from the project's
own scripts on the same layout and parasitics, as the source column says.

===============================  =================  =====================  =========================
target                           limit              measured               source
===============================  =================  =====================  =========================
clk_core at the slow corner      137.5 MHz          setup slack +0.798 ns  sign-off slack, all modes
hold at every corner             0 ns or more       +0.118 ns              sign-off slack
clock skew in each domain        0.6 ns             0.199 ns in func,      own skew report
                                                    0.200 ns in shift
insertion delay                  2.7 ns             1.726 ns               own skew report
Gray pointer spread              1.0 ns             0.573 ns               Gray pointer report
Gray pointer delay               7.27 ns            0.857 ns               Gray pointer report
hold in scan capture             0 ns or more       +0.118 ns              sign-off slack, capture
clock-gate enables               0 ns or more       setup +1.956 ns,       own gate-enable report
                                                    hold +0.210 ns
throughput                       8 cycles a symbol  8.000                  bench, workload
latency, deskew to decision      24 cycles, fixed   20, spread 0           bench, workload
slicer error to first tap write  8 cycles           7                      bench, workload
profile switches                 12 in < 50,000     12 in 43,660 cycles    bench, workload
lost, repeated, mistagged        0                  0, 0, 0                bench, workload
outline aspect                   1.8                1.798                  floorplan check
starting utilization             53%                53.0%                  floorplan check
die area                         2.52 mm² at most   2.504 mm²              sign-off goals
static IR drop per rail          3%                 0.10%                  sign-off ir
signal layers                    Metal1 to Metal5   Metal2 to Metal5       sign-off routing
DRC and LVS                      clean              clean                  sign-off drc, lvs
scan                             every flop         8 chains, 609 to 610   scan flush
clock gating                     throughout         2,824 of 4,878 flops   gating census
power, workload                  none               78.8 mW                sign-off power
instances                        32,838 planned     32,838 synthesized     sign-off size
===============================  =================  =====================  =========================

The sign-off run left some things out, as its notes say: compare points of
the RTL check that rest on random cycles rather than a proof, the kit's extra
DRC rules and the density rules (the configuration turns the extra rules off
for a design of this size), the inside of the SRAMs, which are black boxes to
DRC and LVS, glitch power, and the real supply feed: the static IR drop is
computed with ideal supplies on the block's TopMetal1 pins, which the chip
feeds from TopMetal2.
