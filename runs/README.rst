.. ============================================================================
.. README.rst
.. Table of the runs
.. ============================================================================

====================
Feldspar-FTI runs
====================

Each run that decided something has a record in this folder. The table gives
the stage it reached and its main figures. Setup is at SS with 941 ps, hold at
FF, both with the functional constraints. Area is the standard-cell area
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

``signoff.csv`` holds the main figures of the last recorded whole sign-off
run, which the sign-off command's ``record`` check compares with.
