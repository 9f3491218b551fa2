Release 3.0 sign-off
====================

Release 3.0 is commit ``28fd0ac``. We cloned it into a fresh folder, linked
``build/`` to an empty folder, and ran ``make signoff``: synthesis, every
layout stage to the routed ECO, the full sign-off run of
``signoff/singida_dc.toml`` in func, shift and capture at the slow, typical
and fast corners, the own scripts on that layout and its parasitics, and the
views. It ended with exit status 0 after 4,117 s (15 cores, layout stages
at 8 threads), of which the sign-off run took about 1,900 s.

The DEF has sha256
``ef5f11a01e385ef543b1edeac840f442f82be6555ac4b610ff6673ab0bf91228`` and the
GDS digest (``scripts/gds_digest.py``) is
``bf920f8086be8036064f88bf6327f63798ee05e4a1bb8d7174f9f62d4e43167c``, both
equal to those of the run from which ``runs/signoff.csv`` was recorded
(``runs/release_3_0.rst``).

::

    PASS  bench        19 of 19 items passed, 1163 s
    PASS  lvs          10 of 10 items passed, 1442 s
    PASS  coverage     3 of 3 items passed, 1460 s
    PASS  power        7 of 7 items passed, 1460 s
    PASS  drc          3 of 3 items passed, 1824 s
    PASS  ir           2 of 2 items passed, 1851 s
    PASS  mutants      2 of 2 items passed, 1899 s
    PASS  gatesim      24 of 24 items passed, 1903 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS singida_dc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own scripts and the views on the same layout and parasitics:

::

    clock skew (func, slow): 7 of 7 rows within limits
    gray report (slow): 8 of 8 buses within 1.0 ns spread
    gate enables (func, fast): 381 gates, setup 5.090 ns, hold 0.226 ns (0 held by the tester), 27 spare gates tied off
    capture hold (fast): worst 0.068 ns, 0 endpoints below zero
    launch minus capture over 100 paths: mean 0.140 ns, median 0.137 ns, largest 0.194 ns, smallest 0.053 ns
    SCAN FLUSH PASS
    FOUR-STATE PASS
    COUNTER SATURATION PASS
    PASS scan/stitched: 5001 of 5001 scan flops on the chains, 54 spare flops and 0 used ones among them
    PASS spares/count: 513 cells in 27 groups, planned 513 in 27
    floorplan check: 56 passed, 0 failed
    VIEWS COMPARE PASS: 336 delay tables, fast below slow in each
    READ VIEWS PASS
    VIEWS SDC PASS singida_dc_capture_fast.sdc
    WORKLOAD REPORT PASS: 9 figures, 12 switches

``runs/exceptions.rst`` is generated from this run (``make
exceptions-table``): 24 exception lines in three modes cover 17,715 of the
42,409 timed endpoints.

Release bars
------------

``signoff run signoff/singida_dc.toml --release`` on the same layout, in a
folder of its own, ended in SIGNOFF PASS with ``release`` true in its
report, after 2,140 s. Nothing of release 3.0 stands in ``signoff/pending``;
the one row there is the project's own (the timing views' exceptions).

Test command
------------

``.ci/run`` on a fresh clone of ``689227f`` (release 3.0 with its records),
with an empty ``HOME`` and only ``PATH`` in the environment, passed in
1,265 s. It ran the bench with coverage and mutants at the base grade
(``bench`` 821 s, ``mutants`` done at 1,084 s) beside the other steps, the
bench at the fast grade, the grade's design descriptions, the bench with the
RTL's assertions and its case, the counter saturation run, the flow through
placement with its checks, both proofs and the early sign-off::

    GRADE DESIGN PASS: signoff/singida_dc_fast.design.json is current for grade fast
    SIGNOFF PARTIAL singida_dc_fast (not signed off): 3 passed; ...
    BENCH WITH ASSERTIONS PASS
    COUNTER SATURATION PASS
    floorplan check: 56 passed, 0 failed
    EQUIVALENCE PASS
    EQUIVALENCE PASS
    PASS  mutants      2 of 2 items passed, 1084 s

The two bench checks of sign-off run side by side in it, which slows both,
and the whole command took about a minute over the 20 minutes it aims at.

Size limit of the plan
----------------------

The limits above set ``cells`` at 62,000, twice the planned 31,000 instances,
so the size check, which passes a netlist of up to 1.5 times the limit, would
have taken 93,000 cells. Both limits files now set 31,000, which allows
46,500. Commit ``a9112f7`` makes that change alone. We cloned it into a fresh
folder, with ``build/`` linked to an empty folder, and ran ``make signoff``.
It ended with exit status 0 after 2,163 s (15 cores, layout stages at 8
threads), of which the sign-off run took 1,191 s. The DEF and the GDS digest
equal release 3.0's above, and every recorded figure equals the run's to the
digits of the record, so ``runs/signoff.csv`` kept its rows for
``singida_dc``. The own scripts and the views gave the lines above again.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS singida_dc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The size check's item in the run's report reads ``33709 cells (at most
46500), buffers and ties aside; 31000 planned``. The synthesized netlist has
34,611 cells in all, and the 33,709 that count lie 8.7% above the plan and
28% below the limit.

``signoff run signoff/singida_dc.toml --release`` on the same layout at
``16a573a`` (the bench's release search now fails when it finds no time,
and the fast grade's figures are recorded) ended in SIGNOFF PASS with
``release`` true after 1,121 s.

``.ci/run`` on a fresh clone of ``8ee1c39`` (the fast grade's records and
targets, and the early run at both grades in ``make check``), with an empty
``HOME`` and only ``PATH`` in the environment, passed in 770 s. Besides the
steps above it ran the bench's release time case and the fast grade's early
run::

    release time case: reset_core failed when no release time was clear of the clock edges
    SIGNOFF PARTIAL singida_dc_fast (not signed off): 4 passed; not applicable: placement; ...
    PASS  mutants      2 of 2 items passed, 656 s

It passed again the same way on a fresh clone of ``b2ee31d``, with the fast
grade's view targets, in 884 s.

Earlier releases
----------------

``make release-2.0`` and ``make release-2.1`` rebuilt those releases from
``29c94d4`` and ``826dc16`` to their recorded DEF checksums
(``runs/release_rebuilds.rst``).
