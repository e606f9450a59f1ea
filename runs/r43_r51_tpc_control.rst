.. ----------------------------------------------------------------------------
.. r43_r51_tpc_control.rst  Record of R43 to R51: the hclk port registers, the TPC unit's control in one box and the split gates' parts
.. ----------------------------------------------------------------------------

================================================================================================
R43 to R51 The hclk port registers, the TPC unit's control in one box and the split gates' parts
================================================================================================

These runs lay out main with the ECO stage of f7f80cf, which holds the
``hclk`` port registers within the port-skew window and moves the first
stage of the bus reset synchronizer behind the same delay cells as its
second. R43 is R41's flow with that change alone. R44, G5 and G6 tried other
ways to gather the TPC unit, whose paths inside it set R41's worst slack.
R45 and R46 held the unit's control registers in one box during global
placement, R46 also with fewer delay cells below the split clock gates, and
both stopped in the third ECO round. R47 repeated R45 with one change to the
ECO stage and stopped as R45 did. R48 and R49 are R45's placement with the
delay cells below the split clock gates trimmed, R49 also with the clock
cells held while the repairs' cells are legalized, and both ran with the
third ECO round mended. R50 is main at 48454fd from an empty build folder,
which repeated R49 stage for stage. R51 is R50's detailed route taken
through an ECO stage that sets the masters of the split gates' delay cells
on the extraction, and it is main's layout (bf657f2, views committed with
this record). R43 to R46 ran at seven threads in build folders of
their own; their build folders were lost with their machine, and their
figures are those of the stage logs as read before then. R47 to R49 ran at
seven threads on the next machine; R48 and R49 started from copies of R47's
stage files up to ``7_dpl``. Their build folders were lost with that machine
too. R50 and R51 ran at seven threads on this machine, R51 from a copy of
R50's stage files up to the extraction of ``10_drt``.

1 R43 to R46
============

R43 is main's flow at f7f80cf from an empty build folder. Its stages up to
the routed database equal R41's. Its third ECO round stopped with RSZ-0074
in the setup repair. On R43's second round, a probe of the changed ECO step
moved both stages of the synchronizer, ``u_bus_reset/release_stage1`` and
``release_stage2``, from 0.706 ns to 1.661 ns against a mean of 1.798 ns at
slow, with 63 ``hclk`` port registers counted.

R44 restructured the TPC unit's RTL so that fewer levels lay between its
rounds and its slots. Its placement split the unit as R41's did, and it
routed worse (-3.020 ns after detailed routing). Its RTL was not kept.

G5 and G6 held TPC unit registers during global placement only and were
stopped before routing. G5 held the 119 control registers in the west of the
channel: placement read -1.967 ns (TNS -246.7 ns), and the global route left
178 overflows in the channel. G6 held 740 registers of the unit, datapath
included, in a box of 600 by 180 um north of the north SRAM row: placement
read -4.901 ns (TNS -1,850 ns), because the datapath's inputs from the
fingers and the weighting unit then ran 1 mm.

R45 held the 119 control registers (every sequential cell of
``u_tpc_unit`` but the vote's sums, set and map registers, the drop state
and the two output registers) on a grid of two-row pitch in a box of 260 by
120 um north of the north SRAM row's west end, near the clock root, and
released them after global placement. R46 is R45 with a trim of the delay
cells below the split clock gates after the tree stage's estimate
(section 3). The stage figures are given in the following table (setup at
slow, in ns, with TNS in parentheses; hold at fast where it was read).

==================  ========================  ========================  ========================
Stage               R43                       R45                       R46
==================  ========================  ========================  ========================
5_gpl               -1.798 (-755.9)           -1.131 (-81.6)            as R45
7_dpl               -0.028, 4.50 M um wire    -0.005, 4.457 M um        as R45
8_cts               -0.680, ins. 2.624        +0.087, hold -0.028,      +0.087, hold -0.028,
                                              ins. 3.063                ins. 2.857
9_grt               -1.727 (-666.9)           -0.846 (-307.5),          -1.120 (-262.1),
                                              hold -0.133               hold +0.041
10_drt extracted    -1.506 (-267.7)           -0.052 (-0.112),          -0.551 (-2.322)
                                              hold -0.066
ECO 1 routed        -1.192 (-195.2)           -0.007 (-0.007),          -0.229 (-2.346),
                                              hold -0.041               hold -0.023
ECO 2 routed        -1.153 (-143.9),          -0.022 (-0.033),          -0.045 (-0.092),
                    hold +0.038               hold +0.041               hold +0.035
ECO 3               stopped, RSZ-0074         stopped, RSZ-0074         stopped
==================  ========================  ========================  ========================

The insertion figures are the tree stage's latest ``core_clk`` register on the
placement estimate. R45's and R46's global routes ended with no overflow.
R45's placement put the TPC unit's control north of the north SRAM row and
its sums and set registers at the west of the channel; the estimator moved to
the north-east and the south-east, and its clock gate ``chan_est`` was split
in parts, the third of 473 sinks at 1,052 to 1,593 um by 60 to 299 um, whose
registers are the latest of the block.

2 The third ECO round (R47)
===========================

R43's, R45's and R46's third rounds stopped with RSZ-0074 in the setup
repair, R45's on net ``_27659_`` driven by ``_63979_/Y``. Three trials on a
copy of R45's second round were not committed: estimating the changed nets
from placement again after the incremental route began still stopped with
RSZ-0074; repeating the repair without buffering after the error kept the
moves made before it and left -0.102 ns on the estimate; and a repair
without buffering from the start ran through (-0.183 ns on the estimate,
where every resized cell's nets are estimated from placement), but its
scratch folder lacked the scan chain file, so it was not routed.

R47 is R45's flow with the nets of each later antenna pass routed globally
before detailed routing, on the view that a diode's pin missing from the
saved guides broke the next round's trees. Its stages repeated R45's figure
for figure up to the second round (``7_dpl`` -0.005 ns, the tree stage
+0.087 ns with an insertion of 3.063 ns, ``10_drt`` -0.052 ns, rounds one and
two routed to -0.007 and -0.022 ns, hold +0.034 ns after the second), and its
third round stopped on the same net:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_63979_/Y' and net '_27659_' at grid (651600, 982800): found route to 5 pins, expected 6

The net has the same seven pins and the same 16 guides in the results of the
first and second rounds, so no round had changed it, and before the repair
the estimate warned of missing routes to pins on nine nets (EST-0026). The
antenna change was taken out again. The rounds after the first now repair
setup by sizing and pin swaps alone (section 5); R47's second round had
inserted no buffer for setup. R47 was not continued, since R48 and R49 had
reached routing by then.

3 Delay cells below the split gates (R48)
=========================================

The tree stage balances the parts of a split branch gate with delay cells
judged without wire estimates. On R45's placement the estimator's gate had
six parts, whose latest registers stood at 1.569 to 2.595 ns before the
delay cells and at 2.513 to 2.595 ns after them; once the nets were estimated
the delayed parts stood at 2.612 to 3.063 ns, and the latest, part 0 at
3.063 ns behind three delay cells (1.33 ns), set R45's insertion. R46's trim
removed a delay cell only where the removal kept the part within 0.1 ns below
the latest part without delay cells, and most parts had no such cell.

R48's tree stage (``trim_split_gates 0.05 0.1`` after the estimate) removes
the largest delay cell whose removal keeps the part no more than 0.1 ns below
that part, estimates again, and repeats while the part stands more than
0.05 ns after it. Where no removal fits, it makes the one delay cell smaller,
to a cell of the balance list, that brings the part nearest, with the nets
estimated for each trial: a swapped cell's nets lost their wire estimate
without it (part 2 read 2.673 ns after a swap and back, against 2.832 ns
before). The trim removed 7 cells and made 3 smaller, and the estimator's
parts stood at 2.574 to 2.661 ns. The stage then ended at an insertion of
2.832 ns, because the legalization after its setup and hold repair moved the
delay cell of part 2 108 um south, out of the packed root cluster, to
(580.3, 1028.2) um, and the part came 0.22 ns later.

4 Clock cells held while repairs are legalized (R49)
====================================================

R49 holds the clock gates and every cell that drives a clock net or a clock
pin in place while the cells of a repair are legalized, in the tree stage's
last legalization and in the three of the global-route stage. Its tree stage
ended at an insertion of 2.661 ns, setup +0.029 ns and hold +0.035 ns at the
tree stage's estimate, against R45's 3.063 ns, +0.087 ns and -0.028 ns.

5 Stages of R48 and R49
=======================

The ECO stage of R48 and R49 repairs setup without buffering in its second
and third rounds (section 2). Both global routes ended with no overflow and
both detailed routes with no violation. The stage figures are given in the
following table (setup at slow and hold at fast, in ns, TNS in parentheses;
insertion at slow).

==================  ============================  ============================
Stage               R48                           R49
==================  ============================  ============================
8_cts               +0.079, hold -0.028,          +0.029, hold +0.035,
                    insertion 2.832               insertion 2.661
9_grt               -1.145 (-270.1), hold +0.027  -1.032 (-291.0), hold +0.023
10_drt extracted    -0.405 (-1.767), hold -0.109  -0.524 (-3.638), hold -0.037
ECO 1 routed        -0.204 (-3.851), hold -0.028  -0.124 (-0.677), hold -0.069
ECO 2 routed        -0.030 (-0.054), hold +0.030  -0.100 (-0.419), hold -0.049
ECO 3 routed        -0.034 (-0.062), hold +0.040  -0.110 (-0.507), hold +0.040
Insertion, routed   3.112 (ECO 3, extracted)      2.859 (ECO 3, extracted)
==================  ============================  ============================

The third rounds ran through: R48's inserted two hold buffers and R49's
mended hold, but neither gained setup. R49's worst path after the third
round runs from ``g_finger[6].u_finger/tpc_frame[8]`` to
``u_tpc_unit/newest_frame[0]``, from a finger in the west into the TPC
unit's control box. The ECO stage moved ``u_bus_reset/release_stage2`` and
``release_stage1`` from 0.501 to 1.427 ns behind four cells, against a mean of
1.555 ns over 63 ``hclk`` port registers at slow. R48's insertion stayed at
its tree stage's late delay cell, so R49, with the lower insertion and setup
within R39's figure, was taken further. Its placement
(``runs/r49_units.png``) has the TPC unit's control in the north band west of
the middle, its sums at the west of the channel, and the estimator in the
north-east and the south-east.


6 R50 from an empty build folder
================================

R50 is ``make gds views`` of main at 48454fd (the flow of 37eb87e with the
later ECO rounds' setup repair by sizing and pin swaps alone) from an empty
build folder at seven threads. Every stage figure that R49's logs gave
repeated: ``5_gpl`` -1.131 ns (TNS -81.6 ns), the tree stage +0.029 ns, hold
+0.035 ns and an insertion of 2.661 ns on its estimate, ``9_grt``
-1.032 ns (-291.0 ns) with hold +0.023 ns, ``10_drt`` extracted -0.524 ns
(-3.638 ns) with hold -0.037 ns, and the ECO rounds routed to -0.124,
-0.100 and -0.110 ns (-0.507 ns) with hold +0.040 ns after the third.

The latest ``core_clk`` registers of R50's detailed route belong to the
estimator, and a probe that timed each part of the split gates on the
tree stage's database (placement estimate) and on ``10_drt`` with its
extraction at slow, not committed, gave the following figures (latest
register of each part, in ns, and the delay cells below the part's gate).

==================================  ==========  ===========  =======================================
Part                                Tree stage  ``10_drt``   Delay cells (tree stage, ``10_drt``)
==================================  ==========  ===========  =======================================
``u_gate_chan_est/u_icg``           2.574       2.772        sd1 0.296, 0.336; sd3 0.750, 0.792
``u_gate_chan_est_u_icg_part1``     2.661       2.846        sd1 0.413, 0.511
``u_gate_chan_est_u_icg_part2``     2.612       2.793        sd3 0.721, 0.765
``u_gate_chan_est_u_icg_part3``     2.595       2.725        none
``u_gate_chan_est_u_icg_part4``     2.622       2.855        buf_2 0.146, 0.169; sd3 0.751, 0.807
``u_gate_chan_est_u_icg_part5``     2.588       2.798        sd2 0.466, 0.553
``u_gate_weight_unit/u_icg``        2.079       2.325        sd2 0.478, 0.579
``u_gate_weight_unit_u_icg_part1``  2.051       2.110        none
``u_gate_weight_unit_u_icg_part2``  2.078       2.290        sd1 0.384, 0.470
==================================  ==========  ===========  =======================================

The part without delay cells came 0.13 ns later than on the estimate, the
delayed parts 0.18 to 0.23 ns, and each delay cell 0.04 to 0.10 ns slower,
so the delayed parts stood 0.05 to 0.13 ns after the estimator's part 3 and
set the insertion. The delay cell of part 1 stands 53 um from its gate and
drives 122 um of wire to the part's buffer. The estimator's registers of
part 4 lie at the west of the channel, near the root, and its two cells
delay it by 0.98 ns; part 3's lie in the south band, 1.8 mm of repeated
wire from the root.

7 Split gate parts on the extraction (R51)
==========================================

R51 is R50's flow from ``10_drt`` on with an ECO step of bf657f2: in each
round, on the extraction, a part that stands more than 0.03 ns after the
latest part without delay cells of its gate gets the masters, for its delay
cells and for the buffer that they drive, that bring it nearest that part
and no more than 0.1 ns before it. The delay cells may become any of the
three delay cells or a buffer of drive 1 to 8, the part's buffer one of drive
2 to 16. Only masters change, so each trial is timed on the extracted wires;
the trials cover every combination and took about 20 s a round. On R50's
detailed route, the tree stage's own list (the three delay cells and
``sg13g2_buf_2``) left part 2 at 2.787 ns, and a drive-2 part buffer took
it to 2.698 ns.

=====================  ==============================  ==============================  ==============================
Round                  Parts changed                   Estimator's parts, before       Routed setup (TNS), hold
=====================  ==============================  ==============================  ==============================
ECO 1                  8: estimator 5, weighting       2.725 to 2.855 ns               -0.111 (-0.554), hold 0.000
                       unit 2, bank adder 1
ECO 2                  1: weighting unit part 2        2.515 to 2.719 ns               -0.149 (-0.928), hold +0.022
                       (2.302 to 2.121 ns)
ECO 3                  1: configuration part 0         2.509 to 2.716 ns               -0.099 (-0.439), hold +0.040
                       (2.306 to 2.123 ns)
=====================  ==============================  ==============================  ==============================

A changed cell is legalized and its nets routed again, so a part moves
between the trial and the next round's extraction: the weighting unit's part
2 was set to 2.108 ns and read 2.302 ns in the second round, and the
configuration's part 0 read 2.023 ns in the second round and 2.306 ns in the
third, which changed it; the third round's change was not measured on a
fourth extraction before ``11_final``. The insertion script on the third
round's extraction gave 2.716 ns for ``core_clk`` (``u_chan_est``, part 3,
which has no delay cells), against R50's 2.859 ns, and 1.649 ns for
``hclk``. The ECO stage moved the bus reset synchronizer's
``release_stage2`` and ``release_stage1`` from 0.501 to 1.427 ns behind four
cells, against a mean of 1.555 ns over 63 ``hclk`` port registers at slow,
as in R49 and R50. Its routed layout is ``runs/r51_routed.png``, on R49's
placement (``runs/r49_units.png``).

8 Sign-off of R50 and R51
=========================

``signoff run signoff/rake.toml --record`` ran through ``make signoff`` on
R50's build at seven jobs and on R51's at eight, side by side, each with its
own views copied into the tree by ``make views-commit`` and with the pending
rows of R41. R50's run was stopped after ``gatesim``, during ``mutants`` and
``drc``, to free the machine for R51's, so R50 has no DRC, mutant or own
check figures; its lines are in ``runs/excerpts/r50_signoff.txt``. R51's
run ended with SIGNOFF FAIL (27 checks passed; ``clocks`` failed only on the
two pending rows of the ``hclk`` port skew, under which nothing failed any
more, and they are removed; ``slack`` and ``mutants`` open on their pending
rows), and its lines and the project's own checks are in
``runs/excerpts/r51_signoff.txt``. With those rows removed, ``signoff run
--only slack,clocks`` on the same build folder at 925965c passed ``clocks``
(16 of 16 items) and kept ``slack`` open on its row. The figures are given in
the following table.

=======================  ==========================  ==========================  ==========================
Figure                   R39                         R50                         R51
=======================  ==========================  ==========================  ==========================
Setup, ``func``, slow    -0.487 ns (TNS -26.6 ns)    -0.185 ns (TNS -0.69 ns,    -0.099 ns (TNS -0.49 ns,
                                                     10 endpoints)               10 endpoints)
Worst setup path         in the TPC unit             ``pt_in_data[24]`` to the   ``g_finger[0]`` ``tpc_slot``
                                                     pass-through change gate    to ``u_tpc_unit/newest_frame``
Hold, fast               +0.020 ns                   +0.039 ns                   +0.023 ns
``hclk`` port skew       0.959 ns at slow            met                         0.129 ns at slow, 0.082 ns at
                                                                                 typical
``core_clk`` port skew   met                         met                         0.357 ns at slow
Clock slew, typical      met                         met                         130 ps
Insertion, slow          2.804 ns                    2.859 ns (ECO stage)        2.716 ns
Idle ratio               15.9%                       not run                     16.7%
Partial-load ratio       30.0%                       not run                     31.7% (1.202 mW)
Starting utilization     55.18%                      not run                     55.31%
Cells placed             54,530                      56,284 (same file)          56,284
Mutants                  24 of 30, 19 of 20          not reached                 24 of 30, 19 of 20
=======================  ==========================  ==========================  ==========================

R51 reaches R39's setup and insertion and meets the ``hclk`` port skew at
every corner, and it keeps what R41 met: hold, the antenna rule, the clock
slew and the slew at tied SRAM inputs (``electrical`` passed). Its hold
margin, +0.023 ns at fast from ``g_finger[4]`` ``offset[8]`` to
``g_finger[0]`` ``x_state[7]``, is 0.011 ns below R41's +0.034 ns and
0.016 ns below R50's; the ECO stage repaired hold to +0.040 ns in its own
timing. Its idle ratio, 16.7% (0.631 of 3.788 mW), is above R39's 15.9% and R41's 16.6%. The idle power is 0.004 mW above R39's 0.627 mW and below R41's 0.666 mW, and the two terms of R41's rise are back below R40's (the bank adder's gate 0.002 mW, the bus bridge 0.028 mW); the ratio rose because the full load fell, to 3.788 mW against R39's 3.933 and R41's 4.008 mW, with 6% less wire than R41 (3.885 against 4.140 M um). The mutant survivors are those of R41 (0, 5, 10, 14,
27, 28 and control 103). DRC, LVS, IR drop, gate-level simulation,
equivalence, crossings, bench and coverage passed, and each own check that
failed (utilization, insertion, idle ratio) failed with the figure above.

9 What was not done
===================

The delay cells of R51's third ECO round (the configuration's part 0) were
not measured on a fourth extraction before ``11_final``; the insertion
script read the final extraction. The estimator's part without delay cells,
1.8 mm of repeated wire from the root, sets the insertion at 2.716 ns, and no
change to that way was tried. The trial timing of a master change keeps the
old wires, and a changed part moved by up to 0.19 ns once legalized and
routed again (section 7). The hold margin lost against R50 was not traced,
and no fourth ECO round was run to restore it. R50's stage files were not
compared with R49's, whose build folder was lost; the views of R49 that lay
uncommitted in the tree were overwritten by R50's before they were compared.
The probes of section 6 were not committed. The fall of the full-load power against R39 and R41, which raises the idle ratio, was not split by class against theirs.
