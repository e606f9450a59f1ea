.. ----------------------------------------------------------------------------
.. r01_first_placement.rst  First full-size placement, NUM_FINGERS 12
.. ----------------------------------------------------------------------------

=================================
R01 First full-size placement
=================================

1 Run
=====

The first run took the complete RTL (commit 7adc4ef, ``NUM_FINGERS`` 12) through
synthesis, floorplan, scan replacement, power grid, global placement, scan
stitching and detailed placement with repair, in ``build/flow``. Clocks were
ideal. Clock tree, routing and sign-off were not run.

2 Figures
=========

The figures of the run are listed below.

================================  ==========================  ====================
Item                              Result                      Target
================================  ==========================  ====================
cells after synthesis             50,732                      about 32,000
cells after placement             66,709                      64,000 ceiling
cell area after synthesis         759,000 um2                 576,000 um2 (plan)
utilization, floorplan / placed   52.0% / 62%                 52% at the floorplan
die                               1,970.88 x 1,232.28 um      1.6:1
flip-flops behind a clock gate    7,148 of 7,266 (98.4%)      90%, target 98%
scan chains                       8 of 908 or 909, 8 lockups  8, within 5%
setup, slow, func (ideal clocks)  -0.784 ns, TNS -1.526 ns    within -0.41 ns
hold, fast, func                  +0.051 ns                   >= 0
trial global route                28.8% usage, no overflow    no overflow
================================  ==========================  ====================

3 Diagnosis
===========

The placed count is twice the plan's. The shared units are larger than their
estimates: ``chan_est`` maps to about 8,900 cells (four squarers and the
reliability multiply), ``weight_unit`` to about 8,500 (four 12 x 13 products and
the rounding stage) and each finger to about 2,300, against 2,500, 2,500 and 1,500.
Placement added 9,702 buffers and 5,261 tie-high cells, one for the unused reset
pin of each flip-flop without a reset.

The worst paths run from ``u_chan_est/fresh_q[12]`` to
``u_chan_est/level_signal[*]``::

    1     0.099    1.276    1.026    7.018 ^ _50965_/Y (sg13g2_xnor2_1)
    1     0.059    0.109    0.504    7.522 ^ place26556/X (sg13g2_buf_8)
                                     7.539   data arrival time (required)

Global placement left the ``level_signal`` flip-flops about 850 um from the rest of
the estimator, beside their reader, and repair strung about 22 single-fanout
buffers along the path. The next paths (-0.010 ns and -0.008 ns) are inside the
fingers.

4 Decision
==========

``NUM_FINGERS`` is set to 8, the value within 8 to 16 nearest 32,000 placed cells,
which also brings the count under the 64,000 ceiling. Tie cells are shared among
up to eight loads. Placement guides keep each unit where the floorplan puts it, and
the rebuffer chains are removed. The outline is derived again from the synthesis
at 8 fingers.
