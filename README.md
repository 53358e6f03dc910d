# Feldspar-FTI

Feldspar-FTI is the fine-trigger interpolating readout engine of one channel of
an oscilloscope acquisition ASIC. It stores each acquired segment in one of two
ping-pong record banks, reads the finished bank back from the segment's coarse
trigger pointer, and shifts the record by its fractional trigger phase with a
12-tap, 4-lane polyphase FIR, so that the records of all segments overlay
exactly. Four 8-bit samples enter and four 12-bit samples leave in every cycle
of a 941 ps clock (4.25 GS/s). A register ring on its own 100 MHz clock carries
control, status and the coefficient table. The block is hardened as the ASAP7
macro `feldspar_fti`, with six SRAM macros, and is placed four times in the
ASIC. Later releases add a 1.5 GHz grade in the same footprint, functional
ECOs, and a compact derivative with a spare-cell base.

![Release 1.0's final layout (run 08), with the coefficient macros, the record macros and the interpolator from west to east](doc/layout.png)

The picture shows the placed cells and macros of release 1.0's final layout
(run 08), drawn by `flow/picture.tcl` (`make picture`).

## Targets and results

The table gives the specification's targets for release 1.0 against the
figures of its sign-off run. Run 22 rebuilt the same final DEF from a clean
checkout of commit c07bdbe and signed it off again with the same figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 941 ps | setup slack +61.5 ps | 08, 45ce724 |
| Hold at FF and SS | met | +11.9 ps (FF), +43.3 ps (SS) | 08, 45ce724 |
| Throughput | 512 cycles per 512-word segment | 512, on the RTL and the final netlist | 08, 45ce724 |
| Latency, first word read to first output | constant, at most 11 cycles | 10, constant | 08, 45ce724 |
| Arithmetic | bit-exact against the reference model | bit-exact in 11 bench runs, RTL and netlists | 08, 45ce724 |
| Minimum core reset | 40 cycles | applied by the bench | 08, 45ce724 |
| Vt mix by cell count | SLVT at most 35%, RVT at least 30% | SLVT 0.1%, LVT 1.0%, RVT 98.9% | 08, 45ce724 |
| Outline | die at most 15,148.6 um2, frozen | core 159.732 x 88.020 um, die 15,148.6 um2 | 08, 45ce724 |
| Static drop per rail | at most 2%, with 4 and 9 mW macros | VDD 0.79%, VSS 1.19% (estimate) | 08, 45ce724 |
| Signal layers | M1 to M7 | M2 to M7 | 08, 45ce724 |
| Size | at most 40,000 cells | 20,371 placed cells | 08, 45ce724 |
| DRC, LVS | no class beyond a stock block's | 0 judged markers in 8 draws, LVS clean | 08, 45ce724 |
| Power at the workload, TT | none set | 61.6 mW (estimate), the instance table's 27.6 mW plus the specification's 34 mW of macro power | 08, 45ce724 |

The power figure counts the macros twice, once by their Liberty views and once
at the specification's power. The top level should budget 43.7 mW per instance
(estimate), the standard cells plus the specification's macro power, as the
Feldspar-FTI integration notes, section 13, derive for every design.

## Designs

The family's designs are listed below, each with the figures of its own
sign-off run. Run 22 rebuilt all seven designs to those final DEFs from one
clean checkout of commit c07bdbe and signed them off again.

| Design | Release | Make target | Clock | Die (um) | Sign-off | Setup, SS | Hold, FF | Placed cells | Run, commit |
|---|---|---|---|---|---|---|---|---|---|
| Release 1.0 | 1.0 | `make views` | 941 ps | 164.052 x 92.340 | SIGNOFF PASS | +61.5 ps | +11.9 ps | 20,371 | 08, 45ce724 |
| 1.5 GHz grade | 1.1 | `make views GRADE=1500` | 666 ps | 164.052 x 92.340 | SIGNOFF PASS | +22.2 ps | +12.3 ps | 20,595 | 13, 6fdde30 |
| Functional ECO 1 | 1.2 | `make views ECO=1` | 941 ps | 164.052 x 92.340 | SIGNOFF PASS | +61.5 ps | +10.9 ps | 20,745 | 15, aeb8d8d |
| Compact derivative | 1.3 | `make views OUTLINE=compact` | 941 ps | 128.736 x 92.340 | SIGNOFF PASS | +56.6 ps | +12.4 ps | 20,609 | 17, 13e6352 |
| Spare base | 1.4 | `make views OUTLINE=compact BASE=spares` | 941 ps | 128.736 x 92.340 | SIGNOFF PASS | +56.5 ps | +12.4 ps | 21,221 | 19, 62ac919 |
| ECO 2 | 1.4 | `make views OUTLINE=compact ECO=2` | 941 ps | 128.736 x 92.340 | SIGNOFF OPEN, the frozen M1 item | +38.2 ps | +12.4 ps | 21,221 | 19, 29789e6 |
| Functional ECO 3 | 1.5 | `make views GRADE=1500 ECO=3` | 666 ps | 164.052 x 92.340 | SIGNOFF PASS | +19.4 ps | +11.5 ps | 20,985 | 21, 9f5cdbd |

The views, goals, pictures and weaknesses of each release are in the
Feldspar-FTI releases, and what the top level sees of each design is in the
Feldspar-FTI integration notes.

## Status

Six designs are signed off. Each ended in SIGNOFF PASS with every own check
passing in its sign-off run, and passed `make signoff` and its release bars
again in run 22.

ECO 2 is not signed off. Its sign-off passes every check but one item, the
single row of `signoff/pending`:

- `feldspar_fti_compact_eco2:frozen:layer/M1`. The frozen comparison counts
  every V1 via, whose cut carries an M1 enclosure, as a change of M1. Each
  spare pin that ECO 2 connects is on M1 and needs a new V1 via, and the
  rerouted nets' vias move within their pins, so the item finds 32 changes. The row's reason starts with 'tool:'.
  `checks/held_layers_check.py` stands in for it and compares the two GDS
  files layer by layer. They differ only in M2 to M7 and V1 to V6, so the M1,
  M8, M9 and base-layer masks are the base's. Version 1.6d of the sign-off
  command, tried again in runs 20, 22 and 23, found the same 32 changes.

`make signoff OUTLINE=compact ECO=2` therefore ends in SIGNOFF OPEN with every
own check passing, and its release bars fail on that item alone. Release 1.4
carries ECO 2's views from its final routed database of run 19, which is not
signed off.

## Building, testing and signing off

The project needs the installed `signoff` command, which is its sign-off,
together with the synthesis, layout, simulation and equivalence tools,
OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The tools, their versions and the step that each runs are
described in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make` | The whole flow from RTL to the hand-off views |
| `make views` | GDS, LEF abstract, Liberty for SS, TT and FF, netlist, SPEF and the SDC of each mode, in `build/be/views` |
| `make signoff` | The whole flow, the sign-off command on every check, and the project's own checks |
| `make release-bars` | The release bars of one design, in which nothing may be open |
| `make release-views` | The hand-off views of all seven designs, one after another |
| `make release-signoff` | `make signoff` and `make release-bars` for each of the seven designs in turn |
| `make ci` | The test command and what CI runs, for each of the seven designs the steps that apply to it, among them the function sign-off, the flow through global placement with its equivalence proof, the floorplan checks and the early sign-off run |

The settings of the designs table (`GRADE=1500`, `ECO=1`, `OUTLINE=compact`,
`BASE=spares`, `ECO=2`, `GRADE=1500 ECO=3`) select a design for any target.
Stages rerun only when the content of their inputs changes, and `build/` is
never committed. A design is signed off only when `make signoff` ends in
SIGNOFF PASS and every own check passes. SIGNOFF OPEN, where all that failed
is listed in `signoff/pending`, is not a sign-off. In run 23 `make ci` passed
33 steps in a fresh clone of commit d8ef04d with an empty HOME in 33 minutes
(Feldspar-FTI releases, section 9).

## Weaknesses

- Power and the static drop rest on the SRAMs' typical-only views and the
  specification's macro power, so both are estimates (Feldspar-FTI
  integration notes, section 13).
- DRC judges a sample of windows in each draw (Feldspar-FTI releases,
  section 9).
- Six mutants survive on release 1.0 and one on the 1.5 GHz grade, whose
  minimum core reset of 56 cycles is longer than the bench's 40
  (Feldspar-FTI releases, sections 3.3 and 4.3).
- ECO 1 keeps ten LVT cells and repeats some tens of cells of release 1.0's
  logic (Feldspar-FTI releases, section 5.4).
- The derivative's aspect ratio is 1.41 against its own target of about 1.45,
  and its footprint is not a drop-in for release 1.0 (Feldspar-FTI releases,
  section 6.4).
- ECO 2's frozen M1 item is open, and its count path is now the block's worst
  setup path at +38.2 ps (Feldspar-FTI releases, section 7.4).
- ECO 3's error count path is now the worst setup path of the grade's
  layout, at +19.4 ps (Feldspar-FTI releases, section 8.4).
- The crossings check is structural, and an invalid descriptor produces no
  output, so the four channels must see the same valid descriptors
  (Feldspar-FTI releases, section 10, and Feldspar-FTI integration notes,
  section 6).

## Documents

- [Feldspar-FTI specification](doc/specification.rst), with floorplan and clocking
- [Feldspar-FTI interface](doc/interface.rst), the ports, registers and ring
- [Feldspar-FTI releases](doc/releases.rst), the views, goals and weaknesses of each release
- [Feldspar-FTI integration notes](doc/integration.rst), for the top level, with power by component
- [Feldspar-FTI design review](doc/design_review.rst), the review findings and their tests
- [Runs record](runs/README.rst), the table of runs and a record of each run that decided something
