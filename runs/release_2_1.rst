Release 2.1 layout
==================

Release 2.1 adds the settle rule of the snapshot bits (plan, Snapshot valid
bits) to release 2.0's routed layout in metal alone. The RTL, model and
bench change is ``eco/settle_rule.patch``, which ``make eco2-source``
applies to a copy of ``rtl/``, ``tb/`` and the design description, and
``make eco2-synth`` synthesizes that copy with release 2.0's script. The
layout change is ``make eco2``, and ``make signoff-eco2`` signs it off with
``signoff/singida_dc_eco2.toml``. Each target builds release 2.0's database
on the way, as ``make signoff`` does. The runs below start from release 2.0's
final database rebuilt from the layout inputs of ``29c94d4`` (DEF sha256
``9dba4cd2...``, the release checksum), at 8 threads.

Mapping
-------

``make eco2-map`` (``flow/eco_settle_map.tcl``) reads release 2.0's final
database and finds the nets that the change joins by query: the registers by
their names, the inverse of ``valid_clear`` and the copies of ``slot_end``
by tracing buffers and inverters from their gates, and the leaves of the core
reset tree by name. It puts the next state in the spare group nearest those
registers, and the gate on ``save_lanes`` in that group and the next
nearest. It writes the committed tables ``eco/settle_rule_cells.tsv`` (each
used spare cell, its group, place and the RTL register or net that it
implements) and ``eco/settle_rule_pins.tsv`` (each pin with its old and new
net), and stops if the query no longer gives them.

::

    Settle rule mapping: groups 18 and 21, 13 cells, 40 pins, 28 nets changed
    Settle rule mapping: 28 changed nets, 2557 other nets with wires in their routing cells, 360 routing cells crossed

Group 18 holds ``sum_changed`` (flop0), ``dropped_slot`` (flop1), their next
state (mux, nand0, oai, nand1) and the gates of ``save_lanes[0]`` and
``[2]``. Group 21 holds the gates of ``save_lanes[1]`` (inv0, nor0) and
``[3]`` (mux, with A1 left on its tie). Synthesis of release 2.0 made one
copy of ``save_lanes``: four flops with one reader each besides the scan
chain, so the four readers are the only copies of the gated term. The
goals of the change (plan, Release 2.1) were written from these tables and
committed in ``ead71bd``, before the first ECO run.

ECO run
-------

``flow/eco_settle.tcl`` joins the pins as the table says, lifting the
dont_touch of the spare cells, their ties and the reset leaf around each
edit and putting it back, removes the wires of the 28 changed nets, and
routes them with incremental global routing and the detailed router. No
filler is removed and nothing is placed. The run took 13 s.

::

    Settle rule ECO: 40 pins joined, 28 nets changed
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Settle rule ECO: 28 changed nets routed, 0 other nets rerouted by the router

The tie nets ``spare_18_lo1`` and ``spare_18_hi0`` lost every load and keep
their nets with no wire, as the ECO intends. The router rerouted no other
net, against the allowance of 360 in the goals.

The new paths at the slow corner, from sign-off's extraction
(``build/signoff/eco2_dev``, the same layout):

=====================================  ============  ===========
path or net                            figure        limit
=====================================  ============  ===========
setup into ``sum_changed``             +3.66 ns      0
hold into ``dropped_slot``             +0.78 ns      0
reset recovery, reset removal          +4.36, +1.27  0
transition at ``_33444_/A``            0.449 ns      0.5 ns
(``settled_lanes[1]``, from group 21)
transition on ``sum_changed`` (six     0.340 ns      0.5 ns
loads, groups 18 and 21)
transition on the reset leaf           0.308 ns      0.5 ns
=====================================  ============  ===========

The reset leaf nearest the flops with room within the fanout limit of eight
stands 190 um east and 300 um north of them, because every nearer leaf holds
eight sinks. Its wire is the longest of the change.

Sign-off
--------

``signoff run signoff/singida_dc_eco2.toml --record`` on this layout, at
commit ``3feb7d9`` (the RTL and bench of ``4df6342``), ended in SIGNOFF PASS
with 30 checks passed and ``levels``, ``faults``, ``rebuilt`` and ``record``
not applicable, in 1,813 s. It wrote the release 2.1 rows of
``runs/signoff.csv``. The frozen check compared the final DEF with release
2.0's and found ports, pins, pin order, outline, clock tree and base layers
unchanged, so the configuration lists no exception.

::

    PASS  equiv        6 of 6 items passed, 234 s
    PASS  frozen       6 of 6 items passed, 422 s
    PASS  rtl          7 of 7 items passed, 823 s
    PASS  routing      6 of 6 items passed, 1271 s
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS singida_dc_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's equivalence check matched the used spare flops with
``sum_changed`` and ``dropped_slot`` of the resynthesized patched RTL
without help, so the proof needs no register pairs from the mapping table.
The project's own proof of the ECO netlist against the patched RTL
(``make eco2-equivalence``) passed as well, with registers free and
``scan_en`` and ``test_mode`` held at 0.

The own scripts on the same layout and sign-off's parasitics
(``make eco2-scripts``) passed, and ``make eco2-views`` built the views of
release 2.1 with the Gray pointer and workload reports. The LEF and pin
order equal release 2.0's byte for byte, and the timing views differ by at
most 6 ps (slow) and 2 ps (fast).

==================================  ==============  ==============  =========================
figure                              release 2.0     release 2.1     source
==================================  ==============  ==============  =========================
setup slack, slow corner            +0.835 ns       +0.835 ns       sign-off slack
hold slack, fast corner             +0.063 ns       +0.063 ns       sign-off slack
clk_core skew, func and shift       0.198, 0.242    0.198, 0.242    own skew report
insertion delay                     1.760 ns        1.760 ns        own skew report
Gray pointer spread and delay       0.709, 1.376    0.709, 1.376    Gray pointer report
clock-gate enables, setup and hold  +2.482, +0.239  +2.482, +0.239  own gate-enable report
hold in scan capture                +0.063 ns       +0.063 ns       own capture-hold report
scan flush                          4,999 flops,    4,999 flops,    scan flush
                                    54 spare        52 spare, 2
                                                    used
power at the workload               82.0 mW         82.0 mW         sign-off power
cells added, removed, moved,        –               0, 0, 0, 0      sign-off frozen
resized
nets rerouted                       –               28 (goal 388)   sign-off frozen
timed endpoints                     42,393          42,403          sign-off slack
synthesized cells                   34,389          34,611          sign-off size
==================================  ==============  ==============  =========================

Synthesis of the patched RTL gives 222 cells more than release 2.0's for two
flops and their gates, because the same script maps a slightly different
netlist. That netlist serves the proofs only: the layout keeps release 2.0's
cells.

Not run on this layout: the kit's extra DRC rules and density (sign-off runs
the deck without them, as for release 2.0), and a gate-level run of the
settle scenarios.
