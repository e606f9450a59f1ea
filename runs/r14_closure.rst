.. ----------------------------------------------------------------------------
.. r14_closure.rst  Run R14, closure run on the sign-off timing views
.. ----------------------------------------------------------------------------

===============================================
R14 Closure run on the sign-off timing views
===============================================

R14 builds the RTL of main after R13 (interference square split, TPC gate,
reference-timer fix, all three in R13) with two flow changes: every stage
times with the cell Liberty that sign-off reads (e0e18fa), and the clock tree
gives far groups of a unit's registers their own clone of the branch gate
(9f3f5d8). It ran at eight threads from an empty build folder in a clean
checkout, by ``make place``, ``make grt``, ``make eco``, ``make gds views``,
``make views-commit`` and ``make signoff SIGNOFF_ARGS=--record``. The checkout
moved from 9f3f5d8 to 5d31faf before sign-off; the later commits change only
tests, documents, the pending list and the committed views, so every stage's
recorded inputs stayed the same.

1 Timing views
==============

The ECO stage of R12 read -0.066 ns where sign-off read +0.166 ns. The same
timing session on R12's final database with sign-off's own SPEF gave both
figures, depending only on the cell Liberty:

=======================================  ================  =================
Cell Liberty, slow corner                Revision          Setup WNS (ns)
=======================================  ================  =================
Kit (``libs.ref``)                       0.1.4             -0.066
OpenROAD flow's IHP SG13G2 platform      0.1.3             +0.166
=======================================  ================  =================

Revision 0.1.4 gives most input pins a capacitance range, and the timer takes
its upper end for setup. The timing tables are equal. Sign-off reads the
platform copy, so the flow now does as well, and R14's ECO stage ended at
+0.165 ns on its own extraction.

2 Clock tree
============

R13's latest clock pins (2.833 ns at the slow corner on the placement
estimate, ``u_combiner/sb_lost``) hung from a northern leaf cluster that the
tree builder had joined to a southern H-tree buffer 700 um away, because the
combiner's and the estimator's registers lie in two groups up to 1.1 mm
apart. The same pattern gave ``u_combiner/overflow`` its clock slew of
166 ps in R12's sign-off. A unit's branch gate is now split by two means while
the groups' centres lie more than 500 um apart. R14 split the estimator (2
parts), the combiner (3), the configuration registers (2), the TPC unit (2)
and the weighting unit (4). The finger gates stay whole, because the root's
fanout limit of eight allows five group buffers of eight gates. Both port
branches now share one root buffer, and six tree buffers that the tree
builder had left with 16 or 32 loads got drive 8 buffers below them.

The following table compares the tree stage with R12 and R13.

==============================  ===========  ===========  ===========
Figure at 8_cts                 R12          R13          R14
==============================  ===========  ===========  ===========
Insertion, slow (ns)            2.575        2.833        2.544
Hold buffers                    670          777          372
Setup WNS (ns)                  -0.412       +0.292       +0.363
Hold WNS (ns)                   0.000        +0.040       +0.037
Gate enables failing            0            0            0
==============================  ===========  ===========  ===========

3 Figures by stage
==================

The following table gives the figures as the stages wrote them. Setup is at
the slow corner in ``func``, hold at the fast corner.

===========  ==================================  ===================
Stage        Figure                              R14
===========  ==================================  ===================
1_synth      chip area (um2)                     1,090,868
2_floorplan  utilization                         52.44%
7_dpl        placed cells                        49,621
9_grt        setup WNS / TNS (ns)                -0.812 / -187.1
9_grt        hold WNS (ns)                       -0.046
9_grt        overflow                            0
10_drt       violations, first and last pass     17,021 and 0
10_eco       setup before, repaired, routed      -0.152, +0.152, +0.165
10_eco       hold before, routed (ns)            +0.004, +0.035
10_eco       antenna diodes                      18 pins on 18 nets
final        utilization                         66%
===========  ==================================  ===================

The global-route estimate stays pessimistic (-0.812 ns against -0.152 ns on
the extraction of the routed database). On the nets of one worst path of R12,
the estimate's wire capacitance was 1.1 to 2 times the extracted one. It was
not recalibrated, because the ECO stage repairs on the extraction. The ECO
stage resized one cell on ``u_chan_est/level_signal[15]`` and inserted 21
hold buffers.

.. code-block:: text

   routed: setup slow 0.165 ns (0.000), hold fast 0.035 ns (0.000)
   u_chan_est/square_low_i[3] -> u_chan_est/level_signal[15]   0.165 slack (MET)
   pt_in_data[78]             -> u_gate_pass_one/u_icg          0.236 slack (MET)
   Gate enables: 2170 enable pins, 0 failing setup at slow

4 Sign-off
==========

``make signoff`` ran ``signoff run signoff/rake.toml`` in full on R14 and ended
with SIGNOFF FAIL on ``clocks`` and ``electrical``, with ``mutants`` open (25
of 30 on the checkout of 5d31faf, before the timed ``SIR_THRESH`` write of the
``tpc`` run). The worktree had no lock folder beside it, so ``lock`` was not
applicable. The following table gives the timing figures of sign-off.

=====  ======================  ==============  =============
Mode   Corner                  Setup (ns)      Hold (ns)
=====  ======================  ==============  =============
func   slow (1.08 V, 125 C)    +0.165          +0.170
func   typical                 +1.951          +0.095
func   fast                    +2.901          +0.043
shift  slow                    +1.300          +0.170
shift  fast                    +5.590          +0.043
=====  ======================  ==============  =============

Setup at the slow corner equals the ECO stage's own figure (+0.165 ns), and
hold at the fast corner is 8 ps above it (+0.035 ns), so the flow's timing
now agrees with sign-off's. The clock slew limit passed (worst 144 ps at the
typical corner). DRC (862 rules, 0 markers), LVS, routing, antennas, IR drop
(0.048%), gate-level simulation, equivalence, coverage and the bench passed.
Power of the sustained workload was 4.515 mW (clock 2.640 mW).

Two items failed:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank_3/u_sram/A_DIN[6] 0.6313 ns (at most 0.5952)
   fail port_skew/func/slow_1p08V_125C/core_clk: 1.1293 ns (at most 0.5),
        u_cfg_regs/core_alive$_DFF_PN0_/CLK at 0.5863, mean 1.716; 1 of 319 port registers over

The SRAM pin was below the ECO stage's margin before rerouting and above the
limit after it, because the stage's resizer estimates every net from its
placement. ``u_cfg_regs/core_alive`` is a register on the trunk at the end of
scan chain 5, whose ``scan_out[5]`` makes it a port register in ``func``; the
tree stage counts the data ports only, so it stayed on the trunk. Both are
fixed in the ECO stage (R14b). The project's own checks were stopped after
sign-off to free the machine for R14b.

5 R14b, the ECO stage in two rounds
===================================

R14b reran the ECO stage from R14's routed database and its extraction (the
stage files up to 10_drt copied from R14's build folder, with the same
recorded inputs) with the fixes of ef67f05 to 4003c4f. Each round first
buffers SRAM inputs above 85% of their slew limit on the extraction and
delays port registers more than 0.3 ns before the mean clock arrival, then
repairs as before. A second round starts from the first round's routed
database and its own extraction. The first try of R14b created the new cells
before the incremental global route had started, and two nets of the delay
chain had no wires, which the views' extraction caught. The stage figures
are the following.

.. code-block:: text

   10_eco   before: setup slow -0.152 ns (-0.229), hold fast 0.004 ns (0.000)
            SRAM input buffers: 5
            Port registers: 311 clock pins, mean arrival 1.800 ns at slow
              u_tpc_unit/tpc_valid$_DFF_PN0_/CLK: 1.349 to 2.042 ns with 2 cells
              u_tpc_unit/tpc_down$_DFF_PN0_/CLK: 1.349 to 2.028 ns with 2 cells
              u_cfg_regs/core_alive$_DFF_PN0_/CLK: 0.616 to 1.900 ns with 3 cells
            routed: setup slow 0.136 ns (0.000), hold fast 0.025 ns (0.000)
   10_eco2  before: setup slow 0.136 ns (0.000), hold fast 0.025 ns (0.000)
            SRAM input buffers: 0
            routed: setup slow 0.137 ns (0.000), hold fast 0.041 ns (0.000)

The flow's port-register count (311 clock pins, clock gates left out) and mean
(1.800 ns) are close to sign-off's (319 registers, 1.716 ns in R14), so the
two TPC outputs, 0.45 ns early by the flow's mean and 0.37 ns by sign-off's,
were delayed as well.

``make signoff SIGNOFF_ARGS=--record`` on R14b's checkout (11058ea, whose
views ``make views-commit`` had renewed) ended with **SIGNOFF PASS**: 29
checks passed, and lock, frozen, levels, faults and record were not
applicable. The worktree had no lock folder beside it; ``signoff lock`` in the
main checkout passed the same day. The following table gives the timing
figures of sign-off.

=====  ======================  ==============  =============
Mode   Corner                  Setup (ns)      Hold (ns)
=====  ======================  ==============  =============
func   slow (1.08 V, 125 C)    +0.137          +0.172
func   typical                 +1.950          +0.095
func   fast                    +2.900          +0.043
shift  slow                    +1.300          +0.172
shift  typical                 +4.050          +0.095
shift  fast                    +5.590          +0.043
=====  ======================  ==============  =============

Setup at the slow corner equals the ECO stage's figure (+0.137 ns) and hold
at the fast corner is 2 ps above it (+0.041 ns). The core_clk port skew is
0.441 ns (limit 0.5 ns, mean arrival 1.716 ns at the slow corner) and the
worst clock pin slew 144 ps at the typical corner (limit 150 ps). Every SRAM
pin and every other pin met its slew limit. Further figures: 55,503 placed
cells, utilization 65.9%, DRC 0 markers over 862 rules, LVS clean, static IR
drop 0.048%, power of the sustained workload 4.530 mW (clock 2.653 mW),
mutants 26 of 30 and 20 of 20 in control logic (the timed ``SIR_THRESH`` write
of the ``tpc`` run catches the estimator's gate-enable mutant), coverage
99.8% of lines and 98.4% of branches, gate-level simulation 24 of 24.

The stricter copy of the kit's antenna deck (the sed edit of the deck given in
the sign-off tool's closing notes, generated at run time) ran on R14b's GDS in
25 minutes at one thread and wrote no marker.

The project's own checks then ran on R14b. Scan shift (eight chains of 735,
no mismatch), the four-state check, the cell count (49,941 at detailed
placement), utilization (52.44% at the floorplan), gating share (99.61%) and
each check's bad case passed. The insertion check reported 1.797 ns as the
slow corner, but had timed the typical libraries with the slow SPEF: the kit
file's new loop over its corners had overwritten the check's corner variable.
Fixed in 818fb96 and run again on R14b's final database, it gives 2.640 ns at
the slow corner (60 ps of margin, latest at ``u_chan_est/u_arbiter/older``),
1.735 ns at the typical and 1.203 ns at the fast corner. ``signoff``'s power of
each workload gave the following figures for the standard cells.

========  ===========  ==========  ======  =======
Workload  Total (mW)   Clock (mW)  Ratio   Limit
========  ===========  ==========  ======  =======
workload  4.500        2.653       100%
idle      1.664        1.433       37.0%   15%
partial   1.937        1.409       43.0%   40%
========  ===========  ==========  ======  =======

Both ratios miss. Partial load fell from 49.2% (R12) with the TPC gate. The
idle figure is almost all clock network, and the split branch gates added
gates and root buffers that run at any load.

Not done: R14b is not a build from an empty folder, because its stages up to
10_drt are R14's. The release run of a clean checkout with an empty build
folder has not been made.
