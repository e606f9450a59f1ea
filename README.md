# Tahr-RAKE

Tahr-RAKE is the multi-cell rake receiver and soft-handover combiner of a WCDMA
handset modem, implemented as one flat hardened level, `rake`, on IHP SG13G2 at
122.88 MHz. Antenna samples feed eight fingers (`NUM_FINGERS`), which despread
the pilot and the dedicated channel of their paths. A shared estimator and a
shared weighting unit combine the fingers of each cell into its deskew SRAM, and
the combiner sums the six cells into 8-bit soft bits. The TPC unit votes the
power-control command across the radio link sets. The block also carries a
neighbour's 136-bit pass-through bus through two register stages.

![Routed layout, run R09: cells, wires and the TopMetal1 straps; the wide light bands are the two SRAM rows](runs/r09_routed.png)

The design is **not signed off**. Run R09 took the frozen RTL of 19687ba with
the flow of 04daa8e from a clean floorplan through detailed routing, the
antenna ECO, fill, the GDS and the hand-off views, and `make signoff` then ran
`signoff run signoff/rake.toml` in full, in both modes (`func`, `shift`) at the
slow, typical and fast corners, and the project's own checks on the routed
design. Its verdict was SIGNOFF FAIL: 25 checks passed (among them routing,
antenna, DRC, LVS, IR drop, equivalence, crossings and the bench), `clocks`
and `electrical` failed, and `slack` and `gatesim` failed as listed in
`signoff/pending`. Every miss of that run is listed under "Open" and in
`signoff/pending` with its figure.

## Targets and results

Figures come from R09 (RTL 19687ba, flow 04daa8e) unless the last column says
otherwise. Sign-off figures are `signoff`'s own, the others come from the
project's scripts on the routed database with extracted parasitics. The records
are in `runs/`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner | 8.138 ns, slack >= 0 | -2.018 ns in `func` (332 endpoints), -0.597 ns in `shift` (29 endpoints) | R09 signoff `slack` |
| Hold | >= 0 | +0.028 ns (fast corner, both modes) | R09 signoff `slack` |
| Fabric clock | 12.5 ns | met; hclk port skew 0.195 ns | R09 signoff `slack`, `clocks` |
| Throughput at SF4 | one symbol per 128 cycles | 128 cycles | bench `workload` |
| TPC latency, no contention | <= 12 cycles | met on every marked command | bench `tpc`, `partial`, `compressed` |
| Outline | 1.6:1, 52% start | 1,843.68 x 1,152.90 um die, 51.98% at the floorplan, 63.78% routed | utilization script |
| Clock insertion delay | <= 2.7 ns | core_clk 0.940 to 2.936 ns, hclk 0.417 to 0.731 ns (slow SPEF) | insertion script |
| Clock port skew and slew | 0.5 ns, 150 ps | 0.814 ns (slow), 197 ps (typical) | R09 signoff `clocks` |
| Clock gating | >= 90% of flip-flops | 99.59% | gating script on the final netlist |
| Idle power | <= 15% of full load | 15.9% (1.587 of 9.995 mW, typical SPEF) | power script |
| Partial-load power | <= 40% of full load | 43.2% (4.313 mW) | power script |
| Cells, as placed | about 32,000 | 49,088 (40,695 without ties and buffers) | cell-count script |
| Static IR drop | <= 3% per rail | 0.036% (VDD), 0.036% (VSS) | R09 signoff `ir` |
| DRC, LVS, antennas | clean | 0 DRC markers (862 rules), LVS clean, 0 antenna violations | R09 signoff `drc`, `lvs`, `antenna` |
| Layers | Metal1 to TopMetal1 | held by the CI floorplan check | CI |
| Bench on RTL | every run passes | 15 of 15 | R09 signoff `bench` |
| Gate-level simulation | every run passes | 0 of 22 (see Open) | R09 signoff `gatesim` |
| Coverage | 90% of lines and branches | 99.6% lines, 98.1% branches | R09 signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 20 of 20 | R09 signoff `mutants` |
| Scan | eight chains within 5% | 707 to 708 flip-flops, flushed without a mismatch | scan-shift script |

## RTL freeze

The RTL is frozen at commit 19687ba. The die outline that 52% starting
utilization gives for it is 1,843.68 x 1,152.90 um (2,125,579 um2), with a core
of 1,828.32 x 1,137.78 um. From here on an RTL change needs a reason from a
report, a review or a failing test, and its commit message names it.

## Closed and open

Closed: the specification, the interface, the review table (DR-01 to DR-18), the
bit-exact model and its eleven cases, the RTL of every unit, the testbench (all
runs pass on the RTL, coverage and mutant bars met), constraints for `func` and
`shift`, and the flow from synthesis to GDS and the hand-off views, which R09
ran end to end from a clean floorplan. In R09's sign-off, routing, antennas,
DRC, LVS, IR drop, placement, the grid, macros, equivalence, the RTL match,
structure, crossings, parasitics, corners, constraints, exceptions and the SDC
passed. Scan shift, the four-state check, utilization and gating share pass on
the routed design.

Open, each listed in `signoff/pending` with its figure:

- setup: -2.018 ns in `func` (332 endpoints) and -0.597 ns in `shift` at the
  slow corner. The worst paths end at clock gate enables beside the root, and
  their drivers were sized for estimates that read 1.23 times less wire
  capacitance than the extraction;
- electrical: 41 pins over the slew limit and 5 over the capacitance limit, on
  the same long nets;
- clocks: core_clk port skew 0.814 ns against 0.5 ns (the sample registers hang
  on the trunk, 0.8 ns before the mean), and 130 clock pins behind bank gate
  clones with slews over 150 ps at the typical corner;
- clock insertion: core_clk up to 2.936 ns against 2.7 ns on the routed design;
- gate-level simulation: from random starts and all ones, `ahb_hreadyout`
  reads 0 in the second hclk cycle of `hresetn`, because the bridge's late
  window flag has no reset;
- power ratios: idle 15.9% and partial 43.2% on the routed design, led by
  pass-through stage one on the root and the fingers' tracking branches;
- the cell count, 53% above the plan's 32,000, from an estimator, a weighting
  unit and fingers that are larger than their estimates, and the clock tree;
- unit placement guidance: fences broke the placer, so the estimator, the TPC
  unit and the combiner FIFO are not where the floorplan puts them;
- mutant survivors 13, 21, 22 and 29, which change no port or register value
  (reasons in the R08 record); a checked `core_rst_n` in mid-traffic against the
  model (the case format has no reset event); the stimulus never holds -128;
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
| `make power`, `make gating` | power ratios and gating share |
| `make xcheck`, `make scan-shift`, `make cell-count`, `make utilization`, `make clock-insertion` | the project's own checks |
| `make signoff` | the flow through the views, the full `signoff` run and every own check on the routed design |

The documents are in `doc/`: the specification, the interface, the integration
notes and the design review.
