.. ----------------------------------------------------------------------------
.. c2_clock_power.rst  C2, smaller clock buffers above the branch gates
.. ----------------------------------------------------------------------------

=================================================
C2 Smaller clock buffers above the branch gates
=================================================

C2 puts the flow-only change set A of the P2 record into the tree stage and
judges it at global route. The tree stage now sizes every buffer between a
clock port and the first clock gates or registers from the load that it
drives, counts the scan ports as port paths, repeats every long wire of that
part of the network and brings the sinks of each port branch to one depth.
It ran ``make cts grt`` at four threads at commit 415bc0c on R14's stage
files up to 7_dpl, whose recorded inputs equal this checkout's, so make
started at 8_cts. The
figures below compare it with R14's own 8_cts and 9_grt files, which R14b also
used. Detailed routing and sign-off were not run.

1 Clock network above the gates
===============================

The sizing gives each buffer the smallest drive that carries its load within
8 fF per unit of drive where a clock gate lies below it, and 16 fF elsewhere.
It never makes a buffer larger, so the drive 1 stand-ins stay. The following
table gives the buffers of each part at 8_cts by drive, against R14's.

======================  ==================================  ==================================
Part                    R14                                 C2
======================  ==================================  ==================================
root                    one of drive 16                     one of drive 16
group buffers           5 of drive 16                       5 of drive 8
pass-through feed       3 of drive 16                       4 of drive 8
port-branch buffer      one of drive 16                     one of drive 2
port-gate branch        4 of 16, 3 of 8, 2 of 1             3 of 8, one of 4, 3 of 2, 2 of 1
port-flop branch        7 of 16, 3 of 1                     one of 8, 7 of 4, 4 of 2, 2 of 1
trunk                   3 of 16, one of 8                   2 of 4, 2 of 2
hclk tree               2 of 16, 11 of 8                    5 of 4, 8 of 2
======================  ==================================  ==================================

The trials before the last one decided the rules:

- With 16 fF everywhere the feed came out at drive 4, and its 136 stage-one
  registers moved 0.2 ns later, which raised the mean arrival of the port
  registers by 0.1 ns. The feed now takes the tight limit.
- The port-flop branch carries ``u_cfg_regs/core_alive`` now as well, and the
  tree builder gave its three registers two leaves, one of which drove
  ``u_pass_through/changed`` over 840 um (247 ps of slew at the typical
  corner). Every wire above the gates is now repeated load by load, and the
  slew at those pins is at most 90 ps at 8_cts.
- The repeaters left the three registers at two to four buffers depth, 0.53
  ns apart, with ``u_pass_through/changed`` 0.51 ns after the mean at global
  route. Buffers beside the shallow registers bring them to one depth, and
  the branch has two stand-in pairs in place of three.
- At drive 4 the port-gate branch clocked the sample registers 0.11 ns later,
  and their paths into the fingers led setup at global route (total -236 ns
  against -187 ns). That branch now takes the tight limit too.

2 Figures
=========

Insertion at 8_cts is the latest core_clk arrival by the insertion check,
which estimates the wires from placement and reads the same on the 9_grt
database. The 9_grt figures use the global-route estimate instead. The port
registers are the 319 registers of core_clk on paths from an input other than
the clocks and resets or to an output, as sign-off counts them, and their
spread is the largest distance of one arrival from their mean. Power is the
typical-corner ``report_power`` of the buffers from the core_clk port to the
first gates and of the hclk buffers, with the clock nets toggling every cycle.
The following table gives the figures.

====================================  ===================  ===================
Figure                                R14                  C2
====================================  ===================  ===================
8_cts insertion slow, typ, fast (ns)  2.544, 1.776, 1.325  2.531, 1.769, 1.321
8_cts port spread slow, typ, fast     1.256, 0.883, 0.652  0.610, 0.450, 0.352
8_cts setup slow, hold fast (ns)      +0.363, +0.037       +0.354, +0.034
8_cts clock slew above the gates      134 ps               90 ps
8_cts power above the gates (mW)      0.773 + 0.152        0.468 + 0.083
9_grt insertion, global route (ns)    2.771, 1.920, 1.414  2.732, 1.884, 1.380
9_grt port spread slow, typ, fast     1.263, 0.852, 0.602  0.540, 0.368, 0.265
9_grt setup slow (TNS), hold fast     -0.812 (-187.1),     -0.698 (-193.4),
                                      -0.046               +0.031
9_grt clock slew above the gates      86 ps                98 ps
9_grt power above the gates (mW)      0.822 + 0.166        0.536 + 0.098
====================================  ===================  ===================

The network above the gates draws 0.374 mW less at 8_cts and 0.354 mW less
at global route, against the 0.400 mW that P2 measured on R14b's wires.
Insertion stays below 2.7 ns at every corner. The smaller hclk tree moves the
latest hclk register from 0.84 to 1.08 ns at slow and the hclk port spread
from 0.24 to 0.29 ns (0.26 to 0.34 ns at global route). Setup at global route
is 0.11 ns better and its total 6 ns worse. The worst port register of R14 was ``core_alive`` on the trunk,
1.26 ns before the mean at slow. In C2 every port register is within 0.31 ns
of the mean at every corner except ``u_tpc_unit/tpc_valid`` and
``tpc_down``, which the TPC branch's near part clocks 0.61 ns early at 8_cts
and 0.54 ns early at global route (R14: 0.56 and 0.45 ns). The ECO stage
delays them as it did in R14b. The pass-through stage-one gate enable is the
worst enable at global route in both runs (+0.033 ns in R14, +0.015 ns in
C2).

.. code-block:: text

   Clock buffers above the gates of core_clk: 38, total drive 500 to 184
   Clock buffers above the gates of hclk: 13, total drive 120 to 36
   Port branch sinks brought to one depth: 2
   setup slow  worst -0.698 ns  total -193.378 ns
   hold  fast  worst 0.031 ns  total 0.000 ns

3 Not run
=========

Detailed routing, the ECO stage, extraction, sign-off and the power runs were
not run, so the power ratios are not measured. The clock-pin slew of the whole
design reads up to 409 ps at the typical corner on the global-route estimate
in both runs, at bank-gate clones below the branch gates that this change
does not touch, and sign-off passed R14b at 144 ps on its extraction.
