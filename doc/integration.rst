=================
Integration notes
=================

The selector is a hard block of the modem, about 1,920 x 1,625 um (fixed at
RTL freeze), delivered in two revisions (base and rate) with the same outline,
pins and macro placement. A compact derivative of both revisions, about
1,920 x 1,402 um, serves a modem with less room (section Compact
derivative). It takes its clock from the modem's clock root at the southwest corner, its
supply from the modem's TopMetal2 grid, and leaves TopMetal2 free for the
modem over its whole area. The ports and registers are specified in the
interface specification, and the implementation in the specification.


Views
=====

The hand-off views are made from the layout after its timing ECO, which is
the layout that sign-off judges. ``make views`` writes them for the base
revision into ``build/msel/eco/views``, and ``make views BUILD=build/msel-rate``
writes the rate revision's into ``build/msel-rate/eco/views``. ``VIEWS_FROM``
names another layout folder. The target ends with the view check below. The
link-mode flag stepping of each revision has views of its own, made the same
way from its layout by ``make linkflag-signoff`` and ``make
rate-linkflag-signoff`` into ``build/msel-linkflag/views`` and
``build/msel-rate-linkflag/views``. Its outline, pins, pin order, macros and
supply grid are those of the first stepping, so the modem top takes either
stepping of a revision without change, and only the timing models, the
netlist, the SPEF and the GDS differ.

=============  ================================  ==========================================
view           file                              contents
=============  ================================  ==========================================
GDS            ``msel_top.gds``                  link to the ECO layout's GDS, macros merged
LEF            ``msel_top.lef``                  abstract with the outline, 268 signal pins,
                                                 the TopMetal1 supply pins ``VDD`` and
                                                 ``VSS`` and the obstructions of each layer
Liberty        ``msel_top_MODE_CORNER.lib``      timing model of func or shift, one cell
                                                 ``msel_top``
netlist        ``msel_top.v``                    routed Verilog netlist, scan chains stitched
SPEF           ``msel_top_CORNER.spef``          sign-off's parasitics of the routed layout
SDC            ``msel_top_MODE_CORNER.sdc``      constraints of func or shift, standing alone
pin order      ``msel_pins.csv``                 name, edge, layer and position of each
                                                 signal pin
=============  ================================  ==========================================

=======  =====================  ============================
corner   standard cells         macros
=======  =====================  ============================
slow     1.08 V, 125 C          1.08 V, 125 C
typ      1.2 V, 25 C            1.2 V, 25 C
fast     1.32 V, -40 C          1.32 V, -55 C
=======  =====================  ============================

Liberty models
--------------

Each model is written by OpenROAD's ``write_timing_model`` in a session of
its own for each mode and corner, with only that corner's libraries loaded.
With several corners loaded, the fast model would take the slow corner's
clock-to-output delays and hide hold misses at the top. The func models read
the func constraints and the shift models the shift constraints (``clk`` at
25 MHz, ``scan_en`` and ``test_mode`` at 1). Both are read without their
``set_driving_cell`` lines, because the driving cell would otherwise be
counted into every arc. The shift session reads the SPEF that the func session
of its corner has written. Port delays and the external load are not part of
the model.

The setup and hold arcs of the inputs contain the 5% derate of the
constraints. The clock-to-output arcs do not, so that the top's own derates
apply to them. The earliest clock-to-output delay stands in the arcs that carry
an ``sdf_cond``, the latest in the others. The clock pin carries the insertion
delay as its minimum and maximum clock tree path, against which the modem
balances its tree.

Every data and scan input has setup and hold arcs in both modes, because the
flops check their data and scan inputs whatever the scan enable is. The modes
differ at the reset pins. In func these have setup arcs to the first
synchronizer stage, while the block itself bounds them by a maximum delay that
the model does not hold. In shift the synchronizers are bypassed and the arcs
end at the flops' clear pins. All other arcs of the two modes agree to within
0.004 ns, because both modes use the same clock tree.

The figures of the base revision's release 1.1 layout (commit 6891e5b), at
zero slew on the clock pin:

=======  ======================  =====================  ==============
corner   clock tree path (ns)    mean arrival at the    minimum period
         min / max               registers (ns),        (ns)
                                 ``clk`` / ``axi_clk``
=======  ======================  =====================  ==============
slow     1.967 / 2.191           2.114 / 2.121          6.905
typ      1.252 / 1.401           1.347 / 1.351          4.425
fast     0.860 / 0.965           0.922 / 0.929          2.999
=======  ======================  =====================  ==============

The clock tree path is the same in both modes. The setup arcs of the reset
pins for a rising input (release) in func and shift, as the view check's timer
reads them on the same layout (the models agree to within 0.01 ns):

=======  ========================  ==========================
corner   ``rst_n`` (ns)            ``s_axi_aresetn`` (ns)
         func / shift              func / shift
=======  ========================  ==========================
slow     -0.628 / 2.993            -1.150 / 1.112
typ      -0.424 / 1.850            -0.750 / 0.692
fast     -0.302 / 1.159            -0.526 / 0.398
=======  ========================  ==========================

Timing figures that rest on the kit's SRAM models are marked as estimates in
the run records.

Inputs that switch together
---------------------------

The models are written with each input of a gate timed alone. By default the
layout tool's timer, which writes the models, counts inputs of one gate that
carry the same signal as switching together, and takes time off the gate's
earliest delay and output slew for it. OpenSTA, which sign-off and the view
check use, times each input alone. With the default the hold arcs of
``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_wdata`` and ``s_axi_wstrb`` came
out up to 0.039 ns larger than OpenSTA's on release 1.0's layout.

The largest case was ``s_axi_awvalid``. It reaches the hold multiplexer of
``regs.held_addr[0]`` (``_075047_``, an ``sg13g2_a22oi_1``) on B2 through a
NAND gate and an inverter, and on A1 through one more inverter, so the two
inputs switch at once. On a falling ``s_axi_awvalid`` at the slow corner the
gate's earliest delay is 0.057 ns in the layout tool's default timing and
0.090 ns in OpenSTA. For ``s_axi_wdata[9]`` the difference lay in the output
slew of the first ``sg13g2_a22oi_1`` on its path (0.098 against 0.115 ns).

===================  ==================  ==================  ==========
hold arc, slow       model, default      model, inputs       OpenSTA
                     timing (ns)         timed alone (ns)    (ns)
===================  ==================  ==================  ==========
``s_axi_awvalid``    1.471               1.432               1.432
``s_axi_wdata[9]``   0.829               0.812               0.812
===================  ==================  ==================  ==========

These figures are for a falling input on the base revision's release 1.0
layout. Timing the inputs alone changes 67 of the 996 figures of the slow
func model, by 0.001 to 0.039 ns, all of them hold arcs of these inputs, and
leaves every hold arc within 0.001 ns of OpenSTA. The largest difference is
0.025 ns at typ and 0.016 ns at fast, and the shift models have the same.

In the rate revision the largest hold difference is 0.040 ns (``s_axi_awvalid``
at slow). Its shift models also have setup arcs of ``s_axi_awvalid``,
``s_axi_wvalid`` and ``s_axi_aresetn`` that are 0.040 ns larger at slow
(0.027 ns at typ), all on their paths to ``regs.thr_two[6]``. A rate shift
model at slow written with the inputs timed alone agreed with OpenSTA to
within 0.005 ns on every figure.

The models are delivered with the larger arcs. They err on the safe side,
because a top that meets them meets the block's own hold timing with that much
to spare.

Parasitics
----------

Each corner's SPEF is sign-off's own parasitics of that corner. The sign-off
command extracts the routed layout once with the platform's OpenRCX rules and
the kit's via resistances, and writes a file for each corner in which the
capacitance is scaled by 1.12 at slow and 0.88 at fast. The scale stands in
the ``*C_UNIT`` line (1.12 PF, 1 PF and 0.88 PF), so a reader of the files
must apply that multiplier. ``make views`` runs the sign-off command's
parasitics check alone on the layout and delivers its three files unchanged.
The func and shift sessions of a corner read that corner's file, so both
models rest on the parasitics of sign-off's timing, and the clock figures in
section Clocking come from the same files.

Constraints
-----------

The block's constraints count the port budgets from the mean clock arrival at
the registers through the sign-off command's helper, which the top cannot
source. ``flow/views_sdc.py`` writes each mode's constraints again with the
mean arrival that the corner's session measured (with the driving cell of the
constraints on every input). The arrival is added to every input budget and
taken from every output budget, so there is one file per mode and corner.
Clocks, case analysis, uncertainty, derates, driving cell, load and the reset
bounds are copied unchanged. The shift files use the arrival of ``clk`` in
func, since the tree is the same.

Pin order
---------

``flow/pin_order.py`` reads the pins from the DEF and lists the signal pins
counterclockwise from the southwest corner, with the position of each pin's
centre along its edge in um. The list of the signed-off base layout is
committed as ``doc/msel_pins.csv``, and sign-off's ``rebuilt`` check holds the
list built for the layout it judges equal to it. The same entry belongs in the
rate revision's configuration, so that both revisions are held to one pin
order.

View check
----------

``flow/check_views.py`` runs at the end of ``make views`` and fails on any
difference, and also when it cannot run (a missing file, an unparsed line or
a timer that stops or takes over 15 minutes).

* Every pin of the LEF must have exactly the layers and rectangles of the
  DEF, to 1 nm, the LEF's size must equal the die, and the LEF must hold no
  TopMetal2 shape.
* Each model is compared with OpenSTA on the routed netlist with the
  corner's SPEF and the constraints of its mode, counted as the model counts
  them. For every input the worst setup and hold margin, and for every output
  the latest and earliest clock-to-output delay without external load, must
  agree within 0.05 ns, separately for a rising and a falling port. A port
  with an arc on one side only fails.
* Every delivered SDC must read in the timer without the sign-off helper and
  without a warning.

In the release 1.1 run (commit 6891e5b) all 270 LEF pins match the layout in
both revisions, and the 996 port figures of each model agree with the timer to
within 0.010 ns (slow), 0.009 ns (typ) and 0.006 ns (fast) in the base
revision and 0.012, 0.012 and 0.008 ns in the rate revision, in both modes.
``make check-views-fault`` plants a LEF pin moved by one track, a
TopMetal2 obstruction, a func setup arc and a shift hold arc each 0.1 ns
longer, and the block's own func constraints into a copy of the views, and
passes only when the check reports all five.

With the layout tool's default timing of inputs that switch together, release
1.0's models had differed from the timer by up to 0.039 ns (base) and
0.041 ns (rate), and a development layout with spare cells by 0.045 ns on a
shift setup arc of ``s_axi_aresetn``.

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
macro clock pin, on sign-off's parasitics of each corner (section Parasitics).
The slew on every pin of the tree is at most 0.15 ns at every corner and mode,
the limit that both modes' SDC carry to the top (``set_max_transition
-clock_path``). The rate revision's tree is held to 0.140 ns at the slow corner
as well. The figures below come from release 1.5's run
(``runs/release_1_5.rst``), in which func and shift gave the same figures.
The base
revision's tree has 7,877 clock pins (34 on macros, 94 on spare flops), the
rate revision's 8,165.

=======  =========  ====================  ==========  =============================
corner   revision   insertion (ns)        skew (ns)   worst clock-path slew (ns)
=======  =========  ====================  ==========  =============================
slow     base       2.494                 0.278       0.150
typ      base       1.594                 0.184       0.094
fast     base       1.102                 0.129       0.066
slow     rate       2.590                 0.291       0.114
typ      rate       1.663                 0.206       0.084
fast     rate       1.168                 0.166       0.067
=======  =========  ====================  ==========  =============================

Both revisions are inside the limits of 3.0 ns and 0.6 ns, with at least
0.41 ns of insertion and 0.30 ns of skew in hand at the slow corner. The base
revision's worst pin at the slow corner (the clock pin of a working store's
output register, ``eig.store[1].macro.b_dout[5]``) reads 0.1499 ns, so it
meets the 0.15 ns limit with no margin. Its layout is in silicon and keeps
that tree. The flag stepping of each revision gives the same insertion and
slew as its first stepping and a skew within 0.005 ns of it. The two modes
share the tree and its timing, so they give the same figures. A top that
takes either revision can balance to the later of the two (2.59 ns at the
slow corner). The modem's clock tree is balanced against these insertion
delays.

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
VDD and one VSS strap every 75.6 um across the whole width, with two more VDD
straps in the gap between the covariance columns (x 949.78 and 987.58 um), one
more VDD strap in the west strip (x 80.38 um) and one more VSS strap in the
east strip (x 1,819.18 um), 54 straps in all. The rate revision has one more
VDD strap in the east strip (x 1,894.78 um), 55 straps in all. Metal5 straps
and the Metal1 cell rails lie below them, and signals use Metal1 to Metal5
only. The block has no TopMetal2 shapes.

The modem supplies the block through its own TopMetal2 grid. The block's
static IR analysis assumes horizontal TopMetal2 straps of each net every
100 um across the block, with a via at every crossing of a TopMetal2 strap and
a TopMetal1 strap of the same net, and takes those crossings as its feed
points. The analysis places the VDD straps 50 um above the die's south edge
and every 100 um from there, and the VSS straps midway between them. The list
of feed points is generated from the routed layout by ``flow/feed_points.py``
into ``signoff/msel.feeds.toml``, and into ``signoff/msel-rate.feeds.toml``
for the rate revision, whose extra strap adds feed points. A coarser grid or
missing vias move the feed points apart and raise the drop inside the block
above its analysed figure.

The block keeps its static drop within 3% of the supply per rail (36 mV at
1.2 V) from those feed points, at the typical corner with the workload's
activity. In the release 1.1 run (commit 6891e5b) the worst rail of the base
revision drops 1.39 mV (0.12%) at 82.3 mW. On the rate revision's rebuilt
layout of release 1.3 (``runs/release_1_3.rst``) the worst rail drops
1.16 mV (0.10%) at 84.7 mW, where release 1.1's rate layout dropped 1.43 mV.
The modem's own drop from its supply to the feed points adds to this, so the
chip budget must leave room for both. The feed points assume the 100 um
TopMetal2 pitch above. A pitch of 200 um would double the distance from the
worst rail segment to its nearest feed point.

TopMetal2 is kept out of the block, and the modem may route its grid and
signals over the whole outline on TopMetal2. Where the modem's TopMetal2 lines
over the block are wider than 5 um and run side by side for more than 50 um,
they must stay 5 um apart (the kit's TM2.bR), power straps included.
TopMetal1 and the layers below are used by the block and are not available to
the modem over it.

Power per workload
------------------

Power is given at sign-off's power corner (typical, 1.20 V, 25 C) in
functional mode with ``clk`` at 137.5 MHz. The activity comes from the bench's
workload run on the final netlist, and the loads from the extracted wires.
Glitches are not counted. The base workload streams channel estimates of all
64 subbands at one set every 65 cycles with the rate enable at 0. The rate
workload streams another draw of the same kind with ``RATE_CTRL`` bit 0 set
and losses that spread the decisions over all four levels.

The rate revision's bench runs both in one run (``test=workload,rate=workload``).
It runs the base workload, resets both domains, writes the rate registers and
prints ``FIGURE rate_start_ns``, then runs the rate workload. Sign-off's
figure for the rate revision covers the whole run. ``make power-split`` takes
the two parts apart: it runs sign-off's power check on the base revision's
own workload and twice on the rate revision's run, once up to
``rate_start_ns`` and once from it. Each window is set by a small
configuration in the output folder that includes the revision's own and adds
only ``to_ns`` or ``from_ns`` under ``[power]``, because an entry of
``[vars]`` can name the figure but cannot leave the bound out. The base part
of the run includes the reset and register writes before the rate workload,
about 1.3 us of 483 us.

The base revision is not run on the rate workload. It ignores the enable, so
such a run exercises the same logic in the same way as its own workload, on
another draw of channel data. The rate part of the bench also checks every
decision against the rate rule, which the base revision's threshold decisions
fail, and sign-off's power check refuses a workload that fails. The base
workload's figure therefore stands for the base revision on either workload.

==============  ===============  ======================  ========  ========
revision        workload         window of the run       power     clock
==============  ===============  ======================  ========  ========
base            base             whole run, 482,134 ns   82.30 mW  18.71 mW
rate            base, enable 0   0 to 483,413 ns         84.92 mW  20.09 mW
rate            rate, enable 1   483,413 to 969,416 ns   85.14 mW  20.09 mW
==============  ===============  ======================  ========  ========

These figures come from ``make power-split`` on the base layout of release
1.1 and the rate layout rebuilt for release 1.3 (built at commit a5bf0f3;
its DEF and GDS are byte for byte those of the release 1.3 run at 17f0cdf). The
base revision's figure equals its sign-off figure. The rate revision draws
2.6 mW more than the base on the base workload, 1.4 mW of it in its clock
tree, and 0.2 mW more again on the rate workload. In release 1.1 its figures
were 84.38 and 84.60 mW (clock 19.68 and 19.69 mW): the rebuilt tree keeps
the drivers of its upper branches at their size, which costs 0.4 mW.
Release 1.0 gave 78.17, 81.48 and 81.70 mW, before the clock tree was built
to the slew limit and the spare flops joined it. The energies of the two parts add up to slightly more than
that of the whole run, because the internal power of a cell weighs each of its
states by the product of its pins' average probabilities, and each window
averages them over a different stretch of the run.

Keep-outs
---------

The die (1,920.48 x 1,640.52 um) is a placement and routing blockage for the
modem on Metal1 to TopMetal1. The block's cells and macros stay inside its
core, 10.08 um from the west and east die edges and 11.34 um from the south
and north edges, and only the pins reach the die edge. The modem reaches each
pin from outside the die on the pin's own layer (Metal3 on the west and east
edges, Metal2 on the north and south edges) and places no cell within 10 um of
the die edge, so that its wires can turn onto the pins. The pin order and
positions are in ``doc/msel_pins.csv``.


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
estimator starts. The change counts only after ``bist_start`` has been sampled
low at or after the third ``clk`` edge after ``rst_n`` rises, the edge at which
``est_ready`` rises. If it is run in service, the estimator is held off for the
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
at 0 the rate revision behaves exactly as the base revision, which a
sequential equivalence proof shows (``runs/rate_equivalence.rst``).

Software enables the rate selector in three steps:

1. Write the four implementation losses (``LOSS_SINGLE``, ``LOSS_DIV``,
   ``LOSS_TWO``, ``LOSS_FOUR`` at 0x104 to 0x110, in 1/64 bit/s/Hz) while the
   enable is 0. They are stored but read 0 until the enable is set, and a
   decision never sees a half-written set of losses this way.
2. Write 1 to ``RATE_CTRL``. Decisions offered from the fourth ``clk`` edge
   after the write completes follow the rate rule. ``HYST`` then counts in
   1/64 bit/s/Hz.
3. Read ``RATE_CTRL`` back. It reads 1 on the rate revision and 0 on the base
   revision, whose ``ID`` is the same, so this read tells the revisions apart.

Clearing the enable returns to the thresholds in the same way. Decided flags,
stored modes and the vote carry over in both directions. An AXI reset clears
the enable and the losses, and a core reset keeps them. The rules are in the
interface specification, sections Registers and Rate decisions.


Compact derivative
==================

The compact derivative is the same block in a smaller outline, for a modem
that has no room for the first one: 1,920.48 x 1,402.38 um of die (2.69 mm2),
configurations ``msel-compact`` (base) and ``msel-compact-rate`` (rate). Both
revisions have the function of their link-mode flag stepping (``STATUS`` bit
20, ``ID`` 0x4D530101) and share outline, pins, pin order and macro
placement, so the modem top takes either without change. Ports, registers,
port budgets, resets, the ``axi_clk`` scheme, memory test, scan and the rate
selector's enable are those of the sections above. What differs is given
here. The figures are those of release 1.5's run (``runs/release_1_5.rst``),
but for the power per workload, whose source is named where it is given.

Views
-----

``make compact-signoff`` and ``make compact-rate-signoff`` write the views of
each revision into ``build/msel-compact/eco/views`` and
``build/msel-compact-rate/eco/views``: the files of section Views, made the
same way from the layout after its timing ECO, and checked by the view check.
The pin order file is ``msel_pins.csv`` in each folder and equals
``doc/msel_compact_pins.csv``.

Pins and keep-outs
------------------

The pins keep their sides, layers and order (section Pins). Their positions
follow the new edges: the estimator pins stand on the west edge from
y 889.98 to 1,243.62 um, the decision pins on the east edge from y 800.94 to
1,228.50 um, and the 113 AXI4-Lite pins on the
north edge from x 1,693.92 to 1,891.68 um, east of the two working stores,
which stand side by side at the middle of the north edge. ``clk``, ``rst_n``
and ``axi_phase`` stay at the southwest corner, and the scan and memory-test
pins in the column gap on the south edge. ``doc/msel_compact_pins.csv`` gives
every pin's position, and sign-off holds both revisions to it. The keep-outs
are those of section Keep-outs on the compact die: the core stands 10.08 um
from the west and east edges and 11.34 um from the south and north edges.

Clocking
--------

The tree is built as in the first outline, with its tap in the middle band,
and the project's clock check holds both revisions to 0.140 ns of clock-path
slew at the slow corner. The base revision's tree has 7,880 clock pins (34 on
macros), the rate revision's 8,168. The figures come from release 1.5's run
(``runs/release_1_5.rst``), with the rate revision's layout as its timing ECO
gives it since commit 8263cb3.

=======  =========  ==============  ==========  ============================
corner   revision   insertion (ns)  skew (ns)   worst clock-path slew (ns)
=======  =========  ==============  ==========  ============================
slow     base       2.574           0.315       0.119
typ      base       1.672           0.222       0.088
fast     base       1.170           0.176       0.073
slow     rate       2.690           0.400       0.125
typ      rate       1.717           0.264       0.094
fast     rate       1.183           0.186       0.077
=======  =========  ==============  ==========  ============================

A top that takes either revision of the derivative can balance to the later
of the two (2.69 ns at the slow corner). The two modes share the tree and give
the same figures.

Power
-----

The supply pins are TopMetal1 straps, 2.2 um wide, a VDD and a VSS strap every
60.48 um across the whole width, with one more VDD strap in the column gap
(x 976.24 um), one more VDD strap in the west strip (x 69.04 um) and one more
VSS strap in the east strip (x 1,883.44 um): 33 VDD and 34 VSS straps, the
same in both revisions. Signals use Metal1 to Metal5 only, and the block has
no TopMetal2 shapes, so the TopMetal2 rules of section Power hold over the
compact die as well. The static IR analysis takes the same TopMetal2 grid of
the modem (horizontal straps of each net every 100 um, VDD from 50 um above
the south edge); the feed points are in ``signoff/msel-compact.feeds.toml``
and ``signoff/msel-compact-rate.feeds.toml``, which are equal.

From those feed points the worst rail of the base revision drops 1.03 mV
(0.086%) at 82.6 mW, and that of the rate revision 1.06 mV (0.089%) at
84.6 mW, against 3% per rail. Power per workload, at sign-off's power corner
as in section Power per workload (``make compact-power-split``):

==============  ===============  ======================  ========  ========
revision        workload         window of the run       power     clock
==============  ===============  ======================  ========  ========
base            base             whole run, 482,134 ns   82.58 mW  19.38 mW
rate            base, enable 0   0 to 483,413 ns         84.84 mW  19.97 mW
rate            rate, enable 1   483,413 to 969,416 ns   85.07 mW  19.97 mW
==============  ===============  ======================  ========  ========

Against the first outline (section Power per workload) the derivative draws
0.28 mW more in the base revision and 0.07 to 0.08 mW less in the rate
revision. Its clock tree draws 0.67 mW more in the base revision and 0.12 mW
less in the rate revision. The base revision's figures come from ``make
compact-power-split`` on release 1.4's build (``runs/release_1_4.rst``), the
rate revision's from the same on a build of commit 8263cb3
(``runs/clock_corners.rst``); release 1.5's run gave both layouts again byte
for byte.

Stepping field
--------------

``ID``\ [7:0] reads 0x01 in both revisions. It is driven by eight pairs of
tie cells with a Metal2 jumper each, so that a later stepping of the
derivative can change the field on Metal2 and Via1 alone (specification,
section Stepping cells). Software tells the revisions apart by reading
``RATE_CTRL`` back, as in section Revisions.
