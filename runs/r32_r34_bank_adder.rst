.. ----------------------------------------------------------------------------
.. r32_r34_bank_adder.rst  Record of runs R32 to R34, the shared bank adder
.. ----------------------------------------------------------------------------

=================================================
R32 to R34 Shared bank adder and the closing runs
=================================================

The starting utilization missed its window (53.93% against 52% within 1%)
in three attempts ("R24 Area-recovery mapping at synthesis", "R26 Area
recovery in the RTL", "R29 and R30 Logic restructuring before mapping"). The
second, an RTL change on a branch, reached the window in trial R26b, and its
only obstacle, a mutant draw one short of the bar, fell once the bench
caught mutant 29. Commit 69aff77 merges it into main as a post-freeze RTL
change: one saturating adder for the six bank read-modify-writes, on the
weighting unit's branch clock, and the complex product from three
multipliers. Its message gives the reason and the proofs (k-induction of the
bank change in ``make formal``, a written proof of the product, the bench).

R32 is ``make views FLOW_THREADS=8`` from an empty build folder in a clean
clone of 69aff77, whose text views were committed (13a2c65). R33 is one
``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` from an empty build
folder in a clean clone of 13a2c65. R34 reran the fixed ECO stage and every
later stage on a copy of R33's build folder.

1 R32
=====

R32's stages came out as R26b's, figure for figure, so the branch trial
predicted main's build exactly. The following table compares it with R23,
whose build R28 and R31 repeated.

==============================  ==============  ==============
Figure                          R23             R32
==============================  ==============  ==============
utilization at the floorplan    53.93%          52.94%
``7_dpl`` setup, WNS (ns)       -1.356          -1.373
``8_cts`` setup, WNS (ns)       +0.369          +0.360
``9_grt`` setup, WNS (ns)       -1.121          -0.823
``9_grt`` setup, TNS (ns)       -200.0          -237.3
``9_grt`` overflow              0               0
extracted before ECO, setup     -0.020          -0.344
after ECO round 1, setup        +0.053          -0.015
after ECO round 1, hold         +0.029          +0.022
after ECO round 2, setup        +0.054          +0.082
after ECO round 2, hold         +0.040          +0.029
cells after the ECO stage       57,843          55,673
cell area after ECO (um2)       936,009         900,209
utilization after ECO           67.99%          66.27%
scan flip-flops                 6,265           6,108
==============================  ==============  ==============

The worst ``7_dpl`` path is the unregistered ``hresetn`` to ``ahb_hreadyout``
path with ideal clocks, as in R23. Detailed routing left 18 antenna nets,
which the ECO stage's first round brought to 3 and then to 0, as R23's went
from 19 to 4 and 0. The LEF came out equal to the committed one (R15's), and
the Liberty models and both SDC views were committed from R32.

2 R33
=====

R33 rebuilt every stage file of R32 byte for byte, from synthesis to
``final.odb``, and ``signoff`` passed ``rebuilt`` (6 of 6) against the views
committed from R32. The ``clocks`` check failed on one item:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 467 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.50239 ns (at most 0.5),
           u_tpc_unit/tpc_down$_DFF_PN0_/CLK at 2.211, mean 1.709; 1 of 319 port
           registers over

The TPC unit's branch clocks ``tpc_valid`` and ``tpc_down`` early, and the
ECO stage puts delay cells in front of any port register that arrives more
than 0.3 ns before the mean, until it is within 0.15 ns of it. Both arrived
at 1.557 ns against the stage's mean of 1.864 ns. A buffer was not enough,
and the first delay cell, about 0.6 ns at slow, took them to 2.267 and
2.243 ns, 0.38 to 0.40 ns past the mean. In R23 the same two cells had left
them inside the limit, so the overshoot only showed with this tree.

.. code-block:: text

   Port registers: 311 clock pins, mean arrival 1.864 ns at slow
     u_tpc_unit/tpc_valid$_DFF_PN0_/CLK: 1.557 to 2.267 ns with 2 cells
     u_tpc_unit/tpc_down$_DFF_PN0_/CLK: 1.557 to 2.243 ns with 2 cells

The stage now swaps a delay cell that takes the register more than half the
window past the mean for a buffer, and lets the chain grow to 12 cells
(8b71a96). On R33's routed database it gave:

.. code-block:: text

   Port registers: 311 clock pins, mean arrival 1.864 ns at slow
     u_tpc_unit/tpc_valid$_DFF_PN0_/CLK: 1.557 to 1.769 ns with 2 cells
     u_tpc_unit/tpc_down$_DFF_PN0_/CLK: 1.557 to 1.745 ns with 2 cells

The stage's mean is 0.155 ns above sign-off's for the same clock, because the
two count different sets of registers (311 against 319); the arrivals of
the delayed registers agree within 0.03 ns. The fix does not depend on that
difference as long as the stage keeps its register within 0.15 ns of its own
mean.

3 R34
=====

R34 took a copy of R33's build folder to the commit with the fixed ECO stage.
Since the stage files record the content of their inputs, ``make views
FLOW_THREADS=4`` reran the ECO stage, the final stage, the GDS and the views,
and kept every earlier stage. The Liberty models changed and were committed
(97b3f7c), while the SDC views and the abstract came out equal to R32's.
``make signoff SIGNOFF_ARGS=--record`` then ran in the same folder on
97b3f7c. The ECO stage's own figures were:

==============================  ==============  ==============
Figure                          R33             R34
==============================  ==============  ==============
after ECO round 1, setup        -0.015          +0.002
after ECO round 1, hold         +0.022          +0.041
after ECO round 2, setup        +0.082          +0.087
after ECO round 2, hold         +0.029          +0.026
cells after the ECO stage       55,673          55,670
==============================  ==============  ==============

``signoff`` passed every check, ``rebuilt`` (6 of 6) and ``clocks`` (16 of
16) included, and ended with **SIGNOFF PASS** (30 checks; lines in
``runs/excerpts/r34_signoff.txt``). ``runs/signoff.csv`` was recorded from
it. The mutants check gave 26 of 30 and 20 of 20, with survivors 13, 14, 23
and 24, each shown equivalent in the bench cases document, section 4, and
mutant 10 proved by the draw. The sign-off figures of R33 and R34 are
compared below.

==============================  ==============  ==============  ==============
Figure                          R23             R33             R34
==============================  ==============  ==============  ==============
setup, ``func``, slow (ns)      +0.054          +0.082          +0.087
setup, ``shift``, slow (ns)     +0.981          +1.082          +1.082
hold, fast (ns)                 +0.037          +0.035          +0.033
core_clk port skew, slow (ns)   0.445           0.502 (fail)    0.376
clock slew, typical (ps)        135             136             134
core_clk insertion, slow (ns)   2.355           2.322           2.306
static IR drop                  0.033%          0.026%          0.026%
power, sustained load (mW)      4.234           4.349           4.349
placed cells                    57,843          55,673          55,670
cell area (um2)                 942,726         907,231         907,167
utilization, routed             68.31%          66.61%          66.60%
==============================  ==============  ==============  ==============

The worst core_clk port register at slow is now ``u_combiner/sb_data[6]``
at 2.084 ns against the mean of 1.709 ns. Insertion is the project's script
on the slow SPEF, the other rows are ``signoff``'s.

4 The project's checks
======================

The project's checks ran after ``signoff`` in the same makes. In R34 the
four-state check and scan shift (eight chains of 763 or 764 flip-flops, no
mismatch) passed, and so did the cell count (49,738 placed), utilization
(52.94% at the floorplan, inside 51% to 53% for the first time since the
TPC fix), clock insertion (2.306 ns at slow for core_clk, 0.768 ns for
hclk), the gating share (99.62%) and partial load (36.6%, 1.579 of 4.319 mW
of the standard cells). The idle ratio failed at 30.9% (1.334 mW), listed
in ``signoff/pending``, as in R33. Every check failed on its bad case as it
should. The power of the three workloads is ``signoff``'s, each in a run of
its own:

.. code-block:: text

   run                   window, us  ...     clock  ...     total     cells
   workload     294.173 -   860.838  ...     2.473  ...     4.349     4.319
   idle         154.590 -   301.465  ...     1.103  ...     1.336     1.334
   partial      254.590 -   821.255  ...     1.055  ...     1.580     1.579

5 Outcome
=========

The shared bank adder closes the starting utilization (52.94%) without a
cost in timing, and R34 ends ``signoff`` with SIGNOFF PASS. Two things are
left. The idle ratio is still a listed miss, 0.8 points better than R23's.
R34 is not one make from an empty build folder: its stages up to detailed
routing come from R33, which built them from an empty folder on the same
inputs, and it reran the ECO stage and everything after it. The closing
``make signoff`` from an empty build folder on main is the next run.

Not run: the integration notes were brought to R32's and R33's figures and
not to R34's, except for the port skew, the latest clock arrival and the
verdict (the insertion and power rows differ a little). ``.ci/run`` passed
on 7e26ffe (21.5 min) and on 563a4fb (16.5 min), each in a clean clone with
an empty home folder.
