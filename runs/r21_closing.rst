.. ----------------------------------------------------------------------------
.. r21_closing.rst  Record of run R21
.. ----------------------------------------------------------------------------

==================================================
R21 Closing run from an empty build folder
==================================================

R21 repeats the closing run on main after the test change of 4ac2d49, which
R20's make did not have when its first ``signoff`` run started. It is
``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` in a clean clone of main
at 84a7aee, with a new, empty build folder, and nothing else running on the
machine. The routed layout is in ``runs/r21_routed.png``. Placement is that of
R20 (below), so the picture of the placed units is ``runs/r20_units.png``.

1 Flow
======

The flow took 1 h 18 min to the views. Synthesis gave 41,843 cells, 6,265
flip-flops and the same netlist as R20, and utilization at the floorplan was
53.93%. The stage files up to ``7_dpl`` are byte-identical to R20's.

The tree stage's netlist has the cells, net names, places and timing report
of R20's, but its database differs: about 100 nets and instances that
``repair_timing`` made (rebuffer and hold cells, and their nets) hold other
object ids, because freed ids were taken up in another order. The write-out of
the netlist lists those nets in another order too. The ids set the order in
which the router takes the nets, so detailed routing differs from R20's (19
nets with antenna violations before repair, against 22), and so do the
figures after it. The tree stage was then run again three times on copies of
R21's stage files up to ``7_dpl``: once at eight threads, and twice side by
side at one thread. Each gave R21's netlist and timing (+0.369 ns, hold
+0.040 ns), and each a different order of those ids from R20's, R21's and
each other's. The order therefore changes from one run to the next whatever
the thread count, and the thread count is not the cause. Where in
``repair_timing`` it arises was not traced. Detailed routing, run again at
eight threads on a copy of R21's stage files up to ``9_grt``, gave a
database and netlist byte-identical to R21's ``10_drt``, so the router
repeats exactly on equal input, and the id order is the only source of the
difference that was found. The global-route and ECO stages also call
``repair_timing`` and were not tested this way.

============  ==================  ============  ==========================================
Stage         Setup slow (TNS)    Hold fast     Note
============  ==================  ============  ==========================================
8_cts         +0.369 (0.000)      +0.040        insertion 0.871 to 2.187 ns at slow, as R20
9_grt         -1.121 (-200.033)   -0.204        no overflow, Metal3 57.6% used, as R20
10_drt        see 10_eco          see 10_eco    0 routing violations, 25 min 30 s
10_eco        +0.081 before       -0.044        routed +0.075, hold +0.027
10_eco2       +0.075 before       +0.027        routed +0.073, hold +0.040
============  ==================  ============  ==========================================

The ECO stage's first round split two bank gates for clock slew and delayed
the TPC port registers by two cells each, as in R20, and its second round
split one more bank gate.

.. code-block:: text

   before: setup slow 0.081 ns (0.000), hold fast -0.044 ns (-0.044)
     _69152__clone3: 0.234 ns at slow, 2 of 4 sinks to _69152__clone3_slew_clone0
     _69154__clone3: 0.263 ns at slow, 2 of 4 sinks to _69154__clone3_slew_clone1
   Bank gates split for clock slew: 2
   Port registers: 311 clock pins, mean arrival 1.856 ns at slow
     u_tpc_unit/tpc_valid$_DFF_PN0_/CLK: 1.496 to 2.173 ns with 2 cells
     u_tpc_unit/tpc_down$_DFF_PN0_/CLK: 1.496 to 2.158 ns with 2 cells
   routed: setup slow 0.075 ns (0.000), hold fast 0.027 ns (0.000)
   (second round)
     _69148__clone2: 0.227 ns at slow, 2 of 4 sinks to _69148__clone2_slew_clone2
   Bank gates split for clock slew: 1
   routed: setup slow 0.073 ns (0.000), hold fast 0.040 ns (0.000)

2 Sign-off
==========

The make's first ``signoff`` run failed ``rebuilt`` (1 of 6 items): the
committed views were R20's, and the ``func`` and ``shift`` SDC views of R21
name other reference registers for the port budgets (for example
``u_chan_est/cell_interference[94]`` for ``u_chan_est/cell_signal[47]``),
since ``signoff``'s own rule picks the register at the mean clock arrival of
the routed tree. The abstract was equal. The three Liberty models failed too,
with 927 to 1,139 entries more than 1% apart (the ``ahb_hready`` constraints
by about 2%, for example -0.73666 against -0.72154 ns at slow). Lock, design, size, structure, placement, grid,
antenna, crossings, macros, bench, equiv, parasitics, electrical, slack,
corners, coverage, constrained, clocks, exceptions and sdc had passed by
then. The make was stopped there, and the remaining checks of that run were
not waited for.

The views were then committed from R21's build (``make views-commit``,
5941f2f), main's one later commit, a document, was merged (6dcdd17), and
``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` ran again in the same
clone and build folder. It found every stage up to date and started with
``signoff``, which ended with **SIGNOFF PASS** in 42 minutes: 30 checks
passed, and frozen, levels, faults and record were not applicable.
``runs/signoff.csv`` was recorded from it. The lines are in
``runs/excerpts/r21_signoff.txt``.

=====  ======================  ==============  =============
Mode   Corner                  Setup (ns)      Hold (ns)
=====  ======================  ==============  =============
func   slow (1.08 V, 125 C)    +0.073          +0.149
func   typical                 +1.843          +0.081
func   fast                    +2.832          +0.036
shift  slow                    +1.033          +0.149
shift  typical                 +3.911          +0.081
shift  fast                    +5.478          +0.036
=====  ======================  ==============  =============

The worst setup path runs from ``u_cfg_regs/comb_shift[3]`` to
``u_combiner/result[0]``, as in R20, and equals the ECO stage's figure within
1 ps. The worst hold path runs from ``ahb_hwdata[2]`` to
``u_ahb_bridge/hwdata_held[2]``. The core_clk port skew is 0.443 ns at slow
(``u_combiner/sb_data[2]`` at 2.124 ns against a mean of 1.681 ns, 0 of 319
port registers over 0.5 ns), the hclk port skew 0.197 ns, the worst clock pin
slew 131 ps at the typical corner (``u_pass_through/stage_one[3]``), and the
worst SRAM output load 37.1 fF of 64 fF at slow. Further figures: 57,856
placed cells, utilization 68.32%, DRC 0 markers, LVS clean, static IR drop
0.033% on VDD and 0.023% on VSS, power of the sustained workload 4.233 mW
(clock 2.355 mW), coverage 99.8% of lines and 98.7% of branches, gate-level
simulation 24 of 24, bench 16 of 16, and mutants 26 of 30 and 20 of 20 with
survivors 13, 23, 24 and 29 as in R20.

3 The project's checks
======================

The project's checks of the same make gave the following. The four-state
check passed, scan shift flushed the eight chains without a mismatch, the cell
count was 52,021 at detailed placement, clock insertion 2.358 ns at slow for
core_clk (``u_combiner/sweep_addr[26]``) and 0.841 ns for hclk against 2.7 ns,
and gating share 99.63%. Utilization failed at 53.93%, and the power check
failed on the idle ratio; both are listed in ``signoff/pending``. Each check
failed on its bad case as it should.

========  ===============  ===========  ==========  ======  ======  =====
Workload  Window, us       Total (mW)   Cells (mW)  Clock   Ratio   Limit
========  ===============  ===========  ==========  ======  ======  =====
workload  294.2 to 860.8   4.233        4.204       2.355   100%
idle      154.6 to 301.5   1.334        1.332       1.102   31.7%   15%
partial   254.6 to 821.3   1.639        1.637       1.108   38.9%   40%
========  ===============  ===========  ==========  ======  ======  =====

The LEF and SDC checks of the views passed, and the timing models matched the
flat timing of the routed block within 1.03 ps at every corner (largest
clock-to-output difference -0.87 ps at slow, -0.97 ps at typical and
-1.03 ps at fast). The latest less the earliest clock-to-output in the flat
design is at most 697.0 ps at slow, 428.3 ps at typical and 278.9 ps at fast
(``ahb_hresp`` at each; R20: 666.3, 410.8 and 268.5 ps). The make ended with
status 2 after 1 h 9 min, on the utilization and power checks.

Clock insertion at the other corners was taken after the make with
``make clock-insertion INSERTION_CORNER=typ`` and ``fast``, each with that
corner's SPEF of the views, as in the following table.

========  =======  ===========  ========  ===========
Clock     Corner   Minimum, ns  Mean, ns  Maximum, ns
========  =======  ===========  ========  ===========
core_clk  slow     0.960        1.765     2.358
core_clk  typical  0.584        1.129     1.559
core_clk  fast     0.369        0.762     1.088
hclk      slow     0.531        0.741     0.841
hclk      typical  0.324        0.455     0.515
hclk      fast     0.204        0.289     0.327
========  =======  ===========  ========  ===========

4 Outcome
=========

The level passes ``signoff`` on R21's database, which one make built from an
empty build folder on main. Between the make's start and the recorded run
only the committed views and one document changed, and no test or input of
the flow. The make still did not end clean in
one pass: its first ``signoff`` run failed ``rebuilt`` because the routing of
a fresh build is not repeatable (section 1), so the views had to be committed
from this build before the recorded run, and the project's utilization and
power checks fail on their listed misses.

For a closing run the order is therefore: ``make views`` from an empty build
folder, ``make views-commit`` and a commit, then ``make signoff
SIGNOFF_ARGS=--record`` in the same build folder. A make whose tree stage
gave the same object ids as the committed views' build would pass
``rebuilt`` in one pass. That needs each stage that calls ``repair_timing``
to leave its database in one order, for example by writing it out and
reading it back sorted by name; that was not attempted, and proving it would
take two builds in a row.

Later note: the cause was not inside ``repair_timing`` but in the flow's own
removal of rebuffer chains, which passed the cells to ``remove_buffers`` in
the order of their object handles. It was fixed in 5b7391b, and the next
build from an empty folder repeated the one before it byte for byte (record
"R22 and R23 Repeatable build and the closing run").
