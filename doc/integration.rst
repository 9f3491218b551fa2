Singida-DC integration notes
============================

Singida-DC is delivered as one hardened block, ``singida_dc``, with no level
below it. The chip sees its ports as the interface note gives them, its
timing through the block's Liberty views, and its outline and pins through
the block's LEF. These notes give what the chip must provide and what it gets.

Placement at the chip
---------------------

* The block sits with its west edge toward the four branch demodulators and
  its east edge abutting the FEC decoder. Branch ports are on the west edge
  in branch order from north to south, decision outputs on the east edge, and
  AXI, clocks, resets and scan on the north edge.
* Signals use Metal1 to Metal5 inside the block. The block's supply pins are
  TopMetal1 stripes running north to south. TopMetal2 belongs to the chip,
  which connects VDD and VSS from it onto those stripes.
* The pin order file lists every port by edge in the order of its position.

Clocks
------

=========  ==========  ==================================================
clock      period ns   what the chip provides
=========  ==========  ==================================================
clk_core   7.2727      137.5 MHz from the modem synthesizer, north edge
bclk0..3   29.40       each branch's recovered clock, west edge, 34.0 MHz
                       within 300 ppm
=========  ==========  ==================================================

clk_axi is made inside the block from clk_core and leaves on
``clk_axi_out``. The AXI master must time its interface against
``clk_axi_out`` at the pin, with 7.3 ns of input and output delay on each
side. The branch clocks are asynchronous to each other and to the core, and
need no phase relation at the chip.

In scan, ``test_mode`` and ``scan_en`` are 1, the tester clock enters on
``clk_core`` at 25 MHz, and every flop of the block, the branch domains
included, shifts on it. The eight chains run from ``scan_in[7:0]`` to
``scan_out[7:0]``.

Resets
------

* ``rst_n`` resets the whole block asynchronously, and its release is
  synchronized into each domain. The core and AXI logic leave reset at the
  second clk_core edge after it rises, and each branch writer at the second
  edge of its bclk.
* ``rst_b<b>_n`` resets branch ``b`` alone. Its buffer is flushed, the
  alignment is dropped and rebuilt, and the taps of every lane are kept. The
  minimum pulse is one bclk period, and the first symbol accepted after it is
  the one at the third bclk edge after release.
* In scan, ``rst_n`` and the branch resets must be held high. Each reset synchronizer passes its raw
  port in test mode, so a scan pattern controls the resets directly.

Constraints and views
---------------------

The constraints come in one SDC for each mode, arranged by clock and
interface. ``func`` times the functional clocks and ports, and ``shift``
times the chains at 25 MHz with every tree on the test clock. The project's
SDCs count port budgets from the mean clock arrival at the registers, which
a helper of the sign-off tooling finds on the built tree. The hand-off SDCs
are written from them on the final layout, with that register's clock pin as
a plain reference pin, so that they need nothing outside themselves. The
reference registers are those of the slow corner. The Liberty
views are written at the slow and fast corners, each from a timing run with
only that corner loaded. Their SDC carries no driving cells, so that the chip
adds its own.

The Gray pointer report lists, for each of the eight pointer buses, the
spread of the bit arrivals at the synchronizer and the largest delay, at both
corners, against 1.0 ns and 7.27 ns.

All views are built by the Makefile from a clean checkout, and the README
lists the targets and what is still open.
