.. ----------------------------------------------------------------------------
.. r35_closing.rst  Record of run R35, the closing make from an empty folder
.. ----------------------------------------------------------------------------

==========================================
R35 Closing make from an empty build folder
==========================================

1 What ran
==========

R34 ended ``signoff`` with SIGNOFF PASS, but on a copy of R33's build folder
in which only the fixed ECO stage and the stages after it were rerun ("R32
to R34 Shared bank adder and the closing runs", sections 3 and 5). R35 is
the run that closure asks for: one

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8

from an empty build folder, in a clean clone of 1576bcc, the head of main,
with no other run on the machine. It took 147 minutes (wall clock, 694 CPU
minutes). Every stage, from synthesis to the views, ran from the start, since
the build folder held nothing.

2 Equal to R34
==============

The files of the stages were compared with R34's build folder by their MD5
sums: ``1_synth.v``, ``2_floorplan.odb``, ``5_gpl.odb``, ``7_dpl.odb``,
``8_cts.odb``, ``9_grt.odb``, ``10_drt.odb``, ``10_eco.odb``, ``final.odb``
and ``final.v`` are equal byte for byte, and so are the six files of the
views (abstract, three Liberty models, two SDC views) to those committed in
``views/``. The ``--record`` run wrote ``runs/signoff.csv`` byte for byte as
R34 had, so the committed file is R35's record as it stands. R34 ran its
last stages at four threads and R35 all of them at eight, which agrees with
R25's finding that the flow does not depend on the thread count. All the
figures of R35 are therefore R34's, and the R34 layout picture shows R35's
database as well.

3 Sign-off
==========

``signoff`` passed every check and ended with **SIGNOFF PASS** (30 checks;
``frozen``, ``levels``, ``faults`` and ``record`` not applicable, the last
because ``--record`` writes the figures rather than comparing them). The
lines are in ``runs/excerpts/r35_signoff.txt``.

==================================  ==================
Figure                              R35 (= R34)
==================================  ==================
setup, ``func``, slow (ns)          +0.087
setup, ``shift``, slow (ns)         +1.082
hold, fast (ns)                     +0.033
timed endpoints                     31,924
power, sustained load (mW)          4.349
cell area (um2)                     907,167
wire length (um)                    3,469,000
mutants                             26 of 30, 20 of 20
==================================  ==================

The mutant survivors are 13, 14, 23 and 24, the same draw as R34's, each
shown equivalent in the bench cases document, section 4. The ``rtl`` check
noted that 62 of its 19,497 compare points (bits of the weighting unit's
product) rest on 20,000 random cycles rather than a proof, as in R34.

4 The project's checks
======================

After ``signoff`` the same make ran the project's checks on the routed
design. The four-state check, scan shift (eight chains of 763 or 764
flip-flops, no mismatch), the cell count, the utilization (52.94% at the
floorplan), clock insertion (core_clk 2.306 ns, hclk 0.768 ns at slow,
against 2.7 ns), the gating share (99.62%), partial load (36.6%), the
abstract, the SDC views and the three Liberty models passed. The idle ratio
failed at 30.9% of full load against 15%, the listed miss, and make ended
with status 2 from it alone. Every check failed on its bad inputs as it
should.

5 Outcome
=========

R35 is the closing run of the rake level: one make from an empty build
folder on a clean checkout of main ends ``signoff`` with SIGNOFF PASS, and
``runs/signoff.csv`` is its record. What stays open is the idle power ratio
(30.9% against 15%), missed by three attempts and listed in
``signoff/pending``. It is the project's own check of a requirement, so
``make signoff`` still ends with status 2, and the level does not meet every
requirement while it fails.

After the run, ``make unit-image`` drew the detailed placement of R35 with
each unit in its own colour (``runs/r35_units.png``; 49,738 placed cells,
fingers 21,293, estimator 7,675, weighting unit 5,759, TPC unit 4,274,
combiner 3,858, banks 1,831); the specification's section on the placement
as built now describes it. No routed picture of its own was taken, since
the database equals R34's byte for byte, and the integration notes keep the
figures that they name.

6 Release 1.2
=============

Release 1.2 is R35's build. The release commit (5725ce8) adds to main the
change log section 1.2 and the documents that name the release; from
1576bcc to it, no file that the flow reads changed, and of the files that
``signoff`` reads only the reason text of the ``idle_ratio`` row in
``signoff/pending`` (it now names R35). ``signoff run signoff/rake.toml
--release -j 8`` ran in a clean clone of 5725ce8 with R35's build folder and
its own output folder, from 22:40:50 to 23:07:17 UTC (27 minutes, with no
other run on the machine), and ended with **SIGNOFF PASS**: 31 checks
passed, among them ``record``, which compared the figures with the committed
``runs/signoff.csv`` (18 of 18), ``rebuilt`` (6 of 6) and ``lock`` (2 of 2);
frozen, levels and faults were not applicable. Mutants gave 26 of 30 and 20
of 20 with survivors 13, 14, 23 and 24. The ``drc`` check left out the
kit's extra rules, as it does for a release of over 10,000 cells, and
density was not checked. The shell that wrapped the command was ended
before it printed its time and exit status, so the verdict is read from the
run's printed last line and its ``report.json`` (verdict PASS, release
true). The lines are in ``runs/excerpts/r35_release.txt``. The tag
``v1.2`` marks 5725ce8.

``.ci/run`` passed on d902a79 (22.3 minutes) and on 60cd5bb (22.1
minutes), each in a clean clone with an empty home folder.

Not run for the release: the kit's extra DRC rules (the ``make signoff`` of
R35 ran all 862 rules of the kit's deck without a marker), the kit's density
deck, and the
stricter copy of the kit's antenna deck that release 1.0 ran by hand.
