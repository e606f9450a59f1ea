.. ----------------------------------------------------------------------------
.. r36_r37_clock_root.rst  Record of the always-on clock network change
.. ----------------------------------------------------------------------------

==============================================================
R36 and R37 Root cluster, feed gates and the west feed
==============================================================

R35 passed ``signoff`` but missed the idle power ratio, 30.9% against 15%.
Its power, split by clock class with ``make power-split`` (specification,
section 11.1), put 0.772 mW of the 1.334 mW idle figure in the ``core_clk``
and ``hclk`` network that runs at every load, and most of the rest in the
combiner, reference timer, weighting and bank branches that the idle case
opens. This record covers the change that takes that network out: the RTL
gates of specification section 11, the root cluster and west feed of
section 13.3, the estimate on the clock-tree database, and the runs that
judged them. None of the runs below closed timing, and no build of this
change has been signed off.

1 RTL
=====

The RTL change was made on its own branches and merged into main before any
flow run (commits fba0546, b8e2dee, 76f72d9 and 285c6e7). It adds feed gates
above the finger, estimator, weighting and TPC gates, branch gates of their
own for the shared bank adder, the weighting unit's hold-off pipe and the
combiner's output registers, gates for the sample strobe, the sample and the
pass-through change flag at the west pins, and a bus gate on ``hclk``. A bank
that has taken no contribution since its sweep no longer accesses its SRAM or
loads its read register for the combiner's read and clear. Function did not
change. On each branch and on main the locked bench passed 16 of 16 items,
``make xcheck`` and ``make formal`` passed (with the new proofs
``bank_skip.sby`` and ``finger_feed.sby``), and ``make cases`` rebuilt every
case byte for byte. The mutant draw of the RTL before the output gate and the
bank skip gave 26 of 30 and 20 of 20 (bench cases document, section 4.1).
The bus reset bench (bench cases document, section 3.1) fails with 130 errors
on a bridge whose bus gate lacks the ``live`` term, which the locked bench
and the four-state check both pass.

In the idle window each bank's gate opened 282 times before the change and
never after it, and its SRAM was accessed 282 times before and never after.

2 Estimate before routing
=========================

``make power-estimate`` simulates the netlist of the clock-tree database in
the bench and annotates every pin with its activity (specification, section
11.1). On R35's clock-tree database it gave 4.237, 1.273 and 1.572 mW of
standard-cell power against the sign-off tool's 4.319, 1.334 and 1.579 mW on
the routed design, so it reads idle about 5% low. The following table gives
its figures for the builds of this change, in mW of standard-cell power.

====  ==========================================  ========  =====  =======  =====  =======
Run   Build                                       Workload  Idle   Partial  Idle   Partial
                                                                            ratio  ratio
====  ==========================================  ========  =====  =======  =====  =======
R35   release 1.2 (estimate on its tree stage)    4.237     1.273  1.572    30.0%  37.1%
C4    first root cluster, 814492f                 3.910     0.833  1.298    21.3%  33.2%
R36   output gate of the combiner, 88c57fe        3.727     0.737  1.265    19.8%  34.0%
C6    west feed as one spine, balanced parts      3.580     0.590  1.119    16.5%  31.2%
====  ==========================================  ========  =====  =======  =====  =======

In C4 the west feed drew 0.247 mW of the 0.833 mW idle figure: it fanned out
at its end into four repeater chains with about 4 mm of clock wire. The
combiner's branch drew 0.226 mW, because 131 of its 179 sinks were its output
registers in the south-east corner, on a trunk that toggled in every cycle of
the combiner's slot. The output gate of the combiner (R36) brought the
combiner to 0.133 mW, and one spine for the west feed (C6) brought the feed
to 0.097 mW. The reference timer's branch, 0.112 mW, is now the largest part
of the idle figure after the network that runs at every load. No build came
to 12% or less, the gate for routing, so R36 and R37 were routed only to
measure.

3 Timing at the tree stage and at global route
==============================================

Every build met setup and hold at the tree stage, on placement estimates,
and missed both at global route by far more than R35. The following table
gives the figures. Setup is at the slow corner, hold at the fast corner, and
the gate enables are the setup checks that end at a clock gate.

====  ============  ==========  ============  ==========  =========  ==========  ========
Run   8_cts setup   8_cts hold  insertion,    9_grt       9_grt      9_grt       failing
      (ns)          (ns)        slow (ns)     setup (ns)  TNS (ns)   hold (ns)   enables
====  ============  ==========  ============  ==========  =========  ==========  ========
R35   +0.360        +0.040      2.215         -0.823      -237.3     -0.026      0
C5    +0.342        +0.037      2.425         -1.268      -309.0     -0.334      68
R36   +0.332        +0.021      2.405         -2.485      -601.3     -0.437      6
C6    +0.298        +0.021      2.491         -3.606      -782.7     -3.965      279
C7    +0.377        +0.004      2.461         -3.069      -579.6     -2.500      22
C8    +0.389        +0.023      2.433         -2.200      -636.3     -0.270      69
====  ============  ==========  ============  ==========  =========  ==========  ========

C5 is the first root cluster on the RTL before the output gate of the
combiner, built at four threads on a branch. C6 and C7 are later trees, C6
on a placement of its own and C7 on R36's. C8 is the tree of main (8a16013)
on R36's placement.

The cause is the same in each build. A tree buffer on one side of an SRAM
row drives sinks on the other side, and the global route takes that net
around the row. In R36 the combiner's output registers got their clock at
3.3 ns, over a 0.51 pF wire from a repeater in the channel:

.. code-block:: text

     1    0.509    0.097    0.590    9.741 ^ wire30381/X (sg13g2_buf_16)
     4    0.135    0.120    1.112   10.852 ^ clkbuf_0_u_gate_combiner_fifo_u_icg_buffer_out/X

The hold repair of the global-route stage then met the skew that such a late
clock makes with delay cells on the data paths, over 5 ns of them on one
path of C7, and those paths failed setup:

.. code-block:: text

     3    0.028    0.161    0.510    3.277 v u_weight_unit/acc_valid[4]$_DFF_PN0_/Q
     1    0.017    0.131    0.777    4.054 v hold31020/X (sg13g2_dlygate4sd3_1)
     5    0.043    0.248    0.876    4.931 v hold31637/X (sg13g2_dlygate4sd3_1)

Three fixes went in: the repeaters of a long wire run around the SRAM block
along its west or east gap (C7), a branch's sinks are split by region before
they are split by distance, so that no branch tree spans a row (C8), and the
parts of a split gate are balanced with delay cells (C6). C8 took setup at
global route from -3.069 to -2.200 ns and hold from -2.500 to -0.270 ns on
the same placement, but a bank gate's tree in the channel still reached a
gate clone over 0.425 pF (1.1 ns), and 69 gate enables failed.

The clock-gate enable class of C8 at global route is listed by gate in the
following table, for the new gates at the root and on the west feed, with the
start point of each worst path. Of the 2,325 enable pins, 69 failed, the worst
at bank 4's gate (-0.806 ns from ``u_weight_unit/acc_valid[4]``) and most of
the rest at bank gate clones of the TPC unit (from ``u_tpc_unit/member[5]``).

===========================  ===========  ======================================
Gate                         Slack (ns)   Start point
===========================  ===========  ======================================
``g_finger_feed[0].u_feed``  +1.564       ``g_finger[3].u_finger/dreq``
``g_finger_feed[1].u_feed``  +1.389       ``g_finger[7].u_finger/dreq``
``u_feed_chan_est``          +2.682       ``u_chan_est/u_arbiter/queued[4]``
``u_feed_tpc_unit``          -0.252       ``g_finger[1].u_finger/phase[0]``
``u_feed_weight_unit``       +1.138       ``g_finger[3].u_finger/dreq``
``u_gate_bank_adder``        +1.513       ``u_weight_unit/acc_valid[3]``
``u_gate_bus``               +2.769       ``ahb_htrans[1]``
``u_gate_pass_changed``      -0.084       ``pt_in_data[92]``
``u_gate_pass_one``          +0.314       ``pt_in_data[92]``
``u_gate_sample``            +2.111       ``rx_valid``
``u_gate_sample_strobe``     +2.097       ``rx_valid``
===========================  ===========  ======================================

R36 went on to detailed routing, which ended with no violation. Its
extraction, as the ECO stage read it before any repair, gave setup -1.761 ns
(TNS -224.3 ns) and hold -0.295 ns, against R35's -0.344 ns setup. The ECO
stage stopped in its first setup repair, which started from -1.342 ns
(``runs/excerpts/r36_eco.txt``):

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: 10_eco.tcl, 304 GRT-0703

4 R37 and its power
===================

R37 is C8 taken on through detailed routing on the same build folder, at
eight threads, from the flow files of main (8a16013). Detailed routing ended
with no violation. The ECO stage read setup at -0.973 ns (TNS -61.2 ns) and
hold at -0.240 ns, and stopped in its first setup repair with GRT-0703, as
R36's did (``runs/excerpts/r37_eco.txt``). To measure power, a scratch copy
of the build folder took the detailed routing as the ECO stage's result, and
the final stage (``flow/11_final.tcl``) added the fill cells and wrote the
database. ``signoff run signoff/rake.toml --only power -D power_run=RUN`` then
measured each workload on it, and ``make power-split`` split the result
(``runs/excerpts/r37_power_split.txt``). The database missed timing, so R37
is a measurement of power and of nothing else, and no ``signoff`` check but
``power`` ran on it. The routed picture ``runs/r37_routed.png`` is of this
database.

Three trials on copies of R37's detailed routing looked for the cause of the
stop. E2 left out the delay cells in front of early port registers, E3 the
bank gate splits for clock slew and E4 the SRAM input and output buffers, each
alone, with the ECO script changed in a scratch clone only. Each stopped with
GRT-0703 at the first move of the same setup repair (start -0.972 ns), so the
stop does not come from the cells that the stage adds before that repair, and
its cause was not found.

R37's latest clock came from the rule that lets a small group of sinks join
a larger group across a row when no larger group meets it. Trial C9 kept such
groups as parts of their own on R36's placement. The tree stage then stopped
on the root's fanout limit:

.. code-block:: text

   Clock root: 5 feed gates with 27 branch gates, 17 gates in 2 groups and 1 beside the free registers, ...
   Error: 8_cts.tcl, 19 west feed buffer drives 9 loads, over the fanout limit of 8

The root buffer drives five feed gates, two group buffers and the west feed,
so the branch gates on the root have 16 places, and C9 needed 17. C10 made
room by hanging the free registers on a buffer of their own below the west
feed's first buffer. Its tree stage met setup (+0.376 ns) and hold (+0.019 ns)
with an insertion of 2.501 ns, but at global route it read setup at -2.850 ns
and hold at -3.077 ns, worse than C8, with the worst path into bank 4's gate
enable. Neither change was kept.

The following table sets R37's split beside R35's, in mW of the sign-off
tool's power. The idle ratio fell from 30.9% to 17.1%, and partial load from
36.6% to 29.6%.

=========================================  ======  =====  =======  ======  =====  =======
Class                                      R35                     R37
-----------------------------------------  ----------------------  ----------------------
..                                         Full    Idle   Partial  Full    Idle   Partial
=========================================  ======  =====  =======  ======  =====  =======
root and trunk                             0.092   0.092  0.092    0.034   0.034  0.034
feed gates and feed buffers                0.102   0.102  0.102    0.060   0.051  0.054
port branches and stand-in stages          0.220   0.220  0.220    0.000   0.000  0.000
pass-through feed, west feed               0.081   0.081  0.081    0.100   0.099  0.100
branch-gate clock pins                     0.117   0.092  0.094    0.061   0.028  0.036
free-running flip-flops                    0.037   0.037  0.037    0.030   0.030  0.030
``hclk`` tree, gates and flip-flops        0.148   0.148  0.148    0.053   0.053  0.053
buffers below the branch gates             1.175   0.315  0.205    1.082   0.180  0.200
bank-gate clock pins                       0.595   0.110  0.170    0.564   0.066  0.177
flip-flops behind gates                    0.826   0.078  0.210    0.824   0.060  0.210
logic and data                             0.926   0.058  0.218    0.979   0.045  0.226
standard cells                             4.319   1.334  1.579    3.787   0.647  1.120
ratio                                      100%    30.9%  36.6%    100%    17.1%  29.6%
=========================================  ======  =====  =======  ======  =====  =======

The network that runs at every load fell from 0.772 to 0.295 mW, against a
design budget of 0.19 mW for the cluster, the west feed and ``hclk``
(specification, section 11.1). The root cluster and its feeds draw 0.113 mW,
the west feed 0.099 mW (of which the stage-one gate and the sample gates take
a little), the free registers 0.030 mW and ``hclk`` 0.053 mW. Of the
branches that idle opens, the combiner draws 0.121 mW and its output gate
0.062 mW, the reference timer 0.112 mW, and every other branch 0.007 mW or
less, against a budget of 0.15 mW for all of them. The estimate of C8 on the
clock-tree database read 0.591 mW in idle, 9% below the routed 0.647 mW,
almost all of it in the buffers below the branch gates (0.128 against 0.180
mW), as it read R35's.

The idle ratio misses 15% by 2.1 points. The network at every load is about
0.1 mW over its budget, and the larger miss is in the branches that idle opens: the
combiner's two branches and the reference timer's draw 0.295 mW, twice their
budget, because their registers lie spread over the channel, the south-east
corner and the north band (``runs/r36_units.png``), so each opening drives a
tree of about 1.2 mm. The next structural step is to place the combiner, its
output registers and the reference timer compactly (the combiner in the
channel at its east mouth, the reference timer beside the clock root), which
needs placement guidance that the placer accepts (record "G1 to G4: unit
placement guidance on R35"), and to build the branch trees with the SRAM rows
as obstacles, so that timing closes with the root cluster.

5 Outcome
=========

The change removes most of the network that runs at every load. The sign-off
tool's idle power fell from 1.334 to 0.647 mW and the ratio from 30.9% to
17.1% (R37), against the limit of 15%. It does not yet close timing. The
clock trees of the branches still cross the SRAM rows through the global
route, the early clock of the root cluster and of the west feed widens the
skew that the hold repair must meet, and the ECO stage stops on R36's and
R37's databases. Main carries this change, so its
flow does not reach sign-off until the trees are fixed. Release 1.2
(5725ce8, run R35) remains the last build that ``signoff`` passed.
