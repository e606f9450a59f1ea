# Tahr-RAKE

Tahr-RAKE is the multi-cell rake receiver and soft-handover combiner of a WCDMA
handset modem, implemented as one flat hardened level, `rake`, on IHP SG13G2 at
122.88 MHz. Antenna samples feed eight fingers (`NUM_FINGERS`), which despread
the pilot and the dedicated channel of their paths. A shared estimator and a
shared weighting unit combine the fingers of each cell into its deskew SRAM, and
the combiner sums the six cells into 8-bit soft bits. The TPC unit votes the
power-control command across the radio link sets. The block also carries a
neighbour's 136-bit pass-through bus through two register stages.

![Routed layout, run R17c: cells, wires and the TopMetal1 straps; the wide light bands are the two SRAM rows](runs/r17_routed.png)

Main holds run R17c (commit 114474c). `signoff` gave **SIGNOFF PASS** (30
checks) on it with `make signoff SIGNOFF_ARGS=--record`, and
`runs/signoff.csv` was recorded from that run. Setup and hold are met in
both modes at every corner (setup +0.168 ns in `func` at the slow corner,
hold +0.035 ns at the fast corner). R17 built main from an empty build folder
in a clean checkout; its sign-off failed on one SRAM output load and four
clock pins, the ECO stage was fixed, and R17c reran that stage and everything
after it on a copy of R17's build folder. The design is nevertheless **not
signed off**: the project's power check fails on the idle ratio (30.7%
against 15%), which stands in `signoff/pending` after three attempts, while
partial load now meets its limit (38.2% against 40%). The runs are
recorded in `runs/` as "R17 Round map RTL and the C2 tree from an empty
build".

Release 1.0 (tag `v1.0`, commit 9954b3b) was cut from run R15 and is the last
release. It has the TPC round map fault and both power ratios as known
misses, which the change log lists.

## Targets and results

Figures come from R17c (commit 114474c) unless the row names another run.
Sign-off figures are `signoff`'s own, the others come from the project's
scripts on R17c's routed database with its extracted parasitics.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner | 8.138 ns, slack >= 0 | +0.168 ns in `func`, +1.601 ns in `shift` | signoff `slack` |
| Hold | >= 0 | +0.035 ns (fast corner, both modes) | signoff `slack` |
| Fabric clock | 12.5 ns | met; hclk port skew 0.220 ns | signoff `slack`, `clocks` |
| Throughput at SF4 | one symbol per 128 cycles | 128 cycles | bench `workload` |
| TPC latency, no contention | <= 12 cycles | met on every marked command | bench `tpc`, `partial`, `compressed` |
| Outline | 1.6:1, 52% start, fixed at freeze | 1,843.68 x 1,152.90 um die (2,125,579 um2); 52.77% at the floorplan, 66.11% routed | utilization script, signoff `placement` |
| Clock insertion delay | <= 2.7 ns | core_clk latest 2.141 ns at slow, 1.351 ns typical, 0.907 ns fast; hclk 0.778 ns at slow | insertion script with each corner's SPEF |
| Clock port skew and slew | 0.5 ns, 150 ps | port skew 0.413 ns; slew 132 ps at the typical corner | signoff `clocks` |
| Clock gating | >= 90% of flip-flops | 99.62% | gating script on the final netlist |
| Idle power | <= 15% of full load | 30.7% (`signoff` power of the standard cells, 1.253 of 4.075 mW; R15 37.0%), a miss | `signoff` power of each workload, power script |
| Partial-load power | <= 40% of full load | 38.2% (1.558 mW; R15 43.0%) | `signoff` power of each workload, power script |
| Cells, as placed | about 50,000 (corrected plan, specification section 1.1) | 49,945 at detailed placement, 55,156 routed (plan of the requirements: about 32,000, a miss) | cell-count script, signoff `placement` |
| Static IR drop | <= 3% per rail | 0.026%, ideal supplies at the TopMetal1 pins | signoff `ir` |
| DRC, LVS, antennas | clean | 0 DRC markers (862 rules), LVS clean, 0 antenna violations; stricter antenna deck over the SRAM pins: no marker | signoff `drc`, `lvs`, `antenna`; stricter deck |
| Electrical | Liberty and SDC limits | met | signoff `electrical` |
| Layers | Metal1 to TopMetal1 | held by the CI floorplan check | CI |
| Bench on RTL | every run passes | 16 of 16 items (12 runs) | signoff `bench` |
| Gate-level simulation | every run passes | 24 of 24 on the synthesized and final netlists | signoff `gatesim` |
| Coverage | 90% of lines and branches | 99.8% lines, 98.7% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 20 of 20; survivors in the bench cases document, section 4 | signoff `mutants` |
| Scan | eight chains within 5% | eight chains of 754 or 755, flushed without a mismatch | scan-shift script |

## RTL freeze

The RTL is frozen at commit 19687ba. The die outline that 52% starting
utilization gives for it is 1,843.68 x 1,152.90 um (2,125,579 um2), with a core
of 1,828.32 x 1,137.78 um. From here on an RTL change needs a reason from a
report, a review or a failing test, and its commit message names it.

## Closed and open

Closed: the specification, the interface, the review table (DR-01 to DR-18), the
bit-exact model and its cases, the RTL of every unit, the testbench,
constraints for `func` and `shift`, the flow from synthesis to GDS with its
two-round ECO stage, and the hand-off views. R17c passed `signoff` in full,
and scan shift, the four-state check, the cell count, utilization, clock
insertion at every corner, gating share, partial-load power and the checks of
the views (the abstract, both SDCs, and the timing models against flat timing
at every corner) pass on it. Its `make signoff` ended with status 1 only
because the power check fails on the idle ratio. The hand-off views (LEF,
Liberty at three corners, `func` and `shift` SDC) are committed under `views/`
from R17c.

Open, each listed in `signoff/pending` with its figure where it is a check:

- the idle power ratio: 30.7% against 15% (R17c, `signoff` power of each
  workload). Three attempts have missed it: R12 (29.9%, the best figure), R14
  (37.0%, with the TPC branch gate and split branch gates) and R17 (clock
  buffers above the branch gates sized from their loads). The clock
  network above the branch gates, the idle case's read timeline at the full
  symbol rate over six active banks and the hclk tree draw most of it ("P2
  Idle and partial-load power of R14b"); the changes that remain need RTL
  gating and a new clock root, and are estimated at 15.2% at best;
- one `make signoff` from an empty build folder at R17c's commit: R17c reused
  R17's stages up to detailed routing, so the run that closes the level from
  an empty build folder has not been made yet;
- the cell count: the plan's 32,000 is missed; the corrected planned size and
  each unit's count are in the specification, section 1.1;
- unit placement guidance: the weighting unit and the estimator are not where
  the floorplan puts them, and the estimator spreads over five regions in R17
  (`runs/r17_units.png`);
- hold at the top from the timing model: the model keeps the latest
  clock-to-output per edge, so the earliest can be up to 237 ps earlier at
  the fast corner and 584 ps at slow (integration notes, section 8);
- the TPC branch clocks `tpc_valid` and `tpc_down` about 0.46 ns before the
  mean arrival of the port registers, and the ECO stage delays each by two
  cells (R17c port skew 0.413 ns at slow, at `tpc_down`);
- the global-route estimate stays pessimistic (R17: -0.790 ns at global route
  against +0.184 ns extracted after detailed routing) and was not
  recalibrated;
- tests: mutant 29 (a timing-only change of the grant of a contended symbol on
  an inactive bank) survives, and the generator refuses TPC symbols on
  inactive banks (bench cases document, section 4.2);
- not run: DRC density (`signoff` notes that it was not checked).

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
| `make formal` | the formal check of the sample register (a mutant's equivalence) |
| `make probe-unassign` | the three TPC unassignment cases with a trace of the TPC unit's set sums, outside the bench (`PROBE_CASES` picks cases) |
| `make signoff` | the flow through the views, the full `signoff` run and every own check on the routed design; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

The documents are in `doc/`: the specification, the interface, the integration
notes and the design review.
