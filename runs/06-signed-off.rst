.. ============================================================================
.. 06-signed-off.rst
.. Whole sign-off run that passed and was recorded
.. ============================================================================

===================================
Run 06: sign-off passed, recorded
===================================

The layout of run 04 was rebuilt unchanged from commit a397892, which adds
only testbench checks to it: the ready outputs in the cycles after every core
reset, a reset in test mode, ``seg_ready`` held high through back-to-back
traffic, and the counters and sticky bits across resets. With them the bench
catches the one control mutant that had survived (the enable synchronizer
losing its reset), and covers every branch of the RTL.

The sign-off command ran every check with ``--record`` and wrote
``runs/signoff.csv``. Its last lines were:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 292 s
   PASS  mutants      2 of 2 items passed, 314 s
   PASS  drc          3 of 3 items passed, 326 s
   PASS  ir           2 of 2 items passed, 363 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_segment_cycles=512 bench_latency_cycles=10 synth_cells=18011
            cell_area_um2=3404.2 power_mw=61.603 period_ns=0.941
            setup_slack_ns=0.061515 hold_slack_ns=0.011915
   SIGNOFF PASS feldspar_fti: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

The figures of the layout equal those of run 04. Coverage rose to 100% of
lines (444) and 100% of branches (144), and the mutants to 30 of 30 over all
modules and 20 of 20 in control logic.

``make signoff`` then ran the whole sign-off again, with the record compared,
and the project's own checks. Its result is in the README.

The checks that were not applicable are these: no view is committed to be
compared as rebuilt, no database is frozen, ASAP7 has no antenna rules, the
block holds no hardened sub-block, and no project fault is listed.
