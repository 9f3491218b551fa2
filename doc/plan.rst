Singida-DC plan and specification
=================================

Singida-DC is the diversity combiner of the backhaul modem. It takes four
branch symbol streams, each on the clock recovered by its own demodulator,
aligns them on their frame markers, equalizes each branch with an 8-tap
complex LMS filter, sums the branches, scales the sum by the profile gain and
slices it for the FEC decoder. One combined symbol leaves every 8 core cycles
at most (17.19 MBd at 137.5 MHz), which is above the 17.0 MBd line rate.

The block is one flat level, ``singida_dc``, in IHP SG13G2 with eight
``RM_IHPSG13_2P_256x32_c2_bm_bist`` two-port SRAMs. This note is the
specification that the RTL, the reference model and the testbench are written
from. Ports and registers are in the interface note, and integration details
are in the integration note.

This note specifies release 3.0, a new layout of the function of release
2.1. The integration note lists the releases.

Data path
---------

We use these units. Every unit is clocked by ``clk_core`` except where the
table says otherwise.

========================  ======  ===========  ==============================================
unit                      copies  clock        content
========================  ======  ===========  ==============================================
branch_writer             4       bclk b       input registers, sequence count, write pointer
                                               (binary and Gray), full check, overflow toggle
EB (sram_2p_256x32)       4       A: bclk b,   elastic buffer, one entry per symbol
                                  B: clk_core
branch_reader             4       clk_core     read pointer, write-pointer synchronizer, head
                                               register, occupancy, branch-reset flush
deskew                    1       clk_core     slot counter, alignment, branch states,
                                               staging register, tag vote, sequence check,
                                               event counters
equalizer                 4       clk_core     11-sample delay line, filter multipliers,
                                               update multipliers, bank controller
bank (sram_2p\_...)       4       clk_core     two working copies and eight snapshots
combiner                  1       clk_core     branch sum, profile gain, rounding, pad stages
slicer                    1       clk_core     decision, error, step-scaled error
profile_ctrl              1       clk_core     switch detection, snapshot state, bank commands
axi_slave, register_file  1       clk_axi      AXI4-Lite slave and registers
========================  ======  ===========  ==============================================

Number formats
~~~~~~~~~~~~~~

All values are two's complement unless named unsigned. ``>>>`` is an
arithmetic shift right (rounding toward minus infinity), ``satN(v)`` clamps
``v`` to the range of an N-bit signed number, and ``COEF_W`` is the
coefficient width (12 to 16).

===========================  ===========  =============================================
quantity                     width        meaning
===========================  ===========  =============================================
sample x (I and Q)           10           as received at the port
coefficient c (I and Q)      COEF_W       value c / 2^(COEF_W-2), so 1.0 is 2^(COEF_W-2)
bank word                    32           {c_q, c_i}, each in 16 bits, sign-extended
branch output y (I and Q)    14           sat14(acc >>> (COEF_W-2))
branch sum s                 16           y0 + y1 + y2 + y3
profile gain g               12 unsigned  value g / 1024
output v (I and Q)           10           sat10((s * g + 512) >>> 10)
half spacing h               9 unsigned   constellation points at odd multiples of h
error e (I and Q)            12           sat12(p - v)
step size mu                 8 unsigned   value mu / 256
scaled error m (I and Q)     12           (e * mu) >>> 8, or 0 when adaptation is off
===========================  ===========  =============================================

The EB entry is 28 bits in the low end of a 32-bit word:
``{4'b0, seq[3:0], sof, tag[2:0], q[9:0], i[9:0]}``.

Filter and update
~~~~~~~~~~~~~~~~~

For branch b and set n the filter forms

    acc = sum over k = 0..7 of c_k * x(n-k)

with the complex product ``(c_i + j c_q)(x_i + j x_q)``. The accumulator is
``COEF_W + 14`` bits wide and never overflows. ``x(n-k)`` is the sample of the
set issued k sets before set n, so bubbles do not count.

The update of set n writes, for every tap k,

    c_k' = satCOEF_W(c_k + ((g_k + 2^(23 - COEF_W)) >>> (24 - COEF_W)))

with ``g_k = m(n) * conj(x(n-k))``, that is
``g_i = m_i x_i + m_q x_q`` and ``g_q = m_q x_i - m_i x_q``. ``c_k`` is the
value read from the bank in the same slot (see the bank schedule).

The error is the decision minus the output, so the update moves every tap
down the gradient of the squared error. The step is rounded to the nearest
tap LSB, because a floor would add a bias of half an LSB on every update
and the taps would drift at small widths. An update moves a tap only when
``|g_k|`` reaches ``2^(23 - COEF_W)``. At ``COEF_W = 12`` that is 2048, so
with full-scale samples (``|x|`` near 256) the loop settles where
``|m|`` falls below about 8, and the step size of a profile must be large
enough that the residual error of its constellation lies below that.

Combiner and slicer
~~~~~~~~~~~~~~~~~~~

The combiner sums the four branch outputs and applies the gain of the set's
profile. The slicer takes the set's profile for its modulation (QPSK, 16-,
64- or 256-QAM, so L = 2, 4, 8 or 16 levels on each axis) and half spacing h.
On each axis, with v the output value:

1. ``neg`` is the sign bit of v, and ``a = |v|`` (11 bits unsigned).
2. ``j`` is the number of ``i`` in 1 .. L/2-1 with ``a >= 2*i*h``.
3. The axis index is ``L/2 - 1 - j`` when ``neg``, else ``L/2 + j``.
4. The point is ``p = +-(2j+1)*h``, with the sign of v.
5. The error is ``e = sat12(p - v)``.

The decision is ``{q_index[3:0], i_index[3:0]}``, with the unused upper index
bits at zero for the smaller constellations. The scaled error ``m`` is formed
with the step size of the set's profile and the ``ADAPT`` bit of ``CONTROL``.

Slots and the pipeline
----------------------

A slot is 8 ``clk_core`` cycles. The slot counter starts when the core reset
ends, and runs without stopping. Slots 0 and 1 initialize the banks, and every
later slot carries one aligned symbol set or is a bubble.

We number cycles from the issue of set n. Cycle t is the clock period that
begins with rising edge t, and a register "at t" is loaded at edge t, so its
value is seen during cycle t. A bank read "at t" is the SRAM's clock edge t,
with its address set up during cycle t-1.

=====================================  ==========  ==================================
step                                   cycle       note
=====================================  ==========  ==================================
set n committed into staging           -8          one slot ahead
set n issued (deskew output register)  0           slot n starts
sample x(n) enters the delay line      1           shift only in slots with a set
bank read of tap k                     k           k = 0..7, port B
tap k in the read data register        k+1         no logic ahead of the register
filter multiplier stage 1, stage 2     k+2, k+3
accumulator after tap k                k+4         last sum at 11
branch sum s                           12
gain multiplier stages                 13, 14
rounded output v                       15
pad stages (tag and threshold set-up)  16, 17, 18
slicer stage 1                         19
decision, v and error e                20          output ports at 20
scaled error m(n)                      21
east broadcast register                22
lane register                          23
update multiplier for tap k            24+k, 25+k
update sum c_k'                        26+k
bank write of tap k                    27+k        port A
=====================================  ==========  ==================================

The latency from the deskew output to the decision ports is therefore 20
cycles for every symbol and every profile, and the slicer error to the first
coefficient write is 7 cycles. The read of tap k at cycle 24+k is the read of
slot n+3, so the update of set n is applied to the taps that slot n+3 reads.

Every stage after the accumulator loads only when the stage holds a set, so
the output ports change only with ``out_valid`` and hold their values between
sets. They are zero after reset.

Regressor index
~~~~~~~~~~~~~~~

The update multiplier of tap k samples its regressor at edge 24+k, from the
delay line as it stands during cycle 23+k. The line shifts at cycle 1 of each
slot that carries a set (edge 1, 9, 17, 25 relative to set n). So tap k uses
line entry ``s + k``, where s counts the sets in slots n+1 and n+2, and for
taps 2 to 7 also the set in slot n+3. With no bubbles taps 0 and 1 use
entries 2 and 3, and taps 2 to 7 use entries 5 to 10. The line therefore holds
11 samples (entries 0 to 10). It is cleared only by ``rst_n``.

A slot whose set n-3 does not exist (a bubble three slots earlier) applies a
zero update, so it writes back the taps that it reads.

Bank schedule
~~~~~~~~~~~~~

=================  =========================================
address            content
=================  =========================================
0x00 to 0x07       copy 0, taps 0 to 7
0x08 to 0x0F       copy 1
0x10 + 8p + k      snapshot of profile p, tap k
0x50 to 0xFF       unused, never accessed
=================  =========================================

Slot t reads copy ``t mod 2`` and writes the other copy. The reads take place
at slot cycles 0 to 7 (tap k at cycle k). The write of tap k comes 3 cycles
after its read, so the writes of slot t fall at cycles 3 to 7 of slot t and 0
to 2 of slot t+1. The traffic is the same in every slot, with a set or not.

The schedule is free of conflicts, because of the following.

* In any cycle the read names copy ``t mod 2`` (or a snapshot, see below) and
  the write names the other copy or the old profile's snapshot, so the two
  addresses differ.
* Tap k of copy C is written in slot t at cycle k+3 for k <= 4, or in slot t+1
  at cycle k-5 for k >= 5. Slot t+1 reads copy C, tap k at cycle k. The read
  therefore comes 5 cycles after the write in every case, and each write lands
  before the next read of the same tap.
* A snapshot written in slot S-1 is read in slot S with the same 5-cycle
  distance.

The bench asserts at every bank access that the two ports never name one
address in one cycle.

Bank initialization
~~~~~~~~~~~~~~~~~~~

Slot 0 writes copy 0 and slot 1 writes copy 1 on the normal write schedule
(tap k at cycle k+3, so taps 5 to 7 of copy 1 are written at cycles 0 to 2
of slot 2), with tap 0 at 1.0 (``2^(COEF_W-2)``, Q part 0) and taps 1 to 7
at zero. No read takes place in slots 0 and 1. From slot 2 on the bank follows the schedule,
and the deskew may commit its first set at the end of slot 2. The macros are
never assumed to hold a value before they are written.

Alignment
---------

Each branch writer registers the port signals at every rising edge of its
bclk. A symbol with ``valid`` high is offered. Each offered symbol advances the
4-bit sequence count, which is written with the entry, so the first symbol
after a reset carries sequence 0. An offered symbol is written unless the
buffer is full, which the writer decides against the synchronized read
pointer. A symbol that finds the buffer full is dropped, still advances the
sequence, and toggles the overflow flag that the core counts.

Each branch reader keeps a head register, fetched from the EB. A fetch starts
when the head is empty, no fetch is under way and the occupancy is not zero.
The read enable is raised in the cycle in which the head is popped (or is
found empty), so the EB read is at the edge that pops the head. The entry is
in the read data register one edge later, and the head is valid one edge
after that. A reader has at most one fetch under way, so it can
discard one entry every 3 cycles. Its occupancy is the synchronized write
pointer minus its read pointer, in entries not yet fetched.

Software can take a branch out of the sum, for example while its demodulator
has lost lock, and put it back once it delivers frames again, so the block
keeps combining the branches that remain. ``BRANCH_EN`` (``CONTROL[7:4]``,
reset 0xF) enables each branch, and ``IN_SUM`` (``STATUS[27:24]``) shows
which branches the committed sets contain. Each branch is in one of three
states. For the commit, the checks, the vote and ``IN_SUM``, a branch changes
state only at a decision edge, the last edge of a slot. Its reader follows a
write sooner (see Branch enable).

==========  ===========================  ===================================================
state       ``BRANCH_EN[b]``,            what the deskew does with branch b
            ``IN_SUM[b]``
==========  ===========================  ===================================================
disabled    0, 0                         pops its head whenever it is valid, gives it a
                                         zero sample in every committed set, and leaves it
                                         out of every check and of the vote
joining     1, 0                         lets it search for a start of frame and hold
                                         it, and takes it into the sum at a marker set
                                         of the sum
in the sum  1, 1                         commits, checks, votes and pops it
==========  ===========================  ===================================================

While not aligned there is no sum, and every enabled branch is joining. With
``BRANCH_EN`` at 0xF the rules below give the behaviour of release 1.1 at the
ports in every case, the taps and register reads included, and so those of
release 1.0 apart from the fields that release 1.0 lacks (see Snapshot valid
bits).

Commit and alignment
~~~~~~~~~~~~~~~~~~~~

The deskew decides at the last edge of every slot (the edge that starts slot
cycle 0), in this order.

1. The staged set, if there is one, is issued. A committed set is always
   issued.
2. While aligned, let S be the branches in the sum. A set is committed when
   all of the following hold, and the heads of S are then popped.

   * the banks are ready
   * every head of S is valid
   * no branch of S is in reset or has an overflow reaching the core
   * the heads of S carry a start of frame on all of S or on none, and each
     carries the sequence after that branch's sequence in the previous set

   Branches outside S have no part in the condition, except at a marker set
   while a branch is joining (see Joining).
3. While not aligned, a set is committed, and alignment is set, when the
   banks are ready, every enabled branch has a valid start of frame at its
   head, and no enabled branch is in reset or has an overflow reaching the
   core. The enabled branches enter the sum together at that set, and
   ``IN_SUM`` is loaded with them. The stale lanes among them read zero taps
   in that set's slot, or the initialization taps if every one of them is
   stale (see Joining), and the others keep their taps.

A set that fails the marker or sequence check of rule 2 drops alignment, is
neither committed nor popped, and counts a marker mismatch, a sequence gap or
both. A reset or an overflow of a branch of S also drops alignment, and each
cause is counted. A symbol lost upstream of a port is found at the next frame
marker at the latest, as a marker mismatch.

Alignment drops whenever no branch is left in the sum. This happens when the
last branch of the sum is disabled, even while other branches are joining,
and no set is committed at that edge. That branch is stale from then on.
``IN_SUM`` is cleared whenever alignment drops, for this or any other cause,
and the enabled branches then align by rule 3. A branch that leaves the sum
only because alignment dropped on a fault or a failed check is not stale, and
keeps its taps. With no branch enabled nothing aligns, and every reader
drains its buffer.

A fault or a failed check can drop alignment at a decision edge at which the
copy of a branch of the sum reads 0. The fault wins. No set is committed,
and the disabled branch leaves the sum by the drop, not by its enable, so it
is not stale at that edge. It becomes stale at the set that aligns the
others without it.

While not aligned, the reader of an enabled branch pops its head at any cycle
unless the head is a start of frame, which it holds. A held head is released
(popped, and the search goes on) when the occupancy exceeds 200 entries, and
this counts a time-out.

The frames of the modem are at least 400 symbols long. The buffers are 256
entries, and the largest branch skew is 192 symbols. A branch that holds a
marker while another branch is more than 200 symbols behind releases it 8
symbols before the next marker of a 400-symbol frame could arrive, so a set one
frame apart never passes as aligned.

Branch enable
~~~~~~~~~~~~~

The deskew keeps a copy of ``BRANCH_EN`` in clk_core, loaded one cycle after
the register. The slot counter and the clk_axi gate leave reset at the same
edge, and clk_axi rises at every clk_core edge that ends an odd slot cycle, so
every decision edge is an edge of clk_axi. The decision at edge D uses the
copy as it stands in slot cycle 7, which holds every write taken at a clk_axi
edge up to D-2. A write taken at D itself is used at D+8. The set committed at
a decision edge is the first one formed under the value it reads, and sets
committed before it, staged or issued, keep the samples and the vote they were
committed with. ``IN_SUM`` changes at decision edges, and when alignment
drops, so for up to one slot after a write it still shows the old state.

Between decision edges the readers follow the copy from the cycle after the
write. An enabled branch outside the sum searches, and a disabled branch
outside the sum is drained. Only commits pop the heads of the branches in
``IN_SUM``, so a branch of the sum that is disabled keeps its head until the
decision edge that takes it out of ``IN_SUM``. Its reader drains from the
next cycle on.

A reset or an overflow of a branch in ``IN_SUM`` is taken in the cycle in
which it reaches the core, the first cycle in which the reader's
synchronized reset, or its one-cycle overflow pulse, is high.

* While the copy of that branch reads 1, alignment drops at once.
  ``STATUS[0]`` and ``IN_SUM`` clear at the edge that ends that cycle. A read
  registered at that edge still returns them set, beside the branch's
  ``STATUS[19:16]`` bit already set for a reset, and a read at the next
  clk_axi edge returns them clear.
* While the copy reads 0, the fault is latched in a flag of that branch. At
  the next decision edge D, if the copy reads 1 again in slot cycle 7 before
  D, the branch stays in the sum and alignment drops at D as for a fault of
  the sum in slot cycle 7. No set is committed at D and no check is counted.
  If the copy still reads 0, the branch leaves the sum at D and the flag
  clears with no other effect. The flag also clears at D when alignment has
  dropped for another cause before it. ``rst_n`` clears the flags.

The flag keeps a disable undone within one slot from hiding a branch reset.
The restarted stream begins with sequence 0, which one time in 16 is the
sequence that the check expects. Without the flag a set could then pass its
checks with that branch off by the entries that the reset discarded, and the
error would show only at the next marker.

Disabled branch
~~~~~~~~~~~~~~~

Once a disabled branch is out of the sum, its reader pops its head whenever
the head is valid, marker or not, so it drains its buffer one entry per fetch,
one entry every 3 cycles. A branch delivers one symbol in at least 8.1 core
cycles on average, and in a burst of one symbol per bclk cycle one in about
4.04 cycles, so the buffer stays nearly empty. The read pointer steps one
entry at a time and its Gray code changes one bit per step, as while the
branch is in the sum. It jumps only under a branch reset.

A disabled branch has no part in the commit, the marker and sequence checks
or the vote. Its resets and overflows are counted, but they neither block a
commit nor drop alignment. Its sample in every committed set is zero (I and
Q). The same holds for a joining branch until its join set.

Let set z be the first set committed with branch b out of the sum. Lane b
then sees only zero samples from set z on, and its filter and update run
down as follows.

* The filter of set n applies tap k to x(n-k), which is zero for n-k >= z.
  Sets z to z+6 therefore sum only taps n-z+1 to 7 with the samples from
  before set z (taps 1 to 7 in set z, tap 7 alone in set z+6).
* From set z+7 on, the output of lane b is zero.
* The update of set n moves tap k only while x(n-k) comes from before set z,
  that is for n < z+k. From set z+k on, g_k of lane b is zero, and the
  rounding term alone shifts to zero
  (``2^(23-COEF_W) >>> (24-COEF_W) = 0``), so tap k is written back
  unchanged.
* Tap 0 is last moved by the update of set z-1, and tap 7 by that of set
  z+6, which is applied three slots after that set's issue. From then on the
  taps of lane b stay as they are.

Lane b becomes stale at the commit of set z, or at an earlier decision edge
without a commit at which it leaves the sum by its enable, and every snapshot
valid bit, of every lane, clears one edge later. A switch while branch b is
out of the sum still writes the taps at which lane b stopped into the old
profile's snapshot, but sets no bit of lane b, so no later switch restores
them. After branch b rejoins, a switch to a profile rescales every lane from
its own taps until a save of that profile has set bits with branch b in the
sum. By the settle rule (see Snapshot valid bits) no save sets a bit until
the dropped updates of a switch have ended after the leave, so with no
switch between the leave and the rejoin the first save after the rejoin sets
none.

Joining
~~~~~~~

Branch b is joining while ``BRANCH_EN[b]`` is 1 and ``IN_SUM[b]`` is 0. Its
reader searches as a reader does while not aligned. A head that is not a start
of frame is popped at once, and a start of frame is held. A held start of
frame is released (popped, and the search goes on), which counts a time-out,
when the branch's own occupancy is above 200 entries in any cycle, except in
slot cycle 7 before a decision edge whose set takes the branch, where it joins
or aligns with no time-out.

Each branch also counts the entries popped from its buffer since it last
popped a start of frame, up to 200. The count runs in every state, and a start
of frame restarts it at zero whether it is committed, released or drained. The
count is held at 200 while the branch is in reset and after ``rst_n``. The
count plus the branch's occupancy in slot cycle 6 is its distance. It leaves
out the head, a fetch under way and writes not yet through the pointer
synchronizer, so it can lie a few entries below the entries written since the
marker. A distance of 200 or more therefore means that no marker of the branch
has gone by in its last 200 entries.

The sum takes its joining branches at a marker set, a decision edge at which
the set of S would be committed and carries a start of frame. Each joining
branch is then judged by its head in slot cycle 7 and by its distance.

#. A joining branch that holds a valid start of frame (out of reset, with no
   overflow reaching the core) joins at this set, whatever its distance.
#. A joining branch that is in reset, or whose distance is below 200, is
   passed over. The set does not wait for it, and no time-out is counted.
#. A joining branch out of reset with a distance of 200 or more and no start
   of frame makes the set wait. Each decision edge then gives a bubble, and
   no head of S is popped. When every branch that the set waits for holds
   its start of frame, the set is committed with all joining branches that
   hold one. This set is their join set. Their heads are popped with those of
   S, and their ``IN_SUM`` bits are set at that edge.
#. If a branch of S that stays in the sum at that edge holds more than 200
   entries in slot cycle 6 before a decision edge at which the set still
   waits, the set is committed at that edge with the joining branches that
   hold a start of frame. Each branch that the set waited for counts one
   time-out, and the block clears its ``BRANCH_EN`` bit at that edge, so it
   returns to disabled. It stays disabled until software writes the bit to 1
   again.

The branches of S are not popped during a wait, so their occupancy cannot
fall from cycle 6 to cycle 7. An entry that takes one past 200 in slot cycle
7 gives up the set one slot later. A joining branch blocks no other set.
While the sum waits, its branches lose no symbol, because their buffers hold
what arrives, and each symbol still reaches the decision ports 20 cycles after
its issue. The output only pauses.

We give lag and lead at the ports. A joining branch lags the sum by d
symbols when its frame markers reach its port d symbols after those of the
latest branch of the sum, and leads by L when they arrive L symbols earlier.
The modem keeps any two branches within 192 symbols, and frames are at least
400 symbols long. With no backlog in the sum (see below), a joining branch
then fares as follows.

* Lagging by up to 192 symbols, and enabled outside the d symbols between a
  marker set of the sum and its own marker of the same frame, it has a
  distance of at least 208. The set waits d symbols, and the branch joins at
  the first common marker with no time-out. The fullest branch of the sum
  then holds its own lead on the joining branch plus about 1.4 entries,
  which leaves about 6 entries to spare at a lag of 192.
* Leading by up to 192 symbols and enabled before its marker reaches its
  head, it holds the marker with about L + 1.4 entries behind it and joins at
  the first common marker.
* Leading, and enabled after its marker went by, it has a distance of about
  L. It is passed over with no wait and no time-out, and joins one frame
  later at the marker set that finds it holding its next marker.
* Sending no markers, it keeps its count at 200. The first marker set after
  its enable waits until a branch of S passes 200 entries and gives it up
  there, with one time-out.
* Enabled while in reset, it is passed over at every marker set until its
  reset ends, with no wait and no time-out. Its count is still 200 then, so
  it joins like a lagging branch at its first marker. If it leads the sum and
  its reset ends after its marker of that frame has passed its port, the set
  waits for its next marker and gives it up.
* Lagging by d, and starting its search between the sum's marker set and its
  own marker of that frame (enabled there, or leaving reset there), it holds
  a marker that the sum has already passed, and releases it with a time-out
  once 200 entries have arrived behind it. Those entries give it a distance
  of 200 at once, and for any lag up to 192 the release comes before the
  sum's next marker set. That set waits for the branch as in the first case,
  and it joins there, one frame late, with the one time-out of the release.

A wait leaves every branch of the sum as many entries fuller. After a join
the joining branch is the latest of the sum, and the others hold only their
lead on it. After a give-up, though, the fullest branch of the sum holds just
over 200 entries, and the sum runs as many entries behind its latest branch
as the wait lasted. Disabling the latest branch of the sum leaves a backlog of
the same kind, its lag behind the next latest. The extra entries drain only
at the difference between the slot rate and the symbol rate (17.19 against at
most 17.005 MBd), one entry in about 93 symbols, so 200 entries take about
18,600 symbols, or 47 frames of 400. With a backlog of E entries, a lagging
branch waits d - E symbols, or none when its marker comes first, and joins as
without backlog. A leading branch holds its marker for about L + E entries,
or has a distance of about L + E if enabled after its marker went by. Once
L + E passes 200, a held marker is released with a time-out, and the set
waits for the branch's next marker, 400 - L - E symbols away. A branch of the
sum passes 200 entries within 200 - E symbols, so the joining branch is given
up, and the wait adds to the backlog.

A lane is stale from the first set committed without its branch, and from a
decision edge without a commit at which its branch leaves the sum because its
``BRANCH_EN`` bit reads 0. A stale lane's taps are read as zero, or as the
initialization taps in the case given below, in the slot that issues the next
set containing its branch, slot n for set n, which is either its join set or
the set that sets alignment. The lane is no longer stale from that set's
commit. Zero taps means that the values that the read data registers of lane b
load at edges 1 to 8 of slot n (taps 0 to 7) are taken as zero. Every filter
product of lane b is then zero, and the write-back of each tap is zero plus
the update. The update's regressor, the delay-line sample, is not touched. The
filter may instead take a zero sample at those edges and leave the read data
as read, because that gives the same products, as long as the write-back still
takes the update alone. The filter of set n thus gets nothing from lane b, and
slot n writes the other copy with zero plus the update that it applies, as in
every slot. When branch b was out of the sum for at least the ten sets before
set n, the updates that slots n to n+2 apply are zero for lane b. Its output
is then zero in slots n to n+3, and the update of set n, which slot n+3
applies, is the first to move a tap (tap 0). The lane adapts back from zero
and never sums taps frozen while it was out of the sum, because every snapshot
valid bit cleared when it became stale and no save sets a bit of it while it
is stale (see Snapshot valid bits). When set n is also a switch set, the zero
taps take the place of lane b's restored or rescaled taps in slot n, and the
save of slot n-1 sets no bit of lane b. The snapshots in lane b's bank keep
their contents.

A lane that joins a working sum can start from zero, because the decisions
of the sum give its update the phase of the constellation. A set that sets
alignment with every one of its lanes stale has no such reference. With
every tap at zero the output is zero, every decision is the same point, and
the update could settle at any of four rotations 90 degrees apart and stay
there until ``rst_n``. In that case every lane of the set reads the
initialization taps in place of zero taps in slot n: tap 0 at 1.0
(``2^(COEF_W-2)``, Q part 0) and taps 1 to 7 at zero, the values that bank
initialization writes. The filter of set n applies them, and slot n writes
them plus the update to the other copy. If at least one lane of the set is
not stale, its stale lanes read zero taps as above. This happens, for
example, when every branch of the sum is disabled while aligned and enabled
again, or when the sum is {0}, branch 1 is joining, and branch 0 is disabled
so that branch 1 aligns alone. The initialization taps take no account of
``TAPSHIFT`` or of the number of lanes in the set, so a set of one lane
starts at a quarter of the gain that four lanes give, and the update has to
make up the rest.

A joining branch votes from its join set on. Its last sequence is loaded at the
join set, so its sequence check starts with the next set.

Counters
~~~~~~~~

============  ==============================================================
counter       counts
============  ==============================================================
MISMATCH      marker mismatches of the branches in the sum
SEQGAP        sequence gaps of the branches in the sum
TIMEOUT       every held start of frame released above 200 entries, and
              every joining branch given up at a marker set (counted at D+1
              for a give-up at D)
OVERFLOW<b>   every symbol dropped by writer b, in any state
BRESET<b>     every reset of branch b seen by the core, in any state. The core
              sees every branch in reset after ``rst_n``, so a branch reset
              that is low at edge 3 of the release (integration notes, Resets
              and the first AXI transfer) is not counted.
SETS          sets issued
============  ==============================================================

A release restarts the branch's count, but the entries behind the released
marker still count in its distance, so the next marker set waits for the
branch's next marker. A release and a give-up never count the same marker
twice, and a joining branch that releases its marker at the edge at which it
is given up counts once.

Special cases
~~~~~~~~~~~~~

* Disabling a branch of the sum keeps alignment unless it is the last one.
  No set of the other branches is lost, and the latency does not change.
* A reset or an overflow of a branch of the sum drops alignment, and
  realignment then needs every enabled branch. A branch whose demodulator
  is held in reset must therefore be disabled before the others can align
  again.
* A branch of the sum that is disabled and enabled again, with the copy back
  at 1 by slot cycle 7 (the write of 1 taken at D-2 at the latest), stays in
  the sum untouched. No head is popped and no set is lost. If the branch was
  reset or overflowed while its copy read 0, alignment drops at D instead
  (see Branch enable).
* A joining branch that holds its start of frame at the edge at which a
  branch of S passes 200 joins there, and is not given up.
* A joining branch whose copy reads 0 in slot cycle 7 is neither waited for
  nor given up. Disabling the last branch that the set waits for thus ends
  the wait at the decision edge that reads the write, and the set is
  committed there if the sum's own conditions hold.
* If the last branch of S reads 0 in slot cycle 7 of a decision edge at which
  the set waits, no set is committed there, alignment drops and no joining
  branch is given up. The same holds for a fault of S during a wait. The
  joining branches keep their ``BRANCH_EN`` bits, no time-out is counted,
  and the enabled branches align by the rule for the unaligned state.
* A branch enabled while the sum waits is judged by its distance like any
  joining branch.
* The block clears the ``BRANCH_EN`` bit of a joining branch that it gives up
  at the decision edge of that marker set, which is always an edge of
  clk_axi. A ``CONTROL`` write with byte 0 strobed that meets the clear at the
  same edge wins, and its byte 0 is taken whole. The time-out is counted
  either way. A branch that stays enabled in this way still has a distance
  of 200 or more, so the next marker set waits for it again.
* ``STATUS[23:20]`` shows an enabled branch outside the sum that holds a
  start of frame at its head, while not aligned or while joining, from the
  cycle after the write that enables it. A start of frame held since before a
  decision edge counts there like one that arrives in slot cycle 7. With
  every branch enabled the bit is set only while not aligned.
* Disabling every branch of the sum while aligned makes all four lanes
  stale, because every lane outside the sum is stale while aligned. The next
  alignment therefore starts every lane of its set from the initialization
  taps (see Joining). A disable and a re-enable while the block is not
  aligned leave every lane as it was, stale or not, with its taps and bits,
  because no set is committed and no branch is in the sum to leave it.

Tag vote and profile switch
---------------------------

At commit the deskew forms the vote over the branches of the committed set,
which are those of the sum and any that join at that set. The vote is the
tag that more than half of them carry (3 of 4, 2 of 3, 2 of 2 or 1 of 1), or
the current profile if no tag has that many. A disabled branch has no vote. A
committed set that carries a start of frame and whose vote differs from the
current profile is a switch set, and the vote becomes the current profile.
Every committed set carries the current profile after this step as its tag,
and each later stage takes its per-profile parameters by that tag. The
current profile is 0 after ``rst_n``.

Profile control takes the commit and the vote from registers one edge after
the decision edge, with the tap shifts as they stood in slot cycle 7, so a
``TAPSHIFT`` write at the decision edge does not change the switch. The
current profile and SWITCHES change at that edge, which is not an edge of
clk_axi. A register read therefore returns the same values as if they had
changed at the decision edge, and no port shows the extra edge.

Let S be the slot of a switch set, committed at decision edge D (the start
of slot S-1), with old profile P and new profile Q. Every lane b has a
snapshot valid bit ``valid[p][b]`` for each profile p, 32 bits in all. Let M
be the lanes of set S that are not stale at D. These are the branches of S
except those that enter the sum stale at S, at their join set or at the set
that sets alignment.

* At the commit, profile control latches P, Q, the shift difference
  ``d = TAPSHIFT[Q] - TAPSHIFT[P]``, and the four bits ``valid[Q][b]`` as
  they stand in slot cycle 7 before D. Register writes and changes of the
  bits after that cycle do not change this switch.
* Save: the writes of slot S-1 go to P's snapshot (``0x10 + 8P + k``) in place
  of the other copy, in all four lanes. The snapshot then holds the taps
  after the update of set S-4.
* The switch restores when the four latched bits name exactly the lanes of
  M and M is not empty. Otherwise it rescales. The choice is made once for
  the switch and holds for every lane.
* Restore: every lane reads its snapshot of Q in slot S in place of the copy.
* Rescale: every lane reads its own snapshot of P, just saved, and shifts each
  read value by d on the read path, right by d when d >= 0 (``>>>``) and left
  by -d with saturation to COEF_W bits when d < 0.
* A lane that enters the sum stale at set S reads zero taps, or the
  initialization taps, in slot S in place of either (see Joining).
* The filter of set S uses these read values, and slot S writes them to the
  other copy with a zero update.
* The updates still due from the three sets before S (applied in slots S,
  S+1 and S+2) are dropped. Slot S+3 applies the update of set S.

The lanes outside S follow the switch's choice as well. Their samples are
zero, so only a lane whose output is still running down (see Disabled
branch), such as one that leaves the sum at D, takes anything from its
read values.

Restore is all or nothing because the update shares the combined gain among
the lanes of the sum, about 1/N each for N equal branches. Taps restored for
some lanes next to taps adapted with another set of branches give a wrong
total gain. Four branches saved at 1/4 each and restored into a sum of three
give 0.75, which at 256-QAM puts 15 of 16 decisions on a wrong point before
any noise. Every bit clears when a lane becomes stale, and every save writes
the snapshots of all four lanes. The bits of Q therefore name the lanes that
were in the switch set, and not stale, at the last save of Q that set bits,
and no lane has become stale since. A restore puts back taps saved with the
same lanes in the sum, and a rescale takes the current taps of every lane,
which form one solution. A branch that left the sum at the commit of the
switch of that save, or a few sets before it, has cleared the bits already,
although the saved taps come from sets in which it took part. The settle rule
(see Snapshot valid bits) covers that case, because such a save sets no bit.

Under the tag protocol a switch set is at least 400 sets after the previous
one, so two switches never overlap. A stray marker with a new tag in a
one-branch sum, which has no marker cross-check, or a realignment on a
restarted frame could still give a switch set S' fewer than four slots after
S, committed at D'. The design handles each switch in full. The bench
drives the case once, with a stray marker one slot after S (see the
verification note, Settle scenarios).

* Profile control latches the switch S' at D' from the state of slot cycle
  7 before D', so a bit that the save of S sets at D' is not latched (see
  Snapshot valid bits).
* Each lane fixes the read source and the shift of a slot in slot cycle 6 of
  the slot before, and holds them through the slot, so a new latch does not
  change a slot under way.
* The save slot S'-1 writes the snapshot of Q, the old profile of S', in
  place of the copy, whichever of slots S to S+2 it is. No update is applied
  from slot S on, so that snapshot takes the taps that slot S read. The save
  of S' sets its bits as any save does, under the settle rule.
* Updates are dropped in every slot from S to S'+2, so the updates of sets S
  to S'-1 are never applied, and slot S'+3 applies the update of set S'.

Snapshot valid bits
~~~~~~~~~~~~~~~~~~~

A valid bit says that the lane's snapshot of the profile holds taps that the
lane adapted while its branch was in the sum, that no lane became stale
between the end of the previous switch's dropped updates and the save, and
that no lane has become stale since the bit was set. Saves set the bits, and every
bit clears when any lane becomes stale. ``rst_n`` clears all 32 bits, the
record of sets issued in each profile, the stale flags, the fault flags of
Branch enable and ``sum_changed`` (see Settle rule), so every switch
rescales every lane until a save has set a bit.

A save sets ``valid[P][b]`` at the decision edge that ends slot S-1 (D+8)
when all of the following hold:

* lane b is not stale in slot cycle 7 before D
* branch b is a member of set S
* a set has been issued in profile P since ``rst_n``, counting the set issued
  in slot S-1
* ``sum_changed`` reads 0 in slot cycle 7 of slot S-1 (see Settle rule)

The first two conditions imply that branch b is in set S and, if a set was
committed before S, in the last such set. A lane that joins at set S, and a
lane that leaves at D because set S is committed without it, therefore get
no bit, although slot S-1 writes their taps to P's snapshot as it does in
every lane. The lanes that get a bit are those of M. The third condition
stays one bit per profile. With the first two it gives the same bits as a
record per lane would, because the last set committed before S contains
every lane that is not stale at D and carries P. It fails only when S is the
first set committed since ``rst_n``. The fourth condition is the same for
every lane, so a save sets the bits of every lane of M or of none.

Lane b becomes stale at a decision edge E by the rule of Joining: a set is
committed at E without branch b (the set that sets alignment included), or
no set is committed at E and branch b leaves the sum because its
``BRANCH_EN`` bit reads 0. All 32 bits then clear at edge E+1, where profile
control takes the change from the deskew's register, as it takes the commit
and the vote. No save sets a bit of a lane that is stale at its commit, so a
stale lane holds no valid bit from E+1 on, and the other lanes hold none
until a later save.

An alignment drop on a fault (a branch reset, an overflow, a marker mismatch
or a sequence gap) clears nothing. It clears ``IN_SUM`` and commits no set,
so no lane becomes stale, and the lanes that align again at the next common
marker go on with their taps and bits. The same holds for a drop on a fault
latched while a branch's copy read 0, and for a fault that meets a disable
at one decision edge, which the fault wins (see Alignment). A branch
disabled while the block is not aligned becomes stale at the set that aligns
the others without it, and a disable undone while not aligned makes no lane
stale. A branch reset clears no bit in any state.

No decision edge lies between the commit at D and the start of slot S at
D+8. Around a switch the bits therefore change as follows.

* A lane that becomes stale at D is not in M and gets no bit from the save.
  In slot S it reads what the switch's choice gives, which matters because
  its output runs down from those taps (see Disabled branch). Every bit
  clears at D+1 and ``sum_changed`` is set there, so the save sets no bit at
  D+8.
* A lane that becomes stale at D+8 is a member of set S, whose filter uses
  its restored or rescaled taps. The save sets P's bits at D+8, and the
  clear removes every bit at D+9, so the clear wins. A design that takes both
  at one edge must give the clear priority.
* The bits latched at D are those of slot cycle 7. A clear that D causes
  lands at D+1 and is not latched. If D also ends the save slot of an
  earlier switch, the bits that this save sets at D are not latched either.
  That needs two switch sets in adjacent slots, which the tag protocol never
  gives.

The rules above give the bits of slot cycles 1 to 7. In slot cycle 0 the
registers still hold the bits that a clear of the preceding decision edge
removes at the end of that cycle. The model applies the sets and clears of a
decision edge together, the clear winning. The bench sees the bits only
through ``STATUS[15:8]`` and the banks' traffic in the switch slots.

``STATUS[15:8]`` bit 8 + p is the OR of ``valid[p][b]`` over the four lanes.
It is 1 while some lane holds a valid snapshot of profile p. A 0 means that
a switch to p will rescale every lane. A 1 does not mean that it will
restore, because a restore needs the four bits to equal M: bits set while a
branch was out stay after it joins, and the switch then rescales with the
field at 1.

We give the 32 bits no register of their own. The block alone chooses
restore or rescale, and a stale lane re-enters from zero or initialization
taps whatever the bits, so software has no use for a lane's bit. A new
address would also read nonzero where release 1.1 reads zero at an unlisted
address. ``sum_changed`` has no address either, and is seen only through the
bits that a save does not set.

Release 1.1 has one snapshot valid bit per profile, shared by the four
lanes, which the save of a switch from that profile sets at D+8 when a set
has been issued in the profile since ``rst_n``, and which only ``rst_n``
clears. With ``BRANCH_EN`` held at 0xF no lane is ever stale, for these
reasons.

* The set that sets alignment contains every enabled branch, so all four,
  and the sum then keeps all four. A branch leaves it only by its enable, or
  by an alignment drop, which takes all four out and commits no set.
* No branch is joining while aligned, so no give-up clears an enable bit.

Nothing then clears a bit. Every save finds all four lanes not stale and in
set S, and sets P's bit in every lane at D+8 under release 1.1's condition on
issued sets. The four bits of a profile are therefore all 1 exactly when
release 1.1's bit is 1, and all 0 otherwise. M is all four lanes at every
switch, so the switch restores exactly when release 1.1's bit of Q is set,
and rescales otherwise, as release 1.1 does. No lane reads zero or
initialization taps, no fault is latched because no copy ever reads 0, and
``STATUS[15:8]`` equals release 1.1's field at every read. Faults and branch
resets clear no bit in either release, so this holds across them. Release
1.1 with ``BRANCH_EN`` at 0xF behaves as release 1.0 at the ports, apart from
the register bits that release 1.0 lacks, so the same holds against release
1.0.

With no lane ever stale, nothing sets ``sum_changed``, which stays 0 from
``rst_n`` on, and every save meets the fourth condition. With ``BRANCH_EN``
held at 0xF the block therefore behaves exactly as release 2.0, and so as
release 1.1, cycle for cycle at the ports, across faults and branch resets.

Settle rule
^^^^^^^^^^^

Without the fourth condition every save would set the bits of M, as
release 2.0 did. A branch that leaves the sum at D, or a few sets before it,
clears the bits before the save, and the save would then mark P's taps of
the other lanes valid although they were adapted with that branch in the
sum. For example, four branches are trained at 256-QAM in P with each lane
near 1/4, and ``BRANCH_EN`` is written 0x7 so that lane 3 becomes stale
three sets before a switch S to Q. The save of S would set P's bits of lanes
0 to 2, and during the dwell in Q lanes 0 to 2 adapt towards 1/3 each. The
switch back to P would find P's bits equal to M and restore taps near 1/4
each, a combined gain of 0.75, which puts 15 of 16 decisions on a wrong
point. The settle rule prevents this with one more register in profile
control, ``sum_changed``.

====================================  ==========  ==================================
event                                 edge        ``sum_changed``
====================================  ==========  ==================================
a lane becomes stale at decision      E+1         set, with the clear of the 32 bits
edge E
the last slot whose update a switch   D+32, or    cleared
drops ends: slot S+2, or slot S'+2    D'+32
when a switch S' fewer than four
slots after S extends the dropped
updates
set and clear at one edge                         set, but the two never meet
``rst_n``                                         cleared
====================================  ==========  ==================================

For the clear, profile control marks the slots whose updates are dropped
with a second register, loaded at every decision edge from the
dropped-update command of the slot that starts there. ``sum_changed`` clears
at a decision edge at which that register reads 1 and the command for the
next slot reads 0. The set lands at E+1, the edge that ends slot cycle 0,
and the clear at a decision edge, the edge that ends slot cycle 7, so a set
and a clear never fall at one edge. The RTL asserts this.

A save sets no bit while ``sum_changed`` reads 1 in slot cycle 7 of its save
slot. The gate acts on the save's lane term (``save_lanes``), from which
profile control forms the one set term that both the bits and its record of
the bits just set (``snapshot_new``) take. A switch committed at the edge
that ends the save slot rebuilds the bits of slot cycle 7 from that record,
so it sees a gated save set nothing, as the bits do, and the RTL and the
netlist agree at every register (design review, DR-S2). The save still
writes every lane's taps to P's snapshot, and the switch still restores or
rescales by the rule of Tag vote and profile switch, from the bits as they
stand.

A save therefore sets bits only when no lane has become stale since the
updates last resumed after a switch, at or after the decision edge that starts
that switch's slot S+3 (or S'+3), or since ``rst_n``. The taps that it saves
have then been adapted with the lanes of the present sum since that edge,
apart from the few updates that a leave inside the dropped updates leaves
behind (below). The first save after a leave sets no bit, and a later switch
back to that profile rescales every lane from its own taps. A leave long
before the next switch also costs that switch's bits, although the old
profile's taps have settled by then, because the rule counts switches and not
sets. The same holds after ``rst_n`` with a branch disabled: the set that
aligns the others makes its lane stale, so the first switch's save sets no
bit.

While ``sum_changed`` is 1 every one of the 32 bits is 0, because the edge
that sets it clears them and no save sets a bit until it clears. The field
``STATUS[15:8]`` is therefore 0 in every cycle in which ``sum_changed`` is 1,
and the RTL can assert the same of the bits.

Around a switch S from P to Q, committed at D, this gives the following.

* A lane stale at D, because set S is committed without it, sets
  ``sum_changed`` at D+1, so the save at D+8 sets no bit. A lane that became
  stale earlier, after the previous switch's updates resumed, has set it
  already.
* A lane stale at D+8 sets it at D+9, after the save has set its bits at
  D+8, and the clear of the bits at D+9 removes them.
* A lane stale at D+8, D+16 or D+24, inside the dropped updates, is
  forgotten at D+32. Q's taps have taken no update since the switch at that
  edge, and the updates that follow are made with the present sum, apart
  from those of sets S to z-1 (z the first set without the branch), one to
  three updates with the branch still in the sum at the start of the dwell,
  and the run-down of sets z to z+6 (see Disabled branch and Settling after
  a leave).
* A lane stale at D+32 or later sets it after the clear, and it stays set
  until the end of the dropped updates of the next switch, whose save
  therefore sets no bit.

The table follows lane 3 from a trained sum of four in P, with no switch in
the 400 sets before S. S switches from P to Q at D, and S2 from Q back to P
at D2, at least 400 sets later. In the first row S rescales, because the
leave has cleared Q's bits, or for a leave at D they still name lane 3,
which M lacks. In the other rows S was latched before the leave, and
restores if Q's bits name all four lanes.

===============  ===============  ===============  ==============  ==========  ============
lane 3 stale at  ``sum_changed``  P's bits from    Q's bits from   S2          S2 without
                 is 1             the save of S    the save of S2              the rule
===============  ===============  ===============  ==============  ==========  ============
D-64, D-24,      E+1 to D+32      none (without    lanes 0 to 2    rescales    restores P,
D-16, D-8 or D                    the rule: lanes                              gain near
                                  0 to 2)                                      0.75
D+8              D+9 to D+32      lanes 0 to 3     lanes 0 to 2    rescales    rescales
                                  at D+8,
                                  cleared at D+9
D+16 or D+24     E+1 to D+32      lanes 0 to 3     lanes 0 to 2    rescales    rescales
                                  at D+8,
                                  cleared at E+1
D+32 to D2       E+1 to D2+32     lanes 0 to 3     none (without   rescales    rescales
                                  at D+8,          the rule:
                                  cleared at E+1   lanes 0 to 2)
===============  ===============  ===============  ==============  ==========  ============

In the last row the case of the first rows repeats with S2 in the place of
S. A switch back to Q after S2 rescales, where without the rule it would
restore.

Two switches fewer than four slots apart after a leave (design review,
DR-S1) set no bit from either save. Lane 3 becomes stale at E before D, S
switches from P to Q at D, and S' from Q to R at D' = D+8. ``sum_changed``
is set at E+1. The save of S (slot S-1, ending at D+8) and the save of S'
(slot S, ending at D+16) both find it at 1. The save of S' writes into Q's
snapshot the taps that slot S read, which S rescaled from P's taps adapted
with lane 3. Updates are dropped in slots S to S'+2, so ``sum_changed``
clears at D+40, after both saves, and a later switch back to Q finds no bit
of Q and rescales. A clear at the end of the save of S would have let the
save of S' set Q's bits of lanes 0 to 2 at D+16, and that later switch would
have restored a gain of 0.75. With S' at D+16 or D+24 the clear moves to
D+48 or D+56 in the same way.

A join makes no lane stale and does not set ``sum_changed``. Every joining
lane was made stale earlier, though, by its own leave or by the set that
aligned the others without it, and that edge set ``sum_changed``. An outage
that spans no switch therefore costs the first restore after the join
(design review, DR-S4). With ``BRANCH_EN`` written 0x7 and then 0xF and no
switch between, lane 3 joins while ``sum_changed`` is still 1, the next save
sets no bit, and the switch back to that save's profile rescales. With a
switch between the leave and the join, that switch's dropped updates clear
``sum_changed``, the join leaves it at 0, and the saves after the join set
bits, so a switch and a switch back after the join restore.

Settling after a leave
^^^^^^^^^^^^^^^^^^^^^^

After a leave before the commit of the next switch, S from P to Q, that switch
sets no bit and rescales (first row of the table above). Q then adapts from
taps rescaled from P's, which were adapted with the old sum. With four equal
branches and lane 3 gone, lanes 0 to 2 start near 1/4 each, a combined gain of
0.75 where 1/3 each is the solution. The next save of Q, at the switch S2 from
Q, sets bits, so Q's taps are trusted after one dwell. That save holds the
taps after the update of set S2-4, so they have taken S2-S-3 updates, at least
397 when S2 is 400 sets after S, the shortest dwell that the tag protocol
gives. The count is of committed sets: an alignment drop during the dwell
commits no set and applies no update, and the switch at the realignment can
save Q's taps after fewer updates (a fault drop does not set
``sum_changed``, which would break the equality with release 2.0 at
``BRANCH_EN`` 0xF). The restored taps are then no worse than the rescale's
start. When the leave falls within seven sets of S, the first of them also
carry the run-down of lane 3 (see Disabled branch).

An update moves tap 0 of lane b by ``e * mu * conj(x_b) / 2^30`` of a tap,
from the update of Filter and update with ``m = e * mu / 256`` (Number
formats), and the output moves by ``G = g / 1024`` times the sum over the
lanes of tap times sample. With every decision on its sent point, a gain
error ``gain_error`` (``v = (1 - gain_error) * p``) gives
``e = gain_error * p``. Averaged over independent symbols, the updates of
taps 1 to 7 average to zero, and each update removes the fraction

    rate = mu * g * sum(P_b) / 2^40

of the gain error, where P_b is the mean power ``E[x_i^2 + x_q^2]`` of the
present symbol's part of branch b's sample (echo and noise left out) and
the sum runs over the branches of the sum. After n updates
the gain error is ``gain_error * (1 - rate)^n``. The delay of three slots
between a set and its update makes the decay faster by a factor of about
``1 + 3 * rate`` (1.12 at the largest rate below), which we leave out, so
the figures below lean to the slow side.

We hold the gain error after the dwell below 1/15. That is the margin of the
outer points of 256-QAM (15h against the threshold at 14h), the densest
constellation, beyond which restored taps put decisions on wrong points
before any noise, as in the example above. From 1/4 this takes
``ln(15/4) / rate``, about ``1.32 / rate`` updates, so the shortest dwell is
enough when ``rate >= 1.32 / 397 = 0.0033``, that is
``mu * g * sum(P_b) >= 3.7e9``.

1% is no target at ``COEF_W`` = 12. A tap moves only when ``|g_k|`` reaches
``2^(23 - COEF_W)`` (Filter and update), and at an outer corner point, with
both axes at ``|p|`` and ``|x|``, ``|g_0|`` is about
``2 * gain_error * mu * |p| * |x| / 256``. Without noise the loop therefore
stops near ``gain_error = 2^(30 - COEF_W) / (mu * |p| * |x|)``, whatever the
dwell. Noise moves it lower, and at ``COEF_W`` = 16 it is 16 times lower.
This floor is the same after any training, so a longer dwell does not remove
it.

The specification fixes no step size, gain or input level per profile.
``STEP`` resets to 0, at which no tap moves, and ``GAIN`` to 0x100, so
whether a profile settles within the shortest dwell depends on the settings
that software writes. The table gives the figures for the profile settings
of the testbench's workload run (unchanged since commit ``29c94d4``), with
three branches in the sum. That run scales each branch's input so that
four lanes with tap 0 at 2^-TAPSHIFT give the sent point, which puts the
outer points at 160 to 255 per axis and P_b near 50,000.

=======  ==========  =====  ===  ======  ======  ===========  ============  ============
profile  modulation  g      mu   P_b     rate    updates,     gain error    floor at
                                                 1/4 to 1/15  after 397     ``COEF_W``
                                                              updates from  = 12
                                                              1/4
=======  ==========  =====  ===  ======  ======  ===========  ============  ============
0        QPSK        410    192  51,100  0.0110  120          0.3%          3.3%
1        16-QAM      910    128  51,900  0.0165  80           0.03%         2.5%
2        64-QAM      819    160  51,500  0.0184  72           0.02%         1.7%
3        256-QAM     421    224  49,300  0.0127  104          0.16%         1.1%
4        QPSK        1,280  160  51,200  0.0286  46           below 0.01%   5.1%
5        16-QAM      427    128  51,800  0.0077  171          1.2%          2.6%
6        64-QAM      1,521  160  51,500  0.0342  38           below 0.01%   1.8%
7        256-QAM     783    224  49,100  0.0235  56           below 0.01%   1.2%
=======  ==========  =====  ===  ======  ======  ===========  ============  ============

Every profile of the workload run reaches 1/15 within 171 updates, 43% of
the shortest dwell, and after 397 updates the linear estimate lies below the
floor in every row, so the saved taps are as settled as after any training.
For 64-QAM and 256-QAM a start at 1/4 lies outside the decisions' margin
(1/7 and 1/15), where the decision-directed update does not converge (see
the integration note, Branch enable). There the start is the share of a
faded branch, or what a ``GAIN`` rewrite leaves, below the margin, and those
rows give the rate. These figures are derived from the settings above, and
no run has measured them.

A switch S' four slots or more after S is handled as any switch. Its save
sets bits once the dropped updates of S have ended, on taps that have taken
only S'-S-3 updates with the present sum. The dwell of the table rests on
the tag protocol's spacing of 400 sets. A switch set that a stray marker or
a realignment places a few sets after slot S+3 therefore sets Q's bits on
taps that have not settled, and a later switch to Q with the same lanes
restores them.

Parameter writes
~~~~~~~~~~~~~~~~

Gain, half spacing, modulation and step size are read by the set's tag when
the set enters the stage that uses them: the gain at cycle 13, half spacing
and modulation at cycle 16, and the step size at cycle 21. A register write
takes effect from the next set that enters that stage. A tap shift takes
effect from the next switch commit. ``ADAPT`` is read at cycle 21.

Resets
------

``rst_n`` resets the whole block. ``rst_b0_n`` to ``rst_b3_n`` each reset one
branch. All are asynchronous, asserted low, and reach only synchronizers.

=================  ==================================================================
reset              effect
=================  ==================================================================
rst_n              every register of every domain. The core and AXI logic leave
                   reset at the second rising edge of clk_core after rst_n rises,
                   and each branch writer at the second edge of its bclk. Bank
                   initialization then starts and all counters are zero.
rst_b<b>_n         writer b: its input registers and sequence count clear at
                   once, and it accepts nothing until released by its own
                   synchronizer. The first offered symbol that is accepted is the
                   one registered at the third rising edge of bclk b after rst_b_n
                   rises. The writer's pointers are kept.
                   core: the reset passes a two-flop synchronizer into clk_core.
                   While it is seen there, reader b discards its buffer (the read
                   pointer moves to the synchronized write pointer and the head is
                   emptied) in every state of the branch, and BRESET<b> counts
                   it. What the deskew does depends on the branch's state (see
                   below). Taps, snapshots, the current profile and the other
                   branches' buffers are kept. rst_b_n must stay low for at least
                   one bclk period.
=================  ==================================================================

The deskew takes a branch reset by the state of the branch and by the
branch's enable copy, the clk_core copy of its ``BRANCH_EN`` bit (see Branch
enable and Joining).

* For a branch of the sum whose copy reads 1, alignment drops in the first
  cycle in which the reset reaches the core. No set is committed while the
  reset lasts, and the enabled branches align again at their next common
  marker.
* For a branch of the sum whose copy reads 0, the reset is latched in the
  branch's fault flag. If the copy reads 1 again in slot cycle 7 before the
  next decision edge, alignment drops at that edge and is regained as
  above. If it still reads 0, the branch leaves the sum there and the flag
  clears.
* While not aligned, an enabled branch in reset holds off alignment until its
  reset ends.
* While aligned, a joining branch in reset is passed over at the sum's marker
  sets, with no wait and no time-out.
* The reset of a disabled branch is only counted.

The assertion of a branch reset reaches the core logic only through its
synchronizer, so no core register sees it inside its setup window. The writer
keeps its pointers, so no Gray pointer jumps while the core reads it. The read
pointer jumps only while the writer is held in reset, and settles in the
writer's synchronizer before the writer accepts its first symbol.

Each reset synchronizer output passes a test-mode mux that selects the raw
reset port when ``test_mode`` is 1, so a shifted value never resets a domain.
``rst_n`` and the four branch resets are held high during shift.

No port accepts a transfer while the logic behind it is in reset. The AXI
slave holds ``awready``, ``wready`` and ``arready`` low until the core reset
ends, and ``bvalid`` and ``rvalid`` are low in reset.

The core reset, the output of the test-mode mux of ``u_core_reset``, clears
the 4,738 registers of clk_core and clk_axi. It is distributed by a tree of
its own, built after the clock tree. The register pins are cut by location
into clusters of at most eight, each driven by a buffer at its centre, and
these buffers are clustered again by eight, then by four and by two, up to a
single buffer that a buf_16 beside the mux drives. Every pin is nine buffers
from the mux. Placement alone had buffered the net like any other, with 2 to
19 buffers in series (about 30 in release 1.1). The branch resets reach at
most 29 register pins each and are buffered by the repair. The run of
``00b2758`` gave these figures at global routing.

==========================================  ===============  ===============
core reset                                  slow corner      fast corner
==========================================  ===============  ===============
release at the pins after the clock edge    3.39 to 4.23 ns  1.35 to 1.91 ns
of which in the tree, from the mux          1.39 to 2.23 ns  0.58 to 1.14 ns
recovery slack                              +3.83 ns         +5.40 ns
removal slack                               +1.69 ns         +0.70 ns
==========================================  ===============  ===============

Clocks
------

===========  ================================================  ==========  =================
clock        source                                            period ns   clocks
===========  ================================================  ==========  =================
clk_core     port clk_core, north edge                         7.2727      core units, EB
                                                                           port B, banks
clk_axi      clk_core through an ``sg13g2_slgcp_1`` gate       14.5455     AXI slave and
             opened on every other cycle                                   registers
clk_axi_out  clk_axi forwarded on port clk_axi_out             14.5455     reference for
                                                                           AXI port delays
bclk0..3     ports bclk0 to bclk3, west edge                   29.40       writer b, EB b
                                                                           port A
clk_scan     port clk_core in shift mode only                  40.0        every flop and
                                                                           SRAM clock pin
===========  ================================================  ==========  =================

The bclk period is that of 34.0 MHz plus 300 ppm. The branch clocks are
asynchronous to each other and to the core. clk_axi rises with every other
rising edge of clk_core, so its flops are leaves of the clk_core tree and
paths between the two are timed as ordinary paths. The gate's enable is a
toggle register in clk_core that is held at zero in reset, so clk_axi and
clk_axi_out stay low while the core is in reset.

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1. The clk_axi gate's test
enable opens it, and a clock mux at each bclk root selects clk_core. Each
reset synchronizer is bypassed as above.

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns for every clock and
between every pair. Every clock has at most 2.7 ns of insertion delay, and the
skew within each functional domain, and over all flops in shift, is at most
0.6 ns.

Crossings
---------

===========================  ==========  ===========  ===================================
signal                       from        to           scheme
===========================  ==========  ===========  ===================================
write pointer, Gray, 9 bits  bclk b      clk_core     two-flop synchronizer
read pointer, Gray, 9 bits   clk_core    bclk b       two-flop synchronizer
overflow toggle              bclk b      clk_core     two-flop synchronizer, edge detect
rst_b<b>_n                   port        clk_core     two-flop synchronizer
rst_n, rst_b<b>_n            port        each domain  reset synchronizer
EB entry                     bclk b      clk_core     held in the macro, ordered by the
                                                      pointers
===========================  ==========  ===========  ===================================

Every synchronizer sits behind the ``sync_2ff`` wrapper, and every Gray
pointer leaves a register with no logic after it. The eight Gray buses are
bounded by ``set_max_delay 7.27 -ignore_clock_latency`` with a hold false
path, and the bits of each bus must arrive within 1.0 ns of each other at
both corners. The 7.27 ns bound is one core period, so a pointer is settled at
its synchronizer one cycle after it changes, and the 1.0 ns spread keeps the
window in which a captured value can mix two codes short against the 29.4 ns
between pointer changes.

Speed grades
------------

The block is specified in two speed grades, on the same outline, pins and
layers. The base grade is the one described above. The fast grade serves the
modem's next line rate, with every functional clock 10% faster. Each grade
has its own locked limits, ``singida_dc`` and ``singida_dc_fast``.

=====================================  ======================  ======================
figure                                 base grade              fast grade
=====================================  ======================  ======================
clk_core period                        7.2727 ns (137.5 MHz)   6.6115 ns (151.25 MHz)
clk_axi and clk_axi_out period         14.5455 ns              13.2230 ns
bclk0 to bclk3 period                  29.40 ns                26.72 ns
bclk frequency                         34.0 MHz, ±300 ppm      37.4 MHz, ±300 ppm
line rate, block rate                  17.0 MBd, 17.19 MBd     18.7 MBd, 18.91 MBd
branch input delay, max and min        13.1 ns, 2.0 ns         11.91 ns, 1.81 ns
decision output delay, max             2.9 ns                  2.64 ns
AXI input and output delay, max        7.3 ns                  6.64 ns
max delay                              7.27 ns                 6.61 ns
=====================================  ======================  ======================

The max delay bounds the Gray pointers and overflow toggles, the asynchronous
inputs, the scan ports (``scan_in*`` and ``scan_out*``) and the lockup latch
paths in functional mode, the shift mode's held inputs and idle outputs, and
the capture mode's tester ports. Both grades share everything else: the scan
shift and capture period of 40 ns, the uncertainty of 0.22 ns for setup and
0.05 ns for hold, the Gray spread of 1.0 ns, the skew of 0.6 ns, the
insertion delay of 2.7 ns, the IR drop of 3%, and the outline, pins, cell
count and bench goals.

The fast column is derived from the base column as follows:

* clk_core is 7.2727 ns divided by 1.1 and rounded down to 0.1 ps. This
  also rounds the exact 6.61157 ns of 151.25 MHz down, as 7.2727 ns does at
  the base grade (design review, DR-G6).
* clk_axi is twice clk_core, 13.2230 ns, because the SDC generates it from
  clk_core. The base limit of 14.5455 ns divided by 1.1 and rounded down
  would give 13.2231 ns. That base limit is twice the exact period of
  137.5 MHz, 14.54545 ns, rounded to 0.1 ps, while the SDC generates twice
  7.2727 ns, 14.5454 ns.
* The bclk period and the port delays are the base figures divided by 1.1
  and rounded to 10 ps on the tighter side. The period and the minimum input
  delay are rounded down, and the maximum input and output delays up.
* The max delay is one fast core period rounded down to 10 ps, as in the
  base grade. It is 6.61 ns, not 7.27 ns divided by 1.1 and rounded down,
  which would be 6.60 ns (design review, DR-G5).

Every budget of the fast grade is therefore at least as hard as its base
budget: each period less its maximum port delay, each minimum input delay,
and the max delay. A layout that meets the fast grade meets the base grade
too. The maximum port delays themselves are smaller at the fast grade,
because they assume that the neighbours (branch demodulators, FEC decoder
and AXI master) are 10% faster too. If a branch input kept its 13.1 ns at
37.4 MHz, the block would get 26.72 - 13.1 = 13.62 ns, 1.19 ns less than
the 26.72 - 11.91 = 14.81 ns that the fast limits assume.

* The specification's max delay has no mode. At the fast grade the shift
  SDC's crossing bound and the capture SDC's port bound are 6.61 ns as well,
  not 7.27 ns (design review, DR-G2).
* The bclk period is that of 37.4 MHz plus 300 ppm, 26.72995 ns, rounded down
  to 26.72 ns. Rounded to the nearest, 26.73 ns, it fails the period limit
  of bclk0 to bclk3 (design review, DR-G3).
* The constraints and the project's own timing scripts take these figures
  from one grade table. The Gray pointer report thus states and applies the
  max delay of the grade that it runs at, 6.61 ns at the fast grade
  (design review, DR-G8).

Size
----

The requirements plan about 31,000 instances. With ``COEF_W`` at its minimum
of 12 and the frozen release 2.0 RTL, synthesis gives the counts below. They
come from a synthesis that keeps the RTL's modules (``make unit-cells`` at
commit ``24c39fb``, whose RTL is that of the freeze, ``e69b1da``), which
counts 386 cells (about 1%) more than the flat netlist that the layout takes.
Copies of a unit differ by a few cells, and cells per copy is their mean
rounded down.

=================  ======  ==========  ======
unit               copies  cells/copy  cells
=================  ======  ==========  ======
equalizer          4       6,120       24,483
combiner           1       2,706       2,706
slicer             1       2,363       2,363
deskew             1       1,562       1,562
branch reader      4       168         675
AXI slave          1       607         607
register file      1       547         547
branch writer      4       106         427
profile control    1       420         420
SRAM and its ties  8       42          343
top-level logic                        650
total                                  34,783
spare cells        27      19          513
=================  ======  ==========  ======

Top-level logic includes the reset synchronizers, the bclk clock muxes and
the clk_axi gate. Against release 1.0 (33,216 cells at commit ``7281f12``)
the deskew gains 607 cells, the four equalizers 803 and the profile control
199.

The four equalizers are 70% of the cells. Each holds four 12 by 10 bit
multipliers for the filter, four for the update, the 11-entry delay line and
the bank controller, which the plan cannot shrink without cutting the filter
or the update rate. The planned size is therefore the measured one, about
34,400 cells at synthesis (34,397 in the flat netlist of the same commit).
Layout adds the clock trees, hold buffers, scan lockup latches, tie cells and
tap cells.

The settle rule adds two registers and their next-state logic to profile
control. The flat synthesis of that RTL with release 2.0's script gave
34,619 cells at commit ``296e564`` (run record Release 2.1 bench, section
Synthesis).

The spare cells stand on a line of their own and are not in the total. The
layout flow places them for later metal-only changes, and the planned size
counts the function alone. Their count and area are derived in the section
on spare cells.

Floorplan
---------

The core area is the synthesized area and the spare cells over 0.53, and the
die is 1.8 times as wide as it is tall, with margins of 9.6 um or more. The
spare cells are in because they are placed and fixed before global placement,
like the macros. The macros are 702.83 by 136.97 um, 0.770 mm2 for eight.

We derive the outline from the netlist at each synthesis rather than fix a
rectangle, so the block starts at 53% whatever the last RTL changes did to
its area. The die-area goal is 2,551,000 um2, the outline that 53% gives on
release 1.1's netlist (1.301 mm2 of cells and macros) with the spare budget,
rounded up to the next whole row.

Release 2.0's netlist gives the outline below (the floorplan of ``make
signoff`` at commit ``24c39fb``, and the floorplan check run on that
floorplan). Its cells and macros take 1,305,762 um2 and the spare cells
8,083 um2, so the core must hold 2,478,953 um2 before it is snapped to rows
and sites.

=================  =====================  =====================
item               release 2.0            release 1.0
=================  =====================  =====================
core (um)          2,123.04 by 1,168.02   2,102.88 by 1,156.68
die (um)           2,142.24 by 1,190.70   2,123.04 by 1,179.36
die area           2.551 mm2              2.504 mm2
=================  =====================  =====================

The die area is 2,550,765 um2, 235 um2 under the goal. The margin is rounded
up to whole sites at the sides and to whole rows at the top and bottom, so
the core sits 9.6 um inside the east and west edges and 11.34 um, three
rows, inside the north and south edges. We set it to 9.6 um, the last site
step under 10 um, because 10 um rounds up to 10.08 um at the sides and gave
a die of 2,142.72 by 1,190.70 um, 2,551,337 um2, over the goal.

The floorplan check reads 53.02% at the floorplan with the spare cells in,
and 52.69% without them. It holds the starting utilization, spare cells in,
to 53% within 0.3 points. By the same derivation, the netlist without the
spare cells would give a die of 2,136.00 by 1,186.92 um (2.535 mm2), so the
spare cells move the east edge 6.24 um and the north edge one row, 3.78 um.
This outline was computed, not laid out. Against release 1.0 the east edge,
which the FEC decoder abuts, moves 19.20 um east and the north edge 11.34 um
north.

The data runs west to east in four horizontal lanes, one per branch, in port
order from north to south. The macros stand in two columns of four.

=====================  ============  ====================================================
region (west to east)  x (um)        content
=====================  ============  ====================================================
west margin            0 to 60       branch input registers, bclk clock muxes
EB column              60 to 763     EB b in lane b, and the lane's multipliers and
                                     delay line beside it
deskew channel         763 to 900    deskew, north-south wiring between lanes
bank column            900 to 1,603  bank b in lane b, with its pin registers, update
                                     adders and bank controller along its edge
east column            1,603 to end  combiner, slicer, profile control, output
                                     registers; AXI and registers in the north-east
=====================  ============  ====================================================

From north to south: lane 0 logic, the row of EB 0 and bank 0 (MX, pins up),
the row of EB 1 and bank 1 (R0, pins down), lane 1 logic, lane 2 logic, EB 2
and bank 2 (MX), EB 3 and bank 3 (R0), lane 3 logic. Each pair of macro rows
stands back to back with its pins facing its own lane. The four macro rows
take 548 um of height, which leaves about 173 um for each logic band.

A lane's equalizer needs about 0.125 mm2 before clock tree, repair and hold
cells, more than the 703 by 173 um beside its bank, so the multipliers and the
delay line sit west of the bank, beside the EB. Only the read data registers,
the update adders and the bank controller run along the bank's edge. Each band
then ends near 60% after growth, and the floorplan check holds every band to
at most 75%.

* The macros block Metal1 to Metal4, so north-south signal wires cross the
  macro rows only in the west margin, the deskew channel and the east column.
* The SRAM read data is registered next to the pins, because the read access
  is 5.32 ns at the slow corner.
* The ``A_DLY`` and ``B_DLY`` pins are tied high, the BIST pins low and the
  bit masks high, all through tie cells.
* Power: Metal1 rails, Metal5 stripes east-west, TopMetal1 stripes
  north-south as the block's VDD and VSS pins. Metal5 stripes cross each
  macro's Metal4 supply pins. TopMetal2 stays with the chip, and signals use
  Metal1 to Metal5.
* clk_core enters at the middle of the north edge, and the clk_axi gate sits
  in the north-east with the AXI logic. Each bclk tree stays in its lane's
  west half, rooted at its clock mux.

Timing budgets
~~~~~~~~~~~~~~

* Decision outputs: 7.27 - 2.9 - 0.22 = 4.15 ns from the clock at the output
  register to the port.
* AXI: 14.5455 - 7.3 - 0.22 = 7.03 ns inside the block, on each side, against
  clk_axi_out at its pin.
* Branch inputs: 29.40 - 13.1 - 0.22 = 16.08 ns to the input registers, and
  2.0 ns of hold margin for the minimum input delay.
* Bank write: the update sum is registered at 26+k and written at 27+k, one
  cycle. The SRAM inputs need about 1.0 ns of hold at the slow corner, so each
  used macro input gets delay cells, and the macro clock pins are balanced
  with the flops.
* Hold delay goes in front of the pin that misses hold, never on a register
  output that also feeds logic. In release 1.1 the delay for the EB read
  address (``u_reader1/read_pointer[1]`` into ``u_buffer1`` pin ``B_ADDR[1]``,
  0.3 ns of SRAM hold time at the fast corner) sat on the pointer's stem, and
  the worst setup path into ``u_deskew/marker_far[1]`` carried 1.0 ns of it.
* Transitions: at most 0.5 ns on every data net and 0.2 ns on every clock net
  at the slow corner, in all three modes.

The scan flop's setup time at the slow corner is 0.28 ns behind a sharp edge
at D. It grows by 0.034 ns for each 0.1 ns of transition up to 0.52 ns, the
second point of its table, and by 0.018 ns for each 0.1 ns beyond. A gate's
delay grows by about 0.03 ns for each 0.1 ns at its input. A flop that drives
a short net gives an edge of about 0.2 ns, so a 0.5 ns edge costs a path
about 0.1 ns where it occurs, as setup time at a register or as delay at a
gate. That is 1.4% of the core period. On release 1.1's worst path a weak
xnor2_1 driving 122 fF gave a 1.57 ns edge, which slowed the next gate by
about 0.25 ns, and the 0.76 ns edge at the D pin cost 0.15 ns of setup time.
The SRAMs' own limit at their inputs is 0.595 ns, where their tables end.

Sign-off holds the register clock pins to 150 ps at the typical corner, and
the kit's buffers switch 1.46 to 1.54 times slower at the slow corner, so that
is 0.23 ns there. A flop's clock-to-output delay grows by 0.04 ns for each
0.1 ns of clock transition, so register pins 0.1 ns apart spend a fifth of
the 0.2 ns skew aim. The clock limit of 0.2 ns leaves 0.03 ns of that for
detailed routing. The tree itself aims at 0.08 ns at the register
pins, because an aim near the limit raised the skew of clk_core at global
routing from 0.24 to 0.34 ns.

The placement repair reads both limits from the constraints. After the clock
tree, clock buffers with a load pin over 0.17 ns are sized up and the data
nets are repaired again. After global routing a clock driver over the limit
is sized up or relieved by a repeater, and the data nets are repaired on the
routes. Both stages stop if any pin is over a limit. In the run of
``00b2758`` through global routing the limits bound as follows.

=====================  ========================================================
limit                  where it binds
=====================  ========================================================
data, 0.5 ns           placement: 197 nets over it, 874 buffers in 768 nets and
                       276 cells sized. Global routing: 113 nets repaired. Two
                       data nets are left above 0.4 ns.
clock, 0.2 ns          the scan spine, which needs two trunks and a repeater,
                       and the clk_core root delay, which needs a buf_8. Clock
                       gate pins reach 0.18 ns, the register clock pins
                       0.08 ns at most.
=====================  ========================================================

Scan
----

Every flop is a scan flop. The flow swaps the flops after the floorplan and
stitches eight chains by location after the first global placement, balanced
to within 10%. A chain that passes from one clock tree to another gets a
lockup latch there, and no chain ends on a synchronizer's first stage. The
clock gates that synthesis infers are ``sg13g2_slgcp_1`` with ``scan_en`` on
the test enable, and so are the gates that the RTL places through the
``clock_gate`` wrapper where synthesis infers none (the AXI slave, the
register file, the branch writers, the equalizers' per-lane registers and the
event counters). The clk_axi gate is the same cell with ``test_mode`` on its
test enable, so clk_axi runs on every clk_scan edge in test. The scan ports are declared in the RTL, with
``scan_out`` tied low until stitching.

Spare cells
-----------

The layout carries groups of spare cells, so that a later change of a
revision can be made in metal alone. Each group holds the cells below, with
the scan flop that the design's flops become and the design's own clock
gate. Areas are those of the kit's LEF.

==================  ====================  =====  ========
cell                kind                  count  um2
==================  ====================  =====  ========
NAND2               ``sg13g2_nand2_1``    2      14.52
NOR2                ``sg13g2_nor2_1``     2      14.52
inverter            ``sg13g2_inv_1``      2      10.89
AOI21               ``sg13g2_a21oi_1``    1      9.07
OAI21               ``sg13g2_o21ai_1``    1      9.07
MUX2                ``sg13g2_mux2_1``     1      18.14
XOR2                ``sg13g2_xor2_1``     1      14.52
buffer, drive 4     ``sg13g2_buf_4``      1      14.52
scan flop           ``sg13g2_sdfrbpq_1``  2      127.01
clock gate          ``sg13g2_slgcp_1``    1      30.84
tie low             ``sg13g2_tielo``      4      29.03
tie high            ``sg13g2_tiehi``      1      7.26
group                                     19     299.38
==================  ====================  =====  ========

Count and area
~~~~~~~~~~~~~~

The budget is 1.5% of the function's standard-cell area, ties included. The
release 2.0 netlist holds 531,213 um2 of standard cells (1,301,346 um2 less
the 770,133 um2 of the macros), so the budget is 7,968 um2. That is 26.6
groups, and we place 27: 513 cells and 8,083 um2, or 1.52% of the function.

The 14 cells of a group alone take 263.09 um2. Their 25 inputs that are tied
low need four tie cells at the fanout limit of eight, and the two flop resets
need a fifth, which adds 36.29 um2 to each group. Thirty groups would
therefore take 8,981 um2, or 1.69%.

Ties and repair
~~~~~~~~~~~~~~~

* Every logic input is tied low through a tie cell of its own group, with 7,
  6, 6 and 6 pins on the four low ties. The flop resets are tied high, so
  that the flops shift.
* The tie cells, their nets and the logic cells are marked dont_touch when
  they are made, and every spare cell is fixed in place.
* The flops and the clock gate stay unmarked until the clock tree is built,
  because the tree builder stops on a clock pin under dont_touch. Their fixed
  places hold them.
* The tie sharing of the floorplan runs before the spare cells exist, and
  takes only SRAM pins.

A trial session on the floorplan database ran the placement's buffer
removal, global placement, design repair, tie repair and timing repair on
the spare cells unmarked and unfixed. Buffer removal took the 27 spare
buffers, design repair merged 11 spare ties into their neighbours, and tie
repair then split the tied pins over new tie cells. With the mark alone, or
with the fixed places alone, every group came through whole. The placement
and tree runs of commit ``8372c07`` kept all 513 cells and all 135 tie nets
as they were made.

Pattern
~~~~~~~

The groups are made after the macros and the rows, before the power grid,
with the prefix ``spare_`` and a number from west to east. Each group stands
for an equal share of the standard-cell rows, with the dense areas below
counted twice. The rows are cut in two across their longer side, in the ratio
of the groups on each side, until every tile holds one group. Each group then
takes the two free rows nearest the weighted centre of its tile, over about
46 um. The groups so follow the standard-cell area, and the area follows
the data flow: along each lane band from west to east, and in the east column.

The dense areas are where the deskew, profile control and the register file
place. A placement of this netlist without spare cells (``make place`` at
commit ``e39e0c0``) put their flops here:

* The deskew's staging, decision and per-branch state (``u_deskew``
  ``staged_*``, ``set_*``, ``decide_*``, ``pop_count``) in the lane 1 and 2
  band west of the bank column, about x 380 to 800 um and y 500 to 780 um.
* Profile control (``u_profile``), the register file (``u_registers``), the
  AXI slave and the deskew's event counters in the east column from the lane 1
  band up, about x 1,620 to 1,960 um and y 750 to 1,160 um.

The change of release 1.1 fell in the same two places. The flow takes the
dense areas from the floorplan, not from a placement: the lane 1 and 2 band
from the west end of the core to the bank column's halo, and the east column
from the lower halo edge of bank 1 to the top of the core.

============================================  ======  =====
region                                        groups  dense
============================================  ======  =====
lane 0 band                                   7       3
lane 1 and 2 band, west of the bank column    7       7
lane 1 and 2 band, bank and east columns      5       0
lane 3 band                                   3       0
east column beside the SRAM rows              5       3
all                                           27      13
============================================  ======  =====

In the floorplan of commit ``8372c07`` this gives one group per 78,023 um2
of weighted standard-cell area, tiles of about 279 um, and about 198 um in
the dense areas.

Flops and clock gates
~~~~~~~~~~~~~~~~~~~~~

* The clock pin of every spare flop and clock gate is on clk_core, so the
  tree builder hangs each on a nearby leaf like any other sink, within the
  leaf's limit of eight sinks. In the tree of commit ``8372c07`` the 81
  spare clock pins sit on leaves of 4 to 8 sinks.
* The flops' scan enable is on ``scan_en``, and the stitching takes them as
  clk_core flops, each into the chain whose stripe holds it. The chains hold
  2 to 12 spare flops each and stay within 0.2% of each other.
* A spare flop is therefore timed, counted as a sink, and shifted by the scan
  flush. A metal-only change that uses one keeps its clock and chain, and
  holds its value through the group's MUX2 where it needs an enable. The
  spare flops are ungated for that reason. The gating census is drawn from
  the registers of synthesis and does not list them yet.
* The clock gate sits on the tree as well, with its enable tied low and
  ``scan_en`` on its test enable, because a change that uses it needs a
  clock leaf. Its enable has no path, so the gate-enable report lists the
  spare gates apart as tied off, and times a spare gate like any other once
  a change gives it an enable. No spare clock gate is off the tree.

On the placed layout of commit ``8372c07`` the flow check found no
unconstrained endpoint, the early sign-off run passed its constrained, sdc and
exceptions checks, and the placed netlist was proved equal to the RTL with
``scan_en`` and ``test_mode`` held at 0, spare flops included.

The checks count the spare cells as follows.

=====================  ==============================  ===========================================
check                  what it counts                  spare cells
=====================  ==============================  ===========================================
floorplan check        utilization, band density       in, with their own area
floorplan check        scan flops on the chains,       in, and the spare flops are named
                       chain balance
floorplan check        spare rules                     count, groups, area against this section,
                                                       fixed places, ties held, every spare flop
                                                       on a chain, every clock pin on clk_core
chain script           flops on each chain             in, with the spare flops of each chain
scan flush             bits through each chain         in, with the spare flops of each chain
skew report            register and SRAM clock pins    spare flops in and counted, spare clock
                                                       gates out, as the design's own gates
gate-enable report     clock gates timed               apart, listed as tied off
=====================  ==============================  ===========================================

Spare cells in use
~~~~~~~~~~~~~~~~~~

Release 2.1 laid the settle rule onto release 2.0's routed layout in metal
alone. It used 13 of the 378 spare cells other than ties, in groups 18 and
21 of the east column, and kept every tie cell. A table committed with that change
mapped each used cell to the register or net that it implements, and the
floorplan check, the chain script and the skew report read it, so that the
used cells kept their ``spare_`` names and the count of 513 held (design
review, DR-S3). The run records Release 2.1 layout and Release 2.1 sign-off
give the mapping, the rerouted nets and the goals of that change.

Release 3.0 is a new layout on every layer, and the settle rule is part of
its synthesized netlist. Every spare cell is unused again. All 513 are made,
tied and placed as above, the 13 that release 2.1 used among them, and the
checks hold each one to the spare rules with no mapping table. A later
metal-only change brings its own table.

Verification
------------

The reference model (``tb/singida_dc_model.sv``) follows this note at set
level. It takes the symbol sets and the slot pattern (which slots carry a
set), and gives the output of every set and every tap written to a bank. The
top-level bench compares every output and every bank write with it, bit for
bit. The bench sees the macros' ports through its own model of the SRAM,
which behaves as the kit's and records each access for the bench. The commit
edge of a set is the edge of the four readers' EB reads of their next entries
when the buffers hold data, so the bench can place each set's issue slot and measure the
latency and the error-to-write distance.

The bench prints these figures from the workload run.

==========================  ==================================================  =========
figure                      meaning                                             limit
==========================  ==================================================  =========
cycles_per_symbol           mean core cycles between outputs while every        8.0
                            buffer holds data
latency_cycles              deskew output to decision ports                     24
latency_spread_cycles       largest minus smallest latency                      0
error_to_write_cycles       slicer error register to the first bank write       8
profile_switches            switches in the run                                 at least
                                                                                12
workload_cycles             core cycles of the run                              49,999
lost_symbols                sent symbols that never reach the output            0
repeated_symbols            symbols that reach the output twice                 0
tag_errors                  outputs whose tag is not the tag sent               0
==========================  ==================================================  =========
