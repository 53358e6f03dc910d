.. ============================================================================
.. 16-release-1-2.rst
.. Release 1.2: release 1.0, the grade and ECO 1 from one clean checkout
.. ============================================================================

=======================================================================
Run 16: release 1.2, three designs signed off from one clean checkout
=======================================================================

Release 1.0, the 1.5 GHz grade and functional ECO 1 were rebuilt and signed
off from a clean checkout of commit c3e46b5, with an empty build folder and 8
threads, one after the other in the same build folder. The commits after it
add only the DRC draws 2 and 3 of run 15, this record and the README's
figures.

Each final DEF equals that of its sign-off run. Release 1.0's rebuilt layout
is the start of the ECO stage, so the ECO's DEF follows from committed files
alone.

==========================  ======================================================================
Layout                      Final DEF, SHA-256
==========================  ======================================================================
Release 1.0, run 08         ``d4042dba5617367ea1679b20d369d543a31931bc9441f52f67f83a9b8d1aebad``
Release 1.0, this run       ``d4042dba5617367ea1679b20d369d543a31931bc9441f52f67f83a9b8d1aebad``
1.5 GHz grade, run 13       ``b065276f7321bbc5497c6190bb82ae8a06e6aec9f64c334ade91c77b081fefc1``
1.5 GHz grade, this run     ``b065276f7321bbc5497c6190bb82ae8a06e6aec9f64c334ade91c77b081fefc1``
ECO 1, run 15               ``31bd457ba4db57f22e0615ca167acced8bb6686d124e2d19f0d12c7581fb55ef``
ECO 1, this run             ``31bd457ba4db57f22e0615ca167acced8bb6686d124e2d19f0d12c7581fb55ef``
==========================  ======================================================================

The table gives the verdict of each run of the sign-off command and of the
project's own checks.

=============================  ============================================================
Run                            Result
=============================  ============================================================
Sign-off, release 1.0          ``make signoff``, 9 min 48 s with the build: SIGNOFF PASS
                               feldspar_fti, 29 passed, the record compared; not
                               applicable: frozen, antenna, rebuilt, levels, faults. Own
                               checks all pass
Sign-off, 1.5 GHz grade        ``make signoff GRADE=1500``, 10 min 24 s: SIGNOFF PASS
                               feldspar_fti_1500, 29 passed, the record compared. Own
                               checks all pass, the footprint check with 239 pins equal
Sign-off, ECO 1                ``make signoff ECO=1``, 11 min 59 s: SIGNOFF PASS
                               feldspar_fti_eco1, 30 passed, the record and the frozen
                               comparison included; not applicable: antenna, rebuilt,
                               levels, faults. Own checks all pass (scan shift through
                               4,480 flops in 9 chains), the footprint check with 239 pins
                               equal
Release bars                   ``signoff run --release`` on each configuration, one after
                               the other: SIGNOFF PASS feldspar_fti, 29 passed (7 min 6 s);
                               SIGNOFF PASS feldspar_fti_1500, 29 passed (9 min 5 s);
                               SIGNOFF PASS feldspar_fti_eco1, 30 passed (9 min 53 s)
CI                             ``make ci`` in a fresh clone of commit 302ecbd with an empty
                               HOME: 18 passed, 0 failed, in 13 min 30 s beside the release
                               bar runs
=============================  ============================================================

The figures of the three designs equal their recorded ones: release 1.0 at
setup +61.5 ps, hold +11.9 ps, 61.6 mW and latency 10, the 1.5 GHz grade at
setup +22.2 ps, hold +12.3 ps, 86.3 mW and latency 11, and ECO 1 at setup
+61.5 ps, hold +10.9 ps, 61.7 mW and latency 10, with 374 cells added and
none removed or moved.

CI ran six steps for each of the three designs: the function sign-off (lock,
design, bench, coverage and mutants), the reference model's cases, the flow
step, the floorplan check, the four-state reset run on the RTL, and the early
sign-off run. For release 1.0 and the grade the flow step is the flow through
global placement with scan stitching and its equivalence with the RTL. For
ECO 1 it is release 1.0's layout rebuilt to its final netlist, the ECO
netlist proved equal to the ECO synthesis and to the ECO RTL, and the ECO
stage, whose database the floorplan check and the early run then take. The
ECO's steps fit within the 20 minutes that CI aims at.
