.. ----------------------------------------------------------------------------
.. r17_closure.rst  Runs R17 and R17c, round map RTL and the C2 tree
.. ----------------------------------------------------------------------------

=====================================================
R17 Round map RTL and the C2 tree from an empty build
=====================================================

R17 is the third attempt at the power ratios, with the TPC round map fault
fixed on the way. It built main from an empty build folder in a clean clone,
with eight threads, and R17c repeated its ECO stage and everything after it
on a copy of that build folder once the ECO stage had been fixed for the two
misses that R17's sign-off found.

1 Changes
=========

R17 carries three changes over release 1.0 (R15).

* TPC unit. A round now takes ``RLS_MAP`` at the edge that adds its first
  weighted TPC symbol, or at its opening edge when none came before, and
  holds it to the close, so every symbol of the round and the vote use one
  map (specification, section 9, and interface specification, section 2.2).
  The copy is 18 flip-flops and one flag, in place of the per-cell sums of
  a51e380. Every DPCH slot of a finger keeps ``tpc_first`` and ``tpc_len``
  from its first chip, as in a51e380. The ``tpc`` run, which failed on the
  RTL of release 1.0, passes.
* Clock tree. The buffers between the clock port and the first gates are
  sized from their loads (set A of the P2 record, run C2).
* Tree stage. A part of a split branch gate with fewer than eight registers
  joins the nearest larger part (see section 2).

Synthesis gave 40,585 cells against R15's 40,589 (flip-flops 5,880 to 6,035,
clock gates 294 to 303), and utilization at the floorplan rose from 52.44% to
52.77%, inside the window of 51% to 53%.

2 Course of the run
===================

The first tree stage stopped at the root's fanout check.

.. code-block:: text

   Branch gate u_gate_chan_est/u_icg split into 6 parts (sinks at um): 253 at (781, 211),
     42 at (774, 724), 28 at (1383, 148), 16 at (1094, 910), 1 at (1371, 552), 128 at (1554, 999)
   Clock root: 16 finger and 25 unit gates beside the root, 6 group buffers, 1 at their loads
   Error: 8_cts.tcl, 18 clock root drives 9 buffers, over the fanout limit of 8

The new RTL moved the placement, and one estimator register stood 416 um from
the nearest part of its branch, so it got a gate of its own and 41 gates
needed a sixth group buffer. The tree stage now merges parts of fewer than
eight registers into the nearest larger part (b5c0605), which gave 40 gates
on five group buffers. The make was started again on the same build folder,
and stages 1 to 7 kept their results.

The flow then ran to the views in 70 minutes. The views were committed with
``make views-commit`` (7b5d2e6), and ``make signoff SIGNOFF_ARGS=--record``
ran on the merged commit 5838009.

3 Stage figures
===============

The following table gives the figures of each stage of R17, and of R17c's
two ECO rounds.

============  ==================  ============  ==========================================
Stage         Setup slow (TNS)    Hold fast     Note
============  ==================  ============  ==========================================
8_cts         +0.388 (0.000)      +0.040        insertion 0.853 to 2.156 ns at slow
9_grt         -0.790 (-201.920)   +0.039        no overflow, Metal3 56.9% used
10_drt        see 10_eco          see 10_eco    0 routing violations
10_eco        +0.184 before       +0.017        R17: routed +0.186, hold +0.036
10_eco2       +0.186 before       +0.036        R17: routed +0.186, hold +0.040
R17c 10_eco   +0.184 before       +0.017        routed +0.168, hold +0.036
R17c 10_eco2  +0.168 before       +0.036        routed +0.168, hold +0.039
============  ==================  ============  ==========================================

Setup at global route (-0.790 ns) lay close to R14's (-0.812 ns) and better
than R16's (-1.343 ns), whose per-cell vote led. Its worst path ran from the
sample register ``u_rx_front/smp_i[5]`` into the despreader of finger 6. On
the extraction after detailed routing every path met timing by 0.184 ns, so
the ECO stage repaired hold, the SRAM inputs and the two TPC output registers
only.

.. code-block:: text

   R17c 10_eco
   before: setup slow 0.184 ns (0.000), hold fast 0.017 ns (0.000)
   SRAM input buffers: 2
     u_bank_3/u_sram/A_DOUT[15]: 60.7 fF
     u_bank_3/u_sram/A_DOUT[14]: 64.1 fF
   SRAM output buffers: 2
     _67161__clone3: 0.249 ns at slow, 2 of 4 sinks to _67161__clone3_slew_clone0
   Bank gates split for clock slew: 1
   Port registers: 311 clock pins, mean arrival 1.855 ns at slow
     u_tpc_unit/tpc_down$_DFF_PN0_/CLK: 1.397 to 2.088 ns with 2 cells
     u_tpc_unit/tpc_valid$_DFF_PN0_/CLK: 1.397 to 2.072 ns with 2 cells
   routed: setup slow 0.168 ns (0.000), hold fast 0.036 ns (0.000)

4 Sign-off of R17
=================

``signoff`` ended R17 with SIGNOFF FAIL, 28 checks passed and two failed.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 202 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank_3/u_sram/A_DOUT[14] 64.04 fF (at most 64)
   FAIL  clocks       14 of 16 items passed, 362 s
           fail slew/func/typ_1p20V_25C: 152.76 ps (at most 150), u_pass_through/stage_one[108]$_DFF_PN0_/CLK; 4 of 6041 pins over

Both came through the ECO stage, whose repair estimates every net from its
placement. The SRAM output drove its read register 211 um away, 60 fF of it
wire on the extraction. The four clock pins are the sinks of one bank gate
clone, ``_67161__clone3``, which the tree stage placed at their middle and
legalization then moved 40 to 75 um east, because the row of pass-through
stage-one registers at the west pins is full (100% of the area there). The
drive 1 gate then saw 37.6 fF, of which 26.8 fF is wire.

The ECO stage now judges both on the extraction that it reads. An SRAM output
above 90% of its 64 fF limit gets a drive 4 buffer beside its pin, and a bank
gate whose registers see more than 0.225 ns of slew at the slow corner (about
138 ps at the typical corner, by this net's ratio of 1.63) gets a clone for
the half of its registers farthest from it (82c024b). On R17's database the
new steps found the two SRAM outputs and the one gate, and no other gate above
0.218 ns.

The rest of R17's ``make signoff`` ran to its end. Its power check gave idle
30.7% and partial load 38.2% (section 6).

5 R17c
======

R17c is a copy of R17's build folder, in a clean clone at 82c024b, from which
make reran the two ECO rounds, the final stage, the GDS and the views. Stages
up to detailed routing are R17's. The views were committed (114474c) and
``make signoff SIGNOFF_ARGS=--record`` ran on that commit.

``signoff`` ended with **SIGNOFF PASS** in 56 minutes: 30 checks passed,
and frozen, levels, faults and record were not applicable.
``runs/signoff.csv`` was recorded from it (9ee56a5). The following table gives
the timing figures.

=====  ======================  ==============  =============
Mode   Corner                  Setup (ns)      Hold (ns)
=====  ======================  ==============  =============
func   slow (1.08 V, 125 C)    +0.168          +0.105
func   typical                 +2.020          +0.061
func   fast                    +2.944          +0.035
shift  slow                    +1.601          +0.105
shift  typical                 +4.237          +0.061
shift  fast                    +5.669          +0.035
=====  ======================  ==============  =============

The worst setup path runs from ``u_chan_est/fresh_i[12]`` to
``u_chan_est/square_low_i[17]``, and the worst hold path from
``pt_in_data[34]`` to ``u_pass_through/stage_one[34]``. Setup equals the ECO
stage's figure within 1 ps, and hold lies 4 ps below it. The core_clk port
skew is 0.413 ns at the slow corner (``u_tpc_unit/tpc_down`` at 2.039 ns
against a mean of 1.626 ns), and the hclk port skew 0.220 ns. The worst
clock pin slew is 132 ps at the typical corner
(``u_pass_through/stage_one[50]``), and the worst SRAM output load 44.86 fF
(``u_bank_3`` ``A_DOUT[9]``). Further figures: 55,156 placed cells,
utilization 66.11%, DRC 0 markers over 862 rules, LVS clean, static IR drop
0.026%, power of the sustained workload 4.104 mW (clock 2.228 mW), mutants
26 of 30 and 20 of 20, coverage 99.8% of lines and 98.7% of branches,
gate-level simulation 24 of 24, bench 16 of 16.

The following table compares R17c with R15, the release run. The ``tpc``
run's mid-run writes of ``RLS_MAP`` and ``SLOTFMT`` were added after R15 and
fail on its RTL.

==============================  ===========  ===========
Figure                          R15          R17c
==============================  ===========  ===========
setup, func slow                +0.084 ns    +0.168 ns
hold, fast                      +0.042 ns    +0.035 ns
core_clk insertion, slow        2.646 ns     2.141 ns
core_clk port skew, slow        0.443 ns     0.413 ns
clock pin slew, typical         146 ps       132 ps
placed cells                    55,505       55,156
utilization, floorplan/routed   52.44/65.90  52.77/66.11
workload power                  4.529 mW     4.104 mW
mid-run writes of the tpc run   fail         pass
==============================  ===========  ===========

6 Power
=======

``signoff`` power of each workload on the final netlist with extracted
parasitics gave the following figures for the standard cells (total less the
SRAMs).

========  ===============  ===========  ==========  ======  ======  =====
Workload  Window, us       Total (mW)   Cells (mW)  Clock   Ratio   Limit
========  ===============  ===========  ==========  ======  ======  =====
workload  294.2 to 860.8   4.104        4.075       2.228   100%
idle      154.6 to 301.5   1.255        1.253       1.026   30.7%   15%
partial   254.6 to 821.3   1.560        1.558       1.036   38.2%   40%
========  ===============  ===========  ==========  ======  ======  =====

R17's figures differ from these by at most 1 uW (workload 4.074 mW, idle
1.252 mW, partial 1.558 mW of the standard cells).
Against R15, full load fell by 0.43 mW and idle by 0.41 mW, almost all of it
clock power (2.652 to 2.228 mW at full load, 1.432 to 1.026 mW in idle).

The power script splits each workload by unit, clock buffers included with
the unit that they clock. The following table gives the eight largest units
in idle, in mW, which together draw 0.97 of its 1.25 mW.

========================  ========  =====  =======
Unit                      Workload  Idle   Partial
========================  ========  =====  =======
``u_combiner``            0.328     0.248  0.015
``u_ahb_bridge`` (hclk)   0.142     0.142  0.142
``u_ref_timer``           0.134     0.133  0.127
``u_rx_front``            0.125     0.125  0.125
finger branch gates       0.097     0.092  0.095
``u_gate_pass_one``       0.083     0.083  0.083
``u_pass_through``        0.075     0.074  0.074
``u_cfg_regs``            0.070     0.070  0.070
========================  ========  =====  =======

Partial load meets its limit, as C2 projected (37.5%). Idle misses at about
31%, which also equals the projection of set A. This is the third attempt
at the idle ratio, after R12 (29.9%, the sign-off power of every workload)
and R14 (37.0%, the TPC branch gate and split branch gates), so the ratio
stays listed with its best figure and what limits it. The combiner, which
reads and clears six active banks at the full symbol rate with no finger
assigned, draws a fifth of idle power, and the bus bridge on hclk, the
reference timer, the input register and the pass-through stage-one gate and
registers run at the same power under every load. With the clock network
above the branch gates, these make up most of idle power (P2 record for
R14b). The
changes of sets B to F of P2 need RTL gating above the finger groups, a
coarse hclk gate, a read timeline that skips empty banks and a new clock
root, and are estimated to reach 15.2% at best, within 11.7% to 19.9%.

7 Other checks
==============

The project's own checks ran in R17c's ``make signoff``. The four-state check
passed, scan shift flushed eight chains of 754 or 755 flip-flops without a
mismatch in 851 cycles, the cell count was 49,945 at detailed placement,
utilization 52.77% at the floorplan and 66.11% routed, and gating share
99.62%. Each of these checks failed on its bad case as it should. The
insertion check gave the following figures, the slow corner in the make and
the typical and fast corners in runs of their own on the views' SPEF of each
corner.

=======  ==================  ==============
Corner   core_clk latest     hclk latest
=======  ==================  ==============
slow     2.141 ns            0.778 ns
typical  1.351 ns            0.480 ns
fast     0.907 ns            0.306 ns
=======  ==================  ==============

The LEF and SDC checks of the views and the timing-model check passed, each
with its bad case failing as it should. The timing models lie within 1.08 ps
of flat timing at every corner. The latest clock-to-output less the earliest
in the flat design is at most 584 ps at slow, 362 ps at typical and 237 ps at
fast (``ahb_hreadyout``). The make ended with status 1 only because the power
check failed on the idle ratio.

The stricter copy of the kit's antenna deck (the closing notes' edit) wrote no
marker on R17's GDS (22 minutes) or on R17c's GDS (28 minutes).

8 Not run
=========

R17c is not one make from an empty build folder: its stages up to detailed
routing come from R17's, which did start empty. The tree stage and the ECO
stage were both fixed in the flow's scripts, so a clean make of 114474c runs
the same scripts, although detailed routing does not repeat its wires exactly
(R15 record). Such a run has not been made yet. DRC density was not checked.
