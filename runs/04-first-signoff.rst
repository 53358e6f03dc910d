.. ============================================================================
.. 04-first-signoff.rst
.. First whole sign-off run, before and after Vt recovery
.. ============================================================================

===============================================
Run 04: first whole sign-off, with Vt recovery
===============================================

The flow of commit 1b17f19 ran from synthesis to the hand-off views with the
fixes of run 03: a gap of two halos (2.43 um) between the coefficient and
record blocks, rail via stacks at a cut pitch of 78 nm, M8 lines between the
rails, M9 straps placed under the bumps, and a buffer at every switching port.
The Vt recovery stage then swapped LVT and SLVT data cells to RVT where 47 ps
of setup slack and the hold margin remained. It swapped 788 cells and took 7
back. The clock trees were left in LVT.

``make signoff`` then ran the sign-off command on the Vt-recovered database
and the project's own checks. Every check passed except ``record``, which
needs ``runs/signoff.csv`` and is written by the next run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 79 s
   PASS  drc          3 of 3 items passed, 278 s
   PASS  ir           2 of 2 items passed, 317 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=61.603 period_ns=0.941 setup_slack_ns=0.061515 hold_slack_ns=0.011915
   SIGNOFF FAIL feldspar_fti (not signed off): 27 passed; failed: record

The sign-off figures of the database before Vt recovery come from a run of
the slack check alone on the ECO stage's DEF. The Vt shares are from
``checks/vt_report.py`` on the two DEF files.

=============================  ==================  ==================
Figure                         Before recovery     After recovery
=============================  ==================  ==================
SLVT, cells / area             0.3% / 0.5%         0.1% / 0.4%
LVT, cells / area              4.7% / 3.7%         1.0% / 1.2%
RVT, cells / area              95.0% / 95.8%       98.9% / 98.5%
Setup WNS, SS (func)           +204.8 ps           +61.5 ps
Setup WNS, FF (func)           +354.5 ps           +321.1 ps
Hold WNS, SS (func)            +38.2 ps            +43.3 ps
Hold WNS, FF (func and shift)  +11.9 ps            +11.9 ps
Cell leakage at SS             52.2 uW             44.6 uW
=============================  ==================  ==================

Both databases meet the Vt mix of the specification (SLVT at most 35% and RVT
at least 30% of cells), so the recovery stage only lowers leakage. The layout
timing of the stage read +50.3 ps at SS where the sign-off read +61.5 ps.

Other figures of the run: 20,371 placed cells, 3,404 um2 of cells, core
159.732 x 88.020 um, utilization 54.8% with taps, 0 router violations, 0 DRC
markers outside the 16 rules that stock blocks break, 61.6 mW at the
workload (51.9 mW of it in the macros), static drop 0.79% on VDD and 1.19% on
VSS with the bumps as feed points. The clock tree of ``clk`` reached its
register and macro pins between 213 and 248 ps at SS, 34 ps apart, by the
project's clock report, which counts the macro pins too. The sign-off's own
figure, over the registers alone, is 25 ps.

The own checks passed: floorplan and chains, Vt shares (enforced on the final
database), scan shift through all nine chains with no macro enable raised, and
the four-state reset simulation on the RTL and the final netlist.

Unchecked: power and drop rest on typical-only macro views and the
specification's macro figures, so both are estimates. The DRC deck ran on 36
of the die's 170 windows.
