.. ============================================================================
.. interface.rst
.. Ports, registers and ring of Feldspar-FTI
.. ============================================================================

======================
Feldspar-FTI interface
======================

1. Ports
========

Feldspar-FTI takes segments and their descriptors from the acquisition memory
controller on its west edge and delivers interpolated samples to the averaging
and decimation block on its east edge. It is controlled over a daisy-chained
register ring on its north edge. The data formats, the arithmetic, the cycle
plan and the resets are given in the Feldspar-FTI specification. The ports are
listed below by edge.

+-------+----------------------------+-----+----------+----------+--------------------------------+
| Edge  | Port                       | Dir | Width    | Clock    | Function                       |
+=======+============================+=====+==========+==========+================================+
| West  | ``desc_valid``             | in  | 1        | clk      | Descriptor offered             |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| West  | ``desc_ready``             | out | 1        | clk      | Descriptor taken when high     |
|       |                            |     |          |          | with ``desc_valid``            |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| West  | ``desc_data``              | in  | 32       | clk      | Descriptor (Feldspar-FTI       |
|       |                            |     |          |          | specification, section 3.1)    |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| West  | ``seg_valid``              | in  | 1        | clk      | Segment word offered           |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| West  | ``seg_ready``              | out | 1        | clk      | Word taken when high with      |
|       |                            |     |          |          | ``seg_valid``                  |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| West  | ``seg_data``               | in  | 32       | clk      | Four samples (specification,   |
|       |                            |     |          |          | section 3.2)                   |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| East  | ``out_valid``              | out | 1        | clk      | Output group valid             |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| East  | ``out_start``              | out | 1        | clk      | First group of a segment       |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| East  | ``out_end``                | out | 1        | clk      | Last group of a segment        |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| East  | ``out_data``               | out | 48       | clk      | Four 12-bit samples            |
|       |                            |     |          |          | (specification, section 3.3)   |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| North | ``clk``                    | in  | 1        |          | Core clock, 941 ps, or 666 ps  |
|       |                            |     |          |          | in the 1.5 GHz grade           |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| North | ``ring_clk``               | in  | 1        |          | Ring clock, 10 ns,             |
|       |                            |     |          |          | asynchronous to ``clk``        |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| North | ``rst_n``                  | in  | 1        |          | Core reset, active low,        |
|       |                            |     |          |          | asynchronous at the pin        |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| North | ``ring_rst_n``             | in  | 1        |          | Ring reset, active low,        |
|       |                            |     |          |          | asynchronous at the pin        |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| North | ``ring_in_valid``,         | in  | 1 each   | ring_clk | Frame from the previous node   |
|       | ``ring_in_write``,         |     |          |          |                                |
|       | ``ring_in_ack``            |     |          |          |                                |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| North | ``ring_in_hop``,           | in  | 4, 8, 32 | ring_clk | Frame from the previous node   |
|       | ``ring_in_addr``,          |     |          |          |                                |
|       | ``ring_in_data``           |     |          |          |                                |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| North | ``ring_out_valid``,        | out | 1 each   | ring_clk | Frame to the next node         |
|       | ``ring_out_write``,        |     |          |          |                                |
|       | ``ring_out_ack``           |     |          |          |                                |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| North | ``ring_out_hop``,          | out | 4, 8, 32 | ring_clk | Frame to the next node         |
|       | ``ring_out_addr``,         |     |          |          |                                |
|       | ``ring_out_data``          |     |          |          |                                |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| North | ``test_mode``              | in  | 1        |          | Test mode                      |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| North | ``scan_en``                | in  | 1        |          | Scan shift enable, also the    |
|       |                            |     |          |          | test enable of every clock     |
|       |                            |     |          |          | gate                           |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| North | ``scan_in``                | in  | 9        |          | Chain k enters at bit k        |
+-------+----------------------------+-----+----------+----------+--------------------------------+
| North | ``scan_out``               | out | 9        |          | Chain k leaves at bit k        |
+-------+----------------------------+-----+----------+----------+--------------------------------+

Every input on ``clk`` is registered at the block edge before any logic, and
every output comes from a register. The outputs on ``clk`` are also gated by
the core's internal reset, ``out_data`` through ``out_valid``, and the ring
outputs by the ring's internal reset (section 6). In the 1.5 GHz grade the
``clk`` outputs are the registers themselves, which clear one edge ahead of
the internal reset and show the same values (Feldspar-FTI specification,
section 16.4). The ring inputs are not registered at the edge. They pass the
ring node's hop decode, its register write decode and the register read
before the frame register, which is the first register on those ports
(section 2.3). The 4 ns input budget leaves
about 6 ns of the ring cycle for this logic. The port budgets below count from
the mean clock arrival at the registers. Every port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 10 fF.

================  ==========  =============  ==============
Ports             Clock       Input delay    Output delay
================  ==========  =============  ==============
``desc_*``        clk         425 ps         425 ps
``seg_*``         clk         425 ps         425 ps
``out_*``         clk                        375 ps
``ring_in_*``     ring_clk    4 ns
``ring_out_*``    ring_clk                   4 ns
All, shift mode   10 ns       4 ns           4 ns
================  ==========  =============  ==============

2. Transfers at the ports
=========================

2.1 Descriptor and segment channels
-----------------------------------

A transfer takes place when valid and ready are both high in one cycle, as
the specification, section 5.1, counts it. ``desc_ready`` and ``seg_ready``
come from registers and never depend on a valid input of the same cycle. The
source may raise or withdraw valid and change its data in any cycle, since
only transfer cycles count.

The block holds up to four accepted descriptors, two in the writer and two in
the queue. A descriptor transferred in cycle t enters the queue at edge t+2.
``desc_ready`` is high in cycle n+1 when the core is out of reset in that
cycle, the core's copy of ``CTRL.enable`` was set in cycle n, and at most one
descriptor is counted in cycle n. The count takes the entries in the queue,
a descriptor transferred in cycle n-1, and a transfer that ``desc_ready`` may
grant in cycle n. A descriptor that the writer takes from the queue in cycle n
is still counted, so with a full queue ``desc_ready`` rises in the second
cycle after the writer takes a descriptor, one cycle later than the room in
the queue would allow. This costs no segment rate, because a valid segment
takes at least 16 cycles.

``seg_ready`` is high in cycle n+1, with the core out of reset, when the writer
takes a descriptor with words in cycle n, or owes more words, counting the
transfers up to cycle n-1, than the one that ``seg_ready`` may grant in cycle
n, and low otherwise. For a valid descriptor it is also low while no bank is
free for the next word (Feldspar-FTI specification, section 5.3). The words of
an invalid descriptor wait for no bank. When the writer is idle and a bank is
free, ``seg_ready`` first rises in the third cycle after the descriptor's
transfer, so the first word of a segment whose descriptor is transferred in
cycle t can be transferred in cycle t+3 at the earliest. With the next
descriptor already in the queue and a bank free, ``seg_ready`` stays high
across the boundary and the next segment's first word is taken in the cycle
after the last word of the current one. Steady back-to-back 512-word traffic
therefore has no input bubble.

2.2 Output
----------

The output has no backpressure, so the sink must take a group in every cycle
in which ``out_valid`` is high. The groups of a segment leave in L
consecutive cycles. ``out_start`` is high with group 0 and ``out_end`` with
group L-1, never in the same cycle because L is at least 16. In every cycle
in which ``out_valid`` is low, ``out_data`` is zero and both markers are low.
This includes the first cycle of a core reset and the cycle after ``out_end``
when no group follows. The cycle of ``out_start`` is fixed by the
specification, section 5.4. In the 1.5 GHz grade it comes one cycle later,
with a latency of 11 cycles (specification, section 16.4).

2.3 Ring
--------

The ring carries one frame in every ``ring_clk`` cycle and has no flow
control. A frame on ``ring_in`` in ring cycle m leaves on ``ring_out`` in
cycle m+1, so each node adds exactly one ring cycle. The fields of a frame are
listed below.

=========  =====  =========================================================
Field      Width  Meaning
=========  =====  =========================================================
valid      1      A frame is present
write      1      1 for a write, 0 for a read
ack        1      Set by the node that executed the frame
hop        4      Nodes still to pass before the target node
addr       8      Register word address
data       32     Write data, or the read value on the way back
=========  =====  =========================================================

Each node treats an incoming frame as below.

+--------------------------+------------------------------------------------------+
| Incoming frame           | Outgoing frame, one ring cycle later                 |
+==========================+======================================================+
| valid = 0                | Every field zero                                     |
+--------------------------+------------------------------------------------------+
| valid, ack = 0, hop = 0  | Executed here. ack = 1, hop = 0, write and addr      |
|                          | unchanged, data is the read value for a read and the |
|                          | frame's own data for a write                         |
+--------------------------+------------------------------------------------------+
| valid, ack = 0, hop > 0  | Forwarded with hop - 1, other fields unchanged       |
+--------------------------+------------------------------------------------------+
| valid, ack = 1           | Forwarded unchanged                                  |
+--------------------------+------------------------------------------------------+
| Any, in ring reset       | Every field zero, and the frame is dropped           |
+--------------------------+------------------------------------------------------+

A frame executed in cycle m reads the register as it is during cycle m, and a
write takes effect at edge m+1. Frames are executed in order of arrival, so a
read in the frame after a write returns the written value. The host addresses
the node n places down the ring with hop = n.

3. Registers
============

The registers are 32 bits wide at word addresses on the ring and live in the
``ring_clk`` domain. They are listed below. An unmapped address reads as zero
and ignores writes, and its frames are still acknowledged. Bits not listed
read as zero and ignore writes.

+---------+-------------+--------+----------+----------------------------------------------+
| Addr    | Name        | Access | Reset    | Fields                                       |
+=========+=============+========+==========+==============================================+
| 0x00    | ID          | RO     | constant | Bits 31:16 0x4654, bits 15:12 grade 0, bits  |
|         |             |        |          | 11:8 version 1, bits 7:0 ``TAPS``, so        |
|         |             |        |          | 0x4654_010C (fields below)                   |
+---------+-------------+--------+----------+----------------------------------------------+
| 0x01    | CTRL        | RW     | 0        | Bit 0 enable. The writer takes descriptors   |
|         |             |        |          | only while it is set                         |
+---------+-------------+--------+----------+----------------------------------------------+
| 0x02    | STATUS      | mixed  | 0        | Error, refused, busy and idle bits, below    |
+---------+-------------+--------+----------+----------------------------------------------+
| 0x03    | SEG_COUNT   | RO     | 0        | Bits 15:0 count the segments output, at      |
|         |             |        |          | ``out_end``, and wrap                        |
+---------+-------------+--------+----------+----------------------------------------------+
| 0x04    | ERR_COUNT   | RO     | 0        | Bits 15:0 count the invalid descriptors      |
|         |             |        |          | taken by the writer, and wrap                |
+---------+-------------+--------+----------+----------------------------------------------+
| 0x08 to | COEF_DATA0  | RW     | none     | Staged or read phase word, register m        |
| 0x0F    | to          |        |          | holding bits 32m+31:32m                      |
|         | COEF_DATA7  |        |          |                                              |
+---------+-------------+--------+----------+----------------------------------------------+
| 0x10    | COEF_CMD    | RW     | none     | Bits 7:0 phase, bit 8 read (1) or write (0). |
|         |             |        |          | A write starts an access, and a read returns |
|         |             |        |          | the last accepted command                    |
+---------+-------------+--------+----------+----------------------------------------------+

Functional ECO 1 (Feldspar-FTI specification, section 17), released in
release 1.2 for the 941 ps part, changes the registers below. The ports, their
timing and every other register are those of release 1.0, and the 1.5 GHz
grade is unchanged. The compact derivative of release 1.3 (specification,
section 18) implements ECO 1's RTL in a narrower layout, so it has exactly
ECO 1's registers, ``ID`` and behaviour at the ports, and everything in this
document that is stated for ECO 1 holds for it.

+---------+-------------+--------+----------+----------------------------------------------+
| Addr    | Name        | Access | Reset    | Fields with ECO 1                            |
+=========+=============+========+==========+==============================================+
| 0x00    | ID          | RO     | constant | Bits 31:16 0x4654, bits 15:12 grade 0, bits  |
|         |             |        |          | 11:8 version 2, bits 7:0 ``TAPS``, so        |
|         |             |        |          | 0x4654_020C                                  |
+---------+-------------+--------+----------+----------------------------------------------+
| 0x02    | STATUS      | mixed  | 0        | Adds the saturated bit 4, below              |
+---------+-------------+--------+----------+----------------------------------------------+
| 0x05    | SAT_COUNT   | RO     | 0        | Bits 15:0 count the segments output with at  |
|         |             |        |          | least one saturated sample, at ``out_end``,  |
|         |             |        |          | and wrap. Bits 31:16 return ``SEG_COUNT``    |
|         |             |        |          | from the same shadow copy (section 5)        |
+---------+-------------+--------+----------+----------------------------------------------+

Release 1.4 (specification, section 19) adds spare cells to the compact
derivative's layout and makes functional ECO 2 on that spare base in metal
only. The spare base has exactly the derivative's registers, ``ID`` and
behaviour at the ports. ECO 2 changes the two registers below, and everything
in this document that is stated for ECO 1 holds for it otherwise.

+---------+-------------+--------+----------+----------------------------------------------+
| Addr    | Name        | Access | Reset    | Fields with ECO 2                            |
+=========+=============+========+==========+==============================================+
| 0x00    | ID          | RO     | constant | Bits 31:16 0x4654, bits 15:12 grade 0, bits  |
|         |             |        |          | 11:8 version 3, bits 7:0 ``TAPS``, so        |
|         |             |        |          | 0x4654_030C                                  |
+---------+-------------+--------+----------+----------------------------------------------+
| 0x04    | ERR_COUNT   | RO     | 0        | Bits 15:0 count the invalid descriptors      |
|         |             |        |          | taken by the writer, and hold at 0xFFFF      |
|         |             |        |          | (section 5)                                  |
+---------+-------------+--------+----------+----------------------------------------------+

Release 1.5 carries functional ECO 3 (specification, section 20), which
gives the 1.5 GHz grade ECO 1's ``SAT_COUNT`` and ``STATUS`` bit 4 and ECO
2's held ``ERR_COUNT``. Its registers are those of ECO 2, with the ``ID``
below, and everything in this document that is stated for ECO 1 and
ECO 2 holds for it. Its ports and their timing are the grade's.

+---------+-------------+--------+----------+----------------------------------------------+
| Addr    | Name        | Access | Reset    | Fields with ECO 3                            |
+=========+=============+========+==========+==============================================+
| 0x00    | ID          | RO     | constant | Bits 31:16 0x4654, bits 15:12 grade 1, bits  |
|         |             |        |          | 11:8 version 3, bits 7:0 ``TAPS``, so        |
|         |             |        |          | 0x4654_130C                                  |
+---------+-------------+--------+----------+----------------------------------------------+

Bits 15:8 of ``ID`` held one version number up to release 1.4. From ECO 3 on
they hold the two fields listed below. Every earlier design reads 0 in bits
15:12 and its version in bits 11:8, so no earlier value changes.

===========  ========  ==========================================================
Bits         Field     Value
===========  ========  ==========================================================
31:16        Code      0x4654
15:12        Grade     0 for a 941 ps part and for release 1.1's 1.5 GHz grade, 1
                       for the 666 ps grade from ECO 3 on. Values 2 to 15 are not
                       assigned
11:8         Version   1 for release 1.0 and release 1.1's grade, 2 for ECO 1, the
                       compact derivative and the spare base, 3 for ECO 2 and
                       ECO 3
7:0          TAPS      12 (0x0C)
===========  ========  ==========================================================

The value of ``ID`` in each design is listed below.

===================  =======  ============  =====  =======
Design               Release  ``ID``        Grade  Version
===================  =======  ============  =====  =======
Release 1.0          1.0      0x4654_010C   0      1
1.5 GHz grade        1.1      0x4654_010C   0      1
ECO 1                1.2      0x4654_020C   0      2
Compact derivative   1.3      0x4654_020C   0      2
Spare base           1.4      0x4654_020C   0      2
ECO 2                1.4      0x4654_030C   0      3
ECO 3                1.5      0x4654_130C   1      3
===================  =======  ============  =====  =======

The firmware decodes the two fields as follows.

- A grade of 1 means a channel at 666 ps (6.0 GS/s). A grade of 0 means a
  941 ps part or release 1.1's grade, which ``ID`` does not tell apart.
- A version of 2 or more means that ``SAT_COUNT`` and ``STATUS`` bit 4
  exist. With version 1, address 0x05 and bit 4 read 0.
- A version of 3 or more means that ``ERR_COUNT`` holds at 0xFFFF. With a
  lower version it wraps.

The fields of ``STATUS`` are given below. A sticky bit is cleared by writing 1
to it, and a set in the same ring cycle as the clear wins.

+------+------------------------------------------------+----------------------------+
| Bit  | Meaning                                        | Access                     |
+======+================================================+============================+
| 0    | Length error in a descriptor taken by the      | Sticky, write 1 to clear   |
|      | writer                                         |                            |
+------+------------------------------------------------+----------------------------+
| 1    | Pointer error in a descriptor taken by the     | Sticky, write 1 to clear   |
|      | writer                                         |                            |
+------+------------------------------------------------+----------------------------+
| 2    | Reserved error in a descriptor taken by the    | Sticky, write 1 to clear   |
|      | writer                                         |                            |
+------+------------------------------------------------+----------------------------+
| 3    | Refused, a write to ``COEF_DATA0`` to          | Sticky, write 1 to clear   |
|      | ``COEF_DATA7`` or ``COEF_CMD`` while busy      |                            |
+------+------------------------------------------------+----------------------------+
| 8    | Busy, an indirect access is in progress        | Read only, live            |
+------+------------------------------------------------+----------------------------+
| 9    | Idle, from the snapshot                        | Read only, reads 0 after a |
|      |                                                | ring reset until the first |
|      |                                                | snapshot                   |
+------+------------------------------------------------+----------------------------+

ECO 1 adds bit 4 of ``STATUS``, listed below, and bits 7:5 still read as
zero. Bit 4 is sticky under the rule above, so writing 1 clears it and a
set in the ring cycle of the clearing write wins. Its set comes from a
snapshot copy (section 5).

+------+------------------------------------------------+----------------------------+
| Bit  | Meaning                                        | Access                     |
+======+================================================+============================+
| 4    | Saturated, a segment with at least one         | Sticky, write 1 to clear   |
|      | saturated sample has been output               |                            |
+------+------------------------------------------------+----------------------------+

A staged or read phase word occupies ``COEF_DATA0`` to ``COEF_DATA7``, in which
register m holds bits 32m+31:32m of the word. Register m thus holds tap 2m in
bits 11:0 and tap 2m+1 in bits 27:16. A tap reads back as its 12-bit value,
not sign-extended. The twelve taps occupy the registers below, and
``COEF_DATA6`` and ``COEF_DATA7`` read as zero.

=============  ==============  ==============
Register       Bits 27:16      Bits 11:0
=============  ==============  ==============
COEF_DATA0     Tap 1           Tap 0
COEF_DATA1     Tap 3           Tap 2
COEF_DATA2     Tap 5           Tap 4
COEF_DATA3     Tap 7           Tap 6
COEF_DATA4     Tap 9           Tap 8
COEF_DATA5     Tap 11          Tap 10
=============  ==============  ==============

4. Indirect coefficient access
==============================

A phase word is written by writing the taps into ``COEF_DATA0`` onwards and
then the phase into ``COEF_CMD`` with bit 8 clear. A phase word is read by
writing the phase into ``COEF_CMD`` with bit 8 set, waiting for
``STATUS.busy`` to clear, and reading ``COEF_DATA0`` onwards. A write writes
the whole 256-bit word into both coefficient macros, with zeros in every bit
that holds no tap.

``STATUS.busy`` is set at the edge that takes the ``COEF_CMD`` write and
cleared once the four-phase handshake with the core has fully returned. With
the core out of reset it clears within 8 ring cycles. At the end of a read,
``COEF_DATA0`` to ``COEF_DATA7`` take the word read before ``STATUS.busy``
clears. While ``STATUS.busy`` is set, writes to ``COEF_DATA0`` to
``COEF_DATA7`` and ``COEF_CMD`` are refused. A refused write is not executed
and sets ``STATUS.refused``, but its frame is still acknowledged, because the
ack bit means that the frame was received. Reads of every register and writes
to the other registers work as usual while busy. ``COEF_DATA0`` to
``COEF_DATA7`` and ``COEF_CMD`` have no reset, so they are undefined after
power-up until written.

5. Status snapshot
==================

``SEG_COUNT``, ``ERR_COUNT``, ``STATUS.idle`` and the error bits of ``STATUS``
come from the core through a free-running snapshot. The core captures its two
counts, its error flags and idle together in one core cycle, and the ring
copies them into a shadow, ORs the flags into the sticky bits, and requests the
next capture. A read executed in ring cycle m therefore returns the values of
one core cycle that starts at most 12 ring cycles before cycle m, provided that
every core reset lasts at least its minimum length (specification, section 8,
and section 16.6 for the 1.5 GHz grade). The core sets an error flag when the
writer takes an invalid descriptor and clears it when it is captured. A flag
set in the capture cycle itself stays set for the next capture.

The core is idle when the writer owes no word, of a valid or an invalid
descriptor, neither bank holds a record that is full or being read, and no
valid group is in the interpolator or the output stage. The queue may still
hold descriptors.

With ECO 1 the core also captures its saturation count and its saturation
flag, in the same core cycle as the other fields. A sample is saturated when
its rounded value lies outside -2048 to 2047 and is clamped (Feldspar-FTI
specification, section 17.1), and a segment is saturated when at least one
sample of its groups is. The count takes a saturated segment at its
``out_end``, at the same core edge as the segment count, so every capture
holds both counts over the same segments. The ring copies the saturation
count into the shadow that bits 15:0 of ``SAT_COUNT`` return, beside the
segment count that bits 31:16 return, and one read of ``SAT_COUNT`` therefore
gives a pair from one capture. Both counts wrap at 16 bits. Until the
segment count first wraps after a core reset, bits 15:0 of ``SAT_COUNT``
never exceed bits 31:16, and the number of segments without a saturated
sample is the difference of the two halves modulo 2^16.

The core sets its saturation flag at the ``out_end`` of a saturated segment
and clears it when it is captured, and a set in the capture cycle stays for
the next capture. The ring ORs the captured flag into ``STATUS`` bit 4, so
the copy that first shows a saturated segment in ``SAT_COUNT`` also sets the
bit. A segment in progress sets nothing until its ``out_end``.

A core reset clears the saturation count and flag with the other core
counts. A segment cut by the reset is neither counted nor flagged, and a
saturated segment output after the last capture does not reach bit 4. A ring
reset clears the shadow of the saturation count and ``STATUS`` bit 4, and
leaves the core's count and flag as they are.

With ECO 2 the core's error count stops at 0xFFFF. An invalid descriptor taken
at the limit leaves the count at 0xFFFF and still sets the core's flag for
each of its errors, so ``STATUS`` bits 0 to 2 show every kind of error after
the limit as before it. A descriptor with several errors is counted once. Only
a core reset clears the count, which then counts from zero. A ring reset
clears the shadow, which reads 0 until the first copy after the release
returns the core's count.

ECO 3 has ECO 1's saturation count and flag and ECO 2's held error count,
with the behaviour stated above for each. Its lanes decide saturation on the
rounded value, as ECO 1's do (specification, section 20.2).

6. Resets at the ports
======================

The reset timing and the minimum lengths are given in the specification,
section 8. In the 1.5 GHz grade and in ECO 3 ``rst_n`` must be low for at
least 30 ns plus 4 ``clk`` cycles, which is 56 cycles of 666 ps (specification, section 16.6),
and the core takes no indirect access or snapshot request from the ring while
``ring_rst_n``, synchronized in ``clk``, is low.
The internal reset is asserted from the second rising edge of ``clk`` at which
``rst_n`` is sampled low, and released at the second rising edge at which it
is sampled high. In every cycle in which it is asserted, the first included,
``desc_ready``, ``seg_ready``, ``out_valid``, ``out_start``, ``out_end`` and
``out_data`` are zero, so no descriptor or word is taken and no group is
shown. With R the first cycle without internal reset,
``CTRL.enable`` set and the queue empty, ``desc_ready`` is low in cycles R and
R+1 and high from cycle R+2, because the enable passes its own synchronizer
again after the reset. ``seg_ready`` stays low until the writer holds a
descriptor.

In every cycle in which the ring's internal reset is asserted, the first
included, every ``ring_out`` field is zero and frames on ``ring_in`` are
dropped. The first frame after the release is handled as usual.

7. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is given
below, or the order is stated to be free.

+--------------------------------+--------------------------------------------------+
| Case                           | Outcome                                          |
+================================+==================================================+
| Indirect write and prefetch in | The prefetch reads the macros and the write      |
| one core cycle                 | takes the next cycle without a prefetch. A       |
|                                | segment whose cycle 0 comes before the edge that |
|                                | takes the ``COEF_CMD`` write uses the old word,  |
|                                | and one whose cycle 0 comes after a ``STATUS``   |
|                                | read has returned busy = 0 uses the new word.    |
|                                | For a segment in between the order is free.      |
|                                | Every group and lane of one segment uses the     |
|                                | same word                                        |
+--------------------------------+--------------------------------------------------+
| Indirect read and prefetch in  | The prefetch goes first and the read takes the   |
| one core cycle                 | next cycle without a prefetch                    |
+--------------------------------+--------------------------------------------------+
| A command while another access | Refused. Only one indirect access is in progress |
| is busy, read against write or | at a time, and ``STATUS.refused`` is set         |
| any other pair                 |                                                  |
+--------------------------------+--------------------------------------------------+
| Write to ``COEF_DATA0`` to     | Refused. At the end of the read the registers    |
| ``COEF_DATA7`` during an       | take the word read                               |
| indirect read                  |                                                  |
+--------------------------------+--------------------------------------------------+
| Read of ``COEF_DATA0`` to      | Returns the registers as they are at that ring   |
| ``COEF_DATA7`` while busy      | edge. During a read access they change once, to  |
|                                | the word read                                    |
+--------------------------------+--------------------------------------------------+
| Descriptor and its first word  | The word waits. ``seg_ready`` is low until the   |
| offered in the same cycle      | writer holds the descriptor, and rises in the    |
|                                | third cycle after the descriptor's transfer at   |
|                                | the earliest                                     |
+--------------------------------+--------------------------------------------------+
| ``CTRL.enable`` cleared in     | The segment being written completes and is       |
| mid-segment                    | output as usual. The writer takes no further     |
|                                | descriptor and ``desc_ready`` is low. Queued     |
|                                | descriptors, and their words, wait and run in    |
|                                | order after enable is set again. ``STATUS.idle`` |
|                                | reads 1 once the segment has left                |
+--------------------------------+--------------------------------------------------+
| ``CTRL.enable`` cleared while  | The core acts on the new enable from the second  |
| the writer takes a descriptor  | or third core cycle that starts after the ring   |
|                                | edge that takes the write, and the order is free |
|                                | between them. A descriptor taken before the      |
|                                | cleared enable arrives runs, and every other one |
|                                | waits in the queue                               |
+--------------------------------+--------------------------------------------------+
| Counter read while it counts   | A read executed in ring cycle m returns the      |
|                                | count of one core cycle that starts at most 12   |
|                                | ring cycles before cycle m. An ``out_end`` or an |
|                                | invalid descriptor in the capture cycle is       |
|                                | counted in this capture or the next, and the     |
|                                | order is free                                    |
+--------------------------------+--------------------------------------------------+
| Sticky bit set and cleared in  | The set wins and the bit stays set               |
| one ring cycle                 |                                                  |
+--------------------------------+--------------------------------------------------+
| Core error flag set in the     | It stays set and reaches ``STATUS`` with the     |
| capture cycle                  | next capture                                     |
+--------------------------------+--------------------------------------------------+
| Two frames for this node in    | Executed in order, one in each cycle             |
| consecutive ring cycles        |                                                  |
+--------------------------------+--------------------------------------------------+
| Ring frame during a ring reset | Dropped. Every ``ring_out`` field is zero in     |
|                                | every cycle of the ring's internal reset, the    |
|                                | first included                                   |
+--------------------------------+--------------------------------------------------+
| Ring frame in the first cycle  | Handled as usual, with ``CTRL`` and the sticky   |
| after a ring reset             | bits at zero and ``COEF_DATA0`` to               |
|                                | ``COEF_DATA7`` and ``COEF_CMD`` unchanged        |
+--------------------------------+--------------------------------------------------+
| Core reset in mid-segment      | Every accepted descriptor and word is discarded, |
|                                | the records in both banks are dropped and the    |
|                                | pipeline is emptied. The output stops in the     |
|                                | first reset cycle, without ``out_end``, and the  |
|                                | segment is not counted. The source must resume   |
|                                | with a new descriptor followed by that segment's |
|                                | word 0. ``SEG_COUNT`` and ``ERR_COUNT`` read 0   |
|                                | after the next snapshot. The coefficient table   |
|                                | is kept                                          |
+--------------------------------+--------------------------------------------------+
| Descriptor or word offered in  | Taken only once its ready is high.               |
| the first cycle after a core   | ``desc_ready`` rises in cycle R+2 (section 6)    |
| reset                          | when ``CTRL.enable`` is set, and ``seg_ready``   |
|                                | waits for a descriptor                           |
+--------------------------------+--------------------------------------------------+
| Core reset during an indirect  | The write is done once or twice with the same    |
| write                          | data. Busy clears only after the write has       |
|                                | completed. If the ring has caught the            |
|                                | acknowledge of a write completed before the      |
|                                | reset, busy clears while ``rst_n`` is still low. |
|                                | Otherwise busy stays set through the reset and   |
|                                | the write is done after the release              |
+--------------------------------+--------------------------------------------------+
| Core reset during an indirect  | The read is done once or twice. Busy clears only |
| read                           | after the read has completed, and ``COEF_DATA0`` |
|                                | to ``COEF_DATA7`` then hold the word of the      |
|                                | commanded phase. If the ring has caught the      |
|                                | acknowledge of a read completed before the       |
|                                | reset, busy clears while ``rst_n`` is still low. |
|                                | Otherwise busy stays set through the reset and   |
|                                | the read is done after the release               |
+--------------------------------+--------------------------------------------------+
| Ring reset, alone or with the  | An access that has not yet reached the macros    |
| core reset, during an indirect | may be cancelled, and busy reads 0 after the     |
| access                         | reset. The commanded phase then holds its old or |
|                                | its new word, and no other phase changes. After  |
|                                | a cancelled read, ``COEF_DATA0`` to              |
|                                | ``COEF_DATA7`` keep their previous content. The  |
|                                | host repeats the access                          |
+--------------------------------+--------------------------------------------------+
| Ring reset released while the  | ``SEG_COUNT``, ``ERR_COUNT`` and ``STATUS.idle`` |
| core is still in reset         | read 0 until the core has left its reset and the |
|                                | next snapshot has been copied, because the core  |
|                                | captures no snapshot while in reset              |
+--------------------------------+--------------------------------------------------+
| Ring reset alone during        | ``CTRL.enable`` is cleared, so the writer takes  |
| traffic                        | no new descriptor after the segment in progress, |
|                                | which is output as usual. ``SEG_COUNT``,         |
|                                | ``ERR_COUNT`` and ``STATUS.idle`` read 0 until   |
|                                | the next snapshot, then the core's values        |
+--------------------------------+--------------------------------------------------+

With ECO 1 the cases below are added. The rows above on sticky bits, on
core error flags and on a counter read while it counts apply to ``STATUS``
bit 4, to the core's saturation flag and to ``SAT_COUNT`` as well.

+--------------------------------+--------------------------------------------------+
| Case                           | Outcome                                          |
+================================+==================================================+
| ``out_end`` of a saturated     | Both halves of ``SAT_COUNT`` take the segment in |
| segment in the capture cycle   | the same capture, this one or the next, and the  |
|                                | order is free. The copy of that capture sets     |
|                                | ``STATUS`` bit 4                                 |
+--------------------------------+--------------------------------------------------+
| Reads of ``SEG_COUNT`` and     | The two reads can return two captures, and bits  |
| ``SAT_COUNT`` in two frames    | 15:0 of ``SAT_COUNT`` can then exceed the        |
| across a shadow copy           | ``SEG_COUNT`` read before them. The two halves   |
|                                | of one ``SAT_COUNT`` read come from one capture  |
+--------------------------------+--------------------------------------------------+
| Core reset in mid-segment      | The segment is neither counted nor flagged, even |
| after a saturated group        | if the saturated group was shown on the ports.   |
|                                | ``SAT_COUNT`` reads 0 after the next snapshot    |
+--------------------------------+--------------------------------------------------+
| Core reset after the           | The core's flag is cleared before any capture    |
| ``out_end`` of a saturated     | takes it, and ``STATUS`` bit 4 is not set for    |
| segment and before the next    | that segment                                     |
| capture                        |                                                  |
+--------------------------------+--------------------------------------------------+
| Ring reset alone after a       | ``STATUS`` bit 4 and ``SAT_COUNT`` read 0 until  |
| saturated segment              | the first copy after the release, which returns  |
|                                | the core's count, since the ring reset does not  |
|                                | clear it. Whether that copy sets bit 4 for a     |
|                                | segment whose ``out_end`` came before the ring   |
|                                | reset ended is free, because the flag may have   |
|                                | been captured and not copied. Every saturated    |
|                                | segment that ends later sets it                  |
+--------------------------------+--------------------------------------------------+

With ECO 2 the cases below are added. The rows above on a counter read while
it counts and on resets apply to the held error count as well.

+--------------------------------+--------------------------------------------------+
| Case                           | Outcome                                          |
+================================+==================================================+
| Invalid descriptor taken with  | The count stays at 0xFFFF. The descriptor's      |
| the error count at 0xFFFF      | errors set their core flags, which reach         |
|                                | ``STATUS`` bits 0 to 2 with the next capture     |
+--------------------------------+--------------------------------------------------+
| Invalid descriptor that takes  | The capture holds 0xFFFE or 0xFFFF, and the      |
| the count to 0xFFFF in the     | order is free. The next capture holds 0xFFFF     |
| capture cycle                  |                                                  |
+--------------------------------+--------------------------------------------------+
| Core reset with the error      | ``ERR_COUNT`` reads 0 after the next snapshot,   |
| count at 0xFFFF                | and the count starts again from zero             |
+--------------------------------+--------------------------------------------------+
| Ring reset alone with the      | ``ERR_COUNT`` reads 0 until the first copy after |
| error count at 0xFFFF          | the release, which returns 0xFFFF, since the     |
|                                | ring reset does not clear the core's count       |
+--------------------------------+--------------------------------------------------+

The cases added with ECO 1 and ECO 2 hold for ECO 3 as well, and ECO 3 adds
none.
