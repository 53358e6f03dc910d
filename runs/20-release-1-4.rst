.. ============================================================================
.. 20-release-1-4.rst
.. Release 1.4: six designs from one clean checkout
.. ============================================================================

======================================================
Run 20: release 1.4, six designs from a clean checkout
======================================================

All six designs were rebuilt and signed off on a new machine from a clean
checkout of commit 2baae93, with an empty build folder and 8 threads, by the
two targets that this commit added: ``make release-views``, which builds the
hand-off views of release 1.0, the 1.5 GHz grade, ECO 1, the compact
derivative, the spare base and ECO 2 one after another, and ``make
release-signoff``, which then runs ``make signoff`` and the release bars
(``signoff run CONFIG --release``) of each in the same order. Between the
last recorded runs and 2baae93 only the Makefile's new targets, the README
and the text of the pending row changed; no stage reads them. The sign-off
command was version 1.6d.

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
==================================  ======================================================================

``make release-views`` took 10 min 12 s, with a CI run and other sign-off
runs on the machine beside it. The table gives the verdict of each run of
the sign-off command and of the project's own checks in ``make
release-signoff``.

=============================  ============================================================
Run                            Result
=============================  ============================================================
Release 1.0                    ``make signoff``: SIGNOFF PASS feldspar_fti, 29 passed, the
                               record compared. Own checks all pass. Release bars: SIGNOFF
                               PASS, 29 passed
1.5 GHz grade                  ``make signoff GRADE=1500``: SIGNOFF PASS feldspar_fti_1500,
                               29 passed. Own checks all pass, the footprint check with
                               239 pins equal. Release bars: SIGNOFF PASS, 29 passed
ECO 1                          ``make signoff ECO=1``: SIGNOFF PASS feldspar_fti_eco1, 30
                               passed, the frozen comparison included. Own checks all
                               pass, the footprint check with 239 pins equal. Release
                               bars: SIGNOFF PASS, 30 passed
Compact derivative             ``make signoff OUTLINE=compact``: SIGNOFF PASS
                               feldspar_fti_compact, 30 passed. Own checks all pass, among
                               them the pin check (237 pins as in release 1.0's abstract)
                               and the density check. Release bars: SIGNOFF PASS, 30
                               passed
Spare base                     ``make signoff OUTLINE=compact BASE=spares``: SIGNOFF PASS
                               feldspar_fti_compact_base, 30 passed, the record and the
                               frozen comparison with the derivative included. Own checks
                               all pass, among them the spare check, the density check
                               and the footprint check (239 pins equal to the
                               derivative's abstract). Release bars: SIGNOFF PASS, 30
                               passed
ECO 2                          ``make signoff OUTLINE=compact ECO=2``: SIGNOFF OPEN
                               feldspar_fti_compact_eco2, 29 passed, open: frozen (the
                               M1 item with its 'tool:' reason). Own checks all pass,
                               among them the held-layers check (42 layers compared, 12
                               changed, all among those that may change), the spare and
                               density checks, the footprint check and the change
                               mutants (4 of 4 caught). Release bars: SIGNOFF FAIL, 29
                               passed, failed: frozen, since the bars allow nothing open
Whole target                   ``make release-signoff``: 5 passed, 1 failed (ECO 2, on its
                               release bars), in 60 min 21 s
CI                             ``.ci/run`` in a fresh clone of commit 2baae93 with an empty
                               HOME: 28 passed, 0 failed, in 16 min 8 s, beside the
                               sign-off runs
=============================  ============================================================

The recorded figures of every design were compared by the record check in
each of its runs and held. The verdict lines of the two release 1.4
layouts:

.. code-block:: text

   SIGNOFF PASS feldspar_fti_compact_base: 30 passed; not applicable: antenna,
     rebuilt, levels, faults
   SIGNOFF OPEN feldspar_fti_compact_eco2 (not signed off): 29 passed; open:
     frozen; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL feldspar_fti_compact_eco2 (not signed off): 29 passed; failed:
     frozen; not applicable: antenna, rebuilt, levels, faults     (--release)

ECO 2's frozen M1 item, tried again
===================================

The pending row of ECO 2's frozen M1 item has a reason that starts with
'tool:', and such a row is tried again whenever the sign-off command may have
changed. This run tried it with version 1.6d, and the item fails as in run
19, on the same 32 changes, each a VIA12 on a net that the change connects:

.. code-block:: text

   OPEN  frozen       9 of 10 items passed, 61 s
           fail layer/M1: 32 changes: _00459_ (VIA12 new at 3.051 57.699),
           _00460_ (VIA12 new at 3.213 57.663), _00461_ (VIA12 new at 4.347
           54.189), ... and 27 more [open: tool: ...]

The layer-by-layer comparison of the base's and ECO 2's GDS gives the same
twelve changed layers as in run 19 (V1, M2 to M7, V2 to V6), and
``checks/held_layers_check.py`` passed: 42 layers compared, 12 changed, all
of them among those that may change. The row stays, with this run added to
its reason.

Views written one corner a session
==================================

The sign-off command's guide "closing: tool traps between a stock flow and
sign-off" now says, in section "asap7, at 20,000 cells and more", that a
block's timing views must be written in one session a corner, and from an
SDC without ``set_driving_cell``. ``flow/views.tcl`` has done both since
release 1.0. In ECO 2's views of this run the rising arc from ``clk`` to
``out_start`` at the smallest load and slew reads 363.3 ps at SS, 257.3 ps at
TT and 196.3 ps at FF, so the fast view carries its own corner's delays. The
same guide gives 4 to 6 ps by which flat timing at a top read hold inside a
block worse than the block alone; the integration notes, section 8, set
each design's hold slack against it.

Not run or open
===============

- ECO 2 is not signed off: its frozen M1 item stays open with its 'tool:'
  reason, so its release bars fail as they must.
- Each DRC run judges 36 of the die's windows, as in every earlier run; this
  run drew no further seeds.
