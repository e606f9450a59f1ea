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

The design is **not signed off**. Run R11 built the RTL and flow of f7d9f03
through detailed routing, the antenna ECO, fill, the GDS and the hand-off views
(its stages up to detailed placement are R10's, whose inputs are unchanged),
and `make signoff` then ran `signoff run signoff/rake.toml` in full, in both
modes (`func`, `shift`) at the slow, typical and fast corners, and the
project's own checks on the routed design. The verdict was SIGNOFF FAIL with
24 checks passed, among them routing, antenna, DRC, LVS, IR drop, equivalence,
the RTL match, crossings, the bench, coverage and mutants. `slack`, `clocks`
and `electrical` were open under `signoff/pending`, and `gatesim` passed all
22 runs but failed on its pending row, which listed R09's miss and has since
been removed. Every remaining miss is listed under "Open" and in
`signoff/pending` with its figure. The first full pass, R09 at 04daa8e, and
R10 at 43704f8 are recorded in `runs/`.

## Targets and results

Figures come from R11 (f7d9f03). Sign-off figures are `signoff`'s own, the
others come from the project's scripts on the routed database with extracted
parasitics.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner | 8.138 ns, slack >= 0 | -0.913 ns in `func` (41 endpoints, TNS -10.1 ns); +0.763 ns in `shift` | R11 signoff `slack` |
| Hold | >= 0 | +0.043 ns (fast corner, both modes) | R11 signoff `slack` |
| Fabric clock | 12.5 ns | met; hclk port skew within 0.5 ns | R11 signoff `slack`, `clocks` |
| Throughput at SF4 | one symbol per 128 cycles | 128 cycles | bench `workload` |
| TPC latency, no contention | <= 12 cycles | met on every marked command | bench `tpc`, `partial`, `compressed` |
| Outline | 1.6:1, 52% start | 1,843.68 x 1,152.90 um die, 51.98% at the floorplan, 66.08% routed | utilization script |
| Clock insertion delay | <= 2.7 ns | core_clk 0.855 to 2.645 ns, hclk 0.487 to 0.804 ns (slow SPEF) | insertion script |
| Clock port skew and slew | 0.5 ns, 150 ps | 0.902 ns (slow), 153 ps on 4 pins (typical) | R11 signoff `clocks` |
| Clock gating | >= 90% of flip-flops | 99.60% | gating script on the final netlist |
| Idle power | <= 15% of full load | 26.4% (1.32 of 5.01 mW, typical corner) | R11 signoff `power` of each workload, power script |
| Partial-load power | <= 40% of full load | 47.3% (2.37 mW) | R11 signoff `power` of each workload, power script |
| Cells, as placed | about 32,000 | 50,064 | cell-count script |
| Static IR drop | <= 3% per rail | 0.055% (VDD), 0.040% (VSS), ideal supplies at the TopMetal1 pins | R11 signoff `ir` |
| DRC, LVS, antennas | clean | 0 DRC markers (862 rules), LVS clean, 0 antenna violations | R11 signoff `drc`, `lvs`, `antenna` |
| Electrical | Liberty and SDC limits | 1 pin at 321 fF against 300 fF | R11 signoff `electrical` |
| Layers | Metal1 to TopMetal1 | held by the CI floorplan check | CI |
| Bench on RTL | every run passes | 15 of 15 | R11 signoff `bench` |
| Gate-level simulation | every run passes | 22 of 22 on the synthesized and final netlists | R11 signoff `gatesim` |
| Coverage | 90% of lines and branches | 99.8% lines, 98.4% branches | R11 signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 20 of 20 | R11 signoff `mutants` |
| Scan | eight chains within 5% | flushed without a mismatch | scan-shift script |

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
insertion and gating share pass on the routed design.

Open, each listed in `signoff/pending` with its figure:

- setup: -0.913 ns in `func` at the slow corner (41 endpoints), led by the
  weighting unit's operand select and the estimator's squares;
- clocks: core_clk port skew 0.902 ns against 0.5 ns (the pass-through change
  flag and other port registers on the trunk arrive 0.9 ns before the mean),
  and 4 clock pins of pass-through stage one at 153 ps against 150 ps;
- electrical: one fanout buffer drives 321 fF against 300 fF;
- the cell count, 56% above the plan's 32,000, from an estimator, a weighting
  unit and fingers that are larger than their estimates, and the clock tree;
- the power ratios: idle 26.4% against 15% and partial load 47.3% against 40%,
  from the combiner running with no finger assigned, the TPC unit's branch gate
  open while any finger runs, and the parts that run at any load;
- unit placement guidance: fences broke the placer, so the estimator, the TPC
  unit and the combiner FIFO are not where the floorplan puts them;
- the bench run `core_reset`: after `core_rst_n` the reference DPCH count starts
  at zero instead of following the half-chip count, so fingers whose DPCH frame
  starts ahead of the first reference frame wait a frame and their cell is
  missing from the soft bits (200 pairs differ);
- the four mutant survivors of R11, which are shown to change no output in the
  bench cases document, section 4, and which the draw cannot prove on the full
  design;
- not run: the stricter antenna deck over the SRAM pins (the flow places a diode
  at every SRAM input and at every cell an SRAM output drives), and DRC density
  (`signoff` notes that it was not checked).

The level is flat, so its sign-off timing is already flat timing.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only
SIGNOFF PASS is signed off), and OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 PDK
at `$PDK_ROOT`. `build/` holds every result and may be a link to a cache folder.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command of CI: model tests, `signoff run signoff/rake.toml --only lock,design,bench,mutants,coverage`, the flow through scan stitching with its checks, and `signoff run --early` |
| `make cases` | rebuilds `tests/cases/` from the model |
| `make bench` | the testbench through `signoff` |
| `make place`, `make gds` | the flow through detailed placement, or through the GDS, in `build/flow` |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/flow/views` |
| `make power-runs`, `make power`, `make gating` | `signoff` power of the three workloads, the power ratios from it, and gating share |
| `make xcheck`, `make scan-shift`, `make cell-count`, `make utilization`, `make clock-insertion` | the project's own checks |
| `make signoff` | the flow through the views, the full `signoff` run and every own check on the routed design; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

The documents are in `doc/`: the specification, the interface, the integration
notes and the design review.
