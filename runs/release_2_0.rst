Release 2.0 layout
==================

Release 2.0 carries the branch enable in its RTL, with the lane snapshot
bits, and places spare cells for later metal-only changes. It is laid out
afresh from the frozen RTL of ``e69b1da`` with release 1.0's flow scripts,
changed where the new netlist, the spare cells or a miss asked for it. This
record gives each change with its cause and figures, and the sign-off of the
result against release 1.1. Every layout run used 8 threads and repeated
exactly from the same inputs.

Spare cells and outline
-----------------------

The spare cells (plan, Spare cells) are 27 groups of 19 cells, 513 cells and
8,083 um2, or 1.52% of the function's standard-cell area. They are made after
the rows and fixed before the power grid, on tiles of equal standard-cell
area, twice as dense over the deskew, profile control and register file.
Their logic inputs sit on ties of their own group and are held from repair,
their flops are clocked from clk_core and stitched into the nearest chain,
and their clock gates hang on the clk_core tree with the enable tied low.
The floorplan check holds the count, the groups, the area, the fixed places,
the ties and the chains and clocks of the spare flops, and ``make
floorplan-cases`` shows each of these rules failing on a damaged floorplan
or placed DEF.

The outline is derived from the netlist and the spare cells at 53% starting
utilization and an aspect of 1.8. The first layout of the frozen RTL failed
sign-off's die-area goal (2,555,300 um2 against 2,551,000 um2) for two
reasons. Synthesis held a list of register copies by don't-touch, which cost
2,047 um2 of cells against keeping every register, and the core margin of
10 um is snapped to the site width, so it became 10.08 um. Synthesis now
keeps every register again (1,305,762 um2 of cells and SRAMs), and the core
margin is 9.6 um, the last site step under 10 um. The die is 2,142.24 by
1,190.70 um, 2,550,765 um2, and the floorplan check reads 53.02% with the
spare cells and 52.69% without them.

Transitions, resets and hold
----------------------------

* Maximum transition. Release 1.1's constraints set none, and its worst path
  had a 1.57 ns edge. The constraints now set 0.5 ns on data and 0.2 ns on
  clock paths (plan, Timing budgets), and the clock tree and global route
  stages stop on any pin over a slew, capacitance or fanout limit. At global
  route 1,285 pins were over these limits before (worst 1.38 ns at
  ``u_equalizer2/update_x_i[1]/D``) and none after. The tree builder then
  took the 0.2 ns clock limit as its aim at the register pins and left
  clk_core with 0.34 ns of skew, so its own aim of 0.08 ns is given
  explicitly (0.24 ns at global route).
* Reset tree. Placement had strung up to 26 buffers on the core reset. After
  the tree, those buffers are removed and a tree is built by location with
  nine buffers on every path. At global route the release at the register
  pins spreads from 3.43 to 4.13 ns at the slow corner against 2.24 to
  6.84 ns, and recovery slack is +3.94 ns against +1.26 ns.
* Hold at the loads. Release 1.1's hold cells ``hold8881`` and ``hold8882``
  sat on the stem of ``u_reader1/read_pointer[1]`` for the hold path into
  ``u_buffer1/u_macro/B_ADDR[1]``, ahead of the functional path into the
  deskew. Delay cells now go right in front of each pin that misses hold,
  and the tool's repair takes only what still misses. At global route the
  hold chains on a stem shared with logic fell from 17 to none.
* Synchronizer links. Timing-driven placement had put an inverter pair
  between two stages of ``u_reader2``'s overflow synchronizer. The link is
  held from repair from the floorplan on, and after global placement each
  first stage is moved beside its second.
* Routed ECO limits. Sign-off found 417 pins over the 0.5 ns data limit on a
  chain of repair inverters on the clock gates' test enable of ``u_writer1``.
  Case analysis holds ``scan_en`` and ``test_mode`` in every mode, so the
  flow saw no slew on those trees. The routed ECO now repairs slew,
  capacitance and fanout with both inputs free, before and after its setup
  and hold repair, with a 15% slew margin, because sign-off's extraction read
  up to 7% above the router's, and it stops on any pin left over a limit.

Setup and skew
--------------

The first layout of the frozen RTL with all of the above (commit
``24c39fb``) passed every sign-off check but the figures record, with setup
+0.478 ns at the slow corner and clk_core skew of 0.270 ns, against release
1.0's +0.798 ns and 0.199 ns. Its worst path ran from ``u_bank3``'s read
port into ``u_equalizer3/read_i``. The flow had put four delay buffers on the
bank's read clock to bring it to the mean of all clk_core flops, so the
read clock landed 0.27 ns after the flops that take its data, and the 5.6 ns
read access lost that much.

::

    1.774 ^ u_bank3/u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
    7.398 ^ u_bank3/u_macro/B_DOUT[3] (RM_IHPSG13_2P_256x32_c2_bm_bist)
    7.720 ^ u_equalizer3/read_i[3]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
    8.781 ^ u_equalizer3/read_i[3]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
    0.498   slack (MET)

We made four changes, each judged on the routed ECO's extracted timing at
the slow corner (``make eco-report``, which gives the skew as the spread of
the late arrivals at every clk_core sink).

================================================  ========  =========  ======================================
change                                            setup     clk_core   worst path after
                                                  (ns)      skew (ns)
================================================  ========  =========  ======================================
layout of ``24c39fb``                             +0.50     0.296      bank 3 read into equalizer 3
read clock at the mean of its capture flops       +0.64     0.261      equalizer 1 update multiplier
tree builder's skew bound 0.2 ns in place of 0.3  +0.65     0.184      elastic buffer 3 read into reader 3
read clock at the earliest capture flop           +0.65     not taken  equalizer 1 filter
setup repaired to 0.6 ns after the tree, alone    +0.75     0.205      elastic buffer 3 read into reader 3
both of the last two                              +0.91     0.191      equalizer 3 filter
================================================  ========  =========  ======================================

The skew bound of 0.3 ns let the tree builder spend skew on timing, and the
early capture flops of the longest paths paid for it. With a bound of
0.2 ns the capture side of an equalizer's multiplier no longer lands 0.24 ns
ahead of its launch. A read clock brought to the mean of its capture flops
still lands after the earliest of them, which sets the read path, so it is
now brought to the earliest one. Hold at the SRAM inputs only gains from an
earlier read clock, and the read data leaves the macro about 1.9 ns after
its clock at the fast corner. With the read paths mended,
the equalizers' multiplier and filter paths bound setup at +0.65 ns, so
setup is repaired after the tree to a margin of 0.6 ns on placement
estimates, which read about 0.15 ns below extraction here. The margin alone
cost 8,029 um2 and 908 instances. With the read clocks at their earliest
capture flop it cost 3,749 um2 against the layout before both changes
(0.25% of cells and macros), and the instance count fell by 14. A rebalance of the
read clocks on the global routes was tried as well and moved no buffer, since
the pins lay within half a buffer of their targets there.

Sign-off reads setup +0.835 ns at the slow corner, where the flow's
extraction read +0.91 ns. The SRAM read paths and the equalizers' filter
paths now share the top of the list.

Registered decision terms
-------------------------

Release 1.1 registered the deskew's membership terms, the vote and part of
profile control's inputs, because its ECO could not move cells of release
1.0 closer. A variant of the RTL without them was synthesized before the
freeze: 41 register bits and 1,117 um2 of cells fewer, 99 cells more. It was
not taken in, because it moves the switch into profile control at the
decision edge, and the lane snapshot rules of release 2.0 were specified and
verified against the registered edge. On the final layout the deskew's
worst endpoint has +1.38 ns and profile control's +3.25 ns at the slow
corner, so timing would allow the variant. The terms stay in release 2.0
and are listed as open in the README.

Against release 1.1
-------------------

The release 2.0 figures come from ``signoff run --record`` on a layout equal
byte for byte to the release commit's (DEF sha256 ``9dba4cd2…``) and from
the own scripts on the same layout and parasitics. Release 1.1's are those of its sign-off run
(``runs/eco_1_1.rst``).

=================================  =================  =================
figure                             release 1.1        release 2.0
=================================  =================  =================
setup func slow (ns)               +0.143             +0.835
setup shift slow (ns)              +2.693             +3.986
setup capture slow (ns)            +1.676             +2.234
hold, worst mode, fast (ns)        +0.098             +0.063
clk_core skew, func slow (ns)      0.400              0.198
insertion delay (ns)               1.966              1.760
Gray pointer spread (ns)           0.708              0.709
gate enables, setup / hold (ns)    +1.099 / +0.208    +2.482 / +0.239
power, workload (mW)               80.2               82.0
standard-cell area (um2)           686,818            708,558
wire length (mm)                   2,385              2,207
synthesized cells                  33,680             34,389
scan flops on 8 chains             4,984              4,999 (54 spare)
die area (mm2)                     2.504              2.551
=================================  =================  =================

Hold is the figure that moved the wrong way. The worst hold of release 2.0
is +0.063 ns in shift and in capture at the fast corner, and +0.070 ns in the
functional mode, against a repair margin of 0.1 ns (0.03 ns on the scan
chains) on the flow's extraction. Power rose by 1.8 mW against release 1.1.
The first layout of the frozen RTL read 81.6 mW, so the setup repair and the
new tree account for about 0.4 mW, and the rest was not split by cause.

Not checked
-----------

Sign-off's notes of the release run name what it left out (compare points
that rest on random cycles, the SRAMs' inside, glitch power, the real supply
feed). The spare cells were placed and checked by structure, but no
metal-only change was made with them, so their use is untried.
