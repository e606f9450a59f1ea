.. ----------------------------------------------------------------------------
.. r15_release.rst  Run R15, release 1.0 from an empty build folder
.. ----------------------------------------------------------------------------

===============================================
R15 Release run from an empty build folder
===============================================

R15 built release 1.0 from a clean clone of main at f6c047b, beside the lock
folder, with ``build/`` a link to an empty folder and eight threads. The RTL,
flow and constraints are those of R14b (11058ea); the later commits change
only documents, records and the committed views. The command was
``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8``, followed by
``signoff run signoff/rake.toml --release`` with its own output folder.

1 Course of the run
===================

The make was stopped once, at 02:34 in the first ECO round, by a watcher
script of the run's own whose process match also caught a sign-off run of
another checkout. It was started again with the same command on the same
build folder. Every stage before the ECO stage had ended and kept its
results, and the ECO stage, whose database had not been written, ran again
from its start. Nothing else in the build folder changed in between.

At the sign-off step the committed views differed from the built ones, since
detailed routing did not repeat R14's wires (see section 2). The watcher
then stopped the make, ran ``make views-commit``, committed the views as
bf3f756 and started the make again, which found every stage current and went
on to sign-off. The sign-off and the release run therefore judged bf3f756.

2 Reproduction of R14
=====================

Every stage up to detailed placement gave R14's results. The synthesized
netlist and the databases up to scan stitching are equal to R14's byte for
byte, and the placed DEF of 7_dpl is equal, with a few internal net names
numbered differently. Detailed routing diverged slightly (15 antenna
violations before repair against R14's 18), so the ECO stage started from a
different routed database. Its figures are the following.

.. code-block:: text

   10_eco   before: setup slow -0.225 ns (-0.444), hold fast 0.001 ns (0.000)
            SRAM input buffers: 7
            Port registers: 311 clock pins, mean arrival 1.801 ns at slow
              u_tpc_unit/tpc_valid$_DFF_PN0_/CLK: 1.348 to 2.041 ns with 2 cells
              u_tpc_unit/tpc_down$_DFF_PN0_/CLK: 1.348 to 2.028 ns with 2 cells
              u_cfg_regs/core_alive$_DFF_PN0_/CLK: 0.616 to 1.901 ns with 3 cells
            routed: setup slow 0.084 ns (0.000), hold fast 0.038 ns (0.000)
   10_eco2  before: setup slow 0.084 ns (0.000), hold fast 0.038 ns (0.000)
            SRAM input buffers: 0
            routed: setup slow 0.084 ns (0.000), hold fast 0.040 ns (0.000)

3 Sign-off
==========

``make signoff`` ended the ``signoff`` run with **SIGNOFF PASS**: 30 checks
passed, lock among them, and frozen, levels, faults and record were not
applicable. ``runs/signoff.csv`` was recorded from it. The following table
gives the timing figures.

=====  ======================  ==============  =============
Mode   Corner                  Setup (ns)      Hold (ns)
=====  ======================  ==============  =============
func   slow (1.08 V, 125 C)    +0.084          +0.163
func   typical                 +1.955          +0.092
func   fast                    +2.901          +0.042
shift  slow                    +1.302          +0.163
shift  typical                 +4.051          +0.092
shift  fast                    +5.591          +0.042
=====  ======================  ==============  =============

The worst setup path runs from ``u_chan_est/square_low_i[3]`` to
``u_chan_est/level_signal[15]``, and the worst hold path from
``ahb_hwdata[18]`` to ``u_ahb_bridge/hwdata_held[18]``. Setup equals the ECO
stage's figure, and hold is 2 ps above it. The core_clk port skew is
0.443 ns at the slow corner (``u_combiner/sending_q`` at 2.160 ns against a
mean of 1.718 ns), and the worst clock pin slew is 146 ps at the typical
corner (``u_pass_through/stage_one[108]``). Further figures: 55,505 placed
cells, utilization 65.90%, DRC 0 markers over 862 rules, LVS clean, static
IR drop 0.048%, power of the sustained workload 4.529 mW (clock 2.652 mW),
mutants 26 of 30 and 20 of 20, coverage 99.8% of lines and 98.4% of
branches, gate-level simulation 24 of 24, bench 16 of 16.

``signoff run signoff/rake.toml --release`` then ran on the same checkout and
build folder, with its own output folder, in 31 minutes, and ended with
**SIGNOFF PASS**: 31 checks passed, among them ``goals`` and ``record``, which
compared the figures with ``runs/signoff.csv`` as just recorded, and frozen,
levels and faults were not applicable. At a release of over 10,000 cells the
``drc`` check leaves out the kit's extra rules, and it noted this.

4 Own checks
============

The project's own checks ran in the same make. Scan shift flushed eight
chains of 735 without a mismatch in 831 cycles, and the four-state check,
the cell count (49,941 at detailed placement), utilization (52.44% at the
floorplan, 65.90% routed), gating share (99.61%), the LEF and SDC checks of
the views and the timing-model check passed, each with its bad case failing
as it should. The timing models lie within 1.15 ps of flat timing at every
corner. The latest clock-to-output less the earliest in the flat design is
at most 713 ps at slow, 436 ps at typical and 277 ps at fast
(``ahb_hreadyout``). The insertion check gave the following figures, the
slow corner in the make and the typical and fast corners in runs of their
own on the views' SPEF of each corner.

=======  ==================  ==============
Corner   core_clk latest     hclk latest
=======  ==================  ==============
slow     2.646 ns            0.807 ns
typical  1.738 ns            0.503 ns
fast     1.205 ns            0.330 ns
=======  ==================  ==============

The make ended with status 1 only because the power check failed. ``signoff``
power of each workload gave the following figures for the standard cells.

========  ===========  ==========  ======  =======
Workload  Total (mW)   Clock (mW)  Ratio   Limit
========  ===========  ==========  ======  =======
workload  4.500        2.652       100%
idle      1.663        1.432       37.0%   15%
partial   1.936        1.408       43.0%   40%
========  ===========  ==========  ======  =======

The stricter copy of the kit's antenna deck (the edit given in the sign-off
tool's closing notes, generated at run time) ran on R15's GDS in 27 minutes
at one thread. It wrote 8 markers, all on one input of the clock-gate clone
``_67434__clone9`` (``sg13g2_slgcp_1``) of the weighting unit's branch, one
for each of its two gate shapes on Metal4, Metal5, TopMetal1 and TopMetal2.
The cumulative ratio there is 200.07 against the limit of 200, with no
diode. The closing notes let a ratio up to 220 stand, so the net was left as
it is. R14b's GDS had no marker.

5 Release commit
================

The release commit adds to bf3f756 this record, the change log, the renewed
documents and the new wording of the two pending rows. It changes no file
that the flow reads. Because ``signoff`` reads the pending list,
``signoff run signoff/rake.toml --release`` ran again on the release commit
with the same build folder and its own output folder. It ended with
**SIGNOFF PASS** in 31 minutes: 31 checks passed, and frozen, levels and
faults were not applicable.

.. code-block:: text

   release run from 9954b3b
   SIGNOFF PASS rake: 31 passed; not applicable: frozen, levels, faults The gate-level netlists are built by
``make views`` and not committed, since the project commits no netlist.

6 Not run
=========

DRC density was not checked, and at the release the kit's extra rules were
left out, as ``signoff`` does for a release of over 10,000 cells.
