# Tahr-RAKE

Tahr-RAKE is the multi-cell rake receiver and soft-handover combiner of a WCDMA
handset modem, implemented as one flat hardened level, `rake`, on IHP SG13G2 at
122.88 MHz. Antenna samples feed eight fingers (`NUM_FINGERS`), which despread
the pilot and the dedicated channel of their paths. A shared estimator and a
shared weighting unit combine the fingers of each cell into its deskew SRAM, and
the combiner sums the six cells into 8-bit soft bits. The TPC unit votes the
power-control command across the radio link sets. The block also carries a
neighbour's 136-bit pass-through bus through two register stages.

![Routed layout of run R51, main's layout: cells, wires and the TopMetal1 straps; the wide light bands are the two SRAM rows](runs/r51_routed.png)

## Status

Main carries the idle power change of the always-on clock network and the
function repairs of the TPC rounds (rounds by slot, two in flight, slots
forgotten at the second reference frame start after the newest round), the
restart with fingers assigned, the jump of the read timeline, the owed zero
soft bits, the stop sweep and the stop at the next sample, which a stop by two
`CTRL` writes back to back needs (specification, sections 3.2, 4.1, 6.3, 7, 9
and 12). Its locked bench, the new runs of the bench cases document, `make
combiner-bench`, `make long-bench`, `make xcheck` and `make formal` pass on
its RTL (2d51257, unchanged since). Run R51 is main's layout: the flow of
bf657f2 from an empty build folder up to detailed routing (run R50, main at
48454fd, whose stage files R51 took up to there) and its ECO stage on a copy
of that route. `signoff` on R51 with its views in the tree (committed with
its record) ended with SIGNOFF FAIL: 27 checks passed, `clocks` failed only on
the two pending rows of the `hclk` port skew, under which nothing failed any
more (they are removed), and `slack` (setup) and `mutants` stayed open on
their pending rows; of the project's own checks, the utilization, insertion
and idle-ratio checks failed. Against R39, the layout of the function repairs
alone, R51 has less negative setup (-0.099 against -0.487 ns) and a lower
insertion (2.716 against 2.804 ns), and it meets the `hclk` port skew that
R39 to R41 failed (0.129 ns at slow). It still meets hold, the antenna rule,
the clock slew and the slew at tied SRAM inputs as R41 did, but its hold
margin (+0.023 ns) is 0.011 ns below R41's, and its idle ratio, 16.7%, is
above R39's 15.9% and R41's 16.6%: the idle power is 0.004 mW above R39's
(0.631 against 0.627 mW), and the full load fell (3.788 against 3.933 mW).
The record is "R43 to R51 The hclk port registers, the TPC unit's control in
one box and the split gates' parts". **Main is not signed off.** Release 1.2 (commit 5725ce8,
run R35 on 1576bcc) stays the last build that `signoff` passed (SIGNOFF
PASS), on the RTL before the repairs, with the idle ratio as its known miss.
No release was cut from main. CI (`.ci/run`, whose test command is `make
ci`) passed on 37eb87e at its landing (2,595 s), and `.ci/run` passed in a clean
clone of ea6da5a in 30 minutes (mutants 1,061 s, with the long bench's two
runs), against the aim of 20. No ECO script or metal patch lies outside the
flow.

## Targets and results

Sign-off figures are `signoff`'s own, the others the project's scripts. The
main column gives R51's figures (record "R43 to R51 The hclk port registers,
the TPC unit's control in one box and the split gates' parts").

| Target | Required | Main (R51, RTL 2d51257, flow bf657f2) | Release 1.2 (R35, 1576bcc) | Source |
|---|---|---|---|---|
| Core clock, setup at slow corner | 8.138 ns, slack >= 0 | not met: -0.099 ns `func` (10 of 15,787 endpoints, -0.49 ns in all, the worst from a finger into the TPC unit's control); `shift` met | +0.087 ns `func`, +1.082 ns `shift` | signoff `slack` |
| Hold | >= 0 | met: +0.023 ns at the fast corner | +0.033 ns, fast corner | signoff `slack` |
| Throughput at SF4 | one symbol per 128 cycles | 128 cycles | 128 cycles | bench `workload` |
| TPC latency, no contention | <= 12 cycles | met | met | bench `tpc`, `partial`, `compressed` |
| Outline, starting utilization | 1.6:1, 52% within 1%, fixed at freeze | 1,843.68 x 1,152.90 um; 55.31%, a miss | 52.94% | floorplan check, utilization script |
| Clock insertion delay | <= 2.7 ns | 2.716 ns at slow, a miss; hclk 1.649 ns | 2.306 ns; hclk 0.768 ns | insertion script on the extraction |
| Clock port skew and slew | 0.5 ns, 150 ps | met for both clocks at every corner (`hclk` 0.129 ns at slow); slew met (130 ps at typical) | 0.376 ns; 134 ps | signoff `clocks` |
| Clock gating | >= 90% of flip-flops | 99.83% on the final netlist | 99.62% on the final netlist | gating script |
| Idle power | <= 15% of full load | 16.7% (0.631 of 3.788 mW), a miss | 30.9% (1.334 of 4.319 mW), a miss | signoff `power`, power split |
| Partial-load power | <= 40% of full load | 31.7% (1.202 mW) | 36.6% (1.579 mW) | signoff `power`, power split |
| Cells, as placed | about 32,000 | 56,284, a miss | 49,738 placed, a miss; 55,670 routed | cell-count script |
| Static IR drop, LVS, antennas | clean | met | met | signoff `ir`, `lvs`, `antenna` |
| DRC | clean | met | met | signoff `drc` |
| Electrical | clean | met | met | signoff `electrical` |
| Layers | Metal1 to TopMetal1 | flow settings unchanged; the CI floorplan check was not run on R51 | held | CI floorplan check |
| Bench on RTL | every run passes | 16 of 16 items, and every extra run | 16 of 16 | signoff `bench`, `coverage` |
| Gate-level simulation | every run passes | 24 of 24 | 24 of 24 | signoff `gatesim` |
| Coverage | 90% of lines and branches | 99.7% lines, 98.1% branches (own bench alone) | 99.8%, 98.7% | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 | 24 of 30, a miss listed in `signoff/pending`; 19 of 20 | 26 of 30, 20 of 20 | signoff `mutants` |
| Scan | eight chains within 5% | eight chains of 817 or 818 | eight chains of 763 or 764 | scan-shift script |

## Open items

Each item is described in the integration notes, section 10, with its figure
and its record.

- Setup from the fingers into the TPC unit's control, -0.099 ns, in `signoff/pending` (10.18).
- Hold met at +0.023 ns, 0.011 ns less margin than R41 (10.18).
- Clock insertion 2.716 ns against 2.7 ns, set by the estimator's registers, in `signoff/pending` (10.5).
- Idle power ratio 16.7% against 15%, in `signoff/pending` (10.1).
- Starting utilization 55.31% against 52% within 1%, in `signoff/pending` (section 10).
- Mutant check 24 of 30 against 26, in `signoff/pending` (10.12, 10.19).
- Open points of the function repairs: a quick reassignment while leaving fingers' symbols are taken out, and cases that the model refuses (10.19).
- Units not in their planned regions, because fences and regions broke the placer (10.2).
- Cell count above the plan's 32,000 (10.3, specification section 1.1).
- No metal fill, and metal density not checked (10.4).
- Hold at the top from the timing models is optimistic by up to 635 ps (10.6).
- Global-route estimate pessimistic and not recalibrated (10.8).
- Byte-for-byte repeat of the flow shown on one machine only; R50 repeated R49's stage figures on another (10.10).
- Shared bank adder proofs partly read from the RTL, not proved (10.13).
- Cases that the bench does not play (10.14).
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
| `make formal` | the formal proofs: equivalent mutants, the shared bank adder, the clean-bank skip, the gated sample registers and the TPC unit's drop of leaving fingers |
| `make combiner-bench` | the combiner bench's runs outside `signoff`, `owed_zeros` (65,552 lost symbols) among them |
| `make long-bench` | the long bench's runs on a repeating input, `tpc_return` (a return after eight frames at SF4) and `stop_pair` (a stop by two `CTRL` writes back to back); also an extra bench of `signoff` |
| `make probe-unassign` | the three TPC unassignment cases with a trace of the TPC unit's set sums, outside the bench (`PROBE_CASES` picks cases) |
| `make signoff` | the flow through the views, the full `signoff` run and every own check; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

The documents are in `doc/`: the specification, the interface, the integration
notes and the design review.
