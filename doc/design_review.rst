.. ============================================================================
.. design_review.rst
.. Faults found in the architecture reviews
.. ============================================================================

==========================
Feldspar-FTI design review
==========================

1. Results
==========

The Feldspar-FTI architecture plan was reviewed before design work by working
concrete cases through it and recomputing its budgets, and the plan was then
corrected (Feldspar-FTI plan review, DR-1 to DR-12). A second review covered
the resets, crossings and control added in the specification (S-1 to S-4). No
requirement was eased. Each fault is listed below with its failing case, its
severity, the fix and the testbench run or flow run that covers it.
Testbench runs are named by their ``+test`` value, and flow runs by their
number in the runs record.

+-------+--------------------------------------+----------+----------------------------------+------------------+
| Case  | Failing case                         | Severity | Fix                              | Covered by       |
+=======+======================================+==========+==================================+==================+
| DR-1  | Back-to-back segments with phases    | Serious  | Prefetch in readout cycle 0,     | backtoback,      |
|       | 0x10 and 0x80. A prefetch tied to    |          | when the reader takes the bank.  | workload         |
|       | the writer's descriptor loads 0x80   |          | The next register holds the      |                  |
|       | into the next register at cycle 2 of |          | phase from cycle 2 and feeds the |                  |
|       | the first segment, so every segment  |          | active registers by the end of   |                  |
|       | but the last of a burst is shifted   |          | cycle 4.                         |                  |
|       | by its successor's phase.            |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-2  | P = 2047, L = 512. The held first    | Serious  | Every window sample at a         | directed         |
|       | word also carries x[2047] at         |          | position below 0 or at 4L and    |                  |
|       | position 4L, and masking only a      |          | above is zero, whatever its      |                  |
|       | neighbouring segment's samples keeps |          | source.                          |                  |
|       | it, so the last outputs gain up to   |          |                                  |                  |
|       | 0.64 x[P] of error.                  |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-3  | TAPS = 10, P mod 4 = 3. A window     | Serious  | Window formed from the raw words | directed,        |
|       | built from aligned groups needs a    |          | and P mod 4, with                | workload         |
|       | fourth word for group 0, so the      |          | C = max(floor((TAPS-1)/2),       |                  |
|       | output comes a cycle later than for  |          | TAPS-6), so group 0 needs only   |                  |
|       | P mod 4 = 0. At TAPS = 12 every      |          | three words for every pointer    |                  |
|       | pointer needs four words, and an odd |          | (R2-3). The latency is 10 cycles |                  |
|       | TAPS made C a fraction.              |          | for every TAPS.                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-4  | Both resets end during an indirect   | Serious  | The data registers of every      | reset_xfer       |
|       | write to phase 37. A ring reset that |          | crossing have no reset, and the  |                  |
|       | clears the staged word and phase     |          | handshake alone qualifies them.  |                  |
|       | after the core has seen the request  |          |                                  |                  |
|       | makes the core write zeros into      |          |                                  |                  |
|       | phase 0, which no later reset        |          |                                  |                  |
|       | repairs. A core reset during a read  |          |                                  |                  |
|       | returns zeros marked done.           |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-5  | rst_n falls between edges 0 and 1.   | Serious  | The ready outputs are gated by   | reset_core,      |
|       | The registered ready outputs were    |          | the internal reset in every      | reset_both       |
|       | computed before the internal reset   |          | cycle in which it is asserted,   |                  |
|       | and are still high in cycle 2, so a  |          | as are the other outputs of the  |                  |
|       | word is taken at edge 3 into logic   |          | domain (R2-2).                   |                  |
|       | in reset and lost.                   |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-6  | A descriptor of length 0 with no     | Serious  | The writer consumes exactly the  | invalid          |
|       | words. A writer that clamps it to 16 |          | declared 0 to 1023 words. An     |                  |
|       | takes 16 words of the next segment,  |          | invalid descriptor's words are   |                  |
|       | and every later segment is shifted   |          | discarded, nothing is output for |                  |
|       | against its pointer. A length of 600 |          | it, and it is counted and        |                  |
|       | slips 88 words the other way.        |          | flagged.                         |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-7  | At the hand count of 23,000 to       | Serious  | TAPS is set to 12 after the      | runs 01 and 02   |
|       | 25,000 cells (about 3,300 um2), 54%  |          | first synthesis, and the planned |                  |
|       | and 2:1 give a core 83.4 um tall,    |          | size is corrected to the         |                  |
|       | shorter than the 84 um macros, which |          | measured size of about 20,000    |                  |
|       | can only stand upright.              |          | placed cells, with no logic      |                  |
|       |                                      |          | added. The outline comes from    |                  |
|       |                                      |          | the measured cell area with a    |                  |
|       |                                      |          | core at least 88 um tall, and    |                  |
|       |                                      |          | the aspect ratio gives way to    |                  |
|       |                                      |          | 1.81.                            |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-8  | With the products and trees in LVT   | Serious  | RVT wherever timing allows.      | Vt report, run   |
|       | and SLVT, the other 6,000 to 9,000   |          | Timing closed with margin, so    | 04               |
|       | of 50,000 cells cap RVT at 12 to     |          | most of the design is RVT, and   |                  |
|       | 18%, below the 30% floor.            |          | the Vt recovery stage swaps LVT  |                  |
|       |                                      |          | and SLVT data cells to RVT where |                  |
|       |                                      |          | the setup and hold margins       |                  |
|       |                                      |          | remain. The clock trees stay     |                  |
|       |                                      |          | LVT.                             |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-9  | Window and product registers gated   | Minor    | Every clock gate is open while   | four-state reset |
|       | by valid keep their clock stopped    |          | its domain is in reset, except   | simulation       |
|       | through a reset, so their tags stay  |          | those of the crossing data       |                  |
|       | unknown after reset in a four-state  |          | registers (S-1).                 |                  |
|       | simulation.                          |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-10 | When scan_en and test_mode fall, the | Minor    | Macro chip enables are held      | scan shift       |
|       | flops that drive the macro enables   |          | inactive while test_mode is      | simulation       |
|       | still hold shifted data, and the     |          | high, and the coefficients are   |                  |
|       | first functional edge writes a       |          | loaded again after a scan test.  |                  |
|       | random word.                         |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-11 | The region widths added to 192 um in | Minor    | Widths as shares of the outline. | early sign-off   |
|       | a 190 um core, the coefficient       |          | A macro block whose share cannot | run, floorplan   |
|       | channel came to 14.56 um, and the    |          | hold its macros and a channel of | check            |
|       | strip above the macros was blocked,  |          | at least 15 um is widened, and   |                  |
|       | although every row piece takes tap   |          | two halos separate the           |                  |
|       | cells, which wasted about 880 um2    |          | coefficient and record blocks.   |                  |
|       | and the ring node's place.           |          | The strip is open for the ring   |                  |
|       |                                      |          | node, and the 30 um tap rule is  |                  |
|       |                                      |          | checked.                         |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-12 | With RVT registers and OCV on clock  | Minor    | Budgets restated with the        | run 02           |
|       | and data, a cycle leaves about 718   |          | register Vt, and recomputed in   |                  |
|       | ps of library delay, an input about  |          | the specification with the scan  |                  |
|       | 440 ps and an output about 412 ps,   |          | flop (712, 411 and 390 ps).      |                  |
|       | against 780, 460 and 500 ps first    |          |                                  |                  |
|       | planned.                             |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| S-1   | A ring reset while an indirect write | Serious  | The crossing data registers have | reset_xfer       |
|       | to phase 37 waits in the core behind |          | clock gates of their own, opened |                  |
|       | a prefetch. With every gate open in  |          | only by their load enable.       |                  |
|       | reset, the staged word and phase     |          |                                  |                  |
|       | load the idle ring bus at the edge   |          |                                  |                  |
|       | that drops the request, and in the   |          |                                  |                  |
|       | core cycles before the core sees the |          |                                  |                  |
|       | request fall it writes that zero     |          |                                  |                  |
|       | word into phase 0.                   |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| S-2   | A core reset after word 100 of a     | Serious  | A core reset discards every      | reset_core       |
|       | 512-word segment. A source that      |          | accepted descriptor and word,    |                  |
|       | keeps its place offers the next      |          | and the source restarts with a   |                  |
|       | descriptor with the old segment's    |          | new descriptor followed by that  |                  |
|       | words 101 to 511 still ahead, so the |          | segment's word 0.                |                  |
|       | new segment takes them and every     |          |                                  |                  |
|       | later segment is misframed, with no  |          |                                  |                  |
|       | error shown.                         |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| S-3   | An indirect read of phase 5 followed | Serious  | STATUS.busy from the command     | ring, reset_xfer |
|       | at once by a staged write. The       |          | until the handshake has          |                  |
|       | read's completion copies the word    |          | returned. Writes to the staged   |                  |
|       | read over COEF_DATA0 a few ring      |          | registers and COEF_CMD are       |                  |
|       | cycles later, so the next command    |          | refused while busy and flagged   |                  |
|       | writes taps of phase 5 into the new  |          | in the sticky STATUS.refused,    |                  |
|       | phase, and every frame was           |          | and the ack bit means received.  |                  |
|       | acknowledged.                        |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| S-4   | CTRL.enable cleared with two         | Minor    | While enable is low the writer   | invalid (enable  |
|       | descriptors queued. The plan stops   |          | takes no descriptor and          | toggling), ring  |
|       | acceptance after the segment in      |          | desc_ready is low. Queued        |                  |
|       | progress but does not say whether    |          | descriptors and their words wait |                  |
|       | the queued descriptors are dropped   |          | and run after enable is set      |                  |
|       | or run.                              |          | again, and STATUS.idle shows     |                  |
|       |                                      |          | when the segment in progress has |                  |
|       |                                      |          | left.                            |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+

S-1 to S-3 are rated serious because each failing case corrupts the
coefficient table or every later record without any error shown, as DR-4 and
DR-6 do.

The checks named in the table, other than the testbench runs, are listed below
with the script that makes each and the target that runs it. The early
sign-off run is the sign-off command itself, run on the placed design.

===========================  ==============================  ===============================
Check                        Script                          Run by
===========================  ==============================  ===============================
Vt report                    ``checks/vt_report.py``         ``make signoff``, on the placed
                                                             and the final design
Floorplan check              ``checks/floorplan_check.tcl``  ``make ci``
Early sign-off run                                           ``make ci``
Four-state reset simulation  ``checks/xprop_reset.py``       ``make ci`` on the RTL,
                                                             ``make signoff`` on the netlist
Scan shift simulation        ``checks/scan_shift.py``        ``make signoff``
===========================  ==============================  ===============================

2. Review of the architecture changes
=====================================

The changes made to the architecture during design work were reviewed in the
same way, by working cases through the specification and the interface. They
were ``TAPS`` of 12 with a latency of 10, the bank release three reads early,
the unregistered ring inputs, the region widths and outline, and the rules for
invalid descriptors, disable, refused writes and the crossing gates. No fault
was serious. R2-1 added a rule, the longer minimum of ``rst_n``. For R2-2 to
R2-4 the RTL already behaved as the corrected text now states, so only the
text was changed. R2-5 was an open question about the channels of the ASIC
and is settled in the integration notes. The findings are listed below.

+-------+--------------------------------------+----------+----------------------------------+------------------+
| Case  | Failing case                         | Severity | Fix                              | Covered by       |
+=======+======================================+==========+==================================+==================+
| R2-1  | A snapshot in flight when a core     | Minor    | Minimum rst_n of 40 clk cycles   | reset_both,      |
|       | reset of about 18 clk cycles starts, |          | (37.6 ns), longer than the ring  | reset_xfer, with |
|       | legal under the old minimum of 4.    |          | side of a handshake (30 ns) plus | resets at the    |
|       | The reset clears the acknowledge     |          | the core's own 4 cycles, so the  | minimum length   |
|       | just after the ring has caught it.   |          | ring sees the acknowledge fall   |                  |
|       | The core leaves reset, still sees    |          | before the core can capture or   |                  |
|       | the request and captures again while |          | access again. Busy clears only   |                  |
|       | the ring copies the first capture,   |          | after the access has completed,  |                  |
|       | so SEG_COUNT can read a value that   |          | during the core reset when the   |                  |
|       | neither capture held. A core reset   |          | ring caught its acknowledge.     |                  |
|       | of more than about 32 cycles lets    |          |                                  |                  |
|       | busy clear during the reset, which   |          |                                  |                  |
|       | the interface denied.                |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| R2-2  | The text gated only desc_ready,      | Minor    | Text only. The RTL already gates | reset_core,      |
|       | seg_ready and out_valid by the core  |          | every core output by the core's  | reset_ring       |
|       | reset and enabled the output data    |          | internal reset, out_data by      |                  |
|       | register by group valid. Read so,    |          | out_valid and every ring_out     |                  |
|       | out_data and out_end show group L-1  |          | field by the ring's internal     |                  |
|       | in the first cycle of a core reset,  |          | reset. The interface now states  |                  |
|       | a frame taken at the first edge of a |          | that these ports are zero in all |                  |
|       | ring reset leaves on ring_out, and   |          | such cycles.                     |                  |
|       | out_data keeps group 15 after the    |          |                                  |                  |
|       | out_end of a lone 16-word segment.   |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| R2-3  | TAPS = 12, P mod 4 = 0, group 2. Its | Minor    | Text only. Each window keeps 11  | directed,        |
|       | window needs r[2] to r[16] in read   |          | samples of the one before and    | backtoback       |
|       | words 0 to 4, but the three newest   |          | takes four new samples from the  |                  |
|       | words when it is formed are words 2  |          | two newest words. At the record  |                  |
|       | to 4, so a window built from the     |          | end the held first word stands   |                  |
|       | three newest words, as the text said |          | in for word L and zeros for word |                  |
|       | for every group, lacks r[2] to r[7]. |          | L+1. Only group 0 is limited to  |                  |
|       |                                      |          | three words, which keeps the     |                  |
|       |                                      |          | latency at 10 for every pointer. |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| R2-4  | Steady 512/512 traffic with the bank | Minor    | Text only. The reasoning is      | backtoback, with |
|       | released three reads early. The      |          | restated with these cycles. A    | the wrap in the  |
|       | writer takes the next descriptor in  |          | prefetch tied to the writer's    | last three reads |
|       | cycle cycle0 - 3 of the current      |          | descriptor would put the next    |                  |
|       | segment, and not in the cycle in     |          | segment's phase into the next    |                  |
|       | which the reader takes the bank, as  |          | register from cycle cycle0 - 1,  |                  |
|       | the reasoning for the prefetch still |          | before the current segment's     |                  |
|       | said.                                |          | active load, so the prefetch     |                  |
|       |                                      |          | stays in cycle 0.                |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| R2-5  | An invalid descriptor produces no    | Minor    | No design change, because the    | invalid (no      |
|       | output. If one channel finds a       |          | integration rules exclude the    | output, counted  |
|       | descriptor invalid (a pointer of 4L  |          | case. The four channels must see | and flagged)     |
|       | in that channel only, for example)   |          | the same valid descriptors, and  |                  |
|       | while the other three output the     |          | the merge must pair segments by  |                  |
|       | segment, the sample-aligned merge    |          | out_start. A channel that drops  |                  |
|       | downstream falls out of step, with   |          | a segment outputs one fewer, and |                  |
|       | nothing at the output ports to show  |          | its ERR_COUNT and STATUS show    |                  |
|       | it.                                  |          | it.                              |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+

3. Review of the 1.5 GHz grade
==============================

The plan of the 1.5 GHz grade (Feldspar-FTI architecture, section 11) was
reviewed in the same way before its design work, by working cases through it
and recomputing its budgets (Feldspar-FTI plan review, DR-13 to DR-17). No
target was eased. Every finding is rated serious, because each would have
cost the grade its clock, its drop-in footprint or a reset rule, or changed
release 1.0 after its hand-off. The findings are listed below.

+-------+--------------------------------------+----------+----------------------------------+------------------+
| Case  | Failing case                         | Severity | Fix                              | Covered by       |
+=======+======================================+==========+==================================+==================+
| DR-13 | out_valid, out_start and out_end are | Serious  | Every clk output leaves a        | Sign-off timing  |
|       | registers ANDed with the core reset, |          | register directly and passes     | of every output  |
|       | out_data is ANDed again with         |          | only its port buffer. The output | at SS (run 13),  |
|       | out_valid (fan-out 48), and          |          | registers clear one edge ahead   | and reset_core   |
|       | seg_ready and desc_ready are masked  |          | of the internal reset, from a    | and reset_both   |
|       | in the same way. At 666 ps an east   |          | falling-edge stage of the reset  | on the grade's   |
|       | output has 128 ps after its register |          | synchronizer, and the ports show | RTL              |
|       | and a west ready output 80 ps.       |          | the release 1.0 values in every  |                  |
|       | out_data[26], at +130 ps at 941 ps,  |          | reset cycle.                     |                  |
|       | comes to about -145 ps.              |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-14 | The gap was sized at about 70 ps     | Serious  | Budgets restated. The grade's    | The grade's      |
|       | from the database before Vt          |          | RTL patch retimes the writer's   | first placement, |
|       | recovery, whose critical paths were  |          | count, gives the lanes' final    | with the worst   |
|       | already LVT and SLVT. From the       |          | adder and rounding a cycle each  | path of every    |
|       | signed-off RVT slacks less 275 ps,   |          | (latency 11) and removes the     | unit (run 10),   |
|       | the writer's count decrement comes   |          | output masks (specification,     | and the          |
|       | to about -214 ps, the lanes' final   |          | sections 16.3 and 16.4).         | unpatched RTL at |
|       | adders to about -209 ps and out_data |          |                                  | 666 ps (run 09)  |
|       | to about -145 ps. The budgets were   |          |                                  |                  |
|       | stated as 460, 180, 150 and 345 ps,  |          |                                  |                  |
|       | against 450, 150, 128 and 330 ps by  |          |                                  |                  |
|       | the specification's derivation, and  |          |                                  |                  |
|       | the west ready outputs (80 ps) were  |          |                                  |                  |
|       | left out.                            |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-15 | The minimum rst_n of 40 clk cycles   | Serious  | The minimum is a time, at least  | Specification,   |
|       | was derived as 30 ns of ring clock   |          | 30 ns plus 4 clk cycles, and is  | section 16.6,    |
|       | plus 4 core cycles. At 666 ps, 40    |          | set at 56 cycles at 666 ps.      | and integration  |
|       | cycles last 26.6 ns, less than the   |          |                                  | notes, section   |
|       | ring side alone, so a status or      |          | The core also takes no ring      | 9. A gate-level  |
|       | indirect read can mix two captures   |          | request while ``ring_rst_n`` is  | run from a       |
|       | after a minimum reset.               |          | low, which a power-up with the   | random start     |
|       |                                      |          | testbench's 40-cycle resets      | state showed the |
|       |                                      |          | needed.                          | power-up case    |
|       |                                      |          |                                  | (run 11), fixed  |
|       |                                      |          |                                  | in run 13. The   |
|       |                                      |          |                                  | core-alone case  |
|       |                                      |          |                                  | is not shown by  |
|       |                                      |          |                                  | simulation       |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-16 | Any RTL change for the grade (the    | Serious  | Release 1.0's RTL stays as       | Rebuild of       |
|       | writer's count, a lane stage, the    |          | signed off, and its scripts      | release 1.0 from |
|       | output masks) would change the       |          | change only where a setting      | the final        |
|       | netlist, final DEF, views, recorded  |          | becomes a variable with the      | checkout to the  |
|       | figures and latency of release 1.0   |          | release 1.0 default. The grade's | final DEF of run |
|       | after its hand-off.                  |          | RTL changes are a patch that     | 08, SHA-256      |
|       |                                      |          | make applies to a copy.          | d4042dba (runs   |
|       |                                      |          |                                  | 12 and 14)       |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-17 | The pin script constrains each edge  | Serious  | Every signal pin is placed at    | Footprint check, |
|       | and stretch and leaves the positions |          | its release 1.0 coordinates from | seen failing     |
|       | to the pin placer, so a new netlist  |          | a table generated from the       | once on a moved  |
|       | at 666 ps moves pins within their    |          | release 1.0 layout. The          | pin (run 11)     |
|       | stretches and the ASIC's routes to   |          | footprint check compares the LEF |                  |
|       | the four instances miss them.        |          | abstract with release 1.0's and  |                  |
|       |                                      |          | fails on any difference.         |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+

The footprint check of DR-17 is made by ``checks/footprint_check.py`` and run
by ``make check-footprint GRADE=1500`` and ``make signoff GRADE=1500``.

4. Review of functional ECO 1
=============================

The plan of functional ECO 1 (Feldspar-FTI architecture, section 12) was
reviewed in the same way before its design work (Feldspar-FTI plan review,
DR-18 to DR-22). No target was eased. Every finding is rated serious, because
each would have shown the host a wrong saturation status, failed a scan check
of the frozen layout, or missed the ECO's own goals. The findings are listed
below.

+-------+--------------------------------------+----------+----------------------------------+------------------+
| Case  | Failing case                         | Severity | Fix                              | Covered by       |
+=======+======================================+==========+==================================+==================+
| DR-18 | STATUS bit 4 was set from the        | Serious  | A core flag of its own is set at | saturation       |
|       | segment flag in progress. A 16-word  |          | out_end from the segment flag    | (saturated       |
|       | segment that saturates only in its   |          | and that group's decisions,      | sample in the    |
|       | last group is counted at out_end,    |          | cleared at capture with a set    | last group only, |
|       | but the flag clears there, so no     |          | winning, and cleared by the core | core reset in    |
|       | capture sees it and the bit stays 0. |          | reset. It feeds bit 4 as the     | mid-segment,     |
|       | A 512-word segment that saturates in |          | error flags do (specification,   | short segments   |
|       | group 0 sets the bit at a capture    |          | section 17.2).                   | between          |
|       | before out_end, and a core reset     |          |                                  | captures)        |
|       | before out_end leaves it set for a   |          |                                  |                  |
|       | segment never output.                |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-19 | The plan put the new flip-flops on   | Serious  | Every new flip-flop takes the    | Sign-off         |
|       | the existing clock net of their      |          | clock and the clock gate of its  | equivalence      |
|       | unit. The output data gate gives no  |          | register in the patched RTL, and | (clocks and      |
|       | edge after an out_end that no group  |          | a gate whose enable changes is   | gates as         |
|       | follows, so a segment followed by a  |          | part of the change               | enables) and     |
|       | gap would not be counted. On the     |          | (specification, section 17.4).   | crossings on the |
|       | ungated ring clock the shadow bits   |          |                                  | ECO's database   |
|       | would load in every ring cycle while |          |                                  | (run 15), and    |
|       | the core captures, and mix two       |          |                                  | saturation (a    |
|       | captures. The sticky bit behind the  |          |                                  | segment followed |
|       | control gate sets only if the gate's |          |                                  | by a gap)        |
|       | enable gains the new term.           |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-20 | The plan stitched each new flip-flop | Serious  | The new clk flip-flops are dealt | Scan shift       |
|       | into its nearest chain. About 40 new |          | across chains 0 to 7 within one  | simulation and   |
|       | clk flip-flops lie in two clusters,  |          | flop, each at the nearest point  | floorplan check  |
|       | so one or two of chains 0 to 7,      |          | of its chain. The new ring       | on the ECO's     |
|       | which release 1.0 balanced within    |          | flip-flops join chain 8, and     | database (run    |
|       | one flop, grow by 20 to 40 flops,    |          | shift-mode hold is repaired on   | 15)              |
|       | and the scan shift check and the     |          | the new links.                   |                  |
|       | floorplan check reject the spread.   |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-21 | The plan gave the saturation count   | Serious  | Address 0x05 returns SEG_COUNT   | saturation, its  |
|       | an address of its own. Each ring     |          | of the same shadow copy in bits  | pair check with  |
|       | frame reads one register, and the    |          | 31:16 beside SAT_COUNT in bits   | reads across     |
|       | shadow is copied about every six     |          | 15:0 (interface, section 5).     | copies           |
|       | ring cycles. With back-to-back       |          |                                  |                  |
|       | saturating short segments, a read of |          |                                  |                  |
|       | SEG_COUNT and then of SAT_COUNT      |          |                                  |                  |
|       | across a copy gives more saturated   |          |                                  |                  |
|       | segments than segments.              |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-22 | About 55 flip-flops, a 16-bit        | Serious  | One new term ahead of each       | The frozen       |
|       | incrementer, four overflow cones     |          | changed point instead of a copy  | comparison and   |
|       | and, with the whole synthesized      |          | of its cone. The goals are at    | the ECO's goals  |
|       | cones copied, a rebuilt read         |          | most 500 cells added and 50      | in its sign-off  |
|       | multiplexer of 16 bits or more come  |          | removed, with no start cell      | run (run 15)     |
|       | to 320 to 350 cells before hold      |          | moved (specification, sections   |                  |
|       | buffers. That is over the goal of    |          | 17.5 and 17.7).                  |                  |
|       | 300 cells, with about a hundred      |          |                                  |                  |
|       | removed cells to list as exceptions. |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+

The scan shift simulation and the floorplan check named for DR-20 are those of
section 1, run on the ECO's final database.

5. Review of the compact derivative
===================================

The plan of the compact derivative (Feldspar-FTI architecture, section 13)
was reviewed in the same way before its layout work (Feldspar-FTI plan
review, DR-23 to DR-27). No target was eased. Four findings are rated
serious, because each would have broken the static drop, the local density
that the outline was sized for, the pin order that the top relies on, or the
lock over the functional verdict. The findings are listed below.

+-------+--------------------------------------+----------+----------------------------------+------------------+
| Case  | Failing case                         | Severity | Fix                              | Covered by       |
+=======+======================================+==========+==================================+==================+
| DR-23 | A first draft sized the core at 70%  | Serious  | The core is at least 124.416 um  | Sign-off ir with |
|       | utilization from the first           |          | wide (2,304 sites), so the x =   | the derivative's |
|       | synthesis. Below a cell area of      |          | 120 um VSS pads and the three    | feed points and  |
|       | about 3,406 um2 the die is under 128 |          | straps under each lie on the     | the floorplan    |
|       | um wide, the VSS pads at x = 120 um  |          | block, and every pad lies wholly | check's core     |
|       | leave the block, and VSS keeps four  |          | inside the die (specification,   | width (run 17)   |
|       | of its six pads, none east of x = 80 |          | sections 18.2 and 18.5).         |                  |
|       | um where the interpolator sits, so   |          |                                  |                  |
|       | the drop rises above 2%. Just above  |          |                                  |                  |
|       | that area, the outer strap under     |          |                                  |                  |
|       | those pads runs past the core edge   |          |                                  |                  |
|       | and its feed points lie on no wire.  |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-24 | With a 124.4 um core, the two macro  | Serious  | Each region's width comes from   | First placement  |
|       | pairs and 15 um pin channels take    |          | its cell area in release 1.0's   | and global       |
|       | about 82.6 um, which leaves about    |          | and ECO 1's final layout at a    | route: local     |
|       | 41.8 um for the input strip,         |          | local density of at most 65%,    | density by       |
|       | unroller, interpolator and output.   |          | and the core width is their sum. | region and       |
|       | Those hold about 2,330 um2 of cells, |          | The die goal is 12,400 um2, a    | overflow; sign-  |
|       | about 72% local density against      |          | core of at most 129.97 um        | off goals on die |
|       | about 42% in release 1.0, and the    |          | (specification, section 18.2).   | area (run 17)    |
|       | locked die goal leaves no room to    |          |                                  |                  |
|       | back off.                            |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-25 | The pin script places the pins of    | Serious  | West and east pins keep release  | Pin check in the |
|       | each edge's stretch in the order     |          | 1.0's places, since the height   | floorplan check, |
|       | that placement favours, so a fresh   |          | is unchanged, and north pins     | which failed on  |
|       | synthesis and placement reorders the |          | keep release 1.0's order over    | a swapped pair;  |
|       | buses. The floorplan check looked    |          | the new stretches. A pin check   | sign-off frozen  |
|       | only at sides, and the footprint     |          | compares each edge's order with  | pin_order        |
|       | check does not apply to a new        |          | release 1.0's abstract and the   | against release  |
|       | footprint.                           |          | west and east shapes exactly     | 1.0 (run 17)     |
|       |                                      |          | (specification, section 18.4).   |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-26 | ECO 1's testbench patch carries the  | Serious  | The ECO's testbench patch is     | Sign-off lock,   |
|       | model change, the saturation run and |          | locked, and the derivative runs  | bench and        |
|       | the expectations for 0x05, STATUS    |          | all twelve testbench runs, the   | gatesim of the   |
|       | bit 4 and version 0x02, and only the |          | saturation run included, on the  | derivative (run  |
|       | release testbench was locked, so the |          | RTL and on the final netlist.    | 17)              |
|       | derivative's functional verdict      |          |                                  |                  |
|       | rested on a file outside the lock.   |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-27 | The region order conflicted with a   | Minor    | The clause is dropped and        | Floorplan check  |
|       | clause that put the coefficient      |          | release 1.0's order kept.        | (orientations,   |
|       | block beside the interpolator. Macro |          | Orientations are R0, MY, MX or   | facing pairs,    |
|       | orientations were open. The aspect   |          | R180 only, so the M4 pin edges   | aspect ratio)    |
|       | ratio had no target of the           |          | and supply stripes stay          | and sign-off     |
|       | derivative's own, and the die        |          | vertical. The aspect ratio of    | goals (run 17)   |
|       | height, which sets the column pitch, |          | about 1.45 is the derivative's   |                  |
|       | had no goal.                         |          | own target. The die height has a |                  |
|       |                                      |          | locked goal of 92.34 um beside   |                  |
|       |                                      |          | the core height.                 |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+

The pin check named for DR-25 is ``checks/pin_order_check.py``, which ``make
check-floorplan OUTLINE=compact`` runs beside the floorplan check.

6. Review of the spare base and ECO 2
=====================================

The plan of the spare base and metal-only ECO 2 (Feldspar-FTI architecture,
section 14) was reviewed in the same way before its layout work (Feldspar-FTI
plan review, DR-28 to DR-31). No target was eased. Three findings are rated
serious, because each would have failed timing or full scan in the base,
left the groups without a site, or left ECO 2 unable to meet timing on masks
that can no longer change. The findings are listed below.

+-------+--------------------------------------+----------+----------------------------------+------------------+
| Case  | Failing case                         | Severity | Fix                              | Covered by       |
+=======+======================================+==========+==================================+==================+
| DR-28 | With one flip-flop in each spare     | Serious  | The groups hold no flip-flop. A  | Sign-off timing  |
|       | group, its clock and data tied low,  |          | change that needs a new register | and structure    |
|       | timing reports about 28 unclocked    |          | is a base-layer ECO, as ECO 1    | checks, and the  |
|       | register pins in the base, and the   |          | was (specification, section      | floorplan        |
|       | full-scan item of the floorplan      |          | 19.2).                           | check's          |
|       | check fails on flip-flops that are   |          |                                  | full-scan item,  |
|       | not scan flops. A spare flip-flop on |          |                                  | on the base      |
|       | a clock leaf would change the clock  |          |                                  |                  |
|       | tree that the base keeps.            |          |                                  |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-29 | The route stage fills every row gap  | Serious  | In each group's window the stage | Sign-off         |
|       | with decap and filler cells down to  |          | removes the fill and decap,      | placement check  |
|       | the half site, so a stage that adds  |          | places the group and fills the   | and frozen       |
|       | spares only in free sites places     |          | window again, as ECO 1's stage   | placement of the |
|       | none, and spares forced onto the     |          | does (specification, section     | base, and the    |
|       | fill overlap it.                     |          | 19.4).                           | spare check      |
|       |                                      |          |                                  | (groups          |
|       |                                      |          |                                  | complete, spares |
|       |                                      |          |                                  | within 3 um of   |
|       |                                      |          |                                  | their centre)    |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-30 | The increment of the error count is  | Serious  | The groups gain AND2 and OR2 for | The trial's      |
|       | the snapshot core's worst path       |          | gating in one stage, and a       | timing in the    |
|       | (+78.8 ps at SS in the derivative).  |          | control group stands by the      | runs record, and |
|       | Built from a NAND2 and an inverter   |          | registers of each control unit   | the sign-off     |
|       | in a group up to 15 um away, the new |          | of least slack. The change       | slack check of   |
|       | qualifier adds about 95 ps before    |          | enters on the operand whose path | ECO 2            |
|       | derating, and a metal-only change    |          | keeps the most slack.            |                  |
|       | can neither resize a cell nor add a  |          | ECO 2 is mapped and timed on the |                  |
|       | buffer.                              |          | base as a trial, and the base is |                  |
|       |                                      |          | frozen only when the trial meets |                  |
|       |                                      |          | setup and hold at SS and FF in   |                  |
|       |                                      |          | both modes (specification,       |                  |
|       |                                      |          | section 19.8).                   |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+
| DR-31 | ECO 2 needs about 20 to 35 gates,    | Minor    | A group holds 18 cells and the   | The spare check  |
|       | because the version bit needs a term |          | budget is 3% of the placed       | (reach of 20     |
|       | of its own in the read select and    |          | cells, at most 618. The list is  | um), the base's  |
|       | the count has no all-ones net, which |          | corrected. The rule is that      | goal on cells    |
|       | the first group and cell budget left |          | every standard cell lies within  | added, and the   |
|       | too little room for. The first group |          | 20 um (x plus y) of a group      | density check on |
|       | list counted 13 cells where it       |          | centre, with every region at 65% | the derivative,  |
|       | stated 14. Groups about 20 um apart  |          | local density or less            | the base and ECO |
|       | in x cannot stand across the rowless |          | (specification, sections 19.2    | 2                |
|       | gap and the macros.                  |          | and 19.3).                       |                  |
+-------+--------------------------------------+----------+----------------------------------+------------------+

The spare check is ``checks/spare_check.tcl`` and the density check
``checks/density_check.tcl`` (specification, section 19.9), which ``make
check-spares`` and ``make check-density`` run on the layout that the make
variables select. The runs that cover these findings are in the runs record
(run 19).

7. Review of functional ECO 3
=============================

The plan of functional ECO 3 (Feldspar-FTI architecture, section 15) was
reviewed in the same way before its design work (Feldspar-FTI plan review,
DR-32 to DR-37). No target was eased. Five findings are rated serious,
because each would have shown the host a wrong saturation count, kept a test
in the plan that could not fail, cost the grade the setup slack that it
signs off with, or broken the frozen clock tree and placement. The findings
are listed below.

+-------+--------------------------------------+----------+----------------------------------+-------------------------+
| Case  | Failing case                         | Severity | Fix                              | Covered by              |
+=======+======================================+==========+==================================+=========================+
| DR-32 | The saturation run's segment whose   | Serious  | The count's negative decision is | saturation on ECO 3's   |
|       | last group ties at -2048. One lane's |          | the rounded value below -2048, a | RTL and final netlist   |
|       | truncated sum is -2049 and rounds up |          | new term beside the clamp, which | (run 21), and the       |
|       | to -2048, which is not saturated.    |          | is the clamp's below-limit term  | mutant                  |
|       | The grade decides its clamp on the   |          | without a truncated -2049 that   | ``decision_from_clamp`` |
|       | truncated sum, so its negative       |          | rounds up. It is not taken from  |                         |
|       | select is true there, and a count    |          | the clamp's select               |                         |
|       | taken from it counts the segment and |          | (specification, section 20.2).   |                         |
|       | sets STATUS bit 4.                   |          |                                  |                         |
+-------+--------------------------------------+----------+----------------------------------+-------------------------+
| DR-33 | The grade has a lane result register | Serious  | The decision is registered in    | saturation, its         |
|       | behind stage gate 4, which release   |          | the lane behind stage gate 4     | segments whose only     |
|       | 1.0 lacks. With ECO 1's single       |          | beside the result, and again in  | saturated sample is in  |
|       | decision register in the output      |          | the output stage behind the data | the first group, after  |
|       | stage, a group 0 after a gap is      |          | gate (specification, section     | a gap and back to back  |
|       | loaded while the data gate is closed |          | 20.3).                           | (run 21)                |
|       | and is lost, and in back-to-back     |          |                                  |                         |
|       | traffic the next segment's group 0   |          |                                  |                         |
|       | is counted into the segment that     |          |                                  |                         |
|       | ends.                                |          |                                  |                         |
+-------+--------------------------------------+----------+----------------------------------+-------------------------+
| DR-34 | The plan listed a mutant with the    | Serious  | The list holds six mutants that  | The change's mutant     |
|       | segment flag not cleared at out_end. |          | a run can tell apart, among them | check of ECO 3, six of  |
|       | The next out_start reloads the flag  |          | the segment flag cleared instead | six caught (run 21)     |
|       | before anything reads it, and an     |          | of loaded at out_start, the core |                         |
|       | invalid descriptor outputs nothing,  |          | flag not cleared at capture and  |                         |
|       | so no stimulus within the            |          | the decision from the clamp's    |                         |
|       | specification tells the mutant       |          | select. A mutant that no         |                         |
|       | apart, and the plan's demand that it |          | stimulus within the              |                         |
|       | fail a run cannot be met.            |          | specification can tell apart is  |                         |
|       |                                      |          | left off (specification, section |                         |
|       |                                      |          | 20.10).                          |                         |
+-------+--------------------------------------+----------+----------------------------------+-------------------------+
| DR-35 | A full flag set from the count's     | Serious  | The flag's next value is full OR | The trial's and the     |
|       | next value puts a 16-input AND after |          | (increment AND count = 0xFFFE),  | sign-off's setup slack  |
|       | the end of the count's carry chain,  |          | with the compare taken from      | through the error count |
|       | which is already the count's limit   |          | register outputs, so one gate    | (run 21)                |
|       | (ECO 2's worst path, error_count[0]  |          | follows the late enable          |                         |
|       | to error_count[15]), while every     |          | (specification, section 20.4).   |                         |
|       | unit of the grade has 21 to 32 ps of |          |                                  |                         |
|       | setup slack.                         |          |                                  |                         |
+-------+--------------------------------------+----------+----------------------------------+-------------------------+
| DR-36 | A new flip-flop on a clock leaf      | Serious  | No clock buffer or gate is       | Sign-off frozen         |
|       | invites resizing the leaf's gate or  |          | resized or added, and a leaf     | (placement, clock       |
|       | buffer, which the frozen clock tree  |          | that cannot take a sink passes   | tree), and the goals    |
|       | counts. An upsized start driver is   |          | it to a neighbouring leaf of the | cells_moved 0 and       |
|       | wider in ASAP7, so it overlaps a     |          | same gate. More drive comes from | cells_resized 0 (run    |
|       | neighbour or moves in legalization,  |          | new buffers. A start cell may    | 21)                     |
|       | which the frozen placement and the   |          | change only by a Vt swap of the  |                         |
|       | goal of no moved cell count.         |          | same footprint outside the tree, |                         |
|       |                                      |          | at most 50, each listed          |                         |
|       |                                      |          | (specification, section 20.8).   |                         |
+-------+--------------------------------------+----------+----------------------------------+-------------------------+
| DR-37 | The grade field of ID reads 0 in     | Minor    | A grade field of 0 means a 941   | The interface's ID      |
|       | release 1.1's grade too, and the     |          | ps part or release 1.1's grade,  | decode (section 3), and |
|       | plan did not say how firmware tells  |          | and the interface redefines bits | the goal of 800 cells,  |
|       | the designs apart. ECO 2's count     |          | 15:8 and gives the decode. The   | 390 added (run 21)      |
|       | limit was given as the read-index    |          | count's limit is its carry       |                         |
|       | path (+65.8 ps), where it is the     |          | chain. The grade's counter keeps |                         |
|       | carry chain (+38.2 ps). ECO 1's      |          | the update edge with a structure |                         |
|       | counter took 813 ps at 941 ps, not   |          | that fits 666 ps. The cell goal  |                         |
|       | about 300 ps. The cell goal left out |          | is 800, with buffers on tapped   |                         |
|       | buffers on tapped nets. ECO 2 was    |          | nets. The earlier designs stay   |                         |
|       | released with an open item, so not   |          | as released.                     |                         |
|       | every earlier design is signed off.  |          |                                  |                         |
+-------+--------------------------------------+----------+----------------------------------+-------------------------+

The change's mutant check named for DR-34 is ``checks/change_mutants.py``,
which ``make check-change-mutants GRADE=1500 ECO=3`` runs with the entry
``+test=saturation,error_limit`` at the grade's period of 666 ps on ECO 3's RTL. The saturation run covers
DR-32 and DR-33 on the RTL in the sign-off ``bench`` check and on the final
netlist in its ``gatesim`` check.
