.. ----------------------------------------------------------------------------
.. r16_midrun_rtl.rst  Run R16, round map RTL and C2 tree to global route
.. ----------------------------------------------------------------------------

==================================================
R16 Round map RTL and the C2 tree at global route
==================================================

R16 judges, at global route, the first changes after release 1.0 together:
the RTL of a51e380, in which a TPC round keeps the ``RLS_MAP`` it opened with
and every finger slot keeps its ``SLOTFMT``, and the tree stage of C2. It ran
``make grt`` at four threads from an empty build folder on the merge of both
(1b57e41). Detailed routing was not run.

1 Figures
=========

Synthesis gave 42,175 cells against 40,583 for release 1.0, almost all of the
increase in the TPC unit (4,583 cells against 2,419), whose vote now adds up
to six cell sums for each set. The following table compares the stage figures
with R14's, whose stages up to detailed routing R15 repeated.

=======  ===========================  ===========================
Stage    R14 setup, TNS (ns)          R16 setup, TNS (ns)
=======  ===========================  ===========================
8_cts    +0.363, 0                    -0.273, -0.273
9_grt    -0.812, -187.1               -1.343, -202.8
=======  ===========================  ===========================

Hold at the fast corner is +0.040 ns at 8_cts and +0.035 ns at 9_grt. The
tree stage reports core_clk insertion of 0.799 to 2.259 ns at slow on the
placement estimate.

2 Worst path
============

The worst path at both stages is the new vote, from the round's pair map to
the command register, through about 30 levels of logic.

.. code-block:: text

   Startpoint: u_tpc_unit/same_set[29]$_DFF_P_
   Endpoint: u_tpc_unit/tpc_down$_DFF_PN0_
     1.856 ^ u_tpc_unit/same_set[29]$_DFF_P_/CLK
    10.077 v u_tpc_unit/tpc_down$_DFF_PN0_/D
     8.734   data required time
    -1.343   slack (VIOLATED)

Without the TPC unit the worst endpoints are the fingers' despread
registers from the sample register (``g_finger[6].u_finger/dsym_i[9]`` at
-0.847 ns, against R14's worst of -0.812 ns), so the C2 tree costs little
there. The vote must be pipelined before the change is routed, within the
12-cycle TPC bound.

3 Outcome
=========

The CI floorplan check of the fixed RTL failed as well: the TPC unit's
growth brings utilization at the floorplan to 53.5%, outside 51 to 53%, on
the outline that was fixed at the RTL freeze. Main therefore went back to the
RTL of release 1.0, with the failing ``tpc`` run listed in the pending file,
and keeps a51e380 in its history. A smaller form must keep the map of each
round without a sum for each cell, and pipeline the vote within the 12-cycle
bound.

A pipelined form of the vote on top of a51e380 was tried at synthesis only
(local branch, commit bb5909a, not in main). Registering the set sums over
two edges after the cell sums, with a correction for the symbols taken at
those edges, brings ``tpc_down`` from 4.54 ns and 30 levels to 2.50 ns and 20
levels on the synthesized netlist without wires, keeps the worst TPC latency
at 10 cycles, and passes the bench and mutants (26 of 30). It adds 590
flip-flops and brings synthesis to 44,361 cells, so it widens the
utilization miss and was not taken.

4 Not run
=========

Detailed routing, the ECO stage, sign-off and the power runs were not run on
R16.
