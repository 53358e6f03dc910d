.. ============================================================================
.. specification.rst
.. Specification of the Feldspar-FTI readout engine
.. ============================================================================

==========================
Feldspar-FTI specification
==========================

1. Design
=========

Feldspar-FTI is the fine-trigger interpolating readout engine of one
oscilloscope channel. It is hardened as the ASAP7 macro ``feldspar_fti`` and
placed four times in the acquisition ASIC, one instance per input channel. Each
acquired segment is stored in one of two ping-pong record banks, read back from
its coarse trigger pointer, and shifted by its fractional trigger phase in a
four-lane polyphase FIR, so that the records of all segments overlay exactly.
Four 8-bit samples enter and four 12-bit samples leave in every cycle of the
941 ps core clock (4.25 GS/s). A second speed grade with the same footprint
runs the core at 666 ps (6.0 GS/s) and is specified in section 16. Release 1.2
carries functional ECO 1, which adds a count of saturated segments to the
941 ps part on its signed-off layout (section 17), and release 1.3 lays that
function out anew in a narrower die of the same height, the compact derivative
(section 18). Release 1.4 adds spare cells to the derivative's layout and makes
functional ECO 2, an error count that holds at its limit, on it in metal only
(section 19). Release 1.5 gives the 1.5 GHz grade ECO 1's and ECO 2's functions
and an ``ID`` with a grade field, as functional ECO 3 on the grade's signed-off
layout (section 20). A register ring on its own 100 MHz clock carries control,
status and the coefficient table. The ports and registers are specified in the
Feldspar-FTI interface.

The units are listed below in the order of the data flow, west to east.

+--------------------------+------------------------------------------------------+
| Unit                     | Function                                             |
+==========================+======================================================+
| Descriptor queue         | Holds two descriptors ahead of the writer and checks |
|                          | their fields.                                        |
+--------------------------+------------------------------------------------------+
| Record writer            | Takes a descriptor and exactly its declared number   |
|                          | of words, and writes a valid segment into the bank   |
|                          | that it owns.                                        |
+--------------------------+------------------------------------------------------+
| Record store             | Two banks of two 256x32 macros each.                 |
|                          | ``u_bank{b}_lo`` holds words 0 to 255 of bank b and  |
|                          | ``u_bank{b}_hi`` words 256 to 511.                   |
+--------------------------+------------------------------------------------------+
| Readout sequencer        | Hands each full bank to the reader and starts its    |
|                          | read and its coefficient prefetch.                   |
+--------------------------+------------------------------------------------------+
| Unroller                 | Reads the bank from the pointer with wrap, keeps the |
|                          | first word, and forms each group's window with       |
|                          | position tags, zero padding and Booth digits.        |
+--------------------------+------------------------------------------------------+
| Coefficient store        | Two 256x128 macros (``u_coef_lo``, ``u_coef_hi``),   |
|                          | the prefetch, the next and active registers and the  |
|                          | indirect access.                                     |
+--------------------------+------------------------------------------------------+
| Interpolator             | Four lanes of ``TAPS`` products, each with one       |
|                          | carry-save tree, a final adder, rounding and         |
|                          | saturation.                                          |
+--------------------------+------------------------------------------------------+
| Output stage             | Output registers with valid and segment markers.     |
|                          | There is no backpressure.                            |
+--------------------------+------------------------------------------------------+
| Ring node and registers  | Frame forwarding, the register file and the ring     |
|                          | side of the indirect coefficient access, on          |
|                          | ``ring_clk``.                                        |
+--------------------------+------------------------------------------------------+
| Crossings                | Enable, coefficient access and status snapshot       |
|                          | between ``ring_clk`` and ``clk``.                    |
+--------------------------+------------------------------------------------------+

2. Parameters
=============

``TAPS``, the number of taps per phase, is the only sizing parameter. It is 12,
chosen within the 8 to 12 that the architecture allows after the first
synthesis (section 14.1). The centre tap is
C = max(floor((TAPS - 1) / 2), TAPS - 6), which keeps the look-ahead
TAPS - 1 - C at five samples or fewer. The values that follow from ``TAPS`` are
listed below.

==================  ===========
Parameter           Value
==================  ===========
``TAPS``            12
Centre tap C        6
Look-ahead          5 samples
Window of a group   15 samples
Latency             10 cycles
==================  ===========

The 1.5 GHz grade adds a lane stage and has a latency of 11 cycles
(section 16.4).

3. Data formats
===============

3.1 Descriptor
--------------

Every segment is preceded by one 32-bit descriptor, whose fields are listed
below.

=======  ========  ==========================================================
Bits     Field     Meaning
=======  ========  ==========================================================
10:0     P         Coarse trigger pointer, a sample index
18:11    phase     Fractional trigger phase in 1/256 sample, also the
                   coefficient address
28:19    L         Length in words, 0 to 1023 as declared
31:29    reserved  Must be zero
=======  ========  ==========================================================

A descriptor is valid when 16 <= L <= 512, P < 4L and the reserved bits are
zero. Each failed check is an error of its own kind, and one descriptor can
carry several.

============  ==============================================================
Error         Condition
============  ==============================================================
Length        L below 16 or above 512
Pointer       P >= 4L, checked whatever L is (so L = 0 always has it)
Reserved      Any of bits 31:29 set
============  ==============================================================

3.2 Segment words and record order
----------------------------------

Word n of a segment carries the samples x[4n] to x[4n+3], sample m in bits
8m+7:8m, each an 8-bit two's complement value in ADC LSB. The record is the
segment rotated to its trigger and padded with zeros::

    r[j] = x[(P + j) mod 4L]    for 0 <= j < 4L
    r[j] = 0                    for j < 0 and for j >= 4L

The record therefore starts at the coarse pointer and wraps at the segment end.
Every window sample whose position j lies outside 0 to 4L - 1 is forced to
zero, whichever word or segment it came from. This matters at the end of a
record, where the held first word also carries samples at positions 4L and
above. Zero padding is used rather than circular extension, because circular
extension needs extra reads and would break the rate of section 5.5.

3.3 Output
----------

Output group g (0 <= g < L) carries y[4g] to y[4g+3], with y[4g+l] in
``out_data[12l+11:12l]``. Each sample is 12-bit two's complement with four
fraction bits, so its LSB is 1/16 of the ADC LSB and its range is -128.0 to
127.9375.

4. Arithmetic
=============

Output sample i of a segment, for 0 <= i < 4L, is the exact sum::

    y[i] = sum over k = 0 .. TAPS-1 of  h[k] * r[i + k - C]

where h[k] is tap k of the segment's phase, a 12-bit two's complement value
with ten fraction bits (Q1.10, so 1024 is unity). With a unit coefficient at
tap C, y[i] equals r[i]. The widths below keep every product and sum exact.

================  ===========================  ===============================
Quantity          Format                       Range
================  ===========================  ===============================
Sample x          8 bits, integer              -128 to 127
Coefficient h     12 bits, 10 fraction bits    -2048 to 2047 (-2.0 to 1.999)
Product           20 bits, 10 fraction bits    -262,016 to 262,144
Sum s             24 bits, 10 fraction bits    magnitude at most 12 x 2^18
Output            12 bits, 4 fraction bits     -2048 to 2047
================  ===========================  ===============================

The sum of twelve products stays below 2^22 in magnitude, so 23 bits would
hold it and the 24-bit sum can never wrap. The sum loses six bits with
rounding half to even, and the result saturates::

    q   = floor(s / 64)
    rem = s - 64 q                      (0 to 63)
    q   = q + 1   if rem > 32, or if rem = 32 and q is odd
    y   = min(max(q, -2048), 2047)

Each window sample is Booth radix-4 recoded once in the window stage into four
digits of -2 to 2. A digit selects 0, h or 2h of its tap and negates it by
inversion with a carry into the tree. The coefficients and their doubles are
formed once per segment in the coefficient registers, so no adder lies between
a coefficient register and its multipliers. The products of one lane are
summed in one carry-save tree with a single carry-propagate adder.

The worked example below uses a phase whose only non-zero taps are
h[6] = 768 (0.75) and h[7] = 288 (0.28125), so that
y[i] = 768 r[i] + 288 r[i+1]. In the coefficient registers this phase is
written as ``COEF_DATA3`` = 0x0120_0300. The record starts with
r[0] to r[4] = 5, -3, -1, 127, 126.

=====  ========  ========  =========  ===================  ======  ===========
Lane   s         s / 64    rem        Rule                 y       out_data
=====  ========  ========  =========  ===================  ======  ===========
0      2,976     46.5      32         tie, 46 is even      46      0x02E
1      -2,592    -40.5     32         tie, -41 is odd      -40     0xFD8
2      35,808    559.5     32         tie, 559 is odd      560     0x230
3      133,824   2,091     0          saturated            2047    0x7FF
=====  ========  ========  =========  ===================  ======  ===========

Group 0 thus leaves as ``out_data`` = 0x7FF_230_FD8_02E, which reads as
2.875, -2.5, 35.0 and 127.9375 ADC LSB against exact values of 2.906, -2.531,
34.969 and 130.688.

5. Sequence and latency
=======================

5.1 Cycles
----------

Cycle n is the period that follows rising edge n of ``clk``. A transfer in
cycle n has valid and ready both high during cycle n and is taken at edge n+1.

5.2 Record writer
-----------------

The writer takes one descriptor from the queue while ``CTRL.enable`` is set and
then accepts exactly L words, L as declared. A descriptor transferred in cycle
t is at the head of the queue in cycle t+2, and an idle writer takes it in that
cycle when a bank is free for it. The writer takes the head in a cycle in which
``CTRL.enable`` is set and it owes no word beyond the one that ``seg_ready``
may grant in that cycle, and for a valid descriptor a bank is free. A
descriptor of length 0 is taken in any cycle with ``CTRL.enable`` set, also
while words of an earlier one are owed. A valid segment is written into the
bank that the writer owns, word w at word address w, so bank word w lives in
``u_bank{b}_lo`` for w < 256 and in ``u_bank{b}_hi`` otherwise, at address w
mod 256. A word transferred in cycle t is written at the macro in cycle t+2
(address presented in cycle t+2, taken at edge t+3). Valid segments use the two
banks in turn.

A record macro is enabled only in a cycle in which it is written or read. A
valid segment of L words therefore takes exactly L write cycles and, in its
readout, exactly L read cycles in its bank's two macros.

The words of an invalid descriptor are consumed and discarded. No bank is used
and nothing is output for it. The error is counted in ``ERR_COUNT`` and flagged
in ``STATUS`` when the writer takes the descriptor, and the next segment is
framed correctly because the declared number of words was consumed. A
descriptor of length 0 consumes no word.

5.3 Bank hand-over and readout start
------------------------------------

Let the last word of the n-th valid segment be transferred in cycle E(n). Its
bank is full after edge E(n)+3 and passes to the readout sequencer, which
starts it as soon as the reader has issued the last read of the previous
segment. Readout cycle 0 of the segment, in which the first read address is
presented at the record macro and the prefetch address at the coefficient
macros, is therefore::

    cycle0(n) = max(E(n) + 3, cycle0(n-1) + L(n-1))

The first term alone applies to the first valid segment after a core reset.
The sequencer sends its start pulses to the unroller and the coefficient store
in cycle cycle0 - 1.

The writer gets a bank back once three or fewer reads of it remain, that is
from cycle cycle0 + L - 3 of the segment that it held. It can take the next
descriptor for that bank in that cycle, so the first word of the new segment
is transferred in cycle cycle0 + L - 2 at the earliest and written at the
macro in cycle cycle0 + L or later. A word accepted after the release thus
reaches the macro at least three cycles later, after the last read in cycle
cycle0 + L - 1, and a read and a write never meet in one bank.

5.4 Cycle plan
--------------

The unroller reads exactly L words in L cycles. It starts at word floor(P/4),
wraps from word L-1 to word 0, and keeps the first word for the record's end.
The plan below follows group 0 of a segment. Group g passes every stage g
cycles later, one group per cycle.

=====  =====================================  ================================
Cycle  Record path                            Coefficient path
=====  =====================================  ================================
0      Address of word floor(P/4) at the      Prefetch address (the phase) at
       bank macro                             both coefficient macros
1      Address of the second word             Phase word at the macro outputs
2      Address of the third word, first       Next register holds the phase
       word in the read register              word from cycle 2
3, 4   Second and third words in the read
       register
5      Window of group 0 registered, with     Active registers (one copy per
       Booth digits and position tags         lane) hold the phase word for
                                              the products of group 0
6, 7   Partial products selected and
       compressed
8, 9   Carry-save tree and final adder
10     Group 0, rounded and saturated, on
       ``out_*`` with ``out_start``
=====  =====================================  ================================

The window of a group is formed from the raw read words, never from groups
aligned beforehand. Read word n is the n-th word that the unroller reads, so
with o = P mod 4 it holds r[4n - o] to r[4n - o + 3]. The window of group g,
r[4g - 6] to r[4g + 8], lies in read words g - 2 to g + 2, and the unroller
keeps the five newest words (the read register and four older ones). Each
window thus keeps 11 samples of the window of group g - 1, shifted by four
places, and takes four new samples, r[4g + 5] to r[4g + 8], from the two
newest words g + 1 and g + 2. Samples at negative positions occur only in
groups 0 and 1 and are zero. No word L is read. In groups L - 2 and L - 1 the
held first word stands in for word L, since the read order wraps back to it,
and zeros stand in for word L + 1, whose samples all lie at 4L and above. The
samples of the held first word at 4L and above are zero by the rule of
section 3.2.

Group 0 needs only three words. Its samples r[-6] to r[-1] are zero, and r[0]
to r[8] lie in read words 0 to 2 for every value of o. Its window is complete
in cycle 4, when word 2 is in the read register, and every later group finds
its words one cycle after the group before it. The latency is therefore 10
cycles for every pointer and phase. ``out_start`` is high in cycle cycle0 + 10
and ``out_end`` in cycle cycle0 + 9 + L, with ``out_valid`` high in every cycle
between. The testbench measures the latency as the cycle of ``out_start``
minus cycle0, computed with the formula of section 5.3 from the transfers it
sees at the ports. One cycle remains in reserve against the specification's
limit of 11.

The prefetch is issued in cycle 0 and no earlier, because the writer runs
ahead of the reader. With the bank released three reads early (section 5.3),
steady back-to-back 512-word traffic has the writer take descriptor n + 1 in
cycle E(n), which is cycle0(n) - 3, three cycles before the readout of
segment n begins. A prefetch tied to that descriptor would put the phase of
segment n + 1 into the next register from cycle cycle0(n) - 1, and segment n
would then take that phase into its active registers for its cycle 5. The
next register holds the phase from cycle 2 and must reach the active
registers by the end of cycle 4, so at most one more register stage can be
added on this path.

5.5 Throughput
--------------

The writer fills one bank in L cycles while the reader empties the other in L
cycles. With the next descriptor queued and the source never stalling,
back-to-back 512-word segments settle at cycle0(n) = E(n) + 3 and leave one
``out_start`` every 512 cycles, with no bubble across phase changes. A short
segment after a long one stalls the input by ``seg_ready`` low, never the
output.

6. Coefficient store
====================

The coefficient table holds one 256-bit word per phase. Tap k occupies bits
16k+11:16k, and every other bit is written as zero and reads as zero.
``u_coef_lo`` holds bits 127:0 and ``u_coef_hi`` bits 255:128, both at address
phase. An indirect write writes both macros in one cycle, and an indirect read
reads both into the core's read holding register.

A prefetch has priority over an indirect access in the same cycle, and the
indirect access takes the next cycle without a prefetch. The two macros are
enabled in the same cycles, once for the prefetch of each valid segment and
once for each indirect access. A refused ``COEF_CMD`` write issues no access. A segment uses the
phase word as its prefetch read it, old or new, in all four lanes and every
group. The rules that the host sees are given in the Feldspar-FTI interface.

7. Clocks and crossings
=======================

7.1 Clock domains
-----------------

The block has two clock domains with no phase relation, listed below with
their targets.

==========  ========  ==================================================
Clock       Period    Use
==========  ========  ==================================================
clk         941 ps    Core. Setup uncertainty 28 ps, hold 8 ps, 5% OCV,
                      timed at SS and FF
ring_clk    10 ns     Register ring and its half of every crossing
==========  ========  ==================================================

7.2 Clock trees
---------------

Both trees are built from LVT buffers and no inverters, so every leaf keeps
the polarity of its root and an SRAM can hang on any leaf. The tree builder estimates clock wires with the resistance and
capacitance of M5, which carries the trunks, and aims at a slew of 60 ps at
the registers at the slow corner with skew bounded to 30 ps. The SRAM clock
pins are taken off the net while the tree is built and then connected to the
register tree. Each SRAM clock pin gets a buffer of its own beside the pin,
fed from the net of the nearest register leaf buffer, so the macros are
clocked at the level of the registers around them. Hung on the leaf directly,
the 25 fF of an SRAM clock pin would slow that leaf past the slew aim.

The trees as built are listed below, with the insertion delay and skew that
the tree builder gives at the slow corner.

============  =====  ==============================  ==================  =====
Tree          Sinks  Buffers                         Insertion delay     Skew
============  =====  ==============================  ==================  =====
``clk``       4,178  169, and one for each of the    223 to 243 ps       20 ps
                     six SRAMs
``ring_clk``  246    13                              120 to 127 ps       7 ps
============  =====  ==============================  ==================  =====

The clock trees stay in LVT through the Vt recovery of section 14.2.

7.3 Crossings
-------------

Every signal between the domains passes one of the crossings below. Each
two-flop synchronizer of a control signal has a plain first stage and a second
stage with the synchronous reset of its domain.

+--------------------------------+------------------+------------------------------------------+
| Crossing                       | Direction        | Scheme                                   |
+================================+==================+==========================================+
| ``rst_n``                      | pin to clk       | Two-flop reset synchronizer, bypassed in |
|                                |                  | test mode.                               |
+--------------------------------+------------------+------------------------------------------+
| ``ring_rst_n``                 | pin to ring_clk  | Two-flop reset synchronizer, bypassed in |
|                                |                  | test mode.                               |
+--------------------------------+------------------+------------------------------------------+
| ``CTRL.enable``                | ring_clk to clk  | Two-flop synchronizer on a level.        |
+--------------------------------+------------------+------------------------------------------+
| Coefficient access request     | ring_clk to clk  | Two-flop synchronizer. Four-phase        |
|                                |                  | handshake, a new request only after the  |
|                                |                  | acknowledge has returned low.            |
+--------------------------------+------------------+------------------------------------------+
| Coefficient access acknowledge | clk to ring_clk  | Two-flop synchronizer.                   |
+--------------------------------+------------------+------------------------------------------+
| Staged word and command        | ring_clk to clk  | No synchronizer. Held stable from before |
| (``COEF_DATA0`` to             |                  | the request rises until the acknowledge  |
| ``COEF_DATA7``, ``COEF_CMD``)  |                  | has returned low. No reset.              |
+--------------------------------+------------------+------------------------------------------+
| Read holding register          | clk to ring_clk  | No synchronizer. Loaded before the       |
|                                |                  | acknowledge rises and held until the     |
|                                |                  | next request. No reset.                  |
+--------------------------------+------------------+------------------------------------------+
| Snapshot request               | ring_clk to clk  | Two-flop synchronizer. Free-running      |
|                                |                  | four-phase handshake.                    |
+--------------------------------+------------------+------------------------------------------+
| Snapshot acknowledge           | clk to ring_clk  | Two-flop synchronizer.                   |
+--------------------------------+------------------+------------------------------------------+
| Snapshot register (counts,     | clk to ring_clk  | No synchronizer. Captured before the     |
| error flags, idle)             |                  | acknowledge rises and held until the     |
|                                |                  | next request. No reset.                  |
+--------------------------------+------------------+------------------------------------------+
| ``test_mode``, ``scan_en``     | pins             | Static within each mode, no              |
|                                |                  | synchronizer.                            |
+--------------------------------+------------------+------------------------------------------+

Every path between the domains is bounded to 941 ps without clock latency and
has no hold check. This keeps a level or a data word settled well inside the
two destination cycles that a synchronizer takes. The reset pins are bounded to
one period of their own clock.

8. Resets
=========

Each reset is active low at its pin, passes a two-flop synchronizer in its own
domain and then drives synchronous resets. Let edge j be the first edge of the
domain's clock that samples the pin low and edge k the first that samples it
high again. The internal reset is asserted in cycles j+1 to k and released from
cycle k+1. In test mode the synchronizer is bypassed and the internal reset
follows the pin. After power-up the resets can come in any order and overlap.
At power-up and after a scan test both must be low together for at least
40 ns, because until its own reset each domain holds a state that the other
would act on. Each domain's clock must run while its reset is asserted. The
minimum lengths are given below.

+----------------+-------------------+-----------------------------------------------+
| Reset          | Minimum low time  | Derivation                                    |
+================+===================+===============================================+
| ``rst_n``      | 40 ``clk`` cycles | The ring side of both four-phase handshakes   |
|                | (37.6 ns)         | takes 30 ns, because the ring samples the     |
|                |                   | core's acknowledge through two ``ring_clk``   |
|                |                   | flops and acts on it in the next ring cycle.  |
|                |                   | The core's own 4 cycles add 3.8 ns            |
|                |                   | (synchronizer 2, one to clear every pipeline  |
|                |                   | and handshake register, one for a late sample |
|                |                   | of the pin). The sum, 33.8 ns or 36 cycles,   |
|                |                   | is rounded up to 40                           |
+----------------+-------------------+-----------------------------------------------+
| ``ring_rst_n`` | 4 ``ring_clk``    | Synchronizer 2, one cycle to clear the ring   |
|                | cycles (40 ns)    | node and the ring side of both handshakes,    |
|                |                   | one for a late sample of the pin. The ring's  |
|                |                   | requests fall at edge j+2, and the core drops |
|                |                   | its acknowledges fewer than ten core cycles   |
|                |                   | (9.4 ns) later, so they are low at the ring's |
|                |                   | synchronizers more than one ring cycle before |
|                |                   | the reset ends                                |
+----------------+-------------------+-----------------------------------------------+

A core reset must outlast the ring side of a handshake, because it clears the
core's acknowledge while the ring may already have caught it. At the minimum
length, a ring that caught the acknowledge has copied the snapshot or
completed the access, dropped its request and seen the acknowledge fall before
the core leaves reset. The core then finds the request low and neither
captures nor accesses again for it. A ring that missed the acknowledge still
holds its request, and the core answers it again after the reset. A shorter
core reset could end while the ring still holds a request whose acknowledge
it has caught. The core would then capture a new snapshot while the ring
copies the old one, and a status read could return a mix of two captures. An
indirect access that completed before the core reset can thus clear
``STATUS.busy`` while ``rst_n`` is still low.

The table below gives what each reset clears and what it keeps.

+----------------+----------------------------------------------+------------------------------+
| Reset          | Clears                                       | Keeps                        |
+================+==============================================+==============================+
| ``rst_n``      | Descriptor queue, writer, the records in     | SRAM contents, read holding  |
|                | both banks, readout sequencer, unroller,     | register, snapshot register  |
|                | prefetch state, interpolator, output stage,  | and every ring register      |
|                | core error flags, the counts behind          |                              |
|                | ``SEG_COUNT`` and ``ERR_COUNT``, and the     |                              |
|                | core side of both handshakes                 |                              |
+----------------+----------------------------------------------+------------------------------+
| ``ring_rst_n`` | Ring node, ``CTRL`` (enable 0), the sticky   | ``COEF_DATA0`` to            |
|                | bits of ``STATUS``, the shadow of the        | ``COEF_DATA7``,              |
|                | snapshot, and the ring side of both          | ``COEF_CMD``, SRAM contents  |
|                | handshakes                                   | and every core register      |
+----------------+----------------------------------------------+------------------------------+

In every cycle in which the core's internal reset is asserted, the first
included, ``desc_ready``, ``seg_ready``, ``out_valid``, ``out_start``,
``out_end`` and ``out_data`` are zero. In every cycle in which the ring's
internal reset is asserted, the first included, every ``ring_out`` field is
zero and arriving frames are dropped. The output registers still hold their
old values in the first reset cycle, so the ports are gated by the internal
reset itself. ``out_data`` is gated by ``out_valid``, which also makes it zero
in every other cycle without a valid group. A transfer completed before the
internal reset is asserted is discarded by it like every other accepted word.

A core reset in mid-segment discards every accepted descriptor and word. The
source must then abandon its outstanding segments and resume with a new
descriptor, followed by that segment's word 0, because a valid/ready stream
carries no framing that the block could search for.

The core captures no snapshot while its reset is asserted. A ring reset
clears the snapshot shadow, so after the ring's release ``SEG_COUNT``,
``ERR_COUNT`` and ``STATUS.idle`` read 0 until a snapshot has been copied.
When the ring leaves its reset before the core, they read 0 at least until
the core has left its reset.

A ring reset alone clears ``CTRL.enable``, so the writer takes no new
descriptor after the segment in progress until enable is written again. The
data registers of every crossing have no reset and are clocked only by their
own load enable, so a reset of either domain, or both, never writes a wrong
word or a wrong phase into the coefficient table. Every other clock gate is
open while its domain is in reset, so that gated registers take their reset
values. The SRAM contents survive every functional reset.

9. Clock gating
===============

Clock gates use the kit's integrated gate behind the wrapper
``fti_clock_gate``, which latches its enable while the clock is low and whose
test enable is ``scan_en``. The gated register groups are listed below.

+--------------------------------+-----------+--------------------------+-----------------+
| Register group                 | Domain    | Enable                   | In reset        |
+================================+===========+==========================+=================+
| Descriptor queue entries       | clk       | Entry write              | Open            |
+--------------------------------+-----------+--------------------------+-----------------+
| Coefficient write data         | clk       | Indirect access issue    | Open            |
+--------------------------------+-----------+--------------------------+-----------------+
| Coefficient next register      | clk       | Prefetch load            | Open            |
+--------------------------------+-----------+--------------------------+-----------------+
| Coefficient active registers,  | clk       | Load for group 0 of a    | Open            |
| one copy per lane              |           | segment                  |                 |
+--------------------------------+-----------+--------------------------+-----------------+
| Record read register           | clk       | Read in the cycle before | Open            |
+--------------------------------+-----------+--------------------------+-----------------+
| First-word register            | clk       | Window of group 0        | Open            |
+--------------------------------+-----------+--------------------------+-----------------+
| Window register                | clk       | Group valid              | Open            |
+--------------------------------+-----------+--------------------------+-----------------+
| Product and tree stage         | clk       | Group valid of the stage | Open            |
| registers                      |           |                          |                 |
+--------------------------------+-----------+--------------------------+-----------------+
| Output data register           | clk       | Group valid              | Open            |
+--------------------------------+-----------+--------------------------+-----------------+
| Read holding register          | clk       | Indirect read load       | Own enable only |
+--------------------------------+-----------+--------------------------+-----------------+
| Snapshot register              | clk       | Snapshot capture         | Own enable only |
+--------------------------------+-----------+--------------------------+-----------------+
| Ring node frame register       | ring_clk  | Frame in or out          | Open            |
+--------------------------------+-----------+--------------------------+-----------------+
| Ring registers (``CTRL``,      | ring_clk  | Write or update          | Open            |
| ``STATUS``, snapshot shadow)   |           |                          |                 |
+--------------------------------+-----------+--------------------------+-----------------+
| ``COEF_DATA0`` to              | ring_clk  | Accepted write or read   | Own enable only |
| ``COEF_DATA7``, ``COEF_CMD``   |           | completion               |                 |
+--------------------------------+-----------+--------------------------+-----------------+

10. Test mode and scan
======================

The block has the two modes below, each timed at SS and FF.

=======  =============  =============  =======  ==========
Mode     ``test_mode``  ``scan_en``    clk      ring_clk
=======  =============  =============  =======  ==========
func     0              0              941 ps   10 ns
shift    1              1              10 ns    10 ns
=======  =============  =============  =======  ==========

Every flop is a scan flop with a synchronous reset. The ASAP7 scan flop has
only an inverted output, so every chain inverts at each flop, and a bit
emerges at ``scan_out`` inverted when the chain has an odd number of flops.
The chains are listed below. They are stitched by location after the first
global placement, and their lengths are recorded in the runs record.

==========  ============  ===================================================
Chain       Clock         Contents
==========  ============  ===================================================
0 to 7      ``clk``       Core flops, balanced to within one flop
8           ``ring_clk``  Ring flops
==========  ============  ===================================================

No chain crosses a clock domain, so no lockup latch is needed, and no chain
ends on the first stage of a synchronizer. While ``test_mode`` is high, the
reset synchronizers are bypassed and the macros' chip enables are held
inactive, so that no macro is enabled at any ``clk`` edge and neither shift
nor capture reads or writes the arrays. The SRAM contents are
undefined after a scan test, and the coefficients must be loaded again.
Capture runs the functional paths at the shift clock, which the func mode's
941 ps covers.

11. Floorplan
=============

11.1 Outline
------------

The core is a rectangle derived from the cell area A of the first synthesis at
54% utilization. The two 256x128 macros (16.72 x 84 um) and four 256x32
macros (8.36 x 42 um) cover 4,213 um2 and stand upright, so the core must be
at least 88 um tall (84 um of macro plus a strip above them). Utilization
counts the macros, which gives::

    H = max(88, sqrt((A + 4213) / (0.54 x 2)))     core height in um
    W = (A + 4213) / (0.54 x H)                    core width in um

H is rounded up to an even number of rows (0.27 um each) and W to whole sites
(0.054 um). A counts every flop at the size of its scan twin, because the scan
swap follows the floorplan. The core would be exactly 2:1 only for A above
4,150 um2. At ``TAPS`` = 12 the first synthesis gives A = 3,377 um2, so 54%
and the 88 um height are kept and the aspect ratio gives way from 2:1 to 1.81.
The outline as built is listed below.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Cell area A, at scan size       3,377 um2
Macro area                      4,213 um2
Core                            159.732 x 88.020 um (326 rows of 2,958 sites)
Aspect ratio                    1.81
Utilization at the floorplan    54.0%
Die                             164.052 x 92.340 um, a margin of 2.16 um on
                                every side
==============================  ==============================================

The outline is frozen with the RTL (section 15). The core, the die, the
region bounds of section 11.2 and the macro origins are inputs of the
floorplan from then on, so a new netlist, a new tool version or an ECO cannot
move them. The floorplan check fails when the placed core, the die or a macro
origin differs from them.

11.2 Regions
------------

The regions run west to east in the order of the data flow, so that the wide
per-cycle buses stay short. They set the macro positions and the stretches of
the north edge that take the pins. The standard cells have no fences, and
placement puts them by their connections to the macros and ports. The plan
gave each region a share of the core width. At a core 159.7 um wide, the
planned 26% and 17% of the coefficient and record blocks cannot hold two
macros and a 15 um channel, so those blocks were widened to their macros and
a 16 um channel, rounded down to whole sites. The interpolator gave up the
difference. A gap of two macro halos (2.43 um) lies between the two blocks, so
that the record macros do not abut the coefficient macros, and no row piece
fits in it. The widths as built are listed below.

+--------------------+---------+----------+------------------------------------------+
| Region             | Planned | As built | Contents                                 |
|                    | share   |          |                                          |
+====================+=========+==========+==========================================+
| Input strip        | 8%      | 12.74 um | West port registers, descriptor queue,   |
|                    |         |          | writer control                           |
+--------------------+---------+----------+------------------------------------------+
| Coefficient block  | 26%     | 49.41 um | ``u_coef_lo`` (MY) west and              |
|                    |         |          | ``u_coef_hi`` (R0) east, facing a        |
|                    |         |          | 15.95 um channel with the prefetch,      |
|                    |         |          | write data and next registers            |
+--------------------+---------+----------+------------------------------------------+
| Gap                |         | 2.43 um  | Two macro halos, no rows                 |
+--------------------+---------+----------+------------------------------------------+
| Record block       | 17%     | 32.67 um | Bank 0 south and bank 1 north, ``lo``    |
|                    |         |          | macros (MY) west and ``hi`` macros (R0)  |
|                    |         |          | east, facing a 15.94 um channel with the |
|                    |         |          | bank address, write data and read select |
+--------------------+---------+----------+------------------------------------------+
| Unroller           | 6%      | 9.56 um  | Read registers, first-word register,     |
|                    |         |          | window formation and Booth recoding      |
+--------------------+---------+----------+------------------------------------------+
| Interpolator and   | 43%     | 52.92 um | Four lanes, then the output registers    |
| output             |         |          | and port buffers at the east edge        |
+--------------------+---------+----------+------------------------------------------+

The region bounds, measured from the die origin, are listed below. Each width
is its share of the core width or its minimum, rounded down to whole sites,
and the input strip starts at the core's west edge.

==================  ==========  ==========
Region              West (um)   East (um)
==================  ==========  ==========
Input strip         2.160       14.904
Coefficient block   14.904      64.314
Gap                 64.314      66.744
Record block        66.744      99.414
Unroller            99.414      108.972
Interpolator        108.972     161.892
==================  ==========  ==========

Each ``lo`` macro stands at the west bound of its block, and each ``hi`` macro
ends at the east bound, with its origin rounded down to whole sites from the
core's west edge. Bank 1 stands 20 steps of 2.16 um above the south core edge,
the first step that clears the 42 um of bank 0. The origins, the lower left
corners of the placed boxes, are listed below.

==============  ==========  ==========  ===========
Macro           x (um)      y (um)      Orientation
==============  ==========  ==========  ===========
``u_coef_lo``   14.904      2.160       MY
``u_coef_hi``   47.574      2.160       R0
``u_bank0_lo``  66.744      2.160       MY
``u_bank0_hi``  91.044      2.160       R0
``u_bank1_lo``  66.744      45.360      MY
``u_bank1_hi``  91.044      45.360      R0
==============  ==========  ==========  ===========

The coefficient macros and bank 0 stand flush with the south core edge, and
bank 1 stands 1.2 um above bank 0. Every macro signal pin lies on one vertical
edge on M4, and only R0 and MY are used, so each pair of macros faces one
shared channel. ``u_coef_hi`` and the ``lo`` banks stand back to back across
the gap. Wires that cross a macro run above it on M5 to M7, where M6 is the
only east-west layer.

The strip above the macros stays open for cells. The ring pins lie above the
coefficient block, because indirect coefficient access is the ring node's
widest path, and placement puts the ring node at the north end of the
coefficient channel. The ASAP7 rows take a tap cell at each end of every row
piece, including the short rows beside the macros, and further tap cells every
25 um. The 30 um tap distance is checked on the floorplan by the early
sign-off run.

11.3 Pins
---------

The segment and descriptor ports are on the west edge, facing the memory
controller, and the outputs on the east edge, facing the averaging and
decimation block. On the north edge the ring ports, ``ring_clk`` and
``ring_rst_n`` lie above the coefficient block, and ``clk``, ``rst_n``, the
test controls and the scan ports above the datapath. The ring pins take the
stretch over the coefficient block (14.904 to 64.314 um), and the core's
clock, reset, test and scan pins the stretch from the record block's east
bound to the core's east edge (99.414 to 161.892 um). Pins are on M4 on the
west and east edges and on M5 on the north edge.

12. Power grid and static drop
==============================

12.1 Grid
---------

The grid as built is listed below by layer. Signals route on M2 to M7, within
the specification's M1 to M7, because M1 holds the cell pins and the rails.
Clock nets route on M4 to M7.

========  ===================================================================
Layers    Use
========  ===================================================================
M1, M2    Standard cell rails along the rows. Where an M9 strap crosses a
          rail, a stack of vias rises from M2 straight to the strap, with
          cuts at a 78 nm pitch, so M3 to M7 stay free for signals outside
          the macros
M5 to M7  Straps over the macros only, which reach the macros' M4 supply
          stripes. The M6 straps stand 5 um apart, to leave M6 tracks for
          the signals that cross the record banks
M8        Horizontal lines 0.13 um wide, one midway between each pair of
          rails, with the nets alternating, so no line lies over a rail's
          via stack
M9        Vertical straps 1.6 um wide, each net on a pitch of 40/7 um
          (5.71 um), placed from the bump plan below
========  ===================================================================

12.2 Static drop
----------------

The static drop is analysed at the typical corner (0.7 V) with 4 mW for each
256x32 macro and 9 mW for each 256x128 macro, and the specification's limit
is 2% per rail, or 14 mV. The limit covers the drop from the bumps to the cell
rails. The drop in the package and in the ASIC's redistribution above the
bumps is the top level's own share. The estimate below sets the grid's target.

=======================================  =====================================
Item                                     Value
=======================================  =====================================
Macro power                              34 mW (16 mW record, 18 mW
                                         coefficient)
Logic power (estimate)                   10 to 20 mW
Rail current                             63 to 77 mA
Effective grid resistance allowed        0.18 ohm
Mean power density (159.7 x 88.0 core)   3.1 to 3.8 W/mm2
Record block                             about 6 W/mm2, the densest region
=======================================  =====================================

The ASIC's bumps are assumed to lie on a regular grid over the block, with a
40 um pitch for each net and the VSS grid offset by half a pitch in both
directions. Measured from the lower left corner of the block's die area, VDD
bumps are centred at (20 + 40i, 20 + 40j) um and VSS bumps at
(40 + 40i, 40 + 40j) um, for every i, j >= 0 whose 16 um square pad lies
wholly inside the die. The die of section 11.1 thus gets eight VDD and six
VSS bumps. The M9 straps stand at a seventh of the bump pitch, starting with
VDD, so that three straps of each net lie wholly under each pad of that net,
the middle one under its centre. The analysis feeds each net on these three
straps at the horizontal centre line of each of its pads. The top level
places each instance with its die origin on the bump grid.

13. Timing budgets
==================

The budgets below are recomputed for the SS corner with RVT scan flops
(``SDFHx1``), whose clock-to-output is 108.5 ps at a 5 fF load and 40 ps clock
slew and whose setup time is 41 ps. OCV of 5% applies to every clock and data
path, which costs about 10 ps between registers (100 ps of clock path not
shared by launch and capture) and 15 ps at a port (300 ps of insertion delay
against the mean arrival). The macros have only a typical view, so their
218 ps access is derated by 10% to 240 ps, and their inputs need 50 ps of
setup and 50 ps of hold.

=================================  ===========  ==============================
Path                               Library      Derivation (ps)
                                   delay (ps)
=================================  ===========  ==============================
Register to register               712          (941 - 28 - 41 - 10) / 1.05
                                                - 108.5
Input port to register             411          (941 - 425 - 28 - 41 - 15)
                                                / 1.05
Register to output port            390          (941 - 375 - 28 - 15) / 1.05
                                                - 108.5
Macro clock to read register       592          (941 - 28 - 41 - 10 - 240)
                                                / 1.05
Register to macro input            704          (941 - 28 - 50 - 10) / 1.05
                                                - 108.5
=================================  ===========  ==============================

Each figure is 1 to 7% below the plan's (718, 440, 412 and 620 ps), because
the scan flop's setup and the clock OCV at the ports are counted. Every input
and output on ``clk`` is registered at the edge, so the port paths hold only
wire and buffers and keep most of their budget. The ring inputs pass logic
before their first register (Feldspar-FTI interface, section 1), which the
ring cycle leaves ample room for. SLVT flops give about 57 ps more per stage
(67.5 ps clock-to-output, 25 ps setup). At FF, a register drives a macro input
in about 48 ps, against 58 ps of hold and uncertainty, so each macro input
needs 10 to 30 ps of added hold delay, depending on the clock skew to the
macro.

13.1 Timing exceptions
----------------------

The constraints of the two modes hold the exceptions below and no others.
Each has its reason beside it in the SDC, and the table gives the proof or
test that it is true.

======================================  ======  ===================================
Exception                               Mode    Proof or test
======================================  ======  ===================================
``test_mode`` and ``scan_en`` held by   both    The modes are defined by them
case analysis (0 in func, 1 in shift)
False path from ``scan_in[*]``          func    The equivalence check holds
                                                ``scan_en`` at 0 and proves the
                                                netlist equal to the RTL, in which
                                                no register or output reads
                                                ``scan_in``
False path to ``scan_out[*]``           func    ``scan_out`` shows the last flop of
                                                a chain, which the top level reads
                                                in shift mode only (Feldspar-FTI
                                                integration notes)
Bound of one core period and no hold    func    The crossings check of the
check on ``rst_n``, ``ring_rst_n`` and          sign-off finds a synchronizer or a
between ``clk`` and ``ring_clk``                qualifying handshake on every such
                                                path, and the runs reset_xfer and
                                                ring exercise the handshakes
======================================  ======  ===================================

The two clocks are never declared as clock groups, so every path between
them keeps the bound of one core period (941 ps).

14. Size and Vt
===============

14.1 Cell count
---------------

The Feldspar-FTI requirements estimated about 50,000 placed cells and left
``TAPS`` to be set within 8 to 12 after the first synthesis, to come nearest
that size. The first synthesis, at 941 ps with scan-ready flops and the clock
gates in, gave the counts below (runs record, run 01).

======  ===========================
TAPS    Cells after synthesis
======  ===========================
8       13,132
10      15,681
12      18,017
======  ===========================

No value of ``TAPS`` comes near 50,000, so it was set to 12, the nearest. The
planned size is corrected to the measured size, about 20,000 placed cells at
``TAPS`` = 12. No logic was added to reach the old estimate. A count of the
datapath by hand had already given only 23,000 to 25,000 cells at
``TAPS`` = 10.

14.2 Vt shares
--------------

The specification's Vt mix is at most 35% SLVT and at least 30% RVT by cell
count, with LVT for the rest. Timing is closed first, and the design is then
brought to this mix with setup and hold still met. The plan budgeted the Vt by
cell class, with LVT and SLVT in the product selection, the window formation
and the fan-out buffers. Timing closed with margin on RVT cells, so most of
the design is RVT, and the mix is met both before and after the Vt recovery
below. The budget as built is listed below by cell class.

+------------------------------------------+------------------------------------------+
| Cell class                               | Vt as built                              |
+==========================================+==========================================+
| Registers and synchronizers              | RVT                                      |
+------------------------------------------+------------------------------------------+
| Datapath, control, ring node and port    | RVT, except a few LVT cells whose swap   |
| buffers                                  | would cost the setup margin              |
+------------------------------------------+------------------------------------------+
| Hold buffers                             | RVT                                      |
+------------------------------------------+------------------------------------------+
| Clock tree buffers of both clocks, with  | LVT                                      |
| the SRAM clock buffers                   |                                          |
+------------------------------------------+------------------------------------------+
| Clock gates                              | As timing repair left them, mostly LVT   |
|                                          | and SLVT                                 |
+------------------------------------------+------------------------------------------+

The Vt recovery stage runs on the routed database after the ECO. It swaps
each LVT or SLVT data cell in place to its RVT twin of the same footprint,
SLVT first and, within each Vt, the cells with the most slack first. A swap
is kept only where 47 ps of setup slack (5% of the period) at the slow corner
and the ECO's hold margin remain, in both modes. The wires do not change. Cells
that drive a clock, the tree buffers and the clock gates, stay as they are.
The Vt report gives the shares by cell count and by area on the placed and on
the final design, and fails the final design when the mix is missed. The
measured shares before and after the Vt recovery, with the slack at both
corners, are in the runs record (run 04).

15. RTL freeze
==============

The RTL is frozen at this point, with ``TAPS`` = 12. From now on a change to
the RTL needs a reason from a report, a review or a failing test. The outline
of section 11.1, the region bounds and the macro origins of section 11.2 are
frozen with the RTL and are inputs of the floorplan. The locked limits bound
the cell count at 40,000, twice the measured size, and hold the die area of
15,148.6 um2 as a goal.

16. Speed grade 1.5 GHz
=======================

16.1 Grade
----------

The 1.5 GHz grade runs the core clock at 666 ps (1.5015 GHz), so the four
samples of every cycle give 6.0 GS/s. It serves a second product of the same
instrument family, in the same four places of the acquisition ASIC, and is a
drop-in for the release 1.0 macro. The grade is built by make with
``GRADE=1500``, in a build folder of its own, and has its own sign-off
configuration and limits.

Release 1.0, at 941 ps, stays as it was signed off. Its RTL is unchanged, and
its scripts changed only where a setting became a variable whose default is
the release 1.0 value, and it still rebuilds to the final DEF of its release
run. The grade's RTL is a copy of the release 1.0 RTL to which make applies
the grade's patch (section 16.4). The items below are the same in both
grades.

=========================  ===================================================
Item                       Both grades
=========================  ===================================================
Die                        164.052 x 92.340 um
Core                       159.732 x 88.020 um
Macros                     Origins and orientations of section 11.2
Signal pins                Every pin at its release 1.0 coordinates, from a
                           pin table generated from the release 1.0 final
                           layout
Layers                     M1 to M7 for signals, M8 and M9 for power
Cell count                 At most 40,000
Verification               The same testbench, reference model and
                           coefficient tables
=========================  ===================================================

16.2 Targets
------------

The targets of the grade are listed below. The port delays keep their values
in picoseconds, because the neighbouring blocks keep theirs.

=========================  ===================================================
Target                     Value
=========================  ===================================================
``clk``                    666 ps at SS, 0.63 V, 100 C, with 5% OCV, setup
                           uncertainty 28 ps and hold uncertainty 8 ps. Hold
                           is also checked at FF
Modes                      func and shift, each at SS and FF
``ring_clk``               100 MHz, asynchronous to ``clk``
Scan shift                 100 MHz
West ports                 425 ps for the inputs and for ``desc_ready`` and
                           ``seg_ready``
East ports                 375 ps for the outputs
Ring ports                 4 ns in and out
Throughput                 4 samples per cycle in and out (6.0 GS/s).
                           Back-to-back 512-word segments leave one every 512
                           cycles, with no bubble across phase changes
Latency                    Constant, at most 11 cycles
Minimum ``rst_n``          At least 30 ns plus 4 ``clk`` cycles, set at 56
                           cycles (section 16.6)
Vt mix by cell count       SLVT at most 35%, RVT at least 30%, LVT for the
                           rest
Static drop                At most 2% per rail, with 5.7 mW for each 256x32
                           macro and 12.8 mW for each 256x128 macro
=========================  ===================================================

The macro power is release 1.0's 4 mW and 9 mW scaled by 941/666 and rounded
up. The Vt recovery of section 14.2 keeps 33 ps of setup slack, 5% of the
grade's period.

16.3 Timing budgets
-------------------

The budgets below are derived as in section 13, with the same RVT scan flop,
OCV and derated macro access, at 666 ps. The ready outputs on the west edge
have a row of their own, because their output delay is 50 ps longer than the
east edge's.

=================================  ===========  ==============================
Path                               Library      Derivation (ps)
                                   delay (ps)
=================================  ===========  ==============================
Register to register               450          (666 - 28 - 41 - 10) / 1.05
                                                - 108.5
Input port to register             150          (666 - 425 - 28 - 41 - 15)
                                                / 1.05
Register to east output            128          (666 - 375 - 28 - 15) / 1.05
                                                - 108.5
Register to west ready output      80           (666 - 425 - 28 - 15) / 1.05
                                                - 108.5
Macro clock to read register       330          (666 - 28 - 41 - 10 - 240)
                                                / 1.05
Register to macro input            442          (666 - 28 - 50 - 10) / 1.05
                                                - 108.5
=================================  ===========  ==============================

After the clock-to-output of their register, the two output budgets leave
room for a port buffer and its wire and for nothing else. Every ``clk``
output of the grade therefore leaves a register directly, with only its port
buffer between the register and the pin.

16.4 RTL changes
----------------

The grade's RTL changes follow the gap that was estimated from the
signed-off RVT slacks of release 1.0 less the 275 ps by which the period
shrinks. That estimate put the writer's word count at about -214 ps, the
lanes' final adders at about -209 ps and ``out_data`` at about -145 ps. The
estimate counts no LVT or SLVT cells on these paths. Laid out at 666 ps with
all three flavours, the release 1.0 RTL reached +17 ps, which is less than the
33 ps that Vt recovery keeps, and its worst placed path was ``seg_ready``
behind the reset mask. The changes remove these causes in the RTL, so that
the margin does not rest on LVT and SLVT cells alone. The slacks measured at
666 ps are in the runs record. The changes are listed below by unit.

+--------------------------+--------------------------------+--------------------------------+
| Unit                     | Release 1.0                    | 1.5 GHz grade                  |
+==========================+================================+================================+
| Output stage, descriptor | ``desc_ready``, ``seg_ready``, | The same registers drive the   |
| queue and record writer  | ``out_valid``, ``out_start``,  | ports directly. They clear one |
| (the ``clk`` outputs)    | ``out_end`` and ``out_data``   | edge ahead of the internal     |
|                          | are registers ANDed with the   | core reset, and the data       |
|                          | internal core reset, and       | register loads zero with every |
|                          | ``out_data`` also with         | group that is not shown        |
|                          | ``out_valid``                  |                                |
+--------------------------+--------------------------------+--------------------------------+
| Core reset synchronizer  | Two rising-edge stages         | A falling-edge stage between   |
|                          |                                | the two gives, from mid-cycle, |
|                          |                                | the value that the internal    |
|                          |                                | reset takes at the next edge.  |
|                          |                                | It clears the output registers |
+--------------------------+--------------------------------+--------------------------------+
| Record writer            | The words still owed are the   | Compares of the count register |
|                          | count less the arriving word   | with 0, 1 and 2, which the     |
|                          | and the ready, subtracted      | arriving word and the ready    |
|                          | after the ``seg_valid`` port   | only select. A claimed slot    |
|                          | register                       | loads the length plus the      |
|                          |                                | ready                          |
+--------------------------+--------------------------------+--------------------------------+
| Interpolator lanes       | Sign offset and final adder in | Sign offset before the third   |
|                          | one cycle, rounding and        | stage register, the final      |
|                          | saturation before the output   | adder alone in the next cycle, |
|                          | register                       | and rounding and saturation    |
|                          |                                | into a result register of each |
|                          |                                | lane                           |
+--------------------------+--------------------------------+--------------------------------+
| Saturation               | Decided on the rounded 19-bit  | Decided on the truncated sum   |
|                          | value                          | and the rounding bit, beside a |
|                          |                                | 12-bit increment               |
+--------------------------+--------------------------------+--------------------------------+
| Unroller                 | One offset select and one      | The offset select is held once |
|                          | first-word select drive the    | per window sample and the      |
|                          | whole rotation mux (fan-out    | first-word select once per     |
|                          | 107 and 53)                    | sample of its two slots        |
+--------------------------+--------------------------------+--------------------------------+
| Record store             | One read select drives the 32  | The read select is held once   |
|                          | bits of the macro output mux   | per byte of the read word      |
+--------------------------+--------------------------------+--------------------------------+
| Output registers         | Registers with a true output,  | Each port register holds the   |
|                          | followed by the mask           | complement, because the scan   |
|                          |                                | flop has an inverted output    |
|                          |                                | only, and drives its port      |
|                          |                                | alone. The two ready outputs   |
|                          |                                | have an equal register for the |
|                          |                                | logic inside                   |
+--------------------------+--------------------------------+--------------------------------+
| Descriptor queue         | The writer compares the head   | Each entry keeps its valid and |
|                          | entry's length and error bits  | zero-length flags, decided on  |
|                          | after the entry select         | entry, and a copy of the read  |
|                          |                                | index selects them             |
+--------------------------+--------------------------------+--------------------------------+
| Coefficient and snapshot | A synchronized ring request is | A synchronized ring request    |
| handshakes, core side    | taken at once                  | counts only while              |
|                          |                                | ``ring_rst_n``, synchronized   |
|                          |                                | in ``clk``, is high            |
+--------------------------+--------------------------------+--------------------------------+
| ``fti_pkg``              | ``LATENCY`` = 10               | ``LATENCY`` = 11               |
+--------------------------+--------------------------------+--------------------------------+

The new writer and the new saturation give the same register values as
those of release 1.0 in every cycle. The added lane stage changes the cycle
plan of section 5.4 from cycle 8 on, as listed below.

=====  ==========================================================
Cycle  Record path
=====  ==========================================================
8      Carry-save tree, with the sign offset, in the third stage
       register
9      Final adder
10     Rounded and saturated group in the lanes' result registers
11     Group 0 on ``out_*`` with ``out_start``
=====  ==========================================================

The latency is therefore 11 cycles for every pointer and phase, which is the
specification's limit, and no cycle remains in reserve. ``out_start`` is high
in cycle cycle0 + 11 and ``out_end`` in cycle cycle0 + 10 + L. The coefficient
path, the prefetch and the throughput of section 5.5 are unchanged.

Every port shows the release 1.0 values in every cycle of a core reset, the
first cycle and the release included, because the output registers clear at
the edge at which the internal reset is asserted. The internal reset itself
keeps the timing of section 8. The falling-edge stage leaves the first stage
of the core reset synchronizer half a cycle (333 ps) to resolve, and the new
stage the other half. A third rising-edge stage was not used, because it
would delay the internal reset by one cycle. In test mode the internal reset
follows the pin, and the output registers clear at the first ``clk`` edge at
which ``rst_n`` is low, whereas the release 1.0 ports follow the pin at once.

The output data register's clock gate is also open in the cycle after a group
and while the output registers clear, so that the register can load zero. The
lanes' result registers have a fifth stage clock gate, opened by the group
valid of their stage like the other four.

16.5 Timing exceptions
----------------------

The exceptions of section 13.1 apply to the grade unchanged, with the same
proofs and tests. The bounds of one core period on ``rst_n`` and on every
path between ``clk`` and ``ring_clk`` (section 7.3) are 666 ps, because the
constraints take the period from the variable ``CLK_PERIOD``. Capture at the
shift clock is covered by the func mode's 666 ps.

16.6 Minimum core reset
-----------------------

The minimum of ``rst_n`` is derived as in section 8. The ring side of the two
four-phase handshakes takes 30 ns of ``ring_clk``, whatever the core clock,
and the core's own 4 cycles add 2.7 ns. The minimum is therefore a time and
not a count of core cycles. The sum, 32.7 ns or 50 cycles, is rounded up to
56 ``clk`` cycles (37.3 ns). Release 1.0's 40 cycles last only 26.6 ns at
666 ps, shorter than the ring side alone, and after such a reset a status or
indirect read could mix two captures. The minimum of ``ring_rst_n`` stays at
4 ``ring_clk`` cycles, since the core drops its acknowledges sooner at the
faster clock.

The testbench applies core resets of 40 cycles at its shortest, which is
below the grade's minimum, and its first reset holds both pins low together.
From a random start state the ring side's request flop could then still be
high when the core left reset, and the core answered it once with an
indirect access that no ring transfer asked for. A gate-level run from a
random start state showed this (runs record, run 11). The grade's core
therefore takes no ring request while ``ring_rst_n``, synchronized in
``clk``, is low, so a power-up with both resets low no longer depends on the
core reset's length. A core reset alone that is shorter than the minimum
still can leave the ring holding a request whose acknowledge it has caught.
No simulation without delays shows that case, so the 56 cycles rest on the
derivation above.

16.7 Static drop
----------------

With the macro power of section 16.2 and the logic power scaled with the
clock, the static drop is expected at about 1.15% on VDD and 1.7 to 1.8% on
VSS, against the limit of 2%. These figures are estimates, because the SRAM
macros have only typical views. The measured drop is in the runs record.

17. Functional ECO 1
====================

17.1 Function
-------------

The interpolator saturates every sample whose rounded value q lies outside
-2048 to 2047 (section 4). The sinc overshoot of a phase causes this on
full-scale edges, and release 1.0 gives the host no sign of it. Functional
ECO 1 counts the segments output with at least one saturated sample, flags
them in a sticky status bit, and raises the version in ``ID`` to 0x02, so that
the instrument's firmware can tell the user that an acquisition clipped. A
sample whose rounded value is exactly 2047 or -2048 is not saturated.

The ECO is made on the signed-off routed database of release 1.0, because its
layout is frozen, and it is released as release 1.2. Release 1.0 and the
1.5 GHz grade are unchanged beside it, and the ECO applies to the 941 ps part
only. Its RTL is release 1.0's with the ECO's patch applied to a copy, which
make builds with ``ECO=1`` in a build folder of its own. Release 1.0's RTL
and bench are not changed, and its scripts change only where a setting becomes
a variable whose default is release 1.0's value, so release 1.0 and the grade
still rebuild to the final DEFs of their release runs.

Sections 1 to 15 hold for the ECO except where this section states otherwise.
The ports, the pins, the latency, the throughput and ``out_data`` are
unchanged bit for bit. The registers as the host sees them are given in the
Feldspar-FTI interface, sections 3 and 5.

17.2 Saturation count
---------------------

Each lane decides saturation with the two overflow terms, positive and
negative, that already select its clamped result. The decision leaves the lane
beside the result and is registered with it in the output stage, behind the
output data clock gate, so it belongs to the group on ``out_data`` in every
cycle. The four registered decisions are ORed and qualified by ``out_valid``,
which gives the group's saturation d(n) in cycle n. It is 0 in every cycle
without a valid group.

Three registers on the free-running ``clk`` turn the groups into a count. The
segment flag F collects the groups of the segment on the ports, the count C
counts the saturated segments, and the core flag K holds a saturated segment
output since the last capture. With S(n) = ``out_end`` AND (F(n) OR d(n)),
the registers in cycle n+1 follow from cycle n as listed below. A core reset
clears all three and takes precedence over every row.

========  =================================================================
Register  Value in cycle n+1
========  =================================================================
F         0 when ``out_end`` is high in cycle n, d(n) when ``out_start``
          is high, and F(n) OR d(n) otherwise
C         C(n) + S(n), wrapping at 16 bits
K         S(n) OR K(n), with K(n) taken as 0 when cycle n is a capture
          cycle
========  =================================================================

A segment is thus counted at the edge that ends its ``out_end`` cycle, the
same edge at which the segment count behind ``SEG_COUNT`` takes it, whether
or not a group follows. A set of K in a capture cycle wins over the clear and
reaches the next capture. Loading F from the group at ``out_start`` keeps a
segment from taking over the flag of the segment before it.

The example below follows a 16-word segment whose only saturated sample lies
in group 0. ``out_start`` is high in cycle 100, snapshots are captured in
cycles 105 and 170, no group follows the segment, and C is 7 before it.

=====  ======================  ====  ====  ====  ====  ======================
Cycle  Ports                   d     F     C     K     Capture
=====  ======================  ====  ====  ====  ====  ======================
100    ``out_start``, group 0  1     0     7     0
101    group 1                 0     1     7     0
105    group 5                 0     1     7     0     C = 7, K = 0
115    ``out_end``, group 15   0     1     7     0
116    no group                0     0     8     1
170    no group                0     0     8     1     C = 8, K = 1
171    no group                0     0     8     0
=====  ======================  ====  ====  ====  ====  ======================

The capture in cycle 105 sees neither the count nor the flag, because the
segment has not ended. With the saturated sample in group 15 alone, d would be
1 in cycle 115 with F at 0 throughout, and C and K would change in cycle 116
as shown.

17.3 Snapshot and resets
------------------------

The snapshot register grows from 36 to 53 bits, all captured in one core cycle
as before. Its fields are listed below, bits 35:0 being those of release 1.0.

=======  ===================================================================
Bits     Content
=======  ===================================================================
15:0     Segment count
31:16    Error count
34:32    Error flags (length, pointer, reserved)
35       Idle
51:36    Saturation count C
52       Core saturation flag K
=======  ===================================================================

At each copy the ring loads bits 51:36 into a 16-bit shadow beside the shadows
of the other counts and ORs bit 52 into the sticky ``STATUS`` bit 4, as it ORs
the error flags into bits 2:0. ``SAT_COUNT`` returns the saturation count
shadow together with the segment count shadow of the same copy. The new bits
pass the snapshot crossing of section 7.3 with the same scheme and the same
bound of one core period, so the ECO adds no crossing and no timing exception.

A core reset clears F, C and K, so a segment cut by the reset is neither
counted nor flagged. A saturated segment that ended after the last capture
then sets no ``STATUS`` bit 4, as with the core error flags. The snapshot register keeps its value through the reset, as in
section 8. A ring reset clears the saturation count shadow and ``STATUS``
bit 4 and leaves F, C and K as they are.

17.4 New registers
------------------

Every new flip-flop takes the clock and the clock gate of its register in the
patched RTL. A flip-flop on the plain clock net of its unit would fail in
three places. The count and the flags must run on the free-running ``clk``,
because the output data gate gives no edge after an ``out_end`` that no group
follows. The shadow bits must stay behind the shadow gate, which loads them
once per copy, to avoid mixing two captures. The sticky bit sets only because
the control gate's enable gains the new set term, so that gate is part of the
change. The new registers are listed below.

+----------------------------------------+------+----------+----------------------+---------+--------+
| Register                               | Bits | Clock    | Clock gate           | Reset   | Chains |
+========================================+======+==========+======================+=========+========+
| ``u_output_stage.saturated_q``,        | 4    | clk      | Output data gate     | None,   | 0 to 7 |
| the lanes' decisions                   |      |          |                      | gate    |        |
|                                        |      |          |                      | open    |        |
+----------------------------------------+------+----------+----------------------+---------+--------+
| ``u_snapshot_core.segment_saturated``, | 1    | clk      | None                 | Core    | 0 to 7 |
| segment flag F                         |      |          |                      |         |        |
+----------------------------------------+------+----------+----------------------+---------+--------+
| ``u_snapshot_core.saturated_count``,   | 16   | clk      | None                 | Core    | 0 to 7 |
| count C                                |      |          |                      |         |        |
+----------------------------------------+------+----------+----------------------+---------+--------+
| ``u_snapshot_core.saturated_flag``,    | 1    | clk      | None                 | Core    | 0 to 7 |
| core flag K                            |      |          |                      |         |        |
+----------------------------------------+------+----------+----------------------+---------+--------+
| ``u_snapshot_core.snapshot[52:36]``    | 17   | clk      | Snapshot gate        | None    | 0 to 7 |
+----------------------------------------+------+----------+----------------------+---------+--------+
| ``u_snapshot_ring.saturated_count``,   | 16   | ring_clk | Shadow gate          | Ring,   | 8      |
| the shadow of C                        |      |          |                      | gate    |        |
|                                        |      |          |                      | open    |        |
+----------------------------------------+------+----------+----------------------+---------+--------+
| ``u_regfile.sticky[4]``, ``STATUS``    | 1    | ring_clk | Control gate, whose  | Ring,   | 8      |
| bit 4                                  |      |          | enable gains the     | gate    |        |
|                                        |      |          | saturation set       | open    |        |
+----------------------------------------+------+----------+----------------------+---------+--------+

The 39 new ``clk`` flip-flops are dealt across chains 0 to 7 so that the
lengths of these chains still differ by one at most, and each is inserted at
the point of its chain nearest to it. The 17 new ``ring_clk`` flip-flops join
chain 8. The chain lengths are in the runs record (run 15).

17.5 Netlist change
-------------------

The netlist change is kept as small as the function allows. It is made on
release 1.0's final netlist in the steps below.

1. The patched RTL is synthesized with release 1.0's settings and keeps every
   register of release 1.0's synthesis under its own name. The registers that
   this synthesis adds are those of section 17.4.
2. Each new register is added with the logic cone that feeds it in the patched
   synthesis. The cone is traced back to register outputs, clock gates,
   macros, ports and constants, and each register, gate, macro and port at
   its boundary is found by name in release 1.0's final netlist. A new flip-flop is the scan twin, of the same Vt, of
   its synthesized flip-flop.
3. At each changed point of release 1.0, one new term is placed ahead of the
   existing pin instead of a copy of the whole cone. The term is built from
   register outputs, ports and the pin's old net. The changed points are the
   read data of the ring node's frame register, where address 0x05,
   ``STATUS`` bit 4 and the ``ID`` version change, and the enable of the
   control clock gate. Cells left without a load are removed.
4. The ECO netlist is proved equal to the patched synthesis and to the
   patched RTL by the equivalence checker.

New cells and nets carry the prefix ``eco1_``, and the new registers keep
their names from the patched synthesis.

17.6 Layout
-----------

A scripted stage applies the change to release 1.0's final database, which
make rebuilds from committed files to the final DEF of run 08, so the ECO
rebuilds from a clean checkout. It never starts from a fresh layout. The
stage takes the steps below in order.

1. Every start cell is locked in place until the database is saved, so that
   neither legalization nor the placement of repair buffers moves one.
2. New cells are placed next to the pins that they connect to.
3. The clock pin of each new flip-flop joins the nearest leaf of its clock
   net, below its clock gate for a gated register, and the flip-flop moves
   among the start flip-flops of that leaf, so that its clock wire and
   arrival stay those of its neighbours. Its scan enable pin joins the
   nearest leaf of the scan enable tree of the same polarity. The logic is
   then placed again around the flip-flops, and only the new cells are
   legalized.
4. The new flip-flops are stitched into the scan chains as section 17.4
   states, and shift-mode hold is repaired on the new links.
5. The nets whose pins changed lose their old wires and are routed again. No
   other net is rerouted.
6. Timing repair works only on the new cells and the nets that they load. The
   scan enable tree is constant in both modes, so its slew is repaired with
   scan enable free in shift mode. A new cell is swapped to RVT where the
   checks keep their margins, 47 ps of setup as in release 1.0's Vt recovery.
7. Filler cells are inserted and the GDS is written.

17.7 Targets
------------

The ECO has its own sign-off configuration. It includes release 1.0's locked
limits unchanged, among them the 941 ps core clock with its OCV and
uncertainties, the modes, the port budgets, the Vt mix, the static drop, the
layers, the outline and the cell count. It adds the comparison and the goals
below.

======================  ======================================================
Item                    Target
======================  ======================================================
Frozen comparison       Ports, pins, pin order, outline, placement and clock
                        tree equal to those of release 1.0's final DEF. Each
                        removed cell and each added flip-flop is named as an
                        exception with its reason
Start cells moved       None
Cells added             At most 500
Cells removed           At most 50
======================  ======================================================

The goals leave room for the copied cones, one term at each changed point,
and the hold buffers of the new scan links. Copying whole cones would instead
rebuild the register read multiplexer for 16 bits or more. The runs record
gives the cells added, removed, resized and moved, the nets rerouted, the
setup and hold slack at SS and FF before and after the ECO, the Vt shares,
the chain lengths and the worst path through the new logic (run 15).

The ECO's testbench is the locked testbench with the ECO's patch applied to a
copy, as for its RTL. The patch adds the saturation run
(``+test=saturation``), which the reference model's own count per segment
drives, and changes only the expectations that the ECO changes (``SAT_COUNT``,
``STATUS`` bit 4 and the ``ID`` version). It removes or widens no existing
check. Release 1.0 and the grade keep the locked testbench and its
expectations.

18. Compact derivative
======================

18.1 Derivative
---------------

A cost-reduced four-channel ASIC of the same family samples at the same
4.25 GS/s per channel and has less room for the four channel macros. Its
channel column keeps release 1.0's pitch, so the block keeps its height and
gives up width. The compact derivative is the same function, laid out anew in
a narrower outline. It implements release 1.0's RTL with ECO 1's patch
(section 17) and no further RTL change, so its ports, registers, ``ID``
(0x4654_020C), latency and throughput are ECO 1's. It is a fresh synthesis,
floorplan, power grid, placement, clock tree and route at 941 ps, not an ECO
on a frozen layout, and it is released as release 1.3. Release 1.0, the
1.5 GHz grade and ECO 1 are unchanged beside it.

Make builds the derivative with ``OUTLINE=compact`` in a build folder of its
own, from patched copies of the RTL, testbench and model, with its own design
description and sign-off configuration, which includes the derivative's locked
limits. Those are release 1.0's, except for the outline goals of section
18.6. Release 1.0's scripts change only where a setting became a variable
whose default is release 1.0's value: the outline file, the edges that take
their pins from a table, and the global placement density.

Sections 1 to 15 and 17 hold for the derivative except where this section
states otherwise.

18.2 Outline
------------

The outline is derived from the data flow and not scaled from release 1.0.
The regions keep release 1.0's order from west to east (section 11.2). The
cell area of each region is read by script from the final database of ECO 1,
which holds release 1.0's cells and ECO 1's cells in their regions, counting a
cell in the region that holds its centre, without taps and fill. The core
height (88.020 um, 326 rows), the 2.16 um die margin, the macro rows and the
2.43 um gap between the two macro blocks are release 1.0's. The widths follow
the rules below, in order.

1. Each region gets the width whose rows hold its cell area at a local
   density of at most 65%. A plain region loses a macro halo (1.2 um) where a
   macro stands next to it. A macro block is its two macros plus a pin
   channel, whose rows run between the two halos over the core height, with
   the whole rows above the macros' halo. The channel is the wider of the one
   that its cells need and the one that the M4 pin escapes need.
2. The input strip's rows must reach the M9 straps of both supply nets. The
   core's west edge cuts the first VDD strap, and the grid generator removes
   every row piece that holds no VSS strap at its full width, so the strip is
   at least 5.554 um wide (the first VSS strap ends at 6.514 um).
3. The core width is the sum of the region widths, but at least 124.416 um
   (2,304 sites), so that the VSS pads at x = 120 um and the three straps under
   each lie on the block, and at most 129.97 um, which the die goal allows.
4. Width above the sum goes to the regions in proportion to their need, so
   that every region with cells ends at one local density.
5. Widths are rounded up to whole sites (0.054 um), and the interpolator takes
   the rounding.

The M4 pins stand six M4 tracks apart on the 256x128 macros and eleven on
the 256x32 macros, so each pin can drop to M5 in the first track column
outside the halo, and the escapes need only 2.50 um of channel. The channels
are therefore set by their cells. The figures of the derivation are listed
below.

=====================================  =======================================
Item                                   Value
=====================================  =======================================
Cell area, release 1.0 and ECO 1       3,452.5 um2 (release 1.0 alone
                                       3,404.2 um2)
Regions at 65%, sum                    121.313 um
Core width                             124.416 um, the minimum for the bumps
One local density of the regions       61.7%
Core                                   124.416 x 88.020 um (326 rows of 2,304
                                       sites)
Die                                    128.736 x 92.340 um, 11,887.5 um2,
                                       21.5% less than release 1.0
Aspect ratio                           1.41
Utilization at the floorplan           69.6%
=====================================  =======================================

The aspect ratio of about 1.45 is the derivative's own target, and the
minimum core width gives 1.41. The utilization, counted with the macros and
with every flop at its scan size, is 69.6% against about 67% planned, because
the core is at its minimum width. The outline, the region bounds and the
macro origins were fixed at the derivative's first full pass (run 17) and
are inputs of the floorplan from then on. They never grow.

18.3 Regions and macros
-----------------------

The region bounds, measured from the die origin, are listed below with each
region's cell area and its rows in the derived outline.

==================  =========  =========  ==========  =========  ========  =========
Region              West (um)  East (um)  Width (um)  Cells      Rows      Density
                                                      (um2)      (um2)
==================  =========  =========  ==========  =========  ========  =========
Input strip         2.160      7.722      5.562       105.3      383.9     27.4%
Coefficient block   7.722      52.866     45.144      559.9      907.5     61.7%
Gap                 52.866     55.296     2.430       0.1        0         
Record block        55.296     81.378     26.082      392.3      639.0     61.4%
Unroller            81.378     89.748     8.370       386.7      631.1     61.3%
Interpolator        89.748     126.576    36.828      2,008.1    3,241.6   61.9%
==================  =========  =========  ==========  =========  ========  =========

The coefficient channel is 11.68 um wide and the record channel 9.35 um
(release 1.0: 15.95 and 15.94 um). Each ``lo`` macro stands at the west bound
of its block and each ``hi`` macro ends at the east bound, with its origin
rounded down to whole sites, as in release 1.0. Only R0, MY, MX and R180 may
be used, so that the M4 pin edges and supply stripes stay vertical. The
derivative uses release 1.0's MY and R0, so each pair faces its channel. The
origins are listed below.

==============  ==========  ==========  ===========
Macro           x (um)      y (um)      Orientation
==============  ==========  ==========  ===========
``u_coef_lo``   7.722       2.160       MY
``u_coef_hi``   36.126      2.160       R0
``u_bank0_lo``  55.296      2.160       MY
``u_bank0_hi``  73.008      2.160       R0
``u_bank1_lo``  55.296      45.360      MY
``u_bank1_hi``  73.008      45.360      R0
==============  ==========  ==========  ===========

18.4 Pins
---------

Every signal pin stays on its release 1.0 edge, and the pins keep release
1.0's order along each edge. The height is unchanged, so the west and east
pins stand at release 1.0's positions, taken from a pin table generated from
release 1.0's final layout. The east pins move with the east die edge, by
-35.316 um. The north pins keep the table's order within their two groups.
Each pin's place within release 1.0's stretch is carried over in proportion
to the derivative's stretch and centred on an M5 track, and no two pins stand
closer than the closest pair of the table (0.096 um). The ring pins take the
stretch over the coefficient block (7.722 to 52.866 um), and the core's clock,
reset, test and scan pins the stretch from the record block's east bound to
the core's east edge (81.378 to 126.576 um).

The floorplan check compares the order of the pins on each edge with release
1.0's abstract, and the west and east pins' layers and rectangles with
release 1.0's exactly, the east ones measured from the east die edge. The
footprint check does not apply, since the footprint is new.

18.5 Power grid and bumps
-------------------------

The grid keeps the layers, pitches and strap widths of section 12.1, with the
straps placed from the new outline. The bumps assumed over the block stay
those of section 12.2, at (20 + 40i, 20 + 40j) um from the die origin for VDD
and (40 + 40i, 40 + 40j) um for VSS, each 16 um pad wholly inside the die. The
narrower die holds six VDD pads (x = 20, 60 and 100 um) in place of eight,
and the same six VSS pads (x = 40, 80 and 120 um). The VSS pads at x = 120 um
span 112 to 128 um on a die 128.736 um wide, and their outer strap ends at
126.508 um, inside the core's east edge at 126.576 um. The same power flows
through 21.5% less area, so the drop was expected to rise from release 1.0's
0.79% and 1.19% to near 1.0% and 1.5%, inside the 2% limit. The measured drop
is in the runs record.

18.6 Targets
------------

Every target of release 1.0 holds unchanged for the derivative: the 941 ps
core clock at SS 0.63 V 100 C with 5% OCV and 28 and 8 ps of uncertainty,
hold at FF and SS, both modes, the port budgets, the Vt mix, the static drop
with 4 and 9 mW macros, M1 to M7 for signals, a constant latency of at most
11 cycles, 512 cycles per 512-word segment on the final netlist and at most
40,000 cells. The outline goals below replace release 1.0's.

===================  =========================================================
Goal                 Limit
===================  =========================================================
Die area             At most 12,400 um2 (locked)
Core height          At most 88.020 um (locked)
Die height           At most 92.340 um (locked), so the column keeps its pitch
Core width           At most 124.416 um, the frozen outline
===================  =========================================================

The floorplan check holds the placed design to the frozen outline and macro
origins, to a core at least 124.416 um wide, to a utilization of 64 to 74%
and an aspect ratio of 1.35 to 1.55, to channels of at least 9 um, to the
macro orientations above with each pair facing its channel, and to the pin
rules of section 18.4.

19. Spare base and metal-only ECO 2
===================================

19.1 Release
------------

The compact derivative goes to masks for the cost-reduced ASIC. Once the base
layers of a block are on masks, its function can still be changed in metal,
but only where the base holds spare cells to take the change, and release 1.3
holds none. Release 1.4 therefore adds groups of spare cells to the
derivative's signed-off layout. This spare base is the layout whose base
layers go to masks. Functional ECO 2, the first late change, is made on the
base in metal only and is released with it.

Both are scripted stages on a routed database, not fresh layouts. Make builds
the base with ``OUTLINE=compact BASE=spares`` in ``build/compact/base``, from
the derivative's final database, which it rebuilds to the final DEF of run 17.
It builds ECO 2 with ``OUTLINE=compact ECO=2`` in ``build/compact/eco2``, from
the base's final database. Each has its own sign-off configuration. Release
1.0, the 1.5 GHz grade, ECO 1 and the derivative are unchanged and still
rebuild to the final DEFs of their release runs.

The base has the derivative's function, testbench and ``ID`` (0x4654_020C),
which are ECO 1's. ECO 2 changes the error count and the version (section
19.5). Sections 1 to 15, 17 and 18 hold for both layouts except where this
section states otherwise.

19.2 Spare groups
-----------------

A spare group holds the 18 RVT cells listed below, with the kind that each
spare carries in its name.

==================  =====  =======
Cell                Count  Kind
==================  =====  =======
``INVx1``           2      inv
``NAND2xp5``        3      nand2
``NOR2xp33``        3      nor2
``AND2x2``          1      and2
``OR2x2``           1      or2
``NAND3xp33``       1      nand3
``NOR3xp33``        1      nor3
``AOI21xp5``        1      aoi21
``OAI21xp5``        1      oai21
``AOI22xp5``        1      aoi22
``XOR2xp5``         1      xor2
``BUFx2``           1      buf
``TIELOx1``         1      tielo
==================  =====  =======

The AND2 and OR2 gate a term in one stage, and the thin drives keep a group
at 1.239 um2. The tie cell drives every input of its group low, and the
outputs are left open until a change uses the cell. A spare is named
``spare_<group>_<kind>_<n>`` and the tie net of its group
``spare_<group>_low``, so that sign-off and the checks find the spares by
their prefix. Grid groups are numbered from ``g01``, and a control group
carries the name of its unit (``spare_snapshot_core_nand2_1``).

The groups hold no flip-flop. A spare flip-flop with its clock tied low is an
unclocked register for timing and breaks full scan, and one on a clock leaf
would change the clock tree that the base keeps. A change that needs a new
register is therefore a base-layer ECO, as ECO 1 was.

19.3 Placement of the groups
----------------------------

Grid groups stand in each standard-cell region and channel that is wide enough
for a group: the input strip, the coefficient channel, the record channel, the
unroller and the interpolator. Their columns are about 13 um apart within a
region, and their rows about 22 um apart, from half a pitch above the core's
south edge up to the height of the coefficient macros' north edge. They are
spaced so that every standard cell lies within 20 um (x distance plus y
distance) of a group centre. The rowless gap between the macro blocks and the
strip above the coefficient macros hold no group, and the groups beside them
cover them.
Where cells above the coefficient macros are still out of reach, one group of
the top row moves into the full-width rows along the north edge.

One control group stands by the registers of each control unit where late
changes are most likely: ``u_regfile``, ``u_snapshot_core``,
``u_snapshot_ring``, ``u_ring_node``, ``u_readout_seq`` and
``u_record_writer``. It is aimed at the centroid of the unit's flip-flops in
the region that holds the unit's flip-flop of least setup slack, because a
change there has the least slack to spend on wire, and a unit that is split
over two regions would otherwise get its group between them, on a macro. The
snapshot core's group therefore stands in the input strip beside the error
and segment counts, and not in the coefficient channel with its snapshot
register. A centroid can still fall among cells too dense to leave room, so
each group stands at the point nearest its aim, within 12 um, where all its
cells fit with their centres within 3 um of the group centre. The spares are
legal, fixed and excluded from timing repair.

The budget follows from the derivative's final layout (run 17) and is listed
below. The density limit is the one that the derivative's regions were sized
for (section 18.2).

==================================  ========================  =====================
Item                                Spares                    Limit
==================================  ========================  =====================
Groups                              28 grid, 6 control
Cells                               612                       618, 3% of 20,609
                                                              placed cells
Cell area                           42.1 um2                  51.8 um2, 1.5% of
                                                              3,451.9 um2
Highest region density at the end   64.5%, the unroller       65%
==================================  ========================  =====================

19.4 Base stage
---------------

The stage adds the spare groups to the derivative's final database and
changes nothing else, in the steps below.

1. The start cells are locked. No start cell is moved, resized or removed,
   and the clock tree is not touched.
2. Every row gap of the final database holds fill or decap, so no site is
   free. In each group's window the fill and decap cells are removed, the
   group is placed and the window is filled again.
3. Only the spares' tie nets are routed. Every other net keeps its wires.
4. The stage stops with an error when a start cell has changed, a spare lies
   more than 3 um from its group centre, a standard cell lies more than 20 um
   from every group centre, a tie net is left unrouted or the route leaves a
   DRC marker.

The derivative's timing, clock tree and routes therefore stay as they were
signed off, which a fresh placement with spares would not keep.

19.5 ECO 2 function
-------------------

The host's firmware reads the error count seldom, and a count that wraps shows
a small number after 65,536 invalid descriptors. ECO 2 makes the count hold at
its limit. The items that change are listed below.

+-------------------------+----------------------------+----------------------------+
| Item                    | Derivative and base        | ECO 2                      |
+=========================+============================+============================+
| ``ERR_COUNT``, 0x04,    | Counts the invalid         | Counts them and holds at   |
| bits 15:0               | descriptors taken by the   | 0xFFFF. Further invalid    |
|                         | writer, and wraps          | descriptors leave it at    |
|                         |                            | 0xFFFF, and a core reset   |
|                         |                            | clears it                  |
+-------------------------+----------------------------+----------------------------+
| ``STATUS`` bits 0 to 2  | Set by each invalid        | Unchanged, also at the     |
|                         | descriptor                 | limit                      |
+-------------------------+----------------------------+----------------------------+
| ``ID`` version, bits    | 0x02 (0x4654_020C)         | 0x03 (0x4654_030C)         |
| 15:8                    |                            |                            |
+-------------------------+----------------------------+----------------------------+

Everything else is unchanged bit for bit, including the ports, the timing
budgets, the latency, the throughput, ``out_data`` and the other registers.
The registers as the host sees them are given in the Feldspar-FTI interface,
sections 3, 5 and 7.

The RTL change is ``eco/2/rtl.patch``, which make applies after ECO 1's patch
to a copy of release 1.0's RTL. It qualifies the increment of the core's error
count by the count not being all ones, and it raises the version. The count
still enters the snapshot in bits 31:16 (section 17.3) and reaches the ring's
shadow unchanged.

19.6 Netlist change
-------------------

The change is computed against the base's final netlist in the steps below.

1. The patched RTL is synthesized with the derivative's settings, and each
   operator is built as the derivative's synthesis built it, from the choices
   that synthesis recorded. The two netlists then differ only where the
   function does.
2. The base's netlist and the new synthesis are simulated together on biased
   random patterns with ``scan_en`` at 0. In each word the bits of a bus share
   one bias near 0 or near 1, so that all-ones counts and zero addresses
   occur. Each register input, clock gate enable, macro input and output port
   whose function differs is a change point.
3. From each change point the change is pushed back into the base gate that
   drives it, and on through gates whose nets feed only change points. At
   each gate an input can take a new source whole, or its old net gated by
   one new AND or OR with a term. A source or term is a net of the base, a
   function rebuilt from the new netlist's gates down to nets that the base
   already holds, or a product of register outputs, which neither netlist
   needs to hold. The base's timing at SS steers the choice: the input whose
   path keeps the most setup slack wins, a base net feeds new logic only if
   it arrives early enough for that path, and no net with less than 60 ps of
   slack takes a new load. A change point that an earlier point's change
   already puts right needs nothing more.
4. Synthesis maps the new functions onto the spare types only.
5. The base with the change is simulated against the new synthesis with
   another seed, and the step fails when any change point still differs.
6. The final netlist is proved equal to the ECO's synthesis and to its RTL by
   the equivalence checker.

The simulations of steps 2 and 5 find the change but do not prove it, and
step 6 is the proof. Synthesis folds the count's enable into its carry chain,
so the base holds no all-ones net to reuse, and the version bit needs a term
of its own in the read select. On the base's netlist the change came to two
moved pins. The increment's operand from the descriptor checks is ANDed with
the complement of a product of the count's sixteen register outputs, so that
every bit's hold and increment terms follow, and the read data input of
``ID`` bit 8 is ANDed with an existing select term. Mapped onto spare types
this is 13 spare gates. New nets carry the prefix ``eco2_``, and a spare
keeps its name when it is used.

19.7 Layout change
------------------

The change is made in metal only on the base's final database, in the steps
below.

1. A spare is free while all its inputs are on its group's tie net and its
   output is open. Each new gate takes the free spare of its type nearest to
   the pins that it reads and drives.
2. The spare's inputs are taken off the tie net and connected, and the base
   pins listed by the netlist change move to their new nets. Unused spares
   stay tied.
3. Each net whose pins changed loses its old wires and is routed again on M2
   to M7. No other net is rerouted.

No cell is added, removed, moved or resized, and the fill stays, so the base
layers are those of the base. M1 and the supply layers M8 and M9 keep all
their shapes, so the change can lie only in M2 to M7 and the vias V1 to V6.
The mask layers that differ are found by comparing the base's GDS with ECO
2's layer by layer (Feldspar-FTI integration notes, section 12).

19.8 Timing of the change
-------------------------

The increment of the error count is the snapshot core's worst path, at
+78.8 ps of setup slack at SS in the derivative (run 17). A metal-only change
can neither resize a cell nor add a buffer, so the change must meet timing as
it is mapped. The control group beside the counts serves this path, and the
new term enters on the operand whose path keeps the most slack, so that only
one two-input gate follows that operand.

ECO 2 is known before the base is frozen, so it is first mapped and timed on
the base as a trial. The base is frozen only when that trial meets setup
and hold at SS and FF in both modes. A miss is fixed in the groups, by their
places and cell types, and not in ECO 2's function. The trial's slack is in
the runs record.

19.9 Targets
------------

Both layouts have their own sign-off configuration, which includes the
derivative's locked limits unchanged (section 18.6) and adds the comparison
and goals below. The spares need no structure allowance, because their
outputs drive nothing.

==================  ===============================  ===============================
Item                Spare base                       ECO 2
==================  ===============================  ===============================
Compared with       Release 1.3's final DEF          The base's final DEF
Kept equal          Ports, pins, pin order,          Ports, pins, pin order,
                    outline, placement and clock     outline, placement, clock
                    tree                             tree and base layers, and the
                                                     layers M1, M8 and M9
Exceptions          None                             None
Cells added         At most 618                      None
Cells moved         None                             None
Cells removed       None                             None
Cells resized       None                             None
Core width          At most 124.416 um               At most 124.416 um
==================  ===============================  ===============================

The project's two checks below cover what sign-off does not measure, on the
layouts named beside them.

=============  ===========================  ==================================
Check          Layouts                      Rule
=============  ===========================  ==================================
Spare check    Base and ECO 2               Every group complete, each spare's
                                            centre within 3 um of its group
                                            centre, every standard cell within
                                            20 um of a group centre. In the
                                            base, all spare inputs tied and
                                            all outputs open
Density check  Derivative, base and ECO 2,  Local density of each region at
               final layouts                most 65%
Held layers    ECO 2                        Every layer of the GDS but M2 to
                                            M7 and V1 to V6 equal to the
                                            base's
=============  ===========================  ==================================

The sign-off's comparison of M1 counts every V1 via, whose cut carries an M1
enclosure, as a change of M1, so it can't hold M1 where a spare's M1 pin takes
a new net. The held-layers check compares the masks themselves.

The base runs the derivative's testbench and expectations. ECO 2's testbench
is the locked testbench with ECO 1's patch and then ``eco/2/bench.patch``
applied to a copy. The patch makes the reference model hold the count, adds
the error-limit run (``+test=error_limit``) and
changes only the expectations of ``ERR_COUNT`` and the ``ID`` version. It
removes or widens no existing check. The sign-off takes at most twelve
testbench runs, so the error-limit run follows the saturation run in one
entry (``+test=saturation,error_limit``). The error-limit run drives the count to
its limit with invalid descriptors of each kind (length, pointer and
reserved). It reads ``ERR_COUNT`` and ``STATUS`` below the limit, at it and
after further invalid descriptors, clears the sticky bits, and checks valid
segments between and after them bit for bit. It then resets the core, reads
the count as zero and reads the new ``ID``. Every testbench run passes on ECO
2's RTL and final netlist. Four mutants of the change (the count wrapping
again, holding at 0xFFFE, holding for one kind of error only, and the version
left at 0x02) must each fail the error-limit run, which
``checks/change_mutants.py`` checks.

The runs record gives the spares used by type with their distance from the
pins that they serve, the nets rerouted, the worst path through the change,
the setup and hold slack at SS and FF before and after the change, and the
mask layers that differ (run 19).

20. Functional ECO 3
====================

20.1 Function
-------------

The 6.0 GS/s instrument runs the family's firmware, which reads ECO 2's
register map. The 1.5 GHz grade of release 1.1 has release 1.0's map and
``ID`` (0x4654_010C), so the host cannot tell a grade channel from a 941 ps
one, and the grade has neither a clipping count nor an error count that
holds. Functional ECO 3 gives the grade ECO 1's and ECO 2's functions and an
``ID`` of its own. The grade's layout has been frozen since release 1.1 and
holds no spare cells, so the change is made as a functional ECO with new
cells on the grade's signed-off routed database, as ECO 1 was made on
release 1.0's. It is released as release 1.5.

Make builds the ECO with ``GRADE=1500 ECO=3`` in ``build/g1500/eco3``. Its RTL
is the grade's patched RTL with ``eco/3/rtl.patch`` applied to a copy, which
carries ECO 1's and ECO 2's functions into the grade's structure. Release
1.0, the grade of release 1.1, ECO 1, the derivative, the spare base and ECO
2 are unchanged and still rebuild to the final DEFs of their release runs.
Sections 1 to 16 hold for the ECO except where this section states
otherwise, and its register functions are those of sections 17.2, 17.3 and
19.5.

The items that change are listed below.

+-------------------------+----------------------------+------------------------------+
| Item                    | Grade (release 1.1)        | ECO 3                        |
+=========================+============================+==============================+
| ``SAT_COUNT``, 0x05     | Unmapped, reads 0          | As ECO 1 (section 17.2). The |
|                         |                            | count takes a saturated      |
|                         |                            | segment at its ``out_end``,  |
|                         |                            | in the same edge as          |
|                         |                            | ``SEG_COUNT``                |
+-------------------------+----------------------------+------------------------------+
| ``STATUS`` bit 4        | Reads 0                    | Saturated, sticky, as ECO 1  |
+-------------------------+----------------------------+------------------------------+
| ``ERR_COUNT``, 0x04     | Counts the invalid         | Counts them and holds at     |
|                         | descriptors and wraps      | 0xFFFF, as ECO 2 (section    |
|                         |                            | 19.5)                        |
+-------------------------+----------------------------+------------------------------+
| ``ID``, 0x00            | 0x4654_010C                | 0x4654_130C, with the grade  |
|                         |                            | (1) in bits 15:12 and the    |
|                         |                            | version (3) in bits 11:8     |
+-------------------------+----------------------------+------------------------------+

Bits 15:8 of ``ID`` are redefined from ECO 3 on as a grade field in bits 15:12
and a version in bits 11:8. Every earlier design reads 0 in bits 15:12 and its
version in bits 11:8, so no earlier value changes, and a grade field of 0
means a 941 ps part or release 1.1's grade. Everything else is unchanged bit
for bit, including the ports, the pins, the budgets at 666 ps, the latency of
11 cycles, the throughput, ``out_data`` and every other register. The
registers as the host sees them, and how the firmware decodes ``ID``, are
given in the Feldspar-FTI interface, sections 3, 5 and 7.

20.2 Saturation decision
------------------------

A sample is saturated when its rounded value q lies outside -2048 to 2047
(section 17.1). The grade's clamp does not decide on q. It selects its limits
from the 18-bit truncated sum t and the rounding bit r (section 16.4), and its
negative select ``below_limit`` is t < -2048 without a rounding term, because
t = -2049 rounded up gives -2048, which is also the clamped value. The count
must not see that case as saturated, so its negative decision is a new term
beside the clamp, ``below_limit`` without a truncated -2049 that rounds up.
The positive select already decides on q and is taken as it is. The
decisions are listed below.

==================  =====  =============  ==============  ===============
Truncated sum t     r      Rounded q      Clamp selects   Count decision
==================  =====  =============  ==============  ===============
2048 or more        any    2048 or more   2047            Saturated
2047                1      2048           2047            Saturated
2047                0      2047           None            Not saturated
-2048 to 2046       any    In range       None            Not saturated
-2049               1      -2048          -2048           Not saturated
-2049               0      -2049          -2048           Saturated
-2050 or less       any    -2049 or less  -2048           Saturated
==================  =====  =============  ==============  ===============

``out_data`` is the same with either decision, because the row for a
truncated -2049 that rounds up gives -2048 both ways. The saturation run's
segment whose last group ties at -2048 tells the two decisions apart at the
ports.

20.3 Decision registers
-----------------------

The grade has a result register in each lane behind stage gate 4, the
fifth stage clock gate, which release 1.0 lacks. The decision is therefore
registered twice on its way to the ports. Each lane registers it as
``clipped`` beside its ``result``, behind stage gate 4, and the output stage
registers the four lane decisions again as ``saturated_q`` beside the data
register, behind the output data gate. Each group's decision thus reaches
the ports in the cycle of its samples. With a single register in the output
stage, as in ECO 1, the decision would run one stage ahead of its group. A
group 0 after a gap would then be loaded while the data gate is closed and
be lost, and in back-to-back traffic the next segment's group 0 would be
counted into the segment that ends.

The four registered decisions are ORed and qualified by ``out_valid`` after
the register, as in ECO 1, which gives the group's saturation d(n). They are
not blanked by ``group_shown`` with the data, because that term carries the
half-cycle path from the falling-edge stage of the core reset synchronizer.
The segment flag F, the count C and the core flag K then follow section 17.2
unchanged.

20.4 Error count hold
---------------------

In ECO 2 the count's increment is qualified by the count not being 0xFFFF.
At 666 ps the count's limit is its carry chain, and a compare of its next
value would follow the end of that chain. ECO 3 instead keeps a register
``full``, set as the count steps from 0xFFFE and cleared by the core reset.
The increment is the taken invalid descriptor (``invalid_taken``) while
``full`` is low, and the register's next value is given below.

.. code-block:: text

   full(n+1) = full(n) | (increment(n) & count(n) == 0xFFFE)

The compare reads register outputs only, so one gate follows the late
increment term and none follows the carry chain. ``full`` is high in exactly
the cycles in which the count is 0xFFFF, so the count behaves as ECO 2's in
each cycle.

In the grade's final netlist the count's enable holds the count while high,
and its descriptor term comes from one OR2 that also feeds the error flags.
The hold is therefore a copy of that OR2 with ``full`` as a third input,
which drives the two pins of the count's logic that read the term. The D
input of ``full`` is built from the count's outputs, the same term and the
core reset, so it adds no copy of the term's cone.

20.5 New registers
------------------

Every new flip-flop takes the clock and the clock gate of its register in the
patched RTL, as in ECO 1 (section 17.4). The new registers are listed below.

+----------------------------------------+------+----------+----------------------+---------+--------+
| Register                               | Bits | Clock    | Clock gate           | Reset   | Chains |
+========================================+======+==========+======================+=========+========+
| ``u_interp.g_lane[*].u_lane.clipped``, | 4    | clk      | Stage gate 4 of each | None    | 0 to 7 |
| the lanes' decisions                   |      |          | lane                 |         |        |
+----------------------------------------+------+----------+----------------------+---------+--------+
| ``u_output_stage.saturated_q``,        | 4    | clk      | Output data gate     | None,   | 0 to 7 |
| the group's decisions                  |      |          |                      | gate    |        |
|                                        |      |          |                      | open    |        |
+----------------------------------------+------+----------+----------------------+---------+--------+
| ``u_snapshot_core.segment_saturated``, | 1    | clk      | None                 | Core    | 0 to 7 |
| segment flag F                         |      |          |                      |         |        |
+----------------------------------------+------+----------+----------------------+---------+--------+
| ``u_snapshot_core.saturated_count``,   | 16   | clk      | None                 | Core    | 0 to 7 |
| count C                                |      |          |                      |         |        |
+----------------------------------------+------+----------+----------------------+---------+--------+
| ``u_snapshot_core.saturated_flag``,    | 1    | clk      | None                 | Core    | 0 to 7 |
| core flag K                            |      |          |                      |         |        |
+----------------------------------------+------+----------+----------------------+---------+--------+
| ``u_snapshot_core.error_full``,        | 1    | clk      | None                 | Core    | 0 to 7 |
| ``full``                               |      |          |                      |         |        |
+----------------------------------------+------+----------+----------------------+---------+--------+
| ``u_snapshot_core.snapshot[52:36]``    | 17   | clk      | Snapshot gate        | None    | 0 to 7 |
+----------------------------------------+------+----------+----------------------+---------+--------+
| ``u_snapshot_ring.saturated_count``,   | 16   | ring_clk | Shadow gate          | Ring,   | 8      |
| the shadow of C                        |      |          |                      | gate    |        |
|                                        |      |          |                      | open    |        |
+----------------------------------------+------+----------+----------------------+---------+--------+
| ``u_regfile.sticky[4]``, ``STATUS``    | 1    | ring_clk | Control gate, whose  | Ring,   | 8      |
| bit 4                                  |      |          | enable gains the     | gate    |        |
|                                        |      |          | saturation set       | open    |        |
+----------------------------------------+------+----------+----------------------+---------+--------+

Each new register changes in the same edge, relative to the grade's
``out_end`` and descriptor take, as in ECO 2's RTL, so ECO 2's testbench
expectations hold for the grade with only ``ID`` changed. Where 666 ps
leaves no room for a term, the term is computed one cycle earlier from
registered values, as ``full`` is, and the update is not moved to a later
edge. The saturation count's increment reads only registers, but ECO 1's
counter, synthesized for 941 ps, took 813 ps (run 15), which 666 ps does not
allow. The ECO takes the counter that synthesis builds for the grade's clock,
with every bit changing in the same edge, and the trial shows whether it
fits (section 20.9).

20.6 Timing
-----------

The ECO keeps the grade's clock of 666 ps and its budgets (sections 16.2 and
16.3). The grade signs off at +22.2 ps of setup slack, on the west input port
registers, and +12.3 ps of hold slack (run 13), so the change has little to
spend. It can lose slack in three places.

- The lanes' last stage was the grade's second-worst gap before its retiming,
  and the lane decisions tap nets of that stage.
- The error count's increment follows the late descriptor term, and its carry
  chain is the count's limit. The hold of section 20.4 adds one gate after
  the term and none after the chain.
- Each new load slows the start net that it taps.

A start net with less than 30 ps of setup slack at SS in the start database
therefore takes no new load directly. The new logic reads it through the
smallest buffer, placed at its driver, so that the start paths keep their
load. The same rule holds for the inputs of the copied gate of section 20.4.

20.7 Netlist change
-------------------

The netlist change is made on the grade's final netlist in the steps below.

1. The patched RTL is synthesized at 666 ps with the grade's settings. It
   keeps every register of the grade's synthesis under its own name, and each
   operator is built as the grade's synthesis built it, from the choices that
   synthesis recorded, so that the two netlists differ only where the
   function does. The registers that this synthesis adds are those of section
   20.5.
2. Each new register is added with the logic cone that feeds it in the
   patched synthesis, traced back to register outputs, clock gates, macros,
   ports and constants that are found by name in the grade's final netlist. A
   new flip-flop is the RVT scan twin of its synthesized flip-flop.
3. At each changed point of the grade, one new term is placed ahead of the
   existing pin instead of a copy of the whole cone. The changed points are
   the read data of the ring node's frame register, where address 0x05,
   ``STATUS`` bit 4 and ``ID`` change (an ``ID`` read sets bits 9 and 12 and
   keeps bit 8), the enable of the control clock gate, and the error count's
   hold of section 20.4.
4. A start net under the 30 ps rule of section 20.6 reaches the new logic
   through a new buffer at its driver.
5. Start cells left without a load would be removed and named as
   exceptions. The change leaves none (run 21).
6. The ECO netlist is proved equal to the patched synthesis, register by
   register, and to the patched RTL by the equivalence checker (``make
   eco3-proofs GRADE=1500 ECO=3``).

New cells and nets carry the prefix ``eco3_``, and the new registers keep
their names from the patched synthesis.

20.8 Layout change
------------------

A scripted stage applies the change to the grade's final database, which
make rebuilds from committed files to the final DEF of run 13, so the ECO
rebuilds from a clean checkout. It does not start from a fresh layout. The
stage takes the steps below in order.

1. Every start cell is locked until the database is saved. No start cell is
   moved, resized or removed.
2. New cells are placed next to the pins that they connect to, and only the
   new cells are legalized.
3. The clock pin of each new flip-flop joins the nearest leaf of the clock
   net or gate of its register, and the flip-flop moves among the start
   flip-flops of that leaf. A leaf takes at most four new sinks, and a leaf
   that is full passes a sink to a neighbouring leaf of the same gate. A gate
   that drives its flip-flops without buffers is one leaf. No clock buffer or
   gate is resized or added, since the frozen clock tree keeps its cells and
   places. The scan enable pin joins the nearest leaf of the scan enable tree
   of the same polarity.
4. The new ``clk`` flip-flops are dealt across chains 0 to 7 so that their
   lengths still differ by one at most, each inserted at the nearest point of
   its chain. No new flip-flop follows the falling-edge stage of the core
   reset synchronizer, and the stage stops with an error where one would. The
   new ``ring_clk`` flip-flops join chain 8. Shift-mode hold is repaired on
   the new links.
5. Timing repair buffers and sizes only the new cells and the nets that they
   load. A start cell may change only by a Vt swap of the same footprint
   outside the clock tree, where it drives a net that gained a load, and each
   such swap is listed.
6. The trial of section 20.9 is taken.
7. The nets whose pins changed lose their old wires and are routed again. No
   other net is rerouted.
8. On extracted wires, each new LVT or SLVT cell takes its RVT twin where
   each check stays at its margin (33 ps of setup, as in the grade's Vt
   recovery, and 5 ps of hold), or at its slack before the swaps where that
   is lower.
9. Filler cells are inserted and the GDS is written.

20.9 Trial
----------

The change is placed and timed before its detailed route. After step 5 of
section 20.8, with the new cells placed, legalized, repaired and globally
routed, the paths through the new cells are timed at SS for setup and at FF
for hold, in both modes. The trial takes only those paths, because the
unchanged paths of the lanes read -2.1 ps on global routes against +21.6 ps
on extracted wires (run 21). A miss is fixed at its cause (the tap point, a
register, or the term's place in the cone), not by a sweep of settings, and a
miss that three different, well-founded attempts leave stands with its best
figure. The stage writes the
trial's slack to ``eco3_trial.txt``, and the attempts are in the runs record
(run 21).

20.10 Targets
-------------

The ECO has its own sign-off configuration. It includes the grade's locked
limits unchanged, among them the 666 ps core clock with its OCV and
uncertainties, the modes, the port budgets, the Vt mix, the static drop with
5.7 and 12.8 mW macros, the layers, the outline and the cell count. The
targets of the ECO are listed below.

======================  ======================================================
Item                    Target
======================  ======================================================
Function                Section 20.1, and the grade's function bit for bit
                        otherwise
``ID``                  0x4654_130C
Testbench               Every entry passes on the ECO's RTL and final
                        netlist, the saturation and error-limit runs included
Equivalence             The ECO netlist equal to the patched synthesis and to
                        the patched RTL
Timing                  Setup and hold slack of at least 0 with ``clk`` at
                        666 ps, at SS, TT and FF in both modes
Frozen comparison       Ports, pins, pin order, outline, placement and clock
                        tree equal to those of run 13's final DEF. Each added
                        flip-flop is named as an exception with its reason
Start cells moved       None
Cells added             At most 800
Cells removed           At most 50
Cells resized           At most 50, Vt swaps only
Footprint               LEF abstract equal to release 1.0's in size and pins
Vt mix by cell count    SLVT at most 35%, RVT at least 30%
Static drop             At most 2% per rail
======================  ======================================================

The cell goal covers ECO 1's 374 cells, about 40 for ECO 2's function and the
``full`` and decision registers, a faster counter, and about 100 buffers on
tapped nets under the 30 ps rule (the lanes' sums alone hold about 76
candidate bits), with a fifth in reserve.

The ECO's testbench is the locked testbench with ECO 1's and ECO 2's patches,
both locked, and then ``eco/3/bench.patch`` applied to a copy. That patch
changes the expected ``ID`` and nothing else. The mutants of the change are
listed below, and each must fail the entry ``+test=saturation,error_limit``
on the ECO's RTL, which ``checks/change_mutants.py`` checks.

=========================  ====================================================
Mutant                     Change
=========================  ====================================================
``grade_zero``             Grade field left at 0
``version_01``             Version left at 1
``count_wraps``            Error count wraps, the increment not qualified by
                           ``full``
``decision_from_clamp``    Negative decision taken from the clamp's select
``flag_cleared_at_start``  Segment flag cleared at ``out_start`` instead of
                           loaded with the group's decision
``flag_kept_at_capture``   Core flag not cleared at capture
=========================  ====================================================

A mutant that no stimulus within this specification can tell apart is not on
the list. The segment flag not cleared at ``out_end`` is one, because the
next ``out_start`` reloads it before anything reads it. The testbench applies
core resets of 40 cycles, below the grade's minimum of 56 (section 16.6), as
for the grade.

The runs record gives the trial, the cells added, removed, resized and moved,
the nets rerouted, the setup and hold slack at SS and FF in both modes before
and after the ECO, the Vt shares, the chain lengths, the worst path through
the new logic, power and drop, and the DRC draws (run 21).
