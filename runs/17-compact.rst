.. ============================================================================
.. 17-compact.rst
.. Compact derivative from its first floorplan to sign-off
.. ============================================================================

=========================================================
Run 17: the compact derivative signed off at 941 ps
=========================================================

The compact derivative (specification, section 18) lays ECO 1's RTL out anew
in a core of 124.416 x 88.020 um. Four passes decided its outline and
placement density. All were built by ``make OUTLINE=compact`` on 8 threads,
and the last is the signed-off layout (final DEF c1955e21). Pass C was signed
off first (final DEF 56c61792), and pass D changed only the placement density
after it. The figures of pass D come from the sign-off run with ``--record``
and ``make checks OUTLINE=compact`` on the files of the commit that records
it.

Synthesis
=========

The fresh synthesis of the patched RTL with release 1.0's settings gave
18,162 cells and 3,079.1 um2, or 3,405.3 um2 with every flop at the size of
its scan twin, against 3,377 um2 for release 1.0's first synthesis. It holds
4,473 registers. Without ECO 1's list of registers to keep, it proved seven
bits of ``u_unroller.first_word`` (24 and 26 to 31) unneeded and dropped them,
as ECO 1's first synthesis did. ECO 1's synthesis keeps them by the list
(4,480 registers). Every other register of ECO 1's synthesis is kept under its
own name. The sign-off ``rtl`` and ``equiv`` checks passed on this netlist.

Outline
=======

``flow/region_area.tcl`` read the cell area of each region from the final
databases of release 1.0 and ECO 1, and ``flow/derive_outline.py`` derived the
outline from it. The regions at 65% local density sum to 121.313 um, below the
124.416 um that the VSS pads at x = 120 um need, so the core is 124.416 um and
the regions share the rest at one density of 61.7%. The die is 128.736 x
92.340 um (11,887.5 um2, 21.5% less than release 1.0), and the utilization at
the floorplan is 69.6%.

Pass A: the input strip without rows
------------------------------------

The first derivation gave the input strip only its cells' width at 65%,
3.186 um. The power grid stage then removed its row pieces:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (4.1040, 87.4890) on M2 for nets: VSS
   [WARNING PDN-0253] Removing 315 slivers of rows that no strap of full width can reach, with 630 cells on them.

The rows from 2.16 to 4.104 um reach the first VDD strap, which the core edge
cuts, but no VSS strap, whose first one runs from 4.914 to 6.514 um. The
strip kept 9.1 um2 of rows, and placement put the west port registers into
the coefficient channel (setup +50.2 ps at placement). A trial strip ending
at 7.722 um kept all its rows. The derivation now makes the input strip at
least wide enough for its rows to hold the first VSS strap at full width,
5.554 um, which gives 5.562 um on the site grid and moves every macro 2.376 um
east.

Pass B: placement density 0.68
------------------------------

With the corrected outline and a global placement density of 0.68, placement
met +48.3 ps at SS, and global routing had no overflow after its first routes
(4,190 tracks over on 1,828 edges, cleared by the extra iterations). Its
tightest area was at the pin edge of ``u_bank0_hi`` at 115% of what detailed
routing can fill, as release 1.0's was at its own ``u_bank0_hi``. The whole
flow and sign-off passed on every check but ``record``, with setup +55.3 ps
and a drop of 0.92% on VDD and 1.62% on VSS. But the placer packed the
unroller to 67.6% and, after the tree and repair, 68.7%, while the record
block stayed under 50%. A target above the 65% that the regions were sized
for lets the bins of the datapath exceed it.

Pass C: placement density 0.65
------------------------------

The placement density was then the 65% of the derivation. The first
placement met +31.4 ps at SS (worst ``u_interp.g_lane[0].u_lane.total[22]``),
global route had no overflow and met +152.0 ps, with its tightest area over
``u_bank1_hi``, 4.5 um from its pin edge (115%, 0.6% of the die above 100%),
and detailed routing left no marker. This first full pass froze the outline,
the region bounds and the macro origins. It signed off on every check, at
setup +57.1 ps, hold +10.5 ps and a drop of 0.92% and 1.50%. But the unroller
stood at 65.1% at placement and 65.9% at the end, since the clock tree and
the repair add about one point after placement.

Pass D: placement density 0.64
------------------------------

The placement density is now 0.64, which leaves that point to the tree and
the repair. Nothing else changed. The first placement met +62.5 ps at SS,
global route had no overflow (5,597 tracks over on its first routes) and met
+176.3 ps, with its tightest area at ``u_bank0_hi``'s pin edge (114%, 0.6% of
the die above 100%), and detailed routing left no marker. The global route's
wire length rose from 189,595 um in pass C to 193,948 um. Local density by
region is listed below, for release 1.0's final layout in its own regions and
for pass C and pass D.

=================  ===========  ==========  ==========  ==========  ==========
Region             Release 1.0  Pass C,     Pass C,     Pass D,     Pass D,
                   final        placement   final       placement   final
=================  ===========  ==========  ==========  ==========  ==========
Input strip        10.4%        26.9%       30.3%       31.2%       35.0%
Coefficient block  40.9%        58.5%       64.5%       56.5%       61.8%
Record block       32.0%        57.2%       58.1%       59.4%       60.8%
Unroller           52.7%        65.1%       65.9%       62.8%       63.7%
Interpolator       42.9%        59.1%       60.2%       59.3%       60.7%
All rows           38.2%        57.3%       59.3%       57.3%       59.5%
=================  ===========  ==========  ==========  ==========  ==========

Every region now stays under 65% to the end. A trial at 0.63 left placement
at -5.6 ps and added 6% of wire length at global route, so 0.64 is kept.

Early sign-off
--------------

The early sign-off run on pass C's first floorplan passed the lock, the tap
rule, the constraints and the SDC. Its exceptions item failed:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 18 exceptions match no path in any mode: set_false_path at constraints/func.sdc:98, set_false_path at constraints/func.sdc:100

Those two lines cut the paths from ``scan_in`` and to ``scan_out`` in the
func mode, and the floorplan's netlist has neither scan flops nor chains yet,
since the swap follows the floorplan and the chains are stitched at global
placement. On the global placement, which CI judges, all five checks passed
(18,833 timed endpoints, 18 exceptions).

Closure
=======

Timing closed without a violation at any stage, so the timing ECO stage
changed nothing, and Vt recovery swapped 460 cells to RVT (18 swaps undone),
keeping 47 ps of setup slack in the flow's timing. The Vt shares before and
after recovery are listed below beside release 1.0's.

================================  ======================  ======================
Figure                            Release 1.0             Derivative
================================  ======================  ======================
SLVT before, cells, count, area   65, 0.3%, 0.5%          224, 1.1%, 0.8%
LVT before                        954, 4.7%, 3.7%         501, 2.4%, 2.1%
RVT before                        19,352, 95.0%, 95.8%    19,884, 96.5%, 97.1%
SLVT after                        23, 0.1%, 0.4%          33, 0.2%, 0.3%
LVT after                         208, 1.0%, 1.2%         232, 1.1%, 1.3%
RVT after                         20,140, 98.9%, 98.5%    20,344, 98.7%, 98.4%
Setup WNS at SS, before (ps)      +195.8                  +180.6
Cell leakage at SS, after (uW)    44.6                    45.7
================================  ======================  ======================

Sign-off
========

.. code-block:: text

   PASS  frozen       2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 0.92786 % (at most 2), 6.49 mV at clkbuf_macro_4 (73.332, 88.83)
           drop/VSS 1.5316 % (at most 2), 10.7 mV at hold2194 (2.403, 69.66)
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        6 of 6 items passed
   figures: bench_segment_cycles=512 bench_latency_cycles=10 synth_cells=18163
            die_area_um2=11887 core_area_um2=10951 cell_area_um2=3451.9
            wire_length_um=1.4885e+05 power_mw=61.727 period_ns=0.941
            setup_slack_ns=0.056552 hold_slack_ns=0.012383
   SIGNOFF PASS feldspar_fti_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed. ``frozen`` compared the ports and the pin order of each
edge with release 1.0's final DEF. The run wrote the derivative's rows into
``runs/signoff.csv``. The project's own checks all passed: the floorplan
check with the derivative's limits and the pin check (68 west, 51 east and 118
north pins in release 1.0's order, west and east shapes equal), the Vt report,
the scan shift through all nine chains (527, 527, 526 six times, and 263 on
``ring_clk``), the four-state reset runs on the RTL and the netlist, and the
clock report. The pin check failed, as it must, on a copy of the placed DEF
with ``seg_data[0]`` and ``seg_data[1]`` swapped (``order at 2: seg_data[0]
where the reference has seg_data[1]``) and on one with ``out_data[0]`` one
track higher, and the floorplan check failed with a least core width of
130 um.

The figures of both layouts are listed below, release 1.0's from its sign-off
run (run 08).

======================================  ==================  ==================
Figure                                  Release 1.0         Derivative
======================================  ==================  ==================
Die (um)                                164.052 x 92.340    128.736 x 92.340
Die area (um2)                          15,148.6            11,887.5
Core area (um2)                         14,059.6            10,951.1
Utilization, final (%)                  54.8                70.7
Placed cells                            20,371              20,609
Cell area (um2)                         3,404.2             3,451.9
Wire length (um)                        142,225             148,847
Setup WNS, SS, func (ps)                +61.5               +56.6
Setup WNS, FF, func (ps)                +321.1              +291.6
Hold WNS, FF, func (ps)                 +11.9               +12.4
Hold WNS, SS, func (ps)                 +43.3               +38.3
Setup WNS, SS, shift (ps)               +1,485.1            +1,471.5
Hold WNS, FF, shift (ps)                +11.9               +12.4
Hold WNS, SS, shift (ps)                +43.3               +38.3
Clock skew, sign-off (ps)               25.1                23.7
Clock insertion at SS, sign-off (ps)    216.1               210.0
Clock arrival spread of clk at SS,      213.4 to 247.6      208.8 to 234.5
own clock report (ps)
Power at the workload (mW)              61.6                61.7
Static drop, VDD and VSS                0.79%, 1.19%        0.93%, 1.53%
======================================  ==================  ==================

Power and drop rest on the SRAMs' typical-only views and the
specification's macro power, so both are estimates. The drop came out where
the plan expected it (near 1.0% and 1.5%). The worst VSS point lies in the
input strip, the farthest place from the VSS pads.

The worst setup path of each unit is listed below for the units whose worst
paths are tightest, from the views' ``units.txt``.

=================  ==================  ==================
Unit               Release 1.0 (ps)    Derivative (ps)
=================  ==================  ==================
ports              +92.7               +34.9
u_record_writer    +50.3               +47.9
u_interp           +66.3               +49.7
u_output_stage     +166.9              +53.0
u_snapshot_core    +112.1              +78.8
u_readout_seq      +92.2               +84.6
u_unroller         +119.9              +187.0
=================  ==================  ==================

The ports' worst path in the views' timing moved from ``out_end`` to
``out_start``, at +34.9 ps in the views' session. The sign-off times the same
output at +61.7 ps (from ``u_core_reset_sync.stable``), with the output delay
referred to a register's clock pin in its effective SDC. The difference was
not traced further. The output stage lost 113.9 ps of its slack in the
narrower datapath.

DRC
===

Each sign-off run's DRC judges 36 of the die's 130 windows. Three draws on
pass D's final layout had no judged marker (nor had three on pass C's), listed below with the markers in the
16 rules that stock blocks also break, which are not judged.

=========================================  =============  ==============
Draw                                       Judged         Stock markers
=========================================  =============  ==============
Default, in the sign-off run               0              30,288
``--only drc --seed 2``                    0              31,910
``--only drc --seed 3``                    0              29,966
=========================================  =============  ==============

The draws can overlap, so together they cover only a sample of the die.

Not checked
===========

The derivative's bench and model are ECO 1's, so its mutants and coverage
are the same as ECO 1's, and CI runs only the derivative's flow, floorplan
checks and early sign-off. The local density limit is the derivation's and
was judged at placement, and no sign-off item holds the final layout to it.
