.. ============================================================================
.. 18-release-1-3.rst
.. Release 1.3: four designs from one clean checkout
.. ============================================================================

=====================================================================
Run 18: release 1.3, four designs signed off from one clean checkout
=====================================================================

Release 1.0, the 1.5 GHz grade, functional ECO 1 and the compact derivative
were rebuilt and signed off from a clean checkout of commit 12ace50, with an
empty build folder and 8 threads. Release 1.0 ran first, the grade and the
derivative then side by side, and ECO 1 last, since it and the derivative's
pin check start from release 1.0's layout. The commits after 12ace50 add only
this record, the README's figures and a table fix in run 17.

Each final DEF equals that of its sign-off run.

===============================  ======================================================================
Layout                           Final DEF, SHA-256
===============================  ======================================================================
Release 1.0, run 08              ``d4042dba5617367ea1679b20d369d543a31931bc9441f52f67f83a9b8d1aebad``
Release 1.0, this run            ``d4042dba5617367ea1679b20d369d543a31931bc9441f52f67f83a9b8d1aebad``
1.5 GHz grade, run 13            ``b065276f7321bbc5497c6190bb82ae8a06e6aec9f64c334ade91c77b081fefc1``
1.5 GHz grade, this run          ``b065276f7321bbc5497c6190bb82ae8a06e6aec9f64c334ade91c77b081fefc1``
ECO 1, run 15                    ``31bd457ba4db57f22e0615ca167acced8bb6686d124e2d19f0d12c7581fb55ef``
ECO 1, this run                  ``31bd457ba4db57f22e0615ca167acced8bb6686d124e2d19f0d12c7581fb55ef``
Compact derivative, run 17       ``56c617921503c35d75c1d1d1bae5b9b2ffb183c7f14812d54347ef6d06e21cb4``
Compact derivative, this run     ``56c617921503c35d75c1d1d1bae5b9b2ffb183c7f14812d54347ef6d06e21cb4``
===============================  ======================================================================

The table gives the verdict of each run of the sign-off command and of the
project's own checks.

=============================  ============================================================
Run                            Result
=============================  ============================================================
Sign-off, release 1.0          ``make signoff``, 9 min 39 s with the build: SIGNOFF PASS
                               feldspar_fti, 29 passed, the record compared; not
                               applicable: frozen, antenna, rebuilt, levels, faults. Own
                               checks all pass
Sign-off, 1.5 GHz grade        ``make signoff GRADE=1500``, 11 min 53 s: SIGNOFF PASS
                               feldspar_fti_1500, 29 passed, the record compared. Own
                               checks all pass, the footprint check with 239 pins equal
Sign-off, compact derivative   ``make signoff OUTLINE=compact``, 12 min 49 s: SIGNOFF PASS
                               feldspar_fti_compact, 30 passed, the record and the
                               comparison of ports and pin order with release 1.0
                               included. Own checks all pass: the floorplan check with the
                               derivative's limits, the pin check (237 pins as in release
                               1.0's abstract), scan shift through 4,473 flops in 9
                               chains
Sign-off, ECO 1                ``make signoff ECO=1``, 13 min 39 s: SIGNOFF PASS
                               feldspar_fti_eco1, 30 passed, the record and the frozen
                               comparison included. Own checks all pass (scan shift
                               through 4,480 flops in 9 chains), the footprint check with
                               239 pins equal
Release bars                   ``signoff run --release`` on each configuration: SIGNOFF
                               PASS feldspar_fti, 29 passed (6 min 53 s); SIGNOFF PASS
                               feldspar_fti_compact, 30 passed (12 min 55 s); SIGNOFF
                               PASS feldspar_fti_1500, 29 passed (11 min 4 s); SIGNOFF
                               PASS feldspar_fti_eco1, 30 passed (12 min 11 s). The
                               derivative ran beside the other two, two at a time
CI                             ``make ci`` in a fresh clone of commit 12ace50 with an empty
                               HOME: 21 passed, 0 failed, in 16 min 13 s beside the ECO's
                               release bar run
=============================  ============================================================

The figures of the four designs equal their recorded ones, which the record
check compared in each run: the derivative at setup +57.1 ps, hold +10.5 ps,
61.6 mW, latency 10 and 20,485 placed cells.

CI ran six steps for release 1.0, the grade and ECO 1, as in run 16, and
three for the derivative: its flow through global placement with its
equivalence to the RTL, the floorplan check with the pin check against
release 1.0's abstract, and its early sign-off run. The derivative's RTL,
testbench and model are ECO 1's, whose function steps ran before them. With
the derivative, CI stays within the 20 minutes that it aims at.
