.. ----------------------------------------------------------------------------
.. r31_closing.rst  Record of run R31, the closing run after the TPC bound
.. ----------------------------------------------------------------------------

=============================================
R31 Closing run after the bank-free TPC bound
=============================================

The specification now fixes the grant of a symbol whose bank is inactive or
being cleared and the TPC bound that follows from it, and the ``backpressure``
run ends with a TPC round that times it (f74e266). The bench, the model and
the cases changed, and no file that the flow reads. R31 is one ``make signoff
SIGNOFF_ARGS=--record FLOW_THREADS=8`` from an empty build folder in a clean
clone of main at f74e266. For its first ten minutes it ran beside a
four-job ``signoff`` run of the bench checks on a scratch branch.

1 Result
========

Every stage file from synthesis to ``final.odb`` came out byte-identical to
R28's; the GDS and the SPEF differ from R28's in their date fields only.
``signoff`` passed ``rebuilt`` (6 of 6) and ended as follows (lines in
``runs/excerpts/r31_signoff.txt``):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        16 of 16 items passed, 159 s
   PASS  slack        36 of 36 items passed, 344 s
   PASS  mutants      2 of 2 items passed, 2341 s
   PASS  drc          3 of 3 items passed, 3340 s
   SIGNOFF PASS rake: 30 passed; not applicable: frozen, levels, faults, record

The mutants check gave 27 of 30 and 20 of 20, with survivors 13, 23 and 24,
each of which has a proof in the bench cases document, section 4; mutant 29
is caught by the ``backpressure`` run and mutant 10 was proved equivalent.
Every other figure equals R28's and R23's: setup +0.054 ns in ``func`` at
the slow corner, hold +0.037 ns at the fast corner, power of the sustained
workload 4.234 mW. The ``runs/signoff.csv`` that R31 wrote with
``--record`` equals the committed one line for line. The make took longer
than R28's (the DRC check 3,340 s against 2,549 s) on the same thread
count.

2 The project's checks
======================

The project's checks ran after ``signoff`` in the same make with R28's
results: the four-state check and scan shift (eight chains of 783 or 784
flip-flops, no mismatch) passed, and so did the cell count, clock insertion
(2.355 ns at slow for core_clk, 0.842 ns for hclk), the gating share
(99.63%), partial load (38.9%) and the abstract, constraint and timing-model
checks. Utilization failed at 53.93% at the floorplan and the idle ratio at
31.7%, both listed in ``signoff/pending``, and every check failed on its bad
case as it should. The make took 3 h 1 min, against R28's 2 h 30 min, and
ended with an error status from those two listed misses.

3 Outcome
=========

With the bank-free TPC bound, one ``make signoff`` from an empty build
folder on main ends with SIGNOFF PASS and the mutant check has one mutant of
margin again. The listed misses of the project's checks are those of R28.
