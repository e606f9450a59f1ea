.. ----------------------------------------------------------------------------
.. r40_slot_names.rst  Record of R40, the layout of the slot-name repair
.. ----------------------------------------------------------------------------

==================================================
R40 Layout of the slot-name repair
==================================================

R40 is one ``make gds views FLOW_THREADS=8`` of main at 7ff2c13 from an empty
build folder, with the flow files of 58aada1, as R39 was. The only RTL change
against R39 is the repair of the TPC slot names (specification, section 12):
``ref_timer`` gives a one-cycle pulse at each reference frame start of a run,
and the TPC unit forgets the slots of its last rounds at the second such pulse
after its newest opening. Synthesis gave 44,226 cells and 1,149,545 um2 with
the SRAMs, against R39's 43,969 cells and 1,147,849 um2.

1 Stages
========

Placement, the tree stage and global route ran as in R39, and global route
again ended with no overflow. The stage figures are given in the following
table (setup at the slow corner, hold at the fast corner, in ns, with TNS in
parentheses).

==================  ========================  ========================
Stage               R39                       R40
==================  ========================  ========================
7_dpl (ideal)       -1.373 (-2.9), +0.052     -1.375 (-2.7), +0.053
8_cts               -2.172 (-5.2), +0.030     -0.982 (-16.1), +0.017
9_grt               -1.424 (-927), -0.047     -2.240 (-1,099), -0.075
ECO 1 before        -1.861 (-381), -0.093     -2.567 (-639), -0.035
ECO 1 repaired      -0.760 (-176), +0.041     -0.437 (-12.0), +0.040
ECO 1 routed        -0.592 (-84.9), +0.004    -3.932 (-1,240), -0.077
ECO 2 repaired      -0.347 (-9.5), +0.040     -0.462 (-47.5), +0.041
ECO 2 routed        -0.487 (-26.6), +0.015    -1.967 (-544), -0.023
==================  ========================  ========================

The first round of the ECO stage left the design 1.4 ns worse than it found
it. Its repair works on the placement estimate of every net that it changes,
and it read -0.437 ns. After the incremental route the worst path, from
``u_tpc_unit/running_last[1]`` to the TPC gate enables, ran through nets that
the estimate took as short:

.. code-block:: text

     1    0.904    0.182    0.188    5.885 ^ _63024_/Y (sg13g2_inv_8)
     2    0.011    0.122    1.937    7.823 ^ place26923/X (sg13g2_buf_8)
     6    0.512    3.229    2.161   11.472 ^ place26333/X (sg13g2_buf_1)
                                    -3.932   slack (VIOLATED)

``_63024_`` sits in the channel at (868, 514) um and ``place26923`` below the
south SRAM row at (931, 295) um, so the net crosses that row, and the
extracted net holds 0.896 pF. The placed cells coloured by unit
(``runs/r40_units.png``) show why such nets exist. The placer put the TPC unit
in two parts, the west half of the channel and the middle of the south band,
with the south SRAM row between them, and its gate-enable paths reach the
feed gate beside the clock root in the north. The same picture of R39's
placement splits the unit in the same way, yet R39's rounds routed within
0.17 ns of their estimates, so the split alone does not decide the result.
Which nets the repair changed in each run, and why more of them crossed the
row in R40, was not traced. The second round repaired the long nets on the
first round's extraction, and its own new nets missed the estimate again, so
the stage ended at -1.967 ns. The stage does not converge on this placement,
so no third round was run.

A trial of the second round with the resizer on global-route parasitics
(``est::set_parasitics_src global_routing``) in a scratch copy stopped at
once, as the stage's own comment records for R11:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place23813/X'
   and net 'net23813' at grid (810000, 579600): found route to 1 pins, expected 2

It was not kept. A placement that holds the TPC unit on one side of the SRAM
rows needs a region or a fence for it, which broke the placer before
(integration notes, section 10.2), and was not tried in this run.

2 Sign-off
==========

``signoff run signoff/rake.toml -j 10 --record`` ran on R40's build with its
views in the tree (committed as cfd20b2), and the project's checks ran beside
it (``runs/excerpts/r40_signoff.txt``). It ended with SIGNOFF FAIL: 25 checks
passed, ``antenna``, ``slack``, ``clocks`` and ``electrical`` failed, and
``mutants`` stayed open on its pending row at 24 of 30. DRC, LVS, IR drop,
gate-level simulation, equivalence, crossings, bench and coverage passed. The
failures are these:

.. code-block:: text

   fail nets: 2 nets break an antenna rule: net25008 on Metal4 at _52655_/B (ratio 227.99, at most 200.00), net26888 on Metal4 at fanout33547/A (ratio 340.42, at most 200.00)
   fail slew/func/slow_1p08V_125C: 49 pins over; worst u_bank_4/u_sram/A_BM[2] 2.665 ns (at most 0.5952)
   fail setup/func/slow_1p08V_125C: -1.9672 ns (at least 0), u_tpc_unit/running_last[1]$_DFF_PN0_/Q to _73146__clone1/GATE; 615 of 15802 endpoints miss, by 543.7 ns in all
   fail hold/func/fast_1p32V_m40C: -0.031819 ns (at least 0), g_finger[2].u_finger/y_state[0]$_SDFF_PP1_/Q to g_finger[4].u_finger/frame_chip[3]$_SDFF_PP0_/SCD; 4 of 15039 endpoints miss
   fail port_skew/func/slow_1p08V_125C/hclk: 0.95019 ns (at most 0.5), u_bus_reset/release_stage2$_DFF_PN0_/CLK at 0.5916, mean 1.542
   fail slew/func/typ_1p20V_25C: 262.08 ps (at most 150), g_finger[7].u_finger/tpc_end$_DFF_PN0_/CLK; 2 of 6544 pins over

The antenna nets are the two that the ECO stage's second round left after its
two passes of diodes (22 nets, then 2). The stage buffers no tied SRAM input,
and a tie cell that serves several pins of bank 4 drives a wire along its pin
edge. Whether the hold misses and the clock slew sit on nets that the second
round routed again was not checked. The following table gives the figures
that moved against R39.

=======================  ========================  ===========================
Figure                   R39                       R40
=======================  ========================  ===========================
Setup, ``func``, slow    -0.487 ns (TNS -26.6 ns)  -1.967 ns (TNS -543.8 ns)
Hold, fast               +0.020 ns                 -0.032 ns (4 endpoints)
Antenna                  met                       2 nets over
Tied SRAM input slew     9 pins over               49 pins over
Clock slew, typical      met                       262 ps at 2 pins
Port skew, ``hclk``      0.959 ns at slow          0.950 ns at slow
Insertion, slow          2.804 ns                  2.859 ns
Idle ratio               15.9% (0.627 of 3.933)    15.7% (0.624 of 3.972 mW)
Partial-load ratio       30.0%                     29.8% (1.183 mW)
Starting utilization     55.18%                    55.26%
Cells placed             54,530                    55,183
Gating                   99.83%                    99.83%
Mutants                  24 of 30, 19 of 20        24 of 30, 19 of 20
=======================  ========================  ===========================

The scan chains (eight of 817), the four-state check, the cell count, the
gating share and the view checks (abstract, SDC and the three timing models
against flat timing) passed, and each of them failed on its bad input as
before. The utilization, insertion and idle-ratio checks failed with the
figures above.

3 Trial E2, a third ECO round
=============================

After the sign-off, the unchanged ECO stage ran once more on a copy of R40's
last round (``ECO_FROM=10_eco2``, six threads, outside the flow's make
rules). Its repair read -0.684 ns on the estimate and took diodes for the
2 antenna nets that R40 left. The check after its first route found 7 nets,
and the one after its second found none. The result read as follows:

.. code-block:: text

   before: setup slow -1.967 ns (-543.829), hold fast -0.023 ns (-0.033)
   repaired: setup slow -0.684 ns (-65.995), hold fast 0.041 ns (0.000)
   routed: setup slow -1.646 ns (-370.176), hold fast 0.021 ns (0.000)

The worst path now starts at ``u_tpc_unit/early_round[2]`` and again ends at
a TPC gate enable. A third round mends the hold and antenna misses that the
second left, and gains 0.3 ns of setup, but stays far from R39's -0.487 ns.
The trial took 45 minutes, most of it in detailed routing, and was not taken
into the flow, so the views, the sign-off and the figures above remain R40's.
It did not run ``signoff``.

4 What was not done
===================

No tie cell for each tied SRAM input and no region for the TPC unit were
tried, and the third ECO round of E2 is not part of the flow. A tie cell
beside each tied SRAM input would remove the slew miss there. The setup miss needs the TPC unit's gate enables to arrive
earlier, by a pipeline stage or a placement on one side of the SRAM rows
(integration notes, section 10.18). The views are R40's, and R39's build is
no longer the one the documents describe.
