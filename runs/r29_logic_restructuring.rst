.. ----------------------------------------------------------------------------
.. r29_logic_restructuring.rst  Record of trials R29 and R30
.. ----------------------------------------------------------------------------

=====================================================
R29 and R30 Logic restructuring before mapping
=====================================================

The starting utilization of R23 and R28 is 53.93% in the outline fixed at RTL
freeze, against 52% within 1%. 53.0% needs at most 624,200 um2 of standard
cells at the floorplan beside the SRAMs' 478,319 um2 in the core of
2,080,226 um2, 3.0% less than R23's 643,615 um2. R24 recovered area with an
area-oriented mapper and R26 in the RTL; this is the third attempt. It works
on the synthesis stage only, keeps the RTL of main (e1f02fb) and its mutant
draw, and judges each candidate at detailed placement. It failed, and no flow
file changed.

1 Ideas
=======

R24 showed that area-oriented mapping lengthens the paths of every large unit
beyond what placement repair can undo. Two ways round that were tried:

- **Selective area mapping.** Map for area only the logic whose endpoints have
  slack to spare, and keep the delay mapping on the rest. R24 could not select
  a unit in the flat netlist; this attempt selects by slack instead: the
  input cone of every register, clock-gate enable, SRAM input and output port
  whose setup slack at R23's ``7_dpl`` (placement estimate, slow corner) is
  below a threshold keeps the stage's ABC script, and the remaining gates are
  mapped first by an area script.
- **Restructuring before the delay mapper.** Reduce the logic network with
  ABC's restructuring commands (``dc2``, and the resubstitution sequence of
  ``compress2rs`` with level preservation) and then map as before, or with the
  delay-first mode of ``&nf``, so that the mapper covers fewer nodes without
  giving up its delay target.

2 Synthesis variants
====================

Every variant ran the synthesis stage's own script on the generic netlist of
main, the same netlist up to the ABC call, and changed only the ABC call. The
baseline reproduced R23's 1,121,879 um2 exactly. Areas include the six SRAMs;
the floorplan column divides by the core area.

Selective area mapping (area script ``&nf -R 1000`` of R24a unless named):

====================  ==============  ==============  ==============
Threshold (ns)        Gates kept      Gates to area   Area (um2)
====================  ==============  ==============  ==============
1.0                   26,949          17,948          1,125,062
1.0, delay on both    26,949          17,948          1,135,108
1.5                   30,005          14,892          1,122,357
1.5, ``map -a``       30,005          14,892          1,127,418
1.5, ``&nf -R 20``    30,005          14,892          1,123,736
2.0                   36,750          8,147           1,124,625
2.5                   40,266          4,631           1,121,590
3.0                   41,092          3,805           1,122,549
====================  ==============  ==============  ==============

Two thirds of the generic gates lie in the cone of an endpoint with less than
1.5 ns of slack. Splitting the network into two ABC runs costs more than the
area mapping saves: with the delay script on both parts the split alone adds
13,229 um2 at 1.0 ns. No threshold saved more than 289 um2 against the single
run, so no selective variant went on.

Restructuring before mapping (each line starts with ``strash`` and ends with
the stage's sizing, ``topo; stime -c; upsize -c; dnsize -c``):

==================================================  ==============  ==========
ABC script between ``strash`` and the sizing        Area (um2)      Floorplan
==================================================  ==============  ==========
``dch; map -B 0.9`` (R23)                           1,121,879       53.93%
``dch -f; map -B 0.9``                              1,122,530       53.96%
``fraig; dch; map -B 0.9``                          1,122,479       53.96%
resyn2, then ``dch; map -B 0.9``                    1,116,804       53.69%
``dc2 -l; dch -f; map -B 0.9``                      1,112,351       53.47%
``dc2; dch -f; map -B 0.9``                         1,109,040       53.31%
``dc2; dc2; dch -f; map -B 0.9``                    1,106,844       53.21%
compress2rs, then ``dch -f; map -B 0.9``            1,105,922       53.16%
``dc2; dch -f; map -a -B 0.9`` (area only)          1,103,151       53.03%
``dc2``, compress2rs, ``dch -f; map -B 0.9`` (R30)  1,100,991       52.93%
``dc2; &dch -f; &nf`` (R29)                         1,092,916       52.54%
``dc2; &dch; &nf``                                  1,092,407       52.51%
``&get -n; &syn2; &dch; &put; map -B 0.9``          1,150,175       55.29%
==================================================  ==============  ==========

compress2rs is ABC's sequence of balancing, rewriting, refactoring and
resubstitution up to 12 inputs, each with ``-l`` (levels kept). Only R30,
which keeps the stage's delay mapper, and the ``&nf`` variants fall inside
51% to 53%.

As an indicator before placement, the slow corner's timer read each
netlist without wires. Register endpoints below zero: R23 134, ``dc2`` with
the delay mapper 189, compress2rs 210, R30 318, R29 384, and R24b's mapping
205. The figure orders the variants roughly, but R24b's mapping, which failed
placement, counts fewer than compress2rs, so only placement decides.

3 Placement
===========

R29 ran ``make grt`` at eight threads and R30 ``make place`` at four, each in
a clean clone of e1f02fb with only ``flow/abc.script`` changed and its own
empty build folder. R29 was stopped in the congestion report of ``7_dpl``,
after the stage had written its timing report (its database was removed
with the stopped target). R30 was stopped in the second setup repair of
``7_dpl``, once the first had shown it. Figures at the slow corner on the
placement estimate, as the stages report them:

=============================================  ==========  ==========  ==========
Figure                                         R23         R29         R30
=============================================  ==========  ==========  ==========
utilization at the floorplan                   53.93%      52.54%      52.93%
global placement, WNS (ns)                     -1.153      -2.232      -2.360
global placement, TNS (ns)                     -32.5       -256.3      -382.0
first setup repair, failing endpoints before   267         618         815
first setup repair, failing endpoints after    2           577         816
first setup repair, WNS after (ns)             -1.389      -1.463      -1.888
``7_dpl`` setup, WNS (ns)                      -1.356      -3.229      not reached
``7_dpl`` setup, TNS (ns)                      -2.7        -272.8      not reached
``7_dpl`` design area, with SRAMs (um2)        1,302,926   1,293,217   not reached
=============================================  ==========  ==========  ==========

R23's two endpoints left after the first repair are output ports (worst
``ahb_hreadyout``), whose reset paths meet from the tree stage on (R24
record, section 3).
R29's worst path at the end of ``7_dpl`` runs from ``u_tpc_unit/map_held``
through the set-sum adders to ``u_tpc_unit/set_sum[176]`` in 63 cells, the
same path that failed R24b. Synthesis saved 28,963 um2 in R29, but the repair
at ``7_dpl`` regrew two thirds of it (9,709 um2 saved at the end of the stage)
and its last repair still left 554 endpoints failing.

4 Outcome
=========

None of the variants that reach 51% to 53% holds setup at placement. The one
that keeps the stage's delay mapper (R30) fails worse than the ``&nf``
variant: its restructured network maps to 63 levels of cells against R23's
39 (ABC's count), while R29 maps to 33 levels but, like R24, spends the
slack of every shorter path on area. Selecting the
logic by slack saves nothing, since two thirds of the logic feeds a
near-critical endpoint and splitting the mapping costs more than area mapping
gains. This is the third attempt at the starting utilization (R24, R26,
R29/R30); the miss stays listed at 53.93% with the TPC unit's per-finger sums
as its cause. The saving that remains is the RTL recovery of R26, whose merge
waits on a test that kills mutant 29.

Not run: routing, extraction and ``signoff`` on either trial. The ABC variants
were run from a copy of the synthesis script that stopped before the ABC call
and a second copy that read that point back; neither copy is in the
repository.
