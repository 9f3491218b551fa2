Release 3.0 layout
==================

Release 3.0 is a new full-layer layout of release 2.1's function. The settle
rule is in ``rtl/``, every spare cell is unused again, and the floorplan,
pins, pin order, power grid and spare groups are those of release 2.0. Three
changes of the layout scripts follow from the runs below: the outline is
held, the core reset tree gets repeaters, and the clock trees are built with
the slow corner alone. All runs used 8 threads. The release layout is that
of ``6b9e9a9`` and of every later commit with the same layout inputs; its
DEF begins ``ef5f11a0``.

Outline
-------

The first run of the folded RTL sized its core from the netlist at 53%, as
release 2.0's flow does, and came out 0.96 um wider than release 2.0::

    die 2143200 1190700   (release 2.0: 2142240 1190700)

The settle rule adds two registers and their gates, which moved the die by
two sites. The chip must take either release in the same place, so
``flow/config.mk`` now gives release 2.0's outline in ``DIE_OUTLINE``
(2142.24 by 1190.70 um), and ``flow/floorplan.tcl`` takes it with the same
margins. The core is then 53.0% full, inside the floorplan check's 53 ±0.3%.

Core reset tree
---------------

The same run stopped after the clock tree on one pin::

    core_reset_level7_0/A                   0.50    0.50   -0.00 (VIOLATED)
    [ERROR FLW-0953] 1 pins over a slew, capacitance or fanout limit after the clock tree

The placer put the core reset synchronizer at x = 242 um, against 574 um in
release 2.0, so the root buffer beside it drove 1,018 um of wire to the top
of the tree. ``flow/reset_tree.tcl`` now places a repeater every 400 um
between the root and the top (two here), and the stage passes.

The gated launch branch
-----------------------

The worst setup path of releases 2.0 and 2.1 (``u_equalizer3/read_i[10]`` to
``filter_iq[14]``, +0.835 ns at the slow corner) is launched through
``u_equalizer3/clockgate$_30`` and the buffer behind it. On release 2.1's
layout with its sign-off parasitics (``make launch-capture``)::

    launch 1.672 ns at u_equalizer3/read_i[10]/CLK, capture 1.439 ns at u_equalizer3/filter_iq[14]
    clkbuf_leaf_45_clk_core  -> clockgate$_30 CLK 1.325, GCLK 1.519 (0.195), clkbuf_0__00910_ 1.667 (0.147)
    clock reconvergence pessimism 0.038

The 0.233 ns splits into three parts. With late delays at both ends the
launch lands 0.081 ns after the capture (1.672 against 1.591): the gated
branch lies 0.052 ns after the mean of the ungated clk_core registers
(1.620 ns) and the capture register 0.029 ns before it. The rest is the 5%
derate on the 1.3 ns of clock path that the two do not share, since they
part at the first buffer after the root, less the 0.038 ns of pessimism
removed. The gate's place is not the cause: it stands 8 um from the centre
of its six registers. The branch is not built apart from its siblings
either: the tree reaches the gate 0.30 ns ahead of the ungated registers
(1.325 against 1.620 ns), so it counts the branch, but 0.05 ns short.

The lateness comes from the corner at which the tree is balanced. We built
the tree of release 2.0's placement in a session of its own and measured the
registers' clock pins before any repair:

============================================  ===========  ===========
after the tree, release 2.0's placement       slow corner  fast corner
============================================  ===========  ===========
ungated registers, mean                       1.504 ns     0.642 ns
gated registers, mean                         1.515 ns     0.644 ns
gated among the latest hundred registers      100          52
gates 0.05 ns or more after the ungated mean  49 of 365    1 of 365
this path, launch minus capture (late)        0.060 ns     0.000 ns
============================================  ===========  ===========

With both corners loaded, the tree builder balanced the gated branches with
the fast corner's delays. The gate and the lightly loaded buffer behind it
slow down 2.6 times from the fast to the slow corner (0.069 to 0.179 ns for
the gate, on average), and the heavily loaded tree above 2.3 times (0.642
to 1.504 ns),
so at the slow corner, where setup binds, the gated registers land late.

We tried three fixes on release 2.0's placement, judged after the tree:

* Moving each late gate one level up the tree and padding it back to the
  ungated mean. Only 26 late gates had a free load a level up, the longer
  wires slowed their neighbours, and this path got worse (0.090 ns).
* Building the tree twice, with each gated branch's lateness from the first
  tree given to the second as the latency of its gate's clock pin. This path
  came to −0.002 ns, but 55 gates were still 0.05 ns late.
* Building the tree in a session that holds the slow corner alone. The
  gated registers are then balanced at the slow corner: no gate 0.05 ns
  late, and the latest hundred hold 52 gated registers, where 58 in a
  hundred are gated. This is the fix, at its cause.

``flow/clock_tree.tcl`` now builds the trees so, after the scan spine cut of
``flow/pre_cts.tcl``, and the flow's clock tree stage keeps them. The first
run of it failed the 0.2 ns clock edge at 2,968 pins: with the slow corner
alone the tree builder built with inverters, which the clock tree stage
copied next to their loads and which the sizing of clock buffers in
``flow/post_cts.tcl`` leaves alone. The tree is built with buffers alone
since (tool notes). A run with a skew bound of 0.09 ns, the slow-corner
equivalent of the fast-corner bound, raised the insertion delay by 0.09 ns
and gave +0.753 ns of setup at sign-off, so the bound stays at 0.2 ns.

Before and after, with sign-off's parasitics (``make launch-capture``; the
middle column is release 3.0's netlist and placement with the tree built as
in release 2.1, run of ``13d1b1c``):

==================================================  ===========  ============  ===========
slow corner, func                                   release 2.1  both corners  release 3.0
==================================================  ===========  ============  ===========
this path, launch (late)                            1.672 ns     1.664 ns      1.613 ns
this path, capture (early)                          1.439 ns     1.515 ns      1.471 ns
this path, launch minus capture                     0.233 ns     0.149 ns      0.142 ns
this path, slack                                    +0.835 ns    +1.150 ns     +1.090 ns
hundred worst paths, launch minus capture, mean     0.170 ns     0.153 ns      0.140 ns
hundred worst paths, launch minus capture, largest  0.253 ns     0.242 ns      0.194 ns
gated minus ungated registers, mean                 +0.006 ns    -0.018 ns     -0.012 ns
gates 0.05 ns or more after the ungated mean        34 of 365    2 of 365      2 of 365
clock insertion delay, sign-off                     1.580 ns     1.554 ns      1.502 ns
worst setup                                         +0.835 ns    +0.794 ns     +0.778 ns
==================================================  ===========  ============  ===========

Worst setup
-----------

The worst setup slack falls from +0.835 ns to +0.778 ns although the clock
difference of the worst paths falls. Release 2.1's figure was the gated
path, and its other equalizer paths stood at +0.90 ns and more. Setup is
repaired after the tree to a margin of 0.6 ns on placement estimates,
which read about 0.15 ns below the extracted slack (``flow/after_place.mk``),
so the repair stops where the equalizer paths reach about +0.78 ns. In
release 3.0 the worst path is such a multiplier path
(``u_equalizer0/rescale_shift[0]`` to ``filter_iq[21]``, launch minus
capture 0.130 ns), and the time that the tree gives back is taken by the
repair doing less. The runs of both trees end at +0.794 and +0.778 ns, within
what a new placement moves.

Figures against release 2.1
---------------------------

Sign-off of the release layout, all modes and corners (the run from which
``runs/signoff.csv`` was recorded; ``runs/release_3_0_signoff.rst`` gives
the clean-checkout run).

=====================================  =============  =============  =========================================
figure                                 release 2.1    release 3.0    cause, where worse
=====================================  =============  =============  =========================================
setup, all modes and corners           +0.835 ns      +0.778 ns      the repair margin (Worst setup)
hold, all modes and corners            +0.063 ns      +0.068 ns
clock skew, sign-off                   0.215 ns       0.206 ns
clk_core skew, own report, func slow   0.198 ns       0.214 ns       the tree built at the slow corner (below)
clk_scan skew, own report, shift slow  0.242 ns       0.214 ns
insertion delay, own report            1.760 ns       1.689 ns
Gray pointer spread                    0.709 ns       0.455 ns
Gray pointer delay                     1.376 ns       0.692 ns
clock-gate enables, setup              +2.482 ns      +1.976 ns      a new placement (below)
clock-gate enables, hold               +0.239 ns      +0.226 ns      a new placement (below)
hold in scan capture                   +0.063 ns      +0.068 ns
power, workload                        82.0 mW        82.1 mW        more cells (below)
wire length                            2.209 m        2.232 m        a new placement
cell area                              708,558 um2    708,391 um2
die area                               2,550,765 um2  2,550,765 um2
static IR drop                         0.13%          0.07%
spare cells used                       13 of 513      0 of 513
DRC, LVS, antennas                     clean          clean
=====================================  =============  =============  =========================================

The tree built at the slow corner spreads further under the same 0.2 ns
bound: 0.135 ns after the tree against 0.114 ns with both corners, and
0.214 ns after routing against 0.198 ns in release 2.1, well inside the
0.6 ns limit. The worst clock-gate enable of the new placement is the
deskew's ``clockgate$_22``, with 2 ns of setup to spare. Power rises by
0.1 mW with 222 more synthesized cells (34,611 against release 2.0's 34,389,
which release 2.1 kept, its change standing in 13 spare cells).

Grade selection
---------------

The base configuration names the base grade in every mode (design review,
DR-G9). ``signoff run signoff/singida_dc.toml --only lock,timing`` with
``GRADE=fast`` in the environment read the base figures on the release
layout, as the run without it did::

    figures: period_ns=7.2727 setup_slack_ns=0.7779 hold_slack_ns=0.068482 ... max_delays_ns=7.27

What was not run or stays open
------------------------------

* The fixes to the tree were judged after the tree and at sign-off on one
  placement each. How far the gated registers stay balanced after routing
  depends on the placement: on release 3.0 the gated registers end 0.012 ns
  before the ungated ones.
* The skew bound and the repair margin were not tuned for the fast grade.
  Where the layout stands against it is ``runs/release_3_0_fast.rst``.
