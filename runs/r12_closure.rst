.. ----------------------------------------------------------------------------
.. r12_closure.rst  Run R12, first closure run after R11
.. ----------------------------------------------------------------------------

==========================================
R12 First closure run after R11
==========================================

R12 builds the post-freeze RTL of 701c7b4 (weighting-unit look-ahead grant,
estimator signal squares over two cycles) with the flow of 09528ec: the frozen
outline, the port registers on their own clock branches and the gate-enable
report. Stages 1 to 7 ran at 701c7b4 and stages from 8_cts at 09528ec; the two
commits give every earlier stage the same inputs. It ran at eight threads from
an empty build folder. It does not hold the TPC gate (4eeb0b7) or the
reference-timer fix (e49eaae), which came later.

1 Figures by stage
==================

The following table gives the figures as the stages wrote them. Setup is at
the slow corner in ``func``, hold at the fast corner, with the placement
estimate at 8_cts and the global-route estimate at 9_grt.

===========  ==================================  ===============  ===============
Stage        Figure                              R11              R12
===========  ==================================  ===============  ===============
1_synth      chip area (um2)                     1,081,239        1,090,385
2_floorplan  utilization                         51.98%           52.42%
7_dpl        placed cells                        50,064           51,219
8_cts        setup WNS (ns)                      -0.026           -0.412
8_cts        hold WNS (ns)                       +0.040           0.000
8_cts        core_clk insertion, slow (ns)       2.496            2.575
8_cts        hold buffers                        139              670
9_grt        setup WNS / TNS (ns)                -1.523 / -280.6  -1.297 / -245.2
9_grt        hold WNS (ns)                       +0.012           +0.024
9_grt        overflow                            0                0
===========  ==================================  ===============  ===============

2 Setup
=======

The weighting unit's arbitration and operand select no longer appear among
the failing paths. Every one of the ten worst paths at 8_cts and at 9_grt now
runs from ``u_chan_est/error_q[13]`` to ``u_chan_est/power_interference``, the
interference square, which the first estimator change left in one cycle. It
already lost 0.18 ns at synthesis with that change, and at 9_grt it reads:

.. code-block:: text

   u_chan_est/error_q[13] -> u_chan_est/power_interference[11]   -1.297 slack (VIOLATED)
   u_chan_est/error_q[13] -> u_chan_est/power_interference[16]   -1.282 slack (VIOLATED)

The placed design coloured by unit (``runs/r12_units.png``) shows the estimator
in three separate groups, in the north-east corner, in the south band under the
SRAMs and at the south-east, so its paths also cross the die. The interference
square is split over two cycles as the signal square was, as the next RTL
change.

3 Clocks and gate enables
=========================

The port branches moved 2 registers and 5 bank gates (369 cells on port
paths) off the root. The gate-enable class had no failing endpoint at 8_cts
(worst +0.438 ns, ``pt_in_data[102]`` to ``u_gate_pass_one``) and none at 9_grt
(worst +0.028 ns, same path). Hold repair at 8_cts inserted 670 buffers, against
139 in R11; the cause is not yet traced.

4 Detailed routing and the ECO stage
====================================

Detailed routing went from 16,460 violations in its first iteration to 0 (R11:
16,948 to 0), with 16 nets over the antenna ratio for the ECO stage. On the
routed database's own extraction, setup at the slow corner read -0.063 ns
(TNS -0.109 ns) and hold at the fast corner -0.013 ns, against -1.297 ns and
+0.024 ns on the global-route estimate. The global-route estimate is therefore
about 1.2 ns pessimistic on the estimator's paths, and the placement estimate
at 8_cts (-0.412 ns) about 0.35 ns. The estimate settings are not yet
changed for this.

The ECO stage repaired 9 slew violations (8 resized cells, 2 buffers) and 12
hold endpoints (10 buffers), but its setup repair ended at -0.143 ns (5
endpoints, ``u_chan_est/power_interference[11]``) from -0.063 ns: the repair
of limits and setup on nets estimated from their placement made the
interference paths worse than extraction had them. It then added 17 antenna
diodes on 16 nets and 2 more on 2 nets in a second round, routed 218 and then 4
nets again, and ended with 0 routing violations and 0 antenna nets. On its own
extraction after rerouting, the stage's figures are:

.. code-block:: text

   routed: setup slow -0.066 ns (-0.118), hold fast 0.029 ns (0.000)
   u_chan_est/error_i[13] -> u_chan_est/power_interference[11]   -0.066
   u_chan_est/error_i[13] -> u_chan_est/power_interference[16]   -0.052
   Gate enables: 2118 enable pins, 0 failing setup at slow (worst +0.164 ns,
   pt_in_data[40] -> u_gate_pass_one)

So the stage held setup where routing left it (-0.063 to -0.066 ns) and
repaired hold and the limits, but did not close the two interference
endpoints: its estimate of the nets it changes reads worse than their
extraction, so it stopped on paths that were in fact nearly met.

5 Sign-off
==========

``make signoff`` ran on R12 after ``make views-commit`` had renewed the
committed views from R12's, with ``signoff run signoff/rake.toml`` in full
and then the project's own checks. The following table gives the timing
figures of sign-off, on its own extraction of the final database.

=====  ======================  ==============  =============
Mode   Corner                  Setup (ns)      Hold (ns)
=====  ======================  ==============  =============
func   slow (1.08 V, 125 C)    +0.166          +0.226
func   typical                 +1.990          +0.123
func   fast                    +2.935          +0.056
shift  slow                    +1.710          +0.226
shift  fast                    +5.711          +0.056
=====  ======================  ==============  =============

Setup, hold and every other ``slack`` item, ``electrical`` and the core_clk
and hclk port skew at every corner passed; the three fail only on the stale
rows of R11's pending list that R12's checkout still carried (``nothing fails
under the pending row rake:slack: remove the row``). ``clocks`` failed on one
pin, ``u_combiner/overflow`` at 166 ps against 150 ps at the typical corner.
The ECO stage's own figure (-0.066 ns) was 0.23 ns below sign-off's, where it
should be within about 25 ps; on R11's database the same timing session read
-1.098 ns where sign-off read -0.913 ns. The cause of the difference between
the flow's timing session and sign-off's is not yet found.

``routing`` failed with 9,567 min-area markers (8,579 on Metal2, 749 on
Metal3, 239 on Metal4) and 7 Metal2 spacing markers. Sign-off writes the
routes to DEF and checks them after reading them back. The ECO stage had
extracted parasitics in the same session before saving its database, and
OpenRCX reorders the wires: a DEF of R12's 10_drt database written after
extraction is half the size of one written before, and net ``_00108_``
loses the Metal2 RECT patch at (284.160, 195.300) um, the first marker's
place. The stage now saves first (8f7204d).

The KLayout DRC of sign-off failed on the same patches, in the GDS streamed
from the same DEF: 44,783 M2.d, 5,857 M3.d and 2,530 M4.d minimum-area
markers and 4 M2.b spacing markers. R12b reran the ECO stage with the new
order from R12's routed database (the same figures: -0.063 ns before,
-0.066 ns routed, hold +0.029 ns), then the final database and the GDS, and
sign-off's routing check passed on it (``PASS routing 6 of 6 items``). Its
DRC was not run for lack of time.

Further sign-off figures of R12: port skew 0.425 ns (limit 0.5 ns), mean
core_clk arrival 1.768 ns, power of the sustained workload 5.508 mW (clock
3.586 mW), static IR drop 0.038%, die 2,125,578.7 um2 (the goal passed).
The project's own checks passed on R12's routed design: scan shift over eight
chains of 729 flip-flops (825 cycles, 0 mismatches), the cell count, starting
utilization 52.42%, clock insertion (latest arrival 2.533 ns at the slow
corner, 167 ps of margin) and gating share 99.61%; each of their cases failed
as it should.

``mutants`` failed (R12's RTL has the look-ahead grant's survivors without
the handover case). ``rebuilt``, design, size, structure, placement, grid,
antenna, equiv, macros, bench (11 runs of R12's checkout), crossings,
parasitics, corners, coverage, constrained, exceptions, sdc, power, lvs, ir,
gatesim and rtl passed.

6 R13 at global route
=====================

R13 builds the RTL of b3970c4 (interference square split, TPC gate, reference
timer fix) with the same flow to global route at four threads, to judge the
split there. Utilization at the floorplan is 52.44%. The following table
compares it with R12.

=========================  ===============  ===============
Figure                     R12              R13
=========================  ===============  ===============
8_cts setup WNS (ns)       -0.412           +0.292
8_cts hold WNS (ns)        0.000            +0.040
8_cts insertion, slow      2.575 ns         2.833 ns
8_cts hold buffers         670              777
9_grt setup WNS / TNS      -1.297 / -245.2  -0.806 / -229.4
9_grt hold WNS (ns)        +0.024           -0.009
=========================  ===============  ===============

The estimator is no longer among the worst paths. R13's worst paths at 9_grt
are the combiner's six-way sum and saturation (``sum_mask[5]`` to
``result[6]``, -0.806 ns), the reference timer (``hc[1]`` to
``ref_num_valid``, -0.678 ns, the path that the reference-timer fix lengthened
at synthesis) and a finger's despreader (``code_i`` to ``dsym_i[10]``,
-0.675 ns), all on the pessimistic global-route estimate. One gate enable
fails there (``pt_in_data[39]`` to ``u_gate_pass_one``, -0.011 ns). The
insertion of 2.833 ns at 8_cts, on the placement estimate, is over the limit
of 2.7 ns and has to be checked on the routed design.

7 Stricter antenna deck
=======================

The stricter copy of the kit's antenna deck, which counts no diode that only a
higher metal joins (the sed edit of the deck given in the sign-off tool's
closing notes, generated at run time), ran on R11's GDS in 28 minutes at one
thread. Its report holds no marker. It was not run on R12's GDS, nor on a
release GDS.

8 Power ratios
==============

The project's power script on R12's routed design, from ``signoff``'s power of
each workload over the bench's sustained window, gave idle 29.9% and partial
load 49.2% of full load (workload 5.508 mW, idle 1.638 mW, partial 2.697 mW),
against 15% and 40%. R12's RTL predates the TPC gate of 4eeb0b7.
