.. ----------------------------------------------------------------------------
.. r26_area_recovery.rst  Record of trial R26, area recovery in the RTL
.. ----------------------------------------------------------------------------

=======================================
R26 Area recovery in the RTL
=======================================

R26 is the second attempt at the starting-utilization miss (53.93% against
52% within 1%), after the mapping trial R24. It takes two of the area
recoveries that the specification, section 1.1, lists, as a post-freeze RTL
change on branch ``bank-adder``, which is not merged.

1 Change
========

- The six deskew banks share one saturating adder for their
  read-modify-writes. A new module, ``bank_adder``, keeps the address and the
  contribution in a read stage and a write stage, selects the registered read
  data of the bank that writes, and sends the sum and the address to every
  bank. Each bank keeps its read-modify-write flags and its read data
  registers (b30ead3).
- The weighting unit forms y conj(h) from three products, h_I (y_I + y_Q),
  y_I (h_I + h_Q) and y_Q (h_Q - h_I), with the three sums formed in the
  operand stage (b30ead3).
- After the design review below, the shared adder runs on the weighting
  branch clock instead of the free core clock (3e8fc67).

2 Synthesis and bench
=====================

The following table compares synthesis of the branch with R23's. The areas
include the six SRAMs (478,319 um2).

==============================  ==============  ==============
Figure                          R23             b30ead3
==============================  ==============  ==============
area at synthesis (um2)         1,121,879       1,101,312
flip-flops                      6,265           6,108
cells at synthesis              41,849          40,728
utilization at the floorplan    53.93%          52.94%
==============================  ==============  ==============

The bank sharing alone gave 1,104,934 um2 (53.12%), the three products a
further 3,622 um2. ``signoff run --only design,bench,mutants,coverage`` on
b30ead3 passed ``design``, all 16 items of ``bench`` and ``coverage``, and
failed ``mutants``:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 509 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 13 (all): rtl/bank_adder.sv:70: u_bank_adder.g_component[1].total[5]
                 stuck at 0 in 'total > 17'sd32767', in the logic of u_bank_0.rmw_sum

The draw takes each mutant from its expression's own text, so the new module
brought a new mutant 13, while 14, 23, 24 and 29 are R23's survivors 13, 23,
24 and 29. Mutant 13 changes no output. The comparison ``total > 32767``
on a 17-bit signed total is true exactly when bit 16 is clear and bit 15 is
set, so bit 5 plays no part in it. The draw's own proof did not finish, and
the same run with ``patience`` raised from 3 to 10 in a copy of the
configuration gave the same result. With R23's other three equivalent
survivors and mutant 29, which only moves ``tpc_valid`` within the bound of
the specification, no better test can catch a fifth mutant, so the branch
would turn ``signoff``'s PASS into a FAIL.

3 Design review
===============

The change was reviewed against the requirements and the specification by a
review that had no part in it. It found no fault in the bank schedule (a
contribution reads at edge g + 4 and writes at g + 6 after its grant in
cycle g, and back-to-back grants on other banks move through the two stages
without overwriting them), in the reset of the new registers or in the
arithmetic (every true sum stays below 2^25 in magnitude, and 201,764
simulated vectors agreed with the four-product form). It found:

- the shared adder on the free core clock contradicts the gating plan
  (specification, section 11), stretches the clock trunk into the channel and
  puts about 40 to 100 uW of always-clocked load on the partial-load ratio,
  which has 1.1 points of margin; fixed in 3e8fc67 by the weighting branch
  clock, which is open in the cycle of each contribution and the next;
- the three pre-adders sit behind the operand select, whose slack in R23 is
  +1.52 ns, and add about 2.2 ns without wires, an estimate that placement
  had to confirm;
- the specification, the review table and the unit count script had to
  follow the change (3e8fc67 updates the specification, sections 1.1, 6.1,
  6.2 and 11, and the unit count script; the review table was not changed).

4 Flow
======

R26 ran ``make grt`` at eight threads on b30ead3 in a clean clone. The
following table compares it with R23.

==============================  ==============  ==============
Figure                          R23             R26
==============================  ==============  ==============
global placement, WNS (ns)      -1.153          -1.157
global placement, TNS (ns)      -32.5           -15.5
``7_dpl`` setup, WNS (ns)       -1.356          -1.308
register endpoints failing      0               0
``8_cts`` setup, WNS (ns)       +0.369          -0.110
core_clk insertion, tree stage  0.871-2.187     0.970-2.333
``9_grt`` hold before repair    n/a             -1.180
``9_grt``                       -1.121          crashed
==============================  ==============  ==============

At placement the operand stage met after repair (weighting unit worst
register endpoint +0.03 ns), so the review's estimate did not show there.
At global route the hold repair began at -1.180 ns on ``A_ADDR[4]`` of bank
4 and stopped at -0.095 ns on ``A_DIN[7]`` (``RSZ-0064``); R23's began at
-0.241 ns. The SRAM inputs that the shared write stage drives launch from
gates on the free clock, ahead of the bank clocks, as the review expected. The
removal of rebuffer chains that follows then crashed OpenROAD:

.. code-block:: text

   Rebuffer chains: 29 cells removed
   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*)
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

R23's global-route stage removed 7 such cells without a crash, so the fault
depends on the nets involved. It is listed as a weakness of the flow.

R26b, the same flow on 3e8fc67 with the adder on the weighting branch clock,
is reported in section 5.

5 R26b
======

R26b ran ``make grt`` and then ``make gds`` at eight threads on 3e8fc67 in a
clean clone. The following table compares it with R23.

==============================  ==============  ==============
Figure                          R23             R26b
==============================  ==============  ==============
``8_cts`` setup, WNS (ns)       +0.369          +0.360
core_clk insertion, tree stage  0.871-2.187     0.809-2.215
``9_grt`` hold before repair    -0.241          -0.345
``9_grt`` setup, WNS (ns)       -1.121          -0.823
``9_grt`` setup, TNS (ns)       -200.0          -237.3
``9_grt`` overflow              0               0
``10_drt`` routing violations   0               0
extracted before ECO, setup     -0.020          -0.344
after ECO round 1, setup        +0.053          -0.015
after ECO round 1, hold         +0.029          +0.022
after ECO round 2, setup        +0.054          +0.082
after ECO round 2, hold         +0.040          +0.029
cells after the ECO stage       57,843          55,673
cell area after ECO (um2)       936,009         900,209
==============================  ==============  ==============

The weighting branch clock removed the hold problem at the SRAM inputs and
the crash, and the tree and global route came out as good as R23's. The
second ECO round then stopped at its start:

.. code-block:: text

   Error: 10_eco.tcl, 320 invalid command name "NULL"

The SRAM input buffers of each round were numbered from 0, so the second
round's first buffer took the name of the first round's, and the database
refused to create it. R22 and R23 buffered no SRAM input in their second
round, so they never met the fault. The port register delays had the same
fault. Both now continue the numbering of the cells already there (8b83bef
on main, 9a92f2e on the branch). R26b's two ECO rounds were then run again
with the fixed script at four threads: the first round gave its earlier
figures, and the second added five SRAM input buffers and ended at setup
+0.082 ns at slow and hold +0.029 ns at fast on the extraction, the figures
of the last two rows above.

6 Formal equivalence
====================

The bank change was proved on branch ``formal-area`` (c5d9906, 1e2795b),
which adds the proof to ``make formal``. The proof is a miter of the six
earlier bank wrappers against the six current ones with ``bank_adder``, with
each SRAM cut out by ``expose`` and its read data a free input shared by both
sides. It compares every SRAM input, the read data and the gate enable of
each bank in every cycle, under four stated input rules (reset at the start,
at most one contribution per cycle, no contribution to a bank granted in
either of the two cycles before, one access of a bank per cycle). k-induction
at depth 4 with yices passes in about 2 s. Three tasks must fail and do: two
grants in a cycle, a bank granted twice in a row, and one bit of the sum
inverted. The miter runs every register on one clock, which matches the gated
bank clocks only because every bank register loads in a cycle with its gate
open; that was read from the RTL, not proved.

The three-multiplier product has no machine proof. A combinational miter of
the two forms at the RTL's widths ran 20 minutes each with yices and z3
without an answer, so the bench cases document, section 4.6 on that branch,
gives a written proof, marked as such.

7 Outcome
=========

The RTL area recovery reaches 52.94% at the floorplan, inside the window,
the bench passes, the bank change is proved equivalent, and R26b meets
setup and hold after the ECO stage with more setup margin than R23. The
mutant draw on the changed RTL misses the bar by one mutant, so the change
would trade the utilization miss for a ``signoff`` failure. It was not
merged. The branch keeps it, with the fix
from the review, for a later attempt together with a test that can catch
mutant 29, which needs the specification to fix the cycle of a TPC symbol on
an inactive bank.

Not run: the views, power, the project's checks and the rest of ``signoff``
on either branch commit. The ECO figures are the stage's own on its
extraction, not sign-off's.

8 Mutant draw with the bank-free TPC bound
==========================================

The specification now fixes the TPC bound for symbols on inactive banks, and
the ``backpressure`` run catches mutant 29 (f74e266). The branch's RTL and
``design.json`` (9a92f2e) were checked out over f74e266 in a scratch clone,
and ``signoff run signoff/rake.toml --only design,bench,coverage,mutants -j
4`` passed every one of the four checks: bench 16 of 16, and mutants 26 of 30
and 20 of 20, with survivors 13 (the shared adder's saturation compare), 14
(``smp_i[3]`` of ``rx_front``), 23 and 24. The bar no longer blocks the
merge, but the margin is zero: the draw holds mutant 10 (finger 5's track
enable), whose equivalence proof did not finish in one of nine runs on main,
and such a run would give 25 of 30. The merge, the views and a closing run
are left for later.

