.. ----------------------------------------------------------------------------
.. c3_route_estimate.rst  C3, global-route estimate against extraction
.. ----------------------------------------------------------------------------

==============================================
C3 Global-route estimate against extraction
==============================================

R23 reads setup -1.121 ns (TNS -200.0 ns) on the global-route estimate at
the end of ``9_grt``, and -0.020 ns (TNS -0.039 ns) on the slow extraction of
the same netlist after detailed routing, before the ECO stage. C3 finds where
the estimate parts from the extraction. It is a probe on R23's stage files
and changes no flow file.

1 Capacitance scale
===================

``set_estimates`` raises the signal capacitance of the kit's layer fit by
25%, a factor taken from R09's extraction against the placement estimate.
The flow applies it to the global-route estimate as well. ``9_grt.odb`` was
opened as the stage scripts open it, with the tree constraints, and timed on
``estimate_parasitics -global_routing`` with the factor changed. The
following table gives the results at the slow corner for setup and at the
fast corner for hold.

=======  ===========  ===========  ===========
Factor   Setup (ns)   TNS (ns)     Hold (ns)
=======  ===========  ===========  ===========
1.25     -1.121       -200.033     -0.204
1.00     -0.365       -2.079       -0.172
0.90     -0.058       -0.058       -0.163
0.80     +0.247       0.000        -0.154
=======  ===========  ===========  ===========

The factor of 1.25 reproduces the stage's own figures, so the probe times the
design as the stage does. Setup on the extraction lies between the factors
0.9 and 0.8.

2 Nets by size
==============

A single factor does not describe the error. The wire capacitance of every
seventh signal net, 7,691 nets in name order, was read with ``report_net``
from the global-route estimate at factor 1.0 and from the slow SPEF of
``10_drt``, which holds the same netlist. The following table groups the nets
by their extracted wire capacitance.

===============  ======  ===============  ==============  ======
Extracted wire   Nets    Extracted (fF)   Estimate (fF)   Ratio
===============  ======  ===============  ==============  ======
below 2 fF       2,863   3,067.5          7,020.8         2.29
2 to 5 fF        1,712   5,510.7          7,856.3         1.43
5 to 10 fF       1,175   8,484.9          10,045.4        1.18
10 to 20 fF      868     12,271.6         13,120.5        1.07
20 to 50 fF      666     21,152.8         19,552.9        0.92
above 50 fF      407     41,766.2         27,429.3        0.66
all              7,691   92,253.7         85,025.3        0.92
===============  ======  ===============  ==============  ======

The estimate more than doubles the shortest nets and falls a third short on
the longest ones. The likely causes, which the probe did not separate, are
that a net inside one or two routing cells is charged the length of its
guide rather than of its wire, and that a long net in the dense channel and
the finger region carries coupling that the per-length fit leaves out. The
worst paths of R23 are deep logic, such as the combiner's 35 cells from
``sum_mask[5]`` to ``result[6]`` at ``9_grt``, whose nets are mostly short,
so the estimate is pessimistic on exactly those paths and the 25% factor
adds to it.

3 Outcome
=========

The global-route estimate is not changed. A factor of about 0.9 would match
the worst path of R23, but it would leave the short nets 2 times too heavy
and the long ones 40% too light, and the stage's hold repair and
``repair_design`` would then see other loads, so detailed routing and the
closing run would change. A correction by net size has not been tried.

Not run: the placement estimate was not compared again, and no resistance
was compared. The sample is the same for both sides, but the probe reads the
rounded ``report_net`` figures (0.01 fF).
