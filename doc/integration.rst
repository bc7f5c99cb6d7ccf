=================
Integration notes
=================

The selector is a hard block of the modem, about 1,920 x 1,625 um (fixed at
RTL freeze), delivered in two revisions (base and rate) with the same outline,
pins and macro placement. It takes its clock from the modem's clock root at the southwest corner, its
supply from the modem's TopMetal2 grid, and leaves TopMetal2 free for the
modem over its whole area. The ports and registers are specified in the
interface specification, and the implementation in the specification.


Views
=====

The Makefile builds the hand-off views for each revision from the routed
layout.

===========  ==============================================================
view         contents
===========  ==============================================================
GDS          full layout of the block, macros merged
LEF          abstract with the outline, pins in their order and positions,
             the TopMetal1 supply pins and the obstructions
Liberty      timing model at the slow (1.08 V, 125 C), typical (1.2 V, 25 C)
             and fast (1.32 V, -55 C) corners
netlist      Verilog netlist with scan chains stitched
SPEF         extracted parasitics per corner
SDC          constraints of the modes func and shift
===========  ==============================================================

Timing figures that rest on the kit's SRAM models are marked as estimates in
the run records.


Pins
====

=======================================  =====  ======================================  ======
pins                                     count  edge                                    layer
=======================================  =====  ======================================  ======
``clk``, ``rst_n``, ``axi_phase``        3      south, 20 to 60 um from the southwest   Metal2
                                                corner
``est_``                                 107    west, along the middle band             Metal3
``dec_``                                 24     east, along the middle band             Metal3
``s_axi_`` (with ``s_axi_aresetn``)      113    north, between the working stores       Metal2
``scan_``, ``test_mode``, ``bist_``      21     south, between the macro columns        Metal2
=======================================  =====  ======================================  ======

Pin positions are the same in both revisions. The modem's estimator sits to
the west, the adaptive-modulation controller to the east and the AXI4-Lite
interconnect to the north.

Every port is budgeted for a driver like ``sg13g2_buf_4`` and a load of 20 fF.
Budgets outside the block count from the mean clock arrival at the block's
registers, and minimum delays are 0.

==================================  ==============  ==============  ==========
ports                               input (ns)      output (ns)     clock
==================================  ==============  ==============  ==========
``est_``                            3.3             3.3             clk
``dec_``                            2.9             2.9             clk
``s_axi_``                          6.5             5.8             axi_clk
``axi_phase``, ``bist_``            3.3             2.9             clk
``scan_`` in shift                  10              10              clk
==================================  ==============  ==============  ==========

The reset pins carry no clock relation. Inside the block their paths to the
clear pins and to the first synchronizer flops are held to one core period
(7.27 ns).


Clocking
========

``clk`` is fed by the modem's clock root at the southwest corner pin, at
137.5 MHz in func and 25 MHz in shift. Inside the block a trunk on Metal4 and
Metal5 runs from the pin up the west side and along the middle to a tap near
the centre of the sinks, and a tree below it serves every flop and macro
clock pin. The insertion delay from the pin is at most 3.0 ns at every corner
and mode, and the skew at most 0.6 ns. Both are measured by the project's clock
script on the routed layout after its timing ECO, over every flop and every
macro clock pin (7,783 pins, 34 of them on macros), with extracted parasitics.
The figures below come from ``make signoff`` in a clean checkout of commit
9993fea, whose routed and ECO layouts the later commits rebuild unchanged.

======  ====================  ==========  ====================  ==========
corner  func insertion (ns)   func skew   shift insertion (ns)  shift skew
                              (ns)                              (ns)
======  ====================  ==========  ====================  ==========
slow    2.216                 0.252       2.216                 0.252
typ     1.412                 0.158       1.412                 0.158
fast    0.981                 0.125       0.981                 0.125
======  ====================  ==========  ====================  ==========

Every figure is inside the limits of 3.0 ns and 0.6 ns, with 0.78 ns of
insertion and 0.35 ns of skew in hand at the slow corner. The two modes share
the tree and its timing, so they give the same figures.
The latest pin is a bit of a covariance bank's write register (``word``) and
the earliest a CMAC product register (``cov.m1_ii``). The modem's clock tree
is balanced against these insertion delays.

``axi_clk`` is made inside the block by a clock gate at the end of the trunk, which
passes the ``clk`` pulse after each cycle in which ``axi_phase`` is high. The
modem's clock control drives ``axi_phase`` in the core domain, high in every
other core cycle, so that ``axi_clk`` is in phase with the modem's 68.75 MHz
AXI4-Lite clock at the boundary. The AXI4-Lite ports are timed against that
phase. ``axi_phase`` must keep running through both resets. In shift the gate
is held open by ``scan_en``.


Power
=====

The block's supply pins are its vertical TopMetal1 straps, 2.2 um wide, one
VDD and one VSS strap every 75.6 um across the whole width. Metal5 straps and the Metal1 cell
rails lie below them, and signals use Metal1 to Metal5 only. The block has no
TopMetal2 shapes.

The modem supplies the block through its own TopMetal2 grid. The block's
static IR analysis assumes horizontal TopMetal2 straps of each net every
100 um across the block, with a via at every crossing of a TopMetal2 strap and
a TopMetal1 strap of the same net, and takes those crossings as its feed
points. The analysis places the VDD straps 50 um above the die's south edge
and every 100 um from there, and the VSS straps midway between them. The list
of feed points is generated from the routed layout by ``flow/feed_points.py``
into ``signoff/msel.feeds.toml``. A coarser grid or missing vias move the feed
points apart and raise the drop inside the block above its analysed figure.

The block keeps its static drop within 3% of the supply per rail (36 mV at
1.2 V) from those feed points, at the typical corner with the workload's
activity. The modem's own drop from its supply to the feed points adds to
this, so the chip budget must leave room for both.

TopMetal2 is kept out of the block, and the modem may route its grid and
signals over the whole outline on TopMetal2. Where the modem's TopMetal2 lines
over the block are wider than 5 um and run side by side for more than 50 um,
they must stay 5 um apart (the kit's TM2.bR), power straps included.
TopMetal1 and the layers below are used by the block and are not available to
the modem over it.


Resets
======

``rst_n`` resets the core and ``s_axi_aresetn`` the AXI4-Lite slave and the
configuration registers. Both are asserted asynchronously and released
through synchronizers inside the block, so the modem needs no synchronizer of
its own.

==================  ==========================================
reset               minimum time low
==================  ==========================================
``rst_n``           4 ``clk`` cycles
``s_axi_aresetn``   4 ``axi_clk`` cycles (8 ``clk`` cycles)
==================  ==========================================

After power-up both resets must be asserted together with the clock and
``axi_phase`` running. A core reset alone keeps the configuration, so the
modem can restart the datapath without reprogramming it. An AXI reset alone
restores the register defaults while the datapath keeps running with them.
The effects of each reset are given in the interface specification, section
Resets.


Memory test
===========

Memory test runs March C- at speed on all 15 macros. A 0-to-1 change of
``bist_start`` starts it, ``bist_done`` rises when it ends, and ``bist_fail``
is then valid. It is normally run after the power-up reset and before the
estimator starts. If it is run in service, the estimator is held off for the
length of the test (``est_ready`` is 0), no new decision is offered, and all
averages and decided flags start afresh afterwards, so the first decisions
after it come from single sets. A decision already offered when the test
starts remains valid until the controller takes it.


Scan
====

The block has eight scan chains, balanced by length, from ``scan_in[7:0]`` to
``scan_out[7:0]``. In shift ``scan_en`` and ``test_mode`` are 1 and ``clk``
runs at 25 MHz. ``test_mode`` also bypasses both reset synchronizers, so that
the tester controls the resets directly from the pins. The chain order is in
the delivered netlist.


Revisions
=========

Both revisions are delivered with the same outline, pins and macro placement,
so the modem top takes either without change. The rate revision's selector is
enabled by bit 0 of ``RATE_CTRL`` (0x100), which resets to 0. With the enable
at 0 the rate revision behaves exactly as the base revision.
