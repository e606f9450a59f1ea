.. ----------------------------------------------------------------------------
.. r18_r20_closure.rst  Runs R18 to R20, TPC unassignment fix and closing run
.. ----------------------------------------------------------------------------

=============================================================
R18 to R20 TPC unassignment fix and the closing run
=============================================================

R18 was started as the closing run of R17c's design, from an empty build
folder in a clean clone of main. While it ran, a directed probe showed a TPC
fault that had so far been found only by reading the RTL. R18 was stopped, the
TPC unit was fixed, and R19 and R20 built the fixed design from empty build
folders. R19 was stopped after its tree stage, whose worst path ran through
the new logic, and R20 carries the registered form of the fix.

1 Changes
=========

* TPC unit (6d4640e, 0d79b1e). A finger that adds TPC symbols of a slot and
  is unassigned before that slot's round opens is not a member of the round
  (specification, section 9), so its symbols must not count. The RTL of
  2a37577 kept them. Each finger now keeps the sum and the set of the symbols
  that it adds before the opening. When such a finger stops being assigned
  before the opening, its sum is copied to a drop register and subtracted
  from its set in a later cycle without a weighted symbol. The round does not
  close while a drop waits.
* Bench. The ``tpc`` run plays a slot 6 round in which finger 3, alone on
  cell 3, is unassigned after its first TPC symbol and before finger 0 opens
  the round. The specification gives up (set 3 at -749), and keeping the
  symbol gives down (+2,562). The run fails on the TPC unit of 2a37577 and
  passes on 6d4640e and 0d79b1e. ``make probe-unassign`` traces the set sums
  of three directed cases (bench cases document, section 4.4).
* Flow. The three copies of the clock gate clone lines are one proc
  (``clone_clock_gate``, merge 5e064f1).
* Checks. ``make density`` runs the kit's density deck on the routed GDS
  (section 6). The floorplan check prints a failed target that stands in
  ``signoff/pending`` as a listed miss, which CI then does not stop on.

2 R18
=====

R18 built 2a37577 from an empty build folder at eight threads. Its databases
of stages 1 to 8 were byte-identical to R17's (sha256 of ``1_synth.v``,
``5_gpl.odb``, ``7_dpl.odb`` and ``8_cts.odb``), so the proc of 5e064f1
leaves the tree stage as it was, and the flow repeats exactly at a fixed
thread count. R18 was stopped during global routing once the probe had shown
the fault, since its RTL was to change.

3 R19
=====

R19 built cba831a (the first form of the fix) from an empty build folder.
Synthesis gave 41,883 cells against 40,585, with 200 more flip-flops and
21,316 um2 more area, and utilization at the floorplan rose from 52.77% to
53.80% (section 5). The tree stage ended at -0.095 ns, against R18's
+0.388 ns, with 73 endpoints left, all of them ``u_tpc_unit/set_sum``.

.. code-block:: text

   Startpoint: u_cfg_regs/assigned[0]$_DFF_PN0_
   Endpoint: u_tpc_unit/set_sum[2]$_DFF_PN0_
     8    0.058    0.766    0.683    8.546 ^ _49061_/X (sg13g2_xor2_1)
   -0.095   slack (VIOLATED)
       final |       0 |      63 |      429 |      0 |    64 |    +0.0% |    0.116 |      -94.9 |        0.0 |     73 | u_tpc_unit\/set_sum\[174\]$_DFF_PN0_/D

The path ran from the assignment register through the drop pick, the compare
of the drop's set with the late symbol hit and the subtraction into every set
sum in one cycle, and repair had added a chain of 20 buffers on it. R19 was
stopped during global routing, and 0d79b1e put a register between the pick
and the subtraction, which waits for a cycle without a weighted symbol.

4 R20
=====

R20 is the closing run: ``make signoff`` from an empty build folder in a clean
clone of main at f450ecc, at eight threads. The routed layout is in
``runs/r20_routed.png`` and the placed units in ``runs/r20_units.png``.
The flow took 1 h 50 min to the views, with the density and fill trials
running beside it. Synthesis gave 41,849 cells (R18: 40,585), 6,265
flip-flops (6,035) and 1,121,879 um2 (1,097,761 um2), and utilization at the
floorplan was 53.93%. The following table gives the figures of each stage.

============  ==================  ============  ==========================================
Stage         Setup slow (TNS)    Hold fast     Note
============  ==================  ============  ==========================================
8_cts         +0.369 (0.000)      +0.040        insertion 0.871 to 2.187 ns at slow
9_grt         -1.121 (-200.033)   -0.204        no overflow, Metal3 57.6% used
10_drt        see 10_eco          see 10_eco    0 routing violations
10_eco        +0.032 before       -0.001        routed +0.037, hold +0.028
10_eco2       +0.037 before       +0.028        routed +0.031, hold +0.043
============  ==================  ============  ==========================================

The tree stage came within 19 ps of R18's, so the registered drop left no
path of the TPC unit among the worst. Setup at global route lay 0.33 ns below
R17's, on a path inside the combiner (``u_combiner/sum_mask[5]`` to
``u_combiner/result[6]``), and the extraction after detailed routing was again
about 1.1 ns better than the estimate. The ECO stage then repaired hold and
the port registers and cloned two bank gates for clock slew.

.. code-block:: text

   before: setup slow 0.032 ns (0.000), hold fast -0.001 ns (-0.001)
     _69152__clone3: 0.230 ns at slow, 2 of 4 sinks to _69152__clone3_slew_clone0
     _69154__clone3: 0.250 ns at slow, 2 of 4 sinks to _69154__clone3_slew_clone1
   Bank gates split for clock slew: 2
   Port registers: 311 clock pins, mean arrival 1.854 ns at slow
     u_tpc_unit/tpc_valid$_DFF_PN0_/CLK: 1.492 to 2.169 ns with 2 cells
     u_tpc_unit/tpc_down$_DFF_PN0_/CLK: 1.492 to 2.154 ns with 2 cells
   routed: setup slow 0.037 ns (0.000), hold fast 0.028 ns (0.000)

The views were committed with ``make views-commit`` (c57be08), main's later
commits, which change no input of the flow, were merged (64bd8c2), and
``make signoff SIGNOFF_ARGS=--record`` ran on that commit in the same clone and
build folder. It found every stage up to date and started with ``signoff``.

The first ``signoff`` run of the make ended with SIGNOFF FAIL in 50 minutes:
29 checks passed and ``mutants`` failed.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2320 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 9 (all): rtl/tpc_unit.sv:340: u_tpc_unit.drop_set[1] inverted in
                 'drop_set == 3'(s)', in the logic of u_tpc_unit.drop_set_hot (Yosys's $eq, pin A, bit 1 of 3)

The draw of 0d79b1e differs from R17's, and its mutant 9 changes the compare
of the drop's set with set 1, which the mutated netlist shows
(``{ _04831_[2], _07168_, _04831_[0] } == 1'h1``). The ``tpc`` run dropped
from set 3, so the mutant also loaded set 1, which held nothing and had no
member, and no output changed. The run now puts cells 1 and 3 into set 1
(4ac2d49), and the mutant then drops nothing, so the kept symbol turns the
command down. ``signoff --only design,bench,mutants`` on main gave 26 of 30
and 20 of 20, with mutant 9 caught by ``tpc`` and survivors 13, 23, 24 and 29
as in R17. The design was not changed.

The following table gives the timing figures of R20's sign-off.

=====  ======================  ==============  =============
Mode   Corner                  Setup (ns)      Hold (ns)
=====  ======================  ==============  =============
func   slow (1.08 V, 125 C)    +0.031          +0.144
func   typical                 +1.835          +0.078
func   fast                    +2.797          +0.035
shift  slow                    +1.039          +0.144
shift  typical                 +3.917          +0.078
shift  fast                    +5.488          +0.035
=====  ======================  ==============  =============

The worst setup path runs from ``u_cfg_regs/comb_shift[3]`` to
``u_combiner/result[0]``, and the worst hold path from ``ahb_hwdata[2]`` to
``u_ahb_bridge/hwdata_held[2]``. Setup equals the ECO stage's figure within
1 ps. The core_clk port skew is 0.443 ns at slow (``u_combiner/sb_data[2]`` at
2.125 ns against a mean of 1.682 ns), the hclk port skew 0.197 ns, the worst
clock pin slew 132 ps at the typical corner, and the worst SRAM output load
35.6 fF. Further figures: 57,859 placed cells, utilization 68.32%, DRC 0
markers, LVS clean, static IR drop 0.033%, power of the sustained workload
4.233 mW (clock 2.354 mW), coverage 99.8% of lines and 98.7% of branches,
gate-level simulation 24 of 24, bench 16 of 16.

The project's checks in the same make gave the following. The four-state
check passed, scan shift flushed eight chains of 783 or 784 flip-flops
without a mismatch, the cell count was 52,021 at detailed placement (R17c
49,945), clock insertion 2.352 ns at slow for core_clk (``u_combiner/
sweep_addr[26]``) and 0.835 ns for hclk, and gating share 99.63%. The LEF,
SDC and timing-model checks of the views passed, the models within 1.08 ps.
Utilization failed at 53.93% (section 5), and the power check failed on the
idle ratio. Each check failed on its bad case as it should.

========  ===============  ===========  ==========  ======  ======  =====
Workload  Window, us       Total (mW)   Cells (mW)  Clock   Ratio   Limit
========  ===============  ===========  ==========  ======  ======  =====
workload  294.2 to 860.8   4.233        4.204       2.354   100%
idle      154.6 to 301.5   1.333        1.331       1.101   31.7%   15%
partial   254.6 to 821.3   1.638        1.636       1.107   38.9%   40%
========  ===============  ===========  ==========  ======  ======  =====

Against R17c, full load rose by 0.13 mW and idle by 0.08 mW, about half of
it in the clock network (2.228 to 2.354 mW). The TPC unit itself draws 6 uW
at full load. The idle ratio stays listed after three attempts.

The make ended with status 2 after 1 h 20 min. ``signoff`` was then run again
with ``--record`` on 180a30d in the same build folder, with its own output
folder, and ended with **SIGNOFF PASS** in 53 minutes: 30 checks passed, and
frozen, levels, faults and record were not applicable. ``mutants`` caught 26
of 30 and 20 of 20, with survivors 13, 23, 24 and 29, and every other figure
equals the first run's. ``runs/signoff.csv`` was recorded from it (b9cc47d),
and the lines of both runs are in ``runs/excerpts/r20_signoff.txt``.

The level therefore passes ``signoff`` on R20's database, which one make built
from an empty build folder, but the make itself did not end clean. Its first
``signoff`` run failed, a test changed between the two runs, and two of the
project's checks fail on listed misses. CI (``.ci/run`` with an empty HOME on
a clean clone of 22969d6) passed in 21 minutes, with ``start_utilization``
printed as a listed miss.

5 Utilization
=============

The TPC fix adds 230 flip-flops (eight per-finger sums of 21 bits, their sets
and flags, and the drop register) and 24,118 um2 at synthesis. The outline is
the one fixed at RTL freeze, so utilization at the floorplan rose from 52.77%
to 53.93%, above the project's window of 52% within 1%. The per-finger sums
alone need 0.39% of the core, more than the 0.23% that R17 left, so no form
of the fix fits the window. The utilization check and the floorplan check
fail on it, and ``start_utilization`` stands in ``signoff/pending``. The die
area limit is met, and routing had no overflow at global route.

6 Density and fill
==================

``signoff`` runs the kit's density rules only with ``[decks] density``, which
its help gives for a block after fill, so the project's configuration leaves
it off and the density of the block is not signed off. The kit's density deck
was run on R17c's GDS outside sign-off by a script of the project's (merge
f54cf5a), which was then removed (3fb571b), because it repeated a check that
``signoff`` makes. Its figures are given in the following table, with those
of trial F1, which put OpenROAD's ``density_fill`` with the platform's fill
rules, TopMetal2 left out, into the final stage on a copy of R17c's build
folder (branch ``fill-stage``, 12681f6, not merged).

==========  ==========  ============  ============
Layer       Minimum     R17c          F1, filled
==========  ==========  ============  ============
Metal1      35%         29.78%        29.88%
Metal2      35%         16.38%        20.76%
Metal3      35%         22.94%        26.88%
Metal4      35%         14.37%        30.39%
Metal5      35%         11.96%        31.75%
TopMetal1   25%         17.76%        38.72%
Activ       35%         34.31%        34.31%
==========  ==========  ============  ============

No maximum-density or slit rule was broken in either. Without fill, 26
windows of 800 um on Metal2 to Metal5 lie below 25%; with F1's fill, 8 on
Metal2 (worst 18.21%) and 2 on Metal3 (worst 24.61%). F1 placed 102,936 fill
shapes, and ``signoff --only drc`` (862 rules, 0 markers), ``--only lvs`` and
``--only routing`` passed on its GDS. The views' extraction does not see the
fill, so the committed views stay as they are. With every fill shape taken as
a grounded wire, the slow capacitance rose by 3.1% and setup fell from
+0.168 to +0.080 ns, which bounds floating fill. The platform's fill shapes
(2 x 5 um at 1.0 um from other metal) are wider than the kit's rules allow,
so Metal1 takes almost none. The abstract blocks every layer that the block
uses, so the top cannot fill inside it. Fill therefore belongs to the block,
and it is open: F1's stage is not in R20, and a denser rules file is the next
step. The kit offers no Activ fill that works on a block without a seal ring.

7 Insertion delay of R15 and R17
================================

The fall of the latest core_clk arrival from 2.646 ns (R15) to 2.141 ns
(R17c) was traced on both runs' databases. The RTL of f982aea moved the
placement, and two splits of the tree stage's far-group rule crossed its
500 um threshold. In R15 one part of the estimator's branch gate (322 sinks)
split at 459 um and was kept whole, so its tree ran 1.2 mm south from the
part's middle and 823 um back north to ``u_chan_est/u_arbiter/older[*]`` (11
buffers, 2.646 ns). In R17 the same split measured 520 um, and those registers
got a part of their own (6 buffers, 1.434 ns). Combiner part 2 split at
470 um in R15 (2.399 ns) and at 515 um in R17 (2.063 ns). The latest sink of
R17c is then ``u_tpc_unit/tpc_down``, which the ECO stage delays on purpose.

==================  =============  ============
Step                R15            R17c
==================  =============  ============
tree stage          2.544 ns       2.156 ns
after routing       2.643 ns       2.076 ns
sign-off            2.646 ns       2.141 ns
==================  =============  ============

The tree stage of 82c024b on R15's own placement split every gate as R15 did
and gave 2.531 ns, so the C2 sizing and the merge of small parts account for
about 0.013 ns, on the placement estimate (that trial was not routed). The
figure of sign-off is computed the same way in both runs. Because both splits
lay within 60 um of the threshold, another placement can bring a tree like
R15's back, at about 2.65 ns against the limit of 2.7 ns.
