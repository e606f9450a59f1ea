.. ----------------------------------------------------------------------------
.. p2_power_breakdown.rst  P2, idle and partial-load power of R14b
.. ----------------------------------------------------------------------------

==============================================
P2 Idle and partial-load power of R14b
==============================================

P2 splits the standard-cell power of R14b's three power runs by what draws it,
and estimates what each change of the clock network or the gating would
remove. It ran no flow stage and no check. Its OpenSTA sessions read the
inputs of ``signoff``'s own power runs of R14b (the typical cell Liberty of the
flow's platform, the SRAM model, the final database as ``signoff`` exported
it, the typical SPEF, the port constraints and the gate-level activity of
every pin), and their totals equal ``signoff``'s within 4 nW. Instances were
classed by walking the ``core_clk`` and ``hclk`` trees of the final netlist.
The clock pins were separated from the rest by sessions that stop the gated
clock outputs or the flip-flop clock pins. The trial scripts are not part of
the repository, so the figures below cannot be rebuilt by ``make``.

1 Workloads
===========

The three runs differ in the configuration that their cases write before
traffic, as the following table shows.

========  ======  ===========  ================  ==================  =======
Run       ASSIGN  BANK_ACTIVE  Spreading factor  Standard cells, mW  Ratio
========  ======  ===========  ================  ==================  =======
workload  0xff    0x3f         SF4               4.500               100%
idle      0x00    0x3f         SF4               1.664               37.0%
partial   0x0f    0x01         SF128             1.937               43.0%
========  ======  ===========  ================  ==================  =======

The idle case keeps all six banks active at SF4, so the read timeline runs at
the full symbol rate. The combiner reads and clears six banks and sends two
zero soft bits every 128 cycles, as under full load. Gating the combiner when
no bank is active would therefore save nothing in this case.

2 Breakdown
===========

The following table gives the power of each class in mW. Clock-gate pins are
the gates' power with their outputs stopped, and flip-flop clock pins behind
open gates include the gated clock nets.

==========================================  =====  =======  ========  =============
Class                                       Idle   Partial  Workload  Share of idle
==========================================  =====  =======  ========  =============
root and trunk (8 cells)                    0.172  0.172    0.172     10.3%
group buffers and pass-through feed (8)     0.234  0.234    0.234     14.0%
port-branch buffers (20)                    0.376  0.376    0.376     22.6%
buffers below branch gates (727)            0.281  0.199    1.023     16.9%
clock-gate clock pins (2,152)               0.176  0.213    0.538     10.6%
flip-flop clock pins behind open gates      0.075  0.177    0.586     4.5%
free-running flip-flop clock pins (7)       0.037  0.037    0.037     2.2%
hclk tree, gates and flip-flops             0.229  0.229    0.229     13.8%
logic and flip-flop data                    0.083  0.299    1.305     5.0%
standard cells                              1.664  1.937    4.500     100%
==========================================  =====  =======  ========  =============

The network above the branch gates draws 0.782 mW at any load, 47% of idle.
Of that, 0.376 mW clocks two flip-flops and five sample gates on the port
branches, 0.12 mW clocks the five trunk flip-flops, and 0.094 mW clocks the
pass-through stage-one gate, which stays closed in all three runs. The 2,109
bank gates below the branch gates draw only 0.107 mW in idle, because their
branches are mostly closed. In idle the reference timer's gate is open in
13.3% of cycles, the combiner's in 11.7%, the weighting unit's in 3.9% and
each bank's in 1.6%.

R12 drew 1.636 mW in idle and 5.478 mW at full load. The idle ratio rose from
29.9% to 37.0% because full load fell by 0.98 mW, while idle rose by only
0.028 mW.

3 Change sets
=============

The following table adds up the candidate changes. Set A was measured as cell
swaps on R14b's wires (insertion 2.627 ns and setup +0.136 ns at slow, port
registers moved by up to 0.23 ns, fast corner and hold not checked). The other
rows are estimates from stopped pins and per-cell figures, good to about 30%.

===  ================================================================  ========  ==========  ==========
Set  Changes                                                           Idle, mW  Idle ratio  Partial
===  ================================================================  ========  ==========  ==========
     R14b                                                              1.664     37.0%       43.0%
A    port, trunk, feed, group and hclk buffers smaller (flow only)     1.264     30.8%       37.5%
B    A and coarse gates above the two finger groups (RTL)              1.202     29.3%       36.7%
C    B, one west clock line, a small trunk, no bank-gate clones on     0.862     22.9%       35.3%
     the combiner and reference-timer branches
D    C and a coarse hclk gate for the bus bridge (RTL)                 0.752     20.6%       33.3%
E    D and a read timeline that skips banks without contributions      0.602     16.5%       32.5%
     (RTL)
F    E and coarse gates above the bank, weighting and TPC groups       0.552     15.2%       31.3%
===  ================================================================  ========  ==========  ==========

Partial load comes below 40% with the flow change of set A alone. Idle does not
come below 15% with margin in any set. Set F, with three changes to the frozen
RTL and a new clock root, is estimated at 15.2%, within 11.7% to 19.9%. Its
bank skip can move the grant timing that ``DROP_COUNT`` shows. Smaller root,
group or branch buffers than set A's push the insertion delay to 2.71 to
2.75 ns at slow, over the 2.7 ns limit.

4 Outcome
=========

The pending rows of both ratios were corrected. The earlier text said that
the clock pins of every gate run at any load and that R14's split branch gates
raised idle, and neither holds. Set A is the next flow change to try for the
partial-load ratio. The idle ratio stays open, with the network above the
branch gates, the idle case's full-rate read timeline and the ``hclk`` tree as
its causes.
