.. ----------------------------------------------------------------------------
.. integration.rst  Integration notes for the modem top
.. ----------------------------------------------------------------------------

===============================
Tahr-RAKE integration notes
===============================

1 The block at the top
======================

``rake`` is one flat hardened level with its own supply pins. It is delivered as
GDS, an abstract LEF, Liberty timing models at the slow, typical and fast
corners, a timing and a physical netlist, SPEF at each corner and the SDC of
the functional and the scan shift modes. All of them are rebuilt by
``make views`` from the repository and the installed IHP SG13G2 PDK. The level
is flat, so its sign-off timing is already the flat timing of the block.

The RTL was frozen at commit 19687ba. The die outline that 52% starting
utilization gave for it is 1,843.68 x 1,152.90 um (2,125,579 um2), with a core
of 1,828.32 x 1,137.78 um. From then on an RTL change needs a reason from a
report, a review or a failing test, and its commit message names it. Two such
changes are in. The shared bank adder and the three-multiplier complex product
(69aff77) brought the starting utilization to 52.94%, which three attempts
without an RTL change had missed, and their reason and proofs are in the commit
message and in the record "R32 to R34 Shared bank adder and the closing runs".
The idle power change (section 3, specification section 11) answers the idle
power ratio of section 10.1.

The outline is 1,843.68 x 1,152.90 um, wide east-west. Every figure that comes
from a run names it. The committed SDC views (commit 13a2c65) are those of run
R32, one ``make views`` from an empty build folder in a clean clone of 69aff77,
the RTL in which the six deskew banks share one saturating adder and the
weighting unit forms its complex product with three multipliers. The committed
Liberty models (commit 97b3f7c) are those of run R34, which reran the fixed
ECO stage and every later stage on R33's build folder (section 10). Sections 3.1, 3.2, 4 and
8 give the figures that the project's own scripts and OpenROAD took on R32's
build. The figures of ``signoff`` in sections 2, 3.1, 3.2, 4, 7 and 10 are
those of run R33, one ``make signoff`` from an empty build folder in a clean
clone of 13a2c65. The other sections give those of run R15, release 1.0 (commit
bf3f756), or of an earlier run, as their text names. R32's abstract is equal to
R15's, so the pin map and the supply straps of sections 1.1 and 2 hold for
every one of them.

1.1 Pin map
-----------

The port groups are those of the interface specification, section 1 (Ports).
The signal pins lie on Metal3 at the west and east edges and on Metal2 at the
north and south edges. Spans are pin centres, measured from the south-west
corner of the outline. The tables of this section were printed by
``scripts/pin_map.py build/flow/views/rake.lef`` from the abstract of run R15,
and the same command prints them for a newer run. R15's abstract is equal to
R14b's.

The west edge carries the following groups, with spans in y.

===============  ======  =======  ======  ================
Group            Inputs  Outputs  Layer   Span, um
===============  ======  =======  ======  ================
pass-through in  136     0        Metal3  192.78 to 306.18
samples          18      0        Metal3  569.10 to 583.38
===============  ======  =======  ======  ================

The east edge carries the following groups, with spans in y.

================  ======  =======  ======  ================
Group             Inputs  Outputs  Layer   Span, um
================  ======  =======  ======  ================
pass-through out  0       136      Metal3  152.46 to 265.86
soft bits         1       9        Metal3  572.46 to 580.02
================  ======  =======  ======  ================

The north edge carries the following groups, with spans in x.

==============  ======  =======  ======  =================
Group           Inputs  Outputs  Layer   Span, um
==============  ======  =======  ======  =================
scan            10      8        Metal2  509.28 to 525.60
clocks, resets  4       0        Metal2  602.40 to 605.28
AHB-Lite        52      34       Metal2  891.36 to 1345.44
==============  ======  =======  ======  =================

The south edge carries the following group, with its span in x.

=====  ======  =======  ======  ================
Group  Inputs  Outputs  Layer   Span, um
=====  ======  =======  ======  ================
TPC    0       2        Metal2  644.64 to 645.60
=====  ======  =======  ======  ================

The clock pins lie above the boundary between the finger region and the SRAM
block. Both pass-through groups lie in the south band, below the SRAM block.

2 Layers and supplies
=====================

The block uses Metal1 to TopMetal1, and its signals are routed on Metal2 to
TopMetal1. The abstract obstructs all six layers over the whole outline.
TopMetal2 belongs to the chip. The block has no shape on it, so the top can route
and strap TopMetal2 anywhere over the block.

VDD and VSS are vertical TopMetal1 straps over the full height of the block, and
these straps are the block's supply pins. They are given in the following table,
printed by ``scripts/pin_map.py`` from the abstract of run R15. First and last
are the left edges of the outer straps.

===  =========  ======  =========  =========  =========  ========
Net  Layer      Straps  Width, um  Pitch, um  First, um  Last, um
===  =========  ======  =========  =========  =========  ========
VDD  TopMetal1  24      4.00       75.60      77.04      1815.84
VSS  TopMetal1  24      4.00       75.60      69.04      1807.84
===  =========  ======  =========  =========  =========  ========

The top must connect its TopMetal2 grid to every strap, through TopVia2 where
its stripes cross them. The power that the block draws in the three workloads is
given in section 7.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The block's share is its own drop, and the top keeps the rest.
The block's drop is measured by the ``ir`` check of ``signoff`` with ideal
supplies on the TopMetal1 pin shapes (72 for each rail). Those shapes cover each
strap over its full length, so the drop along the straps is not part of the
block's figure, and the top must count it with its own. The limit holds at the
slow corner, so it is 32.4 mV, 3% of 1.08 V. The ``ir`` check measures the
block's drop at the typical corner's power and gives it in percent of 1.20 V.
The split for run R33 is given in the following table, in mV. In percent of
1.20 V, R33's block drop was 0.026% on each rail, R23's 0.033% on VDD and
0.023% on VSS, R17c's 0.026% and 0.024%, and R15's 0.048% and 0.038%.

====  =====  =================  ===============
Rail  Limit  Block, R33 ``ir``  Left to the top
====  =====  =================  ===============
VDD   32.4   0.308              32.1
VSS   32.4   0.312              32.1
====  =====  =================  ===============

3 Clocks and resets
===================

``core_clk`` (122.88 MHz, 8.138 ns) and ``hclk`` (80 MHz, 12.5 ns) are
asynchronous, so the top needs no phase relation between them. Every port is
timed against one of them, and no crossing lies at the block's boundary.

Both clock pins lie on the north edge above the boundary between the finger
region and the SRAM block (section 1.1). Since the idle power change, only a
small cluster at the ``core_clk`` root and one feed to the west pins run in
every cycle, and no other ungated ``core_clk`` wire runs farther than about
150 um from the root buffer. The root buffer stands below the pin. It drives
the feed gates, the group buffers of the branch gates that hang on the root,
and the west feed. Each feed gate takes the place of a group buffer and clocks
the branch gates of four fingers, of the estimator, of the weighting unit or of
the TPC unit. A feed is open in every cycle in which a gate below it is open, so
with no finger assigned the finger branches stop at their feeds. The registers
that must see every edge (the stages of the core reset synchronizer, the
configuration request synchronizer and ``core_alive``) stand inside the
cluster. The specification lists every gate and the cycles in which it is open
in section 11, and gives the structure in section 13.3.

Four gates take their enables from the west input pins within the cycle: the
sample strobe and frame mark, the sample, pass-through stage one and its change
flag. A gate in the cluster would lie about 1.5 mm from those pins, so these
gates stand at their loads near the west edge and hang on one ungated feed of
buffers from the root. Their enable paths are part of the input budgets of
``rx_*`` and ``pt_in_data`` (section 3.2).

The bus gate ``u_gate_bus`` stands below the ``hclk`` pin and clocks the
AHB-Lite bridge. Only the bus reset, alive and acknowledge synchronizers hang
on the pin's net beside it. The gate opens in the address phase of a selected
transfer, decoded from ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` at the
pins, and it stays open from the assertion of the synchronized ``hresetn``
until the bridge's ``live`` flag is set, because the bridge's window and late
flags have no reset and clear on the ``hclk`` edges of that time. Its enable path is part of the input budget of
the AHB-Lite group.

The registers on port paths, the first and last register of every scan chain
included, have no branch of their own. They are clocked from the branches of
their units, without stand-in stages, and they must lie within 0.5 ns of their
mean clock arrival at the slow corner. The ECO stage adds delay cells in
front of a port register clocked more than 0.3 ns before the mean, taken over
the same registers as the ``clocks`` check of ``signoff``. The west feed is
shallower than the branches on the root, so the sample registers come early
(about 2 ns before the mean at the global route of C8) and need those delay
cells. The insertion limit of 2.7 ns is not yet met with this structure
(section 3.1), and neither are setup and hold (section 10.18). The figures of
sections 3.1 and 3.2 that name R32 to R35 were taken before this change, when
the ``core_clk`` root and trunk and two port branches with their stand-in
stages ran in every cycle, and section 3.1 gives R37's arrivals beside them.

3.1 Clock insertion delay
-------------------------

The neighbours' budgets assume a clock insertion delay of at most 2.7 ns inside
the block. The following table gives the clock arrival at the block's register
and SRAM clock pins in run R32. Minimum, mean and maximum were taken by
``scripts/clock_insertion.tcl`` on R32's final database with the SPEF of each
corner from R32's views (``make clock-insertion INSERTION_DB=...
INSERTION_SPEF=... INSERTION_CORNER=...``), as late arrivals with the 5% late
derate of the functional constraints. The budget reference is the mean clock
arrival at the registers from which the port budgets count, as the ``clocks``
check of ``signoff`` gives it for R33 (the figures
``clock_arrival_CLOCK_MODE_CORNER_ns``, equal in both modes).

========  =======  ===========  ========  ===========  =====================
Clock     Corner   Minimum, ns  Mean, ns  Maximum, ns  Budget ref., R33, ns
========  =======  ===========  ========  ===========  =====================
core_clk  slow     0.902        1.794     2.322        1.709
core_clk  typical  0.548        1.152     1.540        1.098
core_clk  fast     0.347        0.781     1.084        0.744
hclk      slow     0.435        0.676     0.768        0.641
hclk      typical  0.265        0.416     0.473        0.394
hclk      fast     0.170        0.268     0.304        0.254
========  =======  ===========  ========  ===========  =====================

The latest ``core_clk`` arrival of R32 at slow, 2.322 ns, leaves 0.378 ns of
the budget (R23 2.355 ns, R21 2.358 ns, R20 2.352 ns, R17c 2.141 ns, R15
2.646 ns). It lies at the TPC output register ``tpc_down``, whose clock the ECO
stage delays by two cells (section 3.2). In R34, with the fixed ECO stage,
the latest arrival is 2.306 ns, at the read data registers of bank 5. The latest of the other registers is
2.299 ns, at the read data registers of bank 5, while in R23 it was the
combiner's ``sweep_addr`` registers. The latest arrival depends on whether the
tree stage's far-group rule splits a branch gate's registers at its 500 um
threshold. In R15 two splits fell 30 to 40 um below it, and the unsplit parts
took long trees, while in R17 they fell just above it. The trace is in the
record "R18 to R20 TPC unassignment fix and the closing run", section 7.

The early arrival sets hold at the top. The following table gives it for the
same pins, taken by the same script in the same runs on R32's final database
and SPEF of each corner, as early arrivals of the rising edge with the 5% early
derate of the functional constraints. It is 9% to 10% below the late figures,
as the derates of 0.95 and 1.05 give.

========  =======  ===========  ========  ===========
Clock     Corner   Minimum, ns  Mean, ns  Maximum, ns
========  =======  ===========  ========  ===========
core_clk  slow     0.816        1.623     2.100
core_clk  typical  0.496        1.043     1.393
core_clk  fast     0.314        0.707     0.981
hclk      slow     0.394        0.611     0.695
hclk      typical  0.240        0.376     0.428
hclk      fast     0.154        0.242     0.275
========  =======  ===========  ========  ===========

The Liberty models of section 6 carry each clock's insertion delay, so a top
timed with them takes the arrivals from the models and not from these tables.

On R37, the routed database of the idle power change, which missed timing
and did not reach the ECO stage (section 10.18), the same script on the
extraction of its detailed routing gave the arrivals in the following table.
The latest ``core_clk`` arrival at slow lies 0.786 ns over the budget, at the
combiner's lost-symbol count (``u_combiner/sb_lost``), whose registers in the
north band joined the tree of the combiner's output gate in the south-east
corner. The earliest arrivals are the registers of the root cluster.

========  =======  ===========  ========  ===========
Clock     Corner   Minimum, ns  Mean, ns  Maximum, ns
========  =======  ===========  ========  ===========
core_clk  slow     0.316        2.199     3.486
core_clk  fast     0.134        0.958     1.845
hclk      slow     0.598        1.591     1.742
hclk      fast     0.224        0.646     0.708
========  =======  ===========  ========  ===========

3.2 Port budgets
----------------

Every port budget counts from the budget reference of its clock (section 3.1),
not from the clock pin. An input budget is the delay outside the block, from
that edge to the arrival at the pin. An output budget is the delay outside from
the pin to the capturing register, setup included. A top register clocked at
the budget reference therefore has the whole budget for its own clock-to-output
or input path and the wire.

The functional constraints (``constraints/func.sdc``) set the maximum delays in
the following table. Every minimum delay is zero.

================  ========================================  ========  =========  ==========
Group             Ports                                     Clock     Input, ns  Output, ns
================  ========================================  ========  =========  ==========
samples           ``rx_i``, ``rx_q``, ``rx_valid``,         core_clk  2.900
                  ``rx_frame``
pass-through in   ``pt_in_data``                            core_clk  3.300
pass-through out  ``pt_out_data``                           core_clk             3.300
soft bits         ``sb_ready`` (in), ``sb_data``,           core_clk  3.300      3.300
                  ``sb_valid`` (out)
TPC               ``tpc_valid``, ``tpc_down``               core_clk             4.100
AHB-Lite          ``ahb_*``                                 hclk      6.300      5.000
scan              ``scan_in``, ``scan_en``, ``scan_mode``   core_clk  2.035      2.035
                  (in), ``scan_out`` (out)
core reset        ``core_rst_n``                            core_clk  2.035
bus reset         ``hresetn``                               hclk      3.125
================  ========================================  ========  =========  ==========

Each reset pin also has a maximum delay of 8.0 ns to every register, counted
without clock latency, and no hold check, because it asserts at any time and is
released through a synchronizer. The scan ports are idle in this mode and get a
quarter of the core_clk period.

The budgets hold in the environment given in the following table.

=======================  ================================================
Setting                  Value
=======================  ================================================
driving cell             ``sg13g2_buf_4`` (pin X) on every input
load                     10 fF on every output
fanout limit             8
setup uncertainty        0.245 ns on core_clk, 0.375 ns on hclk
hold uncertainty         0.050 ns
OCV derate               0.95 early and 1.05 late, on cells and nets
=======================  ================================================

In the shift mode (``constraints/shift.sdc``) both clocks run at 40 ns from one
tester clock. Every port has a quarter of that period, 10.0 ns, as input and as
output delay against its own clock, with a setup uncertainty of 1.2 ns. The
resets are held high and ``scan_en`` and ``scan_mode`` are high.

Every port path of run R33 met its budget at all three corners. The least
slack of each kind is given in the following table, read from R33's sign-off
timing (the ``slack`` check of ``signoff`` and the path tables that it writes
for each mode and corner). Those tables keep the worst path of each endpoint,
so the input paths were also reported in OpenROAD, as described below. The
output rows cover every output, since each is an endpoint of its own, and the
shift rows cover every path of that mode.

=====  ============  =======  =========  =================================================================
Mode   Check         Corner   Slack, ns  Path
=====  ============  =======  =========  =================================================================
func   input setup   slow     +0.273     ``pt_in_data[41]`` to ``u_gate_pass_one``
func   output setup  slow     +1.186     ``u_tpc_unit/tpc_valid`` to ``tpc_valid``
func   input hold    fast     +0.056     ``ahb_hwdata[5]`` to ``u_ahb_bridge/hwdata_held[5]``
func   output hold   fast     +0.115     ``u_ahb_bridge/data_start`` to ``ahb_hreadyout``
shift  setup         slow     +1.082     ``u_ahb_bridge/haddr_held[3]`` to ``u_cfg_regs/rdata[0]``
shift  hold          fast     +0.035     ``u_bank_adder/write_value[28]`` to ``u_bank_5/u_sram/A_DIN[29]``
=====  ============  =======  =========  =================================================================

The least input hold slack lies on the data pin of an AHB-Lite write data
register. The two shift rows are not port paths. The setup row is a crossing
from hclk to a core_clk register, bounded at 8.0 ns (section 3.3), and the hold
row runs from the shared bank adder to the data pins of an SRAM. In R23 the
rows were +0.080, +1.151, +0.037, +0.135, +0.981 and +0.037 ns, and in R15
+0.276, +2.262, +0.042, +0.126 (``scan_out[2]``), +1.302 and +0.042 ns. The
output setup of ``tpc_valid`` is lower than in R15, because the ECO stage
delays the clocks of the two TPC port registers by two cells each, towards the
mean clock arrival of the port registers, which the port skew limit holds
them to. In R33 the clock of ``tpc_down`` arrives 2 ps beyond that limit, and
in R34 it is inside it (section 10).

On R32's final database the paths from every input and to every output were
reported in OpenROAD (``report_checks -from [all_inputs]`` and ``-to
[all_outputs]``, setup and hold) at each corner, with that corner's libraries
and the SPEF of R32's views, and with ``constraints/func.sdc`` read at that
corner. Every port path met its budget. The least slacks are given in the
following table, in ns. Each of them agrees within 0.1 ps with the slack of
the same path in R33's sign-off path tables, and on R31's final database the
same commands gave the slacks of R31's sign-off tables.

======  ===========  ============  ==========  ===========
Corner  Input setup  Output setup  Input hold  Output hold
======  ===========  ============  ==========  ===========
slow    +0.273       +1.186        +0.212      +0.375
typ     +1.936       +2.249        +0.115      +0.206
fast    +2.891       +2.834        +0.056      +0.115
======  ===========  ============  ==========  ===========

At every corner the least input setup slack is from ``pt_in_data[41]`` to the
enable of ``u_gate_pass_one`` and the least output setup slack is at
``tpc_valid``. The least input hold slack is at the AHB-Lite write data
registers (``ahb_hwdata[4]`` at slow and typical, ``ahb_hwdata[5]`` at fast),
and the least output hold slack is from ``u_ahb_bridge/data_start`` to
``ahb_hreadyout``.

3.3 The hclk crossing
---------------------

The AHB-Lite slave runs on ``hclk`` and every configuration and status register
on ``core_clk``. The slave passes each access to the core domain over a
four-phase request and acknowledge, and holds address, data and direction
stable while the request is open. The request, the acknowledge and the core
domain's out-of-reset flag each pass a two-flop synchronizer. Every path between
the clocks is bounded at 8.0 ns without clock latency and has no hold check.
An OKAY access therefore takes several wait states. The interface specification
gives the response timing in section 1.5 (AHB-Lite) and the outcome of every
access in section 3 (Access outcomes).

3.4 Resets
----------

``core_rst_n`` and ``hresetn`` are active low, asserted asynchronously and
released through a two-flop reset synchronizer in their own clock. Each must be
held low for at least 64 ns, a length counted in running clocks (five hclk and
seven core_clk cycles). Either reset may be asserted alone, in any cycle and
during traffic. The specification gives their effect in section 2
(Clocks, resets and modes) and section 10 (Configuration and resets), and the
interface specification gives the ports' behaviour in section 1.

The following table sums up what each reset does alone.

==============  ======================================  ============================================
Reset           Clears                                  Seen at the ports
==============  ======================================  ============================================
``core_rst_n``  every core register, configuration      samples ignored, ``sb_valid`` and
                included, and the deskew banks in 512   ``tpc_valid`` low, AHB accesses answered with
                cycles after release                    ERROR from within three hclk cycles of the
                                                        fall until about 62 ns after the release
``hresetn``     the AHB-Lite slave only                 the access in progress ends, a write may or
                                                        may not take effect, ``ahb_hreadyout`` high
                                                        and ``ahb_hresp`` low, no transfer taken
==============  ======================================  ============================================

After ``core_rst_n`` rises, the core domain is released at the second rising
edge of core_clk and takes its first new values at the third. An access whose
address phase ends at the first, second or third hclk edge after ``hresetn``
rises is served with one wait state more than on an idle bus, because it waits
for the bus reset synchronizer (interface specification, section 1.5). In the shift mode
the tester holds both resets high, and ``scan_mode`` bypasses the reset
synchronizers.

4 Test
======

In the ``shift`` mode both clocks come from one tester clock at 40 ns (25 MHz),
``scan_mode`` and ``scan_en`` are high, and every flip-flop of the block lies on
one of eight chains, chain k running from ``scan_in[k]`` to ``scan_out[k]``. A
chain that passes from one clock tree to the other does so through a lockup latch
(``sg13g2_dllrq_1``), open while the launching clock is low. Every chain starts
and ends on a gated ``core_clk`` register, because ``scan_in`` and ``scan_out``
make its end registers port registers in ``func`` (section 3), and a
free-running register there would be clocked about 1.1 ns before their mean
(R14: 1.129 ns of port skew). In R35, built before this rule, chain 4 started
on the first stage of the core reset synchronizer. In ``func`` both scan
controls must be held low.

The chains of run R32 are given in the following table, from the chains file
of its scan stitching stage (``6_scan_stitch.chains.json``). The flow reported
``Scan: 6108 flip-flops in chains of 763, 764, 763, 764, 763, 764, 763, 764,
6 lockup latches``, and the project's scan shift check (``make scan-shift``)
flushed every chain of R32's stitched netlist without a mismatch in 860 cycles
of 40 ns. R23 had 6,265 flip-flops in chains of 783 and 784.

=====  ==========  ==========  ==============  ==========================
Chain  Flip-flops  hclk flops  Lockup latches  Clocks along the chain
=====  ==========  ==========  ==============  ==========================
0      763         0           0               core_clk
1      764         0           0               core_clk
2      763         0           0               core_clk
3      764         2           2               core_clk, hclk, core_clk
4      763         67          2               core_clk, hclk, core_clk
5      764         14          2               core_clk, hclk, core_clk
6      763         0           0               core_clk
7      764         0           0               core_clk
=====  ==========  ==========  ==============  ==========================

In R33 the shift mode has a setup slack of +1.082 ns at the slow corner and
a hold slack of +0.035 ns at the fast corner (``signoff``), against +0.981 and
+0.037 ns in R23. The shift timing of runs R23 and R15 is compared in
section 3.2.

5 The pass-through bus
======================

The 136-bit bus of the HSDPA equalizer enters at ``pt_in_data`` on the west edge
and leaves at ``pt_out_data`` on the east edge exactly two ``core_clk`` cycles
later, bit for bit. It has no valid bit. Its two register stages belong to the
block and are timed with it. They are reset by ``core_rst_n``, and after the
release the outputs stay zero until the input differs.

The equalizer has 3.3 ns after the core_clk budget reference to drive the west
pins, and the HARQ controller has 3.3 ns from the east pins to its register,
setup included. Each stage is gated in eight groups of 17 bits, and a group loads
only when its input differs from its contents. The stage one clock enable is
formed from the input pins within the cycle, so the input path to it has the
least slack of any port (section 3.2). A quiet bus clocks neither stage.

The three power workloads of section 7 keep the bus quiet, so their figures
contain no pass-through activity. The power of a busy bus has not been measured.

6 Hand-off views
================

``make views`` writes the views of the routed level from ``final.odb`` into
``views/`` below the flow's output folder. A view is written again only when the
hash of one of its inputs changes. The GDS is copied there once ``make gds`` has
streamed it.

The views are listed in the following table.

=================  ===========================================================
File               Content
=================  ===========================================================
rake.gds           layout, the GDS stream of the final database
rake.lef           abstract with signal pins, supply straps and obstructions
rake.v             timing netlist, without fill cells and supply pins
rake_physical.v    physical netlist, every instance with its supply pins
rake_slow.lib      timing model at the slow corner, library ``rake_slow``
rake_typ.lib       timing model at the typical corner, library ``rake_typ``
rake_fast.lib      timing model at the fast corner, library ``rake_fast``
rake_slow.spef     extracted parasitics at the slow corner
rake_typ.spef      extracted parasitics at the typical corner
rake_fast.spef     extracted parasitics at the fast corner
rake_func.sdc      functional mode, written by OpenSTA after routing
rake_shift.sdc     scan shift mode, written by OpenSTA after routing
=================  ===========================================================

The abstract, the three models and the two SDC files are also kept in the
repository under ``views/``. ``make views-commit`` copies them there from the
build, and sign-off compares the kept copies with the built ones, so they must
be renewed after every full run. The netlists, the SPEF and the GDS are build
outputs only. Every text view opens with a comment line that names the script
that wrote it, and none holds a date, so a rebuild compares byte for byte.

6.1 Abstract and netlists
-------------------------

Every layer that the block uses, Metal1 to TopMetal1, is obstructed over the
whole outline, so the top crosses the block only on TopMetal2. The signal pins
lie on Metal2 at the north and south edges and on Metal3 at the west and east
edges. VDD and VSS are the TopMetal1 straps, which run the full height of the
block. ``make lef-check`` reads the abstract and fails if a shape lies on
TopMetal2, if a pin has no shape, if one of Metal1 to TopMetal1 has no
obstruction, or if the pins and the ports of ``rake.v`` differ.
``make lef-check-case`` shows it failing on a copy with a TopMetal2
obstruction and a clock pin without its shape.

The two netlists hold the following physical cells. The flow places no tap or
decap cells.

=====================  =========  ==========  ===============
Cells                  Count      rake.v      rake_physical.v
=====================  =========  ==========  ===============
fill (sg13g2_fill_*)   74,148     left out    contained
antenna diodes         1,208      contained   contained
supply pins            VDD, VSS   left out    contained
=====================  =========  ==========  ===============

The antenna diodes stay in the timing netlist because the SPEF names their
pins. The physical netlist is meant for LVS at the top. The counts are those of
R15's views (``rake.v`` and ``rake_physical.v``).

6.2 Timing models and parasitics
--------------------------------

The corners of the models and parasitics are given in the following table.

======  ==============  ===============  =================
Corner  Standard cells  SRAMs            Capacitance scale
======  ==============  ===============  =================
slow    1.08 V, 125 C   1.08 V, 125 C    1.12
typ     1.20 V, 25 C    1.20 V, 25 C     1.00
fast    1.32 V, -40 C   1.32 V, -55 C    0.88
======  ==============  ===============  =================

Each model is written in an OpenROAD session of its own in which only that
corner's libraries and SPEF are loaded. With both corners loaded, the fast model
would carry the slow clock-to-output and hide hold misses at the top. The
functional SDC is read without its driving cells and output loads, so every
arc starts at the block's pin and the top adds its own driver and load once.
An output load set after the SPEF stays in OpenSTA's delays even after
``write_timing_model`` sets it aside, so a model written with the SDC's 10 fF
would count that load twice (up to 51.5 ps at the slow corner in R11's models,
section 8). The models contain the clock insertion delay of each clock (its
minimum and maximum clock tree path) and the setup, hold and clock-to-output
arcs through the tree. The OCV derate, the port
budgets and the output load of the SDC are not part of the models. The top
applies its own.

Some ports have no arc. These are the outputs that are held at zero, the AHB-Lite
inputs that no register reads, and ``scan_en`` and ``scan_mode``, which the
functional mode holds low. The resets have setup arcs only, because their hold
check is dropped.

The parasitics are extracted by OpenRCX, once for each corner, with the PDK's
rules. Those rules are nominal only, so the capacitance is scaled by the spread
between the PDK's maximum and minimum rule sets and the resistance stays
nominal. Sign-off applies the same scale.

6.3 Constraints
---------------

``rake_func.sdc`` and ``rake_shift.sdc`` are the two modes as OpenSTA holds
them on the routed and extracted design, each written in a session of its own.
Their port delays are numbers against the register whose clock arrival lies
nearest the mean of its clock, which the repository's SDC chooses when it is
read. The written files name that register and source no other file, so they
can be read with the netlist alone. ``make view-sdc-check`` reads each of them
in a fresh OpenSTA session on ``rake.v`` with the slow libraries and fails on
any message of the read. ``make view-sdc-check-case`` shows it failing on a copy
that names a missing register and on the repository's own ``func.sdc``, which
sources the sign-off script.

7 Power
=======

Power is measured by ``signoff`` at the typical corner (1.20 V, 25 C) on the
final netlist with typical extracted parasitics. The activity comes from a
zero-delay simulation of that netlist, so glitch power is not included. Each of
the three workloads is the bench run of its name, counted over its sustained
window from soft-bit pair P/4 to the last pair (the bench prints the window as
``power_start_ns`` and ``power_end_ns``). ``make power-runs`` measures the three
runs and ``make power`` forms the ratios from their standard-cell power, which
excludes the SRAMs. The SRAM figures rest on the kit's typical model and are
estimates. ``make power-split`` splits the sign-off power of each workload by
clock class, and ``make power-estimate`` estimates the three workloads on the
clock-tree database from gate-level activity before routing (specification,
section 11.1).

The idle power change was measured on R37, whose detailed routing missed
timing and stopped in the ECO stage (section 10.18), so its figures hold for
the clock structure and the RTL of main but not for a signed-off database. The
following table gives the sign-off tool's standard-cell power of each workload
on R37 beside R35's, in mW.

========  ===============  ==========  =====  ==========  =====
Workload  Window, us       R37 cells   Ratio  R35 cells   Ratio
========  ===============  ==========  =====  ==========  =====
workload  294.2 to 860.8   3.787       100%   4.319       100%
idle      154.6 to 301.5   0.647       17.1%  1.334       30.9%
partial   254.6 to 821.3   1.120       29.6%  1.579       36.6%
========  ===============  ==========  =====  ==========  =====

In R37 the clock network that runs at every load draws 0.295 mW, against 0.772
mW in R35, and the rest of the idle figure is mostly the combiner's two
branches (0.183 mW) and the reference timer's (0.112 mW). The record "R36 and
R37 Root cluster, feed gates and the west feed" gives the split by class. The
figures below were taken before the idle power change and describe the clock
structure that it replaced.

The figures of the R33 database are given in the following table, in mW, with
those of R15 beside them. The ratios are taken from the standard cells. R33's
figures were read from its three sign-off power runs and from the table that
``make power`` printed during its ``make signoff``. R23's standard cells drew
4.21, 1.33 and 1.64 mW, with ratios of 31.7% and 38.9%.

========  ===============  =====  ==========  =====  ==========  =====
Workload  Window, us       Total  Std. cells  Ratio  R15 cells   Ratio
========  ===============  =====  ==========  =====  ==========  =====
workload  294.2 to 860.8   4.35   4.32        100%   4.50        100%
idle      154.6 to 301.5   1.34   1.33        30.9%  1.66        37.0%
partial   254.6 to 821.3   1.58   1.58        36.6%  1.94        43.0%
========  ===============  =====  ==========  =====  ==========  =====

In R33 the clock network draws 2.47 mW of the full load, 1.10 mW in idle and
1.06 mW at partial load, against R23's 2.36, 1.10 and 1.11 mW, R17c's 2.23,
1.03 and 1.04 mW and R15's 2.65, 1.43 and 1.41 mW. The clock buffers above the
branch gates, sized from their loads since R17, account for most of the
difference to R15. The rise from R17c came with the TPC fix of R18 to R20, and
the change from R23 with the RTL of 69aff77, and neither was split further. The
shared bank adder draws 0.22 mW at full load. The SRAMs draw 0.030 mW at full
load and 0.002 mW in each of the other two runs, an estimate from the kit's
typical model. In R11 the figures were 5.01 mW at full load, 26.4% in idle and
47.3% at partial load. The earlier estimate from RTL activity (R11: 9.93, 1.37
and 3.96 mW) is explained below.

The RTL estimate mapped simulated activity onto 6% of the netlist's pins and
left the rest to the timing tool's propagation, which counts every input change
at a cell's output. That doubled the full-load figure, almost all of it in the
datapath, while the clock network agreed within 3%. With the gate-level activity
and the estimate's own libraries, parasitics and constraints, the full load
comes to 5.09 mW, so the activity accounts for the whole difference.

Partial load meets its limit of 40% since R17. Idle misses the limit of 15%. In
R11, at partial load the TPC unit drew 0.81 mW, as much as at full load,
because its branch gate was open in every cycle while any finger ran, which the
TPC gate has since changed. In R11's idle run the combiner drew 0.24 mW,
because it reads and clears the banks at every reference symbol while
``CTRL.run`` is set, with no finger assigned, and R33 keeps that behaviour
(0.28 mW in its idle run). The rest of the idle power is in parts that run
whatever the load: the ``core_clk`` root and trunk, the ``hclk`` tree and the
bus interface, the configuration registers, the reference timer and the input
register.

8 Timing model check
====================

``make liberty-check`` compares every arc of each model with the flat timing of
the routed block at the same corner. The flat figures are taken by OpenSTA on
``final.odb`` with that corner's libraries and SPEF and the functional SDC, read
as the model script reads it. The derates, the clock uncertainty and the port
delays are removed, as ``write_timing_model`` removes them, and each input is
timed from its own clock at zero delay. A setup or hold value is the data delay
less the clock latency at the register plus the register's check, taken as the
worst over all registers. A clock-to-output value is the latest arrival at the
port after the clock edge, with no load and with the SDC's 10 fF, and the model
is read at its pin capacitance plus that load. The clock tree values are the
earliest and latest clock arrival at the registers. An arc on one side that has
no counterpart on the other fails.

The tolerance is 10 ps. Both sides come from the same timer, database,
parasitics and constraints, so they differ only by rounding, by interpolation
between the load points of an output table and by the rounded pin
capacitance. 10 ps is 0.12% of the ``core_clk`` period and a fifth of the hold
uncertainty. An error of the kind the check is meant to find, such as a model
written at another corner or a load counted twice, is tens to hundreds of
picoseconds.

The results for the models that R32 wrote, which are the committed ones, on
R32's final database and the SPEF of its views are given in the following
table. They were taken by ``scripts/model_flat.tcl`` and
``scripts/check_model.py``, the commands of ``make liberty-check``, run by hand
with their outputs in another folder, so that R32's build folder was only
read.

======  ===========  ================  ============  =================  =================  ===========
Corner  Check arcs   Clock-to-output   Clock trees   Largest check      Largest output     Result
======  ===========  ================  ============  =================  =================  ===========
slow    810          724               8             +0.01 ps           -0.93 ps           pass
typ     810          724               8             -0.01 ps           -0.99 ps           pass
fast    810          724               8             +0.00 ps           -1.02 ps           pass
======  ===========  ================  ============  =================  =================  ===========

``make liberty-check-case`` shows the check failing on a copy of the slow
model whose ``rx_frame`` setup is 50 ps late, on that arc alone. The case's
commands, run in the same way on R32's slow model and flat table, failed so
again (+50.0 ps on that arc, exit status 1). In R33's ``make signoff`` the
check gave the figures of the table above, and the case failed as expected.
The models
that R11 wrote, before output loads were left out of the model script, failed
the check on 716 of the 724 clock-to-output values at the slow corner, by up to
+51.5 ps (``sb_data[3]``), and at the fast corner by up to +20.9 ps
(``scan_out[4]``), because they carried the SDC's load. In R11, the typical
model read against the slow flat timing failed by up to 1.29 ns.

The models hold one clock-to-output delay for each clock edge, the latest, so
the top times hold at the outputs with it. In R32's flat design the earliest
arrival at an output lies up to 246.3 ps before the latest at the fast corner,
386.4 ps at the typical and 635.3 ps at the slow corner (``ahb_hreadyout`` at
each, as ``scripts/check_model.py`` notes it; R23: 268.3, 410.1 and 665.4 ps
at ``ahb_hresp``; R17c: 237, 362 and 584 ps at ``ahb_hreadyout``).
Hold at the top on such outputs is therefore optimistic by up to that amount
when it is timed with the models, and it is checked with the netlist and the
SPEF instead.

9 Registers
===========

The block decodes ``ahb_haddr[11:0]``, so it takes a 4 KB window of the bus,
selected by ``ahb_hsel``. The register map and reset values are given in the
interface specification, section 2 (Registers), and the outcome of every access,
including accesses during a reset, in section 3 (Access outcomes).

10 Known limitations
====================

The committed views (LEF, SDC and Liberty) come from run R51 (section 10.18).
Run R33, one ``make signoff``
from an empty build folder in a clean clone of 13a2c65, failed ``signoff`` on
one item, the port skew of ``core_clk`` at the slow corner (section 10.7). Run
R34 reran the fixed ECO stage and every later stage on a copy of R33's build
folder and passed ``signoff`` (SIGNOFF PASS, port skew 0.376 ns at
``u_combiner/sb_data[6]``, setup +0.087 ns, hold +0.033 ns). Run R35, one
``make signoff`` from an empty build folder in a clean clone of commit
1576bcc, rebuilt every stage file and view of R34 byte for byte and ended
``signoff`` with SIGNOFF PASS (30 checks, record "R35 Closing make from an
empty build folder"), and its views were the committed ones until R39, the first
layout of the function repairs. The project's
own checks passed on R33, R34 and R35, except the power ratio check on the
idle ratio, a requirement that the level misses (section 10.1).

This document gives R32's figures from the project's scripts and R33's
sign-off figures in sections 2, 3.1, 3.2, 4, 7, 8 and 10, and R15's or an
earlier run's elsewhere, as the text says. R34 changed only the ECO stage and
what follows it. Its figures, which move the TPC port registers and the power
a little, are in the record "R32 to R34 Shared bank adder and the closing
runs", and this document gives them only for the port skew, the latest clock
arrival and the sign-off verdict (sections 1, 3.1, 3.2 and 10). R35 equals
R34 byte for byte. The figures that still name R11 are the comparisons of
section 7 and the faults of R11's own models (sections 6.2 and 8), which later
runs do not repeat. Main now carries the idle power change (section 3 and the
specification, section 11), and the figures of this document that name R32 to
R35 describe the build before it. The change has not closed timing (section
10.18). Its runs R36 and R37 are recorded in "R36 and R37 Root cluster, feed
gates and the west feed", and sections 3.1, 7 and 10.1 give R37's figures
beside R35's.

Main with the function repairs, the repair of the TPC slot names and the
stop at the next sample was laid out in run R51 (RTL of 2d51257, flow files
of bf657f2, record "R43 to R51 The hclk port registers, the TPC unit's
control in one box and the split gates' parts"), and ``signoff`` on it with
its views in the tree ended with SIGNOFF FAIL: 27 checks passed, `clocks` failed only on the two pending rows of the `hclk` port skew, under which nothing failed any more (they are removed), and `slack` (setup) and `mutants` stayed open on their pending rows; of the project's own checks, the utilization, insertion and idle-ratio checks failed (section 10.18). The committed
views are R51's, and the figures of sections 10.1, 10.5, 10.7, 10.18 and
10.19 are R51's. R41, the layout before it, and R39, the layout of the
function repairs alone, are set beside it in section 10.18.

Release 1.2 is run R35 (run commit 1576bcc, release commit 5725ce8). The
release commit adds documents alone to R35's build, and ``signoff run
--release`` judged it with SIGNOFF PASS (31 checks, R35 record, section 6).
Its known miss is the idle power ratio. Release 1.1 is run R28 (commit
33a0907), whose stage files and views equal R23's, and its known misses were
the idle power ratio and the starting utilization (R28 record, section 4).
Release 1.0 is run R15 (run commit bf3f756, release commit 9954b3b), and its
known misses were the TPC round map fault, the TPC unassignment fault
(section 10.14) and both power ratios.

The starting utilization, which R23 missed at 53.93%, was 52.94% on R32's
floorplan against 52% within 1% since the shared bank adder. The gates of the
idle power change and the flags of untouched banks add 2,239 um2 of cells at
synthesis, which puts it at 53.05% on the outline fixed at RTL freeze, 0.05
points over the window (CI's floorplan check), and its row stands in
``signoff/pending`` again. The items that stay open are described in the
subsections below, each with its figure, its run and the record that
describes it.

10.1 Idle power ratio
---------------------

The miss that stands in ``signoff/pending`` is given in the following table.
Because it is the project's own check of a requirement, ``make signoff`` ends
with status 2 from it alone.

==============  ===============================================  =============================================
Pending row     Figure                                           Effect at the top
==============  ===============================================  =============================================
``idle_ratio``  idle power 16.7% of full load against 15% in     the idle power of section 7 is above the
                R51 (0.631 of 3.788 mW, ``signoff`` power of     specification's limit
                the standard cells on the routed database);
                16.6% in R41, 15.7% in R40, 15.9% in R39,
                17.1% in R37, 30.9% in R33 to R35
==============  ===============================================  =============================================

R23 gave 31.7%. Three attempts that kept the clock structure missed the limit:
R12 (29.9%, the best figure), R14 (37.0%, with the TPC branch gate and split
branch gates) and R17 (30.7%, clock buffers above the branch gates sized from
their loads). The clock network above the branch gates, the idle case's read
timeline at the full symbol rate over six active banks and the ``hclk`` tree
draw most of it (record "P2 Idle and partial-load power of R14b"). The changes
that remained within that structure were estimated at 15.2% at best. Main
therefore carries a structural change, which removes the always-on clock
network (section 3) and keeps the reads and clears of untouched banks away
from the SRAMs. Its budget and the split of R35's power by clock class are in
the specification, section 11.1. In R37 the network that runs at every load
fell from 0.772 to 0.295 mW, and the ratio to 17.1%. R39, with the trees
kept out of the SRAM rows and the function repairs, gave 15.9% and a partial
load of 30.0% (``make power-split``, record "R38 and R39 ECO stop, clock trees
across the SRAM rows, and R39"); R39's split by class was not set beside
R37's. R40, with the slot-name repair, gave 15.7% and 29.8%, and R41 16.6% and
30.6%, where the bank adder's gate (0.027 against 0.002 mW in idle) and the
bus bridge (0.049 against 0.033 mW) gave most of the rise. R51 gave 16.7% and
31.7%: its idle power, 0.631 mW, is 0.004 mW above R39's, with the bank
adder's gate at 0.002 mW and the bus bridge at 0.028 mW, and the ratio rose
because the full load fell to 3.788 mW (R39 3.933 mW), which was not split by
class against R39's (record "R43 to R51", section 8). In R37 the combiner's two
branches and the reference timer's draw 0.295 mW in idle, twice their budget,
because their registers lie spread over the channel, the south-east corner
and the north band. Placing them compactly is the next structural step
(record "R36 and R37 Root cluster, feed gates and the west feed", section
4).

10.2 Unit placement
-------------------

The weighting unit and the estimator are not where the floorplan puts them.
In R35's detailed placement the estimator spreads over four groups, the
weighting unit over two and the TPC unit over two (``runs/r35_units.png``,
specification, section 13.1.1). R20 placed them as ``runs/r20_units.png``
shows, R21 to R23 placed them the same, and R32 and R15 placed the weighting
unit and the estimator away from their planned places as well.

Fences broke the placer, so the units are placed by the placer alone. The
trials of the record "G1 to G4: unit placement guidance on R35" found why. The
placer charges every placement blockage of the floorplan (the keep-outs around
the SRAM block and along its pin edges, and the east routing strip, 57,089 um2
in all) to each region as fixed area, whether or not it lies inside, so the
first region stopped with ``GPL-0301`` at 373.76% utilization. With the
keep-outs lifted for global placement, the timing-driven repair stopped with
``RSZ-2008`` in two trials, after 4,836 and 4,891 buffers. Without timing-driven placement the
rest of the design did not converge, and seeded initial locations did not
hold. The units are therefore still not in their planned regions, and the
flow is unchanged.

The global-placement stage holds the TPC unit's 119 control registers (every
register of ``u_tpc_unit`` but the vote's sums, set and map registers, the
drop state and the two output registers) on a grid in a box of 260 by
120 um north of the north SRAM row's west end, near the clock root, and
releases them for legalization (``flow/5_gpl.tcl``). R41 had split the unit
across the south SRAM row, and its worst paths ran inside it. In R49's
placement (``runs/r49_units.png``), whose stage figures R50 repeated and
whose files R51 took from R50, the unit's control lies in the north band west
of the middle, its sums at the west of the channel, and the estimator in the
north-east and the south-east.

10.3 Cell count
---------------

The plan of the requirements gave about 32,000 cells, and that figure is
missed. R35 has 49,738 cells at detailed placement and 55,670 routed. The
corrected planned size of about 50,000 and each unit's count are in the
specification, section 1.1.

10.4 Metal density and fill
---------------------------

The block carries no metal fill. ``signoff`` runs the kit's density rules only
with ``[decks] density``, which is off, so DRC density is not checked. A run
of the kit's density deck on R17c's GDS gave Metal1 to Metal5 at 29.8%, 16.4%,
22.9%, 14.4% and 12.0% against a minimum of 35%. A trial fill stage left 10
windows of 800 um on Metal2 and Metal3 below 25%. It lives on the branch
``fill-stage``, which is not in R20 to R23 and still carries the density
script that commit 3fb571b removed. The abstract blocks every layer that the block uses, so the top cannot
fill inside it (record "R18 to R20 TPC unassignment fix and the closing run",
section 6).

10.5 Clock insertion and the far-group rule
-------------------------------------------

The latest clock arrival depends on where the tree stage's far-group rule
splits a branch gate's registers at its 500 um threshold. In R15 two splits
fell just below the threshold and gave 2.646 ns, and in R17 they fell just
above it (record "R18 to R20 TPC unassignment fix and the closing run",
section 7). R35 gives 2.306 ns against 2.7 ns (R23 2.355 ns, section 3.1).
The new clock structure keeps the rule for copies of a unit's branch gate.

On main the latest registers are the estimator's. Its branch gate is split
into six parts, the far ones reached through 1.8 mm of repeated wire from
the root, and the near ones delayed to meet them. The tree stage sets the
delay cells below the parts on the placement estimate, on which they come
out 0.04 to 0.10 ns faster than routed, so in R50 the delayed parts stood
0.05 to 0.13 ns after the latest part without delay cells once routed, and
the insertion was 2.859 ns. Each ECO round now sets the masters of the
delay cells and of the part's buffer on the extraction (``flow/10_eco.tcl``,
``trim_split_parts``). In R51 the latest arrival is the estimator's part
without delay cells, at 2.716 ns at slow against 2.7 ns (insertion script
on the final extraction; ``hclk`` 1.649 ns), and a faster way from the
root to the estimator's far registers is what the limit still needs (record
"R43 to R51", sections 6 and 7).

10.6 Hold at the top from the timing models
-------------------------------------------

The models keep the latest clock-to-output delay of each edge, so the earliest
arrival at an output can lie up to 246 ps before it at the fast corner and
635 ps at the slow corner (R32, section 8). Hold at the top on such outputs
must be checked with the netlist and the SPEF.

10.7 Port registers of the ECO stage
------------------------------------

In R32 to R35 the TPC unit's branch clocked ``tpc_valid`` and ``tpc_down``
about 0.3 ns before the mean arrival of the port registers, and the ECO stage
delayed each of them by two cells. In R33 the second cell, a delay cell, took
``tpc_down`` to 2.211 ns, 0.502 ns past sign-off's mean of 1.709 ns over 319
port registers, against a limit of 0.5 ns, and ``clocks`` failed. In the ECO
stage's own timing it had moved from 1.557 to 2.243 ns against a mean of
1.864 ns over 311 port registers (``10_eco.log``). The stage now swaps such a
cell for a buffer, and R34 placed the two at 1.745 ns and 1.769 ns against the
stage's mean of 1.864 ns (record "R32 to R34 Shared bank adder and the closing
runs"). The stage's mean, over 311 registers, lay 0.155 ns above sign-off's,
over 319, and R35 did not trace the difference. On main the flow takes the
port registers as sign-off does, and on R35's final database it finds the
same 319. The eight registers that the stage had left out are the first
registers of the eight chains, and they explain 0.003 ns of the difference.
The rest is the difference in clock arrival between the flow's extraction and
sign-off's, 0.07 to 0.10 ns on each of those eight registers (commit 24dd42f).

The stage treats the ``hclk`` port registers alike, and takes them from
every path into the outputs, as sign-off counts them. The second stage of the
bus reset synchronizer, ``u_bus_reset/release_stage2``, runs free beside the
root and failed the ``hclk`` port skew in R39 to R41 (0.949 ns at slow in
R41). The stage delays it, with the first stage behind the same cells so
that the path between the two keeps its hold margin: in R51 both moved from
0.501 to 1.427 ns behind four cells against the stage's mean of 1.555 ns
over 63 port registers, and the ``hclk`` port skew passes at every corner.

10.8 Global-route estimate
--------------------------

The global-route estimate stays pessimistic and was not recalibrated. R32 gave
-0.823 ns at global route against -0.344 ns extracted after detailed routing,
before the ECO stage, and R23 gave -1.121 and -0.020 ns. Probe C3 found that
the estimate doubles the shortest nets and falls a third short on the longest,
and that the placement estimate's 25% capacitance factor adds to it, so no
single factor corrects it (record "C3 Global-route estimate against
extraction").

10.9 Crash of the global router
-------------------------------

OpenROAD crashed (signal 11 in the global router's net removal) when the
global-route stage removed 29 rebuffer cells after the global route in trial
R26, and again with 35 cells in trial T1 and 235 in R39 (records "R26 Area
recovery in the RTL" and "R38 and R39 ECO stop, clock trees across the SRAM
rows, and R39"). The stage now takes the chains out before the global route,
where the router holds no routes. The ECO stage, which removes buffers on a
routed database, loads the routes from the guides first, without which it
stopped with GRT-0703.

10.10 Repeat of the flow
------------------------

The flow repeats byte for byte from one build to the next at four and at eight
threads (R22, R23, R25, R28, R31, R33 against R32, and R35 against R34), so
one ``make signoff`` from an empty build folder passed ``rebuilt`` against
the views of the build before it. This was shown on one machine only. R22 and
R23 at eight threads gave byte-identical stage files and views, R25 at four
threads gave stage files byte-identical to R23's (the GDS and SPEF differ in
their date fields alone), and R35 at eight threads, from an empty folder,
gave the stage files and views of R34, whose last stages ran at four. Another
machine was not tried (records "R25 The flow at four threads" and "R35
Closing make from an empty build folder"). R50, at seven threads on another
machine than R49, repeated every stage figure that R49's logs had given, from
global placement to the third ECO round; its stage files could not be
compared with R49's, whose build folder was lost with its machine (record
"R43 to R51", section 6).

10.11 Names in the second ECO round
-----------------------------------

The ECO stage's second round numbered its SRAM input buffers and port register
delays from 0 again, and stopped on the first name that the first round had
taken (trial R26b, record "R26 Area recovery in the RTL", section 5). R22 and
R23 added none of them in the second round. The numbering now continues, and
run R28 repeated R23's build with the fixed stage (record "R28 Closing run
after the ECO numbering fix").

10.12 Mutant margin
-------------------

The ``mutants`` check has no mutant of margin. On the RTL of R35 it caught 26
of 30 against a bar of 85% (26), and 20 of 20 control mutants against 70%,
with survivors 13, 14, 23 and 24, each shown equivalent in the bench cases
document as it stood for that RTL. Survivors 13, 23 and 24 are mutants 14, 24
and 25 of the current draw, whose proofs stand (section 4.1 of that document).
The proof of survivor 14 (``smp_i[3]`` of ``rx_front`` inverted at the register
output) rested on the hold path of a load enable, which the gated sample
register of the idle power change does not have, and it left that document
with the draw of that change. The check's own proof that mutant 10 of that
draw (finger 5's track branch enable stuck at 1, at its clock gate) changes no
output did not always finish within the check's limit. It did not in one of nine runs on the
RTL before the bank adder (the first CI run of 47de6ac, 25 of 30), and it
finished in every run on the RTL of R33 to R35 (the bench checks of 69aff77,
CI of 7e26ffe and 563a4fb, R33, R34 and R35). A run in which it did not finish
would fail ``mutants``.

The draw on the RTL of the idle power change is no better. It catches 26 of 30
against the bar of 26, with survivors 10, 14, 24 and 25, each shown to change
no output in the bench cases document, section 4.1. The draw proved mutant 11
(the same fault as mutant 10 before) equivalent in two runs and set it aside
by its rule, without proof, in a third. A run in which mutant 11 is neither
proved nor set aside would give 25 of 30 and fail. The design and the draw
are unchanged for it.

The draw on main's RTL, which adds the combiner's output gate and the skip of
untouched banks, catches 25 of 30 and misses the bar (CI's ``make test`` on
837653a). Its new survivor 0, ``u_bank_4.clean`` stuck at 0, turns the skip off
for one bank and changes no output. The draw cannot show that, because its
proof cuts the SRAM instances out, and ``make formal`` proves it instead
(``bank_skip.sby``, task ``never_clean``). The miss stands in
``signoff/pending`` as a tool row, so a release cannot pass while it stands.

10.13 Proofs of the shared bank adder
-------------------------------------

The k-induction of the six banks runs every register on one clock. This
matches the gated bank clocks only because every bank register loads with its
gate open, which was read from the RTL and not proved. The three-multiplier
complex product has a written proof, and a machine miter did not finish in 20
minutes (bench cases document, section 4.6).

10.14 Cases that the bench does not play
----------------------------------------

In release 1.0, a write of ``RLS_MAP`` or ``SLOTFMT`` while a TPC round is
open can give a wrong or a missing TPC command for that slot. The fault was
found by bench cases written after the release run and is fixed in R17c,
where each round holds its map and each slot its format (interface
specification, section 2.2). A finger unassigned between its first TPC symbol
of a slot and the opening of that slot's round kept that symbol in its set's
sum up to commit 2a37577, which the specification's round membership does not
allow. The probe of the bench cases document, section 4.4, showed it on the
RTL, where such a symbol turned an up command down. Commits 6d4640e and
0d79b1e take the symbols of such a finger back out of the sum, the probe's
three cases pass on them, and the ``tpc`` run plays the case.

A finger unassigned after its round has opened keeps the symbols that it has
added, as the specification, section 9, states, and the ``tpc_leave`` run plays
that case (bench cases document, section 3.4). The model still refuses an
unassignment after which every remaining finger of the round has already ended
its field, because no latency class of the bench bounds the command of a round
that the write itself closes. Mutant 29, in the weighting unit's grant,
moves only the cycle of ``tpc_valid`` under contention, and the
``backpressure`` run catches it, because the specification bounds the TPC
latency of symbols on inactive banks (bench cases document, section 4.2).

The ``resets`` run plays the edge of the deskew window with two fingers on
bank 0, one that ends every symbol on the sample that reads it and one that
ends it a sample later. The first is summed into the read and the second is
dropped, as the specification states (section 6.2), and ``DROP_COUNT`` and
``STATUS.late`` are read against the model (bench cases document, section
4.7). The model still refuses every other contribution between six samples
before a read and two after it, so a symbol whose grant waits across the read
is not played.

10.15 Combiner clear against the stop sweep
-------------------------------------------

The last symbol that a stop still produces is read at the seventh core_clk edge
after the write that clears ``CTRL.run`` at the latest and cleared at the
eighth, and the stop sweep writes its first word at the ninth (specification,
section 12). The sweep
therefore never meets the clear of a combiner slot that began before the stop,
and every bank takes one access per cycle, as the assertion in ``deskew_bank``
requires. The clear after a jump of the read timeline (specification, section
6.3) uses the combiner's clear port, skips the read and clear cycles of every
slot and stops when ``CTRL.run`` is cleared, so it never meets a slot or a sweep.

10.16 Bus reset bench
---------------------

The bus reset bench (``tests/bus/bus_reset_tb.sv``, bench cases document,
section 3.1) covers DR-21 and is the only check that sees a bus gate enable
without its ``live`` term. It is an extra bench, which ``signoff`` runs only in
its coverage and mutant checks. Its bench check and a release run the locked
bench alone, so a release does not run the bus reset bench.

10.17 Not run or not measured
-----------------------------

The following were not run or not measured:

* the inside of the SRAM macros, which DRC and LVS take as black boxes from
  the PDK,
* the kit's extra DRC rules in the release runs, which ``signoff`` leaves out
  for a release of over 10,000 cells (the ``make signoff`` runs of R15, R17c
  and R35 checked all 862 rules without a marker),
* the power of a busy pass-through bus (section 5),
* scan capture, since no mode of the constraints times ``scan_mode`` high with
  ``scan_en`` low.

The stricter copy of the PDK's antenna deck, which counts a driver that only
a higher metal joins as no protection, was run on R17c's GDS outside
``signoff`` and wrote no marker. On R15's GDS it marked one input of the
clock-gate clone ``_67434__clone9``, at a cumulative ratio of 200.07 against
200 with no diode, which the accepted ratio of 220 for this deck let stand.
``signoff``'s own antenna check passed on both. It was not run for release 1.2.

10.18 Timing of main
---------------------

No build of main has closed timing since the idle power change, and none has
been signed off. The tree stage builds its trees without the tree builder's
obstruction handling, keeps tree buffers in their loads' region and gives a
tree whose sinks lie in two bands one buffer for each band (C12). The ECO
stage loads the global routes before its repair and keeps its own buffers,
without which it stopped with GRT-0703 (R36 to R39).

R51 is main's layout: the RTL of 2d51257 with the flow of bf657f2, built from
an empty build folder up to detailed routing as R50 (main at 48454fd) and
taken through the ECO stage of bf657f2 on a copy of that route. Its flow
holds the TPC unit's control registers in one box during global placement
(section 10.2), trims the delay cells below the split gates on the tree
stage's estimate and holds the clock cells while repairs are legalized, and
in each of its three ECO rounds sets the split gates' delay cells on the
extraction (section 10.5), delays the early port registers of both clocks
(section 10.7) and, after the first round, repairs setup by sizing and pin
swaps alone. The rounds routed to -0.111, -0.149 and -0.099 ns in the flow's
own timing, with hold +0.040 ns after the third.

Setup is the one timing item of ``signoff`` that R51 misses: -0.099 ns at
slow in ``func``, 10 of 15,787 endpoints, -0.49 ns in all. The worst path
runs from a finger's ``tpc_slot`` into ``u_tpc_unit/newest_frame``, from the
fingers in the west into the TPC unit's control box. The following table
sets R51 beside R39, the layout of the function repairs alone, and R41, the
layout before it.

==============================  ==========================  ==========================  ==========================
Item                            R39                         R41                         R51
==============================  ==========================  ==========================  ==========================
setup, ``func``, slow           -0.487 ns (TNS -26.6 ns)    -0.954 ns (TNS -98.5 ns,    -0.099 ns (TNS -0.49 ns,
                                                            320 endpoints)              10 endpoints)
hold, fast                      +0.020 ns                   +0.034 ns                   +0.023 ns
antenna                         met                         met                         met
slew at tied SRAM inputs        9 pins                      met                         met
clock slew, typical             met                         met (134 ps)                met (130 ps)
port skew, ``hclk``, slow       0.959 ns                    0.949 ns                    met (0.129 ns)
port skew, ``hclk``, typical    met                         0.605 ns                    met (0.082 ns)
insertion, slow                 2.804 ns                    2.959 ns                    2.716 ns
idle ratio                      15.9%                       16.6%                       16.7%
==============================  ==========================  ==========================  ==========================

Hold is met with +0.023 ns at fast, from ``g_finger[4]`` ``offset[8]`` to
``g_finger[0]`` ``x_state[7]``, where the ECO stage read +0.040 ns; R41 had
+0.034 ns and R50 +0.039 ns, and the loss was not traced. The idle ratio is
in section 10.1 and the insertion in section 10.5.

R50, the same flow without the ECO step of section 10.5, had -0.185 ns at
sign-off, from the pass-through input ``pt_in_data[24]`` to the enable of the
pass-through change gate, and an insertion of 2.859 ns on its ECO stage's
extraction; its ``signoff`` was stopped after ``gatesim``.

10.19 Open points of the function repairs
-----------------------------------------

The repairs of the TPC rounds, the restart, the read-timeline jump, the owed
count, the stop sweep, the slot names and the stop at the next sample pass the
locked bench, the new runs of the bench cases document (sections 3.2 to 3.7),
``make combiner-bench``, ``make long-bench``, ``make xcheck`` and ``make
formal``. The following points stay open:

* The TPC unit holds two rounds. It has 285 more flip-flops at eight fingers
  (789 against 504), and its standalone mapping grew from 58,961 to
  99,820 um2. Its paths from the weighting unit into the set sums and from
  ``running_last`` to its own gate enables were the worst of R39 to R41; in
  R51, with its control registers held in one box, the worst run from the
  fingers into that box (section 10.18).
* A finger that is unassigned and assigned again while the TPC unit still
  takes the early symbols of leaving fingers out of their sums (about 24
  cycles at eight fingers) can keep its new early symbols in the sum, which
  specification section 9 does not allow. This was found by reading the TPC
  unit and by a proof attempt on it alone (``tests/formal/tpc_free.sby``
  proves the rule only under the assumption that a finger that has left is
  not assigned again). It was not simulated at the level, and the locked
  bench, whose accesses are four samples apart, cannot play it.
* The model refuses a round whose opening finds a running finger that has
  already ended the round's slot as a gap, so no bench case plays that rule of
  specification section 9.
* Contributions granted while the jump clear runs are discarded, up to about
  520 cycles for a clear of all 512 words (specification, section 6.3). The
  model refuses a raised ``DPCH.t_ref`` or ``DESKEW.depth``, a jump back, a
  jump of 512 numbers or more and a second jump during a clear, so those were
  checked only by a simulation probe kept outside the repository. The model
  takes a change of ``DPCH.t_ref`` at the reference frame start and refuses
  writes close to it.
* With ``DPCH.t_ref`` at 0 and SF/2 frames at SF32 to SF512, one finger gave
  soft-bit pair 5 as ``ff 00`` against the model's ``00 00`` in a probe. No
  case has that setting, and the cause was not looked for.
* The folders under ``tests/cases/unassign`` do not rebuild byte for byte from
  their generator (its end event comes one sample earlier and ``samples.hex``
  is one line shorter). The probe passes with the committed files.
* The locked bench holds a class 0 TPC command to 12 + 3 x (``NUM_FINGERS`` -
  1) cycles, two cycles below the specification's bound, and at eight fingers
  and the bench's sample spacing the worst case is 34 cycles. No case reaches
  it.
* The two-round TPC unit and the jump clear were reviewed only after the RTL
  was written (design review, section 4). DR-24, a restart between two cells'
  frame starts, is settled by the membership rule of specification section 9,
  which was read in the TPC unit and not simulated. DR-25, a stop by two
  ``CTRL`` writes back to back, is settled by the stop rule of specification
  sections 3.2 and 4.1 and played by the long bench (bench cases document,
  section 3.7).
* The mutant check gives 24 of 30 against 26 (bench cases document, section
  4.1). Survivors 0, 10, 14, 28 and 29 are proved or argued there. Survivor 5,
  which needs two neighbouring slots to open on one edge and every finger to
  end the next slots as gaps in compressed mode after the first frame, is
  argued and not proved, and control survivor 103 is proved only under the
  assumption named above.
