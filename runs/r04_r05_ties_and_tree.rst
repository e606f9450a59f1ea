.. ----------------------------------------------------------------------------
.. r04_r05_ties_and_tree.rst  Shared ties, placement closure and a first tree
.. ----------------------------------------------------------------------------

==============================================
R04 and R05 Shared ties and a first clock tree
==============================================

1 R04 placement
===============

R04 ran the RTL of f441658 with the flow of b470c63 through detailed placement in
``build/flow``. Tie cells are merged after global placement up to eight loads
each, the pass-through stages are placed beside their pins, and chains of
rebuffer cells are removed after the first setup repair.

==========================  ===================  ===================
Item                        R03                  R04
==========================  ===================  ===================
cells after placement       52,377               49,190
tie-high / tie-low          3,982 / 476          1,078 / 68
setup, slow (ideal clocks)  +0.003 ns            0.000 ns
hold, fast                  +0.050 ns            +0.048 ns
die                         1,845.12 x 1,152.90  1,845.60 x 1,152.90
==========================  ===================  ===================

Unit fences were tried and left out. The placer charged every fence about
57,000 um2 of extra area (GPL-0301), and fenced runs diverged or ended at -3.9 ns.
Without them the estimator spreads from x = 582 to 1,649 um, and the TPC unit and
the combiner FIFO do not sit where the floorplan puts them.

2 R05 clock tree
================

R05 built the stock tree on R04 (clusters of eight, a buffer every 100 um) and
repaired at both corners::

    Setup, slow, func         WNS -1.018 ns, TNS -1217.141 ns
    Hold, fast, func          WNS +0.037 ns, TNS 0.000 ns
    core_clk insertion        1.666 to 4.905 ns, skew 3.239 ns; budget 2.7 ns missed

The worst setup path runs from ``core_rst_n`` through the scan-mode reset bypass,
which the flow leaves free and which the functional mode holds off. The insertion
misses because the tree has no root and branch trunk of the plan yet. Global
routing reached no overflow with layer adjustments of 0.50, 0.35 and 0.10 (the
0.65, 0.5 and 0.15 of the first try gave 19 overflows) and cleared all antenna
violations, but its setup repair started at -3.635 ns and was stopped unfinished.
Detailed routing, fill and the GDS were not run.
