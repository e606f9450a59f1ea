.. ----------------------------------------------------------------------------
.. c1_e1_p1_trials_on_r11.rst  Clock, ECO and power trials on R11's database
.. ----------------------------------------------------------------------------

==================================================
C1, E1 and P1: trials on R11's database
==================================================

Three trials ran on the stage files of R11 (commit f7d9f03) before R12. C1
rebuilt the clock tree and the global route from R11's placement, E1 ran the
new ECO stage on R11's routed database, and P1 measured the power of the three
workloads with the sign-off tool. None of them changed R11's files.

1 C1 Port registers on their own clock branches
================================================

R11's sign-off read core_clk port skew 0.902 ns at the slow corner:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/core_clk  fail  0.9018 ns (at most 0.5),
     u_pass_through/changed$_DFF_PN0_/CLK at 0.8055, mean 1.707;
     19 of 319 port registers over

``build_clock_root`` hung every ungated load of the clock port on
``clock_trunk``, so ``u_pass_through/changed``, ``u_rx_front/smp_valid`` and the
sample registers behind the ``rx_valid`` gate clones skipped the branch gate,
its buffer and the branch trunk. The fix finds the port registers by timing
paths from the core_clk data inputs and to the data outputs and hangs them on
two branches from the root (``clock_port_gates``, ``clock_port_flops``) with
stand-in stages of a drive-1 and a drive-16 buffer. C1 rebuilt 8_cts and 9_grt
at four threads from R11's 7_dpl. The arrivals are OpenSTA's on the clock pins
of the 319 port registers, against the mean of all core_clk clock pins, with
estimated parasitics at 8_cts and 9_grt.

The following table compares the port registers' spread, in ns from the mean.

==================  =====================  =====================  =====================
Stage               slow: mean, min, max   typ: mean, min, max    fast: mean, min, max
==================  =====================  =====================  =====================
R11 9_grt           1.929, -1.027, +0.479  1.300, -0.683, +0.336  0.930, -0.473, +0.251
R11 routed (SPEF)   1.821, -0.966, +0.476  1.174, -0.625, +0.321  0.800, -0.419, +0.229
C1 8_cts            1.837, -0.307, +0.403  1.253, -0.220, +0.282  0.908, -0.168, +0.212
C1 9_grt            1.951, -0.335, +0.502  1.314, -0.228, +0.351  0.940, -0.165, +0.262
==================  =====================  =====================  =====================

At 9_grt setup read -1.352 ns (R11 -1.523), hold -0.048 ns on a scan path
(R11 +0.012) and insertion 2.514 ns at 8_cts (R11 2.496). The late side is now
set by the combiner's soft-bit registers at the east end of its branch, at the
limit of 0.5 ns. A variant with the bank-gate load limit at 20 fF in place of
22 fF brought the stage-one clock slew from 182 to 168 ps (estimated) but cost
0.18 ns of setup and 0.1 ns of insertion, and was dropped. The stage-one slew
comes from gate clones that legalization moved 40 to 80 um from their sinks,
which is not fixed.

The gate-enable class (setup checks at the GATE pins of the clock gates) is
now reported by every stage from 8_cts on. In C1 its worst slack was +0.358 ns
at 8_cts and -0.017 ns at 9_grt (5 failing, ``u_ref_timer/hc[0]`` to one bank
gate's clones). R11's sign-off had it at +0.137 ns (``pt_in_data[31]`` to
``u_gate_pass_one``), where a 0.65 ns hold delay on the input net lies on the
gate enable's path too.

2 P1 Power of the three workloads by the sign-off tool
======================================================

The project's script gave the workload 9.933 mW on R11 and the sign-off tool
4.814 mW. P1 measured workload, idle and partial with ``signoff run --only
power -D power_run=RUN``, each over the bench's sustained window (soft-bit pair
P/4 to the last pair), typical corner, signoff's own extraction.

The following table gives the results in mW.

========  ========  =========  =======  =====  ==========  =============  =====  =====
Run       Internal  Switching  Leakage  Clock  Sequential  Combinational  SRAM   Cells
========  ========  =========  =======  =====  ==========  =============  =====  =====
workload  3.063     1.962      0.013    3.147  0.883       0.978          0.029  5.008
idle      0.817     0.497      0.013    1.098  0.173       0.054          0.002  1.325
partial   1.479     0.880      0.013    1.852  0.310       0.208          0.002  2.371
========  ========  =========  =======  =====  ==========  =============  =====  =====

Idle is 26.4% of full load (limit 15%) and partial 47.3% (limit 40%). The
factor of two came from the project's script: only 10,104 of 181,017 pins
carried simulated activity there, and OpenSTA propagated the rest, counting
every input change at a cell's output. The clock group agreed within 2%
(3.218 against 3.147 mW), while sequential plus combinational read 6.72
against 1.86 mW. The project's power session with the sign-off tool's activity
gives 5.121 mW, so the activity is the whole difference. The ratios are now
taken from the sign-off tool's power.

By unit, the TPC unit draws 0.815 mW at full load and 0.810 mW at partial
load, because its branch gate is open in every cycle while any finger runs,
and the combiner draws 0.243 mW in idle, because it reads and clears the banks
at every reference symbol with no finger assigned. The clock root and trunk
(0.39 mW), the hclk tree (0.15), the bus interface (0.22) and the
configuration registers (0.18) run at any load.

3 E1 ECO stage on extracted parasitics
======================================

R11's ECO stage added antenna diodes only, so no stage repaired timing on
extracted parasitics: setup read -0.026 ns after the tree, -1.523 ns at global
route and -0.913 ns at sign-off. The new 10_eco stage reads the SPEF of the
routed database at the slow and fast corners, repairs slew, capacitance and
fanout, then setup (margin 0.02 ns) and hold (margin 0.04 ns), adds the
antenna diodes that detailed routing asked for, routes every changed net again
with the incremental global route and detailed routing, and extracts once more
to report the result. E1 ran it at three threads on R11's 10_drt database.

The resizer first stopped with RSZ-0074 (a net's tree could not be built from
the global routes) whenever the routed database or the global route was the
estimate of changed nets, on a net that no repair had touched. With
``est::set_parasitics_src placement`` the nets it changes are estimated from
their placement, and every other net keeps its extracted parasitics.

The following table gives the figures of the flow's own timing session.

==========================  =============  ===========
Step                        Setup, slow    Hold, fast
==========================  =============  ===========
before, R11 10_drt SPEF     -1.098 ns      +0.017 ns
after repair                +0.024 ns      +0.041 ns
after rerouting, extracted  +0.076 ns      +0.031 ns
==========================  =============  ===========

Repair resized 13 cells and added one buffer for 14 slew violations (among
them the 321 fF pin of R11's ``electrical`` miss, whose buffer lay on the
worst path), resized 3 cells and swapped pins once for 9 setup endpoints, and
added 5 hold buffers. 142 nets were routed again; detailed routing went from
691 violations to 0 in four iterations, and the antenna check found 0 nets.
The stage then stopped while writing its layout summary, which needs the scan
chain file that the trial folder did not hold; a stage of the flow has it.

The flow's session read -1.098 ns on R11's routed database where sign-off read
-0.913 ns on the final one (with the same extraction), so the two timers
differ by up to 0.19 ns on that path; R12 compares the stage's last figure
with sign-off's.
