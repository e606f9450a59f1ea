.. ----------------------------------------------------------------------------
.. r09_r11_full_pass.rst  First full passes to GDS and sign-off
.. ----------------------------------------------------------------------------

==============================================
R09 to R11 First full passes to sign-off
==============================================

1 R09 routing
=============

R09 built the frozen RTL of 19687ba with the flow of 04daa8e from a clean
floorplan through fill, the GDS and the hand-off views, and then ran
``make signoff`` (the full ``signoff`` run in both modes and the project's own
checks on the routed design).

R08's detailed route had stalled at 1,542 violations after twelve iterations,
most of them Metal4 shorts and TopMetal1 spacing. Two causes were found. The
floorplan made TopMetal1 tracks at a pitch of 2.28 um, while the LEF gives
3.28 um for a width and spacing of 1.64 um, so neighbouring tracks could not
both be used and global route counted 44% too much room on the only vertical
layer over the SRAMs. The lowered layer adjustments of R08 (0.45, 0.30 and
0.05) had also packed Metal4 and Metal5 tighter than R07's. The tracks now
follow the LEF, the adjustments are back to 0.50, 0.35 and 0.10, and the
strip between the SRAM block and the east core edge holds no cells beside the
two SRAM rows, which removed the overflow at its south end that had lowered
the adjustments.

The first iteration's table shows the TopMetal1 errors gone (R08, then R09)::

    R08  Short   0  100 4109  44 1789  1 312  7 712  34 541
    R09  Short   0   99 3403  63 1763  2 155  3 747   7  91

The route then converged in seven iterations::

    [INFO DRT-0199]   Number of violations = 16541.
    [INFO DRT-0199]   Number of violations = 5127.
    [INFO DRT-0199]   Number of violations = 4669.
    [INFO DRT-0199]   Number of violations = 104.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

The table below gives R09's figures by stage. Setup is at the slow corner,
hold at the fast corner.

=================================  ==========================================
Item                               R09
=================================  ==========================================
cells after detailed placement     49,088
setup after the tree               +0.059 ns (placement estimate)
hold after the tree                -0.097 ns
core_clk insertion after the tree  up to 2.707 ns (placement estimate)
global route                       no overflow, 4,265,172 um
setup at global route              -0.803 ns, TNS -126.390 ns (estimate)
hold at global route               +0.037 ns
detailed route                     0 violations after 7 iterations, 30 min
antenna check after routing        19 nets (27 pins)
ECO (diodes, rerouted nets)        27 diodes on 19 nets, 0 violations, 0 antennas
setup, flow extraction (slow)      -2.072 ns, TNS -203.389 ns
hold, flow extraction (fast)       -0.011 ns
design area after fill             1,326,807 um2, 64% of the core
=================================  ==========================================

2 R09 sign-off
==============

``signoff run signoff/rake.toml`` ran in full on R09's final database and GDS
(about 55 minutes at eight jobs, most of it DRC). The verdict line was::

    SIGNOFF FAIL rake (not signed off): 25 passed; failed: clocks, electrical;
    open: gatesim, slack; not applicable: frozen, rebuilt, levels, faults, record

The failing items, in the tool's own words::

    fail setup/func/slow_1p08V_125C: -2.0179 ns (at least 0),
         g_finger[1].u_finger/dreq$_DFF_PN0_/Q to u_gate_weight_unit/u_icg/GATE;
         332 of 13297 endpoints miss, by 145.7 ns in all
    fail setup/shift/slow_1p08V_125C: -0.59735 ns (at least 0),
         u_ahb_bridge/haddr_held[4]$_DFF_P_/Q to _67988__clone5/GATE; 29 of 13295 endpoints miss
    fail slew/func/slow_1p08V_125C: 41 pins over; worst _65554_/A 3.614 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst place24034/X 386.3 fF (at most 300)
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.81435 ns (at most 0.5),
         u_rx_front/smp_valid$_DFF_PN0_/CLK at 0.9688, mean 1.783; 137 of 319 port registers over
    fail slew/func/typ_1p20V_25C: 197.34 ps (at most 150), u_cfg_regs/core_alive$_DFF_PN0_/CLK;
         130 of 5669 pins over
    fail synth/test=workload: fails from seed1, seed3, ones: ... hresetn low for 14.8 ns:
         hreadyout 0 hresp 0, expected 1 and 0

The shift-mode hold misses of R07 are gone (hold +0.028 ns at the fast corner
in both modes), as are R07's shift recovery misses. The project's own checks
ran on the routed design after the sign-off run. The power check first stopped
on the fill cells, which its netlist listing left out::

    ERROR instance FILLER_6_176 of the power report is not in the database listing
    FAIL power_ratio: the check could not run

The listing now names every instance, and the check was run again on the same
database. The table below gives the sign-off and own-check figures of R09.

=====================================  ===========================================
Item                                   R09
=====================================  ===========================================
setup, slow, func (signoff)            -2.018 ns, 332 endpoints, TNS -145.7 ns
setup, slow, shift (signoff)           -0.597 ns, 29 endpoints
hold, fast (signoff)                   +0.028 ns
DRC, LVS, antenna (signoff)            0 markers of 862 rules, clean, 0
IR drop (signoff, ideal supplies)      0.036% on VDD and on VSS
power (signoff, workload, typical)     5.407 mW
placed cells, cell area (signoff)      53,909 with antenna cells, 848,488 um2
utilization (own check)                51.98% at the floorplan, 63.78% routed
scan chains (own check)                707 to 708 flip-flops, 0 mismatches
core_clk insertion (own check)         0.940 to 2.936 ns (slow SPEF), FAIL
gating share (own check)               99.59%
power (own check, typical SPEF)        workload 9.995, idle 1.587, partial 4.313 mW
power ratios (own check)               idle 15.9%, partial 43.2%, FAIL
cells as placed (own check)            49,088, 153% of the plan
=====================================  ===========================================

The two workload figures come from different activity. ``signoff`` takes its
own simulation of the workload without cell delays, and the project's script
maps the RTL simulation onto the netlist and propagates the rest. The cause of
the factor of almost two between them was not traced, and neither is a
measured figure.

3 Causes of the R09 misses
==========================

The worst setup paths end at clock gate enables, and their drivers see far
more load than repair assumed. On the worst one a finger's ``dreq`` register
drives 0.248 pF at a slew of 1.27 ns, and a ``nor3_1`` further on drives
0.157 pF at 3.03 ns, on the way to the weighting unit's branch gate beside the
root::

    6    0.248    1.266    1.290    2.701 v g_finger[1].u_finger/dreq$_DFF_PN0_/Q
    1    0.054    0.301    1.357    4.058 v hold26587/X (sg13g2_dlygate4sd3_1)
    1    0.157    3.029    2.425    6.976 ^ _63005_/Y (sg13g2_nor3_1)
    1    0.118    1.933    2.643    9.620 v _63009_/Y (sg13g2_nand3_1)
                                    -2.072   slack (VIOLATED)

Over a sample of 1,258 nets, the flow's slow-corner extraction gave 1.23 times
the placement estimate's wire capacitance, and 1.33 times on nets above 50 fF.
Repair had sized these drivers for the estimate, and Liberty's own limit of
2.5 ns let slews of over 1 ns stand. The same nets give the electrical misses.

4 R10
=====

R10 built the RTL and flow of 43704f8 through the same stages. It carries
four changes, each made for a line of R08's or R09's reports:

- the bridge's late window flag is masked by the synchronized reset, for
  ``gatesim`` (commit d29fc69);
- stage one of the pass-through hangs on a branch gate of its own, and each
  finger's tracking branch opens only on samples, chip strobes and hand-off
  requests, for the power ratios (5843989);
- the finger's frame start, offset fold and SF/2 select, the estimator's check
  pick and the TPC unit's set select are restructured for logic depth, each
  proved equal to 19687ba by Yosys induction (e3b1552);
- the flow's signal wire capacitance is scaled by 1.25 after R09's extraction,
  every stage repairs to a slew of 1 ns, and global route first removes chains
  of rebuffer cells (43704f8).

The tree stage's repair left 29 drive-1 buffers in series (3 ns) on the enable
from ``pt_in_data`` to a stage-one group gate, and global route removed 170
such cells. The new stage-one gate is a branch gate and so stands beside the
root, 1.5 mm from the input pins that form its enable. That path leads setup
at global route::

    Startpoint: pt_in_data[49] (input port clocked by core_clk)
    Endpoint: u_gate_pass_one/u_icg
        9 x sg13g2_buf_16 along the wire to the gate beside the root
                                    -2.036   slack (VIOLATED)

The table below compares R09 and R10 by stage. Setup is at the slow corner,
hold at the fast corner. R10's estimates are 25% heavier than R09's.

=================================  ======================  ======================
Item                               R09                     R10
=================================  ======================  ======================
cells after detailed placement     49,088                  50,064
setup after the tree               +0.059 ns               -1.049 ns
hold after the tree                -0.097 ns               +0.014 ns
core_clk insertion after the tree  up to 2.707 ns          up to 2.502 ns
global route                       no overflow             no overflow
setup at global route              -0.803 ns, TNS -126.4   -2.036 ns, TNS -285.9
hold at global route               +0.037 ns               -0.182 ns
detailed route                     0 after 7 iterations    0 after 14 iterations
setup, flow extraction (slow)      -2.072 ns, TNS -203.4   -1.027 ns, TNS -24.6
setup, slow, func (signoff)        -2.018 ns, 332 ends     -0.894 ns, 52 ends
setup, slow, shift (signoff)       -0.597 ns, 29 ends      met
hold (signoff)                     +0.028 ns               -0.115 ns, 1 endpoint
electrical (signoff)               41 slew, 5 cap pins     pass
clock port skew, slow (signoff)    0.814 ns, 137 ports     0.943 ns, 19 ports
clock slew, typical (signoff)      197 ps, 130 pins        171 ps, 115 pins
gatesim (signoff)                  0 of 22                 22 of 22
core_clk insertion (own check)     2.936 ns                2.695 ns
idle, partial (own check)          15.9%, 43.2%            12.9%, 39.1%
cells as placed (own check)        49,088                  50,064
=================================  ======================  ======================

R10's ``signoff`` verdict, with the pending list of R09's start::

    SIGNOFF FAIL rake (not signed off): 25 passed; failed: gatesim, clocks;
    open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

``gatesim`` failed only on its stale pending row (``nothing fails under the
pending row rake:gatesim: remove the row``), and ``clocks`` was not yet listed.
R10 ran in its own checkout, so ``lock`` found no locked files to compare.
The single hold miss runs from an SRAM read register to a scan input,
``u_bank_2/rdata[8]`` to ``u_weight_unit/tpc_sum[15]`` SCD (-0.115 ns at the
fast corner). The global-route stage repaired slew after its hold repair, and
that order is the likely cause; it was not traced further. The weighting
unit's operand select now leads setup::

    fail setup/func/slow_1p08V_125C: -0.89362 ns (at least 0),
         u_weight_unit/prod_valid$_DFFE_PN0P_/Q to u_weight_unit/op_h_i[11]$_DFF_P_/D;
         52 of 13434 endpoints miss, by 15.88 ns in all

5 R11
=====

R11 (f7d9f03) moves the stage-one gate of the pass-through from beside the
root to the centroid of its loads at the west input pins. Its clock comes from
a buffer of its own beside the root, through the repeaters that the flow puts
every 400 um along that wire, so the enable no longer crosses the die. The
bank gate clones are also split down to an estimated 22 fF instead of 30 fF,
for R09's clock slews. R11 started from R10's placed database, whose inputs
are unchanged, and was judged at global route before it was routed.

=================================  ======================  ======================
Item                               R10                     R11
=================================  ======================  ======================
setup after the tree               -1.049 ns               -0.026 ns
hold after the tree                +0.014 ns               +0.040 ns
core_clk insertion after the tree  up to 2.502 ns          up to 2.496 ns
global route                       no overflow             no overflow
setup at global route              -2.036 ns, TNS -285.9   -1.523 ns, TNS -280.6
hold at global route               -0.182 ns               +0.012 ns
detailed route                     0 after 14 iterations   0 after 6 iterations
setup, flow extraction (slow)      -1.027 ns, TNS -24.6    -1.098 ns, TNS -19.3
setup, slow, func (signoff)        -0.894 ns, 52 ends      -0.913 ns, 41 ends
hold (signoff)                     -0.115 ns, 1 endpoint   +0.043 ns
electrical (signoff)               pass                    1 pin at 321 fF
clock port skew, slow (signoff)    0.943 ns, 19 ports      0.902 ns, 19 ports
clock slew, typical (signoff)      171 ps, 115 pins        153 ps, 4 pins
core_clk insertion (own check)     2.695 ns                2.645 ns
idle, partial (own check)          12.9%, 39.1%            13.8%, 39.9%
=================================  ======================  ======================

At global route R11's worst paths are the estimator's ``fresh`` to
``level_signal`` squares and the weighting unit's operand select, whose logic
was not changed.

R11's ``signoff`` verdict was::

    SIGNOFF FAIL rake (not signed off): 24 passed; failed: gatesim;
    open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
    levels, faults, record

``gatesim`` passed all 22 runs and failed only on the pending row of R09's
miss, which has been removed, and ``lock`` found no locked files from R11's own
checkout. The own checks all passed on R11's routed design, the power ratios
narrowly (idle 13.8%, partial 39.9%). R11 is the run that the README reports.
The leading setup miss and the port skew are open::

    fail setup/func/slow_1p08V_125C: -0.9128 ns (at least 0),
         u_weight_unit/op_valid$_DFF_PN0_/Q to u_weight_unit/op_h_i[11]$_DFF_P_/D;
         41 of 13829 endpoints miss, by 10.12 ns in all
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.9018 ns (at most 0.5),
         u_pass_through/changed$_DFF_PN0_/CLK at 0.8055, mean 1.707; 19 of 319 port registers over

Not run in these passes: the stricter antenna deck over the SRAM pins, a timing
repair on extracted parasitics, and a picture of congestion, since global
route had no overflow in any of them.
