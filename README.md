# Tahr-RAKE

Tahr-RAKE is the multi-cell rake receiver and soft-handover combiner of a WCDMA
handset modem, implemented as one flat hardened level, `rake`, on IHP SG13G2 at
122.88 MHz. Antenna samples feed eight fingers (`NUM_FINGERS`), which despread
the pilot and the dedicated channel of their paths. A shared estimator and a
shared weighting unit combine the fingers of each cell into its deskew SRAM, and
the combiner sums the six cells into 8-bit soft bits. The TPC unit votes the
power-control command across the radio link sets. The block also carries a
neighbour's 136-bit pass-through bus through two register stages.

![Routed layout, run R14: cells, wires and the TopMetal1 straps; the wide light bands are the two SRAM rows](runs/r14_routed.png)

`signoff` gave **SIGNOFF PASS** on run R14b (commit 11058ea): setup and hold
met in both modes at every corner (setup +0.137 ns in `func` at the slow
corner, hold +0.043 ns at the fast corner), clocks, electrical limits, DRC,
LVS, antennas, IR drop, equivalence, gate-level simulation, coverage and
mutants (26 of 30) all passed, and `runs/signoff.csv` was recorded from it.
R14b reran the ECO stage and everything after it from the routed database of
R14, which was built from an empty folder in a clean checkout, so the sign-off
was not yet a build from an empty folder, and the release run has not been
made. The design is therefore not released. The power ratios, the project's
own targets for idle and partial load, miss and stand in `signoff/pending`.
The runs are recorded in `runs/`, R14 and R14b in "R14 Closure run on the
sign-off timing views".

## Targets and results

Figures come from R14b (11058ea) unless the row names another run. Sign-off
figures are `signoff`'s own, the others come from the project's scripts on
R14b's routed database with its extracted parasitics.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner | 8.138 ns, slack >= 0 | +0.137 ns in `func`, +1.300 ns in `shift` | signoff `slack` |
| Hold | >= 0 | +0.043 ns (fast corner, both modes) | signoff `slack` |
| Fabric clock | 12.5 ns | met; hclk port skew within 0.5 ns | signoff `slack`, `clocks` |
| Throughput at SF4 | one symbol per 128 cycles | 128 cycles | bench `workload` |
| TPC latency, no contention | <= 12 cycles | met on every marked command | bench `tpc`, `partial`, `compressed` |
| Outline | 1.6:1, 52% start, fixed at freeze | 1,843.68 x 1,152.90 um die (2,125,579 um2); 52.44% at the floorplan, 65.90% routed | utilization script, signoff `placement` |
| Clock insertion delay | <= 2.7 ns | core_clk latest 2.640 ns at slow, 1.735 ns typical, 1.203 ns fast; hclk 0.803 ns at slow | insertion script with each corner's SPEF |
| Clock port skew and slew | 0.5 ns, 150 ps | port skew 0.441 ns; slew 144 ps at the typical corner | signoff `clocks` |
| Clock gating | >= 90% of flip-flops | 99.61% | gating script on the final netlist |
| Idle power | <= 15% of full load | 37.0% (`signoff` power of the standard cells, 1.664 of 4.500 mW); R12 29.9% | `signoff` power of each workload, power script |
| Partial-load power | <= 40% of full load | 43.0% (1.937 mW); R12 49.2%, before the TPC gate | `signoff` power of each workload, power script |
| Cells, as placed | about 50,000 (corrected plan, specification section 1.1) | 49,941 at detailed placement, 55,503 routed (plan of the requirements: about 32,000, a miss) | cell-count script, signoff `placement` |
| Static IR drop | <= 3% per rail | 0.048%, ideal supplies at the TopMetal1 pins | signoff `ir` |
| DRC, LVS, antennas | clean | 0 DRC markers (862 rules), LVS clean, 0 antenna violations; stricter antenna deck over the SRAM pins 0 markers | signoff `drc`, `lvs`, `antenna`; stricter deck |
| Electrical | Liberty and SDC limits | met | signoff `electrical` |
| Layers | Metal1 to TopMetal1 | held by the CI floorplan check | CI |
| Bench on RTL | every run passes | 16 of 16 items (12 runs) | signoff `bench` |
| Gate-level simulation | every run passes | 24 of 24 on the synthesized and final netlists | signoff `gatesim` |
| Coverage | 90% of lines and branches | 99.8% lines, 98.4% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 20 of 20; survivors in the bench cases document, section 4 | signoff `mutants` |
| Scan | eight chains within 5% | eight chains of 735, flushed without a mismatch | scan-shift script |

## RTL freeze

The RTL is frozen at commit 19687ba. The die outline that 52% starting
utilization gives for it is 1,843.68 x 1,152.90 um (2,125,579 um2), with a core
of 1,828.32 x 1,137.78 um. From here on an RTL change needs a reason from a
report, a review or a failing test, and its commit message names it.

## Closed and open

Closed: the specification, the interface, the review table (DR-01 to DR-18), the
bit-exact model and its cases, the RTL of every unit, the testbench,
constraints for `func` and `shift`, the flow from synthesis to GDS with its
two-round ECO stage, and the hand-off views. R14b passed `signoff` in full
(SIGNOFF PASS, 29 checks), and scan shift, the four-state check, the cell
count, utilization, clock insertion, gating share and the checks of the views
(the timing models within 1.05 ps of flat timing at every corner) pass on it.
Its `make signoff` ended with status 1 only because the power check fails on
both ratios. The flow now
times with the cell Liberty that `signoff` reads, and its ECO stage ended
within 2 ps of sign-off's setup and hold. The hand-off views (LEF, Liberty at
three corners, `func` and `shift` SDC) are committed under `views/` from
R14b, with checks of the abstract, the SDCs and the timing model against flat
timing. The stricter antenna deck over the SRAM pins found no marker on
R14b's GDS.

Open, each listed in `signoff/pending` with its figure where it is a check:

- the release: R14b reused R14's stages up to detailed routing, so no
  sign-off has yet come from one build from an empty folder, and the release
  run (`make signoff`, then `signoff run --release`, from a clean
  checkout) has not been made;
- the power ratios: idle 37.0% against 15% and partial load 43.0%
  against 40% (R14b, `signoff` power of each workload). Partial load came down
  from 49.2% with the TPC gate. The clock network draws 1.43 mW in idle: the
  root, trunk and port branches, the group buffers and the clock pins of the
  branch and bank gates run at any load, and the split branch gates of R14
  added to them; the combiner also runs in idle. This is clock-tree and gating
  work still to do;
- the cell count: the plan's 32,000 is missed; the corrected planned size and
  each unit's count are in the specification, section 1.1;
- unit placement guidance: the weighting unit and the estimator are not where
  the floorplan puts them (`runs/r14_units.png`);
- hold at the top from the timing model: the model keeps the latest
  clock-to-output per edge, so the earliest can be up to 707 ps earlier at slow
  (R14b's model check; integration notes, section 8);
- the tree stage counts only the data ports as port paths, so a scan chain
  that ends on a trunk register is caught only by the ECO stage's delay cells
  (R14: `u_cfg_regs/core_alive`);
- the global-route estimate stays pessimistic (R14: -0.812 ns against
  -0.152 ns extracted) and was not recalibrated;
- tests: mutant 29 (a timing-only change of the grant of a contended symbol on
  an inactive bank) survives, the bench plays no mid-run write of `SCALE`,
  `SLOTFMT` or `RLS_MAP`, and the generator refuses TPC symbols on inactive
  banks (bench cases document, section 4.2);
- not run: DRC density (`signoff` notes that it was not checked), and the
  integration notes' figures other than sections 7 and 10 still come from
  R11.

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
