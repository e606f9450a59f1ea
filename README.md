# Tahr-RAKE

Tahr-RAKE is the multi-cell rake receiver and soft-handover combiner of a WCDMA
handset modem, implemented as one flat hardened level, `rake`, on IHP SG13G2 at
122.88 MHz. Antenna samples feed eight fingers (`NUM_FINGERS`), which despread
the pilot and the dedicated channel of their paths. A shared estimator and a
shared weighting unit combine the fingers of each cell into its deskew SRAM, and
the combiner sums the six cells into 8-bit soft bits. The TPC unit votes the
power-control command across the radio link sets. The block also carries a
neighbour's 136-bit pass-through bus through two register stages.

![Placed layout, run R02](runs/r02_placed.png)

The design is **not signed off**. The RTL, the model and the testbench agree bit
for bit, the mutant bars are met, and the placed design meets setup and hold with
ideal clocks and both power ratios. A first clock tree misses the insertion budget,
and routing, GDS and a full `signoff` run are still to come.

## Targets and results

Figures come from the runs named in the last column (R03 at commit f441658, R04
and R05 with the flow of commit b470c63, the bench and mutants at commit 01fc3cf).
The records are in `runs/`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner | 8.138 ns, slack >= 0 | 0.000 ns placed (ideal clocks); -1.018 ns after the first tree | R04, R05 |
| Hold at fast corner | >= 0 | +0.048 ns placed, +0.037 ns after the tree | R04, R05 |
| Fabric clock | 12.5 ns | in the same runs, no hclk path among the worst | R04 |
| Throughput at SF4 | one symbol per 128 cycles | 128 cycles | bench `workload` |
| TPC latency, no contention | <= 12 cycles | met on every marked command | bench `tpc`, `partial`, `compressed` |
| Outline | 1.6:1, 52% start | 1,845.60 x 1,152.90 um die, 52.0% | R04 floorplan |
| Clock gating | >= 90% of flip-flops | 98.41% | gating script, R02 |
| Idle power | <= 15% of full load | 12.7% (estimate, no clock tree) | power script, R03 |
| Partial-load power | <= 40% of full load | 37.8% (estimate, no clock tree) | power script, R03 |
| Cells, as placed | about 32,000 | 49,190 (40,943 synthesized) | R04 |
| Clock insertion delay | <= 2.7 ns | 4.905 ns, skew 3.239 ns | R05 |
| Static IR drop | <= 3% per rail | not run | |
| Layers | Metal1 to TopMetal1 | held by the CI floorplan check | R04 |
| Bench on RTL | every run passes | 11 of 11 | `signoff --only design,bench` |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `signoff --only mutants` |

## Closed and open

Closed: the specification, the interface, the review table (DR-01 to DR-18), the
bit-exact model and its eleven cases, the RTL of every unit, the testbench (all
runs pass on the RTL), constraints for `func` and `shift`, and the flow through
detailed placement with scan chains.

Open, each listed in `signoff/pending` with its figure where it has one:

- the cell count, 54% above the plan's 32,000, from an estimator, a weighting unit
  and fingers that are larger than their estimates;
- the clock insertion delay (4.905 ns against 2.7 ns), because the tree has no root
  and branch trunk of the plan yet, and setup after the tree (-1.018 ns, led by a
  reset path through the scan bypass that the functional mode holds off);
- the power ratios hold on the placed design but have not been measured with a
  clock tree; a trial tree added about 11 mW of clock power in idle, because the
  root tree feeds 251 bank-level gates directly;
- unit placement guidance: fences broke the placer, so the estimator, the TPC unit
  and the combiner FIFO are not where the floorplan puts them;
- routing, GDS, hand-off views (the Makefile has no views target yet), IR drop, and
  a full `signoff` run, none of which has been run;
- a checked `core_rst_n` in mid-traffic against the model (the bench resets in
  mid-traffic and checks every stated outcome, but the case format has no reset
  event yet); the stimulus never holds the sample value -128; coverage and gate
  simulation have not been run.

The level is flat, so its sign-off timing is already flat timing.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only
SIGNOFF PASS is signed off), and OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 PDK
at `$PDK_ROOT`. `build/` holds every result and may be a link to a cache folder.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command of CI: model tests, `signoff run signoff/rake.toml --only lock,design,bench,mutants`, the flow through scan stitching with its checks, and `signoff run --early` |
| `make cases` | rebuilds `tests/cases/` from the model |
| `make bench` | the testbench through `signoff` |
| `make place` | the flow through detailed placement in `build/flow` |
| `make power`, `make gating` | power ratios and gating share on the placed design |
| `make xcheck`, `make scan-shift`, `make cell-count` | the four-state reset check, the scan shift simulation and the cell count |
| `make signoff` | the full `signoff` run |

The documents are in `doc/`: the specification, the interface, the integration
notes and the design review.
