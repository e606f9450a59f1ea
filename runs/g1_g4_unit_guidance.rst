.. ----------------------------------------------------------------------------
.. g1_g4_unit_guidance.rst  Unit placement guidance trials on R35
.. ----------------------------------------------------------------------------

=============================================
G1 to G4: unit placement guidance on R35
=============================================

Four trials ran global placement, scan stitching and detailed placement again
on the stage files of R35 (commit 1576bcc) from ``4_pdn.odb`` on, at four
threads, with only ``flow/5_gpl.tcl`` changed. Each tried to hold every
top-level unit in one group in its planned place. None of them did, so the
flow is unchanged and placement as built is still R35's.

The units were found by query on the instance names. Flat synthesis keeps
the hierarchy only in register names (10,925 of 45,529 cells), so a cell
named by mapping was given the unit of the cells that it drives, as in the
unit table of the power script. Ties and clock gates were left free. The
boxes were drawn for 55% to 60% density.

===============  ==========================  ====================  ===========
Unit             Instances                   Box (um)              Cell area
===============  ==========================  ====================  ===========
reference timer  ``u_ref_timer``             470 to 720 in x,      18,467 um2
                                             1,000 to 1,145 in y
configuration    ``u_cfg_regs``,             740 to 1,340 in x,    35,825 um2
                 ``u_ahb_bridge``            1,000 to 1,145 in y
estimator        ``u_chan_est``              40 to 300 in x,       126,602 um2
                                             140 to 1,000 in y
weighting        ``u_weight_unit``           300 to 546 in x,      69,706 um2
                                             300 to 850 in y
channel          ``u_combiner``,             546 to 1,836 in x,    82,928 um2
                 ``u_bank_*``,               513 to 637 in y
                 ``u_bank_adder``
TPC              ``u_tpc_unit``              300 to 820 in x,      59,901 um2
                                             8 to 220 in y
===============  ==========================  ====================  ===========

1 Fences
========

G1 put each unit in a group with an inclusive region. The placer stopped at
once on the configuration region:

.. code-block:: text

   [INFO GPL-0015] Region area:                 81390.400 um^2
   [INFO GPL-0017] Fixed instances area:        71527.277 um^2
   [INFO GPL-0018] Movable instances area:      36864.394 um^2
   [ERROR GPL-0301] Utilization 373.760 % exceeds 100%.

Every region is charged 71,527 um2 of fixed area, whatever its size and
place. A region alone on a copy of ``4_pdn.odb`` showed the cause. The eight
placement blockages of the floorplan (the keep-outs around the SRAM block and
along its pin edges, and the east routing strip, 57,089 um2) become 275 dummy
cells that the placer adds to every region, although none lies inside it.
Made soft, they are still charged. With them removed the region is charged
0 um2. This is the "57,000 um2 of extra area" that R04 recorded.

G1 and G2 therefore lifted the keep-outs for global placement only and
restored them before detailed placement. Both then stopped in the first
timing-driven repair, on the same buffer, after it had inserted 4,836 and
4,891 buffers:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin _51144_/Y: wire step options empty

G1 had two boxes for the weighting unit, and the placer spread it over their
bounding box, which covers the west SRAMs. G2 had one box for each unit and
stopped in the same way, so the fault comes with the regions and not with a
box over the SRAMs. R35 passes this step without regions.

G3 ran the same regions without ``-timing_driven``. The regions settled by
iteration 850, but the rest of the design oscillated (HPWL changing by -28%
to +9% every 50 iterations) and after 1,900 iterations stood at an overflow
of 0.41 and an HPWL of 2.96e7 um, against 2.35e6 um for R35. It was stopped.
This is the divergence that R04 recorded.

2 Initial locations
===================

G4 used no regions. It ran the initial placement alone
(``-skip_nesterov_place``), spread each unit's cells over its box keeping
their order, and started the Nesterov placement from there
(``-skip_initial_place``, otherwise as R35). It finished, but the seeds did
not hold. The density penalty starts near 1e-13, so within 60 iterations the
wirelength term pulled the design together (HPWL from 5.78e6 to 1.06e6 um,
overflow from 0.82 to 0.92), and the units settled from there much as in R35
(``runs/g4_units.png``). A further try with the remaining cells spread
as well and ``-init_density_penalty 0.001`` collapsed in the same way in its
first 60 iterations and was stopped.

3 Results
=========

The following table compares G4 with R35. A group is a connected set of
50 um bins holding at least three of the unit's cells, counted when it holds
at least 5% of them.

=============================  ==================  ==================
Figure                         R35                 G4
=============================  ==================  ==================
groups, estimator              4                   3
groups, weighting              3                   2
groups, TPC                    2                   3
groups, combiner               3                   2
groups, reference timer        2                   1
reference timer                x = 850 to 1,600    x = 1,400 to 1,650
setup at 5_gpl, WNS / TNS      -1.180 / -36.660    -1.396 / -24.570
setup at 7_dpl, WNS / TNS      -1.373 / -2.714     -1.460 / -3.097
hold at 7_dpl, fast            +0.058              +0.059
routing overflow in placement  40.4                79.5
design area at 7_dpl           1,267,269 um2       1,270,898 um2
global route at 7_dpl          0 overflow          2 overflow
wirelength at 7_dpl            3,834,410 um        4,395,261 um
make place                     9 min, 8 threads    22 min, 4 threads
=============================  ==================  ==================

The worst setup path at 7_dpl is ``hresetn`` to ``ahb_hreadyout`` in both.
G4 adds TPC paths (``u_tpc_unit/map_held`` to ``u_tpc_unit/set_sum[40]``,
-0.045 ns) that R35 does not have. G4 places the estimator in the west
region and the north-west corner and along the south edge, the weighting unit
in the south band, the TPC unit in the south-east corner and in the channel,
and the reference timer about 800 um east of the clock root.

4 Open
======

No guidance holds the units yet, and specification section 13.1.1 still
describes R35. The next steps are a region placement that does not charge
blockages outside the region (a fix in the placer), or regions applied only
at detailed placement to a global placement that already has the units near
their boxes. Neither was run. The clock tree, routing and sign-off were not
run on any trial.
