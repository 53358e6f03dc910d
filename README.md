# Feldspar-FTI

Feldspar-FTI is the fine-trigger interpolating readout engine of one channel of
an oscilloscope acquisition ASIC. It stores each acquired segment in one of two
ping-pong record banks, reads the finished bank back from the segment's coarse
trigger pointer, and shifts the record by its fractional trigger phase with a
12-tap, 4-lane polyphase FIR, so that the records of all segments overlay
exactly. Four 8-bit samples enter and four 12-bit samples leave in every cycle
of a 941 ps clock (4.25 GS/s). A register ring on its own 100 MHz clock carries
control, status and the coefficient table. The block is hardened once as the
ASAP7 macro `feldspar_fti`, with six SRAM macros, and placed four times in the
ASIC.

![Layout of feldspar_fti: coefficient macros, record macros and the interpolator, west to east](doc/layout.png)

The picture shows the placed cells and macros of the signed-off layout, drawn by
`flow/picture.tcl` (`make picture`).

## Targets and results

The table gives the specification's targets against the figures of the
release sign-off run (run 08 in `runs/`, commit 45ce724).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 941 ps | setup slack +61.5 ps | sign-off `slack` |
| Hold at FF and SS | met | +11.9 ps (FF), +43.3 ps (SS) | sign-off `slack` |
| Throughput | 512 cycles per 512-word segment | 512 | bench, `FIGURE segment_cycles` |
| Latency, first word read to first output | constant, at most 11 cycles | 10, every pointer and phase | bench, `FIGURE latency_cycles` |
| Arithmetic | bit-exact against the reference model | bit-exact, 11 runs, RTL and netlists | sign-off `bench`, `gatesim` |
| Vt mix by cell count | SLVT at most 35%, RVT at least 30% | SLVT 0.1%, LVT 1.0%, RVT 98.9% | `checks/vt_report.py` |
| Outline | about 2:1, 54% starting utilization, die at most 15,148.6 um2 | 159.732 x 88.020 um core (1.81), 54.0% at the floorplan, die 15,148.6 um2, frozen as floorplan inputs | sign-off `goals`, floorplan check |
| Static IR drop per rail | at most 2% | VDD 0.79%, VSS 1.19% (estimate) | sign-off `ir` |
| Signal layers | M1 to M7 | M2 to M7 | sign-off `routing` |
| Size | about 20,000 cells, at most 40,000 | 20,371 placed cells at TAPS 12 | sign-off `size`, runs 01 and 04 |
| DRC, LVS | no class beyond a stock block's | 0 judged markers in each of 8 sampled draws, LVS clean | sign-off `drc`, `lvs`, run 08 |

Power and static drop rest on the SRAMs' typical-only views and the
specification's macro power, so they are estimates. The first plan estimated
about 50,000 cells, which the design does not reach at any tap count from 8
to 12. TAPS was set to 12, the nearest, the planned size was corrected to the
measured one, and no logic was added to reach the old figure.

## Status

The RTL is frozen, and so are the outline, the region bounds and the macro
origins, which are inputs of the floorplan. From here on an RTL change needs a
reason from a report, a review or a failing test.

The block is signed off: `make signoff` from a clean checkout of commit
45ce724 rebuilt every stage, and the sign-off command ended in SIGNOFF PASS
(29 checks passed, and frozen, antenna, rebuilt, levels and faults not
applicable), with every own check passing (floorplan, frozen outline and
chains, Vt shares, scan shift, and the four-state reset simulation on the RTL
and the final netlist). The release bars (`signoff run --release`) passed on
the same checkout. Nothing stands in `signoff/pending`.

Known weaknesses and open points:

- Power and the static drop rest on the SRAMs' typical-only views and the
  specification's macro power, so both are estimates.
- Each DRC run judges 36 of the die's 170 windows. Eight draws on the release
  layout had no judged marker, but their windows can overlap, so together they
  still cover only a sample of the die.
- Six mutants of the drawn sets 2, 3 and 4 survive. Each is a lost reset or a
  load change that the minimum reset lengths hide, so no stimulus that the
  specification allows can tell it from the design. The arguments are in run
  08.
- The core reset's minimum of 40 cycles covers a hazard between the two
  clocks that a simulation without delays cannot show. The bench applies the
  minimum, but it would pass with 4-cycle resets too.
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

The SDC sets no slew limit on clock paths, so no own clock-slew check is
needed. The sign-off command holds the clock pins to 60 ps at TT, and the
worst is 41 ps.

Flat timing across a hierarchy does not apply, because the block is hardened
as one level.

## Release 1.0

Release 1.0 was signed off at commit 45ce724 in run 08
(`runs/08-release.rst`). The commits after it add only the run record, the
recorded figures and this README.
The hand-off views are built from a clean checkout by the targets below.

| View | Make target | Path |
|---|---|---|
| GDS | `make views` | `build/be/views/feldspar_fti.gds` |
| LEF abstract | `make views` | `build/be/views/feldspar_fti.lef` |
| Liberty, SS, TT and FF | `make views` | `build/be/views/feldspar_fti_{ss,tt,ff}.lib` |
| Netlist | `make views` | `build/be/views/feldspar_fti.v` |
| SPEF, SS, TT and FF | `make views` | `build/be/views/feldspar_fti_{ss,tt,ff}.spef` |
| SDC, func mode | `make views` | `build/be/views/feldspar_fti_func.sdc` |
| SDC, shift mode | `make views` | `build/be/views/feldspar_fti_shift.sdc` |
| Vt report | `make check-vt-final` | `build/checks/vt_report.txt` |

Signed off: every check of the sign-off command in both modes at SS, TT and
FF, and the release bars. Estimated: power and static drop (typical-only SRAM
views). Open: nothing in `signoff/pending`. The weaknesses above stand.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off,
together with the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Everything that names those tools or
holds their own options lives in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | The test command and what CI runs: the function sign-off (lock, design, bench, coverage, mutants), the reference model's hand-computed cases, the flow through global placement with scan stitching, equivalence of that netlist with the RTL, the floorplan and reset checks, and the early sign-off run |
| `make` | The whole flow from RTL to the hand-off views |
| `make signoff` | The whole flow, the sign-off command on every check, and the project's own checks |
| `make views` | GDS, LEF abstract, Liberty for SS, TT and FF, netlist, SPEF and the SDC of each mode, in `build/be/views` |

Stages rerun only when the content of their inputs changes. `build/` holds all
results and is never committed.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers and the ring, with the outcome of every
  request that can meet another.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for the top-level owner.
- `runs/`: the table of runs and a record of each run that decided something.
