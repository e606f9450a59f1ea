# Tahr-RAKE

Tahr-RAKE is the multi-cell rake receiver and soft-handover combiner of a WCDMA
handset modem, implemented as one flat hardened level, `rake`, on IHP SG13G2 at
122.88 MHz. Antenna samples feed eight fingers (`NUM_FINGERS`), which despread
the pilot and the dedicated channel of their paths. A shared estimator and a
shared weighting unit combine the fingers of each cell into its deskew SRAM, and
the combiner sums the six cells into 8-bit soft bits. The TPC unit votes the
power-control command across the radio link sets. The block also carries a
neighbour's 136-bit pass-through bus through two register stages.

![Routed layout, run R11: cells, wires and the TopMetal1 straps; the wide light bands are the two SRAM rows](runs/r11_routed.png)

The design is **not signed off**. The last sign-off run is R12: the RTL of
701c7b4 (weighting-unit look-ahead grant, estimator signal squares over two
cycles) with the flow of 09528ec and the ECO stage of 7a3af45, built from an
empty folder by `make drt`, `make eco`, `make gds views`, `make views-commit`
and `make signoff`. In its sign-off setup and hold were met in both modes at
every corner (setup +0.166 ns in `func` at the slow corner, hold +0.056 ns at
the fast corner), and so were port skew and the electrical limits. It failed
on one clock pin's slew (166 ps), on the routing check (9,567 min-area markers
after the DEF round trip, caused by the ECO stage's extraction before saving,
fixed in 8f7204d and repeated as R12b), on mutants, and on R11's stale pending
rows. The runs are recorded in `runs/`. The RTL on main has three more
post-freeze changes than R12 (the estimator's interference square split, the
TPC gate and the reference-timer fix), which R13 took to global route. The
power ratios are now taken from `signoff`'s own power of each workload, and
both miss on R11. Every miss is listed under "Open" and in `signoff/pending`.

## Targets and results

Figures come from R12 where the row names it, else from R11 (f7d9f03). Sign-off
figures are `signoff`'s own, the others come from the project's scripts on the
routed database with extracted parasitics.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner | 8.138 ns, slack >= 0 | +0.166 ns in `func`, +1.710 ns in `shift` (R12); R11: -0.913 ns | R12 signoff `slack` |
| Hold | >= 0 | +0.056 ns (fast corner, both modes, R12) | R12 signoff `slack` |
| Fabric clock | 12.5 ns | met; hclk port skew within 0.5 ns | R11 signoff `slack`, `clocks` |
| Throughput at SF4 | one symbol per 128 cycles | 128 cycles | bench `workload` |
| TPC latency, no contention | <= 12 cycles | met on every marked command | bench `tpc`, `partial`, `compressed` |
| Outline | 1.6:1, 52% start, fixed at freeze | 1,843.68 x 1,152.90 um die (2,125,579 um2); 51.98% at the floorplan, 66.08% routed (R11); 52.42% at the floorplan (R12) | utilization script, floorplan log |
| Clock insertion delay | <= 2.7 ns | core_clk latest 2.533 ns, hclk 0.702 ns (R12, slow SPEF); R11: 2.645 ns | insertion script |
| Clock port skew and slew | 0.5 ns, 150 ps | port skew met at every corner; 166 ps on 1 pin (typical) (R12) | R12 signoff `clocks` |
| Clock gating | >= 90% of flip-flops | 99.61% (R12) | gating script on the final netlist |
| Idle power | <= 15% of full load | 29.9% (R12, `signoff` power 1.638 of 5.508 mW); R11 26.4% | `signoff` power of each workload, power script |
| Partial-load power | <= 40% of full load | 49.2% (R12, 2.697 mW, before the TPC gate); R11 47.3% | `signoff` power of each workload, power script |
| Cells, as placed | about 50,000 (corrected plan, specification section 1.1) | 50,064 (plan of the requirements: about 32,000, a miss) | cell-count and unit-cell scripts |
| Static IR drop | <= 3% per rail | 0.038% (R12), ideal supplies at the TopMetal1 pins | R12 signoff `ir` |
| DRC, LVS, antennas | clean | R11: 0 DRC markers (862 rules), stricter antenna deck 0 markers; R12: LVS clean, 0 antenna violations, routing check and DRC failed on min-area patches (cause fixed, R12b routing check passed) | R11 `drc`; R12 `lvs`, `antenna`, `routing`, `drc` |
| Electrical | Liberty and SDC limits | met (R12) | R12 signoff `electrical` |
| Layers | Metal1 to TopMetal1 | held by the CI floorplan check | CI |
| Bench on RTL | every run passes | 12 of 12 runs on 30ec331 (R11: 11 of 11) | `signoff run --only design,bench` |
| Gate-level simulation | every run passes | 22 of 22 on the synthesized and final netlists | R11 signoff `gatesim` |
| Coverage | 90% of lines and branches | 99.8% lines, 98.4% branches | R11 signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 20 of 20 on the current RTL (30ec331); survivors in the bench cases document, section 4 | `signoff run --only mutants` |
| Scan | eight chains within 5% | eight chains of 729, flushed without a mismatch (R12) | scan-shift script |

## RTL freeze

The RTL is frozen at commit 19687ba. The die outline that 52% starting
utilization gives for it is 1,843.68 x 1,152.90 um (2,125,579 um2), with a core
of 1,828.32 x 1,137.78 um. From here on an RTL change needs a reason from a
report, a review or a failing test, and its commit message names it.

## Closed and open

Closed: the specification, the interface, the review table (DR-01 to DR-18), the
bit-exact model and its twelve cases, the RTL of every unit, the testbench,
constraints for `func` and `shift`, and the flow from synthesis to GDS and the
hand-off views, run end to end by R09, R10 and R11. In R11's sign-off,
routing, antennas, DRC, LVS, IR drop, placement, the grid, macros,
equivalence, the RTL match, structure, crossings, parasitics, corners,
constraints, exceptions, the SDC, the bench, gate-level simulation, coverage
and mutants passed. Scan shift, the four-state check, utilization, clock
insertion and gating share pass on the routed design. The hand-off views
(LEF, Liberty at three corners, `func` and `shift` SDC) are committed under
`views/` from R11, with checks of the abstract, the SDCs and the timing model
against flat timing (within 1 ps at every corner). The twelve bench runs pass
on e49eaae, among them `core_reset`, which asserts `core_rst_n` in mid-traffic
and drives the samples at -128.

Open, each listed in `signoff/pending` with its figure where it is a check:

- routing and DRC: 9,567 min-area markers in R12's routing check (and the
  same patches in its KLayout DRC), from the ECO stage's extraction before
  saving; fixed in 8f7204d, after which R12b's routing check passed; the DRC
  of R12b's GDS was not run;
- clocks: one pin (`u_combiner/overflow`) at 166 ps against 150 ps at the
  typical corner in R12; port skew is met;
- the flow's own timing session reads up to 0.23 ns below sign-off's (R12's
  ECO stage -0.066 ns against +0.166 ns), so the ECO stage cannot yet end
  within 25 ps of sign-off; the global-route estimate is about 1.2 ns
  pessimistic on R12's worst paths;
- the power ratios: idle 29.9% against 15% and partial load 49.2% against 40%
  (R12, `signoff` power; R11 26.4% and 47.3%). The TPC branch gate fix is estimated to bring partial
  load to about 37%; idle is held up by the clock root and trunk buffers and the
  hclk tree (about 0.6 mW at any load), which is clock-tree work still to do;
- the cell count: the plan's 32,000 is missed; the corrected planned size and
  each unit's count are in the specification, section 1.1;
- unit placement guidance: the weighting unit and the estimator are not where
  the floorplan puts them (`runs/r11_units.png`);
- hold at the top from the timing model: the model keeps the latest
  clock-to-output per edge, so the earliest can be up to 716 ps earlier at slow
  (integration notes, section 8);
- not run: DRC density (`signoff` notes that it was not checked), the
  stricter antenna deck over the SRAM pins on any GDS newer than R11's (on
  R11's GDS it found no marker), and a release run from a clean checkout.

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
| `make signoff` | the flow through the views, the full `signoff` run and every own check on the routed design; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

The documents are in `doc/`: the specification, the interface, the integration
notes and the design review.
