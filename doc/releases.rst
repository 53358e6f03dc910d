.. ============================================================================
.. releases.rst
.. Releases of Feldspar-FTI, their views and results
.. ============================================================================

=====================
Feldspar-FTI releases
=====================

1. Family
=========

Feldspar-FTI is hardened as the ASAP7 macro ``feldspar_fti``, with six SRAM
macros, and is placed four times in the acquisition ASIC. Seven designs of the
block have been released. Each release carries every design of the release
before it unchanged and adds one or two. The releases are listed below with
the run and commit that signed off each added design. Every run is recorded in
the runs record.

=======  ===============================  ======  ================  ========
Release  Design added                     Clock   Sign-off run      Commit
=======  ===============================  ======  ================  ========
1.0      Release 1.0                      941 ps  08, SIGNOFF PASS  45ce724
1.1      1.5 GHz grade                    666 ps  13, SIGNOFF PASS  6fdde30
1.2      Functional ECO 1                 941 ps  15, SIGNOFF PASS  aeb8d8d
1.3      Compact derivative               941 ps  17, SIGNOFF PASS  13e6352
1.4      Spare base                       941 ps  19, SIGNOFF PASS  62ac919
1.4      ECO 2 on the spare base          941 ps  19, SIGNOFF OPEN  29789e6
1.5      Functional ECO 3 on the grade    666 ps  21, SIGNOFF PASS  9f5cdbd
=======  ===============================  ======  ================  ========

Each release was then rebuilt from a clean checkout, every design
to the final DEF of its own sign-off run, and ``make signoff`` and the
release bars were run again for each design. The rebuilds are listed below.

===  ================  ======================================================
Run  Commit            Designs rebuilt and signed off again
===  ================  ======================================================
12   46f9c7b           Release 1.0, with the grade's gate-level item of run
                       11 still open
14   ffa653d           Release 1.0 and the 1.5 GHz grade
16   c3e46b5           Release 1.0, the 1.5 GHz grade and ECO 1
18   12ace50           Release 1.0, the 1.5 GHz grade and ECO 1
18   8ad4a53, 48d053d  The compact derivative at pass D, from an empty build
                       folder at 8ad4a53, signed off with its figures
                       recorded at 48d053d
20   2baae93           All six designs from one checkout, ECO 2 ending in
                       SIGNOFF OPEN on its frozen M1 item
22   c07bdbe           All seven designs from one checkout, ECO 3 among them,
                       ECO 2 still ending in SIGNOFF OPEN on its frozen M1
                       item
===  ================  ======================================================

2. Targets and results
======================

2.1 Targets
-----------

The designs share release 1.0's targets, which are listed below with the
check that measures each. ECO 1, the compact derivative, the spare base,
ECO 2 and ECO 3 add goals of their own, which are given in their release sections.

==========================================  ====================================  ==========================================
Target                                      Release 1.0                           Measured by
==========================================  ====================================  ==========================================
Core clock, SS 0.63 V 100 C, 5% OCV         941 ps                                Sign-off ``slack``
Hold at FF and SS                           Met                                   Sign-off ``slack``
Throughput                                  512 cycles per 512-word segment       Testbench, ``FIGURE segment_cycles``
Latency, first word read to first output    Constant, at most 11 cycles           Testbench, ``FIGURE latency_cycles``
Arithmetic                                  Bit-exact against the reference       Sign-off ``bench`` and ``gatesim``
                                            model
Minimum core reset                          40 cycles                             Feldspar-FTI specification, sections 8
                                                                                  and 16.6
Vt mix by cell count                        SLVT at most 35%, RVT at least 30%    ``checks/vt_report.py``
Outline and footprint                       Die at most 15,148.6 um2, frozen      Sign-off ``goals``, floorplan and
                                                                                  footprint checks
Static drop per rail                        At most 2%, with 4 and 9 mW macros    Sign-off ``ir``
Signal layers                               M1 to M7                              Sign-off ``routing``
Size                                        At most 40,000 cells                  Sign-off ``size``
DRC, LVS                                    No class beyond a stock block's       Sign-off ``drc`` and ``lvs``
Power at the workload                       None set                              Sign-off ``power``
==========================================  ====================================  ==========================================

The 1.5 GHz grade has its own clock of 666 ps, a minimum core reset of at
least 30 ns plus 4 cycles (56 cycles), and a static drop analysed with
5.7 mW for each 256x32 macro and 12.8 mW for each 256x128 macro. Its die,
macros and pins are release 1.0's. ECO 3 keeps the grade's targets.

2.2 Results
-----------

The figures of each design's sign-off run are listed below, those of release
1.0 from run 08, the grade from run 13, ECO 1 from run 15, the derivative from
run 17, the spare base and ECO 2 from run 19, and ECO 3 from run 21. Slack is
in ps, and the Vt
shares (SLVT, LVT, RVT) and the static drop (VDD, VSS) are in percent.

======================  ===============  ===============  ===============  ===============  ===============  ===============  ===============
Figure                  Release 1.0      1.5 GHz grade    ECO 1            Derivative       Spare base       ECO 2            ECO 3
======================  ===============  ===============  ===============  ===============  ===============  ===============  ===============
Setup slack, SS         +61.5            +22.2            +61.5            +56.6            +56.5            +38.2            +19.4
Hold slack, FF          +11.9            +12.3            +10.9            +12.4            +12.4            +12.4            +11.5
Hold slack, SS          +43.3            +39.1            +31.1            +38.3            +38.3            +38.3            +39.1
Cycles per segment      512              512              512              512              512              512              512
Latency, cycles         10               11               10               10               10               10               11
Bit-exact bench runs    11               11               12               12               12               12               12
Vt shares               0.1, 1.0, 98.9   1.3, 3.4, 95.4   0.1, 1.1, 98.8   0.2, 1.1, 98.7   0.2, 1.1, 98.8   0.2, 1.1, 98.8   1.3, 3.3, 95.4
Footprint               Core 159.732 x   Release 1.0's    Release 1.0's    Own goals        Derivative's     Derivative's     Release 1.0's
                        88.020 um, die   abstract, 239    abstract, 239    (section 6)      abstract         abstract         abstract, 239
                        15,148.6 um2     pins equal       pins equal                                                          pins equal
Static drop, estimate   0.79, 1.19       1.11, 1.68       0.79, 1.19       0.93, 1.53       0.92, 1.53       0.92, 1.53       1.11, 1.68
Signal layers           M2 to M7         M2 to M7         M2 to M7         M2 to M7         M2 to M7         M2 to M7         M2 to M7
Placed cells            20,371           20,595           20,745           20,609           21,221           21,221           20,985
DRC draws, no marker    8                5                3                3                3                3                3
LVS                     Clean            Clean            Clean            Clean            Clean            Clean            Clean
Power, mW, estimate     61.6             86.3             61.7             61.7             61.7             61.7             86.4
======================  ===============  ===============  ===============  ===============  ===============  ===============  ===============

Throughput and arithmetic were measured on the RTL and on the netlists of
every design. The twelfth bench run of ECO 1, the derivative and the spare
base is the saturation run, and the twelve entries of ECO 2 and ECO 3 hold
the saturation and error-limit runs. A DRC draw judges markers in a sample of
windows (section 10). The testbench applies core resets of 40 cycles to every
design, which is release 1.0's minimum and below the grade's.

Power and static drop rest on the SRAMs' typical-only views and the
specification's macro power, so they are estimates. The power figure is the
sum of the sign-off's instance table and the specification's macro power,
and the Feldspar-FTI integration notes, section 13, break it down by
component. The first plan estimated about 50,000 cells, which the design does
not reach at any tap count from 8 to 12. ``TAPS`` was set to 12, the nearest,
the planned size was corrected to the measured one, and no logic was added to
reach the old figure.

3. Release 1.0
==============

3.1 Status
----------

Release 1.0 runs at 941 ps and is signed off. ``make signoff`` from a clean
checkout of commit 45ce724 ended in SIGNOFF PASS with every own check
passing, and the release bars passed (run 08). Its RTL, outline, region
bounds and macro origins are frozen. Its scripts have changed since then only
where a setting became a variable whose default is release 1.0's value. Clean
checkouts of commits 46f9c7b and ffa653d rebuilt it to the same final DEF,
and ``make signoff`` and the release bars passed again there (runs 12 and
14).

3.2 Views
---------

The views of release 1.0 are built from a clean checkout by the targets in
the table.

===================================  ============================================
View                                 File or command
===================================  ============================================
GDS                                  ``build/be/views/feldspar_fti.gds``
LEF abstract                         ``build/be/views/feldspar_fti.lef``
Liberty, SS, TT and FF               ``build/be/views/feldspar_fti_{ss,tt,ff}.lib``
Netlist                              ``build/be/views/feldspar_fti.v``
SPEF, SS, TT and FF                  ``build/be/views/feldspar_fti_{ss,tt,ff}.spef``
SDC, func and shift modes            ``build/be/views/feldspar_fti_{func,shift}.sdc``
Worst path of every unit and class   ``build/be/views/{units,unit_paths,classes}.txt``
Vt report                            ``build/checks/vt_report.txt``
Make target                          ``make views``, ``make check-vt-final``
Sign-off                             ``make signoff``, SIGNOFF PASS
===================================  ============================================

.. figure:: layout.png

   Release 1.0's final layout (run 08), with the coefficient macros, the
   record macros and the interpolator from west to east.

The picture shows the placed cells and macros of the signed-off layout of run
08, drawn by ``flow/picture.tcl`` (``make picture``).

3.3 Weaknesses
--------------

- Six mutants of the drawn sets 2, 3 and 4 survive on release 1.0. Each is a
  lost reset or a load change that the minimum reset lengths hide. The
  arguments are in run 08.
- The bench applies core resets of 40 cycles. For release 1.0 this is the
  minimum, and the bench would pass with 4-cycle resets too.

4. Release 1.1, the 1.5 GHz grade
=================================

4.1 Status
----------

Release 1.1 carries two grades, each signed off. These are release 1.0
(941 ps), unchanged, and the 1.5 GHz grade (666 ps, 6.0 GS/s), which runs in
the same footprint for a second instrument of the family. Each grade's views have the
same file names in its own folder.

The grade is signed off. ``make signoff GRADE=1500`` ended in SIGNOFF PASS
with every own check passing, including the footprint check against release
1.0's abstract (run 13). Its first sign-off (run 11) had one open item. From a
random start state the core answered a ring request flop that the ring reset
had not cleared yet, because the bench's first reset of 40 cycles is 26.6 ns
at 666 ps. The grade's core now takes no ring request while the ring reset
pin is low. A clean checkout of the release rebuilt both grades to the final
DEFs of runs 08 and 13, and both passed sign-off and the release bars there
(run 14). ``make ci``, which covers both grades through their early sign-off
runs, passed in a fresh clone with an empty HOME.

Both grades are signed off at every check in both modes at SS, TT and FF, and
each passed its release bars. Their power and static drop are estimates.
Nothing stands in ``tb/pending`` or ``signoff/pending`` for either.

4.2 Views
---------

The grade's views are built by the targets in the table, with the file names
of release 1.0's.

===================================  =========================================================
View                                 File or command
===================================  =========================================================
GDS                                  ``build/g1500/be/views/feldspar_fti.gds``
LEF abstract                         ``build/g1500/be/views/feldspar_fti.lef``
Liberty, SS, TT and FF               ``build/g1500/be/views/feldspar_fti_{ss,tt,ff}.lib``
Netlist                              ``build/g1500/be/views/feldspar_fti.v``
SPEF, SS, TT and FF                  ``build/g1500/be/views/feldspar_fti_{ss,tt,ff}.spef``
SDC, func and shift modes            ``build/g1500/be/views/feldspar_fti_{func,shift}.sdc``
Worst path of every unit and class   ``build/g1500/be/views/{units,unit_paths,classes}.txt``
Vt report                            ``build/g1500/checks/vt_report.txt``
Make target                          ``make views GRADE=1500``, ``make check-vt-final GRADE=1500``
Sign-off                             ``make signoff GRADE=1500``, SIGNOFF PASS
===================================  =========================================================

.. figure:: layout_1500.png

   The 1.5 GHz grade in the release 1.0 footprint (run 14).

The picture shows the grade's final layout (run 14), drawn by
``flow/picture.tcl`` (``make picture GRADE=1500``), with the macros where
release 1.0 has them.

4.3 Weaknesses
--------------

- The bench applies core resets of 40 cycles, below the grade's minimum of
  56 cycles. The power-up case that this exposed is fixed, but no simulation
  without delays shows that a core reset alone shorter than 56 cycles fails.
- One mutant survives on the grade (29 of 30), the ring reset gate of the
  snapshot handshake stuck open. By the argument in run 13 no port-level test
  from the bench's zero start can tell it apart. It was not proved. The
  grade's mutants were run for the default draw only.
- The grade's core reset synchronizer has a falling-edge stage, so its first
  stage has half a cycle (333 ps) to resolve. That stage shifts in the scan
  chain within the cycle of its neighbour, which the scan check counts.
- The grade's worst setup (+22.2 ps) and hold (+12.3 ps) paths both end at
  the west input port registers, whose 425 ps input delay leaves a narrow
  window, so hold delay there costs setup slack (run 11).
- The ``ID`` register is the same in both grades, so the host cannot tell
  them apart over the ring. ECO 3 of release 1.5 adds a grade field
  (section 8).

5. Release 1.2, functional ECO 1
================================

5.1 Status
----------

Release 1.2 carries release 1.0 and the 1.5 GHz grade, both unchanged, and
functional ECO 1 on release 1.0 (Feldspar-FTI specification, section 17).
The ECO adds ``SAT_COUNT`` at 0x05 (saturated segments in bits 15:0, and
``SEG_COUNT`` of the same shadow copy in bits 31:16), the sticky ``STATUS``
bit 4 and ``ID`` 0x4654_020C. Its RTL, bench and model changes are patches in
``eco/1/``, which make applies to copies in ``build/eco1``. Its layout is a
scripted stage on release 1.0's final database, which make rebuilds first.
The stage adds 56 new flip-flops and 318 other cells next to the pins that
they connect, moves no start cell, and routes only the touched nets again
(run 15). The ECO applies to the 941 ps part only.

ECO 1 is signed off. ``make signoff ECO=1`` ended in SIGNOFF PASS with every
own check passing (run 15). Its stage started from release 1.0's final
database, rebuilt to the DEF of run 08, and kept every start cell in place,
with 374 cells added and none removed. A clean checkout of commit c3e46b5
rebuilt release 1.0, the grade and ECO 1 to the final DEFs of runs 08, 13 and
15, and ``make signoff`` and the release bars passed for all three there (run
16). ``make ci``, which covers release 1.0, the grade and ECO 1 through their
early sign-off runs, passed in a fresh clone with an empty HOME in 13.5
minutes.

5.2 Goals
---------

The ECO's own goals are listed below with the figures of run 15.

+------------------------------------------+--------------------------------+----------------------+
| Goal                                     | Measured                       | Measured by          |
+==========================================+================================+======================+
| Release 1.0's ports, pins, pin order,    | Unchanged but the 56 new flops | Sign-off ``frozen``  |
| outline, placement and clock tree        | on the tree                    |                      |
+------------------------------------------+--------------------------------+----------------------+
| Start cells moved                        | 0 of at most 0                 | Sign-off ``goals``   |
+------------------------------------------+--------------------------------+----------------------+
| Cells added                              | 374 of at most 500             | Sign-off ``goals``   |
+------------------------------------------+--------------------------------+----------------------+
| Cells removed                            | 0 of at most 50                | Sign-off ``goals``   |
+------------------------------------------+--------------------------------+----------------------+

5.3 Views
---------

The ECO's views are built by the targets in the table.

==========================  =====================================================================
View                        File or command
==========================  =====================================================================
GDS                         ``build/eco1/be/views/feldspar_fti.gds``
LEF abstract                ``build/eco1/be/views/feldspar_fti.lef``
Liberty, SS, TT and FF      ``build/eco1/be/views/feldspar_fti_{ss,tt,ff}.lib``
Netlist                     ``build/eco1/be/views/feldspar_fti.v``
SPEF, SS, TT and FF         ``build/eco1/be/views/feldspar_fti_{ss,tt,ff}.spef``
SDC, func and shift modes   ``build/eco1/be/views/feldspar_fti_{func,shift}.sdc``
Worst paths                 ``build/eco1/be/views/{units,unit_paths,classes}.txt``, and the new
                            logic's in ``build/eco1/be/eco1/eco1_new_paths.rpt``
Vt report                   ``build/eco1/checks/vt_report.txt``
Make target                 ``make views ECO=1``, ``make check-vt-final ECO=1``
Sign-off                    ``make signoff ECO=1``, SIGNOFF PASS
==========================  =====================================================================

.. figure:: layout_eco1.png

   ECO 1 on release 1.0's layout, the new cells in red (run 15).

The picture shows the ECO's final layout (run 15) with its 374 new cells in
red, drawn by ``flow/picture_marked.py`` (``make picture ECO=1``). The new
logic sits in the channel between the coefficient macros, beside the ring and
snapshot registers, and along the east side of the datapath, beside the
output stage.

5.4 Weaknesses
--------------

- Ten new cells stay LVT, on the saturation counter's carry chain, the new
  logic's worst path (+47.9 ps at SS in the stage's timing), because a swap
  must keep 47 ps.
- The copied cones repeat some logic that release 1.0 already has (a core
  reset term and part of a write decode), some tens of cells, because the
  internal nets of two syntheses cannot be matched by name.
- The ECO's synthesis keeps release 1.0's registers by a list. Without it,
  synthesis proved seven bits of ``u_unroller.first_word`` unneeded and
  dropped them, while release 1.0's layout keeps them.
- The bench reaches the set of ``STATUS`` bit 4 in its clearing cycle by
  trials that repeat until the copy falls on the clear, so that evidence rests
  on the fixed seed. A hand-made copy in which the clear of bit 4 is ignored
  failed the run, but not in the trial built for it.
- The pair at 0x05 shows no more clipped segments than segments only until
  ``SEG_COUNT`` first wraps. After that the difference holds modulo 2^16
  (Feldspar-FTI interface, section 5).
- A ring reset can lose a core flag that a capture took but the ring had not
  yet copied, as for the error flags of release 1.0.
- The chains grew, so the top must generate its scan patterns again from the
  ECO's netlist (Feldspar-FTI integration notes, section 10).

6. Release 1.3, the compact derivative
======================================

6.1 Status
----------

Release 1.3 carries release 1.0, the 1.5 GHz grade and ECO 1, all unchanged,
and the compact derivative (Feldspar-FTI specification, section 18). The
derivative is ECO 1's RTL laid out anew at 941 ps in a core of 124.416 x
88.020 um, a die 21.5% smaller at the same height, for a cost-reduced
four-channel ASIC whose channel column keeps release 1.0's pitch. Its outline
is derived in ``outlines/compact/`` by ``flow/region_area.tcl`` and
``flow/derive_outline.py`` (``make OUTLINE=compact outline-derive``). Its west
and east pins stand at release 1.0's places and its north pins in release
1.0's order.

The derivative is signed off. ``make signoff OUTLINE=compact`` ended in
SIGNOFF PASS with every own check passing, among them the floorplan check
with the derivative's limits and the pin check against release 1.0's abstract
(run 17). Its outline was derived from the cell area of release 1.0's and ECO
1's final layouts and has been frozen since its first full pass, with a core
of 124.416 x 88.020 um and a die of 11,887.5 um2. A clean checkout of commit
12ace50 rebuilt release 1.0, the grade and ECO 1 to the final DEFs of runs
08, 13 and 15, and ``make signoff`` and the release bars passed for all three
there. The derivative's final layout (pass D of run 17, at a placement
density of 0.64) was rebuilt from an empty build folder at commit 8ad4a53.
With its figures recorded (48d053d), ``make signoff OUTLINE=compact`` and its
release bars passed (run 18). ``make ci``, which covers all four designs
through their early sign-off runs, passed in a fresh clone of 48d053d with an
empty HOME in 12 minutes.

6.2 Goals
---------

The derivative's own goals are listed below with the figures of run 17.

+------------------------------------------+--------------------------------+----------------------+
| Goal                                     | Measured                       | Measured by          |
+==========================================+================================+======================+
| Die area                                 | 11,887.5 um2 of at most 12,400 | Sign-off ``goals``   |
+------------------------------------------+--------------------------------+----------------------+
| Core and die height                      | 88.020 and 92.340 um, at most  | Sign-off ``goals``   |
|                                          | 88.02 and 92.34                |                      |
+------------------------------------------+--------------------------------+----------------------+
| Core width, frozen at its first full     | 124.416 um, at least 124.416   | Sign-off ``goals``,  |
| pass                                     | and at most 124.416            | floorplan check      |
+------------------------------------------+--------------------------------+----------------------+
| Release 1.0's ports and pin order on     | Equal, 237 signal pins         | Sign-off ``frozen``, |
| each edge, west and east pins at release |                                | pin check            |
| 1.0's places                             |                                |                      |
+------------------------------------------+--------------------------------+----------------------+
| Aspect ratio about 1.45                  | 1.41                           | Floorplan check      |
+------------------------------------------+--------------------------------+----------------------+
| Local density by region at most 65%      | 63.7% at most (unroller)       | Density check        |
+------------------------------------------+--------------------------------+----------------------+

6.3 Views
---------

The derivative's views are built by the targets in the table.

==========================  ======================================================================
View                        File or command
==========================  ======================================================================
GDS                         ``build/compact/be/views/feldspar_fti.gds``
LEF abstract                ``build/compact/be/views/feldspar_fti.lef``
Liberty, SS, TT and FF      ``build/compact/be/views/feldspar_fti_{ss,tt,ff}.lib``
Netlist                     ``build/compact/be/views/feldspar_fti.v``
SPEF, SS, TT and FF         ``build/compact/be/views/feldspar_fti_{ss,tt,ff}.spef``
SDC, func and shift modes   ``build/compact/be/views/feldspar_fti_{func,shift}.sdc``
Worst paths                 ``build/compact/be/views/{units,unit_paths,classes}.txt``
Vt report                   ``build/compact/checks/vt_report.txt``
Make target                 ``make views OUTLINE=compact``, ``make check-vt-final OUTLINE=compact``
Sign-off                    ``make signoff OUTLINE=compact``, SIGNOFF PASS
==========================  ======================================================================

.. figure:: layout_compact.png

   The compact derivative (run 17), with the same macros and regions in a die
   35.3 um narrower.

The picture shows the derivative's final layout (run 17), drawn by
``flow/picture.tcl`` (``make picture OUTLINE=compact``). It is drawn 640
pixels wide like release 1.0's, so its scale is 1.27 times larger.

6.4 Weaknesses
--------------

- The regions were sized for a local density of at most 65%, and every
  region ends below it (63.7% at most) because placement targets 64% and
  leaves a point to the clock tree and repair. Since release 1.4 the density
  check holds the final layout to the limit (run 19).
- The core is at its least width of 124.416 um, which the VSS pads at
  x = 120 um set, so the aspect ratio is 1.41 against the derivative's own
  target of about 1.45, and utilization at the floorplan is 69.6% against
  about 67% planned.
- The derivative's fresh synthesis drops seven bits of
  ``u_unroller.first_word`` that ECO 1's keeps by list. The sign-off
  equivalence and RTL checks pass on it.
- The derivative's mutants and coverage are ECO 1's, because its RTL and
  bench are the same, and CI runs only its flow, floorplan checks and early
  sign-off run.
- The footprint is new, so the top takes a new LEF, and the derivative is
  not a drop-in for release 1.0 or ECO 1 (Feldspar-FTI integration notes,
  section 11).

7. Release 1.4, the spare base and ECO 2
========================================

7.1 Status
----------

Release 1.4 carries release 1.0, the 1.5 GHz grade, ECO 1 and the compact
derivative, all unchanged, and two layouts of the derivative (Feldspar-FTI
specification, section 19). The spare base is a scripted stage
(``flow/spare_base.tcl``) on the derivative's final database. It adds 28 grid
groups and 6 control groups of 18 RVT spare cells, each tied low, and routes
only their tie nets. Its final layout is the one that goes to the base masks.
ECO 2 makes ``ERR_COUNT`` hold at 0xFFFF and reads ``ID`` 0x4654_030C. Its
RTL and bench changes are patches in ``eco/2/`` on top of ECO 1's. Its layout
is computed from the base's netlist and the ECO's synthesis by
``flow/spare_eco.py``, mapped onto 13 spares and reconnected in metal by
``flow/metal_eco.tcl``, which moves, adds and removes no cell (run 19).

The spare base is signed off. ``make signoff OUTLINE=compact BASE=spares``
ended in SIGNOFF PASS with every own check passing, among them the spare
check and the density check, and its release bars passed (run 19). It adds
612 spare cells in 34 groups to the derivative's final layout, moves, resizes
and removes no start cell, and leaves the clock tree as it was. It was frozen
once ECO 2's trial on it met setup and hold in both modes.

ECO 2 is not signed off. Its sign-off passes every check but one item of
``frozen``. The comparison of M1 counts each V1 via, whose cut carries an M1
enclosure, as a change of M1, and a spare's M1 pin can take a new net only
through a new V1 via. The item stands in ``signoff/pending`` with a reason
that starts with 'tool:', and ``checks/held_layers_check.py`` stands in for
it. The two GDS files differ only in M2 to M7 and V1 to V6, so the M1, M8, M9
and base-layer masks are the base's. ``make signoff OUTLINE=compact ECO=2``
ends in SIGNOFF OPEN with every own check passing, among them the mutants of
the change. Its release bars, which allow nothing open, were not run in run
19. The item was tried again with version 1.6d of the sign-off command in
runs 20, 22 and 23 and found the same 32 vias each time.

Release 1.4 was rebuilt and signed off from one clean checkout of commit
2baae93 on a new machine with an empty build folder (run 20). ``make
release-views`` rebuilt all six designs to the final DEFs of runs 08, 13, 15,
17 and 19. ``make release-signoff`` passed ``make signoff`` and the release
bars for release 1.0, the grade, ECO 1, the derivative and the spare base,
each with every own check passing. ECO 2 ended in SIGNOFF OPEN with every own
check passing, and its release bars in SIGNOFF FAIL on the M1 item alone.
``make ci``, which covers all six designs through their early sign-off runs,
passed in a fresh clone of the same commit with an empty HOME, with 28 steps
passed and none failed in 16 minutes.

7.2 Goals
---------

The goals of the two layouts are listed below with the figures of run 19.
Both also keep the derivative's goals of section 6.2 and its LEF abstract.

+--------------------------------------+------------------+--------------------------+--------------------+
| Goal                                 | Spare base       | ECO 2                    | Measured by        |
+======================================+==================+==========================+====================+
| Cells added, at most 3% of the       | 612 of at most   |                          | Sign-off ``goals`` |
| derivative's placed cells            | 618              |                          |                    |
+--------------------------------------+------------------+--------------------------+--------------------+
| Cell area added, at most 1.5% of the | 42.1 um2, 1.22%  |                          | Stage figures (run |
| derivative's                         |                  |                          | 19)                |
+--------------------------------------+------------------+--------------------------+--------------------+
| Start cells moved, removed or        | 0, 0, 0, tree    |                          | Sign-off           |
| resized, and the clock tree          | unchanged        |                          | ``frozen`` and     |
|                                      |                  |                          | ``goals``          |
+--------------------------------------+------------------+--------------------------+--------------------+
| Local density by region at most 65%  | 64.5% at most    | 64.5% at most (unroller) | Density check      |
|                                      | (unroller)       |                          |                    |
+--------------------------------------+------------------+--------------------------+--------------------+
| Groups complete, spares within 3 um  | 34 groups, 2.88  | 13 spares used, the rest | Spare check        |
| of their centre, every cell within   | um, 18.92 um     | tied                     |                    |
| 20 um of one                         |                  |                          |                    |
+--------------------------------------+------------------+--------------------------+--------------------+
| Cells added, removed, moved or       |                  | 0, 0, 0, 0               | Sign-off ``goals`` |
| resized                              |                  |                          |                    |
+--------------------------------------+------------------+--------------------------+--------------------+
| Base layers, ports, pins, pin order, |                  | Unchanged                | Sign-off           |
| outline, placement and clock tree of |                  |                          | ``frozen``         |
| the base                             |                  |                          |                    |
+--------------------------------------+------------------+--------------------------+--------------------+
| M1, M8 and M9 held                   |                  | M8 and M9 unchanged, M1  | Sign-off           |
|                                      |                  | mask unchanged, the M1   | ``frozen``,        |
|                                      |                  | item open (tool, it      | held-layers check  |
|                                      |                  | counts V1 vias)          |                    |
+--------------------------------------+------------------+--------------------------+--------------------+

7.3 Views
---------

The views of both layouts are built by the targets in the table. The make
targets ``release-views`` and ``release-signoff`` build and sign off the
designs one after another, with the release bars of each, and did so for the
six designs of release 1.4 in run 20 and for the seven of release 1.5 in
run 22.

+----------------------+-----------------------------------------------------------------+-----------------------------------------------------------------+
| View                 | Spare base                                                      | ECO 2                                                           |
+======================+=================================================================+=================================================================+
| GDS                  | ``build/compact/base/be/views/feldspar_fti.gds``                | ``build/compact/eco2/be/views/feldspar_fti.gds``                |
+----------------------+-----------------------------------------------------------------+-----------------------------------------------------------------+
| LEF abstract, equal  | ``build/compact/base/be/views/feldspar_fti.lef``                | ``build/compact/eco2/be/views/feldspar_fti.lef``                |
| to the derivative's  |                                                                 |                                                                 |
+----------------------+-----------------------------------------------------------------+-----------------------------------------------------------------+
| Liberty, SS, TT and  | ``build/compact/base/be/views/feldspar_fti_{ss,tt,ff}.lib``     | ``build/compact/eco2/be/views/feldspar_fti_{ss,tt,ff}.lib``     |
| FF                   |                                                                 |                                                                 |
+----------------------+-----------------------------------------------------------------+-----------------------------------------------------------------+
| Netlist              | ``build/compact/base/be/views/feldspar_fti.v``                  | ``build/compact/eco2/be/views/feldspar_fti.v``                  |
+----------------------+-----------------------------------------------------------------+-----------------------------------------------------------------+
| SPEF, SS, TT and FF  | ``build/compact/base/be/views/feldspar_fti_{ss,tt,ff}.spef``    | ``build/compact/eco2/be/views/feldspar_fti_{ss,tt,ff}.spef``    |
+----------------------+-----------------------------------------------------------------+-----------------------------------------------------------------+
| SDC, func and shift  | ``build/compact/base/be/views/feldspar_fti_{func,shift}.sdc``   | ``build/compact/eco2/be/views/feldspar_fti_{func,shift}.sdc``   |
| modes                |                                                                 |                                                                 |
+----------------------+-----------------------------------------------------------------+-----------------------------------------------------------------+
| Worst paths          | ``build/compact/base/be/views/{units,unit_paths,classes}.txt``  | ``build/compact/eco2/be/views/{units,unit_paths,classes}.txt``, |
|                      |                                                                 | and through the change in                                       |
|                      |                                                                 | ``build/compact/eco2/be/eco2/eco2_paths.rpt``                   |
+----------------------+-----------------------------------------------------------------+-----------------------------------------------------------------+
| Vt report            | ``build/compact/base/checks/vt_report.txt``                     | ``build/compact/eco2/checks/vt_report.txt``                     |
+----------------------+-----------------------------------------------------------------+-----------------------------------------------------------------+
| Changed mask layers  |                                                                 | ``build/compact/eco2/be/views/changed_masks.txt``               |
+----------------------+-----------------------------------------------------------------+-----------------------------------------------------------------+
| Make target          | ``make views OUTLINE=compact BASE=spares``, ``make              | ``make views OUTLINE=compact ECO=2``, ``make check-vt-final     |
|                      | check-vt-final OUTLINE=compact BASE=spares``                    | OUTLINE=compact ECO=2``                                         |
+----------------------+-----------------------------------------------------------------+-----------------------------------------------------------------+
| Sign-off             | ``make signoff OUTLINE=compact BASE=spares``, SIGNOFF PASS      | ``make signoff OUTLINE=compact ECO=2``, SIGNOFF OPEN on the     |
|                      |                                                                 | frozen M1 item (tool)                                           |
+----------------------+-----------------------------------------------------------------+-----------------------------------------------------------------+

.. figure:: layout_spares.png

   The spare base with ECO 2 (run 19), with the 34 spare groups in yellow and
   the 13 spares that ECO 2 uses in red.

The picture shows the final layout of ECO 2 (run 19), whose cells stand where
the base's do, with every spare in yellow and the 13 that ECO 2 uses in red,
drawn by ``flow/picture_marked.py`` (``make picture OUTLINE=compact ECO=2``).
The used spares sit beside the error count in the input strip, west, and one
by the register file in the coefficient channel.

7.4 Weaknesses
--------------

- ECO 2's frozen M1 item is open (section 7.1), so ECO 2 is not signed off.
- The spares are the thinnest drives (xp33 and xp5). ECO 2's new loads on
  the error count's register outputs took the count's worst path from
  +78.8 ps to +38.2 ps at SS, now the block's worst setup path.
- The product that ECO 2's count change uses holds one more register output
  than the sixteen count bits (``u_enable_sync.stable``), because it holds on
  every pattern where the count must stop. The equivalence checker and
  sign-off prove the function, but it takes one more spare input.
- The router moved vias of two neighbouring nets besides the 38 that the
  stage rerouted, and one data net beside a group in the base stage.
- The error-limit run shares a bench entry with the saturation run, since
  sign-off takes at most twelve runs. Its reads during the bulk of invalid
  descriptors check ``ERR_COUNT`` but not the ``STATUS`` flags, which are
  checked exactly after each step.
- The groups hold no flip-flop, so a later change that needs a register is a
  base-layer ECO (Feldspar-FTI integration notes, section 12).

8. Release 1.5, functional ECO 3
================================

8.1 Status
----------

Release 1.5 carries the six designs of release 1.4, all unchanged, and
functional ECO 3 on the 1.5 GHz grade (Feldspar-FTI specification, section
20). ECO 3 gives the grade ECO 1's ``SAT_COUNT`` at 0x05 and ``STATUS`` bit 4,
ECO 2's ``ERR_COUNT`` that holds at 0xFFFF, and ``ID`` 0x4654_130C, whose
bits 15:12 hold the grade. Its RTL change is ``eco/3/rtl.patch`` on the
grade's patched RTL, and its bench is the locked bench with ECO 1's, ECO 2's
and ECO 3's bench patches, the last of which changes only the expected
``ID``. Its layout is a scripted stage (``flow/functional_eco.tcl``) on the
grade's final database, which make rebuilds first to the DEF of run 13. The
netlist change (``flow/eco_netlist.py --change 3``) adds 61 flip-flops, 198
cells of their cones, 91 terms at the changed points and 7 buffers on start
nets under 30 ps of slack, and the repair adds 33 cells. No start cell is
moved, resized or removed, and the stage routes 637 nets again, which
sign-off counts as 681 because the router also moved vias of neighbouring
nets (run 21).

ECO 3 is signed off. ``make signoff GRADE=1500 ECO=3`` at commit 9f5cdbd
ended in SIGNOFF PASS with every own check passing, among them the footprint
check against release 1.0's abstract and the check of the change's mutants,
six of six caught (run 21). Five netlists were built and three of them placed
and routed, and the fifth is released. Its trial gave +10.1 ps of setup at SS
and +18.6 ps of hold at FF through the new cells, and sign-off gives +19.4 ps
and +11.5 ps on the final layout. Run 22 rebuilt all seven designs from a
clean checkout of c07bdbe to their final DEFs, ECO 3 to that of run 21
(e69f3540), and ECO 3 passed ``make signoff`` and its release bars there.

8.2 Goals
---------

The ECO's own goals are listed below with the figures of run 21.

+------------------------------------------+--------------------------------+----------------------+
| Goal                                     | Measured                       | Measured by          |
+==========================================+================================+======================+
| The grade's ports, pins, pin order,      | Unchanged but the 61 new flops | Sign-off ``frozen``  |
| outline, placement and clock tree        | on the tree                    |                      |
+------------------------------------------+--------------------------------+----------------------+
| Start cells moved                        | 0 of at most 0                 | Sign-off ``goals``   |
+------------------------------------------+--------------------------------+----------------------+
| Cells added                              | 390 of at most 800             | Sign-off ``goals``   |
+------------------------------------------+--------------------------------+----------------------+
| Cells removed                            | 0 of at most 50                | Sign-off ``goals``   |
+------------------------------------------+--------------------------------+----------------------+
| Cells resized                            | 0 of at most 50                | Sign-off ``goals``   |
+------------------------------------------+--------------------------------+----------------------+
| Footprint equal to release 1.0's         | 164.052 x 92.34 um, 239 pins   | Footprint check      |
| abstract                                 | equal                          |                      |
+------------------------------------------+--------------------------------+----------------------+
| Vt mix by cell count, SLVT at most 35%   | SLVT 1.3%, LVT 3.3%, RVT 95.4% | Vt report            |
| and RVT at least 30%                     |                                |                      |
+------------------------------------------+--------------------------------+----------------------+
| Static drop at most 2% per rail          | VDD 1.11%, VSS 1.68%           | Sign-off ``ir``      |
|                                          | (estimate)                     |                      |
+------------------------------------------+--------------------------------+----------------------+

8.3 Views
---------

The ECO's views are built by the targets in the table.

==========================  =====================================================================
View                        File or command
==========================  =====================================================================
GDS                         ``build/g1500/eco3/be/views/feldspar_fti.gds``
LEF abstract                ``build/g1500/eco3/be/views/feldspar_fti.lef``, equal to release 1.0's
Liberty, SS, TT and FF      ``build/g1500/eco3/be/views/feldspar_fti_{ss,tt,ff}.lib``
Netlist                     ``build/g1500/eco3/be/views/feldspar_fti.v``
SPEF, SS, TT and FF         ``build/g1500/eco3/be/views/feldspar_fti_{ss,tt,ff}.spef``
SDC, func and shift modes   ``build/g1500/eco3/be/views/feldspar_fti_{func,shift}.sdc``
Pictures                    ``build/g1500/eco3/be/views/feldspar_fti.png``, and the new cells
                            marked in ``build/g1500/eco3/be/views/feldspar_fti_eco3.png``
Worst paths                 ``build/g1500/eco3/be/views/{units,unit_paths,classes}.txt``, and the
                            new logic's in ``build/g1500/eco3/be/eco3/eco3_new_paths.rpt``
Stage figures               ``build/g1500/eco3/be/eco3/eco3_figures.txt``, the trial in
                            ``eco3_trial.txt`` and the chains in ``eco3_chains.txt`` beside it
Vt report                   ``build/g1500/eco3/checks/vt_report.txt``
Make target                 ``make views GRADE=1500 ECO=3``, and
                            ``make check-vt-final GRADE=1500 ECO=3``
Sign-off                    ``make signoff GRADE=1500 ECO=3``, SIGNOFF PASS
==========================  =====================================================================

.. figure:: layout_eco3.png

   ECO 3 on the 1.5 GHz grade's layout, the new cells in red (run 21).

The picture shows the ECO's final layout (run 21) with its 390 new cells in
red, drawn by ``flow/picture_marked.py`` (``make picture GRADE=1500 ECO=3``).
Most of the new logic sits in the channel between the coefficient macros,
beside the ring and snapshot registers. The rest lies along the north and
east edges of the interpolator, the east group beside the output stage.

8.4 Weaknesses
--------------

- The ECO's path from ``read_left[4]`` to ``error_count[5]``, through the
  buffer on a tapped net and the copied gate of the hold, is now the worst
  setup path of the grade's layout, at +19.4 ps at sign-off against the
  grade's +22.2 ps. The stage's timer reads it at +10.1 ps (run 21).
- The trial's slack comes from the stage's own timing, as for every earlier
  stage, and tries 1 and 3 have no trial figure. Sign-off judged the final
  layout.
- The bench applies core resets of 40 cycles, below the grade's minimum of
  56, as for the grade.
- The saturation count keeps the structure that synthesis built at 666 ps, a
  ripple of OR gates with SLVT cells (+15.9 ps from ``saturated_count[0]`` to
  ``saturated_count[13]`` at the stage in try 4). No faster structure was
  needed.
- The D input of the ``full`` register and the count's hold are built by the
  netlist script and not copied from the synthesis. The proofs cover both.
- The chains grew, so the top must generate its scan patterns again from the
  ECO's netlist (Feldspar-FTI integration notes, section 14).

9. Build targets
================

The project needs the installed ``signoff`` command, which is its sign-off,
together with the synthesis, layout, simulation and equivalence tools named
in ``tools/README.rst``, OpenROAD, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in ``$FLOW_HOME``. Everything that names those tools or
holds their own options is kept in ``tools/``. The make targets and settings
are listed below.

+--------------------------------------+------------------------------------------------------------------------+
| Command or setting                   | What it does                                                           |
+======================================+========================================================================+
| ``make``                             | The whole flow from RTL to the hand-off views                          |
+--------------------------------------+------------------------------------------------------------------------+
| ``make views``                       | GDS, LEF abstract, Liberty for SS, TT and FF, netlist, SPEF and the    |
|                                      | SDC of each mode, in ``build/be/views``                                |
+--------------------------------------+------------------------------------------------------------------------+
| ``make signoff``                     | The whole flow, the sign-off command on every check, and the project's |
|                                      | own checks                                                             |
+--------------------------------------+------------------------------------------------------------------------+
| ``make release-views``               | The hand-off views of all seven designs, one after another (release    |
|                                      | 1.0, the 1.5 GHz grade, ECO 1, the compact derivative, its spare base, |
|                                      | ECO 2 and ECO 3)                                                       |
+--------------------------------------+------------------------------------------------------------------------+
| ``make release-signoff``             | For each of the seven designs in turn, ``make signoff`` and then the   |
|                                      | release bars (``make release-bars`` with the design's settings). The   |
|                                      | last line counts the designs that passed both.                         |
+--------------------------------------+------------------------------------------------------------------------+
| ``make release-bars``                | The release bars of one design, in a folder of their own               |
+--------------------------------------+------------------------------------------------------------------------+
| ``make ci``                          | The test command and what CI runs, for each of the seven designs in    |
|                                      | turn                                                                   |
+--------------------------------------+------------------------------------------------------------------------+
| ``GRADE=1500``                       | Added to any target, builds the 1.5 GHz grade in ``build/g1500``, from |
|                                      | a copy of the RTL with ``grades/1500/rtl.patch`` applied               |
+--------------------------------------+------------------------------------------------------------------------+
| ``make check-footprint GRADE=1500``  | Compares the grade's LEF abstract with release 1.0's                   |
+--------------------------------------+------------------------------------------------------------------------+
| ``ECO=1``                            | Added to any target, builds functional ECO 1 in ``build/eco1``, with   |
|                                      | the patched RTL and bench, the ECO synthesis, the netlist change       |
|                                      | (proved by ``make eco-proofs ECO=1``), the ECO stage on release 1.0's  |
|                                      | final database (``make eco1 ECO=1``), views and checks                 |
+--------------------------------------+------------------------------------------------------------------------+
| ``OUTLINE=compact``                  | Added to any target, builds the compact derivative in                  |
|                                      | ``build/compact`` from ECO 1's patched RTL and bench, with its own     |
|                                      | outline, through every stage, views and checks. ``make check-floorplan |
|                                      | OUTLINE=compact`` also runs the pin check against release 1.0's        |
|                                      | abstract.                                                              |
+--------------------------------------+------------------------------------------------------------------------+
| ``OUTLINE=compact BASE=spares``      | Added to any target, builds the spare base in ``build/compact/base``   |
|                                      | on the derivative's final database, its views and checks               |
|                                      | (``check-spares``, ``check-density``)                                  |
+--------------------------------------+------------------------------------------------------------------------+
| ``OUTLINE=compact ECO=2``            | Added to any target, builds ECO 2 in ``build/compact/eco2``, with the  |
|                                      | patched RTL and bench, the synthesis like the derivative's, the        |
|                                      | netlist change (proved by ``make eco2-proofs``), the metal-only stage  |
|                                      | on the base's final database (``make eco2``), views with the changed   |
|                                      | mask layers, and checks (``check-held-layers``,                        |
|                                      | ``check-change-mutants``)                                              |
+--------------------------------------+------------------------------------------------------------------------+
| ``GRADE=1500 ECO=3``                 | Added to any target, builds functional ECO 3 in ``build/g1500/eco3``,  |
|                                      | with the patched RTL and bench, the synthesis like the grade's, the    |
|                                      | netlist change (proved by ``make eco3-proofs``), the ECO stage on the  |
|                                      | grade's final database (``make eco3``), views and checks               |
|                                      | (``check-footprint``, ``check-change-mutants``)                        |
+--------------------------------------+------------------------------------------------------------------------+

Stages rerun only when the content of their inputs changes. ``build/`` holds
all results and is never committed.

``make ci`` runs the following steps for each design:

- Release 1.0, the 1.5 GHz grade and ECO 1 run the function sign-off (lock,
  design, bench, coverage, mutants), the reference model's hand-computed
  cases, the flow through global placement with scan stitching, equivalence
  of that netlist with the RTL, the floorplan and reset checks, and the early
  sign-off run.
- For ECO 1 the flow step is the proofs of the ECO netlist and the ECO stage
  on release 1.0's rebuilt layout, and the floorplan check and early run take
  the ECO's database.
- The compact derivative runs only the flow, the floorplan and pin checks and
  the early run, since its RTL and bench are ECO 1's.
- The spare base runs its stage and early run.
- ECO 2 runs the function sign-off, the model cases and the change's mutants,
  then its proofs, stage and early run.
- ECO 3 runs the same steps as ECO 2, with its stage on the grade's rebuilt
  layout.

In run 23 ``.ci/run`` passed in a fresh clone of commit d8ef04d with an empty
HOME, with 33 steps passed and none failed in 33 min 1 s.

10. Weaknesses of every design
==============================

The points below hold for every design of the family.

- Power and the static drop rest on the SRAMs' typical-only views and the
  specification's macro power, so both are estimates.
- Each DRC run judges 36 of the die's 170 windows. Eight draws on release
  1.0, five on the grade's final layout and three on each later design had no
  judged marker, but their windows can overlap, so together they cover only
  a sample of each die.
- The crossings check is structural. Data stability under the handshakes is
  shown only by the bench.
- An invalid descriptor produces no output, so the four channels must see
  the same valid descriptors for the downstream merge to stay paired
  (Feldspar-FTI integration notes, section 6).
- The specification does not say which bank the first valid segment after a
  core reset uses, so the bench's count of record macro enables accepts
  either.
- In the test-mode run the outputs are not judged while ``test_mode`` is
  high, because the macros are disabled and their outputs are undefined.

The SDC sets no slew limit on clock paths, so no own clock-slew check is
needed. Flat timing across a hierarchy does not apply inside the block,
because it is hardened as one level. A top that times it flat may read hold
a few ps worse than the block's own sign-off, and the Feldspar-FTI
integration notes, section 8, give that margin against each design's hold
slack.
