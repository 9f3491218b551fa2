Clock gating in synthesis
=========================

The requirements ask for clock gating throughout. The first synthesis of the
full design (COEF_W 12) inferred no gate at all, and the log said that no
enable could be taken. The only gate was the one that the RTL instantiates
for clk_axi.

Cause
-----

Every register clears through a reset synchronizer whose output passes the
test-mode bypass, so each clear depends on ``test_mode``, ``rst_n`` and the
synchronizer flops. Synthesis counts such a clear as untimed when
``test_mode`` has no input delay, case analysis alone being not enough, or
when the delay bound on the reset ports also covers the core reset
synchronizer. An enable read from a register behind an untimed clear keeps
its multiplexer, and in this design every enable comes from such registers.
Small cut-down designs showed that either condition alone blocks every gate,
and that the register policy, the logic form of the bypass and the case
analysis make no difference.

Fix
---

The functional constraints give ``test_mode`` an input delay on clk_core
(case analysis still holds it at 0), and the delay bound on the reset ports
now ends at the branch reset synchronizer stages. rst_n into the core
synchronizer becomes an ordinary recovery path of clk_core, under the
existing hold false path. The Gray pointers are kept out of gating, so that
each bus stays on one clock branch.

=============================  ===========  ===========
COEF_W 12                      before       after
=============================  ===========  ===========
instances (8 SRAMs included)   37,902       33,571
registers                      4,886        4,886
clock gates                    1            275
registers behind a gate        337          2,423
standard cell area (µm²)       554,077      522,939
worst slack, synthesis (ns)    −0.983       −1.097
=============================  ===========  ===========

The synthesis estimate is with ideal clocks and before any repair; the placed
design met timing (see the layout record). Equivalence of the gated netlist
with the RTL was proved, and the register test of the bench passed on the
RTL and on both netlists.

Left ungated
------------

* The AXI slave and register file on clk_axi: synthesis gates them only when
  clk_axi is not a generated clock on the output of the RTL's gate.
* Enables that read a synchronized branch reset or overflow event (the
  deskew staging register, the overflow and reset counters, the profile
  switch registers), about 379 bits, and the branch writers, whose clears
  come from synchronizers under the delay bound.
* 122 bits in groups of fewer than four.
