.. ----------------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their cover
.. ----------------------------------------------------------------------------

==========================
Tahr-RAKE design review
==========================

1 Result
========

The plan was reviewed before design work by reviewers who had no part in it and
who were given only the requirements and the plan. Each fault below was shown by
a failing case and fixed in the plan, and the fix is part of the specification. A
second reading of the plan gave rows DR-14 to DR-18. The last column names the
bench run (``+test=NAME``) or the script that covers the row.

2 Faults
========

The faults are listed in the following table.

=====  ========  ==============================================================  ================================================================  ===============================
Row    Severity  Failing case                                                    Fix                                                               Covered by
=====  ========  ==============================================================  ================================================================  ===============================
DR-01  serious   A cell with T_n = 40 has its scrambling frame 10,240 chips      Each finger gets its cell's scrambling frame start and T_n.       bench ``handover``
                 before its DPCH frame. A Gold code restarted at the DPCH        The Gold code restarts at the scrambling frame, and DPCH,
                 frame despreads noise.                                          symbol and TPC timing start T_n x 256 chips later.
DR-02  serious   A finger 100 chips early at SF4 reaches its frame start         ``ref_timer`` keeps last_num and next_num, and a finger loads     bench ``handover``
                 before the reference. Loading the last count puts its           the number of the reference frame start nearest in time.
                 symbols 384 numbers off.
DR-03  serious   With 9-bit numbers and D = 100, a symbol handed off after       10-bit symbol numbers. A contribution is accepted only when       bench ``window``
                 it was read aliases into the word cleared for a later one.      (s - r) mod 1024 is 1 to 512, else dropped and flagged.
DR-04  serious   A weighting read-modify-write overlaps the combiner's read      The weighting unit starts no read-modify-write that overlaps      bench ``schedule``, assertion in
                 and clear of one bank, so a contribution is lost or left        the combiner's two bank cycles.                                   ``deskew_bank``
                 for symbol k + 512.
DR-05  serious   Banks are cleared only when read, so power-up contents and      512-cycle zero sweep after reset and on bank activation, with     bench ``resets``
                 sums from before a reset or from an old cell remain.            no grant to the bank meanwhile.
DR-06  serious   Configuration registers under a stopped unit gate never         Configuration banks have a branch gate of their own, opened       bench ``config``
                 load and the AHB acknowledge hangs.                             for every write, outside the unit gates. Assign and run bits
                                                                                 are in cfg_regs.
DR-07  serious   ``hresetn`` during a write request can write a mixed value      Holding registers have no reset. A request opens only when        bench ``resets``
                 and leave a stale acknowledge.                                  the synchronized acknowledge is low. The outcome of a cut
                                                                                 write is stated as free.
DR-08  moderate  A finger unassigned while its symbol waits is added again       A pending request of an unassigned finger is retired without      bench ``config``
                 at every turn or into a new cell's bank.                        a bank write, and assignment clears stale requests.
DR-09  moderate  A 137-bit stage with a valid bit the neighbours lack.           Exactly 136 bits, gated in groups that load on a change.          every bench run, gating script
DR-10  serious   With a free-running trunk, idle is about 47% and partial        Branch gates beside the root, opened only in cycles with work.    power-ratio script on the placed
                 load 63% of full load.                                          Idle budget 10%, gating target 98%.                               and routed design
DR-11  serious   A far pass-through stage under two gate levels reaches          Clock pins near x = 550 um, root and branch gates below them,     insertion-delay script
                 3.1 ns of insertion against 2.7 ns.                             a stage budget, at most eight sinks per gate.
DR-12  moderate  The SRAM block does not fit in the east half, and the die       The block spans x = 510 um to 40 um short of the east edge.       floorplan script, CI floorplan
                 centre lies inside it.                                          The root moves to the north edge.                                 check
DR-13  moderate  Placement adds about 2,700 cells, so sizing from synthesis      ``NUM_FINGERS`` is set from the placed count.                     runs table, cell-count script
                 overshoots by two fingers.
DR-14  serious   A finger assigned just after its cell's scrambling frame        A round waits only for fingers that were running when it          bench ``tpc``
                 start delivers no TPC field for up to 25 slots, and rounds      opened. A finger leaves the round when unassigned.
                 that wait for every assigned finger stop.
DR-15  serious   Two fingers of one cell finish symbols 20 and 19 together.      A bank takes one read-modify-write every three cycles,            bench ``schedule``, assertion in
                 The second read falls on the first write of the same            whatever the address.                                             ``deskew_bank``
                 single-port bank.
DR-16  serious   +30000, +10000 and -10000 on one word give 22767 or 30000       Contributions to one address are applied in order of              bench ``schedule``, model
                 depending on a round-robin pointer.                             completion time, then finger index, saturating after each.
DR-17  serious   A DPCH symbol that ends on the chip of a pilot is weighted      A symbol uses the estimate of the pilots completed before it.     bench ``workload``, model
                 with the old or the new estimate depending on contention.       The estimator publishes only while the finger has no symbol
                                                                                 waiting. The TPC round reads the cell flags when it opens.
DR-18  serious   ``sb_ready`` held low until the FIFO is full drops symbols      A 16-symbol FIFO. A lost symbol is sent later as two zero         bench ``backpressure``
                 and misaligns the deinterleaver for good.                       soft bits in its position, counted and flagged.
=====  ========  ==============================================================  ================================================================  ===============================

3 Always-on clock network
=========================

The change that removes the always-on clock network (specification, section 11)
was reviewed in the same way, by a reviewer who had no part in it and who was
given the requirements, the changed plan, the power split of R14b and the
specification as built. The rows below were checked against the RTL and the run
records, and the plan was corrected before the RTL was changed. The faults are
listed in the following table.

=====  ========  ==============================================================  ================================================================  ===============================
Row    Severity  Failing case                                                    Fix                                                               Covered by
=====  ========  ==============================================================  ================================================================  ===============================
DR-19  serious   The frame mark shares the load of the sample I and Q. With      The sample strobe and the frame mark load on ``rx_valid``         bench ``idle`` and ``config``,
                 I and Q loading only while a finger is assigned, the idle       whatever ``ASSIGN`` holds. Only I and Q wait for an assigned      four-state script
                 case never loads the mark, the reference frame is lost and      finger.
                 no soft bits come out.
DR-20  serious   A stage-one gate moved into the root cluster takes the OR of    One ungated feed runs from the root to the west pins. Stage       ``signoff`` slack, gate-enable
                 its group compares across about 1.5 mm after a 3.3 ns input     one, its change flag and the sample gates hang on it beside       class of each run record,
                 delay and misses setup by about 2 ns (R10).                     the pins.                                                         bench pass-through checks
DR-21  serious   The bridge's window and late flags have no reset and clear      The bus gate is also open while the synchronized ``hresetn``      bus reset bench
                 during ``hresetn``. A bus gate open only on a selected          is low and until ``live`` is set.                                 (``bus_reset_tb``), run by the
                 transfer leaves them unknown after power-up and adds a wait                                                                       coverage and mutant checks of
                 state to the first access after each reset.                                                                                       ``signoff`` in CI and in
                                                                                                                                                   ``make signoff``, not at a
                                                                                                                                                   release
DR-22  moderate  The cluster's gate clock pins and buffer feeds alone use        The feeds of the finger, estimator, weighting and TPC gates       power-split script of each run,
                 most of the idle budget, so 10% of full load is out of reach    are clock gates. The shared bank adder has a branch gate of       ``signoff`` power of the three
                 with buffer feeds.                                              its own. Routing waits for 12% or less at the clock tree.         workloads
DR-23  moderate  A free-running cluster register at the end of a scan chain      No chain ends on a free-running cluster register, and the ECO     ``signoff`` clocks, CI scan
                 becomes a port register through ``scan_out``, about 1.1 ns      stage still balances the port registers.                          check of chain ends
                 ahead of the mean arrival (R14).
=====  ========  ==============================================================  ================================================================  ===============================

4 Function repairs of the TPC rounds and the read timeline
==========================================================

The change that lets the TPC unit hold two rounds in flight, knows a slot by its
slot number and the first symbol number of its frame, and clears the deskew words
that a jump of the read timeline moves out of the window (specification, sections
3.2, 4.1, 6.2, 6.3, 7, 9 and 12) was reviewed in the same way, from the
requirements and the changed plan alone. The RTL, the model and the testbench
were not read. The jump and its clear, r, contributions during the clear, a stop
or a second jump during it, the owed count and the stop sweep gave no fault that
could be shown. The bounds were recomputed and hold: a jump within a frame is at
most 9,600 symbols at SF4, the owed count of 16,777,215 symbols lasts 17.5 s at
SF4, and first symbol numbers repeat after eight frames at SF4 and after no fewer
with any mix of SF and SF/2 frames. The faults are listed in the following
table, with the rule of the specification that settles each.

=====  ========  ==============================================================  ================================================================  ===============================
Row    Severity  Failing case                                                    Fix                                                               Covered by
=====  ========  ==============================================================  ================================================================  ===============================
DR-24  serious   Cell B starts its DPCH frame 1,000 chips after cell A, with     A finger whose field end of slot s came before the opening is     TPC unit read (membership at
                 finger E on A and finger L on B, and the TPC field ends 384     not one of the fingers of the round of slot s (specification,     the opening), not simulated
                 chips into each slot. ``CTRL.run`` is cleared and set again     section 9). E's next field end is of slot s + 1, so the round
                 500 chips after A's frame start. E stays running but cannot     closes with L and the next round takes E again.
                 number that frame, so its gap field end of slot 0 comes at
                 384 chips. L loads number 0 and opens the round of slot 0 at
                 1,384 chips with E as one of its fingers. The round has no
                 record of the earlier field end, so it waits for E, and slot
                 1 fails in the same way. Every later slot is a third slot,
                 so no command is sent until E is unassigned.
DR-25  serious   Cells as in DR-24, with E on A and finger G on B, both          A stop takes effect in the timelines at the first sample after    long bench run stop_pair (bench
                 numbered. E opens and closes the round of slot 0 near 384       the clearing write, even when ``CTRL.run`` is set again before    cases document, section 3.7)
                 chips, and G starts running at 1,000 chips, so it joins from    it, and in each finger at its first chip after the write
                 slot 1. ``CTRL.run`` is cleared and set again between two       (specification, sections 3.2 and 4.1). The numbering restarts,
                 samples, so the numbering runs on, but the set clears the       G's field end of slot 0 is a gap, and no second round of slot 0
                 slots of the last two rounds. G's field end of slot 0 at 1,384  opens.
                 chips then opens a second round of slot 0 with E as one of its
                 fingers. E's field end has passed, so the round never closes,
                 the round of slot 1 waits behind it in slot order, and no
                 command is sent until E is unassigned.
=====  ========  ==============================================================  ================================================================  ===============================
