.. ============================================================================
.. 02-first-placement.rst
.. First placement on the designed floorplan
.. ============================================================================

===================================
Run 02: first placement at 941 ps
===================================

The flow ran from synthesis through the floorplan, the scan flop swap, the
power grid, timing-driven global placement, the stitching of the nine scan
chains, repair of slew and capacitance, and detailed placement. Timing is at
the slow corner with ideal clocks, 5% derates, 28 ps of setup uncertainty and
the port budgets of the functional constraints.

The table gives the figures of the placement report at TAPS 10 (commit
b61c643) and TAPS 12 (commit 2b02608).

=====================  ===================  ===================
Figure                 TAPS 10              TAPS 12
=====================  ===================  ===================
Placed cells           16,602               19,181
Core (um)              149.90 x 88.02       159.73 x 88.02
Aspect                 1.70                 1.81
Utilization            54.1%                53.4%
WNS at SS (ps)         +47.3                +60.2
TNS at SS (ps)         0                    0
SLVT / LVT / RVT       0.5 / 0.8 / 98.7%    0.8 / 1.0 / 98.2%
Scan chains            8 x 451-452, 222     8 x 522-523, 246
=====================  ===================  ===================

The worst endpoint at TAPS 12 is the final adder of lane 1
(``u_interp.g_lane[1].u_lane.total[22]``, +60 ps), followed by the status
snapshot counter (+121 ps) and ``out_data[26]`` (+130 ps). No RTL change was
needed.

The outline follows the derivation of the specification. The cells of the
first synthesis (3,377 um2 at scan size) and the macros (4,213 um2) need
14,057 um2 of core at 54%. At the least core height of 88 um this gives a core
160 um wide, so the aspect ratio gives way from 2 to 1.81.

The coefficient and record blocks cannot hold two macros and a 15 um channel
at the planned 26% and 17% of this width. They were widened to 49.4 um and
32.7 um, and the interpolator gave up the difference.

The early sign-off run on the placed DEF passed lock, placement taps, sdc,
constrained and exceptions in both modes.
