.. ----------------------------------------------------------------------------
.. r02_eight_fingers.rst  Placement at eight fingers
.. ----------------------------------------------------------------------------

=================================
R02 Placement at eight fingers
=================================

1 Run
=====

The RTL of commit c8e6113 (``NUM_FINGERS`` 8) ran through synthesis, floorplan,
scan replacement, power grid, global placement, scan stitching and detailed
placement with repair, with the committed flow scripts of that commit, in a clean
checkout. Clocks were ideal. The clock tree, routing and sign-off were not run.

2 Figures
=========

The figures before and after the change of finger count are compared below.

================================  ======================  ======================
Item                              R01 (12 fingers)        R02 (8 fingers)
================================  ======================  ======================
cells after synthesis             50,732                  40,939
cells after placement             66,709                  51,946
of which tie cells / buffers      5,737 / 9,702           4,458 / 6,548
cell area after placement         1,000,798 um2           778,109 um2
utilization, floorplan / placed   52.0% / 62%             52.0% / 60.4%
die                               1,970.88 x 1,232.28 um  1,845.12 x 1,152.90 um
setup, slow, func (ideal clocks)  -0.784 ns               +0.003 ns
hold, fast, func                  +0.051 ns               +0.051 ns
trial global route                28.8%, no overflow      25.6%, no overflow
scan chains                       8 of 908 or 909         8 of 709 or 710
================================  ======================  ======================

The worst setup path now lies inside a finger::

    Startpoint: g_finger[0].u_finger/code_i$_DFF_P_
    Endpoint:   g_finger[0].u_finger/dsym_i[5]$_SDFF_PP1_
                                     7.528   data arrival time
    setup slow  worst 0.003 ns  total 0.000 ns

3 Power on the placed design
============================

The power-ratio script ran the three workloads on a placement of the same RTL
(typical corner, no clock tree, activity of 4.1% of the pins from simulation and
the rest propagated by the tool, so the figures are estimates).

========  ==========  =========  ==================
Workload  Cells (mW)  SRAM (mW)  Share of full load
========  ==========  =========  ==================
workload  6.309       0.594      100%
idle      1.925       0.304      30.5% (limit 15%)
partial   2.881       0.147      45.7% (limit 40%)
========  ==========  =========  ==================

Both ratios miss. In idle, the unassigned fingers still take 1.46 of the 1.93 mW,
because the sample bus toggles their input logic while their branch gates are
closed. A trial clock tree, which is not a flow result, raised idle to 13.0 mW, of
which 11.3 mW is the clock network: the root tree feeds 251 bank-level gates, 90
ungated flip-flops and the SRAMs directly. The gating share is 98.41% of
flip-flops behind a gate.

4 Next
======

The ratios call for RTL changes: hold the sample bus at the finger inputs while a
finger is unassigned, and move the configuration and control banks that now hang
from the root behind branch gates, so that the root tree drives few sinks. The
cell count stays 62% above the plan's 32,000, because the estimator, the weighting
unit and each finger are larger than their estimates (see R01).
