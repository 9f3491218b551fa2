Release 2.1 sign-off
====================

Release 2.1 is commit ``826dc16``. We cloned it into a fresh folder, linked
``build/`` to an empty folder, and ran ``make signoff-eco2``: release 2.0's
synthesis and every layout stage to its routed ECO, the patched copy of the
RTL and its synthesis, the mapping check, the metal-only change, the full
sign-off run of ``signoff/singida_dc_eco2.toml`` in func, shift and capture
at the slow, typical and fast corners, the own scripts on the new layout and
the patched RTL, the project's proof of the new netlist against the patched
RTL, and the views. It ended with exit status 0 after 3,759 s (15 cores,
layout stages at 8 threads), of which the sign-off run took about 1,640 s.

Release 2.0's DEF came out on the way with sha256
``9dba4cd205d3a7b49970fad559fc694a17f1419680bd33c929c6c80cb2d44b22``, its
release checksum. Release 2.1's DEF has sha256
``876a2ad36488279558929d2b01de1b8c44aa90e283ded9f1aafbee4c9918aa66`` and its
GDS digest (``scripts/gds_digest.py``) is
``b0cbbbb38d11db4531dbbbfbb8895c3011c4c1f06828489101ea026f7a260b18``, both
equal to those of the development run from which ``runs/signoff.csv`` was
recorded (``runs/release_2_1.rst``).

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  frozen       6 of 6 items passed, 308 s
    PASS  routing      6 of 6 items passed, 484 s
    PASS  rtl          7 of 7 items passed, 816 s
    PASS  lvs          10 of 10 items passed, 1138 s
    PASS  bench        19 of 19 items passed, 1174 s
    PASS  coverage     3 of 3 items passed, 1224 s
    PASS  power        7 of 7 items passed, 1355 s
    PASS  drc          3 of 3 items passed, 1463 s
    PASS  mutants      2 of 2 items passed, 1576 s
    PASS  ir           2 of 2 items passed, 1633 s
    PASS  gatesim      24 of 24 items passed, 1637 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        15 of 15 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS singida_dc_eco2: 31 passed; not applicable: rebuilt, levels, faults

The own scripts and the views on the same layout and parasitics:

::

    clock skew (func, slow): 7 of 7 rows within limits
    gray report (slow): 8 of 8 buses within 1.0 ns spread
    gate enables (func, fast): 381 gates, setup 5.212 ns, hold 0.239 ns (0 held by the tester), 27 spare gates tied off
    capture hold (fast): worst 0.063 ns, 0 endpoints below zero
    SCAN FLUSH PASS
    FOUR-STATE PASS
    COUNTER SATURATION PASS
    PASS spares/mapped: 40 of 40 mapped pins on their nets, 13 spare cells used
    PASS scan/stitched: 4999 of 4999 scan flops on the chains, 52 spare flops and 2 used ones among them
    floorplan check: 57 passed, 0 failed
    EQUIVALENCE PASS
    VIEWS COMPARE PASS: 336 delay tables, fast below slow in each
    READ VIEWS PASS
    VIEWS SDC PASS singida_dc_capture_fast.sdc
    WORKLOAD REPORT PASS: 9 figures, 12 switches

Release bars
------------

``signoff run signoff/singida_dc_eco2.toml --release`` on the same layout, in
a folder of its own, ended in SIGNOFF PASS with ``release`` true in its
report, after 1,890 s. Nothing of release 2.1 stands in ``signoff/pending``;
the one row there is the project's own (the timing views' exceptions).

Test command
------------

``.ci/run`` on a fresh clone of ``5c625aa`` (release 2.1 with its records),
with an empty ``HOME`` and only ``PATH`` in the environment, passed in 986 s.
It runs release 2.0's bench and flow; release 2.1's checks run under ``make
signoff-eco2`` and its case targets.

Case targets
------------

On ``5c625aa`` the case targets of release 2.1 each passed, that is, each
check failed on its bad input for the reason given: ``make eco2-bench-cases``
(19 s), ``eco2-rule-cases`` (31 s, five variants of the rule),
``eco2-assertion-case`` (4 s) and ``eco2-map-case`` (148 s, a committed
table that the query no longer gives, the ECO layout without its table and
with a table that names another net).

Release 2.0 and the earlier releases
------------------------------------

In the same clone of ``826dc16``, after the runs above, ``make signoff``
built and signed off release 2.0 from ``rtl/`` and ``tb/``. Its layout was
the one that ``make signoff-eco2`` had built on its way (DEF sha256
``9dba4cd2...``, the release checksum), so only the sign-off run, the own
scripts and the views ran again. It ended with exit status 0 after 3,282 s:
SIGNOFF PASS, 30 checks with the record, and every own script and view
check passed.

::

    SIGNOFF PASS singida_dc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    capture hold (fast): worst 0.063 ns, 0 endpoints below zero
    SCAN FLUSH PASS
    floorplan check: 56 passed, 0 failed
    WORKLOAD REPORT PASS: 9 figures, 12 switches

``make release-1.0`` and ``make release-1.1`` ran again during this work and
matched their recorded DEF checksums (``runs/release_rebuilds.rst``).
