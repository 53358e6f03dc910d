.. ============================================================================
.. integration.rst
.. Notes for placing Feldspar-FTI in the acquisition ASIC
.. ============================================================================

=================================
Feldspar-FTI integration notes
=================================

1. Block
========

Feldspar-FTI is hardened as the flat macro ``feldspar_fti`` and placed four
times in the acquisition ASIC, one instance per input channel. Each
instance sits in its channel's data flow between the acquisition memory
controller and the averaging and decimation block. The ports, registers and
ring are specified in the Feldspar-FTI interface, and the design, timing and
floorplan in the Feldspar-FTI specification. Every figure of the delivered
views (size, timing, power, Vt shares) is taken from the runs record, which
names the run that produced it. Sections 1 to 8 describe release 1.0,
section 9 what differs in the 1.5 GHz grade, section 10 what functional ECO 1
changes in release 1.2, section 11 the compact derivative of release 1.3,
section 12 its spare base and metal-only ECO 2 in release 1.4, section 13 the
power of every design by component, and section 14 functional ECO 3 on the
1.5 GHz grade in release 1.5.

2. Pins and placement
=====================

The pins are grouped by edge as below. Their exact positions are in the LEF
abstract.

=========  ==================================================================
Edge       Pins
=========  ==================================================================
West       ``desc_*`` and ``seg_*``, facing the memory controller
East       ``out_*``, facing the averaging and decimation block
North      ``ring_*``, ``ring_clk`` and ``ring_rst_n`` above the coefficient
           block, then ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
           ``scan_in`` and ``scan_out`` above the datapath
=========  ==================================================================

Each instance is placed in R0, so that its west edge faces the memory
controller, with its die origin on the ASIC's bump grid as the specification,
section 12.2, assumes. The block routes signals on M2 to M7 and uses M8 and M9
for its power mesh, with its supply pins on M9. The top must keep its own
wires off M8 and M9 over the block.

3. Clocks
=========

``clk`` runs at 941 ps and ``ring_clk`` at 10 ns, with no phase relation
between them. In scan shift both run at 10 ns. The Liberty views give the
clock insertion delay of each clock pin, and the top balances its tree to
them. The ring ports have 4 ns in and 4 ns out against ``ring_clk``, so one
instance's ``ring_out_*`` can drive the next instance's ``ring_in_*``
directly.

4. Resets and enable
====================

Both resets are active low and asynchronous at the pins. At power-up the top
must:

1. start both clocks,
2. hold ``rst_n`` low for at least 40 ``clk`` cycles (37.6 ns) and
   ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, with both low together
   for at least 4 ``ring_clk`` cycles (40 ns) before either is released,
3. release both resets and load the coefficient table (section 5),
4. set ``CTRL.enable``, after which ``desc_ready`` rises and the memory
   controller can send descriptors.

The minimum of ``rst_n`` covers the ring side of the crossing handshakes, so
every core reset must last at least 40 ``clk`` cycles, not only the first. A
core reset later in operation discards every accepted descriptor and word.
The memory controller must then abandon its outstanding segments for that
channel and resume with a new descriptor, so its channel is best reset
together with ``rst_n``. A ring reset clears ``CTRL.enable``, which must be
written again. After a scan test the SRAM contents are undefined, so both
resets are applied as in step 2 and the coefficients loaded again. The coefficient table
survives every functional reset.

5. Coefficient loading
======================

The table holds ``TAPS`` 12-bit coefficients (Q1.10) for each of 256 phases,
and every instance is loaded over the ring. For each phase the host writes
the taps into ``COEF_DATA0`` onwards, writes the phase into ``COEF_CMD`` with
bit 8 clear, and reads ``STATUS`` until busy is clear. With ``TAPS`` = 12 that
is six data writes, one command and a wait for busy, so a full table takes
about 38 us per instance. Writes made while busy are refused and
flagged in ``STATUS.refused``, which the host should check once after loading.
The table can be read back with bit 8 of ``COEF_CMD`` set.

6. Output alignment
===================

The four channel outputs merge sample-aligned downstream. Every instance has
the same latency, 10 cycles from the first read of a segment's record to its
first output group, and that read follows from the transfers at the instance's
own ports. Segments presented to the four instances in the same cycles
therefore leave in the same cycles.

An invalid descriptor produces no output at all, so the four instances must
receive the same valid descriptors. A descriptor field that differs between
channels, such as a pointer near 4L, must never make it valid in one channel
and invalid in another. The merge downstream must pair the segments of the
four channels by ``out_start``. A channel that drops an invalid segment
outputs one segment fewer than the others, and its ``ERR_COUNT`` and the
error bits of its ``STATUS`` show it.

7. Power and test
=================

The static drop limit of 2% per rail covers the drop from the bumps to the
cell rails. The drop in the package and in the ASIC above the bumps is the top
level's own share. Each instance has nine scan chains, chains 0 to 7 on
``clk`` and chain 8 on ``ring_clk``, which invert at every flop. Their lengths
are in the runs record. ``scan_out`` is timed in shift mode only, so the top
level must read it only while ``test_mode`` and ``scan_en`` are high.

8. Hand-off views
=================

The Makefile builds the views below from a clean checkout. ``make views``
writes all but the Vt report into ``build/be/views``, and ``make
check-vt-final`` writes the Vt report to ``build/checks/vt_report.txt``.

=========  ==============================  ==========================================
View       File                            Content
=========  ==============================  ==========================================
GDS        ``feldspar_fti.gds``            Merged layout of the standard cells. The
                                           SRAM macros are references to cells
                                           without layout, because the kit supplies
                                           none.
LEF        ``feldspar_fti.lef``            Abstract with pins and obstructions for
                                           the top's router
Liberty    ``feldspar_fti_ss.lib``,        Timing view for each corner, each written
           ``feldspar_fti_tt.lib``,        in a session of its own from the
           ``feldspar_fti_ff.lib``         functional constraints without driving
                                           cells
Netlist    ``feldspar_fti.v``              Final Verilog netlist, scan chains
                                           stitched
SPEF       ``feldspar_fti_ss.spef``,       Parasitics of the final layout for each
           ``feldspar_fti_tt.spef``,       corner
           ``feldspar_fti_ff.spef``
SDC        ``feldspar_fti_func.sdc``       Constraints of the func mode as signed
                                           off (``test_mode`` and ``scan_en`` at 0,
                                           ``clk`` at 941 ps)
SDC        ``feldspar_fti_shift.sdc``      Constraints of the shift mode as signed
                                           off (``test_mode`` and ``scan_en`` at 1,
                                           both clocks at 10 ns), for the top's
                                           timing of the scan chains
Vt report  ``vt_report.txt``               Vt shares by cell count and by area
Paths      ``units.txt``,                  Worst setup path of every unit, in one
           ``unit_paths.txt``,             line each and in full, and of every
           ``classes.txt``                 class of start and end
=========  ==============================  ==========================================

The top times the block in both modes of the specification, section 10,
each with its own SDC. The Liberty views model the func mode only.

Each Liberty view is written with its own corner alone loaded, because with
several corners loaded the fast view takes the slow corner's clock-to-output
and hides hold misses at the top. In release 1.4's views of ECO 2, the
rising delay from ``clk`` to ``out_start`` at the smallest load and slew
reads 363.3 ps at SS, 257.3 ps at TT and 196.3 ps at FF (run 20). Where the
top times the block flat, from the netlist and SPEF, hold inside a block has
been read 4 to 6 ps worse than in the block's own timing (the sign-off
command's guide "closing: tool traps between a stock flow and sign-off",
section "asap7, at 20,000 cells and more"). Every design here
signs off hold at FF with at least +10.9 ps (ECO 1), +11.5 ps (ECO 3, run 21)
and at least +11.9 ps for the others, which leaves that margin.

9. Speed grade 1.5 GHz
======================

The 1.5 GHz grade (Feldspar-FTI specification, section 16) is a drop-in for
release 1.0 in each of the four places. Its die, every signal pin, its layers
and its supply pins on M9 are those of release 1.0, and the top's floorplan,
pin routes and power connection stay as they are. The footprint check
(``make check-footprint GRADE=1500``) compares the grade's LEF abstract with
release 1.0's in size and in every pin's name, direction, use, layer and
shape, and fails on any difference. The port delays keep their values in
picoseconds, and the ring, the scan chains, the shift mode at 10 ns and the coefficient loading are
those of sections 3, 5 and 7. The ``ID`` register reads 0x4654_010C in both
grades, so the host cannot tell them apart over the ring. Functional ECO 3 of
release 1.5 gives the grade a grade field in ``ID`` (section 14). The items that
differ are listed below.

=====================  ===========================  ===========================
Item                   Release 1.0                  1.5 GHz grade
=====================  ===========================  ===========================
``clk`` period         941 ps                       666 ps
Latency                10 cycles                    11 cycles
Minimum ``rst_n``      40 ``clk`` cycles (37.6 ns)  56 ``clk`` cycles (37.3 ns)
Views                  ``make views``, in           ``make views GRADE=1500``,
                       ``build/be/views``           in ``build/g1500/be/views``
Vt report              ``make check-vt-final``, in  ``make check-vt-final
                       ``build/checks``             GRADE=1500``, in
                                                    ``build/g1500/checks``
Sign-off               ``make signoff``             ``make signoff GRADE=1500``
=====================  ===========================  ===========================

The minimum of ``rst_n`` in the grade is a time, at least 30 ns plus 4
``clk`` cycles, and it applies to every core reset, not only the first. The
power-up sequence of section 4 is otherwise unchanged. The testbench applies
core resets of 40 cycles at its shortest, which is below the grade's minimum
and is listed as a weakness of the grade's verification.

The grade's views are listed below. Each file has the name of its release 1.0
counterpart.

=========  ==============================  ==========================================
View       File                            Content
=========  ==============================  ==========================================
GDS        ``feldspar_fti.gds``            Merged layout of the standard cells, with
                                           the SRAM macros as references to cells
                                           without layout
LEF        ``feldspar_fti.lef``            Abstract, equal in size and pins to
                                           release 1.0's
Liberty    ``feldspar_fti_ss.lib``,        Timing view for each corner, from the
           ``feldspar_fti_tt.lib``,        functional constraints at 666 ps without
           ``feldspar_fti_ff.lib``         driving cells
Netlist    ``feldspar_fti.v``              Final Verilog netlist, scan chains
                                           stitched
SPEF       ``feldspar_fti_ss.spef``,       Parasitics of the final layout for each
           ``feldspar_fti_tt.spef``,       corner
           ``feldspar_fti_ff.spef``
SDC        ``feldspar_fti_func.sdc``       Constraints of the func mode as signed
                                           off, ``clk`` at 666 ps
SDC        ``feldspar_fti_shift.sdc``      Constraints of the shift mode as signed
                                           off, both clocks at 10 ns
Vt report  ``vt_report.txt``               Vt shares by cell count and by area
Paths      ``units.txt``,                  Worst setup path of every unit, in one
           ``unit_paths.txt``,             line each and in full, and of every
           ``classes.txt``                 class of start and end
=========  ==============================  ==========================================

The four channel outputs merge sample-aligned (section 6), so the four
instances of one ASIC must all be of one grade.

10. Functional ECO 1 (release 1.2)
==================================

Release 1.2 carries functional ECO 1 (Feldspar-FTI specification, section
17), which adds a count of saturated segments to the 941 ps part. The ECO is
made on release 1.0's signed-off layout and is a drop-in for release 1.0 in
each of the four places. Its die, every signal pin and the pin order, its
layers and its supply pins on M9 are those of release 1.0, and the top's
floorplan, pin routes and power connection stay as they are. The footprint
check of section 9 compares the ECO's LEF abstract with release 1.0's in the
same way. The clocks, port budgets, latency, minimum resets, power-up
sequence, coefficient loading, output alignment and test modes are those of
sections 3 to 7.

The ECO applies to the 941 ps part only. The 1.5 GHz grade is unchanged in
release 1.2, so it has neither ``SAT_COUNT`` nor ``STATUS`` bit 4, and its
``ID`` reads 0x4654_010C. Make stops when ``ECO=1`` and ``GRADE=1500`` are
given together.

The host sees the register changes below, which the Feldspar-FTI interface
specifies in sections 3 and 5.

=====================  ===========================  ===========================
Item                   Release 1.0                  Release 1.2
=====================  ===========================  ===========================
``ID``                 0x4654_010C                  0x4654_020C
``SAT_COUNT``, 0x05    Unmapped, reads 0            Saturated segments in bits
                                                    15:0, ``SEG_COUNT`` of the
                                                    same copy in bits 31:16
``STATUS`` bit 4       Reads 0, ignores writes      Saturated, sticky, write 1
                                                    to clear
=====================  ===========================  ===========================

The firmware tells release 1.2 from release 1.0 by the version in ``ID``. It
should take both counts of a ratio from one read of ``SAT_COUNT``, because
reads of ``SEG_COUNT`` and ``SAT_COUNT`` in two frames can return two
captures.

Every view is regenerated from the ECO's final layout, including those whose
content the ECO does not change, and the top must take the whole set from
``build/eco1/be/views`` and mix none of it with release 1.0's. The files have
the names and content of section 8. The Liberty views give the timing and
the clock insertion delays as they are after the change, and the netlist
holds the new scan flops. The nine chains keep their ports but grow by the new
flip-flops, so the top generates its scan patterns again from this netlist,
and takes each chain's length, and with it whether a bit leaves the chain
inverted, from the runs record (run 15). The targets that build and check
the ECO are listed below.

=====================  ===========================  ===========================
Item                   Release 1.0                  Release 1.2
=====================  ===========================  ===========================
Views                  ``make views``, in           ``make views ECO=1``, in
                       ``build/be/views``           ``build/eco1/be/views``
Vt report              ``make check-vt-final``, in  ``make check-vt-final
                       ``build/checks``             ECO=1``, in
                                                    ``build/eco1/checks``
Footprint check                                     ``make check-footprint
                                                    ECO=1``
Sign-off               ``make signoff``             ``make signoff ECO=1``
=====================  ===========================  ===========================

11. Compact derivative (release 1.3)
====================================

Release 1.3 adds the compact derivative (Feldspar-FTI specification, section
18) for the cost-reduced four-channel ASIC. It is ECO 1's function at 941 ps
in a die 35.316 um narrower at the same height, so the channel column keeps
its pitch. The derivative is not a drop-in for release 1.0 or ECO 1: its die,
LEF and north pin places are new, and the top takes a new footprint. The
items that change are listed below.

=======================  ============================  ============================
Item                     Release 1.0 and ECO 1         Compact derivative
=======================  ============================  ============================
Die                      164.052 x 92.340 um,          128.736 x 92.340 um,
                         15,148.6 um2                  11,887.5 um2
Core                     159.732 x 88.020 um           124.416 x 88.020 um
West pins                Release 1.0's places          The same places
East pins                Release 1.0's places          The same heights, layers
                                                       and shapes, on the new east
                                                       edge
North pins               Ring pins over 14.904 to      The same order, ring pins
                         64.314 um, core pins over     over 7.722 to 52.866 um,
                         99.414 to 161.892 um          core pins over 81.378 to
                                                       126.576 um
Supply bumps assumed     Eight VDD, six VSS            Six VDD (x = 20, 60 and
                                                       100 um), six VSS (x = 40,
                                                       80 and 120 um)
=======================  ============================  ============================

The pins have the same names, directions, layers and sizes as release 1.0's,
and each edge holds them in release 1.0's order, so the top's buses keep
their order and only the north pins' x positions and the east pins' edge
move. The supply pins are M9 straps at release 1.0's bump plan, which the
top meets with its bumps at (20 + 40i, 20 + 40j) um for VDD and
(40 + 40i, 40 + 40j) um for VSS from the die origin.

The register map, the ``ID`` (0x4654_020C), ``SAT_COUNT`` and ``STATUS`` bit
4 are ECO 1's (section 10), so the firmware cannot tell the derivative from
ECO 1 and need not. The clocks, port budgets, latency, minimum resets,
power-up sequence, coefficient loading, output alignment and test modes are
those of sections 3 to 7.

The views have the names and content of section 8 and are written to
``build/compact/be/views``. The top must take the whole set from there, and
the Liberty views give the derivative's own clock insertion delays. The nine
chains keep their ports. Their lengths differ from ECO 1's (527, 527, 526
six times, and 263 on ``ring_clk``), so the top generates its scan patterns
from this netlist. The targets that build and check the derivative are listed
below.

=====================  ============================================================
Item                   Command and folder
=====================  ============================================================
Views                  ``make views OUTLINE=compact``, in
                       ``build/compact/be/views``
Vt report              ``make check-vt-final OUTLINE=compact``, in
                       ``build/compact/checks``
Floorplan and pins     ``make check-floorplan OUTLINE=compact``
Sign-off               ``make signoff OUTLINE=compact``
=====================  ============================================================

The Liberty arcs from ``clk`` to the outputs include the block's clock tree,
but the port budgets of the specification count from the mean clock arrival
at the block's registers. The top must therefore count the output budgets
(375 ps on ``out_*`` and 425 ps on ``desc_ready`` and ``seg_ready``) from the
clock at its receiving registers, balanced to the insertion delay of the
views, and not from the ``clk`` pin. The derivative's slack of ``out_start``,
the worst output, is listed below for each clock that the budget can be
counted from, at SS with 5% OCV and no clock slew at the pin. Every other
``clk`` output has more slack in each row.

===============================================  ==========  ==========
Budget counted from                              Clock (ps)  Slack (ps)
===============================================  ==========  ==========
The ``clk`` pin                                  0           -161.0
Earliest sink (``min_clock_tree_path``)          177.6       +16.6
Mean clock arrival at the registers              199.9       +38.9
Latest sink, an SRAM (``max_clock_tree_path``)   213.1       +52.1
===============================================  ==========  ==========

Sign-off reports +61.7 ps for ``out_start``, because its timer takes the late
arrival of one register near the mean (228.9 ps) in place of the mean itself.
The views' unit report, which times the ports against another register near
the mean with the layout tool's own extraction, gives +34.9 ps. The spare base
and ECO 2 (section 12) give the same +34.9 ps in their unit reports and
+59.0 ps and +59.1 ps at sign-off. Their Liberty views were not traced term
by term as the derivative's were.

12. Spare base and ECO 2 (release 1.4)
======================================

Release 1.4 holds two layouts of the compact derivative (Feldspar-FTI
specification, section 19). The spare base is the derivative's signed-off
layout with 34 groups of spare logic cells added, and no other cell moved or
changed. Its final layout in ``build/compact/base``, written as its GDS, is
the one that goes to the base masks. ECO 2 is made on that base in metal
only, and both layouts share the base masks. ECO 2 changes only metal and via
masks, which a comparison of the two GDS files layer by layer gives as M2 to
M7 and the vias V1 to V6 (run 19). M1, the supply layers M8 and M9 and every
base layer are the same in both.

The LEF abstract of both layouts is the derivative's, so the top's floorplan,
pin routes and power connection of section 11 stay as they are. The clocks,
port budgets, latency, minimum resets, power-up sequence, coefficient loading,
output alignment and test modes are those of sections 3 to 7, and the output
budgets are counted as section 11 states.

The spare base has the derivative's registers and ``ID`` (0x4654_020C). The
host sees the changes of ECO 2 below, which the Feldspar-FTI interface
specifies in sections 3, 5 and 7.

=====================  ===========================  ===========================
Item                   Derivative and base          ECO 2
=====================  ===========================  ===========================
``ID``                 0x4654_020C                  0x4654_030C
``ERR_COUNT``, 0x04    Invalid descriptors in bits  Invalid descriptors in bits
                       15:0, wrapping               15:0, holding at 0xFFFF
=====================  ===========================  ===========================

The firmware tells ECO 2 from the base and the derivative by the version in
``ID``. A later change that needs a new register cannot be made in metal on
these masks, because the spare groups hold no flip-flop. Such a change is a
base-layer ECO with new base masks, as ECO 1 was.

Every view is regenerated from each layout's final database, and the top must
take the whole set of one layout from its folder. Neither layout adds a
flip-flop, so the nine chains keep the derivative's lengths (section 11). ECO
2 changes the logic between the flops, so the top generates its scan patterns
from the netlist of the layout that it uses. The targets that build and check
the two layouts are listed below.

=====================  ============================================================
Item                   Command and folder
=====================  ============================================================
Base views             ``make views OUTLINE=compact BASE=spares``, in
                       ``build/compact/base/be/views``
Base Vt report         ``make check-vt-final OUTLINE=compact BASE=spares``, in
                       ``build/compact/base/checks``
Base spare checks      ``make check-spares check-density OUTLINE=compact
                       BASE=spares``
Base sign-off          ``make signoff OUTLINE=compact BASE=spares``
ECO 2 views            ``make views OUTLINE=compact ECO=2``, in
                       ``build/compact/eco2/be/views``
ECO 2 Vt report        ``make check-vt-final OUTLINE=compact ECO=2``, in
                       ``build/compact/eco2/checks``
ECO 2 spare checks     ``make check-spares check-density OUTLINE=compact
                       ECO=2``
ECO 2 sign-off         ``make signoff OUTLINE=compact ECO=2``
=====================  ============================================================

13. Power by component
======================

The sign-off power check computes the power of every instance of the final
netlist at TT in the func mode, with the extracted parasitics and the
activity of the testbench's workload run on that netlist. The workload sends
16 segments of 512 words back to back at full throughput, with ``clk`` at the
design's signed-off period and ``ring_clk`` at 10 ns. The instances are
summed in four classes, which agree with the sign-off's own split into
sequential, combinational and clock power.

========================  ==================================================
Class                     Instances
========================  ==================================================
Macros                    The six SRAM macros, four ``fakeram7_256x32`` and
                          two ``fakeram_256x128``, by their Liberty views
Flip-flops                Every scan flip-flop
Combinational cells       Every other logic cell, including the hold
                          buffers and the tie cells
Clock buffers and gates   The clock tree buffers and the clock gates (ICGs)
========================  ==================================================

The power of each class is listed below in mW for every design. The table
total is the sum of the instance table. The sign-off figure is that total
plus the specification's macro power (4 mW for each 256x32 macro and 9 mW for
each 256x128 macro, 34 mW in all, and 5.7 and 12.8 mW, 48.4 mW in all, for
the 1.5 GHz grade and ECO 3), which the sign-off command adds to each macro
instance. The budget column is the sum that the top level should use, as
explained below.

==================  ======  ======  ======  ======  ======  ========  ========  ======
Design              Macros  Flops   Comb.   Clock   Table   Spec.     Sign-off  Budget
                                                    total   macros    figure
==================  ======  ======  ======  ======  ======  ========  ========  ======
Release 1.0         17.94   4.64    3.52    1.53    27.62   34.0      61.62     43.68
1.5 GHz grade       25.02   6.19    4.54    2.19    37.94   48.4      86.34     61.32
ECO 1               17.94   4.67    3.53    1.54    27.67   34.0      61.67     43.74
Compact derivative  17.93   4.60    3.64    1.56    27.73   34.0      61.73     43.79
Spare base          17.93   4.60    3.64    1.56    27.73   34.0      61.73     43.80
ECO 2               17.93   4.60    3.64    1.56    27.73   34.0      61.73     43.80
ECO 3               25.02   6.23    4.56    2.20    38.01   48.4      86.41     61.39
==================  ======  ======  ======  ======  ======  ========  ========  ======

Each sign-off figure equals the design's recorded sign-off power in the runs
record to within 0.1 uW. The instance tables are those of a build of commit
ca349bf, whose design files are those of run 20, made with version 1.6d of
the sign-off command. ECO 3's is that of its sign-off run (run 21, commit
9f5cdbd), made with the same version. They were read from the sign-off
folders listed below.

==================  =========================================================
Design              Instance table
==================  =========================================================
Release 1.0         ``build/signoff/feldspar_fti/power/instances.tsv``, from
                    ``make signoff``
1.5 GHz grade       ``build/g1500/signoff/feldspar_fti_1500/power/
                    instances.tsv``, from ``make signoff GRADE=1500``
ECO 1               ``build/eco1/signoff/feldspar_fti_eco1/power/
                    instances.tsv``, from ``make signoff ECO=1``
Compact derivative  ``build/compact/signoff-power/power/instances.tsv``, from
                    ``signoff run signoff/feldspar_fti_compact.toml --only
                    power``
Spare base          ``build/compact/base/signoff-power/power/instances.tsv``,
                    from ``signoff run signoff/feldspar_fti_compact_base.toml
                    --only power``
ECO 2               ``build/compact/eco2/signoff/feldspar_fti_compact_eco2/
                    power/instances.tsv``, from ``make signoff
                    OUTLINE=compact ECO=2``
ECO 3               ``build/g1500/eco3/signoff/feldspar_fti_1500_eco3/power/
                    instances.tsv``, from ``make signoff GRADE=1500 ECO=3``
==================  =========================================================

The macros' Liberty views give each macro a clock-pin energy of 1.345 pJ per
edge, 0.013 pJ for each transition of a signal pin and a leakage of
128.9 uW, the same for both sizes. The workload toggles every macro's clock pin in every cycle,
so each macro draws 2.86 mW at 941 ps (4.04 mW at 666 ps) and 0.13 mW of
leakage, with less than 0.004 mW of output switching. The cells' own leakage
at TT is below 0.01 mW, so nearly all of the 0.78 mW of leakage in the
sign-off report is the macros'.

The sign-off figure thus counts each macro twice, once by its Liberty view
and once at the specification's power. The top level should budget the
standard cells from the instance table and the macros at the specification's
power, which is the budget column. This is 43.7 mW for each instance of
release 1.0, ECO 1, the derivative, the base and ECO 2, 61.3 mW for each
instance of the 1.5 GHz grade and 61.4 mW for each instance of ECO 3, or
175 mW, 245 mW and 246 mW for four instances. The Liberty
views' macro power is left out of that sum because it is a placeholder that
does not depend on the macro's size and hardly on its accesses. The sign-off figure is an
upper bound, and it is the power at which the block's static drop was
analysed. Both sums are estimates, because the SRAMs have only typical
views and take their power from the specification's figure for the drop
analysis, and because the activity comes from a run without cell delays,
which leaves out glitch power.

14. Functional ECO 3 (release 1.5)
==================================

Release 1.5 carries functional ECO 3 (Feldspar-FTI specification, section
20), which gives the 1.5 GHz grade ECO 1's saturation count and ECO 2's held
error count. The ECO is made on the grade's signed-off layout and is a
drop-in for release 1.0 and for the grade in each of the four places. Its
die, every signal pin and the pin order, its layers and its supply pins on M9
are those of release 1.0, so the grade's LEF abstract and ECO 3's can replace
each other. The footprint check of section 9 (``make check-footprint
GRADE=1500 ECO=3``) passes on it, with 239 pins compared with 239 (run 21).
The clocks, port budgets, latency of 11 cycles, minimum core reset of 56
cycles, coefficient loading, output alignment and test modes are the
grade's (section 9).

The host sees the register changes below, which the Feldspar-FTI interface
specifies in sections 3 and 5.

=====================  ===========================  ===========================
Item                   Grade (release 1.1)          ECO 3
=====================  ===========================  ===========================
``ID``                 0x4654_010C                  0x4654_130C
``SAT_COUNT``, 0x05    Unmapped, reads 0            Saturated segments in bits
                                                    15:0, ``SEG_COUNT`` of the
                                                    same copy in bits 31:16
``STATUS`` bit 4       Reads 0, ignores writes      Saturated, sticky, write 1
                                                    to clear
``ERR_COUNT``, 0x04    Invalid descriptors in bits  Invalid descriptors in bits
                       15:0, wrapping               15:0, holding at 0xFFFF
=====================  ===========================  ===========================

The firmware tells ECO 3 from every other design by the grade field in bits
15:12 of ``ID``, and finds the count and the hold from the version in bits
11:8, as the Feldspar-FTI interface, section 3, gives.

The ECO is timed at 666 ps against the grade's constraints. Sign-off reports
+19.4 ps of setup slack at SS and +11.5 ps of hold slack at FF, against the
grade's +22.2 ps and +12.3 ps (run 21). Every view is regenerated from the
ECO's final layout, including those whose content the ECO does not change,
and the top must take the whole set from ``build/g1500/eco3/be/views`` and
mix none of it with the grade's. The files have the names and content of
section 9, with ``clk`` at 666 ps in the Liberty views and the func SDC. The
Liberty views give the timing and the clock insertion delays as they are
after the change.

The netlist holds 61 new scan flops. The nine chains keep their ports, and
chains 0 to 7 grow by 44 flops and chain 8 by 17, so the top generates its
scan patterns again from ECO 3's netlist. The chain lengths, from which the
top also takes whether a bit leaves a chain inverted, are listed below (run
21).

==========  ============  ======  ======
Chains      Clock         Grade   ECO 3
==========  ============  ======  ======
0           ``clk``       536     541
1 to 4      ``clk``       535     541
5 to 7      ``clk``       535     540
8           ``ring_clk``  246     263
==========  ============  ======  ======

In run 21 the power at the workload is 86.41 mW at sign-off, and the budget
for the top level is 61.4 mW per instance (section 13), against the grade's
86.34 mW and 61.3 mW. The static drop is 1.11% on VDD and 1.68% on VSS, as in
the grade. Power and drop are estimates for the reasons of section 13. The
targets that build and check the ECO are listed below.

=====================  ============================================================
Item                   Command and folder
=====================  ============================================================
Views                  ``make views GRADE=1500 ECO=3``, in
                       ``build/g1500/eco3/be/views``
Vt report              ``make check-vt-final GRADE=1500 ECO=3``, in
                       ``build/g1500/eco3/checks``
Footprint check        ``make check-footprint GRADE=1500 ECO=3``
Proofs of the netlist  ``make eco3-proofs GRADE=1500 ECO=3``
Sign-off               ``make signoff GRADE=1500 ECO=3``
=====================  ============================================================
