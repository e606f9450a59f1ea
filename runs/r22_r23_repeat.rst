.. ----------------------------------------------------------------------------
.. r22_r23_repeat.rst  Record of runs R22 and R23
.. ----------------------------------------------------------------------------

=====================================================
R22 and R23 Repeatable build and the closing run
=====================================================

R21 passed ``signoff`` only after its views had been committed from its own
build, because the flow did not repeat from one build to the next (R21
record, sections 1 and 4). R22 finds and fixes the cause and builds the views
from the fixed flow; R23 is the closing run, one ``make signoff
SIGNOFF_ARGS=--record FLOW_THREADS=8`` from an empty build folder in a clean
clone of main with R22's views committed.

1 Cause
=======

``remove_rebuffer_chains`` (flow setup script) takes out chains of three or
more rebuffer cells before the next timing repair. It found the chains
through a Tcl array keyed by the cells' object handles, and the text of a
handle holds the memory address of the object in that run, so the array gave
its keys, and the list of names passed to ``remove_buffers``, in an order that
changed from run to run. ``remove_buffers`` frees the database ids of the
cells in the order it is given, and the repair that follows takes freed ids
again, so the cells and nets that the repair made held other ids in each run.
In R21 the tree stage removed 26 cells in several chains, the placement stage
5 in one chain and the global-route stage 7. One chain in the placement stage
leaves one order, which is why stages up to ``7_dpl`` repeated from R20 to
R21 and the tree stage did not.

The fix (5b7391b) sorts the names before ``remove_buffers``. The scan-replace
stage sorted its idle tie cells by the text of their handles, and now takes
them by name for the same reason; that stage had repeated from R20 to R21 and
its output is unchanged by the fix.

2 Probes on R21's stage files
=============================

All probes ran at eight threads with the flow's own stage scripts.

- Tree stage, run twice side by side on copies of R21's ``7_dpl`` database
  with the fix: the two databases and netlists were byte-identical (before
  the fix three reruns had given three id orders). Timing was R21's: setup
  +0.369 ns, hold +0.040 ns.
- Global route, run twice on those two tree-stage databases: byte-identical
  databases and netlists, setup -1.121 ns (TNS -200.033 ns) as in R21.
- Both ECO rounds, run once on a copy of R21's ``10_drt`` database and its
  two extractions: ``10_eco`` and ``10_eco2`` databases and netlists
  byte-identical to R21's; the SPEF files differ only in their date line.
- Detailed routing had already repeated byte for byte on R21's ``9_grt``
  database (R21 record, section 1).

3 R22 flow
==========

R22 is ``make gds views FLOW_THREADS=8`` on 5b7391b in a clean clone with a
new, empty build folder, and nothing else running. It took 1 h 13 min.
Synthesis, floorplan (utilization 53.93%), scan replacement, power grid,
global placement and scan stitching gave files byte-identical to R21's. The
placement stage's database and netlist differ from R21's, because the five
cells of its one rebuffer chain are now removed in name order; its DEF is
byte-identical to R21's, so the placement is R21's and the picture of the
placed units is still ``runs/r20_units.png``.

============  ==================  ============  ==========================================
Stage         Setup slow (TNS)    Hold fast     Note
============  ==================  ============  ==========================================
8_cts         +0.369 (0.000)      +0.040        insertion 0.871 to 2.187 ns at slow, as R21
9_grt         -1.121 (-200.033)   -0.204        no overflow, Metal3 57.6% used, as R21
10_drt        see 10_eco          see 10_eco    0 routing violations, 24 min
10_eco        -0.020 before       -0.002        routed +0.053, hold +0.029
10_eco2       +0.053 before       +0.029        routed +0.054, hold +0.040
============  ==================  ============  ==========================================

The first ECO round split two bank gates for clock slew, delayed the TPC port
registers by two cells each and added 20 antenna diodes on 19 nets; the
second split none and added none. The worst setup path after the second
round runs from ``u_combiner/sum_mask[2]`` to ``u_combiner/result[6]``.

The views were committed from R22's build (``make views-commit``, 79c1497).
The abstract is unchanged; the Liberty models and the SDC views changed with
the routing.

4 R23 closing run
=================

R23 is ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` in a clean
clone of main at 79c1497, which adds only R22's views to 5b7391b, with a new,
empty build folder and nothing else running. The make took 2 h 21 min: 1 h
12 min to the views and the GDS, about 45 min of ``signoff`` and 24 min of
the project's checks.

Each stage's database came out byte-identical to R22's, from synthesis to
``final.odb``, and so did the six views. The GDS differs from R22's only in
the date fields of its library and structure records (compared record by
record). ``signoff`` then passed ``rebuilt`` (6 of 6: the abstract and both
SDC views equal, the Liberty models with 0 entries apart) and ended with
**SIGNOFF PASS**: 30 checks passed, and frozen, levels, faults and record were
not applicable. ``runs/signoff.csv`` was recorded from it (28f3f14). The
lines are in ``runs/excerpts/r23_signoff.txt`` and the routed layout in
``runs/r23_routed.png``.

=====  ======================  ==============  =============
Mode   Corner                  Setup (ns)      Hold (ns)
=====  ======================  ==============  =============
func   slow (1.08 V, 125 C)    +0.054          +0.147
func   typical                 +1.834          +0.079
func   fast                    +2.803          +0.037
shift  slow                    +0.981          +0.147
shift  typical                 +3.885          +0.079
shift  fast                    +5.462          +0.037
=====  ======================  ==============  =============

The worst setup path runs from ``u_combiner/sum_mask[2]`` to
``u_combiner/result[6]`` and equals the ECO stage's figure within 1 ps. The
worst hold path runs from ``ahb_hwdata[2]`` to
``u_ahb_bridge/hwdata_held[2]``, and the worst shift setup path from
``u_ahb_bridge/haddr_held[4]`` to the enable of a bank gate clone. The
core_clk port skew is 0.445 ns at slow (``u_combiner/sb_data[2]`` at 2.130 ns
against a mean of 1.685 ns, 0 of 319 port registers over 0.5 ns), the hclk
port skew 0.195 ns, the worst clock pin slew 135 ps at the typical corner
(``u_pass_through/stage_one[50]``), and the worst SRAM output load 35.6 fF of
64 fF at slow. Further figures: 57,843 placed cells, utilization 68.31%, DRC
0 markers, LVS clean, 0 antenna violations, static IR drop 0.033% on VDD and
0.023% on VSS, power of the sustained workload 4.234 mW (clock 2.355 mW),
coverage 99.8% of lines and 98.7% of branches, gate-level simulation 24 of
24, bench 16 of 16, and mutants 26 of 30 and 20 of 20 with survivors 13, 23,
24 and 29 as in R21.

5 The project's checks
======================

The four-state check passed, scan shift flushed the eight chains (783 or
784 flip-flops) without a mismatch, the cell count was 52,021 at detailed
placement, clock insertion 2.355 ns at slow for core_clk
(``u_combiner/sweep_addr[26]``) and 0.842 ns for hclk against 2.7 ns, and
gating share 99.63%. Utilization failed at 53.93% at the floorplan (68.31%
routed), and the power check failed on the idle ratio; both are listed in
``signoff/pending``. Each check failed on its bad case as it should.

========  ===============  ===========  ==========  ======  ======  =====
Workload  Window, us       Total (mW)   Cells (mW)  Clock   Ratio   Limit
========  ===============  ===========  ==========  ======  ======  =====
workload  294.2 to 860.8   4.234        4.205       2.355   100%
idle      154.6 to 301.5   1.334        1.332       1.102   31.7%   15%
partial   254.6 to 821.3   1.639        1.637       1.108   38.9%   40%
========  ===============  ===========  ==========  ======  ======  =====

The LEF and SDC checks of the views passed, and the timing models matched the
flat timing of the routed block within 1.12 ps at every corner (largest
clock-to-output difference -1.01 ps at slow, -1.12 ps at typical and
-1.01 ps at fast). The latest less the earliest clock-to-output in the flat
design is at most 665.4 ps at slow, 410.1 ps at typical and 268.3 ps at fast
(``ahb_hresp`` at each; R21: 697.0, 428.3 and 278.9 ps).

Clock insertion at the other corners was taken after the make with
``make clock-insertion INSERTION_CORNER=typ`` and ``fast``, each with that
corner's SPEF of the views.

========  =======  ===========  ========  ===========
Clock     Corner   Minimum, ns  Mean, ns  Maximum, ns
========  =======  ===========  ========  ===========
core_clk  slow     0.950        1.769     2.355
core_clk  typical  0.578        1.132     1.557
core_clk  fast     0.366        0.765     1.086
hclk      slow     0.538        0.745     0.842
hclk      typical  0.328        0.458     0.515
hclk      fast     0.206        0.291     0.326
========  =======  ===========  ========  ===========

6 Outcome
=========

One ``make signoff`` from an empty build folder on a clean checkout of main
rebuilt every stage and view exactly as the committed views' build had made
them and ended ``signoff`` with SIGNOFF PASS, recorded. The views no longer
have to be committed from the build that is signed off, so the order given in
the R21 record, section 4, is not needed any more: a closing run is one
``make signoff SIGNOFF_ARGS=--record``. A change that moves the routing still
needs ``make views``, ``make views-commit`` and a commit before such a run.

The make still ends with status 2, on the project's utilization and power
checks, whose misses are listed. The repeat was shown at eight threads on this
machine; another thread count was not tried for the whole flow (the tree
stage of R21 had given one netlist at one and at eight threads).
