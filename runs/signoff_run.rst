Sign-off run
============

The full sign-off run of the routed layout, in the modes func, shift and
capture at the slow, typical and fast corners, with the figures recorded in
``runs/signoff.csv``. It ran on the layout that ``make eco`` built at commit
``7a030c4``, whose RTL is that of the RTL freeze (``6aae237``), with
``signoff run signoff/singida_dc.toml --record``. The verdict lines:

::

    signoff 1.6d: singida_dc (block, ihp-sg13g2); logs in build/signoff/singida_dc
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  placement    3 of 3 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  antenna      1 of 1 items passed, 138 s
    PASS  grid         7 of 7 items passed, 151 s
    PASS  bench        18 of 18 items passed, 158 s
    PASS  macros       7 of 7 items passed, 177 s
    PASS  crossings    8 of 8 items passed, 183 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  parasitics   3 of 3 items passed, 197 s
    PASS  electrical   28 of 28 items passed, 200 s
    PASS  slack        54 of 54 items passed, 205 s
    PASS  corners      15 of 15 items passed, 212 s
    PASS  constrained  26 of 26 items passed, 384 s
    PASS  clocks       27 of 27 items passed, 384 s
    PASS  exceptions   3 of 3 items passed, 385 s
    PASS  sdc          36 of 36 items passed, 386 s
    PASS  gatesim      22 of 22 items passed, 500 s
    PASS  power        7 of 7 items passed, 538 s
    PASS  mutants      2 of 2 items passed, 548 s
    PASS  routing      6 of 6 items passed, 572 s
    PASS  ir           2 of 2 items passed, 664 s
    PASS  lvs          10 of 10 items passed, 966 s
    PASS  drc          3 of 3 items passed, 1042 s
    PASS  rtl          7 of 7 items passed, 1049 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS singida_dc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Notes of the run that bear on what was judged:

::

    note: listed with a reason, and not verified: other/b*_i
    note: survivor 6 (all): rtl/combiner.sv:145: u_combiner.low_q[3] inverted (Yosys's $aldff, pin Q, bit 3 of 22)
    note: survivor 99 (control): rtl/deskew.sv:172: u_deskew.slot_end inverted as the condition of 'end else if (slot_end) begin', in the logic of u_deskew.set_sample
    note: static, with ideal supplies: VDD over its 83 pin shapes on TopMetal1; VSS over its 84 pin shapes on TopMetal1
    note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    note: density was not checked
    note: not a full proof: 694 of 17247 compare points rest on 20000 random cycles (u_combiner.high_i[10], u_combiner.high_i[11], u_combiner.high_i[12] and 691 more)

Figures of the run:

==========================  ==========
figure                      value
==========================  ==========
synthesized cells           33,746
die area                    2.518 mm²
core area                   2.446 mm²
cell area                   0.673 mm²
wire length                 1.976 m
power, workload             81.7 mW
setup slack, worst          +0.708 ns
hold slack, worst           +0.117 ns
timed endpoints             41,423
static IR drop, worst rail  0.08%
==========================  ==========

The same layout passed the project's own scripts (``make own-scripts``, with
the parasitics of this run):

================================  ==========================================
check                             result
================================  ==========================================
skew in a functional domain       0.203 ns worst (clk_core, slow)
skew over all flops in shift      0.300 ns (slow), 0.142 ns (fast)
insertion delay                   1.758 ns worst (clk_core, slow)
Gray pointer spread               0.378 ns worst (write pointer 1, slow)
Gray pointer delay                0.972 ns worst (write pointer 1, slow)
hold in scan capture, fast        +0.128 ns, crossings +0.129 ns at least
scan flush                        8 chains of 610 to 611 flops, 0 wrong bits
four-state run                    7,351 samples of 14 control outputs, 0 X
outline and utilization           aspect 1.798, 53.5% at the floorplan
================================  ==========================================

Rebuild from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of commit ``0f8bef1``, with an empty build
folder, took 31 minutes on 15 cores. It rebuilt the layout to a final DEF
with the same checksum as the one signed off above, and the sign-off run
ended in SIGNOFF PASS with 30 checks passed, the record check among them
(every main figure within 2% of ``runs/signoff.csv``). The own scripts and
the views that followed all passed.
