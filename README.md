# Tahr-RAKE

Tahr-RAKE is the multi-cell rake receiver and soft-handover combiner of a WCDMA
handset modem, implemented as one flat hardened level, `rake`, on IHP SG13G2 at
122.88 MHz. Antenna samples feed eight fingers (`NUM_FINGERS`), which despread
the pilot and the dedicated channel of their paths. A shared estimator and a
shared weighting unit combine the fingers of each cell into its deskew SRAM, and
the combiner sums the six cells into 8-bit soft bits. The TPC unit votes the
power-control command across the radio link sets. The block also carries a
neighbour's 136-bit pass-through bus through two register stages.

![Routed layout, run R23: cells, wires and the TopMetal1 straps; the wide light bands are the two SRAM rows](runs/r23_routed.png)

Main holds run R28, built by one `make signoff SIGNOFF_ARGS=--record
FLOW_THREADS=8` from an empty build folder in a clean clone of main at
33a0907, whose flow, RTL, constraints and views are main's. Later commits
change documents and `runs/`, and f74e266 also the specification, the model,
the cases and the bench, so that the bench catches mutant 29 (27 of 30 in
`signoff run --only design,bench,coverage,mutants` on that commit). Run R31,
one `make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8` from an empty build
folder in a clean clone of f74e266, rebuilt every stage file of R28 byte for
byte and ended `signoff` with **SIGNOFF PASS** (30 checks, mutants 27 of 30),
and its recorded `runs/signoff.csv` equals the committed one ("R31 Closing
run after the bank-free TPC bound"). Every stage and view of that build came
out byte-identical to those of runs R22 and R23, the ECO stage's second
round included, whose numbering of added cells was fixed after R23
(8b83bef), so `signoff` passed `rebuilt` and ended with **SIGNOFF PASS** (30
checks) in the same make, and `runs/signoff.csv` was recorded from it. R28
meets timing in both modes at every corner (setup +0.054 ns in `func` at
the slow corner, hold +0.037 ns at the fast corner), and its clocks,
electrical limits, DRC, LVS, antennas, IR drop, bench, coverage, gate-level
runs and mutants (26 of 30, 20 of 20) pass. Its figures equal R23's, so the
documents keep R23's name for them. The flow repeats since 5b7391b, at four
threads as at eight (R25). The runs are recorded in `runs/`, R28 as "R28
Closing run after the ECO numbering fix".

The design is **not signed off**. The project's checks fail on two listed
misses: the idle power ratio (31.7% against 15%, three attempts) and the
starting utilization (53.93% against 52% within 1%, three attempts), which the
TPC fix of R18 to R20 raised in the outline fixed at RTL freeze. Partial load meets its
limit (38.9% against 40%).

Release 1.1 (tag `v1.1`) was cut from run R28 and is the last release; its
release commit adds documents alone to R28's build, and `signoff run
--release` judged it (R28 record, section on release 1.1). It has the idle
power ratio and the starting utilization as known misses. Release 1.0 (tag
`v1.0`, commit 9954b3b, run R15) has the TPC round map fault, the TPC
unassignment fault and both power ratios as known misses, which the change
log lists.

## Targets and results

Figures come from R23 unless the row names another run; R28 rebuilt R23
byte for byte and gave the same figures. Sign-off figures are `signoff`'s
own, the others come from the project's scripts on R23's routed database
with its extracted parasitics, in the same `make signoff`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner | 8.138 ns, slack >= 0 | +0.054 ns in `func`, +0.981 ns in `shift` | signoff `slack` |
| Hold | >= 0 | +0.037 ns (fast corner, both modes) | signoff `slack` |
| Fabric clock | 12.5 ns | met; hclk port skew 0.195 ns | signoff `slack`, `clocks` |
| Throughput at SF4 | one symbol per 128 cycles | 128 cycles | bench `workload` |
| TPC latency, no contention | <= 12 cycles | met on every marked command | bench `tpc`, `partial`, `compressed` |
| Outline | 1.6:1, 52% start, fixed at freeze | 1,843.68 x 1,152.90 um die (2,125,579 um2), as fixed at freeze; 53.93% at the floorplan (a listed miss of the 51% to 53% window), 68.31% routed | utilization script, signoff `placement` |
| Clock insertion delay | <= 2.7 ns | core_clk latest 2.355 ns at slow; hclk 0.842 ns at slow | insertion script with the slow SPEF |
| Clock port skew and slew | 0.5 ns, 150 ps | port skew 0.445 ns; slew 135 ps at the typical corner | signoff `clocks` |
| Clock gating | >= 90% of flip-flops | 99.63% | gating script on the final netlist |
| Idle power | <= 15% of full load | 31.7% (`signoff` power of the standard cells, 1.332 of 4.205 mW; best 29.9%, R12), a miss | `signoff` power of each workload, power script |
| Partial-load power | <= 40% of full load | 38.9% (1.637 mW) | `signoff` power of each workload, power script |
| Cells, as placed | about 50,000 (corrected plan, specification section 1.1) | 52,021 at detailed placement, 57,843 routed (plan of the requirements: about 32,000, a miss) | cell-count script, signoff `placement` |
| Static IR drop | <= 3% per rail | 0.033%, ideal supplies at the TopMetal1 pins | signoff `ir` |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, 0 antenna violations | signoff `drc`, `lvs`, `antenna` |
| Electrical | Liberty and SDC limits | met (worst SRAM output load 35.6 fF of 64 fF) | signoff `electrical` |
| Layers | Metal1 to TopMetal1 | held by the CI floorplan check | CI |
| Bench on RTL | every run passes | 16 of 16 items (12 runs) | signoff `bench` |
| Gate-level simulation | every run passes | 24 of 24 on the synthesized and final netlists | signoff `gatesim` |
| Coverage | 90% of lines and branches | 99.8% lines, 98.7% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 | 27 of 30 and 20 of 20 with the bench of f74e266 (R23 and R28: 26 of 30, before mutant 29 was caught); survivors in the bench cases document, section 4 | signoff `mutants` |
| Scan | eight chains within 5% | eight chains of 783 or 784, flushed without a mismatch | scan-shift script |

## RTL freeze

The RTL is frozen at commit 19687ba. The die outline that 52% starting
utilization gives for it is 1,843.68 x 1,152.90 um (2,125,579 um2), with a core
of 1,828.32 x 1,137.78 um. From here on an RTL change needs a reason from a
report, a review or a failing test, and its commit message names it.

## Closed and open

Closed: the specification, the interface, the review table (DR-01 to DR-18), the
bit-exact model and its cases, the RTL of every unit, the testbench,
constraints for `func` and `shift`, the flow from synthesis to GDS with its
two-round ECO stage, and the hand-off views. The flow repeats byte for byte
from one build to the next at four and at eight threads (R22, R23, R25 and
R28), so one `make signoff` from an empty build folder on main passes
`rebuilt` against the committed views. In R28, as in R23, every `signoff`
check passed in the recorded run, and scan shift, the four-state check, the
cell count, clock insertion, gating share, partial-load power and the checks
of the views pass. Its `make signoff` ended with status 2 because of the
idle ratio and the starting utilization. The hand-off views (LEF, Liberty at
three corners, `func` and `shift` SDC) are committed under `views/` from R22
(79c1497), equal to R23's and R28's; the abstract is unchanged since R15.

Open, each listed in `signoff/pending` with its figure where it is a check:

- the idle power ratio: 31.7% against 15% (R23, `signoff` power of each
  workload). Three attempts have missed it: R12 (29.9%, the best figure), R14
  (37.0%, with the TPC branch gate and split branch gates) and R17 (30.7%,
  clock buffers above the branch gates sized from their loads). The clock
  network above the branch gates, the idle case's read timeline at the full
  symbol rate over six active banks and the hclk tree draw most of it ("P2
  Idle and partial-load power of R14b"); the changes that remain need RTL
  gating and a new clock root, and are estimated at 15.2% at best;
- the starting utilization: 53.93% at the floorplan against 52% within 1%.
  The TPC unit's fix for a finger unassigned before its round opens needs
  eight per-finger sums (230 flip-flops, 24,118 um2 at synthesis), which the
  0.23% left in the frozen outline cannot hold. CI's floorplan check prints it
  as a listed miss. Three attempts have missed it. Trial R24 mapped for area
  at synthesis (52.33% and 52.72% at the floorplan), failed setup at detailed
  placement by 1.4 to 2.8 ns in every large unit and was not taken ("R24
  Area-recovery mapping at synthesis"). Trial R26 recovered area in the RTL
  (one adder shared by the six banks and the complex product from three
  multipliers, branch `bank-adder`): 52.94% at the floorplan, bench and
  coverage pass, the bank change is proved equivalent by k-induction, and
  the routed trial R26b meets setup (+0.082 ns) and hold (+0.029 ns) after
  the ECO stage on its extraction, but the mutant draw on the changed RTL
  catches 25 of 30 against the bar of 26, because the shared adder brings an
  equivalent mutant of its own, so it was not merged ("R26 Area recovery in
  the RTL"). With the bench that now catches mutant 29, the same draw gives
  26 of 30 (record section 8), so the recovery can be merged, with no margin
  on that check; the merge and its closing run are still to be done. Trials R29 and R30 restructured the logic before the ABC
  mapping (`dc2` and resubstitution; 52.54% and 52.93% at the floorplan) and
  failed setup at detailed placement (R29 -3.229 ns at `7_dpl`, R30 816
  endpoints failing after the first repair, against R23's 2); mapping for
  area only the logic whose endpoints have slack saved nothing, because two
  thirds of the logic feeds an endpoint with less than 1.5 ns ("R29 and R30
  Logic restructuring before mapping");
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
  TPC unit over two (`runs/r20_units.png`; R21 to R23 placed the same);
- clock insertion depends on where the tree stage's far-group rule splits a
  branch: in R15 two splits fell just below its 500 um threshold and gave
  2.646 ns, in R17 just above it (R18 to R20 record, section 7). R23 gives
  2.355 ns against 2.7 ns;
- hold at the top from the timing model: the model keeps the latest
  clock-to-output per edge, so the earliest can be up to 268 ps earlier at
  the fast corner and 665 ps at slow (integration notes, section 8, R23);
- the TPC branch clocks `tpc_valid` and `tpc_down` about 0.36 ns before the
  mean arrival of the port registers, and the ECO stage delays each by two
  cells;
- the global-route estimate stays pessimistic (R23: -1.121 ns at global route
  against -0.020 ns extracted after detailed routing, before the ECO stage)
  and was not recalibrated. Probe C3 found that it doubles the shortest nets
  and falls a third short on the longest, and that the placement estimate's
  25% capacitance factor adds to it, so no single factor corrects it ("C3
  Global-route estimate against extraction");
- OpenROAD crashed (signal 11 in the global router's net removal) when the
  global-route stage removed 29 rebuffer cells in trial R26; R22 and R23
  removed 7 there without a crash, so the fault depends on the nets
  involved and main's flow is exposed to it;
- the repeat of the flow was shown on this machine only: R22 and R23 at
  eight threads gave byte-identical stage files and views, and R25 at four
  threads gave stage files byte-identical to R23's (the GDS and SPEF differ in
  their date fields alone). Another machine was not tried;
- the ECO stage's second round numbered its SRAM input buffers and port
  register delays from 0 again, and stopped on the first name that the
  first round had taken (trial R26b). R22 and R23 added none of them in the
  second round. The numbering now continues, and run R28 repeats R23's
  build with the fixed stage;
- the `mutants` check passed by one mutant before mutant 29 was caught (see
  the tests item below), and its proof that mutant 10
  (finger 5's track branch enable stuck at 1, at its clock gate) changes no
  output does not always finish within the check's limit. It finished in
  eight of nine runs on the current RTL (R23, R28, CI of 890d1d1, three
  runs of the check alone or with CI's set of checks, the second CI run of
  47de6ac and the release run of 1.1); in the first CI run of 47de6ac it
  did not, the mutant counted
  as a survivor and the check failed with 25 of 30. The design and the draw
  are unchanged for it;
- tests: a member finger unassigned after its round has opened keeps its
  symbols in the sum, which the specification now states, but the model
  refuses that case, so the bench does not play it. Mutant 29 (the grant of
  a waiting symbol on an inactive bank) is caught by the `backpressure` run
  since the TPC bound for such symbols was specified (bench cases document,
  section 4.2), and the mutants check then gave 27 of 30. If the proof of
  mutant 10 does not finish, that would be 26 of 30, above the check's bar
  of 85%, but no such run was made;
- tests: the `resets` run plays the edge of the deskew window with two
  fingers on bank 0, one that ends every symbol on the sample that reads it
  and one that ends it a sample later. The first is summed into the read and
  the second is dropped, as the specification now states (section 6.2), and
  `DROP_COUNT` and `STATUS.late` are read against the model (bench cases
  document, section 4.7). The model still refuses every other contribution
  between six samples before a read and two after it, so a symbol whose grant
  waits across the read is not played, and the specification leaves its side
  of the read open;
- the integration notes give R23's views and figures in sections 2, 3.1,
  3.2, 4, 7, 8 and 10, and R15's or an earlier run's elsewhere, as their text says.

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
| `make signoff` | the flow through the views, the full `signoff` run and every own check on the routed design; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. A build from an empty folder repeats the build of the committed views (R22 and R23 at eight threads, the default, R25 at four) |

The documents are in `doc/`: the specification, the interface, the integration
notes and the design review.
