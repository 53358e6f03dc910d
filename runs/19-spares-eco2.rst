.. ============================================================================
.. 19-spares-eco2.rst
.. Spare base and metal-only ECO 2, trial to sign-off
.. ============================================================================

============================================================
Run 19: the spare base and metal-only ECO 2 signed off
============================================================

The spare base (specification, section 19) adds 34 groups of spare cells to
the compact derivative's final layout, rebuilt to the DEF of run 17
(c1955e21). ECO 2 is then made on the base in metal only. Both were built by
``make OUTLINE=compact BASE=spares`` and ``make OUTLINE=compact ECO=2`` on 8
threads. ECO 2 was first mapped and timed on candidate bases as a trial. The
trial missed on the first base and with the first netlist changes, and met
once the groups stood by the registers of least slack and the change was
steered by the base's timing. The base was then frozen (commit 62ac919). The
base is signed off. ECO 2 passes every sign-off check but one item, which
the sign-off command can't judge as the specification defines it, so it
stands open with a 'tool:' reason. The figures below come from the sign-off
runs with ``--record`` and from ``make checks`` on the same files.

Spare base
==========

The stage placed 28 grid groups in seven columns and four rows, and six
control groups, 612 cells in all. The groups by region are listed below.
Every group holds the same 18 cells, so each type's count is the group count
times its share of a group (2 INVx1, 3 NAND2xp5, 3 NOR2xp33, one of each
other type).

================  ======  =====  =====  ===================================
Region            Grid    Ctrl   Cells  Control groups
================  ======  =====  =====  ===================================
input             4       2      108    snapshot core, snapshot ring
coefficient       4       4      144    regfile, ring node, readout
                                        sequencer, record writer
record            4       0      72
unroller          4       0      72
interpolator      12      0      216
================  ======  =====  =====  ===================================

The plain grid left 33 cells above the east coefficient macro, mostly
``u_record_writer`` registers, more than 20 um from every centre. The stage
moved the record channel's top group ``g12`` from (68.34, 86.16) into the
full-width north rows at (64.91, 89.37). The farthest standard cell then
lies 18.92 um from a centre.

The figures of the stage are listed below.

=============================================  ===============================
Figure                                         Base
=============================================  ===============================
Cells added                                    612 of at most 618 (2.97%)
Cell area added                                42.1 um2 (1.22% of 3,451.9)
Spare distance from its centre, most and mean  2.88 and 0.84 um
Standard cell distance from a centre, most     18.92 um
Fill and decap cells removed and replaced      2,624
Start cells moved, resized or removed          0
Router markers, antenna violations             0, 0
Other nets with changed wires                  1 (``_06244_``)
=============================================  ===============================

The one other net is a data net beside the readout sequencer's group. The
router replaced a 0.4 um piece of its M2 wire by an M3 and M4 jog to clear a
new spare's pin, and its timing did not change. The sign-off counted 35
nets rerouted.

Local density by region before and after is listed below. Every region stays
under the 65% that the derivation sized it for.

================  =========  ========
Region            Before     After
================  =========  ========
input             35.0%      37.0%
coefficient       61.8%      62.9%
record            60.8%      61.6%
unroller          63.7%      64.5%
interpolator      60.7%      61.2%
================  =========  ========

Sign-off's slack of the derivative and the base is listed below, in ps. The
base changes no path that limits timing.

================  ==========  ========
Check             Derivative  Base
================  ==========  ========
Setup, func, SS   +56.6       +56.5
Hold, func, SS    +38.3       +38.3
Setup, func, FF   +371.4      +373.6
Hold, func, FF    +12.4       +12.4
Hold, shift, SS   +38.3       +38.3
Hold, shift, FF   +12.4       +12.4
================  ==========  ========

Vt shares of the final layout (``checks/vt_report.py``) are listed below.
The spares are RVT.

========  ======================  ======================
Vt        Derivative              Base
========  ======================  ======================
SLVT      33 cells, 11.9 um2      33 cells, 11.9 um2
LVT       232 cells, 43.8 um2     232 cells, 43.8 um2
RVT       20,344 cells, 3,396.3   20,956 cells, 3,438.4
          um2 (98.7%, 98.4%)      um2 (98.8%, 98.4%)
========  ======================  ======================

Power at the workload is 61.7 mW and the worst static drop 1.53% (VSS),
both as in the derivative and both estimates. The base's sign-off ended in
SIGNOFF PASS with 29 passed and the record open, then with ``--record`` in
SIGNOFF PASS, and its release bars passed (30 passed):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 62 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: ... cell_area_um2=3494.1 wire_length_um=1.4912e+05 power_mw=61.728
     period_ns=0.941 setup_slack_ns=0.05652 hold_slack_ns=0.012383 ...
   SIGNOFF PASS feldspar_fti_compact_base: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record

Trial of ECO 2
==============

The trial ran ECO 2's whole stage on each candidate base, and its timing on
extracted wires was read at SS in setup and at FF in hold. Every netlist
change below was proved by simulation, and the last one also by the
equivalence checker. The attempts are listed below, with the setup WNS of
the stage's timing, whose worst path before the change is ``out_start`` at
+34.9 ps.

===  ===============================  =========================  ======  ========
No.  Groups                           Netlist change             Spares  Setup
===  ===============================  =========================  ======  ========
1    control groups at the centroid   exact functions and one    29      -411.2
     of all the unit's flip-flops     pin per gate, by gate
                                      count
2    as 1                             as 1, new logic reads      81      -669.5
                                      only nets of depth 4 or
                                      less
3    as 1                             as 1, reads no net deeper  37      -469.0
                                      than the one it replaces
4    as 1                             as 3, by arrival time      48      -676.5
5    control groups by the flip-flop  as 4                       48      -651.1
     of least slack
6    as 5                             as 1, pins ranked by       43      -385.1
                                      depth
7    as 5                             timing-steered, terms as   13      +34.9
                                      products of registers
===  ===============================  =========================  ======  ========

Attempts 1 to 5 ran on versions of the scripts that were not committed.
Attempt 6 is the stage of commit 502341b and attempt 7 that of commit a5887f8.
The setup figures are the stage's own timing, not sign-off's.

The first base put three control groups between the two halves of their
units, up to 8 um from their centroids in the coefficient channel, while the
16 ``error_count`` flip-flops stand in the input strip, 22 um away. Attempt 1
rebuilt the increment's hold term from the count's carry chain, whose end
arrives at 925 ps, and its new gates loaded ``_05315_``, a reset term on the
``out_start`` path driven by an INVxp33 with 40.7 ps of slack. That net
reached a slew of 867 ps. Attempts 2 to 4 kept the new logic off late nets,
but then rebuilt the descriptor checks from the new netlist, and the spares
for those came from groups 15 to 25 um away. Attempt 5 moved the control
groups into the region of each unit's flip-flop of least slack, which put
the snapshot core's group beside the counts in the input strip.

Attempt 7 is the stage as committed. The change is pushed back through gates
whose nets feed only changed points, and enters at the pin whose path keeps
the most slack. The increment's enable reaches every bit's hold and
increment term through one AO21 (``_22076_``), whose input A1 from the
descriptor checks (747.7 ps, 98.4 ps of slack) is now ANDed with the
complement of a product of the count's 16 register outputs. No netlist held
that product, so the script formed it from the register outputs that hold on
every pattern where the count must stop. The ``ID`` bit needs one AND with an
existing select term on a read data input. No net with under 60 ps of slack
takes a new load. The trial met setup and hold, and the base was frozen.

ECO 2
=====

The change came to three new functions and two moved base pins, mapped onto
13 spares. The spares used are listed below, with their distance from the
mean of the pins that they serve.

======================================  ===========  =============
Spare                                   Type         Distance (um)
======================================  ===========  =============
``spare_g04_nor2_2``                    NOR2xp33     13.77
``spare_snapshot_core_nor3_1``          NOR3xp33     3.11
``spare_g03_or2_1``                     OR2x2        3.70
``spare_g03_nor3_1``                    NOR3xp33     3.54
``spare_g03_nand3_1``                   NAND3xp33    5.99
``spare_snapshot_core_nor2_3``          NOR2xp33     0.81
``spare_snapshot_ring_nor2_3``          NOR2xp33     1.38
``spare_snapshot_ring_or2_1``           OR2x2        1.81
``spare_snapshot_ring_nor3_1``          NOR3xp33     4.83
``spare_snapshot_ring_nand3_1``         NAND3xp33    1.80
``spare_snapshot_core_or2_1``           OR2x2        3.00
``spare_g04_and2_1``                    AND2x2       15.14
``spare_regfile_and2_1``                AND2x2       7.38
======================================  ===========  =============

By type that is 3 NOR2, 3 NOR3, 3 OR2, 2 NAND3 and 2 AND2. Eleven serve the
count, from the two control groups in the input strip and the grid groups
``g03`` and ``g04`` above them, and one AND2 of the register file's group
serves the ``ID`` bit. The stage rerouted 38 nets: the 16 count register
outputs and the enable register output that the product reads, the five tie
nets that lost loads, 13 new nets and the three base nets whose pins moved
or that gained a load.

The worst paths through the change are listed below, from the stage's
timing on extracted wires.

==========================================  =========  ==========
Path                                        Check      Slack (ps)
==========================================  =========  ==========
``read_index`` to ``error_count[14]``       setup, SS  +65.8
``error_count[1]`` to ``error_count[3]``    hold, FF   +123.9
``ring_in_valid`` to ``out_data[8]``        setup, SS  +5,090.6
``ring_in_data[8]`` to ``out_data[8]``      hold, FF   +103.5
==========================================  =========  ==========

The count's setup path runs from ``u_desc_queue.read_index`` through the
descriptor checks and ``spare_g04_and2_1`` into the enable's AO21.

The count's register outputs now also drive the spares that form the
product, so the carry chain that ends at ``error_count[15]`` slowed as well.
Sign-off's slack of the base and ECO 2 is listed below, in ps. The worst
setup path moved to the count, ``error_count[0]`` to ``error_count[15]``,
at +38.2 ps against the count's +78.8 ps in the base.

================  ========  ========
Check             Base      ECO 2
================  ========  ========
Setup, func, SS   +56.5     +38.2
Hold, func, SS    +38.3     +38.3
Setup, func, FF   +373.6    +373.5
Hold, func, FF    +12.4     +12.4
Hold, shift, SS   +38.3     +38.3
Hold, shift, FF   +12.4     +12.4
================  ========  ========

ECO 2's sign-off with ``--record`` passed 28 checks, among them ``equiv``
against the patched RTL's synthesis, ``rtl``, ``bench`` (16 items, with the
error-limit run) and ``gatesim`` (24 items, every run on both final
netlists). Its goals held: no cell added, removed, moved or resized, and 40
nets rerouted. The two nets beyond the stage's 38 are neighbours whose vias
the router moved while it cleared the new pins. The ``frozen`` check kept
ports, pins, pin order, outline, placement, clock tree, base layers, M8 and
M9, and failed one item:

.. code-block:: text

   FAIL  frozen       9 of 10 items passed, 82 s
           fail layer/M1: 32 changes: _00459_ (VIA12 new at 3.051 57.699),
           _00460_ (VIA12 new at 3.213 57.663), _00461_ (VIA12 new at 4.347
           54.189), ... and 27 more

The item counts each VIA12, the V1 cut with its enclosures, as a change of
M1, while the specification lets V1 change. Every spare pin that the change
connects is on M1 and needs a V1 via on its new net, and the router moved the
vias of rerouted nets within their pins. The item stands in
``signoff/pending`` with a reason that starts with 'tool:', and
``checks/held_layers_check.py`` stands in: it reads the layer-by-layer
comparison below and fails when a layer outside M2 to M7 and V1 to V6 has
changed. It passed on ECO 2, and failed on the comparison of release 1.0's
GDS with ECO 1's, whose base layers and M1 changed, on a missing table and on
an unparsed line. With the row in place, ``make signoff OUTLINE=compact
ECO=2`` ends in SIGNOFF OPEN, and the release bars, which allow nothing open,
were not run for ECO 2.

The GDS files of the base and of ECO 2 differ in the layers below, from
``flow/gds_layer_diff.py`` (``changed_masks.txt``, a hand-off view). Every
base layer, M1 (including its pins), M8, M9 and the vias V7 and V8 are the
same, to the last shape.

=========  ==========  =====================
Layer      GDS number  Exclusive-or (um2)
=========  ==========  =====================
V1         21          0.048
M2         20          0.691
V2         25          0.064
M3         30          1.965
V3         35          0.033
M4         40          0.756
V4         45          0.020
M5         50          2.354
V5         55          0.007
M6         60          0.422
V6         65          0.002
M7         70          0.874
=========  ==========  =====================

The equivalence checker proved ECO 2's final netlist equal to its synthesis
and to its RTL (``make eco2-proofs OUTLINE=compact ECO=2``). The four mutants
of the change each failed the error-limit run, and the unchanged RTL passed
it (``make check-change-mutants OUTLINE=compact ECO=2``).

Own checks seen failing
=======================

Each new check of the project was run once on a bad input, and failed. The
lines below are from those runs.

.. code-block:: text

   spare check, one spare moved 4.4 um:
     FAIL  distance   largest 4.38 um from a group centre, at most 3.0 um
   spare check, one spare deleted:
     FAIL  groups_complete  34 groups of 18, short or over: regfile aoi22 none
   spare check, one unused spare's output connected:
     FAIL  open_outputs  1 outputs of unused spares connected: spare_g09_buf_1/Y
   spare check, group g12 left out of the table:
     FAIL  reach  largest distance 30.45 um to a group centre, at most 20.0 um
   density check, 40 cells more in the unroller:
     FAIL  unroller  81.378  89.748  411.3  629.4  2571  65.3%
   held-layers check, release 1.0's GDS against ECO 1's:
     held_layers_check: FAIL: held layers changed: Gate_drawing ..., M1_drawing ...
   change mutants, a fifth mutant that changes only white space:
     change_mutants: FAIL: 4 of 5 mutants caught, and the unchanged RTL passes

The spare check, the density check and the held-layers check also failed on
a missing database or table and on an unparsed line, and the mutant check on
a bench whose own RTL fails.

Hand-off timing at the ports
============================

The views' unit report gives ``out_start`` +34.9 ps in all three layouts,
and sign-off +61.7 ps (derivative), +59.0 ps (base) and +59.1 ps (ECO 2).
The 26.8 ps of the derivative were traced term by term: +5.2 ps from the
sign-off's own extraction, +11.8 ps from the register that each timer takes
as the output delay's reference (``u_unroller.group_last[4]`` against
``u_interp.g_lane[2].u_lane.total[22]``), and +9.8 ps from the sign-off's
timer taking that register's late arrival without reconvergence credit. The
Liberty arcs include the block's clock tree, so the bound for the top is
given in the integration notes, section 11, counted from the clock at the
receiving registers: +16.6 ps for ``out_start`` even from the earliest sink.
The views were left as they are.

DRC
===

Each sign-off run's DRC judges 36 of the die's 130 windows. Three draws on
each final layout had no judged marker. Their markers in the 16 rules that
stock blocks also break, which are not judged, are listed below.

=========================  ===========  ===========
Draw                       Base         ECO 2
=========================  ===========  ===========
1 (the sign-off run)       30,358       30,358
2 (``--seed 2``)           31,970       31,968
3 (``--seed 3``)           30,104       30,107
=========================  ===========  ===========

The draws can overlap, so they cover only a sample of each die.

Not run or open
===============

- The trial's slack comes from the stage's own timing on its extraction, as
  for every earlier stage. Sign-off judged the final layouts.
- The product that the count's change uses holds one more literal than the
  sixteen count bits, the output of ``u_enable_sync.stable``, because it
  holds on every pattern where the count must stop. The equivalence checker
  and sign-off's ``equiv`` and ``rtl`` checks prove the function, but the
  literal costs one spare input that a designer would leave out.
- The error-limit run shares one bench entry with the saturation run, since
  sign-off takes at most twelve. The reads taken during its bulk and burst
  of invalid descriptors check ``ERR_COUNT`` but not the ``STATUS`` flags,
  which are checked exactly after each step.
- The spares are the thinnest drives (xp33 and xp5), so a later change on a
  tight path has little drive to spend. ECO 2's new loads on the count's
  register outputs took the count's worst path from +78.8 ps to +38.2 ps.
- ECO 2 is not signed off: its frozen M1 item stands open as described
  above, and its release bars were not run.
- The router moved vias of two neighbouring nets, so 40 nets were rerouted
  where the stage changed 38.
