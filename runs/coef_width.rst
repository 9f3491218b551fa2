Coefficient width
=================

The requirements ask for the coefficient width ``COEF_W`` (12 to 16) that
brings the block nearest 31,000 instances. We synthesized the full design at
each width with ``make coef-sweep`` (the same script and constraints as
``make synth``, the width given as a parameter of the top level) and tabulated
the results with ``scripts/coef_table.py``.

==========  ==========  =========  ===========  ===================
COEF_W      instances   registers  area (µm²)   worst slack (ns)
==========  ==========  =========  ===========  ===================
12          37,902      4,886      1,324,210    −0.983
13          38,711      4,942      1,337,043    −1.081
14          39,959      4,998      1,348,452    −1.108
15          40,441      5,054      1,359,061    −0.876
16          42,635      5,110      1,375,211    −1.012
==========  ==========  =========  ===========  ===================

Instances count every cell of the netlist, the eight SRAMs included. Slack is
the synthesis estimate with ideal clocks and fan-out wires, before any repair
in layout.

Every width lies above 31,000, so we set ``COEF_W = 12``, the smallest. Most
of the remaining cells are the four equalizers (about 6,100 cells each at
width 12) and the registers that every flop keeps under the register policy
of the synthesis script, which alone costs about 5% of the cells.

We did not remove the 6,900 cells above the target by trading away
function. A layout's instance count adds scan lockup latches, the clock trees, hold
buffers, tie cells and taps on top of these figures (see the placement runs).
