.. ============================================================================
.. 18-release-1-3.rst
.. Release 1.3: four designs from clean checkouts
.. ============================================================================

=================================================================
Run 18: release 1.3, four designs signed off from clean checkouts
=================================================================

Release 1.0, the 1.5 GHz grade, functional ECO 1 and the compact derivative
were rebuilt and signed off from a clean checkout of commit 12ace50, with an
empty build folder and 8 threads. Release 1.0 ran first, the grade and the
derivative then side by side, and ECO 1 last. The derivative was then placed
at a density of 0.64 (run 17, pass D), and its sign-off was repeated from a
clean checkout of commit 8ad4a53 with an empty build folder. Between 12ace50
and 8ad4a53 only the derivative's own settings and rules changed, which the
other three builds do not read.

Each final DEF equals that of its sign-off run.

==================================  ======================================================================
Layout                              Final DEF, SHA-256
==================================  ======================================================================
Release 1.0, run 08                 ``d4042dba5617367ea1679b20d369d543a31931bc9441f52f67f83a9b8d1aebad``
Release 1.0, this run               ``d4042dba5617367ea1679b20d369d543a31931bc9441f52f67f83a9b8d1aebad``
1.5 GHz grade, run 13               ``b065276f7321bbc5497c6190bb82ae8a06e6aec9f64c334ade91c77b081fefc1``
1.5 GHz grade, this run             ``b065276f7321bbc5497c6190bb82ae8a06e6aec9f64c334ade91c77b081fefc1``
ECO 1, run 15                       ``31bd457ba4db57f22e0615ca167acced8bb6686d124e2d19f0d12c7581fb55ef``
ECO 1, this run                     ``31bd457ba4db57f22e0615ca167acced8bb6686d124e2d19f0d12c7581fb55ef``
Compact derivative, run 17, pass C  ``56c617921503c35d75c1d1d1bae5b9b2ffb183c7f14812d54347ef6d06e21cb4``
Compact derivative, 12ace50         ``56c617921503c35d75c1d1d1bae5b9b2ffb183c7f14812d54347ef6d06e21cb4``
Compact derivative, run 17, pass D  ``c1955e218338b176f54600a8599b3f41d5691220972f16169461f4db52fc06fb``
Compact derivative, 8ad4a53         ``c1955e218338b176f54600a8599b3f41d5691220972f16169461f4db52fc06fb``
==================================  ======================================================================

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
Sign-off, ECO 1                ``make signoff ECO=1``, 13 min 39 s: SIGNOFF PASS
                               feldspar_fti_eco1, 30 passed, the record and the frozen
                               comparison included. Own checks all pass (scan shift
                               through 4,480 flops in 9 chains), the footprint check with
                               239 pins equal
Sign-off, compact derivative,  ``make signoff OUTLINE=compact``, 12 min 49 s: SIGNOFF PASS
pass C, at 12ace50             feldspar_fti_compact, 30 passed, the record and the
                               comparison of ports and pin order with release 1.0
                               included. Own checks all pass
Sign-off, compact derivative,  ``make signoff OUTLINE=compact`` from the empty build
pass D, at 8ad4a53             folder, 13 min 46 s with release 1.0's reference layout:
                               SIGNOFF FAIL on ``record`` alone, because that commit
                               still held pass C's recorded figures (wire length
                               148,847 um against 145,528 um recorded). After commit
                               48d053d recorded pass D, ``make signoff OUTLINE=compact``
                               in that checkout, 13 min 30 s: SIGNOFF PASS
                               feldspar_fti_compact, 30 passed, the record and the
                               comparison of ports and pin order with release 1.0
                               included. Own checks all pass: the floorplan check with
                               the derivative's limits, the pin check (237 pins as in
                               release 1.0's abstract), scan shift through 4,473 flops in
                               9 chains
Release bars                   ``signoff run --release`` on each configuration: SIGNOFF
                               PASS feldspar_fti, 29 passed (6 min 53 s); SIGNOFF PASS
                               feldspar_fti_1500, 29 passed (11 min 4 s); SIGNOFF PASS
                               feldspar_fti_eco1, 30 passed (12 min 11 s), all at
                               12ace50. SIGNOFF PASS feldspar_fti_compact, 30 passed, for
                               pass C at 12ace50 (12 min 55 s) and for pass D at 48d053d
                               (13 min 33 s, beside its sign-off run)
CI                             ``make ci`` in a fresh clone of commit 48d053d with an empty
                               HOME: 21 passed, 0 failed, in 11 min 53 s with nothing
                               beside it
=============================  ============================================================

The figures of the four designs equal their recorded ones, which the record
check compared in each passing run: the derivative at setup +56.6 ps, hold
+12.4 ps, 61.7 mW, latency 10 and 20,609 placed cells.

CI ran six steps for release 1.0, the grade and ECO 1, as in run 16, and
three for the derivative: its flow through global placement with its
equivalence to the RTL, the floorplan check with the pin check against
release 1.0's abstract, and its early sign-off run. The derivative's RTL,
testbench and model are ECO 1's, whose function steps ran before them.
