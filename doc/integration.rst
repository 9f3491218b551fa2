Singida-DC integration notes
============================

Singida-DC is the diversity combiner of the backhaul modem, delivered as one
hardened block, ``singida_dc``, in IHP SG13G2. The four branch demodulators
sit to its west and the FEC decoder abuts its east edge. It runs on a
137.5 MHz core clock and four recovered branch clocks, and derives the clock
of its AXI4-Lite port. These notes give what the chip must provide and
what it gets, for an integrator who works from the views alone.

We hand off these views, all written from the layout after the routed ECO.

===================  ==========================================  ============================================
view                 file                                        content
===================  ==========================================  ============================================
layout               ``singida_dc.gds``                          the block with the kit's SRAM cells merged
abstract             ``singida_dc.lef``                          outline, pins with antenna data, supply pins,
                                                                 obstructions
timing               ``singida_dc_slow.lib``,                    the functional mode at 1.08 V, 125 C and at
                     ``singida_dc_fast.lib``                     1.32 V, -40 C, each from a session with only
                                                                 that corner loaded
netlist              ``singida_dc.v``                            the final netlist, scan chains included
parasitics           ``singida_dc_slow.spef``,                   sign-off's extraction at each corner
                     ``singida_dc_fast.spef``
constraints          ``singida_dc_<mode>_<corner>.sdc``, for     one SDC for each mode and corner, readable
                     the modes func, shift and capture and the   without the sign-off installation, at the
                     corners slow and fast, and the same names   base grade and, in ``fast/``, at the fast
                     in ``fast/``                                grade
pin order            ``singida_dc_pin_order.cfg``                every signal port by edge, in order
Gray pointer report  ``gray_report.txt``                         spread and delay of the eight pointer buses
workload report      ``singida_dc_workload.rst``, and the same   the workload run of the testbench on the
                     in ``fast/``                                hand-off netlist, against the limits of
                                                                 each grade, with a row for each profile
                                                                 switch
===================  ==========================================  ============================================

Each figure below names its source in a short form, and the last section
says what each source was. All come from the layout of release 3.0 (commit
``28fd0ac``): its sign-off run, the views written from it, the project's
scripts on it, and OpenROAD sessions of ours on its final DEF with the
sign-off parasitics. The release 1.0 columns of the outline and pin tables
come from the views and sign-off run of commit ``9f1f60e``, whose DEF is
that of release 1.0 (``271a356``) byte for byte.

Outline and pins
----------------

The block is a rectangle 1.8 times as wide as it is tall. The LEF obstructs
Metal1 to Metal5 over the whole outline, and the chip can route no signal
across the block below TopMetal1. TopMetal1 inside the block holds only the
supply stripes, and TopMetal2 is left to the chip.

Release 3.0 keeps the outline of release 2.0, which its floorplan takes as
a fixed size rather than from the netlist (Release 3.0 layout, Outline). The
table gives it beside release 1.0. The figures of release 3.0 were read from
its LEF view and its final DEF. The size, obstructions and every pin and
supply shape of its LEF view are those of release 2.0's, and only the
antenna data differ. Its 268 signal pins are release 1.0's ports, on the
same edges and in the same order.

==========================  =========================  =========================  ==============
item                        release 1.0                release 3.0                source
==========================  =========================  =========================  ==============
outline (um)                2,123.04 by 1,179.36       2,142.24 by 1,190.70       views
outline area                2.504 mm2                  2.551 mm2                  views
core area (um), centred     2,102.88 by 1,156.68       2,123.04 by 1,168.02       sign-off, DEF
east edge, FEC decoder      x 2,123.04                 x 2,142.24 (19.20 east)    views
north edge                  y 1,179.36                 y 1,190.70 (11.34 north)   views
routing layers              Metal2 to Metal5, used     Metal2 to Metal5, used     sign-off, DEF
obstruction in the LEF      Metal1 to Metal5, whole    Metal1 to Metal5, whole    views
                            outline                    outline
signal pins                 268: north 127, east 33,   268: north 127, east 33,   views
                            west 108, south 0          west 108, south 0
pin shapes                  Metal2 0.20 by 0.72 um     the same                   views
                            on the north edge, Metal3
                            0.72 by 0.20 um on east
                            and west
==========================  =========================  =========================  ==============

In release 3.0's final DEF the signal and clock nets have wires on Metal2 to
Metal5 and on no other layer, and they reach Metal1 only through vias at the
cell pins.

The pin order file has one heading for each edge (``#N``, ``#E``, ``#S``,
``#W``) followed by its ports, the north edge from west to east and the east
and west edges from south to north. The groups along each edge are these,
with coordinates from the lower left corner of the outline.

===========  ==========================================================  =====================  =====================  =======
edge         ports, in order                                             release 1.0 (um)       release 3.0 (um)       pitch
===========  ==========================================================  =====================  =====================  =======
north        ``test_mode``, ``scan_en``, ``scan_in[7:0]``,               x 500.2 to 571.7       x 504.5 to 576.0       4.2
             ``scan_out[7:0]``
north        ``rst_n``, ``clk_core``                                     x 1,059.4 and 1,063.7  x 1,069.0 and 1,073.3
north        ``clk_axi_out``, then the AXI write address, write data,    x 1,640.6 to 2,085.6   x 1,650.2 to 2,095.2   4.2
             write response, read address and read data channels,
             each bus from its highest bit
east         from north to south: ``out_valid``, ``out_sof``,            y 666.5 to 512.8       y 672.0 to 518.7       4.8
             ``out_tag[2:0]``, ``out_decision[7:0]``, ``out_i[9:0]``,
             ``out_q[9:0]``
west         branch 0 from north to south: ``bclk0``, ``rst_b0_n``,      y 1,155.8 to 1,031.1   y 1,165.5 to 1,040.8   4.8
             ``b0_valid``, ``b0_sof``, ``b0_tag[2:0]``, ``b0_i[9:0]``,
             ``b0_q[9:0]``
west         branch 1, the same order                                    y 726.6 to 601.9       y 733.7 to 609.0       4.8
west         branch 2, the same order                                    y 577.5 to 452.8       y 581.7 to 457.0       4.8
west         branch 3, the same order                                    y 148.3 to 23.5        y 149.9 to 25.2        4.8
===========  ==========================================================  =====================  =====================  =======

The positions are pin centres, and the pitches are averages, since each pin
sits on a routing track. Each branch row is centred on the band of its lane
in the core, branch 0 at the north and branch 3 at the south. The bands of
lanes 1 and 2 lie next to each other, so the rows of branches 1 and 2 are
only 27 um apart. The east row is centred on the core. On the north edge
the scan row is centred a quarter of the core width from its west end, and
the AXI row on the east column of the core, where the AXI slave and the
registers sit. Against release 1.0 every group keeps its place in the core
and so moves with it, by 1.6 um (branch 3) to 9.7 um (branch 0). The
decision row on the east edge moves 5.5 to 5.9 um north, and the edge itself
19.20 um east. The pin order file of release 3.0 is that of release 2.0,
byte for byte.

The block does not read 24 of its AXI inputs (``s_axi_awaddr[1:0]``,
``s_axi_araddr[1:0]``, ``s_axi_wdata[31:14]`` and ``s_axi_wstrb[3:2]``).
These pins are connected to nothing inside and carry no antenna gate area in
the LEF. All other pins carry antenna data in the LEF.

Supplies
--------

The supply pins are ``VDD`` and ``VSS``, both on TopMetal1. Each is a set of
north-south stripes that run the full height of the block, and the chip
feeds them from TopMetal2 straps that cross the stripes, with vias at the
crossings.

=======  =========  ===================================  ============  ==========  =======
pin      layer      stripes                              width         pitch       source
=======  =========  ===================================  ============  ==========  =======
VDD      TopMetal1  28 full height from x = 82.70 um,    5.0 um        75.6 um     views
                    and one at x = 33.16 um in two
                    pieces beside the SRAM rows
                    (y 158.1 to 454.2 and 740.3 to
                    1,036.4 um), 86 pin shapes in all
VSS      TopMetal1  28 full height from x = 44.90 um,    5.0 um        75.6 um     views
                    84 pin shapes in all
=======  =========  ===================================  ============  ==========  =======

VDD and VSS stripes alternate at 37.8 um. Inside the block the standard
cell rails join the stripes through via stacks, and each SRAM is fed by
east-west Metal5 stripes that meet the TopMetal1 stripes where they cross.

The current below is the sign-off power figure at the workload divided by
the supply voltage of that corner.

=========================  ==============================================  ==========
figure                     value                                           source
=========================  ==============================================  ==========
power at the workload      82.1 mW                                         sign-off
corner                     typical, 1.20 V, 25 C, functional mode          sign-off
activity                   the testbench's workload run on the final       sign-off
                           netlist (322.5 us, clk_core at 7.274 ns),
                           without cell delays (glitches not counted)
current from VDD           68.4 mA, the power over 1.20 V                  sign-off
of the power: SRAMs        34.9 mW                                         sign-off
of the power: clock tree   10.8 mW                                         sign-off
leakage                    0.01 mW                                         sign-off
=========================  ==============================================  ==========

The specification allows 3% of static IR drop on each rail, shared between
the block and the chip. Sign-off computed the part of the block with ideal
supplies on all of its TopMetal1 pin shapes. The drop along the TopMetal1
stripes between the vias of the chip, and everything above them, therefore
belongs to the part of the chip.

======  ========================  =====================  ==========================  ==========
rail    drop in block             share of the 3%        left to the chip            source
======  ========================  =====================  ==========================  ==========
VDD     0.070% (0.83 mV)          2.3% of the budget     2.93% (35.2 mV at 1.20 V)   sign-off
VSS     0.052% (0.62 mV)          1.7% of the budget     2.95% (35.4 mV at 1.20 V)   sign-off
======  ========================  =====================  ==========================  ==========

The worst VDD drop is at an antenna diode on a data input of coefficient
bank 0, near (1,029, 1,036) um, and the worst VSS drop at a clk_core leaf
buffer near (937, 457) um. The drop was computed at the workload power only.
No dynamic drop and no current density were judged.

Fill and density
----------------

The block is filled with filler cells only. Each empty site of the
standard cell rows holds an ``sg13g2_fill_1`` or ``sg13g2_fill_2``, 260,864
in all (9,604 and 251,260), counted in the final DEF. The block has no decap
cells and no metal, via or active fill, because the flow does not run the
density fill step. The final DEF has no fill shapes.

Density is therefore left to the chip on all layers, inside the outline of
the block too. The sign-off run did not check density, and did not run the
kit's extra DRC rules. The fill of the chip must work on the merged GDS,
because the LEF's obstruction covers the whole outline on Metal1 to Metal5.

Clocks
------

===============  =========  ==========  =======================================================
clock            pin        period ns   what the chip does
===============  =========  ==========  =======================================================
clk_core         north      7.2727      drives 137.5 MHz from the modem synthesizer, and the
                                        tester clock in test
bclk0 to bclk3   west       29.40       drives each branch's recovered clock, 34.0 MHz within
                                        300 ppm, with no phase relation to the others or to
                                        the core
clk_axi_out      north,     14.5455     receives clk_core divided by 2, which clocks the AXI
                 output                 master
===============  =========  ==========  =======================================================

The block makes clk_axi by letting alternate clk_core pulses through a
clock gate, and drives it out on ``clk_axi_out``. Its high phase is one
clk_core high phase (3.64 ns), which gives a duty cycle of 25%. The flops of
the AXI master must accept that pulse width. ``clk_axi_out`` stays low while
the core is in reset. In test mode the gate is held open and
``clk_axi_out`` carries the tester clock.

The Liberty views give ``clk_axi_out`` as a combinational arc from
``clk_core``. A chip SDC must therefore declare the division itself, as the
functional SDC of the block does, with a generated clock on the
``clk_axi_out`` pin of the block instance, from ``clk_core``, with
``-edges {1 2 5}``.

Inside the block 2,850 of the 4,947 registers of the netlist sit behind
latch-based clock gates (``sg13g2_slgcp_1``), 381 gates in all (gating
census, gate-enable report). The layout adds 54 spare flops, which are not
gated, and 27 spare clock gates on the clk_core tree with their enables tied
low. The gates of the RTL (the AXI slave, the register file, the branch
writers and the event counters), those that synthesis inferred and the spare
gates all take ``scan_en`` on their test enable (final DEF). They are
therefore all open in scan shift, and follow their functional enables in
capture. The clk_axi gate alone takes ``test_mode``, and is held open in all
of test mode.

Insertion delay
~~~~~~~~~~~~~~~

For balancing at the chip we give two figures for each clock. The mean is
the mean arrival of the rising edge at the clock pins of the clock's
registers, midway between the early and late arrival, as the sign-off
procedure ``mean_clock_arrival`` finds it. The port budgets of the SDC count
from this arrival, and the chip should balance to it the clocks of the chip
registers that exchange data with the block. The range is the late arrival
over all register and SRAM clock pins of the tree, from the skew report of
the project. Its lower end can lie above the mean, since the late arrival
carries the 5% derate.

All figures count from the clock edge at the clock pin of the block, with the
SDC's ``sg13g2_buf_8`` driver on the clock port, in the functional mode
unless the row says otherwise.

==========================  ======  =========  ================  ==============================
clock                       corner  mean (ns)  range (ns)        source
==========================  ======  =========  ================  ==============================
clk_core                    slow    1.502      1.476 to 1.689    sign-off, skew report
clk_core                    fast    0.661      0.642 to 0.739    sign-off, skew report
clk_axi (registers)         slow    1.499      1.533 to 1.601    sign-off, skew report
clk_axi (registers)         fast    0.654      0.667 to 0.697    sign-off, skew report
bclk0                       slow    0.957      0.995 to 1.046    sign-off, skew report
bclk0                       fast    0.396      0.410 to 0.436    sign-off, skew report
bclk1                       slow    1.077      1.119 to 1.177    sign-off, skew report
bclk1                       fast    0.439      0.457 to 0.475    sign-off, skew report
bclk2                       slow    0.828      0.865 to 0.924    sign-off, skew report
bclk2                       fast    0.348      0.359 to 0.382    sign-off, skew report
bclk3                       slow    0.900      0.927 to 0.986    sign-off, skew report
bclk3                       fast    0.366      0.380 to 0.399    sign-off, skew report
clk_scan (shift, capture)   slow    1.501      1.476 to 1.689    sign-off, skew report
clk_scan (shift, capture)   fast    0.658      0.622 to 0.739    sign-off, skew report
==========================  ======  =========  ================  ==============================

``clk_axi_out`` drives no register inside the block, and has no register
arrival. We measured the rising edge at the ``clk_axi_out`` pin after the
rising edge at the ``clk_core`` pin that it follows. The figure is midway
between the early and late arrival, with the range between them. The
Liberty views also carry ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on ``clk_core`` and each bclk, for a clock tree tool that reads them.

==========================  ======  =========  ================  ==============================
clock                       corner  mid (ns)   early to late     source
==========================  ======  =========  ================  ==============================
clk_axi_out from clk_core   slow    1.639      1.557 to 1.721    session
clk_axi_out from clk_core   fast    0.697      0.662 to 0.732    session
==========================  ======  =========  ================  ==============================

Port budgets
------------

The functional SDC times all ports against the budgets below. The branch
and decision budgets count from the mean clock arrival at the registers of
the block, which the hand-off SDCs give as the clock pin of one register
(see Constraints and views). The AXI budgets count from ``clk_axi_out`` at
its pin.

===========================  ============  =====================  =================================
ports                        clock         delay (ns)             counted from
===========================  ============  =====================  =================================
``b<b>_*`` (branch b)        bclk<b>       input, 13.1 max,       bclk<b> at the writer's registers
                                           2.0 min
``out_*``                    clk_core      output, 2.9 max,       clk_core at the registers
                                           0.0 min
``s_axi_*`` inputs           clk_axi_out   input, 7.3 max,        clk_axi_out at its pin
                                           0.0 min
``s_axi_*`` outputs          clk_axi_out   output, 7.3 max,       clk_axi_out at its pin
                                           0.0 min
``rst_n``, ``rst_b<b>_n``    none          at most 7.27 to the    the port, with no hold check
                                           synchronizers
``scan_in``, ``scan_out``    none          at most 7.27           the port, with no hold check
===========================  ============  =====================  =================================

Sign-off timed the block with an ``sg13g2_buf_4`` driving each input, an
``sg13g2_buf_8`` on each clock port and 10 fF on each output. The Liberty
views carry no driving cells, and the chip times the ports with its own
drivers and loads.

AXI timing
~~~~~~~~~~

The AXI master is clocked by ``clk_axi_out``, and both directions count from
its rising edge at the ``clk_axi_out`` pin of the block, called the edge
below. The master must meet these budgets:

* Its outputs reach the AXI inputs of the block within 7.3 ns of the edge.
  This covers the wire of its clock from the pin, its clock-to-output time
  and the wire back.
* Its outputs do not change at the AXI inputs before the edge.
* The AXI outputs of the block leave it 7.3 ns before the next edge, for the
  wire, its setup time and the delay of its clock from the pin.
* For hold, the delay of its clock from the pin plus its hold time must not
  exceed the wire delay from the AXI outputs, because the block only
  guarantees that they do not change before the edge.

The block meets its side of the budgets with these slacks. A positive slack
is margin of the block, not a budget that the master may use.

=====================  ==========  ============  ============  ==========
check                  budget      slack, slow   slack, fast   source
=====================  ==========  ============  ============  ==========
AXI inputs, setup      7.3 ns max  +3.476 ns     +5.657 ns     session
AXI inputs, hold       0.0 ns min  +0.377 ns     +0.113 ns     session
AXI outputs, setup     7.3 ns max  +5.986 ns     +6.599 ns     session
AXI outputs, hold      0.0 ns min  +0.301 ns     +0.100 ns     session
=====================  ==========  ============  ============  ==========

Seen at the ``clk_axi_out`` pin, and with the SDC's uncertainty of 0.22 ns
for setup and 0.05 ns for hold taken out, the AXI outputs settle at
most 1.04 ns after the rising edge (7.03 ns less the setup slack, slow
corner) and change at least 0.15 ns after it (the hold slack plus 0.05 ns,
fast corner). The setup figure keeps the timer's credit for the clock path
that the output and ``clk_axi_out`` share (0.134 ns of clock reconvergence
pessimism on the worst path, ``s_axi_wready``), and reads 1.17 ns without
it.

Constraints and views
---------------------

Sign-off times each corner in a session of its own, so the register nearest
the mean clock arrival can differ between the corners. We write the hand-off
SDCs one for each mode and corner (``singida_dc_<mode>_slow.sdc`` and
``singida_dc_<mode>_fast.sdc``), each in a session that holds only its
corner, and each names the register of its corner as a plain
``-reference_pin``. The chip must therefore time each corner with the SDC of
that corner. Read back alone, each SDC gives the slacks of the project's SDC
at its corner in every path group within 1 ps. The capture SDC times the
capture pulse at 25 MHz while the tester holds every input.

The Liberty views keep no exception given with ``-to`` or ``-through``, so
they time the reset pins and ``scan_out`` as ordinary ports. ``rst_n`` and
``rst_b0_n`` to ``rst_b3_n`` have a setup check against clk_core and against
each bclk whose synchronizer they reach, and no hold check.
``scan_out[7:0]`` has plain clock-to-output arcs from clk_core. The SDC
instead bounds these paths by 7.27 ns without clock latency, and checks no
hold on them. The chip may time these pins as the views give them, or cut
them as asynchronous. Neither hides a miss in the block, because every reset
pin reaches only two-flop synchronizers, whose 7.27 ns bound is met at
sign-off, and ``scan_out`` carries data only in scan shift, which the shift
SDC times.

The workload report gives the figures of the testbench's workload run on
the hand-off netlist against the limits of the specification, with a row
for each profile switch. ``make views`` takes the layout only when the input
checksums of every stage still hold, the DEF is the one written from the ECO
database, and the sign-off run whose parasitics it copies read that DEF and
GDS.

Speed grades
------------

The block is specified in a base and a fast grade on the same outline and
pins (plan, Speed grades). Every figure of these notes is that of the base
grade. Release 3.0's layout is signed off at both grades, and the fast
grade's figures are in the run record Fast grade sign-off. The views serve
both grades, except the SDC files and the workload report, which ``fast/``
holds again at the fast grade, written and checked as the base grade's are
(``make views-fast``).
The fast grade's port delays assume that the neighbours (branch
demodulators, FEC decoder and AXI master) are 10% faster too. A chip that
runs the block at the fast grade must therefore keep the fast column's input
and output delays at the block's ports, not the base ones.

Both grades use the same three SDC files. Each of them sources the grade
table, ``constraints/singida_dc_grades.tcl``, and takes its periods, port
budgets and max delay from the column that ``GRADE`` names. ``GRADE`` is
read as a Tcl variable first and then from the environment.

===============================  ===========================================
GRADE                            constraints read
===============================  ===========================================
unset, empty or ``base``         the base grade, as in the rest of these notes
``fast``                         the fast grade
any other name                   none, the SDC stops with an error
===============================  ===========================================

The table is sourced by its path from the project's root, and the func and
shift SDCs source procedures of the sign-off installation, so a session must
run in the project's root where sign-off is installed. A session that times
the final layout at the fast grade reads the slow corner's Liberty, the LEFs
and the DEF, which links the design, and the sign-off parasitics, and then
the SDC with ``GRADE`` set::

   read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
   read_lef $platform/lef/sg13g2_tech.lef
   read_lef $platform/lef/sg13g2_stdcell.lef
   read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
   read_def build/singida_dc/final/singida_dc.def
   read_spef [glob build/signoff/singida_dc/parasitics/slow_*.spef]
   set clock_tree_built 1
   set GRADE fast
   read_sdc constraints/singida_dc_func.sdc
   report_checks

Here ``platform`` and ``sram`` name the kit's folders, and
``clock_tree_built`` makes the SDC propagate the clocks of the built trees,
as the flow does after clock tree synthesis. The hand-off SDCs under the
views hold plain numbers and need no table. They are written at the base
grade only. Their names carry the corner (slow or fast), which is not the
grade.

The Makefile passes ``GRADE`` on to every reader of the SDCs and to the
project's own timing scripts, so ``make gray-report GRADE=fast`` reports the
Gray pointers against 6.61 ns. The four-state bench takes its core period
from the design description of that grade, and the workload report its
period and limits. Left empty, make runs the base grade.

Releases are built at the base grade, and one layout is meant to serve both
grades. A fast layout would be built with ``GRADE=fast`` on make, for
example ``make eco GRADE=fast``. The grade that the stages are built at is
kept in ``build/grade``, which every stage's input stamp takes in, so a
change of ``GRADE`` builds every stage again in the same build folder, over
the layout of the other grade.

Sign-off has one configuration for each grade, and both include
``signoff/singida_dc.common.toml`` for every setting that the grades share.
Each names its grade in the variables of every mode, so a ``GRADE`` left in
the shell cannot move the base sign-off to the fast column.

=========================  ==================================  =========================================
grade                      command                             what differs
=========================  ==================================  =========================================
base                       ``signoff run                       the base limits, ``design.json`` and
                           signoff/singida_dc.toml``           ``GRADE = "base"`` in every mode
fast                       ``signoff run                       the fast limits, the fast design
                           signoff/singida_dc_fast.toml``      description and ``GRADE = "fast"`` in
                                                               every mode
=========================  ==================================  =========================================

The fast configuration judges the same base-grade layout. ``make check``
runs its bench check beside the base one, but not its ``--early`` run.

The fast design description, ``signoff/singida_dc_fast.design.json``, is
``design.json`` with the clock periods of the fast column (clk_core
6.6115 ns, bclk0 to bclk3 26.72 ns), so that the bench runs at the fast
core period. It is generated by ``make fast-design`` and committed, and
``make check`` fails while it, or ``design.json`` against the base column,
differs from the table.

Resets and the first AXI transfer
---------------------------------

``rst_n`` resets the whole block and ``rst_b<b>_n`` resets branch b alone.
All are asserted low and asynchronously, and need no clock to take effect.
Their release passes a two-flop synchronizer in each domain (``clk_core`` for
the core and the AXI logic, each bclk for its branch writer). The clocks must
therefore run for the block to leave reset. ``rst_b<b>_n`` must stay low for
at least one bclk period.

We count the rising clk_core edges from the first one at which the core
synchronizer sees ``rst_n`` high.

=========  ===================================================================
edge       event
=========  ===================================================================
1          the first synchronizer stage leaves reset
2          the core and AXI logic leave reset, and the slot counter starts
3          the toggle register that enables the clk_axi gate rises
4          the first rising edge of ``clk_axi_out``. The AXI slave sets its
           ``active`` flag, and ``s_axi_awready``, ``s_axi_wready`` and
           ``s_axi_arready`` rise
6          the second rising edge of ``clk_axi_out``, the first at which a
           transfer can be accepted
18         the coefficient banks are initialized, and a STATUS read taken
           after this edge shows bit 1 set
=========  ===================================================================

The testbench's ``reset_core`` run offers an AXI write and a read on each of
the first edges after the release. It checks that both are accepted at
edge 6 and that a STATUS read shows bit 1 set only after edge 18, and it
logged the first write as taken 6 cycles after ``rst_n`` rose (bench).

The readies are low, and ``s_axi_bvalid`` and ``s_axi_rvalid`` are low,
throughout the reset. Note that ``clk_axi_out`` gives no edge while the block
is in reset. A master clocked by it alone therefore cannot leave its reset
synchronously while the block is held. It needs an asynchronous reset, or a
reset from the chip, that clears its valid signals.

A branch writer leaves reset at the second rising edge of its bclk after
release, and the first symbol that it accepts is the one registered at the
third.

Branch enable
-------------

Software can take a branch out of the sum, for example while its
demodulator has lost lock, and put it back once it has locked again. The
block keeps combining the remaining branches without a lost set. The
specification (plan, section Alignment) gives the rules, and the interface
note gives ``BRANCH_EN`` (``CONTROL[7:4]``) and ``IN_SUM``
(``STATUS[27:24]``).

Gain
~~~~

The block does not rescale ``GAIN`` when a branch leaves or joins the sum.
The output is the sum of the lanes times the profile gain, so removing a
branch that still carries a share a of the amplitude scales every output by
1 - a. At the outer points of 64-QAM (7h, decided against a threshold at 6h)
a decision moves once a exceeds 1/7, and at 256-QAM (15h against 14h) once
a exceeds 1/15. The decision-directed update then moves the taps the wrong
way, and shrinks the output further. Software must therefore do one of the
following:

* remove a branch only once it has faded, when its share of the amplitude
  lies well below these fractions for the profiles in use
* or rewrite ``GAIN`` of the current profile, scaled by 1 / (1 - a), with
  the write that removes the branch, and the gains of the other profiles in
  use before a switch reaches them

The two writes take effect at different points. Lane b's share runs down
over seven sets after the removal, while the new gain applies to every set
that reaches the gain stage after its write, so the decisions of those few
sets can still be wrong. A branch rejoins from zero taps, so the join itself
does not shift the output. Restoring a raised gain later is a step of the
same kind as a removal, and the same fractions apply.

Driving the enables
~~~~~~~~~~~~~~~~~~~

* ``BRANCH_EN`` shares byte 0 of ``CONTROL`` with ``ADAPT``, and every write
  of byte 0 sets both. Software that writes ``CONTROL`` as 1 or 0 to set
  ``ADAPT`` disables every branch, and must write 0xF1 or 0xF0 instead.
* The block clears a ``BRANCH_EN`` bit when it gives up a join, so software
  must write ``CONTROL`` from its own copy of the intended enables and
  ``ADAPT``, never from a value read earlier, and read TIMEOUT and ``IN_SUM``
  to see give-ups. A read-modify-write that overlaps a give-up enables the
  branch again, and the next marker set of the sum waits for it and gives it
  up again.
* Before a demodulator is reset or stops its valid, its branch should be
  disabled. A branch of the sum that is reset drops alignment, and the
  others cannot align again while it stays enabled and in reset.
* A branch should be enabled once its demodulator delivers symbols with
  frame markers again. A lagging branch joins at the first common frame
  marker, with ``out_valid`` paused for as many symbols as it lags, at most
  192 (about 11 us). A leading branch joins at the first common marker, or
  one frame later if its marker of the current frame has already gone by.
  ``IN_SUM[b]`` then reads 1. ``IN_SUM`` is meaningful only while
  ``STATUS[0]`` (aligned) is set. The latency of each symbol from its issue
  does not change.
* A branch enabled while its demodulator is still in reset costs nothing
  until the reset ends, and then joins at its first marker. If it leads the
  sum and its reset ends just after its own marker has passed, the sum waits
  for the next one and gives the branch up.
* A branch that lags by d symbols and is enabled in the d symbols between a
  marker of the sum and its own marker of the same frame holds a marker that
  the sum has passed. It releases that marker with one time-out and joins at
  the next marker of the sum, one frame late. ``BRANCH_EN[b]`` stays 1
  throughout.
* A join that is given up shows as ``BRANCH_EN[b]`` reading 0 and TIMEOUT
  advanced by one. This happens mostly when the branch sends no marker. The
  branches of the sum are then left with about 200 entries in their buffers,
  which drain at about one entry in 93 symbols, about 1.1 ms for 200. Until
  they have drained, a leading branch whose lead and the remaining entries
  add up to more than 200 is given up again at the next marker of the sum.
  If it held its marker, it releases it first, and TIMEOUT advances by two.
  Such a branch should be enabled again only after the drain.
* TIMEOUT also counts held markers released during a search, while not
  aligned or while a branch is joining, which leave the branch enabled.
* Every snapshot of every lane is marked invalid when the sum goes on
  without a disabled branch, and a switch while the branch is out marks
  none of its taps valid. A switch restores only when the lanes with a valid
  snapshot of the new profile are exactly those that stay in the sum, and
  otherwise rescales every lane from its own taps. After a branch leaves or
  rejoins, a switch to a profile rescales until a switch from that profile
  has saved it again, so software need not order switches and enables.
  ``STATUS[15:8]`` shows a profile's bit while any lane holds a valid
  snapshot of it, and a bit at 1 does not promise a restore. A branch reset
  or another fault leaves the snapshots valid.
* The first switch after a leave marks no snapshot valid, whether the
  branch has rejoined by then or not, because the old profile's taps were
  adapted with the branch that left. Later switches mark theirs as usual. A
  leave in the three slots in which a switch's updates are dropped is the
  exception, and the next switch after it marks its snapshot valid. An
  outage with no switch in it therefore costs the first restore after the
  join.

Test
----

The block has full scan with eight chains. All flops are scan flops, and
the tester clock enters on ``clk_core``. While ``test_mode`` is 1 the bclk
muxes select ``clk_core`` and the clk_axi gate is held open. In shift,
``scan_en`` opens every other clock gate as well, and the tester clock
reaches all flops and SRAM clock pins. In capture a flop behind a gate takes
the pulse only when the enable of its gate is set, from the chain flops and
the inputs. Chain n runs from ``scan_in[n]`` to ``scan_out[n]`` without
inversion.

==================  ====  ==================  ==================  ======================
port                dir   functional          shift               capture
==================  ====  ==================  ==================  ======================
``test_mode``       in    0                   1                   1
``scan_en``         in    0                   1                   0
``clk_core``        in    137.5 MHz           tester clock,       tester clock, 40 ns
                                              25 MHz              period
``scan_in[7:0]``    in    not read            chain data          held through the pulse
``scan_out[7:0]``   out   follows the last    chain data          strobed before the
                          flop of its chain                       pulse
``rst_n``           in    reset               held high           set by the pattern,
                                                                  held through the pulse
``rst_b<b>_n``      in    branch reset        held high           set by the pattern,
                                                                  held through the pulse
``bclk<b>``         in    branch clocks       not used            not used
other inputs        in    functional          held                set by the pattern,
                                                                  held through the pulse
``clk_axi_out``     out   clk_core / 2        tester clock        tester clock
==================  ====  ==================  ==================  ======================

In test mode each reset synchronizer passes its raw reset port. A pattern
then controls the resets directly, and a shifted value cannot reset a
domain.

=====  =====  ===========  ==============  ============  =============
chain  flops  spare flops  lockup latches  from          to
=====  =====  ===========  ==============  ============  =============
0      625    2            2               scan_in[0]    scan_out[0]
1      625    12           0               scan_in[1]    scan_out[1]
2      625    6            2               scan_in[2]    scan_out[2]
3      626    8            0               scan_in[3]    scan_out[3]
4      625    6            0               scan_in[4]    scan_out[4]
5      625    6            2               scan_in[5]    scan_out[5]
6      625    8            2               scan_in[6]    scan_out[6]
7      625    6            0               scan_in[7]    scan_out[7]
=====  =====  ===========  ==============  ============  =============

The chains are those of the final layout, 5,001 flops and 8 lockup latches,
read by the chain script of the project and shifted through in a simulation
of the final netlist (scan flush). The flops include the 54 spare flops,
which shift like the others. A lockup latch adds no shift cycle, so a full
load or unload takes 626 pulses, the length of chain 3.

Each tester step has an SDC.

==========  ===================================  =========  =======  ===============================
step        SDC, at each corner                  test_mode  scan_en  clocks
==========  ===================================  =========  =======  ===============================
functional  ``singida_dc_func_<corner>.sdc``     0          0        clk_core, clk_axi, clk_axi_out,
                                                                     bclk0 to bclk3
shift       ``singida_dc_shift_<corner>.sdc``    1          1        clk_scan, 40 ns, on clk_core
capture     ``singida_dc_capture_<corner>.sdc``  1          0        clk_scan, 40 ns, on clk_core
==========  ===================================  =========  =======  ===============================

Shift:

* Set ``test_mode`` and ``scan_en`` to 1, and hold ``rst_n`` and the branch
  resets high. The other functional inputs may take any value, and the
  bclk ports are not used.
* Pulse ``clk_core`` at up to 25 MHz. The shift SDC lets ``scan_in``
  change from a clock edge until 10 ns after it, and holds ``scan_out``
  steady from 10 ns before the next edge until that edge, and the tester
  strobes it in that window. Both windows count from the clock at the
  registers of the block.

Capture:

* Stop ``clk_core`` low and set ``scan_en`` to 0, with ``test_mode`` kept
  at 1. The ``scan_en`` tree has no timing in any SDC, since each mode holds
  it by case analysis. With the case analysis taken off, we measured its
  longest path, from the port to the scan enable of a flop, at 6.29 ns at
  the slow corner and 2.37 ns at the fast corner (session), and one shift
  period between the change and the next pulse is enough.
* Set the functional inputs, the resets and ``scan_in``, strobe the outputs,
  and give the capture pulses. The capture SDC bounds each path from an
  input to 7.27 ns and each path to an output to 7.27 ns from its register,
  both without clock latency, and checks no hold on them, because the
  tester holds the inputs through the pulse. The tester must therefore set
  the inputs at least 7.27 ns before a pulse, and strobe the outputs no
  sooner than 7.27 ns plus the insertion delay (see Clocks) after one.
* Set ``scan_en`` back to 1 with the clock stopped, and shift out.

The capture SDC times the crossings of the functional mode as paths within
one clock, since all flops then run on clk_scan. Sign-off met hold in
capture with at least +0.068 ns at the fast corner (sign-off). The capture
hold report of the project finds the same worst slack, at an address input
of coefficient bank 0, and +0.075 ns at the worst of the crossings, the
first stage of the write pointer synchronizer of branch 3 (capture hold
report).

SRAM pins tied inside
---------------------

The eight ``RM_IHPSG13_2P_256x32_c2_bm_bist`` SRAMs use port A to write and
port B to read. Their other pins are tied inside the block through tie cells
(``sg13g2_tiehi``, ``sg13g2_tielo``), and none reaches a block pin. The tie
cells are shared between neighbouring pins of one SRAM, up to eight pins
within 20 um of each other on one cell, and the sharing is kept through
placement. The 2,056 tied SRAM pins hang on 420 tie cells. Another 17 tie
cells hold constant inputs of flops and lockup latches, 4 drive the AXI
response outputs (``s_axi_bresp``, ``s_axi_rresp``), which are always 0, and
135 belong to the spare groups (final DEF).

=======  ======================================================  ================================
value    pins                                                    why
=======  ======================================================  ================================
1        ``A_DLY``, ``B_DLY``                                    the delay setting that the kit's
                                                                 datasheet asks for
all 1    ``A_BM[31:0]``, ``B_BM[31:0]``                          all bits of a word are written
0        ``A_BIST_EN``, ``B_BIST_EN``                            the functional ports are in use
0        the other BIST inputs of both ports (``A_BIST_CLK``,    not used
         ``_MEN``, ``_WEN``, ``_REN``, ``_ADDR``, ``_DIN``,
         ``_BM`` and those of port B)
0        ``A_REN``                                               port A only writes
0        ``B_WEN``, ``B_DIN[31:0]``                              port B only reads
0        ``A_DIN[31:28]`` of the branch buffers, ``A_ADDR[7]``   bits that the RTL holds at 0
         and ``B_ADDR[7]`` of the coefficient banks
open     ``A_DOUT[31:0]``                                        port A only writes
=======  ======================================================  ================================

The block has no BIST port, and the chip cannot run a memory BIST on these
SRAMs. They are not on the scan chains. Their clocks run in shift and
capture, and their enables come from chain flops. Their contents are
therefore random after a shift, and a test pattern must treat their read
data as unknown unless it writes them first.

What the views leave out
------------------------

* The Liberty views model the functional mode only. They leave out the
  exceptions written with ``-through`` or ``-to``, and time ``rst_n``, the
  branch resets and ``scan_out`` as ordinary ports (see Constraints and
  views).
* The Liberty views give ``clk_axi_out`` as a combinational copy of
  ``clk_core``, without the division by 2 (see Clocks).
* The SRAMs are black boxes to the DRC and LVS of sign-off, which check these
  cells of the kit at their edge only.
* Density was not checked, and the kit's extra DRC rules were not run.
* The static IR drop assumed ideal supplies on the TopMetal1 pins. No dynamic
  drop, current density or electromigration was judged.
* The power figure is for the typical corner only, and leaves out glitches.
* The final netlist was proved equal to the synthesized one. The synthesized
  netlist was proved equal to the RTL except at 697 of 17,381 compare points,
  which rest on 64 random runs of 20,000 cycles. Both comparisons held
  ``scan_en`` and ``test_mode`` at 0 and left out ``scan_out``.
* The slow and fast SPEF are the kit's nominal extraction with the
  capacitance scaled by 1.12 and 0.88.

Releases
--------

Each release is a commit of the project, and the run records (``runs/``)
hold the sign-off run and the figures of every release. ``make
release-1.0``, ``release-1.1``, ``release-2.0`` and ``release-2.1`` rebuild
the layout of each earlier release from its own commit and compare the DEF
with the checksum of its record.

=======  ===========  ============================================================
release  commit       content
=======  ===========  ============================================================
1.0      ``271a356``  the first layout of the block
1.1      ``e76bb70``  branch enable, as a functional ECO on release 1.0's routed
                      layout
2.0      ``29c94d4``  branch enable in the RTL with snapshot valid bits per lane,
                      27 groups of spare cells, and a new layout
2.1      ``826dc16``  the settle rule of the snapshot valid bits, laid in metal
                      alone on release 2.0's layout with 13 spare cells
3.0      ``28fd0ac``  the settle rule in the RTL, on a new layout of every layer
                      with release 2.0's outline, pins, floorplan, power grid and
                      spare groups, every spare cell unused again
=======  ===========  ============================================================

Release 3.0 is the one described in these notes. For the chip it changes
the following against releases 2.0 and 2.1:

* The outline, the pin shapes and centres, the pin order and the supply
  stripes are those of release 2.0, so the block takes the same place in
  the chip (see Outline and pins).
* Every other view is new, since every layer was laid out again: the GDS,
  the netlist, both Liberty views, both SPEF files, the six SDCs and the
  antenna data of the LEF. The SDCs take their reference registers from
  the new layout, so the views of one release must be used together.
* The clock trees were built with the slow corner alone (Release 3.0 layout,
  The gated launch branch). The mean insertion delay of clk_core is
  1.502 ns at the slow corner and 0.661 ns at the fast one, 0.04 ns and
  0.01 ns below release 2.0's (sign-off of each release), and the chip must
  balance to the figures of Clocks.
* At the ports and registers release 3.0 behaves as release 2.1. Under the
  settle rule the first switch after a branch leaves the sum marks no
  snapshot valid, and ``STATUS[15:8]`` reads as Driving the enables gives
  it. With ``BRANCH_EN`` held at 0xF nothing differs from release 2.0. The
  twelve bench runs at the base grade give release 2.1's logs line for line
  (Release 3.0 bench).
* The constraints, the project's scripts and sign-off carry a base and a
  fast speed grade (see Speed grades). Release 3.0's layout is signed off
  at both, with +0.117 ns of setup at the slow corner at the fast grade
  (Fast grade sign-off). The views carry the SDC files of both grades.

Release 2.1 moved nothing that the chip sees. Its LEF and pin-order views
are those of release 2.0 byte for byte, and its timing views differ from
release 2.0's by at most 6 ps. At the ports and registers it differs from
release 2.0 only after a branch leaves the sum by its enable.

Sources
-------

==============  ============================================================================
source          what was run
==============  ============================================================================
sign-off        ``make signoff`` in a clean checkout of commit ``28fd0ac``, which ran
                synthesis, every layout stage to the routed ECO (final DEF of sha256
                ``ef5f11a0...``) and ``signoff run signoff/singida_dc.toml`` on that
                layout. It ran the modes func, shift and capture at the slow, typical
                and fast corners and passed, with the figures of its report (Release 3.0
                sign-off)
views           the views that the same run wrote from that layout and the parasitics
                of its sign-off. Release 2.0's LEF view and pin order file, against
                which Outline and pins compares them, are those written from release
                2.0's layout (final DEF of sha256 ``9dba4cd2...``)
skew report     the project's clock skew script on that layout with the parasitics of
                that sign-off run, in the same run, functional and shift modes
gate-enable     the project's clock gate enable script in the same run, on that layout
report          and its sign-off parasitics
gating census   our run of the project's clock-gating census on the register record of
                that run's synthesis, with the spare cells of its final DEF
capture hold    the project's capture hold script in the same run, on that layout and
report          its sign-off parasitics
scan flush      the chain script and the shift simulation of the final netlist in the
                same run
bench           the ``reset_core`` run of the testbench within that sign-off run
final DEF       our count of cells and nets in the final DEF of that layout, and our
                trace of each clock gate's test enable back to its port
session         our OpenROAD sessions on the final DEF of that layout, with that run's
                sign-off parasitics and the functional SDC of ``28fd0ac``, one corner a
                session, clocks propagated
fast grade      ``signoff run signoff/singida_dc_fast.toml --release`` at ``16a573a`` on
                the same layout rebuilt from ``a9112f7`` (equal DEF checksum), which
                passed, and ``make signoff-fast`` at ``1fdb0cb``, whose sign-off and
                timing scripts at that grade passed (Fast grade sign-off)
==============  ============================================================================
