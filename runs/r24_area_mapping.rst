.. ----------------------------------------------------------------------------
.. r24_area_mapping.rst  Record of trial R24, area-recovery mapping
.. ----------------------------------------------------------------------------

=========================================
R24 Area-recovery mapping at synthesis
=========================================

The starting utilization of R23 is 53.93% in the outline fixed at RTL freeze,
against 52% within 1%. The standard cells take 643,615 um2 at the floorplan
and the SRAMs 478,319 um2 in a core of 2,080,226 um2, so 53.0% needs at most
624,200 um2 of standard cells, 3.0% less. R24 tries to recover that area in
synthesis, without an RTL change, and judges the result at detailed placement.
It is the first attempt at the utilization miss, and it failed.

1 Cause and idea
================

The ABC script of the synthesis stage maps for delay (``map -B 0.9``) and
then sizes. ABC's own delay figures are far from the placed timing, because
the flat netlist has no buffers on its high-fanout nets and the kit's wire
load model charges them heavily: ABC reports a critical delay of 224 ns for a
cycle of 8.138 ns. Its delay target is therefore unreachable and plays no
part, and every path is mapped for depth. An area-recovery mapper (``&nf``)
keeps the depth of the longest path and recovers area everywhere else, so the
idea was that the placement repair would restore the few paths that it
lengthens.

2 Synthesis variants
====================

All variants ran on the RTL of 79c1497 with the synthesis stage's own script
and only its ABC script changed. The following table gives the synthesized
area, which includes the six SRAMs, and the ABC gate count.

=========================================  ==============  ==========  ============
ABC mapping                                Area (um2)      Gates       Floorplan
=========================================  ==============  ==========  ============
``map -B 0.9`` (R23)                       1,121,879       35,268      53.93%
``map -a -B 0.9``                          1,105,918       32,793      53.2%
``&nf`` (delay first)                      1,106,215       29,461      53.2%
``&nf -p -C 32`` after ``&dch -f``         1,104,200       28,964      53.1%
``&nf -R 20`` (R24b)                       1,096,645       29,022      52.72%
``&nf -R 1000`` (R24a)                     1,088,533       28,285      52.33%
no Booth encoding, ``map -B 0.9``          1,132,823       36,887      54.5%
``map -B 0.9 -D 8138`` or ``-D 6000``      1,121,879       35,268      53.93%
=========================================  ==============  ==========  ============

Only the two relaxed ``&nf`` variants fall inside 51% to 53%, and both were
taken through the flow to detailed placement. A delay target given to ABC
changes nothing, as section 1 expects.

3 Placement
===========

R24a ran ``make grt`` at eight threads and R24b at four threads, each in a
clean clone of 79c1497 with its own empty build folder. Both were stopped in
the tree stage, once detailed placement had given its figures. The following
table compares them with R23 at the end of ``7_dpl`` (estimated parasitics,
ideal clocks, slow corner). The worst slack of each unit is the worst of its
register endpoints.

==============================  ==========  ==========  ==========
Figure                          R23         R24b        R24a
==============================  ==========  ==========  ==========
utilization at the floorplan    53.93%      52.72%      52.33%
global placement, WNS (ns)      -1.153      -1.965      -2.556
global placement, TNS (ns)      -32.5       -170.0      -285.8
``7_dpl`` setup, WNS (ns)       -1.356      -1.807      -2.814
``7_dpl`` setup, TNS (ns)       -2.7        -102.7      -264.9
register endpoints failing      0           207         621
TPC unit, worst (ns)            +0.01       -1.43       -2.81
combiner, worst (ns)            +0.01       -0.45       -0.50
fingers, worst (ns)             0.00        -0.26       -0.65
estimator, worst (ns)           +0.01       -0.25       -0.38
weighting unit, worst (ns)      +0.11       -0.25       -0.41
cell area at ``7_dpl`` (um2)    824,607     809,202     808,863
cells at ``7_dpl``              52,021      46,970      46,821
==============================  ==========  ==========  ==========

R23's worst ``7_dpl`` figure is the ``hresetn`` to ``ahb_hresp`` port path,
which meets from the tree stage on (+0.369 ns worst there), and its register
paths meet. In
both trials every large unit fails at its register inputs. The worst path of
R24b runs from ``u_tpc_unit/map_held`` through the set-sum adders to
``set_sum[74]`` in 45 cells with a 0.81 ns ``nand4_1`` stage, so the
relaxed mapping made the adder chain deeper than repair can undo. In R24a
the same path carries a chain of over 50 ``rebuffer`` cells of ``buf_1``
that the timing repair built after the flow had removed 158 such cells
once (``Rebuffer chains: 158 cells removed``); the repair had given up on
the path. The repair also spent about half of the area saving again:
synthesis saved 33,346 um2 in R24a and 25,233 um2 in R24b, and the cell
area at ``7_dpl`` is only 15,744 and 15,405 um2 below R23's.

4 Outcome
=========

Area-recovery mapping brings the starting utilization inside its window but
fails setup at placement by 1.4 to 2.8 ns across every large unit, far from
the margin that detailed routing needs, so it was not taken and no flow file
changed. The mapping that closes timing leaves 53.2% at best. The remaining
area recovery is in the RTL (specification, section 1.1: a shared squarer in
the estimator, two multipliers over two cycles in the weighting unit, and one
pair of adders for the six banks), and each of those changes the schedule
that the bank and TPC timing rest on, the mutant draw and the closure.

Not run: routing, extraction and ``signoff`` on either trial; R24b ran at
four threads, so its figures do not repeat at eight. The selection of one
unit for area mapping was tried once and mapped nothing, because the
flattened logic cells carry no unit prefix in their names.
