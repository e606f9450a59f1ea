.. ----------------------------------------------------------------------------
.. r03_input_isolation.rst  Finger input isolation and placed power
.. ----------------------------------------------------------------------------

=========================================
R03 Finger input isolation, placed power
=========================================

1 Cause and fix
===============

On R02 the power-ratio script put 1.46 of the 1.93 mW of idle standard-cell power
in the eight fingers, although all of them were unassigned and their branch gates
closed. Their despread adders took the shared sample bus directly, so they
switched with every new sample. Commit f441658 ANDs the sample with the finger's
registered chip strobe, which every use of the adders already requires, so the
function is unchanged (11 of 11 bench runs pass). The flow was rerun through
detailed placement with the scripts of that commit.

2 Figures
=========

The placed power of the three workloads before and after the change is compared
below (typical corner, no clock tree, 4.1% of pins annotated from simulation and
the rest propagated, so every figure is an estimate).

========  ==============  ==============  =====
Workload  R02 cells (mW)  R03 cells (mW)  Limit
========  ==============  ==============  =====
workload  6.309           6.639
idle      1.925 (30.5%)   0.846 (12.7%)   15%
partial   2.881 (45.7%)   2.512 (37.8%)   40%
========  ==============  ==============  =====

Some lines of the report::

    idle         154.582 -   301.457   18048     0.793     0.044     0.009     0.846     0.304  PASS
    PASS idle_ratio 12.7 % of full load, required at most 15 %
    PASS partial_ratio 37.8 % of full load, required at most 40 %
    note: idle is above its design budget of 10 %

The placement itself is unchanged in character: 52,377 cells, setup +0.003 ns at
the slow corner with ideal clocks, hold +0.050 ns at the fast corner, no overflow
at a trial global route.

3 Not yet checked
=================

Both ratios hold on the placed design, but the clock tree is not in them. A trial
tree, which is not a flow result, added about 11 mW of clock-network power in
idle, because the root tree feeds 251 bank-level gates, 90 ungated flip-flops and
the SRAMs directly. The ratios must be measured again on the routed design with
the tree, and the configuration and control banks that hang from the root are the
first candidates to move behind branch gates.
