# Tahr-RAKE

Tahr-RAKE is the multi-cell rake receiver and soft-handover combiner of a WCDMA
handset modem, implemented as one flat hardened level, `rake`, on IHP SG13G2 at
122.88 MHz. Antenna samples feed eight fingers (`NUM_FINGERS`), which despread
the pilot and the dedicated channel of their paths. A shared estimator and a
shared weighting unit combine the fingers of each cell into its deskew SRAM, and
the combiner sums the six cells into 8-bit soft bits. The TPC unit votes the
power-control command across the radio link sets. The block also carries a
neighbour's 136-bit pass-through bus through two register stages.

![Routed layout, run R34: cells, wires and the TopMetal1 straps; the wide light bands are the two SRAM rows](runs/r34_routed.png)

Main carries a post-freeze RTL change, the shared bank adder (69aff77: one
saturating adder for the six bank read-modify-writes and the complex product
from three multipliers), which brings the starting utilization to 52.94%.

Run R35, one `make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8` from an
empty build folder in a clean clone of 1576bcc, ended `signoff` with
**SIGNOFF PASS** (30 checks; mutants 26 of 30 and 20 of 20), and
`runs/signoff.csv` is its record. Its stages, its views and its record are
byte for byte those of R34, which had rerun the fixed ECO stage (8b71a96) on
a copy of R33's build folder, so the figures below are R34's and R35's
alike, and the layout picture is R34's of the same database. R35 meets
timing in both modes at every corner (setup +0.087 ns in `func` at the slow
corner, hold +0.033 ns at the fast corner), and its clocks (port skew
0.376 ns), electrical limits, DRC, LVS, antennas, IR drop, bench, coverage,
gate-level runs and mutants pass. The runs are recorded in `runs/`, R35 as
"R35 Closing make from an empty build folder" and R32 to R34 as "R32 to R34
Shared bank adder and the closing runs".

One requirement is missed: the idle power ratio (30.9% against 15%, three
attempts), which the project's own check measures, so `make signoff` ends
with status 2 from it alone. Partial load meets its limit (36.6% against
40%), and the starting utilization its window (52.94% against 52% within
1%).

Release 1.2 (tag `v1.2`, commit 5725ce8) was cut from run R35 and is the
last release; its release commit adds documents alone to R35's build, and
`signoff run --release` judged it with SIGNOFF PASS (31 checks; R35 record,
section 6). It has the idle
power ratio as its known miss. Release 1.1 (tag `v1.1`) was cut from run
R28 (R28 record, section on release 1.1) and had the idle power ratio and
the starting utilization as known misses. Release 1.0 (tag
`v1.0`, commit 9954b3b, run R15) has the TPC round map fault, the TPC
unassignment fault and both power ratios as known misses, which the change
log lists.

## Targets and results

Figures come from R35 (equal to R34's byte for byte) unless the row names
another run. Sign-off figures are `signoff`'s own, the others come from the
project's scripts on R35's routed database with its extracted parasitics, in
the same `make signoff`.
R23's figures, the build before the shared bank adder, stand in parentheses
where they help.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner | 8.138 ns, slack >= 0 | +0.087 ns in `func`, +1.082 ns in `shift` (R23: +0.054, +0.981) | signoff `slack` |
| Hold | >= 0 | +0.033 ns (fast corner, both modes; R23: +0.037) | signoff `slack` |
| Fabric clock | 12.5 ns | met; hclk port skew 0.227 ns | signoff `slack`, `clocks` |
| Throughput at SF4 | one symbol per 128 cycles | 128 cycles | bench `workload` |
| TPC latency, no contention | <= 12 cycles | met on every marked command | bench `tpc`, `partial`, `compressed` |
| Outline | 1.6:1, 52% start, fixed at freeze | 1,843.68 x 1,152.90 um die (2,125,579 um2), as fixed at freeze; 52.94% at the floorplan (R23: 53.93%), 66.60% routed | utilization script, signoff `placement` |
| Clock insertion delay | <= 2.7 ns | core_clk latest 2.306 ns at slow; hclk 0.768 ns at slow | insertion script with the slow SPEF |
| Clock port skew and slew | 0.5 ns, 150 ps | port skew 0.376 ns (R33: 0.502 ns, a miss); slew 134 ps at the typical corner | signoff `clocks` |
| Clock gating | >= 90% of flip-flops | 99.62% | gating script on the final netlist |
| Idle power | <= 15% of full load | 30.9% (`signoff` power of the standard cells, 1.334 of 4.319 mW; best 29.9%, R12), a miss | `signoff` power of each workload, power script |
| Partial-load power | <= 40% of full load | 36.6% (1.579 mW) | `signoff` power of each workload, power script |
| Cells, as placed | about 50,000 (corrected plan, specification section 1.1) | 49,738 at detailed placement, 55,670 routed (plan of the requirements: about 32,000, a miss) | cell-count script, signoff `placement` |
| Static IR drop | <= 3% per rail | 0.026%, ideal supplies at the TopMetal1 pins | signoff `ir` |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, 0 antenna violations | signoff `drc`, `lvs`, `antenna` |
| Electrical | Liberty and SDC limits | met | signoff `electrical` |
| Layers | Metal1 to TopMetal1 | held by the CI floorplan check | CI |
| Bench on RTL | every run passes | 16 of 16 items (12 runs) | signoff `bench` |
| Gate-level simulation | every run passes | 24 of 24 on the synthesized and final netlists | signoff `gatesim` |
| Coverage | 90% of lines and branches | 99.8% lines, 98.7% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 | 26 of 30 and 20 of 20 (survivors 13, 14, 23 and 24, each with a proof in the bench cases document, section 4; no mutant of margin) | signoff `mutants` |
| Scan | eight chains within 5% | eight chains of 763 or 764, flushed without a mismatch | scan-shift script |

## RTL freeze

The RTL is frozen at commit 19687ba. The die outline that 52% starting
utilization gives for it is 1,843.68 x 1,152.90 um (2,125,579 um2), with a core
of 1,828.32 x 1,137.78 um. From here on an RTL change needs a reason from a
report, a review or a failing test, and its commit message names it.

One such change is in: the shared bank adder and the three-multiplier complex
product (69aff77), for the starting utilization, which three attempts without
an RTL change had missed. Its reason and proofs are in its commit message and
in the record "R32 to R34 Shared bank adder and the closing runs".

## Closed and open

Closed: the specification, the interface, the review table (DR-01 to DR-18), the
bit-exact model and its cases, the RTL of every unit, the testbench,
constraints for `func` and `shift`, the flow from synthesis to GDS with its
two-round ECO stage, and the hand-off views. The flow repeats byte for byte
from one build to the next at four and at eight threads (R22, R23, R25, R28,
R31, R33 against R32, and R35 against R34), so one `make signoff` from an
empty build folder passed `rebuilt` against the views of the build before
it. By class: setup, hold, clocks and electrical
limits are met (R35), and so are partial-load power, the starting
utilization and the mutant bars. The starting utilization is
inside its window since the shared bank adder (52.94%). The hand-off views
(LEF, Liberty at three corners, `func` and `shift` SDC) are committed under
`views/`: the Liberty models from R34 (97b3f7c), the SDC views from R32
(equal in R34 and R35), and the abstract, unchanged since R15; R35 rebuilt
all six byte for byte from an empty folder.

Open, each listed in `signoff/pending` with its figure where it is a check:

- the idle power ratio: 30.9% against 15% (R35 and R34, `signoff` power of each
  workload; R23 31.7%). Three attempts have missed it: R12 (29.9%, the best figure), R14
  (37.0%, with the TPC branch gate and split branch gates) and R17 (30.7%,
  clock buffers above the branch gates sized from their loads). The clock
  network above the branch gates, the idle case's read timeline at the full
  symbol rate over six active banks and the hclk tree draw most of it ("P2
  Idle and partial-load power of R14b"); the changes that remain need RTL
  gating and a new clock root, and are estimated at 15.2% at best;
- DRC density and fill: the block carries no metal fill. `signoff` runs the
  kit's density rules only with `[decks] density`, which is off. A run of the
  kit's density deck on R17c's GDS found Metal1 to Metal5 at 12% to 30%
  against 35%, and a trial fill stage (branch `fill-stage`, not in R20 to R23, which
  still carries the density script that 3fb571b removed) left 10 windows of
  Metal2 and Metal3 below 25%. The abstract blocks every layer
  that the block uses, so the top cannot fill inside it (R18 to R20 record,
  section 6);
- the cell count: the plan's 32,000 is missed; the corrected planned size and
  each unit's count are in the specification, section 1.1;
- unit placement guidance: the weighting unit and the estimator are not where
  the floorplan puts them, the estimator spreads over several regions and the
  TPC unit over two (`runs/r35_units.png`, R35's detailed placement;
  `runs/r20_units.png` for R20, and R21 to R23 placed the same);
- clock insertion depends on where the tree stage's far-group rule splits a
  branch: in R15 two splits fell just below its 500 um threshold and gave
  2.646 ns, in R17 just above it (R18 to R20 record, section 7). R35 gives
  2.306 ns against 2.7 ns (R23 2.355 ns);
- hold at the top from the timing model: the model keeps the latest
  clock-to-output per edge, so the earliest can be up to 246 ps earlier at
  the fast corner and 635 ps at slow (integration notes, section 8, R32);
- the TPC branch clocks `tpc_valid` and `tpc_down` about 0.3 ns before the
  mean arrival of the port registers, and the ECO stage delays each by two
  cells. In R33 the second cell, a delay cell, took `tpc_down` 0.502 ns past
  sign-off's mean, and `clocks` failed; the stage now swaps such a cell for
  a buffer (R34: 1.745 ns and 1.769 ns against the stage's mean of 1.864
  ns). The stage's mean, over 311 registers, is 0.155 ns above sign-off's,
  over 319, and the difference was not traced;
- the global-route estimate stays pessimistic (R32: -0.823 ns at global route
  against -0.344 ns extracted after detailed routing, before the ECO stage;
  R23: -1.121 and -0.020 ns)
  and was not recalibrated. Probe C3 found that it doubles the shortest nets
  and falls a third short on the longest, and that the placement estimate's
  25% capacitance factor adds to it, so no single factor corrects it ("C3
  Global-route estimate against extraction");
- OpenROAD crashed (signal 11 in the global router's net removal) when the
  global-route stage removed 29 rebuffer cells in trial R26; R22 and R23
  removed 7 there without a crash, so the fault depends on the nets
  involved and main's flow is exposed to it;
- the repeat of the flow was shown on this machine only: R22 and R23 at
  eight threads gave byte-identical stage files and views, R25 at four
  threads gave stage files byte-identical to R23's (the GDS and SPEF differ in
  their date fields alone), and R35 at eight threads, from an empty folder,
  gave the stage files and views of R34, whose last stages ran at four.
  Another machine was not tried;
- the ECO stage's second round numbered its SRAM input buffers and port
  register delays from 0 again, and stopped on the first name that the
  first round had taken (trial R26b). R22 and R23 added none of them in the
  second round. The numbering now continues, and run R28 repeats R23's
  build with the fixed stage;
- the `mutants` check has no mutant of margin on the current RTL: 26 of 30
  against a bar of 85%, with survivors 13, 14, 23 and 24, each shown
  equivalent in the bench cases document, section 4. Its own proof that
  mutant 10 (finger 5's track branch enable stuck at 1, at its clock gate)
  changes no output does not always finish within the check's limit: it did
  not in one of nine runs on the RTL before the bank adder (the first CI
  run of 47de6ac, 25 of 30). It finished in every run on the current RTL
  so far (the bench checks of 69aff77, CI of 7e26ffe and 563a4fb, R33, R34
  and R35). Such a
  run would fail `mutants`. The design and the draw are unchanged for it;
- the shared bank adder's proofs: the k-induction of the six banks runs
  every register on one clock, which matches the gated bank clocks only
  because every bank register loads with its gate open, as read from the
  RTL and not proved; the three-multiplier complex product has a written
  proof, and a machine miter did not finish in 20 minutes (bench cases
  document, section 4.6);
- tests: a member finger unassigned after its round has opened keeps its
  symbols in the sum, which the specification now states, but the model
  refuses that case, so the bench does not play it. Mutant 29 (the grant of
  a waiting symbol on an inactive bank) is caught by the `backpressure` run
  since the TPC bound for such symbols was specified (bench cases document,
  section 4.2);
- tests: the `resets` run plays the edge of the deskew window with two
  fingers on bank 0, one that ends every symbol on the sample that reads it
  and one that ends it a sample later. The first is summed into the read and
  the second is dropped, as the specification now states (section 6.2), and
  `DROP_COUNT` and `STATUS.late` are read against the model (bench cases
  document, section 4.7). The model still refuses every other contribution
  between six samples before a read and two after it, so a symbol whose grant
  waits across the read is not played, and the specification leaves its side
  of the read open;
- the integration notes give R32's figures from the project's scripts and
  R33's sign-off figures in sections 2, 3.1, 3.2, 4, 7, 8 and 10, and R15's
  or an earlier run's elsewhere, as their text says. R34 changed only the
  ECO stage and what follows it. Its figures, which move the TPC port
  registers and the power a little, are in the R32 to R34 record, and the
  notes give them only for the port skew, the latest clock arrival and the
  sign-off verdict (sections 1, 3.1, 3.2 and 10). R35 equals R34 byte for
  byte.

The level is flat, so its sign-off timing is already flat timing.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only
SIGNOFF PASS is signed off), and OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, SymbiYosys (`make formal`), Python 3 with NumPy and
pytest, the IHP SG13G2 PDK at `$PDK_ROOT`, and the OpenROAD flow's IHP SG13G2
platform at `$FLOW_HOME` (default `/opt/orfs/flow`), whose copy of the cell
Liberty (revision 0.1.3) is the one that `signoff` reads and the flow times with. `build/` holds every result and may be a link to a cache folder.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command of CI: model tests, `signoff run signoff/rake.toml --only lock,design,bench,mutants,coverage`, the flow through scan stitching with its checks, and `signoff run --early` |
| `make cases` | rebuilds `tests/cases/` from the model |
| `make bench` | the testbench through `signoff` |
| `make place`, `make gds` | the flow through detailed placement, or through the GDS, in `build/flow` |
| `make views`, `make views-commit` | the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC) in `build/flow/views`, and their text views copied to `views/` |
| `make view-checks` | the abstract, SDC and timing-model checks of the views |
| `make power-runs`, `make power`, `make gating` | `signoff` power of the three workloads, the power ratios from it, and gating share |
| `make xcheck`, `make scan-shift`, `make cell-count`, `make utilization`, `make clock-insertion` | the project's own checks |
| `make unit-cells`, `make unit-image` | placed cells of each unit against the plan, and the placed design coloured by unit |
| `make formal` | the formal checks: two mutants' equivalence (the sample register and the bank adder's saturation compare) and the shared bank adder against the previous bank wrappers |
| `make probe-unassign` | the three TPC unassignment cases with a trace of the TPC unit's set sums, outside the bench (`PROBE_CASES` picks cases) |
| `make signoff` | the flow through the views, the full `signoff` run and every own check on the routed design; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. A build from an empty folder repeated the build of the committed views (R22, R23, R28, R31, R33 and R35 at eight threads, the default, R25 at four); R35, on 1576bcc, rebuilt every committed view byte for byte and ended `signoff` with SIGNOFF PASS |

The documents are in `doc/`: the specification, the interface, the integration
notes and the design review.
