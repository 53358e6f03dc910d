.. ============================================================================
.. 01-first-synthesis.rst
.. First synthesis and the choice of TAPS
.. ============================================================================

=========================================
Run 01: first synthesis, choice of TAPS
=========================================

The whole RTL was synthesized flat at the slow corner with LVT, RVT and SLVT
libraries, scan-ready flops and instantiated clock gates, at 941 ps, for three
values of TAPS. The RTL was that of commit e38313c (datapath) and faf938d
(control), with only ``fti_pkg::TAPS`` changed.

The cell counts below are from the synthesis result file of each run.

=====  ==========  =========  =============  ========================
TAPS   Cells       Registers  Cell area um2  Note
=====  ==========  =========  =============  ========================
8      13,132      n/a        n/a            ``u_coef_hi`` removed
10     15,681      3,835      2,631          planned value
12     18,017      4,424      3,377          chosen
=====  ==========  =========  =============  ========================

Diagnosis. The planned size of about 50,000 placed cells was an estimate, and
a count of the datapath by hand had already given 23,000 to 25,000. Each tap
adds about 1,150 cells over the four lanes. No value of TAPS from 8 to 12 comes
near 50,000.

Decision. TAPS is set to 12, the value nearest the planned size, in commit
2b02608. The planned size is corrected in the specification to the measured
figure, and no logic is added to reach the old estimate.

At TAPS 8 the upper 128 bits of the coefficient word carry no tap, so
synthesis removed ``u_coef_hi`` and the floorplan stopped. This does not affect
TAPS 12, which uses both macros.
