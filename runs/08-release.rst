.. ============================================================================
.. 08-release.rst
.. Release 1.0 sign-off, release bars and sampled draws
.. ============================================================================

==============================
Run 08: release 1.0
==============================

Release 1.0 is the layout of run 06 with a frozen floorplan, both modes'
constraints in the views and a stronger testbench. The RTL is unchanged. The
changes since run 07 are these:

- The locked limits hold the die area of 15,148.6 um2 as a goal and bound the
  cell count at 40,000. ``signoff lock`` passes.
- The core, the die, the region bounds and the macro origins are inputs of the
  floorplan (``flow/outline.tcl``, derived in the specification, section 11),
  and the floorplan check compares the placed design with them.
- ``make views`` writes ``feldspar_fti_func.sdc`` and
  ``feldspar_fti_shift.sdc``, and the worst setup path of every unit.
- The macro models count their chip enables, and the bench checks them
  against the specification: none in test mode (new run ``testmode``), both
  coefficient macros together, and in runs without resets two enables per
  word of a valid segment and one per prefetch and per issued indirect
  access. A new trial in ``reset_both`` releases the ring reset while the core
  is held in reset and requires zero counts in every read.

Layout
======

The floorplan was rebuilt from the frozen inputs and came out identical to
that of run 06. Every later stage then found its inputs unchanged, and the
clean checkout below rebuilt the whole flow to the same final DEF. The
figures are therefore those of run 06.

==============================  ===================  ===================
Item                            Run 06               Run 08
==============================  ===================  ===================
Floorplan DEF, MD5              95e9ebd4...          95e9ebd4...
Final DEF, SHA-256              d4042dba...          d4042dba...
Setup slack, SS                 +61.5 ps             +61.5 ps
Hold slack, FF / SS             +11.9 / +43.3 ps     +11.9 / +43.3 ps
Placed cells                    20,371               20,371
Cell area                       3,404.2 um2          3,404.2 um2
Vt (SLVT / LVT / RVT)           0.1 / 1.0 / 98.9%    0.1 / 1.0 / 98.9%
Static drop, VDD / VSS          0.79 / 1.19%         0.79 / 1.19%
Power                           61.603 mW            61.620 mW
==============================  ===================  ===================

The power figure follows the activity of the bench's workload run on the
final netlist, which the new bench changed slightly. The recorded figures
were written again (below).

The floorplan check was run on two bad databases made from the placed
design, and failed on both:

.. code-block:: text

   u_coef_hi moved by one site
   FAIL  frozen_macro   u_coef_hi at 47.628 2.160 R0, frozen 47.574 2.160 R0
   floorplan_check: FAIL (1 items)

   u_coef_hi moved, and the die 0.54 um narrower
   FAIL  frozen_die     placed 0.0 0.0 163.512 92.34, frozen 0 0 164.052 92.340 um
   FAIL  frozen_macro   u_coef_hi at 47.628 2.160 R0, frozen 47.574 2.160 R0
   floorplan_check: FAIL (2 items)

Sign-off
========

``make signoff`` ran from a clean checkout of commit 45ce724, beside the
lock, and rebuilt every stage. The sign-off command passed every check, and
every own check passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 218 s
   PASS  mutants      2 of 2 items passed, 255 s
   PASS  gatesim      22 of 22 items passed, 324 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS feldspar_fti: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   floorplan_check: PASS
   vt_report: PASS
   scan_shift: PASS (4424 flops in 9 chains)
   xprop_reset: PASS (RTL)
   xprop_reset: PASS (netlist)

``signoff run --release`` then passed on the same checkout (29 passed, the
same five not applicable). A run with ``--record`` wrote
``runs/signoff.csv`` again. Its only changed value is the power, 61.620 mW.

The test command ``make ci`` passed in a fresh clone of the same commit, with
an empty home folder and only ``PATH``, ``PYTHON_EXE``, ``FLOW_HOME`` and
``PDK_ROOT`` set, in 2 minutes 48 seconds: ``6 passed, 0 failed``.

Throughput on the final netlist
===============================

The gate-level check ran every bench run on the final netlist from three
random starts and from all ones. Its item for the workload reads::

   final/test=workload   pass   passes from seed1, seed2, seed3, ones

The workload sends 16 segments of 512 words with 16 phases, back to back
and with the source never stalling. It fails when the interval between two
``out_start`` is above 512 cycles, when the latency is above 11 cycles or
differs between segments, when fewer segments start than were sent, when
``seg_ready`` falls inside the back-to-back traffic, when ``out_valid`` falls
inside the burst, and on any output sample that differs from the reference
model. Each of its four logs on the final netlist ends with::

   FIGURE segment_cycles 512
   FIGURE latency_cycles 10
   BENCH PASS

Surviving mutants
=================

The draws 2, 3 and 4 of the mutants check had passed at commit 8491075 with
eleven survivors. Each was traced to a rule of the specification. Five can be
told from the design by a stimulus that the specification allows, and got a
check. The other six cannot, by the arguments below, and stay as survivors.

=========  ====================================  ===========================  ==========
Draw, no.  Mutant                                Check that catches it        Caught by
=========  ====================================  ===========================  ==========
2, 98      ``~test_mode`` of the ``u_coef_hi``   no enable in test mode       testmode
           enable held at 0
3, 16      ``u_coef_hi`` chip enable held at 1   coefficient macros together  reset_both
4, 8       ``u_bank0_lo`` chip enable held at 1  no enable in test mode, and  testmode
                                                 enable totals
4, 19      core acknowledge not held until the   one enable per indirect      ring
           request falls                         access (705 seen, 55 due)
3, 0       ``ring_rst`` inverted in the shadow   zero counts while the core   reset_both
           load                                  is held in reset
=========  ====================================  ===========================  ==========

The six that remain are reset or load changes that the minimum reset lengths
of the specification, section 8, hide:

- Draw 2, 90 (``u_unroller.group_first``) and draw 3, 93
  (``u_interp.stage_start``) lose their reset. Both are shift registers
  whose inputs are reset, so they are zero after five reset cycles.
- Draw 2, 92 (``u_unroller.win_valid``) loses its reset. Its input is zero
  from the second reset cycle.
- Draw 4, 110 (``u_coef_store.indirect_access``) loses its reset. Its input
  needs the core's request and acknowledge, which are reset, and its only
  load, ``cx_done``, is reset.
- Draw 3, 96 lets the snapshot capture in the first cycle of a core reset.
  The acknowledge stays low through the reset, so no copy can take that
  snapshot before a capture after the release replaces it.
- Draw 3, 102 loads ``u_unroller.rd_sel_bank`` in every cycle instead of
  at the read start. Its source changes only at the edge that raises the
  start, so the two agree in every cycle in which a read is issued.

The draws were run again on commit 45ce724, each with its own output folder:

=========  ===================  ===================  ===================
Draw       Over all modules     Control logic        Survivors
=========  ===================  ===================  ===================
default    30 of 30             20 of 20             none
2          30 of 30             18 of 20             90, 92
3          30 of 30             17 of 20             93, 96, 102
4          30 of 30             19 of 20             110
=========  ===================  ===================  ===================

DRC draws
=========

Each DRC run judges 36 of the die's 170 windows. Seven further draws were run
on the release layout, each with its own output folder, beside the default
draw of the sign-off run. None had a judged marker:

=========  ===============  ================
Draw       Judged markers   Stock markers
=========  ===============  ================
default    0                27,145
2          0                28,614
3          0                27,149
4          0                26,080
5          0                26,460
6          0                27,143
7          0                25,534
8          0                25,249
=========  ===============  ================

The stock markers lie in the 15 or 16 rules that stock blocks break too and
are not judged. The windows of different draws can overlap, so the eight
draws together still cover only a sample of the die.

Worst paths
===========

The worst setup path at SS is control logic, from the ``seg_valid`` port
register to ``u_record_writer.pending[10]``, at +61.5 ps in the sign-off
timing. Its second half is a chain of six OR gates in the writer's word
count decrement. It is the first limit on a faster clock. The worst datapath
path ends in the final adder of interpolator lane 1
(``u_interp.g_lane[1].u_lane.total[22]``), at +66.3 ps in the flow's own
timing of the final layout (``units.txt`` in the views folder). The flow's
timing of the control path is +50.3 ps, 11 ps below the sign-off figure, so
the datapath path has about 16 ps more slack than the control path. Both
meet, and the frozen RTL stays as it is.
