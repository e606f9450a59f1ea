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
for bit, and the placed design meets setup and hold with ideal clocks. The clock
tree, routing, GDS and a full `signoff` run are still to come, and the two power
ratios miss.

## Targets and results

Figures come from commit c8e6113 and run R02 (placement, ideal clocks) unless
another run is named. The records are in `runs/`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner | 8.138 ns, slack >= 0 | +0.003 ns (ideal clocks) | R02 |
| Hold at fast corner | >= 0 | +0.051 ns | R02 |
| Fabric clock | 12.5 ns | constrained, not yet timed apart | SDC |
| Throughput at SF4 | one symbol per 128 cycles | 128 cycles | bench `workload` |
| TPC latency, no contention | <= 12 cycles | met on every marked command | bench `tpc`, `partial`, `compressed` |
| Outline | 1.6:1, 52% start | 1,845.12 x 1,152.90 um die, 52.0% | R02 floorplan |
| Clock gating | >= 90% of flip-flops | 98.41% | gating script, R02 |
| Idle power | <= 15% of full load | 30.5% (estimate) | power script, R02 |
| Partial-load power | <= 40% of full load | 45.7% (estimate) | power script, R02 |
| Cells, as placed | about 32,000 | 51,946 (40,939 synthesized) | R02 |
| Clock insertion delay | <= 2.7 ns | not run (no clock tree yet) | |
| Static IR drop | <= 3% per rail | not run | |
| Layers | Metal1 to TopMetal1 | grid and routing layers held by the CI floorplan check | R02 |
| Bench on RTL | every run passes | 11 of 11 | `signoff --only design,bench` |
| Mutants | 26 of 30, 14 of 20 | 20 of 30, 18 of 20 | `signoff --only mutants` |

## Closed and open

Closed: the specification, the interface, the review table (DR-01 to DR-18), the
bit-exact model and its eleven cases, the RTL of every unit, the testbench (all
runs pass on the RTL), constraints for `func` and `shift`, and the flow through
detailed placement with scan chains.

Open, each listed in `signoff/pending` or `tb/pending` with its figure:

- the mutant bar (20 of 30 caught);
- idle and partial-load power, which miss because unassigned fingers still see the
  toggling sample bus and the root clock tree feeds many bank gates directly;
- the cell count, 62% above the plan, from an estimator, a weighting unit and
  fingers that are larger than their estimates;
- clock tree, routing, GDS, hand-off views and a full `signoff` run;
- a checked `core_rst_n` in mid-traffic against the model (the bench resets in
  mid-traffic and checks every stated outcome, but the case format has no reset
  event yet); the stimulus never holds the sample value -128.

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
