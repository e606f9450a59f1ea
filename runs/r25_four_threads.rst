.. ----------------------------------------------------------------------------
.. r25_four_threads.rst  Record of run R25, the flow at four threads
.. ----------------------------------------------------------------------------

=====================================
R25 The flow at four threads
=====================================

R22 and R23 showed that the flow repeats byte for byte from one build to the
next at eight threads. R25 checks whether the thread count changes the
result. It is ``make gds FLOW_THREADS=4`` in a clean clone of b740bf8, whose
flow files and RTL equal those of 79c1497, with a new, empty build folder. It
ran beside other work (trials R24 and R26 and the CI run of ab53fe0), so its
time of 1 h 54 min says nothing about the flow's speed at four threads.

1 Result
========

Every stage file was compared with R23's, which was built at eight threads.
The following table gives the outcome.

==========================================  ==========================================
Files                                       Outcome against R23
==========================================  ==========================================
``1_synth.v`` to ``7_dpl.odb``, ``7_dpl``   byte-identical
DEF
``8_cts.odb``, ``9_grt.odb`` and netlist    byte-identical
``10_drt.odb`` and netlist                  byte-identical, 0 routing violations
``10_eco.odb``, ``10_eco2.odb``, their      byte-identical
netlists and timing reports
``final.odb``, ``final.v``                  byte-identical
SPEF of ``10_drt`` and ``10_eco2``, slow    equal apart from the ``*DATE`` line
and fast
``final.gds``                               equal record by record apart from the
                                            date fields of its library and
                                            structure records
==========================================  ==========================================

The ECO stage's figures are therefore R23's: setup +0.054 ns at slow and
hold +0.040 ns at fast. The views, the power runs and ``signoff`` were not
run on R25's build.

2 Outcome
=========

The flow gives the same layout at four and at eight threads on this machine,
so the thread count can be chosen for the load of the machine. Another
machine was not tried, and ``FLOW_THREADS`` keeps its default of 8.
