# Change log

## Unreleased (main after 1.2)

Main carries a structural change for the idle power ratio. It is not signed
off and no release was cut from it. Release 1.2 (5725ce8) stays the last
build that `signoff` passed.

Design
- Feed gates above the finger, estimator, weighting and TPC branch gates, each
  open whenever a gate below it would open. Branch gates of their own for the
  shared bank adder, the weighting unit's hold-off pipe and the combiner's
  output registers. Gates at the west pins for the sample strobe and frame
  mark (on every `rx_valid`), the sample (with a finger assigned) and the
  pass-through change flag. A bus gate on `hclk`, open while the bus domain is
  in reset and until `live` is set. Function is unchanged: the locked bench,
  `make cases`, `make xcheck` and `make formal` pass.
- A bank that has taken no contribution since its sweep skips the SRAM and
  its read register for the combiner's read and clear.
- The clock root is one cluster beside the `core_clk` pin and one ungated
  spine to the west pins. The port branches and their stand-in stages are
  gone. Scan chains start and end on gated registers. Long clock wires run
  around the SRAM block, branch sinks are split by region, and the parts of a
  split gate are balanced.

Function repairs
- TPC rounds belong to one slot, known by its slot number and the first symbol
  number of its DPCH frame. Up to two rounds are in flight, each with its own
  fingers, sums, map and reliable flags, and every TPC symbol counts in the
  round of its own slot. A finger whose slot began before it was running is
  not a member, a gap field end opens no round, and a slot of a later frame
  gets its round after every finger is assigned again (specification 9, 12).
- Clearing `CTRL.run` ends every finger's frame numbering, so a restarted
  stream holds only contributions numbered after the restart (3.2, 4.1).
- A jump of the read timeline (a lowered `DPCH.t_ref` or `DESKEW.depth`, an
  early `rx_frame`, and the other causes of specification 12) moves r and
  clears the words of the numbers that it passes over (6.3, 12).
- The owed count of lost symbols is 24 bits and no longer saturates with
  `SB_LOST` (7, 12).
- The stop sweep starts after the clear of the last slot begun before the
  stop, so no bank takes two accesses in one cycle (12).
- The TPC unit forgets the slots of its last two rounds at the second
  reference frame start after the newest opening, so fingers that return in a
  frame whose first symbol number repeats (eight frames later at SF4) get a
  command for every slot (12).
- A stop takes effect in the timelines at the first sample after the write
  that clears `CTRL.run`, even when `CTRL.run` is set again before it, and in
  each finger at its first chip after that write. Two `CTRL` writes back to
  back, 12 or 13 core_clk edges apart, now stop and restart the numbering as
  a longer stop does (3.2, 4.1, 12).

Documents
- A finger whose field end of slot s came before the opening is not one of
  the round's fingers (specification 9). Design review rows DR-24 and DR-25
  give the rule that settles each.

Interface
- An access whose address phase ends at the first three `hclk` edges after
  `hresetn` is released takes one more wait state (interface specification,
  sections 1.5 and 3). The RTL before the change behaves the same.

Tests and scripts
- Long bench run `stop_pair` and event kind 10, a stop by two `CTRL` writes
  back to back (bench cases document, section 3.7).
- New cases of the locked bench, played as an extra bench because the design
  check allows twelve runs in `design.json`: `tpc_join`, `tpc_format`,
  `tpc_fill`, `tpc_again`, `restart`, `jump` and `lowered`. Each fails on the
  RTL before the repairs. The combiner bench (`tests/combiner`) adds
  `stop_sweep` (extra bench) and `owed_zeros` (`make combiner-bench`).
- The bus reset bench (extra bench) covers DR-21.
- The long bench (`tests/long`, `make long-bench`, an extra bench of
  `signoff`) plays cases whose input repeats every reference frame, and
  `tpc_return` checks a return of the fingers eight frames later at SF4.
- `make power-split` splits the sign-off power by clock class, and
  `make power-estimate` estimates the three workloads on the clock-tree
  database from gate-level activity.
- New formal tasks: `bank_skip.sby` (untouched-bank skip, and mutant 0 of the
  new draw), `finger_feed.sby` (mutant 10).

Runs
- R37, on main's flow files: idle 17.1% and partial load 29.6% of full load
  (the sign-off tool's power on the routed database before the ECO stage),
  against 30.9% and 36.6% in R35. Setup -0.973 ns and hold -0.240 ns
  extracted, clock insertion 3.486 ns at slow, and the ECO stage stops with
  GRT-0703 (record "R36 and R37 Root cluster, feed gates and the west feed").

- R39, main with the function repairs, from an empty build folder:
  `signoff` ended with SIGNOFF FAIL (26 checks passed; `slack` -0.487 ns in
  the TPC unit, `clocks` with the `hclk` port skew at 0.959 ns and
  `electrical` with slew at tied SRAM inputs failed; `mutants` open at 24 of
  30). Idle 15.9% and partial load 30.0% of full load. Views renewed from R39
  (record "R38 and R39 ECO stop, clock trees across the SRAM rows, and R39").

- R40, main with the slot-name repair, from an empty build folder with the
  same flow files: `signoff` ended with SIGNOFF FAIL (25 checks passed;
  `slack` -1.967 ns into the TPC unit's gate enables and hold -0.032 ns,
  `antenna` with two nets, `clocks` with the `hclk` port skew at 0.950 ns and
  clock slew at two pins, `electrical` with slew at 49 tied SRAM inputs;
  `mutants` open at 24 of 30). Idle 15.7% and partial load 29.8%. Views
  renewed from R40 (record "R40 Layout of the slot-name repair").

- R41, main with the stop at the next sample, from an empty build folder:
  `signoff` ended with SIGNOFF FAIL (27 checks passed; `slack` -0.954 ns
  inside the TPC unit, `clocks` with the `hclk` port skew at 0.949 ns at slow
  and 0.605 ns at typical; `mutants` open at 24 of 30). Insertion 2.959 ns,
  idle 16.6%. Views renewed from R41 (record "R41 and R42 Layouts of the stop
  repair").

- R51, main's layout: R50 (main at 48454fd from an empty build folder)
  through detailed routing, and the ECO stage of bf657f2 on a copy of it.
  `signoff` ended with SIGNOFF FAIL (27 checks passed; `clocks` failed only
  on two pending rows that no longer failed, now removed; `slack` and
  `mutants` open on their pending rows). Setup -0.099 ns (10 endpoints), hold
  +0.023 ns, the `hclk` port skew met at every corner, insertion 2.716 ns, idle
  16.7%. Views renewed from R51 (record "R43 to R51 The hclk port registers,
  the TPC unit's control in one box and the split gates' parts").

Flow
- Global placement gives each tied SRAM pin its own tie, placed beside the
  pin outside the pin-edge keep-out.
- ECO stage: only new and resized cells are legalized while the rest are
  held, up to three passes of antenna diodes, a repeater halfway to clock
  leaf sinks whose slew is above 0.2 ns at slow, and a third round.
- The tree stage builds without the tree builder's obstruction handling and
  clock-net repair, keeps tree buffers in their loads' region and splits trees
  whose sinks lie in two bands.
- The global-route stage takes rebuffer chains out before the global route,
  and its Metal3 and Metal5 adjustments (0.20 and 0.0) and 100 router passes
  clear the channel's west mouth.
- The ECO stage loads the global routes before its repair, keeps its own
  buffers in the setup repair, and leaves feed gates out of the slew split.
- The ECO stage delays the early port registers of `hclk` as well as
  `core_clk`, takes them from every path into the outputs, and puts a
  synchronizer's first stage behind the same delay cells as its second.
- Global placement holds the TPC unit's 119 control registers in one box
  north of the north SRAM row's west end, near the clock root.
- The tree stage trims the delay cells below split branch gates on the wire
  estimate, and holds the clock gates and clock drivers while the cells of a
  repair are legalized, there and in the global-route stage.
- Each ECO round sets the masters of the split gates' delay cells and of the
  buffers that they drive on the extraction, and the rounds after the first
  repair setup by sizing and pin swaps alone.

Known misses
- On R51: setup (-0.099 ns, from the fingers into the TPC unit's control),
  clock insertion (2.716 ns against 2.7 ns), the idle ratio (16.7%), the
  starting utilization (55.31%) and the mutant bar (24 of 30). Hold is met
  with +0.023 ns, 0.011 ns less than R41's margin.

## 1.2

Third release of the `rake` level to chip integration, built by run R35
(commit 1576bcc) from an empty build folder in a clean checkout. `signoff`
passes it (SIGNOFF PASS, 30 checks). The project's checks fail on the idle
power ratio alone, a requirement that three attempts have missed (see the
known misses). It replaces release 1.1: the starting utilization is inside
its window, and the port skew of the TPC outputs is fixed at the ECO stage.
Later commits up to the release commit change documents and `runs/` alone.

Design
- Post-freeze area recovery (69aff77): one saturating adder serves the read-
  modify-writes of the six deskew banks, on the weighting unit's branch
  clock, and the weighting unit forms its complex product from three
  multipliers. The soft bits and TPC commands are unchanged, the bank change
  is proved equivalent by k-induction in `make formal`, and the product has a
  written proof (bench cases document, section 4.6). The starting
  utilization falls from 53.93% to 52.94%, inside its window, and the
  routed cell count from 57,843 to 55,673.
- The ECO stage swaps a delay cell that takes a port register more than
  0.15 ns past the mean clock arrival for a buffer (8b71a96). In R33 one
  such cell left `tpc_down` 0.502 ns after sign-off's mean, against 0.5 ns.
- The hand-off Liberty models are those of run R34, the SDC views those of
  R32 (equal in R34). The abstract is unchanged.

Specification
- Sections 1.1, 6.1, 6.2 and 11 describe the shared bank adder.
- A symbol whose bank is inactive or being cleared is never held off by the
  bank schedule or the combiner, its TPC copy still adds to its set's sum,
  and the TPC decision bound grows by one cycle per such symbol when every
  symbol near the latest TPC chip is of that kind. This states the weighting
  unit's arbitration as built; the RTL is unchanged.
- Section 3.2 places the read of symbol k in the first frame at sample
  512 T_ref + 2 (SF_eff (k + 1) - 1) + 2 D, one sample earlier than its
  formula did. The old formula contradicted the section's own rule, which
  the design follows.
- Section 6.2 states the window at the read sample: a symbol that ends on the
  sample at which the read timeline ends symbol k and is granted in the cycle
  after its request is summed into the read of k, and one that ends on the
  sample after it is judged against r = k.

Tests
- The model takes a TPC symbol whose bank is inactive or being cleared, and
  gives each TPC command a latency class that the bench checks.
- The `backpressure` run ends with a TPC round of fingers 2 and 3 on an
  inactive bank, which catches mutant 29; the mutant check gives 27 of 30 on
  the RTL before the bank adder, and 26 of 30 on the current RTL, whose draw
  holds a new equivalent mutant in the adder's saturation compare (mutant
  13). `make formal` proves that mutant equivalent and fails the same fault
  on bit 15.
- The model reads each symbol on the sample of the design's `rd_sym_end`, one
  sample earlier than before, and model tests check the read sample. The
  rebuilt cases end one sample sooner, and the `sb_ready` holds of the
  `backpressure` and `core_reset` runs start one sample earlier. No soft bit
  or TPC command changed.
- The model judges a lone symbol on a read sample, or on the sample after
  it, as section 6.2 states, and refuses the rest of that band as before.
  The `resets` run adds fingers 4 and 5 on bank 0, which end every symbol on
  its read sample and one sample later, so 87 contributions are summed, 87
  are dropped and `DROP_COUNT` and `STATUS.late` are read. Its final reads
  move 10 samples later. No other case changed.

Sign-off
- Run R31, one `make signoff SIGNOFF_ARGS=--record` from an empty build
  folder on f74e266, rebuilt R28 byte for byte and ended `signoff` with
  SIGNOFF PASS, mutants 27 of 30 (R31 record).
- Run R33, one `make signoff SIGNOFF_ARGS=--record` from an empty build
  folder on 13a2c65 (the shared bank adder), rebuilt R32 byte for byte and
  failed `signoff` on the port skew of `tpc_down` (0.502 ns). Run R34 reran
  the fixed ECO stage and what follows on a copy of R33's build folder, and
  its `make signoff SIGNOFF_ARGS=--record` on 97b3f7c ended with SIGNOFF
  PASS, mutants 26 of 30; idle ratio 30.9%, partial 36.6% (R32 to R34
  record).
- Run R35, one `make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8` from an
  empty build folder on 1576bcc, rebuilt every stage file and view of R34
  byte for byte and ended `signoff` with SIGNOFF PASS (30 checks, mutants 26
  of 30); `runs/signoff.csv` is its record, unchanged from R34's. The idle
  ratio, 30.9%, stays the one missed requirement (R35 record).

Known misses
- Idle power is 30.9% of full load against 15%, after three attempts.
- The `mutants` check has no mutant of margin (26 of 30 against 85%); a run
  in which its own proof of mutant 10 does not finish would fail it.
- The shared bank adder's k-induction assumes that every bank register loads
  with its gate open, as read from the RTL; the three-multiplier product has
  a written proof only.
- The block carries no metal fill, and DRC density is not checked.
- The other open items are listed in the README.

## 1.1

Second release of the `rake` level to chip integration, built by run R28
(commit 33a0907) from an empty build folder in a clean checkout. `signoff`
passes it, but the design is not signed off, because the project's checks
fail on the idle power ratio and the starting utilization (see the known
misses). It replaces release 1.0 and fixes its TPC round map fault and its
TPC unassignment fault. Later commits up to the release commit change
documents and `runs/` alone.

Design
- TPC unit: a round takes `RLS_MAP` with its first weighted TPC symbol, or at
  its opening when none came before, and holds it to the close. Every DPCH
  slot of a finger keeps the TPC field of its first chip. A write of
  `RLS_MAP` or `SLOTFMT` while a round is open no longer gives a wrong or a
  missing command (the fault of 1.0 that the `tpc` run found). The interface
  specification, section 2.2, gives the window in which a map write may
  apply to either round.
- TPC unit: a finger unassigned after adding TPC symbols of a slot and before
  that slot's round opens is not a member, and its symbols are taken back out
  of its set's sum through a drop register. In 1.0 they stayed and could turn
  the command (found by the unassignment probe, `make probe-unassign`). The
  fix adds 230 flip-flops, and utilization at the floorplan rises to 53.93%.

Flow
- Tree stage: clock buffers above the branch gates sized from their loads,
  scan ports counted as port paths, and a small part of a split branch gate
  merged into the nearest larger one. The clock gate copies are made by one
  proc.
- ECO stage: SRAM outputs near their load limit get a buffer, and a bank gate
  whose registers see too much clock slew gets a clone, both judged on the
  extraction.
- The flow repeats byte for byte from one build to the next. Rebuffer
  chains and idle scan ties are now removed in name order; the order of
  object handles, which follows the run's memory addresses, had decided
  which database ids the following repair took, and with them detailed
  routing (R22 and R23 record).
- ECO stage: the SRAM input buffers and the port register delays of the
  second round continue the numbering of the first round's. Starting again
  at 0 stopped the second round on a name that was taken (trial R26b).

Tests
- The `tpc` run plays a slot 6 round with a finger unassigned before the
  round opens, from set 1.
- CI's floorplan check prints a failed target that stands in
  `signoff/pending` as a listed miss.
- The clock insertion script also gives the early clock arrival at each
  corner, which sets hold at the top (integration notes, section 3.1).

Sign-off
- Run R20 was built by one `make signoff` from an empty build folder:
  setup +0.031 ns in `func` at the slow corner, hold +0.035 ns at the fast
  corner, port skew 0.443 ns, clock slew 132 ps, clock insertion 2.352 ns at
  slow, DRC 0, LVS clean, power 4.233 mW. Its first `signoff` run failed on
  `mutants` alone (25 of 30), the bench was changed to catch the survivor,
  and `signoff` was run again with `--record` (R18 to R20 record).
- Run R21 was built by `make signoff` from an empty build folder on main
  (84a7aee): setup +0.073 ns in `func` at the slow corner, hold +0.036 ns at
  the fast corner, port skew 0.443 ns, clock slew 131 ps, clock insertion
  2.358 ns at slow, DRC 0, LVS clean, power 4.233 mW, mutants 26 of 30 and
  20 of 20. Its first `signoff` run failed `rebuilt` against R20's views,
  because detailed routing does not repeat from one build to the next. The
  views were committed from R21's build, and the same make then passed
  `signoff` with `--record` (R21 record).
- Run R23 was built by one `make signoff SIGNOFF_ARGS=--record` from an
  empty build folder on main (79c1497), which rebuilt every stage and view
  of R22, the build of the committed views, byte for byte, and ended
  `signoff` with SIGNOFF PASS: setup +0.054 ns in `func` at the slow corner,
  hold +0.037 ns at the fast corner, port skew 0.445 ns, clock slew 135 ps,
  clock insertion 2.355 ns at slow, DRC 0, LVS clean, power 4.234 mW,
  mutants 26 of 30 and 20 of 20 (R22 and R23 record).
- Trial R24 mapped for area at synthesis against the starting-utilization
  miss (52.33% and 52.72% at the floorplan) and failed setup at detailed
  placement by 1.4 to 2.8 ns, so the synthesis script is unchanged (R24
  record).
- Run R25 built the flow at four threads; every stage file equals R23's at
  eight (R25 record).
- Run R28, one `make signoff SIGNOFF_ARGS=--record` from an empty build
  folder on main's flow after the ECO numbering fix (33a0907), rebuilt R23
  byte for byte and ended `signoff` with SIGNOFF PASS (R28 record).
- Trial R26 took two area recoveries into the RTL on branch `bank-adder`
  (52.94% at the floorplan); its mutant draw catches 25 of 30 against 26,
  so it is not merged (R26 record).
- Trials R29 and R30 restructured the logic before the ABC mapping (52.54%
  and 52.93% at the floorplan) and failed setup at detailed placement, so
  the synthesis script is unchanged (R29 and R30 record).
- Partial-load power is 38.9% of full load (limit 40%).

Hand-off views
- The committed views are those of run R22 (79c1497); runs R23 and R28
  rebuilt them byte for byte from empty build folders, and `signoff`'s
  `rebuilt` check compares them. The integration notes give R23's figures
  (equal to R28's) in sections 2, 3.1, 3.2, 4, 7, 8 and 10.

Known misses
- Idle power is 31.7% of full load against 15%, after three attempts.
- Utilization at the floorplan is 53.93% against 52% within 1%, after three
  attempts.
- The block carries no metal fill.
- The other open items are listed in the README.

## 1.0

First release of the `rake` level to chip integration. `signoff` passes it,
but the design is not signed off, because the project's power check fails on
both ratios (see the known misses).

Design
- Eight fingers (`NUM_FINGERS` = 8) with a shared estimator, a shared weighting
  unit, six 512x32 deskew banks, the six-cell combiner, the TPC vote and the
  136-bit pass-through bus, as the specification describes. The RTL is the
  frozen RTL of commit 19687ba with its post-freeze changes, each with its
  reason in its commit message: the AHB response masked by the synchronized
  reset, shallower logic in the finger, estimator and TPC set select, the
  weighting grant decided a cycle ahead, the estimator's signal and
  interference squares over two cycles, branch gates for pass-through stage
  one, finger tracking and the TPC unit, and the reference timer following
  the reference DPCH count until the first reference frame.
- Outline 1,843.68 x 1,152.90 um, fixed at the RTL freeze; pins on Metal2 and
  Metal3, supplies on TopMetal1, nothing on TopMetal2.
- Modes `func` and `shift`; eight scan chains of 735 flip-flops.

Hand-off views
- Committed under `views/`, each compared by sign-off with the one that
  `make views` builds: LEF abstract, Liberty models at the slow, typical and
  fast corners (each written in a session with that corner alone), and
  self-contained `func` and `shift` SDC. The gate-level netlists (with and
  without physical cells), GDS and SPEF per corner are built by `make views`
  and not committed, since the project commits no netlist, layout or
  parasitics.
- Integration notes in the integration document.

Sign-off
- Run R15 built the release from an empty build folder in a clean checkout
  with one `make signoff`, which ended `signoff` with SIGNOFF PASS (30
  checks) and recorded `runs/signoff.csv`. `signoff run --release` then
  passed on the same commit (bf3f756) with 31 checks. Setup +0.084 ns in
  `func` at the slow corner, hold +0.042 ns at the fast corner, port skew
  0.443 ns, clock slew 146 ps, clock insertion 2.646 ns at slow, DRC 0, LVS
  clean, IR drop 0.048%, mutants 26 of 30.
- The release commit adds this entry, the run's record and the renewed
  documents to bf3f756's design, views and recorded figures, and is tagged
  `v1.0`. It changes no file that the flow reads, and `signoff run
  --release` was run again on it.

Known misses
- Idle power 37.0% of full load against 15%, and partial-load power
  43.0% against 40%, by `signoff` power of each workload. The clock
  network runs at any load.
- The plan's 32,000 cells: the corrected planned size is about 50,000 placed
  cells (specification, section 1.1).
- The timing model keeps the latest clock-to-output of each edge, so hold at
  the top from the model is optimistic by up to 713 ps at the slow corner.
- A write of `RLS_MAP` or `SLOTFMT` while a TPC round is open can give a
  wrong or a missing TPC command for that slot, so the host must write them
  between TPC rounds. The release's bench plays no mid-run write of `SCALE`,
  `SLOTFMT` or `RLS_MAP`.
- The tree stage counts only the data ports as port paths. The ECO stage
  delays the register that ends scan chain 5.
- Mutant 29 survives (timing only).
- DRC density is not checked, and the release leaves out the kit's extra
  DRC rules, as `signoff` does over 10,000 cells.
- The stricter antenna deck over the SRAM pins marks one input of a clock
  gate at a ratio of 200.07 against 200, within the allowance of 220.
