.. ============================================================================
.. 05-own-checks.rst
.. The project's own checks on bad inputs
.. ============================================================================

======================================
Run 05: the own checks on bad inputs
======================================

Every check that the project writes was run once on a bad input made for it,
in a scratch build folder, and failed there. The bad inputs are not kept.

The table lists each check, the bad input and what the check printed.

===============================  =========================================  ==============================
Check                            Bad input                                  Result
===============================  =========================================  ==============================
``make ci-flow``                 functional SDC without the east output     exit 2, unconstrained
                                 delays                                     endpoints
``make ci-flow``                 SDC naming ``outdata[*]``                  exit 2, constraint matches
                                                                            nothing
``make ci-flow``                 bank 1 lo macro 0.01 um off the grid       exit 2, illegal macro
``make ci-flow``                 one coefficient macro's VSS pin opened     exit 2, unconnected supply
                                 after the global connection
equivalence                      placed netlist with one gate changed       not equivalent
``fti_model_check``              one wrong expected value                   ``30 passed, 1 failed``, exit 1
``checks/floorplan_check.tcl``   placed database with a macro turned,       8 FAIL items, exit 1
                                 raised and moved, a pin on the wrong
                                 edge, top layer M8 and a row in a
                                 keep-out
``checks/floorplan_check.tcl``   broken, unbalanced and cross-domain        each reported, exit 1
                                 chains, a chain ending on a synchronizer
``checks/vt_report.py``          half the RVT cells renamed to SLVT,        FAIL at 49.9% SLVT
                                 with ``--enforce``
``checks/vt_report.py``          truncated COMPONENTS section, missing LEF  each fails
``checks/clock_report.tcl``      missing SPEF, truncated SPEF, no ``clk``   each fails
``checks/scan_shift.py``         netlist with one SI tied low               168 shift errors, FAIL
``checks/scan_shift.py``         netlist with a macro enable driven by a    173 enable errors, FAIL
                                 flop
``checks/xprop_reset.py``        RTL with the output valid's reset removed  ``out_valid`` unknown, FAIL
``flow/vt_recovery.tcl``         swaps forced to cells of another size      exit 1 at extraction
bench watchdog                   ``+watchdog_ns`` shorter than the run      BENCH FAIL
===============================  =========================================  ==============================

The stop of the Vt recovery stage on a rise of router markers was not seen to
fail on its own, because extraction stopped the bad run first.
