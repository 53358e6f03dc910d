.. ============================================================================
.. 07-final-signoff.rst
.. Release bars and the last whole sign-off run
.. ============================================================================

==========================================
Run 07: release bars and last sign-off
==========================================

The layout of run 06 was signed off twice more, unchanged. The sign-off
command's release bars (``signoff run --release``) passed at commit 241850e,
which adds the frozen outline to the goals. ``make signoff`` then passed at
commit df2c8ca, whose bench applies every minimum core reset at the 40 cycles
that the specification now requires, places such resets in every core cycle
of the status snapshot loop and of an indirect access, and wraps the reads of
back-to-back segments in the last three reads of a bank.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS feldspar_fti: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   floorplan_check: PASS
   vt_report: PASS
   scan_shift: PASS (4424 flops in 9 chains)
   xprop_reset: PASS (RTL)
   xprop_reset: PASS (netlist)

The figures of the layout equal those of runs 04 and 06, and the record check
found every recorded figure within its bound. Coverage stayed at 100% of lines
and branches, and the mutants at 30 of 30 and 20 of 20.

The test command ``make ci`` passed in a fresh clone with an empty home
folder, in 4 minutes: ``6 passed, 0 failed``.
