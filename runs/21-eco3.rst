.. ============================================================================
.. 21-eco3.rst
.. Functional ECO 3 on the 1.5 GHz grade's routed database
.. ============================================================================

============================================================
Run 21: functional ECO 3 signed off on the grade's layout
============================================================

Functional ECO 3 (specification, section 20) gives the 1.5 GHz grade the
family's register map: ECO 1's saturation count and ``STATUS`` bit 4,
ECO 2's error count that holds at 0xFFFF, and ``ID`` 0x4654_130C with the
grade in bits 15:12. The start is the grade's final database, rebuilt by
make from committed files to the final DEF of run 13 (b065276f). The RTL
change is ``eco/3/rtl.patch`` on the grade's patched RTL, and the bench is
the locked bench with ECO 1's, ECO 2's and ECO 3's bench patches. The
figures below come from ``make signoff GRADE=1500 ECO=3`` at commit
9f5cdbd on 8 threads, and from the stage's own reports where a line says
so.

Netlist change
==============

The patched RTL was synthesized at 666 ps with the grade's settings,
keeping the grade's 4,527 registers by name, and with each operator built
as the grade's synthesis built it. It holds 4,588 registers (61 new).
``flow/eco_netlist.py --change 3`` then built the change on the grade's
final netlist.

======================================  =====
Cells of the netlist change              Count
======================================  =====
New flip-flops (scan twins, RVT)        61
Copied cones of the new flip-flops      198
Terms ahead of the changed points       91
Buffers on start nets under 30 ps       7
Removed                                 0
======================================  =====

The new flip-flops are the four lanes' decisions behind stage gate 4, the
four group decisions behind the output data gate, the segment flag, the
16-bit saturation count, the core flag and the error count's ``full``
register on the free-running clock, 17 snapshot bits behind the snapshot
gate, the 16-bit shadow of the count behind the shadow gate and sticky
bit 4 behind the control gate. The terms are ECO 1's read decode and frame
register terms with the ID bits 9 and 12 set on an ID read, the control
gate's new set term, and the error count's hold.

The count's enable in the grade's netlist is ``_05807_``, which holds the
count while high. Its descriptor term ``_05806_`` comes from one OR2 and
also feeds the error flags, so the hold is a copy of that OR2 with the
``full`` register as a third input, which drives the two pins of the
count's logic that read the term (``_22096_/A``, ``_22136_/B``). The
``full`` register's D input is built from the count's outputs (0xFFFE), the
same term and the core reset, so it adds no copy of the term's cone. Both
proofs pass: the ECO netlist equals the ECO's synthesis, register by
register, and its RTL (``make eco3-proofs GRADE=1500 ECO=3``).

Seven start nets with less than 30 ps of setup slack at SS give the new
logic its input through a buffer at their driver.

==========================  ========  ============================================
Start net                   Slack     Driver
==========================  ========  ============================================
``_00774_``                 25.7 ps   ``u_interp.g_lane[0].u_lane.total[6]``
``_04415_``                 21.7 ps   ``u_core_reset_sync.stable``
``_00425_``                 26.5 ps   ``u_snapshot_core.error_count[0]``
``_05806_``                 24.1 ps   the descriptor term's OR2
``net843``                  21.7 ps   the core reset's buffer
``_05776_``                 26.3 ps   the descriptor term's first input
``net1204``                 24.1 ps   the descriptor term's second input
==========================  ========  ============================================

Trial
=====

The trial is the stage's state after the new cells are placed and
legalized, repaired and globally routed, before the detailed route. Its
figures are the worst slack of the paths through new cells, setup at SS
and hold at FF in both modes. The whole design's slack on global routes is
not used, because the unchanged lane paths read -2.1 ps there against
+21.6 ps on extracted wires in every attempt. Five netlists were built, and
three were placed and routed.

=====  ==========================================  ==============  =========  ==========
Try    Change                                      Proofs          Trial      Routed
                                                                   setup,     setup, SS
                                                                   hold (ps)  (ps)
=====  ==========================================  ==============  =========  ==========
1      Hold as an AND3 in place of the enable's    not equal       not        +15.0
       AND2, ``full`` from the synthesized cone,                   recorded
       decisions blanked like ``out_data``
2      Hold on the enable's polarity (OA21)        not equal       not run    not run
3      Hold as an OR2 after the descriptor term,   equal           not        +3.7
       on both of its count pins                                   recorded
4      Term's OR2 copied with ``full`` as third    equal           +32.4,     +14.7
       input, ``full`` from the count's outputs,                   +18.6
       decisions qualified by ``out_valid``
5      As 4, with the 30 ps rule on the copied     equal           +10.1,     +10.1
       gate's two inputs                                           +18.6
=====  ==========================================  ==============  =========  ==========

Try 1 took the enable for a count enable, but it holds the count while
high, and the descriptor term also reaches bit 11 through a second gate, so
the proof failed. Try 2 corrected the polarity and still missed bit 11. The
stage's trial report was added after try 3, so tries 1 and 3 have only
their routed figures. Try 3 lost slack at three causes, each fixed in try 4:

- The OR2 after the late descriptor term put one stage on the count's path
  (``seg_valid_port`` to ``error_count[3]``, +3.7 ps). Try 4 copies the
  term's last gate with one more input instead.
- The synthesized ``full`` register recomputed ``invalid_taken`` from six
  registers (``pending[10]`` to ``error_full``, +5.2 ps) and put buffers on
  their outputs. Try 4 builds it from the count's outputs and the term.
- The group decisions, blanked by ``group_shown`` as the grade blanks
  ``out_data``, copied the half-cycle path from the reset synchronizer's
  falling-edge stage (``middle`` to ``saturated_q[0]``, +4.2 ps). Try 4
  qualifies their OR by ``out_valid`` after the register, as ECO 1 does.

Try 4's copied OR3 loads ``_05776_`` and ``net1204`` directly, and the
unchanged path ``read_left[4]`` to ``pending[3]`` through ``net1204`` fell
from +21.6 ps to +14.7 ps. Try 5 keeps the 30 ps rule for those two nets
too, so the buffers move the cost onto the ECO's own path: ``read_left[4]``
to ``error_count[5]`` at +10.1 ps in the trial and after the route. Try 5 is
the released change.

Layout change
=============

The stage's figures before and after are listed below (stage timer, SS and
FF, extracted wires).

==============================  ============  ============
Figure                          Grade         ECO 3
==============================  ============  ============
Setup WNS, SS, func             +21.5 ps      +10.1 ps
Setup WNS, FF, func             +120.9 ps     +120.9 ps
Hold WNS, FF, func              +11.7 ps      +11.5 ps
Hold WNS, SS, func              +39.0 ps      +39.0 ps
Setup WNS, SS, shift            +1491.4 ps    +1452.9 ps
Hold WNS, FF, shift             +11.7 ps      +11.5 ps
SLVT cells, count and area      1.3%, 1.7%    1.3%, 1.7%
LVT cells, count and area       3.4%, 4.1%    3.3%, 4.0%
RVT cells, count and area       95.4%, 94.3%  95.4%, 94.3%
Cell leakage, SS                66.4 uW       67.8 uW
==============================  ============  ============

======================================  ======
Figure of the stage                     Value
======================================  ======
Logic cells added                       390
Cells removed                           0
Start cells resized or swapped          0
Start cells moved                       0
Nets routed again (stage)               637
New cells back to RVT                   43
Router check markers                    0
======================================  ======

The repair added 33 cells to the netlist's 357 and sized new cells only,
with every start cell and every net that no new cell loads held. No start
cell needed a Vt swap. The new clock sinks took leaves of their registers'
gates, at most four on a leaf of the free-running tree, 17 on the snapshot
gate's single net and 16 on the shadow gate's. Their clock arrival lies
within 0.6 ps of the range of the start flops of the same leaf, late at SS
and early over the corners (``eco3_new_sinks.txt``).

The new ``clk`` flip-flops were dealt across chains 0 to 7 and the shadow
and sticky bits joined chain 8. None follows the reset synchronizer's
falling-edge stage, which the stage refuses.

======  ==========  ======  ======
Chain   Clock       Before  After
======  ==========  ======  ======
0       clk         536     541
1-4     clk         535     541
5-7     clk         535     540
8       ring_clk    246     263
======  ==========  ======  ======

Sign-off
========

``make signoff GRADE=1500 ECO=3`` ended in SIGNOFF PASS with every own check
passing (floorplan, Vt, clocks, scan shift, X propagation on the RTL and the
netlist, the footprint against release 1.0's abstract, and the change's
mutants).

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        10 of 10 items passed
   footprint_check: size 164.052 x 92.34, 239 pins compared with 239
   change_mutants: PASS (6 of 6 mutants caught by +test=saturation,error_limit, the unchanged RTL passes)

==============================  ==============  ==============
Figure (sign-off)               Grade, run 13   ECO 3
==============================  ==============  ==============
Setup slack, SS                 +22.2 ps        +19.4 ps
Hold slack, FF                  +12.3 ps        +11.5 ps
Cells added, moved, removed,    none            390, 0, 0, 0
resized
Nets rerouted                   none            681
Placed cells                    20,595          20,985
Cell area                       3,460.0 um2     3,511.9 um2
Wire length                     141,850 um      146,188 um
Power at the workload, TT       86.34 mW        86.41 mW
Static drop, VDD and VSS        1.11%, 1.68%    1.11%, 1.68%
==============================  ==============  ==============

Power and drop are estimates, as for the grade. The worst setup path at
sign-off is the ECO's own, ``read_left[4]`` to ``error_count[5]`` through
the buffer on ``net1204`` and the copied OR3. Sign-off's timer gives it
+19.4 ps and the stage's +10.1 ps. Earlier runs saw the stage's timer
pessimistic by a similar amount, but this gap was not traced term by
term. Sign-off counts 681 rerouted
nets where the stage changed 637, as the router also moved vias of
neighbouring nets.

DRC
===

Each sign-off run's DRC judges 36 of the die's 170 windows. Three draws on
the final layout had no judged marker. Their markers in the 16 rules that
stock blocks also break, which are not judged, are listed below.

=========================  ===========
Draw                       ECO 3
=========================  ===========
1 (the sign-off run)       27,439
2 (``--seed 2``)           28,580
3 (``--seed 3``)           27,053
=========================  ===========

Not run or open
===============

- The trial's slack comes from the stage's own timing, as for every earlier
  stage. Tries 1 and 3 have no trial figure. Sign-off judged the final
  layout.
- The bench applies core resets of 40 cycles, below the grade's minimum of
  56, as for the grade.
- The saturation count is a ripple of OR gates with SLVT cells, as the
  synthesis at 666 ps built it (+15.9 ps from ``saturated_count[0]`` to
  ``saturated_count[13]`` at the stage in try 4). No faster structure was
  needed.
- The ``full`` register's D input and the hold are built by the netlist
  script, not copied from the synthesis. The proofs cover both.
- A leaf takes at most four new sinks where its tree has buffers. A clock
  gate that drives its flops without buffers is one leaf, so the snapshot
  gate took 17 new sinks and the shadow gate 16. The slew is judged by
  sign-off's electrical check, which passed, and not by the stage.
- The change's mutants are run on the RTL. The final netlist runs every
  bench entry in sign-off's ``gatesim`` check.
