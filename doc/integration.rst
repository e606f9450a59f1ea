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
``make views`` from the repository and the installed IHP SG13G2 PDK.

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
fill (sg13g2_fill_*)   73,296     left out    contained
antenna diodes         1,215      contained   contained
supply pins            VDD, VSS   left out    contained
=====================  =========  ==========  ===============

The antenna diodes stay in the timing netlist because the SPEF names their
pins. The physical netlist is meant for LVS at the top. The counts are those of
R11's final database.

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
would count that load twice (about 50 ps at the slow corner). The models contain the clock
insertion delay of each clock (its minimum and maximum clock tree path) and the
setup, hold and clock-to-output arcs through the tree. The OCV derate, the port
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

``rake.sdc`` is the functional mode as OpenSTA holds it on the routed and
extracted design. Its port delays are given against the register whose clock
arrival lies nearest the mean of its clock, which the repository's SDC chooses
when it is read. The written file names that register, so it can be read with
the netlist alone.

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
estimates.

The figures of the R11 database are given in the following table, in mW. The
last two columns are the earlier estimate from RTL activity, kept for
comparison.

========  ===============  =====  ==========  =====  ============  =====
Workload  Window, us       Total  Std. cells  Ratio  RTL estimate  Ratio
========  ===============  =====  ==========  =====  ============  =====
workload  294.2 to 860.8   5.04   5.01        100%   9.93          100%
idle      154.6 to 301.5   1.33   1.32        26.4%  1.37          13.8%
partial   254.6 to 821.2   2.37   2.37        47.3%  3.96          39.9%
========  ===============  =====  ==========  =====  ============  =====

The RTL estimate mapped simulated activity onto 6% of the netlist's pins and
left the rest to the timing tool's propagation, which counts every input change
at a cell's output. That doubled the full-load figure, almost all of it in the
datapath, while the clock network agreed within 3%. With the gate-level activity
and the estimate's own libraries, parasitics and constraints, the full load
comes to 5.09 mW, so the activity accounts for the whole difference.

Both ratios miss the specification's limits (15% and 40%). At partial load the
TPC unit draws 0.81 mW, as much as at full load, because its branch gate is
open in every cycle while any finger runs. In idle the combiner draws 0.24 mW,
because it reads and clears the banks at every reference symbol while
``CTRL.run`` is set, with no finger assigned. The rest of the idle power is in
parts that run whatever the load: the ``core_clk`` root and trunk, the ``hclk``
tree and the bus interface, the configuration registers, the reference timer
and the input register.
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

The results on R11's final database are given in the following table. The
models were written by the current scripts from that database.

======  ===========  ================  ============  =================  =================  ===========
Corner  Check arcs   Clock-to-output   Clock trees   Largest check      Largest output     Result
======  ===========  ================  ============  =================  =================  ===========
slow    810          724               8             +0.01 ps           -0.99 ps           pass
typ     810          724               8             +0.01 ps           -0.88 ps           pass
fast    810          724               8             +0.01 ps           -0.96 ps           pass
======  ===========  ================  ============  =================  =================  ===========

The models that R11 itself wrote, before output loads were left out of the
model script, fail the check on 716 of the 724 clock-to-output values at the
slow corner, by up to +51.5 ps (``sb_data[3]``), and at the fast corner by up to
+20.9 ps (``scan_out[4]``), because they carried the SDC's load. The typical
model read against the slow flat timing fails by up to 1.29 ns. ``make liberty-check-case`` shows the check
failing on a copy of the slow model whose ``rx_frame`` setup is 50 ps late, on
that arc alone.

The models hold one clock-to-output delay for each clock edge, the latest, so
the top times hold at the outputs with it. In the flat design the earliest
arrival at an output lies up to 300 ps before the latest at the fast corner,
451 ps at the typical and 716 ps at the slow corner (``ahb_hresp`` at each).
Hold at the top on such outputs is therefore optimistic by up to that amount
when it is timed with the models, and it is checked with the netlist and the
SPEF instead.
