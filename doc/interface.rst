Singida-DC interface
====================

This note gives what is seen at the ports and in the registers of
``singida_dc``, for integration and for verification. Timing figures are at
the slow corner. Cycle numbers and the arithmetic are those of the plan.

Ports
-----

Branch b is one of 0 to 3, from north to south on the west edge.

=====================  ====  =========  ===========  ====================================================
port                   dir   width      clock        meaning
=====================  ====  =========  ===========  ====================================================
bclk<b>                in    1                       recovered branch clock, 34.0 MHz +-300 ppm
rst_b<b>_n             in    1          async        branch reset, low active, at least one bclk period
b<b>_i, b<b>_q         in    10         bclk<b>      symbol, two's complement
b<b>_tag               in    3          bclk<b>      modulation profile of the symbol
b<b>_sof               in    1          bclk<b>      first symbol of a frame
b<b>_valid             in    1          bclk<b>      a symbol is offered at this edge
clk_core               in    1                       137.5 MHz core clock; clk_scan in shift mode
rst_n                  in    1          async        block reset, low active
out_i, out_q           out   10         clk_core     equalized combined symbol v
out_decision           out   8          clk_core     {q_index, i_index}
out_tag                out   3          clk_core     profile of the symbol
out_sof                out   1          clk_core     first symbol of a frame
out_valid              out   1          clk_core     one cycle for each symbol
clk_axi_out            out   1                       clk_axi, 68.75 MHz, the AXI interface clock
s_axi_*                      see below  clk_axi_out
scan_en                in    1                       scan shift enable
test_mode              in    1                       test mode: clock muxes, reset bypass
scan_in                in    8          clk_scan     chain inputs
scan_out               out   8          clk_scan     chain outputs
=====================  ====  =========  ===========  ====================================================

Branch inputs
~~~~~~~~~~~~~

Every input is registered at each rising edge of its bclk. A symbol is
offered at an edge where ``valid`` is high, so a branch may offer one symbol
every bclk cycle. The modem offers one every two cycles on average, at most
17.0051 MBd. ``sof``, ``tag``, ``i`` and ``q`` are read only with ``valid``.
The input delay is 2.0 ns minimum and 13.1 ns maximum to the branch's own
clock.

A branch's tag must be the same on every symbol of a frame. A frame is at
least 400 symbols long, and the skew between any two branches is at most 192
symbols on every symbol, bursts included, so a branch may run ahead of its
average rate only by what its skew leaves below 192 symbols.

Decision outputs
~~~~~~~~~~~~~~~~

Every output is driven straight from a register. ``out_valid`` is high for
one cycle for each combined symbol, and the other outputs change only in that
cycle and hold their values until the next one. All are zero after reset.
``out_valid`` follows the issue of the symbol set by exactly 20 cycles, and
two rises are at least 8 cycles apart. The output delay is 2.9 ns to
clk_core.

AXI4-Lite
~~~~~~~~~

=============  ====  =====  ==================================================
port           dir   width  meaning
=============  ====  =====  ==================================================
s_axi_awaddr   in    12     write address, byte address
s_axi_awvalid  in    1
s_axi_awready  out   1
s_axi_wdata    in    32
s_axi_wstrb    in    4      byte enables
s_axi_wvalid   in    1
s_axi_wready   out   1
s_axi_bresp    out   2      always OKAY (0)
s_axi_bvalid   out   1
s_axi_bready   in    1
s_axi_araddr   in    12
s_axi_arvalid  in    1
s_axi_arready  out   1
s_axi_rdata    out   32
s_axi_rresp    out   2      always OKAY (0)
s_axi_rvalid   out   1
s_axi_rready   in    1
=============  ====  =====  ==================================================

All AXI ports are timed against ``clk_axi_out`` at its pin, with 7.3 ns of
input and output delay. The address bits [1:0] are ignored.

* Write: ``awready`` and ``wready`` come from registers only and are high
  while no write is under way. A beat that arrives alone is held, and its
  ready falls. The register changes at the edge where the second of the two
  beats is taken (or both together). ``bvalid`` rises one edge after the
  register changes and stays high until ``bready``. Both readies stay low from
  the write until the response has been accepted.
* Read: ``arready`` is high whenever no read data is waiting. The read data
  is registered at the edge where ``arvalid`` and ``arready`` are both high,
  ``rvalid`` rises at that edge and stays high until ``rready``.
* The read and write channels are independent. A read and a write taken at
  one edge act on the register file in this order: the read returns the value
  from before the edge, and the write changes the register at the edge.
* In reset, and until the core reset ends, ``awready``, ``wready`` and
  ``arready`` are low, and ``bvalid`` and ``rvalid`` are low. The readies rise
  at the first clk_axi_out edge after the core reset ends. A request offered
  in the first cycle after reset is taken at the second edge, and completes
  normally.
* ``clk_axi_out`` is low while the core is in reset.

Registers
---------

Every register is 32 bits wide. Unlisted addresses read as zero, and writes
to them, and to read-only registers, are ignored with an OKAY response.
Writes honour ``wstrb`` byte by byte.

====================  ===========  ======  ===========================================
address               name         access  content
====================  ===========  ======  ===========================================
0x000                 ID           RO      0x5344_4301
0x004                 CONTROL      RW      [0] ADAPT, reset 1: when 0 every update is
                                           zero;
                                           [7:4] BRANCH_EN, reset 0xF: bit b
                                           enables branch b, cleared by the block
                                           when the sum gives up waiting for
                                           branch b
0x008                 STATUS       RO      see below
0x010                 MISMATCH     RO      marker mismatches at commit, of the
                                           branches in the sum
0x014                 SEQGAP       RO      sequence gaps at commit, of the branches
                                           in the sum
0x018                 TIMEOUT      RO      held markers released above occupancy
                                           200, and joining branches given up at
                                           a marker set
0x01C                 SWITCHES     RO      profile switches
0x020 + 4b            OVERFLOW<b>  RO      symbols dropped by writer b
0x030 + 4b            BRESET<b>    RO      assertions of rst_b<b>_n seen by the core
0x040                 SETS         RO      sets issued, 32 bits, wrapping
0x100 + 0x10p         GAIN<p>      RW      [11:0] gain g of profile p, reset 0x100
0x104 + 0x10p         SLICE<p>     RW      [8:0] half spacing h, reset 0x020;
                                           [13:12] modulation (0 QPSK, 1 16-QAM,
                                           2 64-QAM, 3 256-QAM), reset 0
0x108 + 0x10p         STEP<p>      RW      [7:0] step size mu, reset 0
0x10C + 0x10p         TAPSHIFT<p>  RW      [2:0] tap shift, reset 0
====================  ===========  ======  ===========================================

p is the profile, 0 to 7. The counters at 0x010 to 0x03C are 16 bits, count
up from zero after ``rst_n``, stop at 0xFFFF and are read-only. A counter read
in the same cycle as it counts returns the value from before that count. The
bits above each field read as zero.

STATUS:

=====  ==========================================================
bits   content
=====  ==========================================================
0      aligned
1      banks ready (initialization done)
6:4    current profile
15:8   snapshot valid, bit 8 + p for profile p, the OR of the four
       lanes' bits of that profile: 1 while at least one lane holds a
       valid snapshot of profile p. A 0 means that a switch to p will
       rescale every lane, and a 1 does not mean that it will restore.
       With ``BRANCH_EN`` at 0xF the lanes agree, and a switch to p
       restores exactly when the bit is 1. The field clears when a lane
       becomes stale, as when a branch leaves the sum by its enable, and
       no save sets a bit again until the dropped updates of a switch
       have ended after that. The save of the first switch after a leave
       therefore sets none, unless the leave falls inside the dropped
       updates of the switch before it (plan, Snapshot valid bits and
       Settle rule).
19:16  branch b in reset, as the core sees it
23:20  branch b is enabled, outside the sum, and holds a start of
       frame at its head (while not aligned or joining), from the cycle
       after the write that enables it. In the first core cycle in which
       a branch reset is seen, the bit still shows the held marker, which
       the reset empties at the end of that cycle.
27:24  IN_SUM: branch b is in the sum, as the deskew decided at its
       last decision edge. Zero while not aligned.
=====  ==========================================================

Branch enable
-------------

Software takes branch b out of the sum by writing 0 to ``BRANCH_EN[b]`` and
puts it back by writing 1. The plan gives the rules in its section
Alignment. At the registers and ports they are seen as follows.

=====================  ==============  ==========================================
``BRANCH_EN[b]``       ``IN_SUM[b]``   state of branch b
=====================  ==============  ==========================================
0                      0               disabled, its sample in every set is zero
1                      0               joining, from the first decision edge
                                       after the write
1                      1               in the sum
0                      1               in the sum until the next decision edge,
                                       after a write of 0, and its head is kept
                                       until then
=====================  ==============  ==========================================

* A write of ``BRANCH_EN`` takes effect at the first decision edge (the last
  edge of a slot) after the edge at which the register changes. Decision
  edges are edges of ``clk_axi_out``, so a write taken two core cycles before
  one is the last that it sees. ``IN_SUM`` changes at decision edges, and
  when alignment drops.
* Disabling a branch of the sum changes the values of the decisions. If it was
  the latest branch of the sum, ``out_valid`` then rises once a slot until the
  others' lead on it has drained (plan, Joining). Lane b's share of the output
  is zero from the eighth set committed under the write. Disabling the last
  branch of the sum drops alignment (``STATUS[0]``), and the output stops
  until the enabled branches align.
* A joining branch enters the sum at the first set of the sum that carries a
  start of frame while the branch holds its own. ``out_valid`` can pause
  while the sum waits for it, for as many symbols as the branch lags, and
  each symbol still leaves 20 cycles after its issue. The decision of the
  join set leaves 28 cycles after the decision edge that sets ``IN_SUM[b]``.
* The sum waits for a joining branch without a marker, such as one that lags
  the sum, only if the branch is out of reset and the entries popped from its
  buffer since its last marker, plus its occupancy in slot cycle 6, are at
  least 200. A branch in reset, or one whose marker of the frame has just gone
  by, is passed over with no pause and no time-out.
* If the sum gives up waiting, TIMEOUT counts one for each branch that it
  waited for, and its ``BRANCH_EN`` bit is cleared at that decision edge. A
  read taken at a later edge returns the bit at 0 and TIMEOUT advanced.
* With no branch enabled nothing aligns, and ``out_valid`` stays low.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - AXI read and write in one edge, same register
     - the read returns the old value
   * - counter read in the cycle it counts
     - the old value, and the count shows at the next read
   * - write of GAIN, SLICE or STEP of a set's profile while the set is in
       the pipeline
     - the set uses the new value if it enters the stage after the write edge
   * - write of TAPSHIFT at or after a switch commit
     - used from the next switch on
   * - any write during reset
     - not taken (ready is low)
   * - symbol offered in the first two bclk edges after rst_b<b>_n or rst_n
       rises
     - ignored, and the symbol at the third rising edge is the first one
       accepted
   * - symbol offered while the buffer is full
     - dropped and counted, and the sequence advances. The overflow drops
       alignment only for a branch in ``IN_SUM``, at once if its
       ``BRANCH_EN`` bit is 1 in that cycle, and otherwise at the next
       decision edge if the branch is still in the sum there. A disabled
       branch drains faster than any branch delivers, and in reset its
       writer accepts nothing, so it overflows only with a buffer that was
       full when it was disabled.
   * - STATUS read at the edge where ``IN_SUM`` changes
     - the value from before the edge
   * - STATUS read while a reset or an overflow of the sum drops alignment
     - ``STATUS[0]`` and ``IN_SUM`` clear at the edge that ends the first
       core cycle in which the fault reaches the core. A read registered at
       that edge returns them still set, with the branch's in-reset bit
       already set for a reset, and a read at the next ``clk_axi_out`` edge
       returns them clear.
   * - ``BRANCH_EN`` write in the slot of a commit
     - A write at an edge before the slot's decision edge is used for the set
       committed at that decision edge. A write at the decision edge itself is
       used one slot later. A set already staged or issued keeps its samples
       and vote.
   * - ``BRANCH_EN`` write during a profile switch
     - The switch keeps what was latched at its commit, including its
       choice of restore or rescale, which is the same for every lane. A
       branch disabled by the write is saved with the other lanes, and its
       sample is zero from the first set committed under the write. Every snapshot bit, of every
       lane, clears one core cycle after the decision edge at which the
       branch leaves the sum. If that is the edge that ends the save slot,
       the clear removes the bits that the save sets there. A branch enabled
       by the write joins by the usual rules, and its tag counts in the vote
       of its join set. If that set is a switch set, lane b reads zero taps
       in the switch slot in place of the restored or rescaled ones, the
       save sets no bit of lane b, and none of the other lanes unless a
       switch has ended its dropped updates since lane b became stale
       (plan, Settle rule). The switch restores only if the bits of the
       new profile name exactly the other lanes of the set.
   * - STATUS read while snapshot bits change
     - A save that sets bits sets them at the decision edge that ends the
       save slot, and every bit clears one core cycle after a decision edge
       at which a lane becomes stale. A read registered at an edge returns
       the bits from before that edge, so the read at the decision edge
       shows neither and the read one clk_axi cycle later shows both. A bit
       that a save sets and a clear removes in those two cycles never
       shows.
   * - ``BRANCH_EN`` write while the branch is in reset
     - A write of 0 disables the branch, whose reset then no longer blocks
       alignment. A write of 1 makes the branch joining, and its reader keeps
       discarding while in reset. The sum's marker sets pass it over while it
       is in reset, with no pause and no time-out. Once out of reset it joins
       at its first marker, and the sum waits for that marker if the branch
       lags. While not aligned, an enabled branch in reset blocks alignment.
   * - ``BRANCH_EN`` write of 0 and then 1 for a branch of the sum, both
       taken before the same decision edge, the second at D-2 at the latest
     - The branch stays in the sum untouched. No head is popped and no set is
       lost. If the branch was reset or overflowed while the write of 0 was
       in effect, alignment drops at that decision edge instead, no set is
       committed there, and the reset or overflow is counted as usual.
   * - ``BRANCH_EN`` write of 0 for a branch of the sum taken at D-2, and a
       fault of the sum or a failed check at D
     - The fault wins. Alignment drops and no set is committed. The
       disabled branch leaves the sum by the drop, so its lane keeps its
       taps and the snapshot bits stay. It becomes stale, and every bit
       clears, at the set that aligns the others without it.
   * - ``BRANCH_EN`` write of 1 for a branch whose marker has just passed its
       port, ahead of the sum
     - The branch is passed over at the sum's marker set with no pause and no
       time-out, and joins one frame later.
   * - ``BRANCH_EN`` write of 1 for a lagging branch between a marker set of
       the sum and the branch's own marker of that frame
     - The branch holds a marker that the sum has passed and releases it at
       200 entries, which counts one time-out. The sum's next marker set
       waits for the branch, which joins there, one frame late.
   * - joining branch's start of frame at its head at the decision edge where
       a branch of the sum passes 200 entries
     - The branch joins, and no time-out is counted.
   * - last branch of the sum disabled, or a fault of the sum, while the sum
       waits for a joining branch
     - No set is committed, alignment drops and no branch is given up. The
       joining branches keep their ``BRANCH_EN`` bits and align by the rule
       for the unaligned state.
   * - ``CONTROL`` write with byte 0 strobed at the edge where the block clears
       a ``BRANCH_EN`` bit
     - The write wins, and its byte 0 is taken whole. The time-out is counted
       either way, and a branch left enabled by the write makes the next
       marker set wait for it again. A write without byte 0 leaves the clear
       in effect.
