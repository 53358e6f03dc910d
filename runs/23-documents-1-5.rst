.. ============================================================================
.. 23-documents-1-5.rst
.. Interface and power-up rules; ECO 2's frozen item tried again
.. ============================================================================

=====================================================================
Run 23: the seven designs rebuilt, ECO 2's frozen item tried again
=====================================================================

The interface document, the specification (sections 5.2 and 8) and the
integration notes (section 4) were corrected in commit d8ef04d. That commit
changes no input of the flow or of the bench, so no design changed and no
layout run was needed for it. This run rebuilt the seven designs on a new,
empty build folder, tried ECO 2's 'tool:' row again, and ran CI on d8ef04d.
The sign-off command was version 1.6d, 8 threads.

``make release-views`` on commit 01bee97, whose flow inputs d8ef04d keeps,
rebuilt all seven designs in 12 min 30 s to the final DEFs of their own runs:
d4042dba (release 1.0, run 08), b065276f (1.5 GHz grade, run 13), 31bd457b
(ECO 1, run 15), c1955e21 (compact derivative, run 17, pass D), a4b03b71
(spare base, run 19), 521de5e8 (ECO 2, run 19) and e69f3540 (ECO 3, run 21).

=============================  ============================================================
Run                            Result
=============================  ============================================================
ECO 2                          ``make signoff OUTLINE=compact ECO=2`` at d8ef04d: SIGNOFF
                               OPEN feldspar_fti_compact_eco2, 29 passed, open: frozen
                               (the M1 item, the same 32 VIA12 changes, with its 'tool:'
                               reason), in 17 min beside CI. Setup +38.2 ps, hold
                               +12.4 ps, as in run 19. Own checks all pass, among them
                               the held-layers check (42 layers compared, 12 changed, all
                               among those that may change)
Timing views                   The views are written one corner a session. In release
                               1.0's views the clock-to-output of ``out_valid`` at the
                               smallest load and slew reads 417.3 ps at SS, 292.4 ps at TT
                               and 221.8 ps at FF, so the fast view carries the fast
                               corner's delays
CI                             ``.ci/run`` in a fresh clone of d8ef04d with an empty HOME:
                               33 passed, 0 failed, in 33 min 1 s, beside ECO 2's sign-off
                               run
=============================  ============================================================

ECO 2's frozen M1 item gave the same result with the same sign-off version,
so its 'tool:' row stays, and the held-layers check stands in for it.
