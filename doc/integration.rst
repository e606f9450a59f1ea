.. ----------------------------------------------------------------------------
.. integration.rst  Integration notes for the modem top
.. ----------------------------------------------------------------------------

===============================
Tahr-RAKE integration notes
===============================

1 The block at the top
======================

``rake`` is one flat hardened level with its own supply pins. It is delivered as
GDS, an abstract LEF, Liberty timing models at the slow and fast corners, the final
netlist, SPEF and the SDC of each mode. All of them are rebuilt by the Makefile
from the repository and the installed IHP SG13G2 PDK.

The pins sit on the edges given in the interface specification (samples and
pass-through in on the west edge, pass-through out and soft bits on the east, AHB,
clocks, resets and scan on the north, TPC on the south). The clock pins lie above
the boundary between the finger region and the SRAM block.

2 Layers and supplies
=====================

Signals use Metal1 to Metal5 and TopMetal1. TopMetal2 is left to the chip, and the
top joins the block's vertical TopMetal1 straps, which are the block's VDD and VSS
pins, with its own TopMetal2 grid. The static IR-drop limit of 3% per rail is
shared between the levels, because their drops add. The block's own share is given
in the README with the run that measured it.

3 Clocks and resets
===================

``core_clk`` (122.88 MHz) and ``hclk`` (80 MHz) are asynchronous. The neighbours'
budgets assume a clock insertion delay of at most 2.7 ns inside the block. Port
budgets count from the mean clock arrival at the block's registers, so the top
must align its own registers to that arrival.

``core_rst_n`` and ``hresetn`` are asserted asynchronously and released inside the
block through synchronizers. Each must be held low for at least 64 ns. Either may
be asserted alone; the interface specification gives the outcome.

4 Test
======

In the ``shift`` mode both clocks come from one tester clock at 40 ns,
``scan_mode`` and ``scan_en`` are high, and the block's flip-flops form eight
chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. A chain that passes from one
clock tree to the other does so through a lockup latch. In ``func`` both scan
controls must be held low.

5 The pass-through bus
======================

The 136-bit bus of the HSDPA equalizer enters on the west edge and leaves on the
east edge two ``core_clk`` cycles later. Its two register stages belong to the
block and are timed with it. They are reset by ``core_rst_n``.
