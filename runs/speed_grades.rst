Speed grades on release 2.0's layout
====================================

The three SDC files and the project's timing scripts now take the periods,
port budgets and max delay of both speed grades from one grade table (plan,
Speed grades), with ``GRADE`` naming the column. We checked on release 2.0's
routed layout (DEF sha256 ``9dba4cd2...``, with its synthesized netlist and
its sign-off parasitics) that the base grade reads and gives exactly what it
did before the change, and ran the fast configuration once on the same
layout. That layout was built for the base grade, so the fast slacks below
are a dry run of the configuration and not a result of any release.

Base grade before and after
---------------------------

Before is commit ``8b9d714``, after is the content of ``972f411`` (docs
aside), both with ``GRADE`` unset.

======================================  ==========================  ============================
run                                     before                      after
======================================  ==========================  ============================
sign-off, lock and timing               9 checks, 194 items pass,   the same items, figures and
                                        61 figures                  reports
setup slack, func, slow corner          +0.835 ns                   +0.835 ns
hold slack, shift, fast corner          +0.063 ns                   +0.063 ns
max delay bounds read (func, shift,     17, 2, 2 at 7.27 ns         17, 2, 2 at 7.27 ns
capture)
each SDC read on the layout and         6 files                     the same 6 files, byte for
written out, ideal and propagated                                   byte
clocks
synthesis                               netlist                     the same netlist, byte for
                                                                    byte
skew, Gray, gate-enable and             16 reports                  the same 16 reports, byte
capture-hold reports                                                for byte
======================================  ==========================  ============================

The sign-off runs were ``signoff run signoff/singida_dc.toml --only
lock,timing``. Their items, figures, timing reports, audits and effective
SDCs are equal once the line numbers of the SDC commands are set
aside. Those moved by two to four lines, where each SDC now sources the
table. Only the dates of the extracted SPEF files and the run times differ
besides. The after run also read the base configuration in its new form,
with the settings that both grades share in ``signoff/singida_dc.common.toml``.
The own scripts ran as ``make skew-report gray-report gate-enables
capture-hold`` with ``SCRIPT_DEF`` and ``SCRIPT_SPEF_DIR`` on that layout.

Fast configuration, dry run
---------------------------

``signoff run signoff/singida_dc_fast.toml --only lock,timing`` at
``e32d42e`` passed all 9 checks (194 items) on the same layout. In every
mode and at every corner the effective SDC holds clk_core at 6.6115 ns,
bclk0 to bclk3 at 26.72 ns, the branch inputs at 11.91 and 1.81 ns, the
decision outputs at 2.64 ns, the AXI ports at 6.64 ns and every max delay
bound at 6.61 ns (17 in func, 2 in shift, 2 in capture), and no 7.27 ns
bound is left. The period targets of the fast design description hold
(6.6115 ns and 26.72 ns).

=======================================  ==========  ==========
slack (ns)                               base        fast
=======================================  ==========  ==========
setup, func, slow                        +0.835      +0.174
setup, func, fast                        +3.198      +2.867
setup, shift, slow                       +3.986      +3.326
setup, capture, slow                     +2.234      +1.574
hold, func, fast                         +0.070      +0.070
hold, shift and capture, fast            +0.063      +0.063
Gray pointer report, worst max-delay     +5.523      +4.863
slack, slow (write pointer 3)
Gray pointer report, worst max-delay     +6.598      +5.938
slack, fast (write pointer 3)
=======================================  ==========  ==========

At the slow corner the worst func path is the same in both runs (equalizer
3, ``read_i[10]`` to ``filter_iq[14]``), and its slack falls by the 0.661 ns
that the core period loses. The worst func path at the fast corner loses
less, 0.331 ns, half of that. The shift, capture and Gray pointer slacks
fall by the 0.66 ns that the max delay loses, and hold does not move.

Not run here: the layout flow at either grade, ``make check`` (its design
description check alone ran), ``make views-cases`` (its case of an SDC that
sources a file ran by hand on this layout and failed as expected), and any
sign-off check but lock and timing.
