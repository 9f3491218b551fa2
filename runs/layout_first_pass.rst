First pass from placement to GDS
================================

The layout of COEF_W 12 with the inferred clock gates went from synthesis to
a routed GDS in eight runs, each restarting from the stage that changed.
Every stage ran with 8 threads and repeated exactly: two runs from the same
inputs gave the same final DEF. A run from synthesis to the routed ECO takes
six minutes.

The table gives the last of these runs, at the commit that added the
sign-off configuration's crossings and scan entries, with setup at the slow
corner and hold at the fast corner in each of the three modes.

================  ==========  =========  =========  =========  ========  =====  ===========
stage             func        func       shift      capture    overflow  DRC    area (µm²)
                  setup (ns)  hold (ns)  hold (ns)  hold (ns)  (edges)
================  ==========  =========  =========  =========  ========  =====  ===========
placement         +0.65       −0.65      –          –          –         –      1,407,559
clock tree        +0.75       +0.09      +0.10      +0.10      –         –      1,433,788
global route      +0.80       +0.07      +0.08      +0.08      1 (a)     –      1,437,908
detailed route    +0.79       +0.08      +0.07      +0.07      –         0      1,437,919
routed ECO        +0.79       +0.13      +0.13      +0.13      –         0      1,443,208
================  ==========  =========  =========  =========  ========  =====  ===========

Setup WNS and TNS were 0 at every stage. Placement uses ideal clocks, and the
tree stage's figures come from placement wires, the route stages' from
extracted ones.

(a) One Metal2 gcell edge in the deskew channel one track over the reduced
capacity of the layer adjustment, with free tracks left on the layer. The
router then finished with no violation.

Placement holds the hold misses into the SRAM inputs (−0.65 ns at DIN) that
the delay cells after the tree remove. The routed design has 42,169 cells
and 261,103 fillers at 59% utilization. In the run before, the census was
31,873 logic cells, 4,886 scan flops, 2,089 ties, 1,298 hold buffers, 1,026
tree cells, 418 antenna diodes, 275 clock gates, 37 SRAM clock delay buffers,
8 spine cells, 8 lockup latches and 8 SRAMs.

Clock trees
-----------

The first tree used the tool's defaults. It copied the clk_axi gate four
times (the copies carry clk_core, not clk_axi), clocked the SRAMs 0.4 to
0.7 ns early and left clk_core with 1.43 ns of skew. Gate copying is now off,
the skew is bounded, the leaves are clustered by eight to respect the
fanout limit of the library, and after the tree each SRAM clock pin gets two
or three small buffers until it lands within half a buffer of the mean of
its clock's flops.

The first scan spine, a chain of buffers every 300 µm along the north edge
and the west margin, landed the bclk trees 0.22 to 1.14 ns after the
clk_core leaves, the fault of DR-6 again. The spine now starts with one
strong buffer at the port, runs as a trunk on Metal4 and Metal5 down the
deskew channel, and feeds each mux by a leg buffer, trimmed until the tree
below lands on the clk_core mean. In shift, the bclk leaves of the signed-off
layout land between 1.457 and 1.690 ns at the slow corner, within 0.1 ns of
the clk_core leaves (1.555 to 1.758 ns), against 0.3 ns.

The own skew report on the signed-off layout, with the sign-off parasitics
(``runs/signoff_run.rst``), at the slow corner:

================================  ========  ===================
clock                             skew ns   insertion ns, max
================================  ========  ===================
clk_core                          0.203     1.758
clk_axi                           0.047     1.723
bclk0 to bclk3                    0.037 to  0.994
                                  0.098
all flops and SRAM pins in shift  0.300     1.758
================================  ========  ===================

Misses found by sign-off runs
-----------------------------

* The first routed layout failed the port buffer check: the scan_in ports
  reached their first chain flop with no buffer, because they had no load
  when the ports were buffered. Stitching now buffers each scan_in port.
* The next failed the port buffer check on rst_b0_n and the scan inputs, and
  shift hold by −0.027 ns at scan_in[0]: timing repair had taken port
  buffers out. Port buffers are now kept after the tree, and hold is
  repaired in the shift and capture modes as well as in func.
* The flow check found the eight lockup latches with their supply pins on
  no net. Stitching now connects them.

The final layout passed the sign-off timing and electrical checks (setup
+0.745 ns in func at the slow corner, hold +0.121 ns at the fast corner)
and the layout checks of placement, macros, grid, routing, antennas and
clocks (clock slew 64 ps against 150 ps).

Not run in these passes
-----------------------

KLayout's DRC and LVS decks and the stricter antenna deck were left to the
full sign-off run.
