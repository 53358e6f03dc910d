.. ============================================================================
.. README.rst
.. Table of the runs
.. ============================================================================

====================
Feldspar-FTI runs
====================

Each run that decided something has a record in this folder. The table gives
the stage it reached and its main figures. Setup is at SS with the period of
the run's grade (941 ps for release 1.0, 666 ps from run 09 on), hold at FF,
both with the functional constraints. Area is the standard-cell area
without the macros, taps and fill.

=====  =======  ===================  ==========  =====  ========  ========  =========  ==========
Run    Commit   Stage reached        WNS (ps)    TNS    Hold      Overflow  DRC        Area (um2)
=====  =======  ===================  ==========  =====  ========  ========  =========  ==========
01     2b02608  synthesis            n/a         n/a    n/a       n/a       n/a        3,377
02     b61c643  placement, TAPS 10   +47.3       0      n/a       n/a       n/a        2,845
02     2b02608  placement, TAPS 12   +60.2       0      n/a       n/a       n/a        3,293
03     da88c2a  detailed route       +171.0      0      +13.1     0         907        3,387
04     1b17f19  sign-off             +61.5       0      +11.9     0         0          3,404
06     a397892  sign-off, passed     +61.5       0      +11.9     0         0          3,404
07     df2c8ca  sign-off, release    +61.5       0      +11.9     0         0          3,404
08     45ce724  release 1.0          +61.5       0      +11.9     0         0          3,404
09     2d3ec18  666 ps, release 1.0  +21.1       0      +12.5     0         n/a        3,348
                RTL, slack check
10     c136387  666 ps, placement    -18.7       -24.7  n/a       n/a       n/a        3,363
11     e6141f4  666 ps, sign-off     +36.0       0      +7.6      0         0          3,490
                (open: gatesim)
12     46f9c7b  release 1.1, 941 ps  +61.5       0      +11.9     0         0          3,404
12     46f9c7b  release 1.1, 666 ps  +36.0       0      +7.6      0         0          3,490
                (open: gatesim)
13     6fdde30  666 ps, sign-off,    +22.2       0      +12.3     0         0          3,460
                passed
14     ffa653d  release 1.1, 941 ps  +61.5       0      +11.9     0         0          3,404
14     ffa653d  release 1.1, 666 ps  +22.2       0      +12.3     0         0          3,460
15     aeb8d8d  ECO 1, sign-off,     +61.5       0      +10.9     0         0          3,453
                passed
16     c3e46b5  release 1.2, 941 ps  +61.5       0      +11.9     0         0          3,404
16     c3e46b5  release 1.2, 666 ps  +22.2       0      +12.3     0         0          3,460
16     c3e46b5  release 1.2, ECO 1   +61.5       0      +10.9     0         0          3,453
17     a2245ac  compact, pass A,     +50.2       0      n/a       n/a       n/a        3,326
                placement
17     a2245ac  compact, pass B,     +55.3       0      +11.1     0         0          3,413
                sign-off (open:
                record)
17     a2245ac  compact, pass C,     +57.1       0      +13.1     0         0          3,440
                sign-off, passed
17     13e6352  compact, pass D,     +56.6       0      +12.4     0         0          3,452
                sign-off, passed
18     12ace50  release 1.3, 941 ps  +61.5       0      +11.9     0         0          3,404
18     12ace50  release 1.3, 666 ps  +22.2       0      +12.3     0         0          3,460
18     12ace50  release 1.3, ECO 1   +61.5       0      +10.9     0         0          3,453
18     12ace50  release 1.3,         +57.1       0      +13.1     0         0          3,440
                compact, pass C
18     48d053d  release 1.3,         +56.6       0      +12.4     0         0          3,452
                compact, pass D
19     none     ECO 2 trial 1 on     -411.2      n/a    +13.0     n/a       n/a        3,494
                the first base
19     a5887f8  ECO 2 trial 7 on     +34.9       0      +13.0     n/a       0          3,494
                the frozen base
19     62ac919  spare base,          +56.5       0      +12.4     0         0          3,494
                sign-off, passed
19     29789e6  ECO 2, sign-off      +38.2       0      +12.4     0         0          3,494
                (open: frozen M1,
                tool)
20     2baae93  release 1.4, 941 ps  +61.5       0      +11.9     0         0          3,404
20     2baae93  release 1.4, 666 ps  +22.2       0      +12.3     0         0          3,460
20     2baae93  release 1.4, ECO 1   +61.5       0      +10.9     0         0          3,453
20     2baae93  release 1.4,         +56.6       0      +12.4     0         0          3,452
                compact, pass D
20     2baae93  release 1.4, spare   +56.5       0      +12.4     0         0          3,494
                base
20     2baae93  release 1.4, ECO 2   +38.2       0      +12.4     0         0          3,494
                (open: frozen M1,
                tool)
21     none     ECO 3 try 3, stage   +3.7        0      +11.4     0         0          n/a
21     none     ECO 3 try 4, stage   +14.7       0      +11.6     0         0          n/a
21     9f5cdbd  ECO 3 (666 ps),      +19.4       0      +11.5     0         0          3,512
                sign-off, passed
22     c07bdbe  release 1.5, 941 ps  +61.5       0      +11.9     0         0          3,404
22     c07bdbe  release 1.5, 666 ps  +22.2       0      +12.3     0         0          3,460
22     c07bdbe  release 1.5, ECO 1   +61.5       0      +10.9     0         0          3,453
22     c07bdbe  release 1.5,         +56.6       0      +12.4     0         0          3,452
                compact, pass D
22     c07bdbe  release 1.5, spare   +56.5       0      +12.4     0         0          3,494
                base
22     c07bdbe  release 1.5, ECO 2   +38.2       0      +12.4     0         0          3,494
                (open: frozen M1,
                tool)
22     c07bdbe  release 1.5, ECO 3   +19.4       0      +11.5     0         0          3,512
23     d8ef04d  ECO 2, sign-off      +38.2       0      +12.4     0         0          3,494
                (open: frozen M1,
                tool)
=====  =======  ===================  ==========  =====  ========  ========  =========  ==========

Notes on the table:

- Run 01 compared TAPS 8, 10 and 12. Its area is that of TAPS 12 with flops at
  scan size. Synthesis timing is left out, because it uses ideal clocks and
  wires estimated by fan-out.
- Run 03's figures are the flow's own, with its extraction. Its 907 markers
  are the router's check, all on the power grid and at the macros.
- The figures of runs 04 and 06 are the sign-off command's, after Vt
  recovery. Their DRC count leaves out the 16 rules that stock blocks break
  (27,145 markers). Run 05 is the record of the own checks on bad inputs.
- Run 08 rebuilt the layout of run 06 from the frozen floorplan inputs, to
  the same final DEF, and adds the release bars, the mutant draws 2 to 4 and
  the DRC draws 2 to 8.

- Runs 09 to 11 are the 1.5 GHz grade (``GRADE=1500``). Run 09 laid out the
  release 1.0 RTL at 666 ps to measure the gap. Its area is the flow's.
  Run 10 is the first placement of the grade's RTL with ideal clocks. Run 11
  is the grade's sign-off, in which one gate-level item stays open. Run 12
  rebuilt and signed off both grades from one clean checkout, release 1.0 to
  the final DEF of run 08, with the grade's item still open. Run 13 removed
  it with an RTL change and signed the grade off, and run 14 signed off both
  grades again from one clean checkout of the release.

Run 15 is functional ECO 1 (``ECO=1``), a stage on release 1.0's final
database of run 08. Its overflow column is that of the incremental global
route of the touched nets. Run 16 signed off release 1.0, the grade and
ECO 1 from one clean checkout, each to the final DEF of its own run.

Run 17 is the compact derivative (``OUTLINE=compact``), a new layout of ECO
1's RTL in a narrower outline. Pass A lost the input strip's rows to the
power grid stage, pass B placed at a density of 0.68 and passed every check
but the missing record, pass C placed at 0.65 and signed off with the
unroller over its density limit, and pass D placed at 0.64 and is the
signed-off layout. Pass A's figures are the placement stage's own. Pass A and
B ran before the commit named, with the outline and density that the record
gives.

Run 18 signed off all four designs from clean checkouts, each to the final
DEF of its own run, the derivative at pass C and again at pass D.

Run 19 is the spare base (``OUTLINE=compact BASE=spares``) and metal-only
ECO 2 on it (``OUTLINE=compact ECO=2``), with the trial of ECO 2 on the
candidate bases. Run 20 rebuilt and signed off all six designs from one
clean checkout with ``make release-views`` and ``make release-signoff``,
each to the final DEF of its own run, with ECO 2's frozen M1 item still
open.

Run 21 is functional ECO 3 on the 1.5 GHz grade (``GRADE=1500 ECO=3``).
Tries 3 and 4 give the stage's own timer on the routed change, before the
released try 5, and ran on uncommitted files. Run 22 rebuilt and signed off
all seven designs from one clean checkout, each to the final DEF of its own
run, with ECO 2's frozen M1 item still open. Run 23 rebuilt the seven
designs on an empty build folder to the same DEFs, after a change to the
documents alone, and tried ECO 2's frozen M1 item again with the same result.

``signoff.csv`` holds the main figures of the last recorded whole sign-off
run of each grade, which the sign-off command's ``record`` check compares
with.
