.. ----------------------------------------------------------------------------
.. r28_closing.rst  Record of run R28, the closing run after the ECO fix
.. ----------------------------------------------------------------------------

============================================
R28 Closing run after the ECO numbering fix
============================================

The ECO stage's script changed after R23 (8b83bef): the SRAM input buffers
and the port register delays of the second round now continue the
numbering of the first round's. R22 and R23 added neither kind in their
second round, so their layout should not change, but the stage's inputs did.
R28 shows it with one ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8``
from an empty build folder in a clean clone of main at 33a0907, whose flow,
RTL, constraints and committed views are those of main at the end of this
record's session (later commits change documents and ``runs/`` alone). It
ran beside the four-thread ECO rerun of trial R26b for its first hour.

1 Result
========

Every stage file from synthesis to ``final.odb``, both ECO rounds included,
and all six views came out byte-identical to R23's. The GDS equals R23's
record by record apart from the date fields. ``signoff`` passed ``rebuilt``
(6 of 6) and ended as follows (lines in ``runs/excerpts/r28_signoff.txt``):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        36 of 36 items passed, 216 s
   PASS  mutants      2 of 2 items passed, 2010 s
   PASS  drc          3 of 3 items passed, 2549 s
   figures: ... power_mw=4.2344 period_ns=8.138 setup_slack_ns=0.053818 hold_slack_ns=0.036762 ...
   SIGNOFF PASS rake: 30 passed; not applicable: frozen, levels, faults, record

Every figure equals R23's: setup +0.054 ns in ``func`` at the slow corner,
hold +0.037 ns at the fast corner, power of the sustained workload 4.234 mW,
mutants 26 of 30 and 20 of 20 with survivors 13, 23, 24 and 29. The
``runs/signoff.csv`` that R28 wrote with ``--record`` equals the committed
one from R23 line for line, so it is unchanged.

2 The project's checks
======================

The four-state check passed, scan shift flushed the eight chains (783 or
784 flip-flops) without a mismatch, the cell count passed, clock insertion
was 2.355 ns at slow for core_clk and 0.842 ns for hclk, gating share
99.63%, partial load 38.9%, and the abstract and the three timing models
passed their checks. Utilization failed at 53.93% at the floorplan and the
idle ratio at 31.7%, both listed in ``signoff/pending``, and each check
failed on its bad case as it should. The make took 2 h 30 min and ended
with status 2, as R23's did.

3 Outcome
=========

The ECO numbering fix leaves the closing build as it was, and one ``make
signoff`` from an empty build folder on main's flow ends with SIGNOFF PASS.
The two listed misses of the project's checks stay as in R23.

4 Release 1.1
=============

Release 1.1 is R28's build. The release commit (bd4e1f1) adds to main the
change log section 1.1 and the documents that name the release; from
33a0907 to it, no file that the flow reads changed, and of the files that
``signoff`` reads only the reason text of the ``start_utilization`` row in
``signoff/pending``. ``signoff run signoff/rake.toml --release -j 8`` ran in
a clean clone of bd4e1f1 with R28's build folder and its own output folder,
in 24 minutes, and ended with **SIGNOFF PASS**: 31 checks passed, among them
``record``, which compared the figures with the committed
``runs/signoff.csv`` (18 of 18), and ``lock`` (2 of 2); frozen, levels and
faults were not applicable. Mutants gave 26 of 30 and 20 of 20 with
survivors 13, 23, 24 and 29, mutant 10 proved equivalent. The ``drc`` check
left out the kit's extra rules, as it does for a release of over 10,000
cells, and density was not checked. The lines are in
``runs/excerpts/r28_release.txt``. The tag ``v1.1`` marks bd4e1f1.

Not run for the release: the stricter copy of the kit's antenna deck that
release 1.0 ran by hand, and the kit's density deck.

