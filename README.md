# Feldspar-FTI

Feldspar-FTI is the fine-trigger interpolating readout engine of one channel of
an oscilloscope acquisition ASIC. It stores each acquired segment in one of two
ping-pong record banks, reads the finished bank back from the segment's coarse
trigger pointer, and shifts the record by its fractional trigger phase with a
12-tap, 4-lane polyphase FIR, so that the records of all segments overlay
exactly. Four 8-bit samples enter and four 12-bit samples leave in every cycle
of a 941 ps clock (4.25 GS/s). A register ring on its own 100 MHz clock carries
control, status and the coefficient table. The block is hardened as the
ASAP7 macro `feldspar_fti`, with six SRAM macros, and placed four times in the
ASIC. A second speed grade runs the same footprint at 666 ps (6.0 GS/s) for a
second instrument of the family. Release 1.2 adds functional ECO 1 to the
941 ps part, a count of segments with saturated samples, made on release
1.0's routed layout. Release 1.3 adds the compact derivative: ECO 1's
function at 941 ps, laid out anew in a die 21.5% smaller at the same height
for a cost-reduced four-channel ASIC. Release 1.4 adds 34 groups of spare
cells to the derivative's layout, the base that goes to masks, and makes
ECO 2, a saturating error count, on that base in metal only.

![Layout of feldspar_fti: coefficient macros, record macros and the interpolator, west to east](doc/layout.png)

The picture shows the placed cells and macros of the signed-off layout, drawn by
`flow/picture.tcl` (`make picture`).

## Targets and results

The table gives the specification's targets for each design against the
figures of its sign-off run: release 1.0 (941 ps) from run 08 at commit
45ce724, the 1.5 GHz grade (666 ps) from run 13 at commit 6fdde30, and
functional ECO 1 (941 ps, release 1.0's limits) from run 15 at commit aeb8d8d,
the compact derivative (941 ps, its own outline goals) from run 17 at
commit 13e6352, and the spare base and ECO 2 (941 ps, the derivative's limits)
from run 19 at commits 62ac919 and 29789e6, all in `runs/`. Run 14 repeated the first two from a clean
checkout of release 1.1, run 16 the first three from a clean checkout of
release 1.2, run 18 all four from clean checkouts of release 1.3, and run
20 all six from one clean checkout of commit 2baae93, each to the final DEF
of its own run. ECO 1's,
the derivative's, the base's and ECO 2's targets are release 1.0's but for
the rows marked as their own.

| Target | Release 1.0, 941 ps | Measured | 1.5 GHz grade, 666 ps | Measured | ECO 1, measured | Compact derivative, measured | Spare base, measured | ECO 2, measured | Source |
|---|---|---|---|---|---|---| --- | --- |---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 941 ps | setup +61.5 ps | 666 ps | setup +22.2 ps | setup +61.5 ps | setup +56.6 ps | setup +56.5 ps | setup +38.2 ps | sign-off `slack` |
| Hold at FF and SS | met | +11.9 ps (FF), +43.3 ps (SS) | met | +12.3 ps (FF), +39.1 ps (SS) | +10.9 ps (FF), +31.1 ps (SS) | +12.4 ps (FF), +38.3 ps (SS) | +12.4 ps (FF), +38.3 ps (SS) | +12.4 ps (FF), +38.3 ps (SS) | sign-off `slack` |
| Throughput | 512 cycles per 512-word segment | 512 | 512 cycles per 512-word segment | 512, also on the final netlist | 512, also on the final netlist | 512, also on the final netlist | 512, also on the final netlist | 512, also on the final netlist | bench, `FIGURE segment_cycles` |
| Latency, first word read to first output | constant, at most 11 cycles | 10 | constant, at most 11 cycles | 11 | 10 | 10 | 10 | 10 | bench, `FIGURE latency_cycles` |
| Arithmetic | bit-exact against the reference model | bit-exact, 11 runs, RTL and netlists | same | bit-exact, 11 runs, RTL and netlists | bit-exact, 12 runs with the saturation run, RTL and netlists | bit-exact, 12 runs with the saturation run, RTL and netlists | bit-exact, 12 runs with the saturation run, RTL and netlists | bit-exact, 12 entries with the saturation and error-limit runs, RTL and netlists | sign-off `bench`, `gatesim` |
| Minimum core reset | 40 cycles | applied by the bench | at least 30 ns plus 4 cycles, 56 cycles | the bench applies 40, below the minimum | applied by the bench | applied by the bench | applied by the bench | applied by the bench | specification, sections 8 and 16.6 |
| Vt mix by cell count | SLVT at most 35%, RVT at least 30% | SLVT 0.1%, LVT 1.0%, RVT 98.9% | same | SLVT 1.3%, LVT 3.4%, RVT 95.4% | SLVT 0.1%, LVT 1.1%, RVT 98.8% | SLVT 0.2%, LVT 1.1%, RVT 98.7% | SLVT 0.2%, LVT 1.1%, RVT 98.8% | SLVT 0.2%, LVT 1.1%, RVT 98.8% | `checks/vt_report.py` |
| Outline and footprint | die at most 15,148.6 um2, frozen | 159.732 x 88.020 um core, die 15,148.6 um2 | release 1.0's die, macros and pins | equal LEF abstract, all 239 pins | equal LEF abstract, all 239 pins | own goals below | the derivative's goals, equal LEF abstract | the derivative's goals, equal LEF abstract | sign-off `goals`, floorplan and footprint checks |
| Static IR drop per rail | at most 2% (4 and 9 mW macros) | VDD 0.79%, VSS 1.19% (estimate) | at most 2% (5.7 and 12.8 mW macros) | VDD 1.11%, VSS 1.68% (estimate) | VDD 0.79%, VSS 1.19% (estimate) | VDD 0.93%, VSS 1.53% (estimate) | VDD 0.92%, VSS 1.53% (estimate) | VDD 0.92%, VSS 1.53% (estimate) | sign-off `ir` |
| Signal layers | M1 to M7 | M2 to M7 | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | sign-off `routing` |
| Size | at most 40,000 cells | 20,371 placed cells | at most 40,000 cells | 20,595 placed cells | 20,745 placed cells | 20,609 placed cells | 21,221 placed cells | 21,221 placed cells | sign-off `size` |
| DRC, LVS | no class beyond a stock block's | 0 judged markers in 8 draws, LVS clean | same | 0 judged markers in 5 draws, LVS clean | 0 judged markers in 3 draws, LVS clean | 0 judged markers in 3 draws, LVS clean | 0 judged markers in 3 draws, LVS clean | 0 judged markers in 3 draws, LVS clean | sign-off `drc`, `lvs` |
| Power at the workload | none set | 61.6 mW (estimate) | none set | 86.3 mW (estimate) | 61.7 mW (estimate) | 61.7 mW (estimate) | 61.7 mW (estimate) | 61.7 mW (estimate) | sign-off `power` |
| ECO: release 1.0's ports, pins, pin order, outline, placement and clock tree | | | | | unchanged but the 56 new flops on the tree | | | | sign-off `frozen` |
| ECO: start cells moved | | | | | 0 of at most 0 | | | | sign-off `goals` |
| ECO: cells added | | | | | 374 of at most 500 | | | | sign-off `goals` |
| ECO: cells removed | | | | | 0 of at most 50 | | | | sign-off `goals` |
| Derivative: die area | | | | | | 11,887.5 um2 of at most 12,400 | | | sign-off `goals` |
| Derivative: core and die height | | | | | | 88.020 and 92.340 um, at most 88.02 and 92.34 | | | sign-off `goals` |
| Derivative: core width, frozen at its first full pass | | | | | | 124.416 um, at least 124.416 and at most 124.416 | | | sign-off `goals`, floorplan check |
| Derivative: release 1.0's ports and pin order on each edge, west and east pins at release 1.0's places | | | | | | equal, 237 signal pins | | | sign-off `frozen`, pin check |
| Derivative: aspect ratio about 1.45 | | | | | | 1.41 | | | floorplan check |
| Derivative: local density by region at most 65% | | | | | | 63.7% at most (unroller) | | | density check |
| Base: cells added, at most 3% of the derivative's placed cells | | | | | | | 612 of at most 618 | | sign-off `goals` |
| Base: cell area added, at most 1.5% of the derivative's | | | | | | | 42.1 um2, 1.22% | | stage figures (run 19) |
| Base: start cells moved, removed or resized, and the clock tree | | | | | | | 0, 0, 0, tree unchanged | | sign-off `frozen`, `goals` |
| Base: local density by region at most 65% | | | | | | | 64.5% at most (unroller) | 64.5% at most (unroller) | density check |
| Base: groups complete, spares within 3 um of their centre, every cell within 20 um of one | | | | | | | 34 groups, 2.88 um, 18.92 um | 13 spares used, the rest tied | spare check |
| ECO 2: cells added, removed, moved or resized | | | | | | | | 0, 0, 0, 0 | sign-off `goals` |
| ECO 2: base layers, ports, pins, pin order, outline, placement and clock tree of the base | | | | | | | | unchanged | sign-off `frozen` |
| ECO 2: M1, M8 and M9 held | | | | | | | | M8 and M9 unchanged; the M1 item open (tool: it counts V1 vias), M1 mask unchanged | sign-off `frozen`, held-layers check |

Power and static drop rest on the SRAMs' typical-only views and the
specification's macro power, so they are estimates. The first plan estimated
about 50,000 cells, which the design does not reach at any tap count from 8
to 12. TAPS was set to 12, the nearest, the planned size was corrected to the
measured one, and no logic was added to reach the old figure.

## Status

Release 1.0 (941 ps) is signed off: `make signoff` from a clean checkout of
commit 45ce724 ended in SIGNOFF PASS, with every own check passing, and the
release bars passed (run 08). Its RTL, outline, region bounds and macro
origins are frozen. Its scripts changed since only where a setting became a
variable whose default is release 1.0's value. Clean checkouts of commits
46f9c7b and ffa653d rebuilt it to the same final DEF, and `make signoff` and
the release bars passed again there (runs 12 and 14).

The 1.5 GHz grade is signed off: `make signoff GRADE=1500` ended in SIGNOFF
PASS with every own check passing, including the footprint check against
release 1.0's abstract (run 13). Its first sign-off (run 11) had one open
item: from a random start state the core answered a ring request flop that
the ring reset had not cleared yet, because the bench's first reset of 40
cycles is 26.6 ns at 666 ps. The grade's core now takes no ring request while
the ring reset pin is low. A clean checkout of the release rebuilt both grades
to the final DEFs of runs 08 and 13, and both passed sign-off and the release
bars there (run 14). `make ci`, which covers both grades through their early
sign-off runs, passed in a fresh clone with an empty HOME.

Functional ECO 1 (release 1.2) is signed off: `make signoff ECO=1` ended in
SIGNOFF PASS with every own check passing (run 15). Its stage started from
release 1.0's final database, rebuilt to the DEF of run 08, and kept every
start cell in place, with 374 cells added and none removed. A clean checkout
of commit c3e46b5 rebuilt release 1.0, the grade and ECO 1 to the final DEFs
of runs 08, 13 and 15, and `make signoff` and the release bars passed for all
three there (run 16). `make ci`, which covers release 1.0, the grade and ECO 1
through their early sign-off runs, passed in a fresh clone with an empty HOME
in 13.5 minutes.

The compact derivative (release 1.3) is signed off: `make signoff
OUTLINE=compact` ended in SIGNOFF PASS with every own check passing, among
them the floorplan check with the derivative's limits and the pin check
against release 1.0's abstract (run 17). Its outline was derived from the
cell area of release 1.0's and ECO 1's final layouts and is frozen since its
first full pass: core 124.416 x 88.020 um, die 11,887.5 um2. A clean
checkout of commit 12ace50 rebuilt release 1.0, the grade and ECO 1 to the
final DEFs of runs 08, 13 and 15, and `make signoff` and the release bars
passed for all three there. The derivative's final layout (pass D of run 17,
at a placement density of 0.64) was rebuilt from an empty build folder at
commit 8ad4a53, and with its figures recorded (48d053d) `make signoff
OUTLINE=compact` and its release bars passed (run 18). `make ci`, which
covers all four through their early sign-off runs, passed in a fresh clone of
48d053d with an empty HOME in 12 minutes.

The spare base (release 1.4) is signed off: `make signoff OUTLINE=compact
BASE=spares` ended in SIGNOFF PASS with every own check passing, among them
the spare check and the density check, and its release bars passed (run 19).
It adds 612 spare cells in 34 groups to the derivative's final layout, moves,
resizes and removes no start cell, and leaves the clock tree as it was. It was
frozen once ECO 2's trial on it met setup and hold in both modes.

ECO 2 (release 1.4) is not signed off. Its sign-off passes every check but
one item of `frozen`: the comparison of M1 counts each V1 via, whose cut
carries an M1 enclosure, as a change of M1, and a spare's M1 pin can take a
new net only through a new V1 via. The item stands in `signoff/pending` with a
reason that starts with 'tool:', and `checks/held_layers_check.py` stands in:
the two GDS files differ only in M2 to M7 and V1 to V6, so the M1, M8, M9 and
base-layer masks are the base's. `make signoff OUTLINE=compact ECO=2` ends in
SIGNOFF OPEN with every own check passing, among them the mutants of the
change, and its release bars, which allow nothing open, were not run (run 19).
The item was tried again with version 1.6d of the sign-off command in run 20
and found the same 32 vias.

Release 1.4 was rebuilt and signed off from one clean checkout of commit
2baae93 on a new machine with an empty build folder (run 20): `make
release-views` rebuilt all six designs to the final DEFs of runs 08, 13, 15,
17 and 19, and `make release-signoff` passed `make signoff` and the release
bars for release 1.0, the grade, ECO 1, the derivative and the spare base,
each with every own check passing. For ECO 2 it ended as the item above
says: SIGNOFF OPEN with every own check passing, and its release bars in
SIGNOFF FAIL on that item alone. `make ci`, which covers all six designs
through their early sign-off runs, passed in a fresh clone of the same commit
with an empty HOME: 28 passed, 0 failed, in 16 minutes.

Known weaknesses and open points:

- Power and the static drop rest on the SRAMs' typical-only views and the
  specification's macro power, so both are estimates.
- Each DRC run judges 36 of the die's 170 windows. Eight draws on release
  1.0, five on the grade's final layout and three on ECO 1's had no judged
  marker, but their
  windows can overlap, so together they cover only a sample of each die.
- Six mutants of the drawn sets 2, 3 and 4 survive on release 1.0. Each is a
  lost reset or a load change that the minimum reset lengths hide. The
  arguments are in run 08. The grade's mutants were run for the default draw
  only.
- The bench applies core resets of 40 cycles. For release 1.0 this is the
  minimum, and it would pass with 4-cycle resets too. For the grade it is
  below the minimum of 56 cycles. The power-up case that this exposed is
  fixed, but a core reset alone shorter than 56 cycles is not shown to fail
  by any simulation without delays.
- One mutant survives on the grade (29 of 30): the ring reset gate of the
  snapshot handshake stuck open. By the argument in run 13 no port-level test
  from the bench's zero start can tell it apart; it was not proved.
- The grade's core reset synchronizer has a falling-edge stage, so its first
  stage has half a cycle (333 ps) to resolve. That stage shifts in the scan
  chain within the cycle of its neighbour, which the scan check counts.
- The grade's worst setup (+22.2 ps) and hold (+12.3 ps) paths both end at
  the west input port registers, whose 425 ps input delay leaves a narrow
  window, so hold delay there costs setup slack (run 11).
- The `ID` register is the same in both grades, so the host cannot tell them
  apart over the ring.
- The crossings check is structural. Data stability under the handshakes is
  shown only by the bench.
- An invalid descriptor produces no output, so the four channels must see the
  same valid descriptors for the downstream merge to stay paired (integration
  notes, section 6).
- The specification does not say which bank the first valid segment after a
  core reset uses, so the bench's count of record macro enables accepts
  either.
- In the test-mode run, the outputs are not judged while `test_mode` is high,
  because the macros are disabled and their outputs are undefined.

Of ECO 1 in particular:

- Ten new cells stay LVT, on the saturation counter's carry chain, the
  new logic's worst path (+47.9 ps at SS in the stage's timing), because a
  swap must keep 47 ps.
- The copied cones repeat some logic that release 1.0 already has (a core
  reset term and part of a write decode), some tens of cells, because the
  internal nets of two syntheses can't be matched by name.
- The ECO's synthesis keeps release 1.0's registers by a list. Without it,
  synthesis proved seven bits of `u_unroller.first_word` unneeded and dropped
  them, while release 1.0's layout keeps them.
- The bench reaches the set of `STATUS` bit 4 in its clearing cycle by trials
  that repeat until the copy falls on the clear, so that evidence rests on the
  fixed seed. A hand-made copy in which the clear of bit 4 is ignored failed
  the run, but not in the trial built for it.
- The pair at 0x05 shows no more clipped segments than segments only until
  `SEG_COUNT` first wraps; after that the difference holds modulo 2^16
  (interface, section 5).
- A ring reset can lose a core flag that a capture took but the ring had not
  yet copied, as for the error flags of release 1.0.
- The chains grew, so the top must generate its scan patterns again from the
  ECO's netlist (integration notes, section 10).

Of the compact derivative in particular:

- The regions were sized for a local density of at most 65%, and every
  region ends below it (63.7% at most) because placement targets 64% and
  leaves a point to the clock tree and repair. Since release 1.4 the density
  check holds the final layout to the limit (run 19).
- The core is at its least width of 124.416 um, which the VSS pads at
  x = 120 um set, so the aspect ratio is 1.41 against the derivative's own
  target of about 1.45, and utilization at the floorplan is 69.6% against
  about 67% planned.
- The derivative's fresh synthesis drops seven bits of
  `u_unroller.first_word` that ECO 1's keeps by list; the sign-off
  equivalence and RTL checks pass on it.
- The derivative's mutants and coverage are ECO 1's, because its RTL and
  bench are the same, and CI runs only its flow, floorplan checks and early
  sign-off run.
- The footprint is new, so the top takes a new LEF, and the derivative is
  not a drop-in for release 1.0 or ECO 1 (integration notes, section 11).

Of the spare base and ECO 2 in particular:

- ECO 2's frozen M1 item is open, as above, so ECO 2 is not signed off.
- The spares are the thinnest drives (xp33 and xp5). ECO 2's new loads on
  the error count's register outputs took the count's worst path from
  +78.8 ps to +38.2 ps at SS, now the block's worst setup path.
- The product that ECO 2's count change uses holds one more register output
  than the sixteen count bits (`u_enable_sync.stable`), because it holds on
  every pattern where the count must stop; the equivalence checker and
  sign-off prove the function, but it takes one more spare input.
- The router moved vias of two neighbouring nets besides the 38 that the
  stage rerouted, and one data net beside a group in the base stage.
- The error-limit run shares a bench entry with the saturation run, since
  sign-off takes at most twelve runs, and its reads during the bulk of
  invalid descriptors check `ERR_COUNT` but not the `STATUS` flags, which are
  checked exactly after each step.
- The groups hold no flip-flop, so a later change that needs a register is a
  base-layer ECO (integration notes, section 12).

The SDC sets no slew limit on clock paths, so no own clock-slew check is
needed. Flat timing across a hierarchy does not apply inside the block,
because it is hardened as one level. A top that times it flat may read hold
a few ps worse than the block's own sign-off; the integration notes, section
8, give that margin against each design's hold slack.

## Release 1.1

Release 1.1 carries both grades, each signed off: release 1.0 (941 ps),
unchanged, and the 1.5 GHz grade (666 ps). The views are built from a clean
checkout by the targets below, and each grade's views have the same file
names in its own folder.

| View | Release 1.0 | 1.5 GHz grade |
|---|---|---|
| GDS | `build/be/views/feldspar_fti.gds` | `build/g1500/be/views/feldspar_fti.gds` |
| LEF abstract | `build/be/views/feldspar_fti.lef` | `build/g1500/be/views/feldspar_fti.lef` |
| Liberty, SS, TT and FF | `build/be/views/feldspar_fti_{ss,tt,ff}.lib` | `build/g1500/be/views/feldspar_fti_{ss,tt,ff}.lib` |
| Netlist | `build/be/views/feldspar_fti.v` | `build/g1500/be/views/feldspar_fti.v` |
| SPEF, SS, TT and FF | `build/be/views/feldspar_fti_{ss,tt,ff}.spef` | `build/g1500/be/views/feldspar_fti_{ss,tt,ff}.spef` |
| SDC, func and shift modes | `build/be/views/feldspar_fti_{func,shift}.sdc` | `build/g1500/be/views/feldspar_fti_{func,shift}.sdc` |
| Worst path of every unit and class | `build/be/views/{units,unit_paths,classes}.txt` | `build/g1500/be/views/{units,unit_paths,classes}.txt` |
| Vt report | `build/checks/vt_report.txt` | `build/g1500/checks/vt_report.txt` |
| Make target | `make views`, `make check-vt-final` | `make views GRADE=1500`, `make check-vt-final GRADE=1500` |
| Sign-off | `make signoff`: SIGNOFF PASS | `make signoff GRADE=1500`: SIGNOFF PASS |

![Layout of the 1.5 GHz grade in the release 1.0 footprint](doc/layout_1500.png)

The picture shows the grade's final layout (run 14), drawn by
`flow/picture.tcl` (`make picture GRADE=1500`), with the macros where release
1.0 has them.

Signed off: both grades, every check in both modes at SS, TT and FF, and the
release bars of each. Estimated: power and static drop of both grades. Open:
nothing in `tb/pending` or `signoff/pending`. The weaknesses above stand.

## Release 1.2

Release 1.2 carries release 1.0 and the 1.5 GHz grade, both unchanged, and
functional ECO 1 on release 1.0 (specification, section 17). The ECO adds
`SAT_COUNT` at 0x05 (saturated segments in bits 15:0, `SEG_COUNT` of the same
shadow copy in bits 31:16), the sticky `STATUS` bit 4 and `ID` 0x4654_020C.
Its RTL, bench and model changes are patches in `eco/1/`, applied by make to
copies in `build/eco1`. Its layout is a scripted stage on release 1.0's final
database, which make rebuilds first: 56 new flip-flops and 318 other cells
are added next to the pins they connect, no start cell moves, and only
touched nets are routed again (run 15). It applies to the 941 ps part only.

| View | ECO 1 |
|---|---|
| GDS | `build/eco1/be/views/feldspar_fti.gds` |
| LEF abstract | `build/eco1/be/views/feldspar_fti.lef` |
| Liberty, SS, TT and FF | `build/eco1/be/views/feldspar_fti_{ss,tt,ff}.lib` |
| Netlist | `build/eco1/be/views/feldspar_fti.v` |
| SPEF, SS, TT and FF | `build/eco1/be/views/feldspar_fti_{ss,tt,ff}.spef` |
| SDC, func and shift modes | `build/eco1/be/views/feldspar_fti_{func,shift}.sdc` |
| Worst paths | `build/eco1/be/views/{units,unit_paths,classes}.txt`, and the new logic's in `build/eco1/be/eco1/eco1_new_paths.rpt` |
| Vt report | `build/eco1/checks/vt_report.txt` |
| Make target | `make views ECO=1`, `make check-vt-final ECO=1` |
| Sign-off | `make signoff ECO=1`: SIGNOFF PASS |

![ECO 1 on release 1.0's layout, the new cells in red](doc/layout_eco1.png)

The picture shows the ECO's final layout (run 15) with its 374 new cells in
red, drawn by `flow/picture_marked.py` (`make picture ECO=1`). The new logic
sits in the channel between the coefficient macros, beside the ring and
snapshot registers, and along the east side of the datapath, beside the
output stage.

## Release 1.3

Release 1.3 carries release 1.0, the 1.5 GHz grade and ECO 1, all unchanged,
and the compact derivative (specification, section 18): ECO 1's RTL laid out
anew at 941 ps in a core of 124.416 x 88.020 um, for a cost-reduced
four-channel ASIC whose channel column keeps release 1.0's pitch. Its outline
is derived in `outlines/compact/` by `flow/region_area.tcl` and
`flow/derive_outline.py` (`make OUTLINE=compact outline-derive`), and its west
and east pins stand at release 1.0's places and its north pins in release
1.0's order.

| View | Compact derivative |
|---|---|
| GDS | `build/compact/be/views/feldspar_fti.gds` |
| LEF abstract | `build/compact/be/views/feldspar_fti.lef` |
| Liberty, SS, TT and FF | `build/compact/be/views/feldspar_fti_{ss,tt,ff}.lib` |
| Netlist | `build/compact/be/views/feldspar_fti.v` |
| SPEF, SS, TT and FF | `build/compact/be/views/feldspar_fti_{ss,tt,ff}.spef` |
| SDC, func and shift modes | `build/compact/be/views/feldspar_fti_{func,shift}.sdc` |
| Worst paths | `build/compact/be/views/{units,unit_paths,classes}.txt` |
| Vt report | `build/compact/checks/vt_report.txt` |
| Make target | `make views OUTLINE=compact`, `make check-vt-final OUTLINE=compact` |
| Sign-off | `make signoff OUTLINE=compact`: SIGNOFF PASS |

![The compact derivative: the same macros and regions in a die 35.3 um narrower](doc/layout_compact.png)

The picture shows the derivative's final layout (run 17), drawn by
`flow/picture.tcl` (`make picture OUTLINE=compact`). It is drawn 640 pixels
wide like release 1.0's, so its scale is 1.27 times larger.

## Release 1.4

Release 1.4 carries release 1.0, the 1.5 GHz grade, ECO 1 and the compact
derivative, all unchanged, and two layouts of the derivative (specification,
section 19). The spare base is a scripted stage (`flow/spare_base.tcl`) on
the derivative's final database that adds 28 grid groups and 6 control
groups of 18 RVT spare cells, each tied low, and routes only their tie nets.
Its final layout is the one that goes to the base masks. ECO 2 makes
`ERR_COUNT` hold at 0xFFFF and reads `ID` 0x4654_030C. Its RTL and bench
changes are patches in `eco/2/` on top of ECO 1's. Its layout is computed
from the base's netlist and the ECO's synthesis by `flow/spare_eco.py`, mapped
onto 13 spares and reconnected in metal by `flow/metal_eco.tcl`, which moves,
adds and removes no cell (run 19). `make release-views` builds the views of
all six designs of the release, and `make release-signoff` signs them off
one after another, with the release bars of each (run 20).

| View | Spare base | ECO 2 |
|---|---|---|
| GDS | `build/compact/base/be/views/feldspar_fti.gds` | `build/compact/eco2/be/views/feldspar_fti.gds` |
| LEF abstract, equal to the derivative's | `build/compact/base/be/views/feldspar_fti.lef` | `build/compact/eco2/be/views/feldspar_fti.lef` |
| Liberty, SS, TT and FF | `build/compact/base/be/views/feldspar_fti_{ss,tt,ff}.lib` | `build/compact/eco2/be/views/feldspar_fti_{ss,tt,ff}.lib` |
| Netlist | `build/compact/base/be/views/feldspar_fti.v` | `build/compact/eco2/be/views/feldspar_fti.v` |
| SPEF, SS, TT and FF | `build/compact/base/be/views/feldspar_fti_{ss,tt,ff}.spef` | `build/compact/eco2/be/views/feldspar_fti_{ss,tt,ff}.spef` |
| SDC, func and shift modes | `build/compact/base/be/views/feldspar_fti_{func,shift}.sdc` | `build/compact/eco2/be/views/feldspar_fti_{func,shift}.sdc` |
| Worst paths | `build/compact/base/be/views/{units,unit_paths,classes}.txt` | `build/compact/eco2/be/views/{units,unit_paths,classes}.txt`, and through the change in `build/compact/eco2/be/eco2/eco2_paths.rpt` |
| Vt report | `build/compact/base/checks/vt_report.txt` | `build/compact/eco2/checks/vt_report.txt` |
| Changed mask layers | | `build/compact/eco2/be/views/changed_masks.txt` |
| Make target | `make views OUTLINE=compact BASE=spares`, `make check-vt-final OUTLINE=compact BASE=spares` | `make views OUTLINE=compact ECO=2`, `make check-vt-final OUTLINE=compact ECO=2` |
| Sign-off | `make signoff OUTLINE=compact BASE=spares`: SIGNOFF PASS | `make signoff OUTLINE=compact ECO=2`: SIGNOFF OPEN, the frozen M1 item (tool) |

![The spare base: 34 spare groups in yellow, the 13 spares that ECO 2 uses in red](doc/layout_spares.png)

The picture shows the final layout of ECO 2 (run 19), whose cells stand where
the base's do, with every spare in yellow and the 13 that ECO 2 uses in red,
drawn by `flow/picture_marked.py` (`make picture OUTLINE=compact ECO=2`). The
used spares sit beside the error count in the input strip, west, and one by
the register file in the coefficient channel.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off,
together with the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Everything that names those tools or
holds their own options lives in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | The test command and what CI runs, for release 1.0, then for the 1.5 GHz grade, for ECO 1, for the compact derivative, its spare base and ECO 2: the function sign-off (lock, design, bench, coverage, mutants), the reference model's hand-computed cases, the flow through global placement with scan stitching, equivalence of that netlist with the RTL, the floorplan and reset checks, and the early sign-off run; for ECO 1 the flow step is the proofs of the ECO netlist and the ECO stage on release 1.0's rebuilt layout, and the floorplan check and early run take the ECO's database; for the derivative only the flow, the floorplan and pin checks and the early run, since its RTL and bench are ECO 1's; for the spare base its stage and early run; for ECO 2 the function sign-off, the model cases and the change's mutants, then its proofs, stage and early run |
| `make` | The whole flow from RTL to the hand-off views |
| `make signoff` | The whole flow, the sign-off command on every check, and the project's own checks |
| `make release-views` | The hand-off views of all six designs, one after another: release 1.0, the 1.5 GHz grade, ECO 1, the compact derivative, its spare base and ECO 2 |
| `make release-signoff` | For each of the six designs in turn, `make signoff` and then the release bars (`make release-bars` with the design's settings); the last line counts the designs that passed both |
| `make views` | GDS, LEF abstract, Liberty for SS, TT and FF, netlist, SPEF and the SDC of each mode, in `build/be/views` |
| `GRADE=1500` | Added to any target, builds the 1.5 GHz grade in `build/g1500`, from a copy of the RTL with `grades/1500/rtl.patch` applied |
| `make check-footprint GRADE=1500` | Compares the grade's LEF abstract with release 1.0's |
| `ECO=1` | Added to any target, builds functional ECO 1 in `build/eco1`: the patched RTL and bench, the ECO synthesis, the netlist change (`make eco-proofs ECO=1` proves it), the ECO stage on release 1.0's final database (`make eco1 ECO=1`), views and checks |
| `OUTLINE=compact` | Added to any target, builds the compact derivative in `build/compact` from ECO 1's patched RTL and bench, with its own outline, through every stage, views and checks; `make check-floorplan OUTLINE=compact` also runs the pin check against release 1.0's abstract |
| `OUTLINE=compact BASE=spares` | Added to any target, builds the spare base in `build/compact/base` on the derivative's final database, its views and checks (`check-spares`, `check-density`) |
| `OUTLINE=compact ECO=2` | Added to any target, builds ECO 2 in `build/compact/eco2`: the patched RTL and bench, the synthesis like the derivative's, the netlist change (`make eco2-proofs` proves it), the metal-only stage on the base's final database (`make eco2`), views with the changed mask layers, and checks (`check-held-layers`, `check-change-mutants`) |

Stages rerun only when the content of their inputs changes. `build/` holds all
results and is never committed.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers and the ring, with the outcome of every
  request that can meet another.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for the top-level owner.
- `runs/`: the table of runs and a record of each run that decided something.
