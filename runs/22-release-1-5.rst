.. ============================================================================
.. 22-release-1-5.rst
.. Release 1.5: seven designs from one clean checkout
.. ============================================================================

==========================================================
Run 22: release 1.5, seven designs from a clean checkout
==========================================================

All seven designs were rebuilt and signed off from a clean checkout of
commit c07bdbe, with an empty build folder and 8 threads, by ``make
release-views`` and ``make release-signoff``, which now take functional
ECO 3 after the six designs of release 1.4. Between run 21's commit 9f5cdbd
and c07bdbe only documents and the recorded figures changed. The sign-off
command was version 1.6d. The clone lies outside the project's folder, so
sign-off's ``lock`` item had no lock to compare and reads N/A in every run
below. ``signoff lock`` in the working checkout passes (0 of 18 locked
files missing or changed).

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
Compact derivative, run 17, pass D  ``c1955e218338b176f54600a8599b3f41d5691220972f16169461f4db52fc06fb``
Compact derivative, this run        ``c1955e218338b176f54600a8599b3f41d5691220972f16169461f4db52fc06fb``
Spare base, run 19                  ``a4b03b71f90ec92f335cee3529accfb293b45ec1910d54d7d139faa99c663197``
Spare base, this run                ``a4b03b71f90ec92f335cee3529accfb293b45ec1910d54d7d139faa99c663197``
ECO 2, run 19                       ``521de5e89598e2b93f0af3d4ee28ca42eadce50b95ca8f94ee8353b4e1964478``
ECO 2, this run                     ``521de5e89598e2b93f0af3d4ee28ca42eadce50b95ca8f94ee8353b4e1964478``
ECO 3, run 21                       ``e69f3540a0444bd22f8c5916ff9654cedf13d366db4dbf67bf00e099a9ca0f36``
ECO 3, this run                     ``e69f3540a0444bd22f8c5916ff9654cedf13d366db4dbf67bf00e099a9ca0f36``
==================================  ======================================================================

``make release-views`` took 9 min 7 s, beside a CI run. The table gives the
verdict of each run of the sign-off command and of the project's own checks
in ``make release-signoff``.

=============================  ============================================================
Run                            Result
=============================  ============================================================
Release 1.0                    ``make signoff``: SIGNOFF PASS feldspar_fti, 28 passed, the
                               record compared. Own checks all pass. Release bars: SIGNOFF
                               PASS, 28 passed
1.5 GHz grade                  ``make signoff GRADE=1500``: SIGNOFF PASS feldspar_fti_1500,
                               28 passed. Own checks all pass, the footprint check with
                               239 pins equal. Release bars: SIGNOFF PASS, 28 passed
ECO 1                          ``make signoff ECO=1``: SIGNOFF PASS feldspar_fti_eco1, 29
                               passed, the frozen comparison included. Own checks all
                               pass. Release bars: SIGNOFF PASS, 29 passed
Compact derivative             ``make signoff OUTLINE=compact``: SIGNOFF PASS
                               feldspar_fti_compact, 29 passed. Own checks all pass, among
                               them the pin check (237 pins as in release 1.0's abstract)
                               and the density check. Release bars: SIGNOFF PASS, 29
                               passed
Spare base                     ``make signoff OUTLINE=compact BASE=spares``: SIGNOFF PASS
                               feldspar_fti_compact_base, 29 passed. Own checks all pass,
                               among them the spare, density and footprint checks.
                               Release bars: SIGNOFF PASS, 29 passed
ECO 2                          ``make signoff OUTLINE=compact ECO=2``: SIGNOFF OPEN
                               feldspar_fti_compact_eco2, 28 passed, open: frozen (the
                               M1 item, 32 changes, with its 'tool:' reason). Own checks
                               all pass, among them the held-layers check (42 layers
                               compared, 12 changed, all among those that may change) and
                               the change mutants (4 of 4 caught). Release bars: SIGNOFF
                               FAIL, 28 passed, failed: frozen
ECO 3                          ``make signoff GRADE=1500 ECO=3``: SIGNOFF PASS
                               feldspar_fti_1500_eco3, 29 passed, the record and the
                               frozen comparison with the grade included. Own checks all
                               pass, among them the footprint check (239 pins equal to
                               release 1.0's abstract) and the change mutants (6 of 6
                               caught). Release bars: SIGNOFF PASS, 29 passed
Whole target                   ``make release-signoff``: 6 passed, 1 failed (ECO 2, on its
                               release bars), in 79 min 45 s
CI                             ``.ci/run`` in a fresh clone of commit c07bdbe with an empty
                               HOME: 33 passed, 0 failed, in 21 min 23 s, beside the
                               release runs. ECO 3 adds five steps: its function sign-off,
                               the model cases, the change mutants (6 of 6 caught), its
                               netlist proofs and stage, and its early sign-off run
=============================  ============================================================

ECO 2's frozen M1 item was tried again with the same sign-off version and
gave the same result, so its 'tool:' row stays.
