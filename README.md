# Tahr-RAKE

Tahr-RAKE is the multi-cell rake receiver and soft-handover combiner of a WCDMA
handset modem, implemented as one flat hardened level, `rake`, on IHP SG13G2 at
122.88 MHz. Antenna samples feed eight fingers (`NUM_FINGERS`), which despread
the pilot and the dedicated channel of their paths. A shared estimator and a
shared weighting unit combine the fingers of each cell into its deskew SRAM, and
the combiner sums the six cells into 8-bit soft bits. The TPC unit votes the
power-control command across the radio link sets. The block also carries a
neighbour's 136-bit pass-through bus through two register stages.

![Routed layout, run R15 (release 1.0): cells, wires and the TopMetal1 straps; the wide light bands are the two SRAM rows](runs/r15_routed.png)

Release 1.0 is cut from run R15, which built it from an empty build folder
in a clean checkout with one `make signoff`. `signoff` gave **SIGNOFF PASS**
(30 checks), and **SIGNOFF PASS** again with `signoff run --release` (31
checks) on commit bf3f756, whose views the run itself committed, and on
the release commit 9954b3b (tagged `v1.0`). Setup and
hold are met in both modes at every corner (setup +0.084 ns in `func` at the
slow corner, hold +0.042 ns at the fast corner), and `runs/signoff.csv` was
recorded from that run. The design is nevertheless **not signed off**: the
project's own power check fails on both ratios (idle 37.0% against 15%,
partial load 43.0% against 40%), which stand in `signoff/pending`, so release
1.0 names them as misses. The run is recorded in `runs/` as "R15 Release run
from an empty build folder", and the change log names what release 1.0 holds
and misses.

## Targets and results

Figures come from R15 (release 1.0, commit bf3f756) unless the row names
another run. Sign-off figures are `signoff`'s own, the others come from the
project's scripts on R15's routed database with its extracted parasitics.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner | 8.138 ns, slack >= 0 | +0.084 ns in `func`, +1.302 ns in `shift` | signoff `slack` |
| Hold | >= 0 | +0.042 ns (fast corner, both modes) | signoff `slack` |
| Fabric clock | 12.5 ns | met; hclk port skew 0.199 ns | signoff `slack`, `clocks` |
| Throughput at SF4 | one symbol per 128 cycles | 128 cycles | bench `workload` |
| TPC latency, no contention | <= 12 cycles | met on every marked command | bench `tpc`, `partial`, `compressed` |
| Outline | 1.6:1, 52% start, fixed at freeze | 1,843.68 x 1,152.90 um die (2,125,579 um2); 52.44% at the floorplan, 65.90% routed | utilization script, signoff `placement` |
| Clock insertion delay | <= 2.7 ns | core_clk latest 2.646 ns at slow, 1.738 ns typical, 1.205 ns fast; hclk 0.807 ns at slow | insertion script with each corner's SPEF |
| Clock port skew and slew | 0.5 ns, 150 ps | port skew 0.443 ns; slew 146 ps at the typical corner | signoff `clocks` |
| Clock gating | >= 90% of flip-flops | 99.61% | gating script on the final netlist |
| Idle power | <= 15% of full load | 37.0% (`signoff` power of the standard cells, 1.663 of 4.500 mW) | `signoff` power of each workload, power script |
| Partial-load power | <= 40% of full load | 43.0% (1.936 mW) | `signoff` power of each workload, power script |
| Cells, as placed | about 50,000 (corrected plan, specification section 1.1) | 49,941 at detailed placement, 55,505 routed (plan of the requirements: about 32,000, a miss) | cell-count script, signoff `placement` |
| Static IR drop | <= 3% per rail | 0.048%, ideal supplies at the TopMetal1 pins | signoff `ir` |
| DRC, LVS, antennas | clean | 0 DRC markers (862 rules), LVS clean, 0 antenna violations; stricter antenna deck over the SRAM pins: one gate at a ratio of 200.07 against 200 | signoff `drc`, `lvs`, `antenna`; stricter deck |
| Electrical | Liberty and SDC limits | met | signoff `electrical` |
| Layers | Metal1 to TopMetal1 | held by the CI floorplan check | CI |
| Bench on RTL | every run passes | 16 of 16 items (12 runs) | signoff `bench` |
| Gate-level simulation | every run passes | 24 of 24 on the synthesized and final netlists | signoff `gatesim` |
| Coverage | 90% of lines and branches | 99.8% lines, 98.4% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 20 of 20; survivors in the bench cases document, section 4 | signoff `mutants` |
| Scan | eight chains within 5% | eight chains of 735, flushed without a mismatch | scan-shift script |

## After release 1.0

Main has moved on from the release commit (9954b3b, tagged `v1.0`). The
changes below have not been through a full flow run, so the figures above,
the committed views and `runs/signoff.csv` stay those of release 1.0.

- Mid-run writes: the interface specification now states when a write of
  `SCALE`, `SLOTFMT` or `RLS_MAP` takes effect (section 2.2), and the
  `handover` and `tpc` runs play such writes. The `tpc` run fails on the RTL
  of release 1.0 with four errors: a round sums each symbol in the set of the
  map at its arrival but votes with the map at its close, and a slot in
  progress takes a new field. The run stays in and is listed in
  `signoff/pending`, and so are coverage and mutants, which `signoff` runs
  only when every bench run passes, so CI checks neither until the fault is
  fixed.
- The fix of a51e380 (a round keeps the map it opened with, and every finger
  slot keeps its format) passed the bench, coverage and mutants (26 of 30),
  but adds 2,164 cells to the TPC unit, which brings utilization at the
  floorplan to 53.5% against 52% and fails the CI floorplan check, and its
  vote is the worst path at global route (-1.343 ns, R16). Main therefore
  keeps the release RTL, and the fix stays in the history until a smaller,
  pipelined form is found ("R16 Round map RTL and the C2 tree at global
  route").
- Clock tree: the tree stage sizes the buffers above the branch gates from
  their loads and counts the scan ports as port paths ("C2 Smaller clock
  buffers above the branch gates"), which is estimated to bring partial load
  to about 38% and idle to about 31%. It has been run to global route only.

## RTL freeze

The RTL is frozen at commit 19687ba. The die outline that 52% starting
utilization gives for it is 1,843.68 x 1,152.90 um (2,125,579 um2), with a core
of 1,828.32 x 1,137.78 um. From here on an RTL change needs a reason from a
report, a review or a failing test, and its commit message names it.

## Closed and open

Closed: the specification, the interface, the review table (DR-01 to DR-18), the
bit-exact model and its cases, the RTL of every unit, the testbench,
constraints for `func` and `shift`, the flow from synthesis to GDS with its
two-round ECO stage, the hand-off views, and release 1.0 with its listed
misses. R15 passed `signoff` in full and at the release bars, and scan shift, the four-state
check, the cell count, utilization, clock insertion at every corner, gating
share and the checks of the views (the abstract, both SDCs, and the timing models within 1.15 ps of flat timing at every corner) pass on it. Its `make signoff`
ended with status 1 only because the power check fails on both ratios. The
hand-off views (LEF, Liberty at three corners, `func` and `shift` SDC) are
committed under `views/` from R15.

Open, each listed in `signoff/pending` with its figure where it is a check:

- the power ratios: idle 37.0% against 15% and partial load 43.0% against
  40% (R15, `signoff` power of each workload). The clock network above the
  branch gates draws 0.78 mW at any load, the idle case runs the read
  timeline at the full symbol rate over six active banks, and the hclk tree
  draws 0.23 mW ("P2 Idle and partial-load power of R14b"). Smaller buffers
  above the branch gates are estimated to bring partial load to about 38%;
  idle needs changes to the RTL as well;
- the cell count: the plan's 32,000 is missed; the corrected planned size and
  each unit's count are in the specification, section 1.1;
- unit placement guidance: the weighting unit and the estimator are not where
  the floorplan puts them (`runs/r14_units.png`, equal to R15's placement);
- hold at the top from the timing model: the model keeps the latest
  clock-to-output per edge, so the earliest can be up to about 0.7 ns earlier
  at slow (integration notes, section 8);
- the tree stage counts only the data ports as port paths, so a scan chain
  that ends on a trunk register is caught only by the ECO stage's delay cells
  (`u_cfg_regs/core_alive` in R14 and R15);
- a write of `RLS_MAP` or `SLOTFMT` while a TPC round is open can give a wrong
  or a missing TPC command for that slot in release 1.0, so the host must write
  them between TPC rounds. The release's bench plays no mid-run write of
  `SCALE`, `SLOTFMT` or `RLS_MAP`, and cases written after the release run
  found this;
- the global-route estimate stays pessimistic (R14: -0.812 ns against
  -0.152 ns extracted) and was not recalibrated;
- tests: mutant 29 (a timing-only change of the grant of a contended symbol on
  an inactive bank) survives, and the generator refuses TPC symbols on
  inactive banks (bench cases document, section 4.2);
- not run: DRC density (`signoff` notes that it was not checked), and the
  kit's extra DRC rules at the release, which `signoff` leaves out over
  10,000 cells.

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
