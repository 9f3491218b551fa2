Release 2.0 sign-off
====================

Release 2.0 is commit ``29c94d4``. We cloned it into a fresh folder, linked
``build/`` to an empty folder, and ran ``make signoff``: synthesis, every
layout stage to the GDS, the routed ECO, the full sign-off run in func, shift
and capture at the slow, typical and fast corners, the own scripts and
``make views``. It ended with exit status 0 after 3,609 s (15 cores,
layout stages at 8 threads). The layout took 458 s and the sign-off run
1,844 s.

The DEF has sha256 ``9dba4cd205d3a7b49970fad559fc694a17f1419680bd33c929c6c80cb2d44b22``,
the same as that of the development run from which ``runs/signoff.csv`` was
recorded, and the GDS equals that run's with the dates of its records zeroed
(``scripts/gds_digest.py``,
``215c900b866ed4e31d13e9bdf1b81cc19f4a141c84edf54f0998841b325c7ae4``). Every
figure of the run equals the recorded one to the six digits of the record.

An earlier clean-checkout run of the same commit was stopped. A CI run
started beside it compiled its own testbench at the same time, the machine
ran out of memory, and two compilers of the mutants check were killed
(``ERROR mutants``). The run below started afresh in a new clone, with
nothing else running until its sign-off run had ended.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 107 s
    PASS  crossings    8 of 8 items passed, 119 s
    PASS  placement    3 of 3 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  parasitics   3 of 3 items passed, 169 s
    PASS  electrical   28 of 28 items passed, 172 s
    PASS  slack        54 of 54 items passed, 178 s
    PASS  macros       7 of 7 items passed, 179 s
    PASS  corners      15 of 15 items passed, 185 s
    PASS  clocks       27 of 27 items passed, 357 s
    PASS  constrained  26 of 26 items passed, 357 s
    PASS  exceptions   3 of 3 items passed, 358 s
    PASS  sdc          36 of 36 items passed, 358 s
    PASS  routing      6 of 6 items passed, 521 s
    PASS  rtl          7 of 7 items passed, 771 s
    PASS  lvs          10 of 10 items passed, 1349 s
    PASS  bench        19 of 19 items passed, 1394 s
    PASS  coverage     3 of 3 items passed, 1486 s
    PASS  power        7 of 7 items passed, 1567 s
    PASS  mutants      2 of 2 items passed, 1700 s
    PASS  gatesim      24 of 24 items passed, 1734 s
    PASS  drc          3 of 3 items passed, 1757 s
    PASS  ir           2 of 2 items passed, 1844 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS singida_dc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Notes of the run that bear on what was judged:

::

    note: not a full proof: 696 of 17375 compare points rest on 20000 random cycles (u_combiner.high_i[10], u_combiner.high_i[11], u_combiner.high_i[12] and 693 more)
    note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/singida_dc_capture.sdc:83
    note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
    note: survivor 104 (control): rtl/deskew.sv:410: u_deskew.slot_end inverted as the condition of 'end else if (slot_end) begin', in the logic of u_deskew.set_sample
    note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    note: density was not checked
    note: static, with ideal supplies: VDD over its 86 pin shapes on TopMetal1; VSS over its 84 pin shapes on TopMetal1
    note: activity comes from a run without cell delays, so glitch power is left out
    note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

The false path at line 83 of the capture constraints is the hold check into
the scan inputs, whose reason the constraints give: with ``scan_en`` held
at 0 the equivalence proof of the final netlist holds every register's next
state, and the chains' hold is checked in the shift mode.

Own scripts and views
---------------------

The own scripts then ran on the same layout with the sign-off run's
parasitics, and all passed:

* Clock skew at both corners in func and shift: clk_core 0.198 ns at the
  slow corner in func (1.561 to 1.760 ns), clk_scan 0.242 ns in shift,
  against 0.6 ns; the latest insertion 1.760 ns against 2.7 ns. The 4,430
  clk_core sinks are the register and SRAM clock pins, 54 of them spare
  flops.
* Gray pointers: widest spread 0.709 ns (write pointer 3) against 1.0 ns at
  the slow corner and 0.276 ns at the fast one, longest delay 1.376 ns
  against 7.27 ns.
* Gate enables of 381 gates in func, shift and capture at both corners:
  setup +2.482 ns and hold +0.239 ns at worst, the 27 spare gates tied off.
* Capture hold at the fast corner: +0.063 ns, no endpoint below zero.
* Scan flush: 8 chains of 624 and 625 flops, 4,999 flops of which 54 are
  spare, 8 lockup latches, every bit through every chain.
* Four-state run: 7,351 samples of 14 control outputs, none unknown after
  reset.
* Counter saturation: 28 checks, 1,152 register reads, no error.
* Floorplan check on the floorplan (9 rules) and on the final DEF (56 rules,
  the spare rules among them).

``make views`` wrote the LEF, the Liberty views at the slow and fast corners,
the netlist, the SPEF, the SDC of each mode at each corner, the pin order,
the Gray pointer report and the workload report, and read them back::

    views: the layout, the ECO database and the parasitics belong together
    VIEWS COMPARE PASS: 336 delay tables, fast below slow in each
    READ VIEWS PASS
    VIEWS SDC PASS singida_dc_func_slow.sdc
    VIEWS SDC PASS singida_dc_func_fast.sdc
    VIEWS SDC PASS singida_dc_shift_slow.sdc
    VIEWS SDC PASS singida_dc_shift_fast.sdc
    VIEWS SDC PASS singida_dc_capture_slow.sdc
    VIEWS SDC PASS singida_dc_capture_fast.sdc
    WORKLOAD REPORT PASS: 9 figures, 12 switches

Make printed no overriding recipe.

Release bars
------------

``signoff run signoff/singida_dc.toml --release --out build/signoff_release``
then ran in the same checkout on the same layout, after the own scripts and
views had ended, and took 1,527 s. Every check passed with the same figures,
and no item of sign-off was open. The one row of ``signoff/pending``, on the
timing views, is the project's own and names no check of sign-off::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS singida_dc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its one note beyond those of the run above::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

Test command
------------

``.ci/run`` on a fresh clone of ``3e54e06``, whose layout inputs are those of
the release commit, with an empty ``HOME`` and no other environment than
``PATH``, ended with exit status 0 after 903 s. The bench check ran in the
background and took 897 s (bench, coverage and mutants passed); the other
steps (the bench with the RTL's assertions and its case, the counter
saturation run, the flow through placement with its checks, the floorplan
check, both equivalence proofs and the early sign-off) passed beside it.
Run one after another, the same steps had taken 1,294 s on ``c34b092``.
