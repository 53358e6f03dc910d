.. ============================================================================
.. 15-eco1.rst
.. Functional ECO 1 on release 1.0's routed database
.. ============================================================================

============================================================
Run 15: functional ECO 1 signed off on release 1.0's layout
============================================================

Functional ECO 1 (specification, section 17) adds the saturation count, the
sticky ``STATUS`` bit 4 and ``ID`` version 0x02 to release 1.0. The start is
release 1.0's final database, rebuilt by make from committed files to the
final DEF of run 08 (d4042dba). The RTL, bench and model changes are the
patches in ``eco/1/``. All figures below come from ``make signoff ECO=1`` at
commit aeb8d8d, on 8 threads, unless a line says otherwise.

Netlist change
==============

The patched RTL was synthesized with release 1.0's settings. A first
synthesis dropped seven bits of ``u_unroller.first_word``, which it proved
unneeded, while release 1.0's layout keeps them, so the ECO's synthesis now
gets release 1.0's 4,424 registers as a list to keep and holds 4,480 (56
new). ``flow/eco_netlist.py`` then built the change on release 1.0's final
netlist.

======================================  =====
Cells of the netlist change              Count
======================================  =====
New flip-flops (scan twins, RVT)        56
Copied cones of the new flip-flops      219
Terms ahead of the changed points       81
Removed                                 0
======================================  =====

The cones hold the four lanes' overflow decisions (20 to 27 cells each, from
the lanes' ``total`` registers), the 16-bit saturation counter with its reset
and capture logic, and the sticky bit's set and clear. The terms are a shared
read decode of 14 cells, two cells on each of the 32 frame register data pins
(three on bits 4, 8 and 9, which carry ``STATUS`` bit 4 and the version), and
two on the control gate's enable. The equivalence checker proved the ECO
netlist equal to the ECO synthesis (6.4 s) and to the ECO RTL (7.0 s). It
failed, as it must, on copies with the bit 9 term wired to the wrong decode
and with the test-mode branch of the ring reset cut, and on release 1.0's
netlist against the ECO synthesis.

Layout stage
============

``flow/functional_eco.tcl`` took 18 s. Four trials on the way decided its
present form.

- The first trial hung four counter bits and the four lane decisions on the
  root nets of their trees, because the new flops, still on the root, made
  the root look like a leaf. Their clocks arrived 230 ps early. Leaves are
  now found among start flops only.
- A hold buffer that the repair placed shifted one start cell by one site.
  Start cells now stay locked from the change until the database is saved.
- The sign-off's netlist reader refused cells and nets of the same name, and
  11 new input pins met the ring ports with no buffer between. New nets now
  have names of their own, and ports are read behind their input or hold
  buffers.
- The snapshot bits were placed 25 to 49 um from their clock gate, near the
  logic that feeds them, which gave 60.6 ps of clock slew at TT (limit 60),
  and 11 scan enable pins had 0.367 ns of slew at SS (limit 0.32), which the
  flow did not see because scan enable is a constant in both modes. Each new
  flop now sits among the start flops of its clock leaf, and scan enable
  switches in shift mode for the slew repair.

Before the repair, with the new cells placed and globally routed, setup was
-295.0 ps at SS with 32 slew misses, mostly on the read decode, which drives
all 32 frame data terms. The repair on new cells and the nets into them
brought it to +50.2 ps.

===================================  ====================  ====================
Figure (the stage's own timing)      Release 1.0           ECO 1
===================================  ====================  ====================
Setup WNS, SS, func (ps)             +50.3                 +47.9
Setup WNS, FF, func (ps)             +306.3                +304.4
Hold WNS, FF, func (ps)              +13.9                 +11.6
Hold WNS, SS, func (ps)              +43.6                 +32.3
Setup WNS, SS, shift (ps)            +1,453.6              +1,411.5
Hold WNS, FF, shift (ps)             +13.9                 +11.6
SLVT cells, share of cells and area  23, 0.1%, 0.4%        23, 0.1%, 0.4%
LVT cells, share of cells and area   208, 1.0%, 1.2%       218, 1.1%, 1.2%
RVT cells, share of cells and area   20,140, 98.9%, 98.5%  20,504, 98.8%, 98.5%
Cell leakage, SS (uW)                44.6                  45.3
===================================  ====================  ====================

The stage added 374 logic cells (356 of the change and 18 of the repair),
removed none, and resized and moved no start cell. It rerouted 564 nets by
its own count, 606 by the sign-off's, which also counts nets whose wires the
router touched beside them. The router's check found no marker. Of the 51
new cells that the copied cones brought in LVT or SLVT, 41 went back to RVT.
The other 10 are LVT on the saturation counter's carry chain, the worst path
through the new logic: ``saturated_count[1]`` to ``saturated_count[15]``, 813
ps of logic, +47.9 ps at SS, which is below the 47 ps that a swap must keep
with some cells swapped.

The chains after the ECO are listed below, as the stage wrote them and as
the scan shift check measured them.

=====  ========  ======  =====
Chain  Clock     Before  After
=====  ========  ======  =====
0      clk       523     527
1      clk       523     528
2      clk       522     527
3      clk       522     527
4      clk       522     527
5      clk       522     527
6      clk       522     527
7      clk       522     527
8      ring_clk  246     263
=====  ========  ======  =====

Each chain of odd length delivers ``scan_in`` inverted at ``scan_out``.
Chains 0 and 2 to 8 are now odd, chain 1 is even.

Each new flop is clocked within 0.4 ps of the range of the start flops on
its leaf at SS (131.6 to 246.7 ps of clock latency, in the stage's
``eco1_new_sinks.txt``). The worst hold path, at FF and SS alike, is the scan
link from the coefficient request synchronizer into ``snapshot[28]``, a start
flop behind the snapshot gate, whose 17 new sinks delay its clock slightly. The
sign-off's clock skew is 28.2 ps, as for release 1.0.

Sign-off
========

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 56 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        9 of 9 items passed
   figures: bench_segment_cycles=512 bench_latency_cycles=10 synth_cells=18165
            cell_area_um2=3452.5 power_mw=61.672 period_ns=0.941
            setup_slack_ns=0.061515 hold_slack_ns=0.010901
            cells_added=374 cells_removed=0 cells_resized=0 cells_moved=0
            nets_rerouted=606

Every other check passed too, and the first whole run failed only ``record``,
since ``runs/signoff.csv`` had no rows for the ECO. The run with ``--record``
wrote them.

========================  ===================  ===================
Figure (sign-off)         Release 1.0, run 08  ECO 1
========================  ===================  ===================
Setup, SS                 +61.5 ps             +61.5 ps
Hold, FF                  +11.9 ps             +10.9 ps
Hold, SS                  +43.3 ps             +31.1 ps
Power, workload, TT       61.6 mW              61.7 mW
Static drop VDD, VSS      0.79%, 1.19%         0.79%, 1.19%
Placed cells              20,371               20,745
Cell area                 3,404 um2            3,452.5 um2
Clock skew                28.2 ps              28.2 ps
Coverage                  100%, 100%           100% of 463 lines,
                                               100% of 152 branches
Mutants, all and control  100%, 100%           30 of 30, 20 of 20
DRC, judged markers       0                    0 (27,188 stock)
========================  ===================  ===================

Power and drop rest on the SRAMs' typical-only views and the specification's
macro power, so they are estimates. The setup figure's worst path is the same
port register path as in release 1.0, and the new logic's worst path lies
above it in the sign-off's timing.

The project's own checks passed on the ECO's database: the floorplan check
with the frozen inputs (utilization 54.5%), the Vt shares, the clock report,
the scan shift through all nine chains (4,480 flops, lengths as above), the
four-state reset runs on the RTL and the final netlist, and the footprint
check, all 239 pins equal to release 1.0's abstract.

Bench
=====

The saturation run (``+test=saturation``) is driven by the reference model's
count per segment. It covers overshooting phases with full-scale edges of
both signs, segments with and without a saturated sample, a saturated sample
only in the first and only in the last group of a 16-word segment, rounding
limits (2047 and -2048 exactly do not count), back-to-back short segments
between two captures with ``SAT_COUNT`` read every ring cycle, a segment
followed by a gap, the sticky bit set and cleared with a set in the clearing
cycle, a core reset in mid-segment after a saturated group, a ring reset
alone, and the wrap: 65,540 back-to-back 16-word segments, of which 65,537
clip, end with the pair at 0x0004_0001. The run takes 11 to 16 s of the
bench's 40 s on the RTL. The eleven runs of release 1.0 pass with the ECO's
expectations.

The set-in-clearing-cycle case is reached by trials that repeat until the
copy falls on the clear three times, so its evidence rests on the fixed seed.
Of 15 faulty copies of the ECO RTL made by hand, 13 failed the bench. The two
that passed are a segment flag without its reset, which the reload at
``out_start`` makes equivalent, and a clear of bit 4 that is ignored, which
failed other reads of the run but not the trial built for it. The mutant
draws 2 and 3 leave two and three control survivors, all in release 1.0
logic (reset branches of the unroller and interpolator pipelines and the
snapshot capture's reset term, which the minimum reset lengths hide).

Not run or open
===============

- The DRC deck judges 36 of the die's 170 windows a run. Draws 2 and 3
  (``--only drc --seed 2`` and ``3``) passed too, with no judged marker and
  28,649 and 27,436 markers in the rules that stock blocks break. The three
  draws can overlap, so they cover only a sample of the die.
- The frozen comparison keeps ports, pins, pin order, outline, placement and
  the clock tree. The logic is not frozen, since the ECO changes it.
