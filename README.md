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

## Status

Main carries the idle power change, which removes the always-on clock network
and spares the SRAM of a deskew bank that holds only zeros the combiner's reads
and clears (specification, sections 6.3, 11 and 13.3). Its closing run is
recorded in `runs/`. The table below gives the
figures of R35, the build before that change and of release 1.2 (commit
5725ce8). R35 ended `signoff` with SIGNOFF PASS but misses the idle power
ratio, a requirement that the project's own check measures, so `make signoff`
ends with status 2 and the design is not signed off. The runs are listed with
their records in `runs/`, and the releases in the integration notes, section 10.

## Targets and results

Sign-off figures are `signoff`'s own. The others come from the project's
scripts on the routed database with its extracted parasitics, in the same
`make signoff`.

| Target | Required | Measured | Source | Run, commit |
|---|---|---|---|---|
| Core clock, setup at slow corner | 8.138 ns, slack >= 0 | +0.087 ns in `func`, +1.082 ns in `shift` | signoff `slack` | R35, 1576bcc |
| Hold | >= 0 | +0.033 ns (fast corner, both modes) | signoff `slack` | R35, 1576bcc |
| Fabric clock | 12.5 ns | met; hclk port skew 0.227 ns | signoff `slack`, `clocks` | R35, 1576bcc |
| Throughput at SF4 | one symbol per 128 cycles | 128 cycles | bench `workload` | R35, 1576bcc |
| TPC latency, no contention | <= 12 cycles | met on every marked command | bench `tpc`, `partial`, `compressed` | R35, 1576bcc |
| Outline | 1.6:1, 52% start, fixed at freeze | 1,843.68 x 1,152.90 um; 52.94% at the floorplan, 66.60% routed | utilization script, signoff `placement` | R35, 1576bcc |
| Clock insertion delay | <= 2.7 ns | core_clk latest 2.306 ns, hclk 0.768 ns, slow corner | insertion script, slow SPEF | R35, 1576bcc |
| Clock port skew and slew | 0.5 ns, 150 ps | port skew 0.376 ns; slew 134 ps, typical corner | signoff `clocks` | R35, 1576bcc |
| Clock gating | >= 90% of flip-flops | 99.62% | gating script, final netlist | R35, 1576bcc |
| Idle power | <= 15% of full load | 30.9% (1.334 of 4.319 mW), a miss | signoff power, power script | R35, 1576bcc |
| Partial-load power | <= 40% of full load | 36.6% (1.579 mW) | signoff power, power script | R35, 1576bcc |
| Cells, as placed | about 50,000 (specification, section 1.1) | 49,738 placed, 55,670 routed (plan of about 32,000 missed) | cell-count script, signoff `placement` | R35, 1576bcc |
| Static IR drop | <= 3% per rail | 0.026%, ideal supplies at the TopMetal1 pins | signoff `ir` | R35, 1576bcc |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, 0 antenna violations | signoff `drc`, `lvs`, `antenna` | R35, 1576bcc |
| Electrical | Liberty and SDC limits | met | signoff `electrical` | R35, 1576bcc |
| Layers | Metal1 to TopMetal1 | held | CI floorplan check | CI of every landing |
| Bench on RTL | every run passes | 16 of 16 items (12 runs) | signoff `bench` | R35, 1576bcc |
| Gate-level simulation | every run passes | 24 of 24, synthesized and final netlists | signoff `gatesim` | R35, 1576bcc |
| Coverage | 90% of lines and branches | 99.8% lines, 98.7% branches | signoff `coverage` | R35, 1576bcc |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 20 of 20, no mutant of margin | signoff `mutants` | R35, 1576bcc |
| Scan | eight chains within 5% | eight chains of 763 or 764, flushed without a mismatch | scan-shift script | R35, 1576bcc |

## Open items

Each item is described in the integration notes, section 10, with its figure
and its record.

- Idle power ratio 30.9% against 15% (R35), the one row of `signoff/pending` (10.1, record "R35 Closing make from an empty build folder").
- Units not in their planned regions, because fences and regions broke the placer (10.2, record "G1 to G4: unit placement guidance on R35").
- Cell count above the plan's 32,000 (10.3, specification section 1.1).
- No metal fill, and metal density not checked (10.4, record "R18 to R20 TPC unassignment fix and the closing run", section 6).
- Clock insertion depends on where the far-group rule splits a branch (10.5).
- Hold at the top from the timing models is optimistic by up to 635 ps (10.6).
- ECO stage's mean clock arrival of the port registers 0.155 ns above sign-off's in R35, now traced (10.7).
- Global-route estimate pessimistic and not recalibrated (10.8, record "C3 Global-route estimate against extraction").
- Global router crash on removing rebuffer cells, seen in trial R26 (10.9).
- Repeat of the flow shown on one machine only (10.10).
- Mutant check without margin, 26 of 30 against a bar of 26 (10.12).
- Shared bank adder proofs partly read from the RTL, not proved (10.13).
- Cases that the bench does not play (10.14).
- Combiner clear and stop sweep on one bank cycle, read from the RTL, not simulated (10.15).
- Bus reset bench not run by the bench check or at a release (10.16).
- Checks not run: SRAM insides, the kit's extra DRC rules at a release, a busy pass-through bus, scan capture (10.17).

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
| `make power-split` | the sign-off power of the three workloads by clock class |
| `make power-estimate` | the power of the three workloads on the clock-tree database, from gate-level activity |
| `make xcheck`, `make scan-shift`, `make cell-count`, `make utilization`, `make clock-insertion` | the project's own checks |
| `make unit-cells`, `make unit-image` | placed cells of each unit against the plan, and the placed design coloured by unit |
| `make formal` | the formal proofs: equivalent mutants, the shared bank adder, the clean-bank skip and the gated sample registers |
| `make probe-unassign` | the three TPC unassignment cases with a trace of the TPC unit's set sums, outside the bench (`PROBE_CASES` picks cases) |
| `make signoff` | the flow through the views, the full `signoff` run and every own check; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

The documents are in `doc/`: the specification, the interface, the integration
notes and the design review.
