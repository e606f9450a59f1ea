.. ----------------------------------------------------------------------------
.. specification.rst  Tahr-RAKE functional and physical specification
.. ----------------------------------------------------------------------------

=====================================
Tahr-RAKE rake receiver and combiner
=====================================

1 Design
========

Tahr-RAKE is the multi-cell rake receiver and soft-handover combiner of a WCDMA
handset modem. It is one flat hardened level, ``rake``, on IHP SG13G2, closed at
122.88 MHz (32 cycles per chip) at the slow corner (1.08 V, 125 C) with 5% OCV,
and for hold also at the fast corner.

Antenna samples enter at two per chip and feed ``NUM_FINGERS`` fingers (default
8, allowed 8 to 16). Each finger descrambles the samples of its own path and
despreads the common pilot (CPICH, SF256) and the dedicated channel (DPCH, SF4 to
SF512). A shared estimator filters each finger's pilot symbols into a channel
estimate and tracks the signal and interference of each cell. A shared weighting
unit multiplies every DPCH symbol by the conjugate estimate of its finger and
accumulates the product into the deskew bank of its cell. The combiner reads all
six banks at the reference timing, sums and saturates, and sends 8-bit soft bits
east. The TPC unit combines the weighted TPC symbols and drives the power-control
decision south. A 136-bit pass-through bus of a neighbouring block crosses from
west to east through two register stages.

Every format and rounding below is exact, and the Python model in ``model/`` is
bit-exact with the RTL at the ports.

1.1 Planned size
----------------

The plan estimated about 32,000 placed cells with twelve fingers. The first
placement of the full design gave far more, so ``NUM_FINGERS`` is set to 8, the
lowest value allowed, and the planned size is corrected to about 50,000 placed
cells with six SRAMs. The following table gives the placed standard cells of
each unit in R15, the run of release 1.0, at detailed placement (fill, taps
and antenna diodes left out), beside the plan's estimate. Cells that
synthesis or the flow named anew, such as logic, buffers and the clock tree,
are counted with the unit of the cells that they drive (``make unit-cells``).

=====================  ===========  =============
Unit                   Placed, R15  Plan estimate
=====================  ===========  =============
input and reference          1,309          1,300
finger (mean of 8)           2,683          1,500
estimator                    7,790          2,500
weighting                    6,152          2,500
banks (six wrappers)         3,048            400
combiner                     4,457          2,000
TPC                          2,001          1,000
configuration                2,082          3,000
pass-through                 1,129            900
clock gates                    291
reset synchronizers             13
not assigned                   204
total                       49,941  about 32,000
=====================  ===========  =============

The estimator, the weighting unit and the fingers exceed their estimates most.
After the TPC fix of R18 to R20 the standard cells filled 53.93% of the core at
the floorplan, so two area recoveries were made after the freeze, each without a
change of function or timing at the ports.

* The six banks share one saturating adder for their read-modify-writes, with
  one two-stage pipeline of address and contribution (section 6.2), since the
  weighting unit starts at most one contribution per cycle.
* The weighting unit forms its complex product with three multipliers instead
  of four (section 6.1).

Together they remove 20,566 um2 of the 643,615 um2 of standard cells at
synthesis, and the utilization at the floorplan falls to 52.94%. The following
recovery is still open.

* The estimator's four squarers (signal and interference, I and Q) could share
  one squarer over several cycles, since pilot symbols arrive at most once
  every 256 chips for each finger.
* The fingers are the largest share (21,465 cells for eight in R15). Their breakdown
  by register bank has not been made yet.

1.2 Number formats
------------------

All values are two's complement unless stated. Two operations are used
throughout.

* ``rnd(x, n)`` is round half up of x / 2^n, that is floor((x + 2^(n-1)) / 2^n)
  for n > 0, and x for n = 0.
* ``sat(x, b)`` is symmetric saturation to b bits, that is to the range
  -(2^(b-1) - 1) to 2^(b-1) - 1. The most negative code never appears.

2 Clocks, resets and modes
==========================

The clocks and resets are listed in the following table.

==========  ========  ============================================================
Name        Period    Use
==========  ========  ============================================================
core_clk    8.138 ns  every functional register except the AHB-Lite slave
hclk        12.5 ns   AHB-Lite slave, asynchronous to core_clk
core_rst_n  low       core domain, asserted asynchronously, released by reset_sync
hresetn     low       hclk domain, asserted asynchronously, released by reset_sync
==========  ========  ============================================================

Each reset must be held low for at least 64 ns, which covers five hclk cycles and
seven core_clk cycles. That is long enough for the other domain's two-flop
synchronizers to see the core domain go down (section 10) and for the reset
synchronizers to clear.

After ``core_rst_n`` rises, reset_sync releases the core domain at the second
rising edge of core_clk, and the core registers take their first new value at the
third. The pass-through output therefore stays zero until the fourth rising edge
and from that edge on follows ``pt_in_data`` two cycles later.

The mode ``func`` is the functional mode. In the mode ``shift`` both clocks run at
40 ns from one tester clock, ``scan_en`` and ``scan_mode`` are high, and every
flip-flop is on one of eight scan chains. With ``scan_mode`` high the reset
synchronizers are bypassed and the internal resets are held inactive while
``scan_en`` is high.

3 Sample input and reference timing
===================================

3.1 Samples
-----------

A sample is ``rx_i`` and ``rx_q`` (8 bits each) with ``rx_valid`` high for one
cycle. Samples arrive at two per chip, every 16 cycles in normal operation.
``rx_frame`` is high with the first sample of every reference radio frame
(76,800 samples). The samples are registered at the input (``rx_front``), and
nothing else is done to them.

3.2 Reference counters
----------------------

``ref_timer`` counts half-chips hc from 0 to 76,799. A sample with ``rx_frame``
sets hc to 0, every other sample adds one, and the count wraps at 76,800 without
``rx_frame``. ``core_rst_n`` clears hc, which then follows the samples until the
next ``rx_frame``. The reference frame number counts frame starts modulo 256.

The reference DPCH timeline starts its frame at hc = 512 x T_ref (``DPCH.t_ref``,
0 to 149, units of 256 chips). Its slot is 2,560 chips, and its symbols are SF_eff
chips long, where SF_eff is the configured SF or SF/2 in a compressed frame
(section 8). It keeps a 10-bit running symbol number n, which counts every DPCH
symbol of the reference timeline modulo 1,024. At every reference DPCH frame start
it stores last_num, the number of the frame's first symbol, and next_num =
last_num + 38,400 / SF_eff of that frame (mod 1,024), the number that the next
frame start will carry.

Numbering starts when ``CTRL.run`` is set. The first reference DPCH frame start
after that carries symbol number 0. Before it, next_num is 0 and last_num is not
valid, and a finger whose DPCH frame start would load the invalid last_num waits
for its next frame start. Until that first frame start the reference timeline's
position is taken from hc and the T_ref written at the time, so a T_ref written
after the reset counts from the current hc. Clearing ``CTRL.run`` stops both
timelines and the soft-bit stream, and setting it again restarts the numbering.
The stop takes effect at the first sample taken at or after the edge at which
the write takes effect, even when ``CTRL.run`` is set again before that sample,
so a stop of any length restarts the numbering. A DPCH frame that starts while
``CTRL.run`` is low, or on that sample, is not numbered.

The read timeline is the reference DPCH timeline delayed by the deskew depth D
(``DESKEW.depth``, 1 to 2,560 chips). It ends symbol k exactly D chips after the
reference timeline ends symbol k, and carries that symbol's frame, slot and
compressed-mode flags with it. The combiner reads symbol k when the read timeline
ends it (section 6), which is at sample 512 T_ref + 2 (SF_eff (k + 1) - 1) + 2 D in
the first frame. The soft-bit stream begins with the first frame start of the
read timeline, whose first symbol is number 0, and from then on every symbol of
the read timeline gives exactly one pair of soft bits.

At each of its frame starts the read timeline takes the first number m of the
frame. Between frame starts its number advances by one with every symbol that it
ends, past the end of slot 14 as well when no frame start comes. The read
timeline starts a frame when the reference count equals 2 D, so a reference frame
whose count never equals 2 D (one shorter than D chips, or one whose count is set
past 2 D at an hc frame start) gets no frame start on the read timeline, which
counts on with the frame before, its compressed-mode flags included. When m
differs from the number n that the count would give next, at any frame start but
the first after ``CTRL.run`` is set, the read timeline jumps by J = m - n
symbols. For this comparison last_num, next_num and the count are kept modulo
32,768, and J is taken into the range -16,384 to 16,383, so it is exact for any
jump within a frame. A jump with J > 0 passes over the numbers n to m - 1, and
one with J < 0 reads the numbers m to n - 1 again. Section 6.3 gives what a jump
clears.

4 Fingers
=========

4.1 Timing of a finger
----------------------

A finger is configured with its cell (0 to 5), the start of its cell's scrambling
frame as a signed offset O in half-chips from the reference frame start, the x
seed of its scrambling code, its OVSF code index at the configured SF, and its
cell's DPCH offset T_n (0 to 149, units of 256 chips). Its configuration can only
be written while the finger is not assigned.

When ``ASSIGN`` sets a finger, it waits for the sample at hc = O mod 76,800. That
sample is half-chip 0 of its scrambling frame, and from then on the finger takes
every second sample as its chip. Chip 0 of every scrambling frame restarts the
Gold code. The finger's DPCH frame starts at scrambling chip 256 x T_n, and its
slots, symbols and TPC field are counted from there. The finger is running from its
first numbered DPCH frame start until it is unassigned.

At each DPCH frame start the finger loads its symbol number from the reference
timeline. If the reference DPCH frame started at most 19,200 chips before (the
reference DPCH half-chip count is below 38,400), it loads last_num, otherwise
next_num. It loads the compressed-mode flags of the same reference frame in the
same way. In the first frame after ``CTRL.run`` is set, a finger whose DPCH frame
starts before the reference one loads next_num = 0 and the flags of pattern entry
0. A finger and the reference therefore give one transmitted symbol the same
number, for early and late paths alike. Its symbol number then advances by one for
every DPCH symbol. The x register bit k holds x(i + k), so code 0 has XSEED = 1.

Clearing ``CTRL.run`` ends the numbering of every finger's frame. A finger hands
off no DPCH symbol whose last chip is taken at or after the edge at which the
write takes effect, and none until its first numbered DPCH frame start after
``CTRL.run`` is set again. Its TPC fields in between end as gaps (section 12).
The finger ends its numbering at the first of the two samples taken at or
after that edge that it takes as its chip, even when ``CTRL.run`` is set again
before it.

4.2 Codes
---------

The scrambling code is the downlink Gold code of 3GPP TS 25.213, section 5.2.2.
The x register holds 18 bits and is loaded with ``XSEED`` at chip 0 (code n has
x shifted by n chips, which the software computes). The y register is loaded with
all ones. Per chip, z_I = x0 xor y0 and z_Q is the same sum 131,072 chips later,
formed from fixed masks of the two registers. The complex chip is
S = (1 - 2 z_I) + j (1 - 2 z_Q).

The OVSF chip j of code k at spreading factor SF = 2^m is
(-1)^popcount(j and rev_m(k)), where rev_m reverses the m bits of k. In a compressed
frame the finger despreads at SF/2 with the parent code k >> 1 (section 8).
CPICH uses code 0 at SF256.

4.3 Despreading
---------------

For a sample x = i + j q taken as a chip, with code chip S = a + j b, the
descrambled chip is d = x conj(S) = (i a + q b) + j (q a - i b), 10 bits per
component (the range is -256 to 256). The CPICH sum adds d over 256 chips, and the DPCH sum adds d times the
OVSF chip over SF_eff chips. With SF_eff = 2^m the symbol is

    y = sat(rnd(sum x 8, m), 12)

for each component, so for SF4 it is sat(2 x sum, 12). The pilot symbol p is the
same for m = 8. CPICH symbols are counted from scrambling chip 0, and DPCH symbols
from the DPCH frame start.

4.4 Hand-off
------------

A finished DPCH symbol is handed to the weighting unit with its symbol number, its
cell, and whether it belongs to the TPC field. A finished pilot symbol is handed to
the estimator. A finger holds one finished symbol of each kind until it is taken.
In a gap slot (section 8) the finger hands off neither DPCH nor pilot symbols.

The completion time of a symbol is the sample at which the finger took its last
chip. With samples numbered from the first sample of the reference frame, pilot j
of a finger with offset O completes at sample O + 2 (256 (j + 1) - 1), and its DPCH
symbol n of the frame at sample O + 512 T_n + 2 (SF_eff (n + 1) - 1). Pilots that
complete before the first DPCH frame start are used by the estimator, and no gap
applies to them. Where several symbols meet on one resource, they are served in order of
completion time, then by finger index.

5 Channel estimation
====================

The estimator serves pilot symbols one at a time in order of completion time, then
finger index. For a pilot p of finger f with estimate h_f:

=====================  ===================================================
Quantity               Definition
=====================  ===================================================
raw estimate r         (p_I + p_Q) + j (p_Q - p_I), 13 bits
error e                r - h_f
new estimate h_f       h_f + rnd(e, K) per component, K = ``SCALE.est_k``
signal s               rnd(h_I^2 + h_Q^2, 8) of the new estimate
interference v         rnd(e_I^2 + e_Q^2, 8)
cell signal S_c        S_c + rnd(s - S_c, 4), 20 bits unsigned
cell interference I_c  I_c + rnd(v - I_c, 4), 20 bits unsigned
cell reliable          S_c > 0 and 16 x S_c >= T x I_c, T = ``SIR_THRESH``
=====================  ===================================================

h_f is cleared when the finger is assigned. S_c and I_c are cleared only by
``core_rst_n``.

A DPCH symbol is weighted with the estimate that includes exactly the pilots of its
finger that completed before its own completion time. A pilot that completes on
the same chip as a DPCH symbol is not used for that symbol. The estimator publishes
a new h_f to the weighting unit only while finger f has no DPCH symbol waiting.

6 Weighting and deskew banks
============================

6.1 Weighting
-------------

For a DPCH symbol y of finger f, with estimate h = h_f,

    z = sat(rnd(y_I h_I + y_Q h_Q, W), 16) + j sat(rnd(y_Q h_I - y_I h_Q, W), 16)

where W = ``SCALE.weight_shift``. The weighting unit grants one finger symbol per
cycle at most, in order of completion time, then finger index, among the symbols
whose bank can take an operation. Its multiplier inputs are held at zero in cycles
without a grant.

The unit forms the two sums from three products, h_I (y_I + y_Q), y_I (h_I + h_Q)
and y_Q (h_Q - h_I). The first plus the third is the I sum and the first less the
second is the Q sum, exactly, because every true sum stays below 2^25 in
magnitude and the sums are taken in 26 bits.

6.2 Banks
---------

Bank b holds cell b. A word is {I[15:0], Q[15:0]} at address s mod 512 for symbol
number s. A contribution is one read-modify-write: the word is read, z is added
with saturation to 16 bits per component, and the sum is written back. A bank
takes at most one read-modify-write every three cycles, whatever the address, so a
read never meets a write of the same bank. Contributions to one address are
therefore applied in order of completion time, then finger index, and the bank
saturates after each of them.

The read is taken at the edge that ends the cycle of the contribution, the read
data is registered at the next edge, and the sum is written at the one after.
One adder serves all six banks. It holds the address and the contribution in a
read stage and a write stage of its own, because the weighting unit can start a
contribution for another bank in the next cycle, and it adds the registered read
data of the bank that writes. At most one bank writes a contribution in any
cycle.

Let r be the number of the symbol that the combiner read last, or 1,023 before
its first read, so that symbols 0 to 511 are accepted then. A jump of the read
timeline to a frame whose first number is m sets r to m - 1 (section 6.3). A
contribution for symbol s is accepted only when (s - r) mod 1,024 lies between 1
and 512. Any other contribution is dropped, counted in ``DROP_COUNT`` and flagged
in ``STATUS.late``.
A symbol that ends on the sample at which the read timeline ends symbol k is
judged against the r before that read when it is granted in the cycle after its
request rises, as it is without contention, so a contribution for k is then
summed into the read of k. A symbol that ends on the sample after it is judged
against r = k.
A symbol is judged against r as it stands two cycles after its grant. The read
of k sets r to k at the tenth core_clk edge after the edge at which the input
register takes the sample on which the read timeline ends k, so a contribution
for k that is granted in the cycle after the eighth of those edges or later is
dropped.
A contribution for a bank that is inactive or being cleared is discarded without
status.

6.3 Bank schedule
-----------------

The combiner owns two bank cycles for every symbol of the read timeline: it reads
address k in all active banks in one cycle and writes zero to k in the next. The
weighting unit starts no read-modify-write whose read or write would fall on
either of these cycles.

After ``core_rst_n`` is released, and whenever a bank is activated in
``BANK_ACTIVE``, the combiner writes zero to all 512 words of that bank in 512
cycles. The weighting unit grants nothing to the bank until the sweep ends, and the
combiner reads it as zero meanwhile.

A bank is clean from the last write of its sweep until a contribution is next
written to it, and every word of a clean bank is zero. The combiner's clear of a
clean bank is not sent to the SRAM, and neither is its read once the bank's read
data register holds a word read from the clean bank, because the register already
holds the zero that the read would load. Both cycles keep their place in the
schedule, and no soft bit, ``bank_ready``, ``DROP_COUNT`` or status bit changes.
A bank that takes no contribution (the idle case) thus makes at most one SRAM read
after its sweep and no other access.

A jump of the read timeline (section 3.2) from n to m moves the deskew window, and
the combiner clears every word of the active banks whose contribution would
leave it. The words are given in the following table.

=========================================  =======================================
Jump                                       Words cleared, in this order
=========================================  =======================================
J = 1 to 511                               n to m - 1 (the passed-over numbers)
J = -511 to -1                             m to n - 1 (the numbers read again)
J of 512 or more either way                all 512, from m
a jump before the clear of the jump        all 512, from m
before it has ended
=========================================  =======================================

Let E be the edge that takes the sample at which the read timeline jumps. r
becomes m - 1 at edge E + 9, and the first word is written at edge E + 10. The
clear then writes one word per cycle and skips the read and clear cycles of every
combiner slot. A contribution to an active bank that is granted from the cycle
that begins at edge E + 3 to the cycle of the last clear write is discarded
without status, as for a bank being swept, and its TPC copy counts as usual.
Without contention these are the symbols that end on the jump sample and later
and, with samples two cycles apart, a symbol that ends on the sample before the
jump sample when the read timeline ended a symbol on the sample before that,
until the clear ends. The combiner reads the banks as usual meanwhile, so a
symbol after the jump keeps the contributions that it had before it unless its
word is cleared. After the clear, a contribution for a passed-over number lies
outside the window, so it is dropped, counted in ``DROP_COUNT`` and flagged in
``STATUS.late``. Clearing ``CTRL.run`` ends the clear, since the stop sweep
clears every word.

The worst load is sixteen fingers on one cell at SF4: 16 x 3 + 4 = 52 bank cycles
in every 128. Each grant is decided in the cycle before it is given, so a symbol
is granted at the earliest in the cycle after its request rises, and it waits at
most 3 x (NUM_FINGERS - 1) + 5 cycles for its grant. A symbol that ends on the
sample at which the read timeline ends a symbol is not held off by the combiner.
A symbol whose bank is inactive or being cleared takes no bank cycle, so neither
the combiner's cycles nor the bank schedule hold it off. It is granted in the
first cycle in which no symbol ahead of it in the order is granted.

6.4 Unassigned fingers
----------------------

When a finger is unassigned, a symbol that it has handed off but that is not yet
granted is retired without a bank write and without a TPC contribution. A pilot
that it has handed off but that is not yet granted is retired without an
estimator update in the same way, and a pilot already granted still updates
S_c and I_c. Assignment clears any stale request.

7 Combiner and soft-bit output
==============================

When the read timeline ends symbol k and ``CTRL.run`` is set, the combiner reads
address k mod 512 of every active bank, sums the words that are active and not
being cleared (19 bits per component), and forms the soft bits

    u = sat(rnd(sum, S), 8), S = ``SCALE.comb_shift``

for I and for Q. A symbol in a gap slot of the read timeline gives zero soft bits.
The symbol then becomes r, and its address is cleared in the next cycle.

The soft bits leave on ``sb_data`` over valid and ready, I first, then Q. The
output FIFO holds 16 symbols (32 soft bits). At SF4 a stall of ``sb_ready`` of up
to 15 x 128 = 1,920 cycles loses nothing. When a symbol is produced while the FIFO
is full, or while earlier symbols are still counted as lost, it is counted in
``SB_LOST`` and ``STATUS.sb_overflow`` is set. Each lost symbol is later sent as
two zero soft bits, in its position, as soon as the FIFO has room, so the
deinterleaver keeps its alignment. A symbol produced while a lost symbol is still
waiting for room is lost too. ``SB_LOST`` saturates at 65,535, but the count of
owed symbols does not (section 12).

8 Compressed mode
=================

The pattern table holds up to eight frames. Each entry has a 15-bit gap-slot mask
and an SF/2 flag. With ``CTRL.cm_enable`` set, the reference timeline takes entry
0 at its next DPCH frame start, then 1, 2 and so on up to ``CM_CFG.length`` - 1,
and then repeats from ``CM_CFG.repeat_from``. Each frame's flags travel with it to
the fingers (section 4.1) and to the read timeline. ``CM_PATTERN`` and ``CM_CFG``
are written only while ``CTRL.cm_enable`` is low.

In an SF/2 frame SF_eff is SF/2, and every finger despreads at SF/2 with the parent
OVSF code. SF/2 is accepted from SF8 upward, so the symbol rate never exceeds one
every 128 cycles. The TPC field of an SF/2 frame covers symbols 2 x tpc_first to
2 x (tpc_first + tpc_len) - 1 of the slot, the same chips as in a normal frame.

In a gap slot the fingers hand off no symbols, so the estimates and the cell SIR
hold their values, the combiner sends zero soft bits, and no TPC field is
delivered.

9 TPC unit
==========

The TPC field is symbols tpc_first to tpc_first + tpc_len - 1 of every DPCH slot
(``SLOTFMT``). Each cell belongs to one radio link set (``RLS_MAP``).

TPC-field symbols are also added into the banks and leave as soft bits like every
other symbol. Each TPC field end carries the finger's DPCH slot number (0 to 14).
A slot is known by that number and by the symbol number of the first symbol of
its DPCH frame (section 4.1), which is the same at every finger for one
transmitted frame.

A round belongs to one slot s. It opens at the first field end of slot s from a
running finger that is not a gap, unless slot s is the slot of one of the last
two rounds that opened or comes before the slot of the newest round in the same
frame, while those slots are remembered (section 12). Every field end and TPC
symbol of such a slot is ignored. A gap is a
field end in a gap slot or in a frame that the finger could not number (section
12), so a slot that every finger ends as a gap has no round and no command. The
TPC unit holds up to two rounds in flight, so the round of slot s + 1 can open
while the round of slot s still waits for a lagging finger. Each round keeps its
own fingers, field ends, set sums, map and reliable flags.

The fingers of the round are those that were running at the sample before the
opening, except a finger whose slot s began before it was running or whose field
end of slot s came before the opening. Each of them
counts in the round with its own field end of slot s, and a field end of the
slot before that comes first goes to the round of that slot. A field end or TPC
symbol of a finger that is not one of the fingers of its slot's round is
ignored. A finger whose DPCH frame starts during slot 14 of the other fingers
therefore joins from slot 0, and a finger that starts running after the slot 0
round opened joins from slot 1. The DPCH slots of the cells of the active set
must lie within half a slot of each other at the antenna, so that only the
rounds of two neighbouring slots are in flight at once. A field end or symbol of
a third slot is ignored.

A finger leaves a round when it is unassigned, and the symbols that it has added
stay in the sum. A finger unassigned before the round opens is not one of its
fingers, so the TPC symbols that it added before the opening are taken out of
its set's sum. They are taken out for one finger at a time, in two cycles for
each finger and one more for each cycle with a weighted TPC symbol, and the
round does not close meanwhile. Otherwise a round whose last awaited fingers are
unassigned closes at once. Its command, if it sends one, is registered at the
first core_clk edge after the edge at which the ``ASSIGN`` write takes effect,
and that of a second round that the same write closes at the second edge.

A round opens at the third core_clk edge after the edge at which the input
register takes the sample of the opening finger's last TPC chip. It reads the
cell reliable flags at that edge, and a flag that changes at the same edge is
read with its old value. A pilot is counted when the sample of its last chip was
taken at least 11 + q core_clk edges before the opening edge, where q is the
number of pilots that the estimator serves ahead of it, and is not counted when
that sample was taken fewer than 10 edges before. One in between may be counted
or not. Because q is at most ``NUM_FINGERS`` - 1, a pilot taken at least 10 +
``NUM_FINGERS`` edges before the opening edge is always counted. The delay of
the flags after a ``SIR_THRESH`` write is given in the interface specification.
The round takes ``RLS_MAP`` at the edge that adds its first weighted TPC symbol,
or at its opening edge when no symbol came before, and holds it to the close, so
every symbol of the round and the vote use one map. Each DPCH slot of a finger
takes ``SLOTFMT`` when its first chip is taken (interface specification, section
2.2).

For each set of the round's map, the round adds I + Q of every weighted TPC
symbol of the slot s fields of its fingers in a 25-bit sum, which cannot
overflow. A symbol counts in the round of its own slot whenever it is weighted:
before that round opens, while the round of the slot before is still open, or
while its own round is open. The round ends when each of its fingers has ended
its field of slot s and all those symbols are weighted. A set says down when its
sum is above zero. A set is reliable when any of its cells is reliable. A set
votes only while one of its fingers in the round is still assigned. The command
is down when any reliable set that votes says down, and up otherwise. A TPC
symbol whose bank is inactive or being cleared adds to its set's sum like any
other, and only its bank contribution is discarded. The command is registered at
``tpc_valid`` (one cycle) and ``tpc_down``. A round sends a command only when
one of its fingers that is still assigned ended its field outside a gap, so a
round whose fingers have all left sends no command. Commands
leave in slot order, so a round that ends while the round of the slot before is
still open closes one cycle after that round at the earliest. Within the timing
rule above this happens only when one unassignment ends both rounds.

Without contention, the command is registered at most 12 cycles after the last TPC
chip of the latest cell is at the sample input, the combiner's two bank cycles
included. With samples two cycles apart the bound is 13 cycles, because the
combiner then holds off for three cycles the symbol of a last TPC chip taken two
cycles after a read sample. The path takes 10 cycles: input register, despread,
hand-off, grant decision, grant, two multiply stages, set accumulate, vote and
output register.
Under full contention, with the wait for a grant of section 6.3, the bound is
14 + 3 x (``NUM_FINGERS`` - 1) cycles, which is 35 at eight fingers and 59 at
sixteen.
When every symbol handed off on the sample of the latest TPC chip or in the
three samples before it has a bank that is inactive or being cleared, the bound
grows instead by one cycle for each of those symbols other than the latest.

10 Configuration and resets
===========================

Configuration is written over 32-bit AHB-Lite in ``hclk``. The bridge passes each
access to the core domain over a four-phase request and acknowledge through
two-flop synchronizers, with address and data held stable while the request is
open. The register map and every access outcome are in the interface
specification.

``core_rst_n`` alone clears every core register, configuration included, and the
banks are swept again after it. While the core domain is in reset, AHB accesses
are answered with an ERROR. ``hresetn`` alone clears the bridge. A transfer that it
cuts may or may not take effect. The core domain carries on.

11 Clock gating and power
=========================

Gating is in two levels below the clock root, with a feed gate above the busiest
branch gates. Branch gates stand beside the root, and every register bank below a
branch has its own gate on its load enable. The feed gates stand in place of the
buffers that fed the finger gates and the gates of the estimator, the weighting
unit and the TPC unit. Each feed is open in every cycle in which a gate below it
is open, so with no finger assigned the finger branches stop at the feed. The
``core_clk`` root clocks only the feed gates, the branch gates that have no feed,
the synchronizers of the core reset and of the configuration request, and
``core_alive``. It also drives one ungated feed to the west pins, on which the
sample gates and the gates of pass-through stage one and its change flag stand.
The ``hclk`` root clocks only the bus gate and the bus reset, alive and
acknowledge synchronizers. The design target is 98% of flip-flops behind a gate,
against the requirement of 90%.

The feed gates are listed in the following table. The enable of each feed is the
OR of the enables of the gates that it clocks, so no gate below it loses an edge.

=====================  ====================================  ==========================================
Feed                   Gate                                  Clocks the gates
=====================  ====================================  ==========================================
fingers 4k to 4k + 3   ``g_finger_feed[k].u_feed``           ``g_finger[f].u_gate`` and
                                                             ``g_finger[f].u_gate_track`` of those
                                                             fingers
channel estimation     ``u_feed_chan_est``                   ``u_gate_chan_est``
weighting              ``u_feed_weight_unit``                ``u_gate_weight_unit``
TPC                    ``u_feed_tpc_unit``                   ``u_gate_tpc_unit``
=====================  ====================================  ==========================================

A feed of four fingers clocks eight gates, the kit's fanout limit. When a branch
gate of the estimator, the weighting unit or the TPC unit is copied for groups of
registers far apart, every copy hangs on the unit's feed.

The branch gates and the cycles in which each one is open are listed in the
following table. Each enable is a register or a short OR of registers, because a
branch gate's clock arrives more than 1 ns ahead of the clock at the registers it
feeds. The gates at the pins are the exception, described below the table.

======================  ==============================  ==============================  ==================================================
Branch                  Gate                            Registers                       Open in cycles with
======================  ==============================  ==============================  ==================================================
finger track            ``g_finger[f].u_gate_track``    phase, chip strobe, sample      the finger assigned and not yet seeking, a sample,
                                                        skip, finger gate enable        a chip strobe, a finger gate enable or a pending
                                                                                        request while assigned, and one cycle more that
                                                                                        returns the phase to idle
finger work             ``g_finger[f].u_gate``          codes, despreaders, hand-off    a chip cycle, a pending hand-off or the first
                                                                                        cycle after assignment
configuration           ``u_gate_config``               ``cfg_regs``, finger            a request not yet acknowledged or an acknowledge
                                                        configuration registers         not yet dropped, the cycle after a write, a
                                                                                        dropped contribution, a lost symbol
reference timing        ``u_gate_ref_timer``            reference counters, read        a sample, the read step after it, ``rd_sym_end``
                                                        timeline
channel estimation      ``u_gate_chan_est``             the whole unit                  a pilot request or a queued one, a pipeline step
                                                                                        announced in the cycle before, the cycle after a
                                                                                        configuration write, a pending filter clear or a
                                                                                        stale cell
weighting               ``u_gate_weight_unit``          the whole unit but the          a DPCH request or a queued one, a pipeline step
                                                        hold-off pipe                   announced in the cycle before, a weighted TPC
                                                                                        symbol
weighting hold-off      ``u_gate_weight_slot``          hold-off pipe of the combiner   ``rd_sym_end`` and the four cycles after it
                                                        slot (``slot_pipe``)
bank adder              ``u_gate_bank_adder``           ``bank_adder``                  a contribution (``acc_valid``) and the cycle after
                                                                                        it
combiner                ``u_gate_combiner``             the whole unit but the result,  ``rd_sym_end``, a slot start, the read slot, a
                                                        FIFO and soft-bit registers     result and a queued or owed symbol announced in
                                                                                        the cycle before, the cycle after a configuration
                                                                                        write, the stop count, a sweep, a jump of the read
                                                                                        timeline and the wait and clear that follow it
combiner output         ``u_gate_combiner_fifo``        result, FIFO, soft-bit          a sum stage, a valid result, a queued or owed
                                                        register, lost count and        symbol, ``sb_valid``, a set overflow flag
                                                        overflow flag
TPC                     ``u_gate_tpc_unit``             the whole unit                  a TPC field end, a weighted TPC symbol, a change
                                                                                        of a running flag or of ``CTRL.run``, an
                                                                                        unassigned round member, symbols of a finger that
                                                                                        left to take out of a sum or being taken out, the
                                                                                        clear of a round that never opened, the cycle
                                                                                        after any of these, ``tpc_valid``
deskew bank b           ``g_bank_gate[b].u_gate``       SRAM, read-modify-write and     a bank read, write, clear or sweep issued or in
                                                        clean flags, read data          flight, except the combiner's reads and clears
                                                        registers                       that a clean bank leaves out (section 6.3)
sample strobe           ``u_gate_sample_strobe``        ``smp_valid``, ``smp_frame``    ``rx_valid`` or ``smp_valid``
sample                  ``u_gate_sample``               ``smp_i``, ``smp_q``            ``rx_valid`` with any bit of ``ASSIGN`` set
pass-through stage one  ``u_gate_pass_one``             stage one                       any stage one group loading in this cycle
pass-through change     ``u_gate_pass_changed``         change flag                     any stage one group loading in this cycle, or the
                                                                                        change flag set
pass-through stage two  ``u_gate_pass_through``         stage two                       the cycle after any stage one group loaded
AHB-Lite bridge         ``u_gate_bus`` (``hclk``)       every bridge register but the   a selected transfer in its address phase, a data
                                                        synchronizers                   phase start or window flag, a state other than
                                                                                        IDLE, the bus domain in reset and until ``live``
                                                                                        is set
======================  ==============================  ==============================  ==================================================

A write to a unit whose branch is stopped is never lost, because the
configuration branch opens for every write whatever the unit gates do. The
estimator and the combiner keep copies of ``CTRL.run``, ``ASSIGN``,
``BANK_ACTIVE`` and ``SIR_THRESH``, which they update in the cycle after the
write. Their branches open in that cycle on one register that every write sets,
rather than on wide compares. The track branch stays open for one cycle after a
finger is unassigned, so the finger is in the idle phase when it is assigned
again. In the seek and track phases the track registers change only with a
sample, the chip strobe, the finger gate enable or a request still waiting for
its grant, so the track branch stops between samples while the finger is
assigned.

The hold-off pipe of the combiner slot shifts on ``rd_sym_end`` and for the four
cycles after it, whether or not a symbol waits, so it has a gate of its own and
the reads and clears of the combiner slot no longer open the weighting branch. The
pipe is read only in cycles that decide a grant, in which the weighting branch is
open. The shared bank adder also has a branch of its own, and the weighting branch
no longer opens in the cycle after a contribution unless that contribution was a
TPC symbol.

The reference timer reads the frame mark also with no finger assigned, so the
sample strobe and the frame mark load on every ``rx_valid``. The sample itself
loads only when some finger is assigned. A finger reads ``smp_i`` and ``smp_q``
only in its chip cycle, which follows a cycle with ``smp_valid`` in which the
finger was assigned and had left the idle phase. The phase leaves idle only at an
edge that ends a cycle with the finger assigned, so the finger was assigned in the
cycle of the sample as well, and the sample was loaded. A sample that arrives in
the cycle in which ``ASSIGN`` is written is therefore never read.

A stage one group of the pass-through loads only when its input differs from
its contents. A stage two group can differ from its stage one group only in the
cycle after stage one loaded, so one change flag opens stage two. A quiet bus
clocks nothing below any of the three gates, and the outputs still follow the
inputs exactly two cycles later.

The window and late flags of the bridge have no reset and are cleared only by
the ``hclk`` edges while the bus domain is in reset, so the bus gate stays open
from the assertion of the synchronized ``hresetn`` until ``live`` is set. A
transfer opens the gate from its own address phase, so the first access after
``hresetn`` has no wait state more than with a free-running clock.

Five gate enables come from input pins within the cycle and cannot be registered.
Their gates stand at the pins, the core gates on the ungated west feed and the
bus gate at the ``hclk`` root below the AHB-Lite pins. The budget of each enable
path, from the pin to the gate's enable pin, is the period less the input delay
and the clock uncertainty, as listed in the following table. The lead of the
gate's clock over the mean clock arrival at the registers and the setup time of
the gate come out of this budget.

=========================  ================================  ===========  ==========================  ========
Gate                       Enable                            Input delay  Logic after the pins        Budget
=========================  ================================  ===========  ==========================  ========
``u_gate_sample_strobe``   ``rx_valid`` or ``smp_valid``     2.9 ns       one OR with a register      4.994 ns
``u_gate_sample``          ``rx_valid`` and ``ASSIGN`` set   2.9 ns       one AND with an OR of       4.994 ns
                                                                          registers
``u_gate_pass_one``        any group compare                 3.3 ns       17-bit compare, OR of 8     4.594 ns
``u_gate_pass_changed``    any group compare or ``changed``  3.3 ns       as stage one, one OR more   4.594 ns
``u_gate_bus``             ``ahb_hsel``, ``ahb_htrans[1]``,  6.3 ns       one AND, OR with registers  5.825 ns
                           ``ahb_hready``
=========================  ================================  ===========  ==========================  ========

11.1 Power budget
-----------------

Standard-cell power is budgeted at 10% of full load when idle (configured, no
finger assigned) against the required 15%, so that four fingers on one cell at
SF128 stay below the required 40%. The budget is set from the sign-off power of
R35, the last build with the earlier clock structure, split by clock class with
``make power-split``. In R35 the standard cells drew 4.319 mW at full load (F)
and 1.334 mW in idle (I), a ratio of 30.9%. The following table gives the
split in mW.

=========================================  ======  =====  =======
Class                                      Full    Idle   Partial
=========================================  ======  =====  =======
root and trunk                             0.092   0.092  0.092
feed buffers of the branch gates           0.102   0.102  0.102
port branches and their stand-in stages    0.220   0.220  0.220
pass-through feed                          0.081   0.081  0.081
branch-gate clock pins                     0.117   0.092  0.094
free-running flip-flops                    0.037   0.037  0.037
``hclk`` tree, gates and flip-flops        0.148   0.148  0.148
buffers below the branch gates             1.175   0.315  0.205
bank-gate clock pins                       0.595   0.110  0.170
flip-flops behind gates                    0.826   0.078  0.210
logic and data                             0.926   0.058  0.218
=========================================  ======  =====  =======

The first seven rows, 0.772 mW, run at every load. A saving s in that network
lowers both figures, so the idle ratio becomes (I - s) / (F - s). The limit of
15% needs s = (I - 0.15 F) / 0.85 = 0.807 mW, and the budget of 10% needs
s = (I - 0.10 F) / 0.90 = 1.002 mW. Both exceed the whole always-on network, so
the branches that the idle case opens must shrink as well. In R35 these were the
combiner (0.277 mW with its gates), the reference timer (0.109 mW), the
weighting unit (0.076 mW), the six banks (0.060 mW) and the sample register
(0.023 mW). The design budget in idle is 0.10 mW for the root cluster, 0.06 mW
for the west feed, 0.03 mW for ``hclk``, 0.15 mW for the branches that idle
opens and 0.08 mW for logic, 0.42 mW in all. Full load then falls by the
removed network to about 3.7 mW, so idle comes to about 11% and partial load to
about 25%.

Before routing, the power of the three workloads is estimated on the
clock-tree database with ``make power-estimate``. Its netlist is simulated in
the testbench with Verilator, with cell models read from the typical Liberty
file of the standard cells, a latch model of the clock gate and the SRAM model
of the PDK. The toggle count and high time of every net are taken over the
sustained window of each run, every cell pin is annotated with them in
OpenSTA, parasitics are estimated from placement with the layer fit of the
flow, and power is reported at the typical corner (1.20 V, 25 C) with the
Liberty files of the sign-off tool. On R35's clock-tree database the estimate
gave 4.237, 1.273 and 1.572 mW against the sign-off tool's 4.319, 1.334 and
1.579 mW on the routed design, and reads the buffers below the branch gates up
to 15% low. The design is routed only when the idle ratio of this estimate is
at most 12%.

12 Limits and special cases
===========================

The following rules complete the sections above.

* Samples must be at least two cycles apart, and each finger's DPCH symbols at
  least 128 cycles apart.
* A change of ``DPCH.t_ref`` takes effect when hc next reaches 512 x T_ref, and a
  change of ``DESKEW.depth`` when the reference count next reaches 2 D.
* A reference frame ends when hc reaches 512 x T_ref and also when the reference
  count reaches 76,799, and at every hc frame start the count is set to
  (hc - 512 T_ref) mod 76,800. Each frame takes next_num of the frame before as
  its first number, whatever its length. When T_ref is changed from T_old to
  T_new, the frame that ends at the first hc = 512 x T_new is L = 38,400 - 256
  (T_old - T_new) chips long for a lowered T_ref. For a raised T_ref it is L =
  256 (T_new - T_old) chips long when hc reaches 512 x T_new before it next returns
  to 0, and L = 38,400 + 256 (T_new - T_old) chips otherwise. With D unchanged
  the read timeline sends the soft-bit pairs of the first floor(L / SF_eff)
  symbols of that frame, numbered on from its first number, and then jumps to the
  next frame's first number (section 3.2).
* A change of ``SCALE``, ``SLOTFMT`` or ``RLS_MAP`` applies to whole symbols,
  slots and rounds, as the interface specification gives.
* At SF4 the deskew window of 512 symbols limits D to about 2,048 chips less the
  path spread, although the register accepts 2,560.
* An SF/2 flag in an SF4 frame is ignored, and the symbols stay at SF4.
* The pattern sequence restarts at entry 0 whenever ``CTRL.run`` or
  ``CTRL.cm_enable`` is low.
* A frame that a running finger could not number hands off no DPCH symbols but
  still ends its TPC field as a gap, so a round never waits for it. These are the
  finger's frames while ``CTRL.run`` is low and until its next numbered frame
  start. A finger that is not yet running ends no TPC field.
* Two ``CTRL`` writes back to back, which clear and set ``CTRL.run`` 12 or 13
  core_clk edges apart at the rated clocks, can hold no sample between them.
  The stop still takes effect at the next sample (sections 3.2 and 4.1), so
  the numbering restarts as after a longer stop, and the banks are swept.
* If a finished symbol is still waiting when the next one finishes, the new one
  replaces it. Within the stated load this never happens.
* Clearing ``CTRL.run`` still produces the symbols that the read timeline has
  already ended, that is the symbols whose read sample was taken at least three
  core_clk edges before the write takes effect, and drains the FIFO and the owed
  zeros. The sweep of the active banks writes its first word at the ninth edge
  after the write takes effect, after the read and clear of the last of those
  symbols. r becomes 1,023 at the edge after the write takes effect and is held
  there while stopped.
* The count of owed zero symbols holds up to 16,777,215, about 17 s of symbols at
  SF4. Only a stall that loses more than that many symbols leaves the stream
  short.
* Activating a bank during its sweep restarts the sweep, and deactivating it does
  not stop it. Gap symbols are still read and cleared, and they update r.
* ``core_rst_n`` clears the TPC rounds and the slots of the last two rounds, so
  the first field end of a running finger after it opens a round whatever its
  slot. Setting ``CTRL.run`` clears the slots of the last two rounds, because the
  symbol numbering restarts, and leaves the rounds in flight as they are.
* Symbol numbers repeat modulo 1,024, so two frames of one run share their first
  symbol number when they are eight frames apart at SF4, and never when they are
  fewer than eight apart. The slots of the last two rounds are therefore
  forgotten at the second reference DPCH frame start after the newest round
  opened, 10 to 20 ms after the opening, counting only frame starts while
  ``CTRL.run`` is set. A field end of an answered slot never comes that late, and
  fingers that return after any pause get a command for every slot.

13 Floorplan and clocking
=========================

13.1 Outline
------------

The outline was derived from the synthesized design at 8 fingers and fixed at
RTL freeze (19687ba), where the standard cells took 602,969 um2 and the six
SRAMs 478,319 um2, so that 52% starting utilization gave the core below. From
the freeze on, the floorplan takes these figures as fixed, and an RTL change
moves the utilization instead (R12: 52.42%).

==============  ==============================  =========================
Item            Size                            Rule
==============  ==============================  =========================
die             1,843.68 x 1,152.90 um          1.6:1, wide east-west
core            7.68 to 1,836.00 um in x,       52% at freeze, with
                7.56 to 1,145.34 um in y        macros counted
SRAM block      545.76 to 1,795.68 um in x,     two rows of three,
                313.74 to 836.28 um in y        40 um from the east edge
channel         505.08 to 644.94 um in y        139.86 um between the rows
finger region   7.68 to 545.76 um in x          at least 510 um wide
==============  ==============================  =========================

The north row is placed R0 with its pins facing down and the south row MX with
its pins facing up, so every SRAM pin faces the channel. The read-data registers
sit along the pin edges and the pass-through stages in the south band at the west
and east pins. The plan puts the combiner in the channel, the weighting unit and
the bank write logic at the channel's west mouth and the fingers in the west
region.

13.1.1 Placement as built
^^^^^^^^^^^^^^^^^^^^^^^^^

The placer is not fenced, because the placer charges every placement blockage
of the floorplan to each fence or region as fixed area (GPL-0301), and with the
keep-outs lifted during global placement its timing-driven repair stopped
(RSZ-2008). Initial places for each unit were pulled back together within 60
iterations. The record "G1 to G4: unit placement guidance on R35" gives the
trials. The units settle as follows in R36 and R37, the runs of the idle power
change, as their detailed placement shows (``runs/r36_units.png``). The fingers
fill the west region and the west half of the north band, and the bank wrappers
fill the channel, as planned. The combiner sits in the east half of the channel
and, with its output registers, in the south-east corner. The weighting unit
sits along the south edge, in the west half of the channel and in a strip of
the north band. The estimator is split between the south band and the north-east
corner. The TPC unit sits in the south band's east half, in the channel and in
the north band. The configuration registers and the input and reference logic
sit in the north band, the reference timer east of the clock root. The
pass-through stages sit at the west and east pins of the south band. R35
placed the units in much the same way (``runs/r35_units.png``).

13.2 Power grid
---------------

The grid has Metal1 followpins, Metal5 straps across each SRAM's Metal4 supply
pins, and vertical TopMetal1 straps 4 um wide at a 75.6 um pitch, which are also
the block's supply pins. TopMetal2 carries nothing of the block.

13.3 Clocks
-----------

The clock pins sit on the north edge above the boundary between the finger
region and the SRAM block. Only the root cluster and the west feed run in every
cycle. No ungated ``core_clk`` wire runs farther than about 150 um from the root
buffer, except the west feed.

The root buffer sits below the ``core_clk`` pin and drives at most eight loads:
the feed gates, the group buffers and the west feed. Within about 100 um of it
stand the gates and registers listed in the following table.

====================  ==========================================================  ======================
Cluster part          Cells                                                       Clocked from
====================  ==========================================================  ======================
feed gates            ``g_finger_feed[k].u_feed`` (k = 0, 1, four fingers each),  root buffer
                      ``u_feed_chan_est``, ``u_feed_weight_unit``,
                      ``u_feed_tpc_unit``
branch gates below    ``g_finger[f].u_gate``, ``g_finger[f].u_gate_track``,       their feed gate
a feed                ``u_gate_chan_est``, ``u_gate_weight_unit``,
                      ``u_gate_tpc_unit`` and their copies
branch gates on the   ``u_gate_ref_timer``, ``u_gate_combiner``,                  group buffer
root                  ``u_gate_config``, ``g_bank_gate[b].u_gate``,
                      ``u_gate_pass_through``, ``u_gate_bank_adder``,
                      ``u_gate_weight_slot`` and their copies
free-running          the stages of ``u_core_reset`` and                          first buffer of the
registers             ``u_cfg_regs/u_req_sync``, ``u_cfg_regs/core_alive``        west feed
====================  ==========================================================  ======================

A feed gate takes the place of a group buffer, so the branch gates below it are
at the same depth as those on the root. It drives its branch gates directly, at
most eight of them. Every branch gate drives a buffer of its own beside it, so
that the weak gate sees one short load, and its branch is buffered out to the
unit from there. A unit's branch gate is copied once for each region that its
registers occupy (west of the SRAM block, east of it, the north band, the
channel and the south band), so that no branch tree spans an SRAM row, and
again for groups more than 500 um apart within a region. Groups of regions
that meet without a row between them (the west and east regions meet all
three bands) are joined when they lie within 500 um, and a group of fewer than
eight registers joins the nearest larger group that it meets, or else the
nearest larger group. Each copy gets a tree of its own, so the
parts are balanced once the trees are built. Delay cells are placed between the
gate of every earlier part and its buffer until the latest register of the part
is within 0.1 ns of the latest register of the whole gate at the slow corner.
The latest register does not move, so the insertion delay stays as built.
Free-running registers that the placer puts outside the cluster are moved into
it.

The west gates (``u_gate_pass_one``, ``u_gate_pass_changed``,
``u_gate_sample_strobe`` and ``u_gate_sample``) take their enables from the west
input pins within the cycle. A gate in the cluster would be about 1.5 mm from
those pins, so the west gates hang on the one ungated west feed instead. The
feed is a single spine from the root. It runs south, west of the SRAMs, to the
row of the sample registers, then west to the sample gate and south along the
edge to the stage-one gate. Both gates stand at the middle of their registers,
each with its buffer. Drive 4 repeaters stand on the spine at equal steps of at
most 400 um. The sample strobe gate stands at its two registers, less than 400
um from the spine, drives them directly and taps the spine at its nearest point.
The placer puts the change flag register far from the spine, so its gate stands
at the end of the spine together with the cell that drives its enable, and its
gated branch runs out to the register. This keeps the enable from the pins
short. The bus gate ``u_gate_bus`` stands below the ``hclk`` pin and clocks the
bridge, and only the reset, alive and acknowledge synchronizers of ``hclk`` hang
on the pin's net beside it.

Clock buffers cannot stand on the SRAMs, so branches to the east run along the
bands and the channel, with a repeater every 400 um on the long wire to the
first buffer of a branch. A wire whose straight line would cross the SRAM
block runs along the block's west or east gap instead, whichever is shorter,
with its repeaters on that path. Every bank gate drives its flip-flops directly. A
gate whose register bank is wider than eight flip-flops, or whose sinks would
load it with more than about 22 fF, is cloned, and each copy sits at the middle
of its own sinks. This keeps the gate's output slew under 150 ps at the typical
corner. No gate or buffer drives more than eight sinks, which is the kit's
fanout limit.

The registers on port paths, the first and last register of every scan chain
included, must be clocked within 0.5 ns of their mean arrival at the slow
corner. They are clocked without stand-in stages. The stage-one, change flag
and sample registers reach about the depth of the branches on the root through
the west spine. The sample strobe registers tap the spine near the root and are
clocked about 1.5 ns before the mean. No scan chain starts or ends on a
free-running register. The ECO stage then adds delay cells in front of any port
register clocked more than 0.3 ns before the mean, which it takes over the same
registers as the sign-off check.

The insertion delay must be at most 2.7 ns at every corner. R37 missed it at
3.486 ns at the slow corner, where a group of five output registers of the
combiner in the north band joined the output gate's tree in the south-east
corner across both rows, as a small group does when no larger group meets it.
It is shared out as follows on the latest branches, those below a feed gate. A west branch
spends on the feed, about 1.1 ns to its gate, what the others spend on their
longer trees.

=======================================  ========
Stage                                    Budget
=======================================  ========
port, root and group buffer or feed      0.40 ns
branch gate and its buffer               0.40 ns
branch tree                              1.30 ns
bank gate                                0.35 ns
margin                                   0.25 ns
=======================================  ========
