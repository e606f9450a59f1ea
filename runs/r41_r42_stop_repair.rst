.. ----------------------------------------------------------------------------
.. r41_r42_stop_repair.rst  Record of R41 and R42, layouts of the stop repair
.. ----------------------------------------------------------------------------

==================================================
R41 and R42 Layouts of the stop repair
==================================================

R41 is the layout of main with the stop at the next sample (RTL of 2d51257)
and the flow changes of f9e1554, 54ceeef and d520b77: a tie beside each tied
SRAM pin, up to three antenna passes, a clock repeater for far leaf sinks, a
third ECO round, and legalization of only new and resized cells in the ECO
stage. It is one build from an empty build folder at seven threads, run to
global route as ``make grt``, then ``make drt``, then ``make gds views``, all
at ``FLOW_THREADS=7``. R42 is the same flow on d3db620, which gave the TPC
unit's feed and branch gates a short OR of registers as their enable, built
beside it in a second build folder. R41 is the layout that main keeps, and
d3db620 was reverted (df3cab7).

1 Trials before the runs
========================

The first build of a8c03f0 at eight threads was stopped in the tree stage,
because the long bench found a fault in that RTL (fixed in 2d51257). Its
placement had put the TPC unit in three parts, in the north band, the south
band and the channel.

R41b ran to global route with a clock lead on every clock gate's clock pin at
placement (0.6 ns for a gate inside a unit, 2.2 ns for a feed or branch gate),
which the ideal clocks of placement do not show. Its units sat as in R41
(``runs/r41_units.png``), and it read -0.302 ns after the tree but -2.270 ns
(TNS -917.0 ns, hold -0.221 ns) at global route with 5.65 against 5.30 million
um of wire. It was not continued and the lead was not committed.

The ECO stage was tried twice on a copy of R40's routed database (six
threads). In R40's own first round, legalization had moved 756 unchanged
cells, 2,036 nets were routed again, and ``net26333``, which crosses the
south SRAM row, came back around the row's west end with 0.502 pF against
0.057 pF and a guide box of 929 by 482 um against 65 by 252 um. Routed alone,
the same net took the direct route again, so the detour came from the
incremental route of all the changed nets together. The results are given in
the following table (setup at slow and hold at fast, in ns, TNS in
parentheses).

=====================================  ================  ==============  ==================  =======
Round 1 on R40's routed database       Repaired          Nets rerouted   Routed              Hold
=====================================  ================  ==============  ==================  =======
R40, as built                          -0.437 (-12.0)    2,036           -3.932 (-1,240)     -0.077
L1, unchanged cells held (d520b77)     -0.437 (-12.0)    755             -2.139 (-830.3)     -0.113
S1, L1 with sizing only                -0.437 (-6.05)    662             -2.862 (-427.3)     -0.007
=====================================  ================  ==============  ==================  =======

L1 was taken into the flow. Held cells still leave the new buffers to the
legalizer, which in R41's first round moved one by 123 um, and the nets of new
buffers still route longer than their estimate.

2 Stages
========

The stage figures of R41 and R42 are given in the following table, with R40's
for comparison. Setup is at slow and hold at fast, in ns, with TNS in
parentheses; 7_dpl has ideal clocks, and its worst path is the combinational
path from ``hresetn`` to ``ahb_hresp`` in R41 and R42.

==================  ====================  ====================  ====================
Stage               R40                   R41                   R42
==================  ====================  ====================  ====================
7_dpl               -1.375 (-2.7)         -1.000 (-2.2)         -1.517 (-3.1)
8_cts               -0.982 (-16.1)        -0.680 (-26.2)        -0.834 (-16.4)
9_grt               -2.240 (-1,099)       -1.727 (-666.9)       -1.762 (-589.4)
10_drt extracted    -2.567 (-638.7)       -1.506 (-267.7)       -1.467 (-404.7)
ECO 1 routed        -3.932 (-1,240)       -1.455 (-201.7)       -1.415 (-111.9)
ECO 2 routed        -1.967 (-543.8)       -1.250 (-162.0)       -1.540 (-102.8)
ECO 3 routed        not run               -0.954 (-98.6)        -1.892 (-135.6)
Hold at the end     -0.023                +0.043                +0.024
==================  ====================  ====================  ====================

All global routes ended with no overflow, and every detailed route with no
violation. R41's first round placed 53 diodes on 45 nets and then 8 on 7, and
the later rounds found none. R41 routed 523, 379 and 138 nets again in its
three rounds.

In R41 the worst path after each round ran from ``u_tpc_unit/running_last``
to the enable of the TPC unit's feed gate beside the clock root, whose clock
arrives 2.7 ns ahead of the unit's registers, through about ten gate levels
(the release and drop terms):

.. code-block:: text

     2    0.294    1.857    1.345    4.165 ^ rebuffer34382/X (sg13g2_buf_1)
     2    0.250    0.111    0.475    9.180 v rebuffer32888/X (sg13g2_buf_16)
                                       -1.455   slack (VIOLATED)

R42 gave those gates a short OR of registers, so no gate enable was among its
worst paths. Its placement spread the TPC unit as R41's did, and the paths
inside the unit from ``newest_frame`` to ``ended``, ``gap`` and
``newest_round`` took their place (-1.540 ns after the second round). Its
third round repaired only to -1.104 ns on the estimate and routed to
-1.892 ns. R42 was therefore not signed off, and main keeps R41's RTL.

3 Sign-off
==========

``signoff run signoff/rake.toml -j 14 --record`` ran on R41's build with its
views in the tree (076f79c), and the project's checks ran on the same build
folder from a checkout of d520b77, whose RTL, flow and sign-off files main
holds (``runs/excerpts/r41_signoff.txt``). It ended with SIGNOFF FAIL: 27
checks passed, ``slack`` and ``clocks`` failed, and ``mutants`` stayed open on
its pending row at 24 of 30 with the same survivors as R40. The failures are
these:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.95376 ns (at least 0), u_tpc_unit/early_round[0]$_DFF_P_/Q to u_tpc_unit/round_slot[0]$_DFF_P_/D; 320 of 15893 endpoints miss, by 98.48 ns in all
   fail port_skew/func/slow_1p08V_125C/hclk: 0.94904 ns (at most 0.5), u_bus_reset/release_stage2$_DFF_PN0_/CLK at 0.6724, mean 1.621; 1 of 63 port registers over
   fail port_skew/func/typ_1p20V_25C/hclk: 0.60545 ns (at most 0.5), u_bus_reset/release_stage2$_DFF_PN0_/CLK at 0.4029, mean 1.008; 1 of 63 port registers over

The following table gives the figures that R39 and R40 stated.

=======================  ========================  ===========================  ===========================
Figure                   R39                       R40                          R41
=======================  ========================  ===========================  ===========================
Setup, ``func``, slow    -0.487 ns (TNS -26.6 ns)  -1.967 ns (TNS -543.8 ns)    -0.954 ns (TNS -98.5 ns)
Hold, fast               +0.020 ns                 -0.032 ns (4 endpoints)      +0.034 ns
Antenna                  met                       2 nets over                  met
Tied SRAM input slew     9 pins over               49 pins over                 met
Clock slew, typical      met                       262 ps at 2 pins             met (134 ps)
Port skew, ``hclk``      0.959 ns at slow          0.950 ns at slow             0.949 ns at slow, 0.605 ns
                                                                                at typical
Insertion, slow          2.804 ns                  2.859 ns                     2.959 ns
Idle ratio               15.9% (0.627 of 3.933)    15.7% (0.624 of 3.972 mW)    16.6% (0.666 of 4.008 mW)
Partial-load ratio       30.0%                     29.8% (1.183 mW)             30.6% (1.226 mW)
Starting utilization     55.18%                    55.26%                       55.31%
Cells placed             54,530                    55,183                       56,294
Gating                   99.83%                    99.83%                       99.83%
Mutants                  24 of 30, 19 of 20        24 of 30, 19 of 20           24 of 30, 19 of 20
=======================  ========================  ===========================  ===========================

R41 meets what R39 met, mends R39's tied-input miss and gains hold margin, but it
misses R39's setup, insertion, idle ratio and typical ``hclk`` port skew.
The scan chains (eight of 817 or 818), the four-state check, the cell count,
the gating share and the view checks passed, and each failed on its bad input.
The utilization, insertion and idle-ratio checks failed with the figures
above. DRC, LVS, IR drop, gate-level simulation, equivalence, crossings,
bench and coverage passed.

4 What was not done
===================

No region or fence for the TPC unit was tried, and its two parts, in the
west half of the channel and the middle of the south band, still meet across
the south SRAM row (``runs/r41_units.png``). A proof that the TPC unit behind
its gate equals the unit on a free clock (two copies, ``abc pdr``) timed out
after 30 minutes at eight fingers and at two, and a bounded check of 24 steps
reached step 6 in 30 minutes, so the short enable of R42 rests on the locked
bench and the long bench alone. The proof files were not kept. The rise of the
idle power, whose largest terms are the bank adder's gate (0.027 against
0.002 mW) and the bus bridge (0.049 against 0.033 mW), was not traced.
