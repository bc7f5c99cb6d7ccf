Hand-off views
==============

``make views`` was run on a copy of the signed-off ECO layout of commit
9993fea (``build/views-dev/msel/eco``, the same files that sign-off judged), on
four cores. The three corner sessions take about 15 s each, and the view
check about 90 s with its three timers side by side. The whole target took
2 min 10 s from an empty views folder, and ``make check-views-fault`` took
1 min 5 s.

Extraction rules
----------------

The first sessions extracted each corner with the kit's OpenRCX rule set of
that corner (minimum, nominal and maximum). The slow model then put the clock
tree path at 2.99 ns, against 2.05 ns with the flow's rules and the 2.22 ns of
latest insertion that the clock check measured at the slow corner for the
sign-off run. The maximum set raises the clock wires' delay far beyond the
roughly 11% by which sign-off's slow corner departs from nominal, and would
have given the modem an insertion delay at the 3.0 ns limit. The views now use
the flow's rules at every corner, as the route, ECO and clock check do.

==================================  ========================  ========================
slow model, zero clock slew         kit's maximum rule set    flow's rules
==================================  ========================  ========================
clock tree path, min / max (ns)     2.380 / 2.991             1.812 / 2.051
==================================  ========================  ========================

How the model counts
--------------------

The view check compares each model with OpenSTA on the routed netlist and the
corner's SPEF. The first comparison took every figure without derates. The
clock-to-output delays then agreed to a few picoseconds, but the input margins
of the model were 0.16 to 0.38 ns larger. Timed with the constraints' 5%
derates, the inputs agreed to 3 ps and the outputs did not. The model keeps the
derates in its setup and hold arcs and leaves them out of the clock-to-output
arcs, whose delays the top derates itself, so the check now counts the inputs
with and the outputs without them.

The reset pins ``rst_n`` and ``s_axi_aresetn`` had setup arcs in the model and
no clocked path in the timer, because the block's constraints bound them with
``set_max_delay``. With that bound left out of the check's constraints, the
timer found the same setup to the first synchronizer stage (-0.177 ns and
-1.079 ns at slow, as in the model).

=======  ===========================================  ==================================
corner   first full check (0.01 ns, bounds kept)      final check (0.05 ns)
=======  ===========================================  ==================================
slow     2 arcs missing, 2 over (up to 0.039 ns)      498 arcs, largest 0.039 ns, pass
typ      2 arcs missing, 2 over (up to 0.025 ns)      498 arcs, largest 0.025 ns, pass
fast     2 arcs missing, 1 over (up to 0.016 ns)      498 arcs, largest 0.016 ns, pass
=======  ===========================================  ==================================

Every difference over 5 ps is a hold margin of an AXI4-Lite input, with the
model the larger. Most are near 7 ps, and two stand apart (``s_axi_awvalid``
0.039 ns, ``s_axi_wdata[9]`` 0.018 ns at slow). The tolerance of 0.05 ns
covers them and still catches a planted change of 0.1 ns. Their cause is
traced below.

Shift models
------------

The shift models were added later and the func models renamed
(``msel_top_func_CORNER.lib``, ``msel_top_shift_CORNER.lib``). ``make views``
ran on copies of the release 1.0 ECO layouts of commit 75c9082
(``build/views/msel/eco`` and ``build/views/msel-rate/eco``, copied from
the release build) on two cores. The whole target took 4 min 14 s for the
base with the first form of the check, and the check alone takes about 4 min
in its present form (six timers, 996 figures each). The shift session reads
the func session's SPEF, so it only times and writes.
``make check-views-fault`` took 1 min 49 s.

The shift models hold the same ports as the func models. The flops check
their data and scan inputs whatever the scan enable is, so the func models
also have arcs on ``scan_in`` and the shift models on the functional inputs.
Only the reset pins differ, because the bypassed synchronizers put the clear
pins at the end of their paths (``rst_n`` setup for a rising input at slow,
-0.177 ns in func and 3.633 ns in shift). All other arcs of the two modes
agree to within 0.004 ns.

The first planted shift fault lengthened the rising-input hold arc of
``scan_in[0]`` in a copy of the slow shift model (0.659 to 0.759 ns), and the
check passed it. It compared only the worse of a port's rising and falling
figures, and the falling hold arc (0.818 ns) stayed the worse. The check now
times each port for a rising and a falling input (or output) apart, in
OpenSTA with ``-rise_from`` and ``-fall_from``, and compares them with the
model's rise and fall tables, 996 figures a model in place of 498. With that
it reports the planted fault (output below).

Trace of the hold differences
-----------------------------

The check's own output for release 1.0 (``ports_slow.tsv`` and the slow model
in the views folder) put the gap of ``s_axi_awvalid`` in its falling input.
Port by port and edge by edge at slow:

====================  ==============  =======  ==============
hold figure (ns)      OpenSTA         model    difference
====================  ==============  =======  ==============
``s_axi_awvalid`` ^   1.403           1.432    +0.030
``s_axi_awvalid`` v   1.432           1.471    +0.039
``s_axi_wdata[9]`` ^  0.773           0.773    0.000
``s_axi_wdata[9]`` v  0.812           0.829    +0.018
``s_axi_wdata[8]`` v  0.987           0.993    +0.006
====================  ==============  =======  ==============

The worst hold path of the falling ``s_axi_awvalid`` ends at
``regs.held_addr[0]`` in both. It was reported in OpenSTA and in the layout
tool on the same netlist, SPEF and clock-only constraints, with an input delay
of 0 on ``clk``. The clock paths agree to 0.4 ps and the library hold times to
1 ps. The data paths part at one gate, the hold multiplexer of the register::

    OpenSTA     0.0036  0.0877  0.0903  0.3105 ^ _075047_/Y (sg13g2_a22oi_1)
    layout tool 0.0036  0.0750  0.0572  0.2774 ^ _075047_/Y (sg13g2_a22oi_1)

``s_axi_awvalid`` reaches B2 of that gate through ``_063631_`` (NAND) and
``rebuffer7484``, and A1 through ``rebuffer7486``, the inverse of B2. The
layout tool's delay report for the arc shows a reduction for inputs that
switch together (0.028 ns of delay for a rising B2 and 0.035 ns for a falling
one, and 0.010 to 0.016 ns of slew). Its help describes the default as
timing the inputs of a gate that carry one signal as switching together.
OpenSTA has no such term and takes the fastest of the arc's three tables
(0.0951 ns before the derate). The ``s_axi_wdata[9]`` path shows the same in
the output slew of ``_063840_`` (0.098 against 0.115 ns), and ``s_axi_wdata[8]``
in that of ``_072247_``.

With that timing turned off in the layout tool, the path above matched
OpenSTA to 0.4 ps. A slow func model written so (``build/views/trace/joint0``)
changed in 67 of its 996 figures, all hold arcs of ``s_axi_awaddr``,
``s_axi_awvalid``, ``s_axi_wdata`` and ``s_axi_wstrb``, by 0.001 to
0.039 ns, and every hold arc then agreed with OpenSTA within 0.7 ps. The
same on the rate revision's slow shift model left nothing over 4.3 ps, where
it had been 0.041 ns. There the setup arcs of ``s_axi_aresetn``,
``s_axi_awvalid`` and ``s_axi_wvalid`` to ``regs.thr_two[6]`` had carried
0.040 ns, which both timers put 0.2 ps apart on the path itself.

The models are now written with each input timed alone (``flow/views.tcl``
calls the layout procedure ``time_inputs_alone`` before it writes a model),
so that they agree with sign-off's timer. On the base ECO layout of commit
821d4c1, which carries the spare cells, ``make views`` then gave these
largest differences in both modes, where the default timing had given
0.032 / 0.045 ns (func / shift) at the slow corner::

    views: Liberty func slow against the timer, 996 arcs, largest difference 0.008 ns (tolerance 0.050), 0 outside
    views: Liberty shift slow against the timer, 996 arcs, largest difference 0.008 ns (tolerance 0.050), 0 outside
    views: Liberty func typ against the timer, 996 arcs, largest difference 0.006 ns (tolerance 0.050), 0 outside
    views: Liberty shift typ against the timer, 996 arcs, largest difference 0.006 ns (tolerance 0.050), 0 outside
    views: Liberty func fast against the timer, 996 arcs, largest difference 0.004 ns (tolerance 0.050), 0 outside
    views: Liberty shift fast against the timer, 996 arcs, largest difference 0.004 ns (tolerance 0.050), 0 outside

The 0.010 ns on the base revision's rising ``s_axi_araddr`` setup arcs,
whose cause was not traced, is within these figures.

Check output
------------

``make views`` on the base revision::

    views: LEF against DEF, 270 pins with 418 shapes, 0 differences
    views: msel_top_func_slow.sdc stands alone in the timer
    views: Liberty func slow against the timer, 996 arcs, largest difference 0.039 ns (tolerance 0.050), 0 outside
    views: msel_top_shift_slow.sdc stands alone in the timer
    views: Liberty shift slow against the timer, 996 arcs, largest difference 0.039 ns (tolerance 0.050), 0 outside
    views: msel_top_func_typ.sdc stands alone in the timer
    views: Liberty func typ against the timer, 996 arcs, largest difference 0.025 ns (tolerance 0.050), 0 outside
    views: msel_top_shift_typ.sdc stands alone in the timer
    views: Liberty shift typ against the timer, 996 arcs, largest difference 0.025 ns (tolerance 0.050), 0 outside
    views: msel_top_func_fast.sdc stands alone in the timer
    views: Liberty func fast against the timer, 996 arcs, largest difference 0.016 ns (tolerance 0.050), 0 outside
    views: msel_top_shift_fast.sdc stands alone in the timer
    views: Liberty shift fast against the timer, 996 arcs, largest difference 0.016 ns (tolerance 0.050), 0 outside
    views: check passed

=======  ===========================  ===========================
corner   base, func / shift (ns)      rate, func / shift (ns)
=======  ===========================  ===========================
slow     0.039 / 0.039                0.040 / 0.041
typ      0.025 / 0.025                0.025 / 0.027
fast     0.016 / 0.016                0.017 / 0.017
=======  ===========================  ===========================

The table gives the largest difference of each model, 996 figures each. Both
revisions' pin order equals ``doc/msel_pins.csv``.

``make check-views-fault`` moves the LEF pin ``est_valid`` by one track, adds
a TopMetal2 obstruction to the LEF, lengthens the pin's slow func setup arc and
the slow shift hold arc of ``scan_in[0]`` by 0.1 ns, and puts
``constraints/func.sdc`` in place of the delivered func SDC. The check fails
on all five::

    views: LEF against DEF, 270 pins with 418 shapes, 2 differences
    views: msel_top_func_slow.sdc does not stand alone in the timer
    views: Liberty func slow against the timer, 996 arcs, largest difference 0.100 ns (tolerance 0.050), 1 outside
    views: msel_top_shift_slow.sdc stands alone in the timer
    views: Liberty shift slow against the timer, 996 arcs, largest difference 0.100 ns (tolerance 0.050), 1 outside
    FAIL pin est_valid: DEF shapes [('Metal3', (0.0, 1172.96, 0.72, 1173.16))] are not in the LEF, LEF shapes [('Metal3', (0.0, 1173.38, 0.72, 1173.58))] are not in the DEF
    FAIL the LEF holds TopMetal2 shapes, which the modem owns over the block
    FAIL func slow: msel_top_func_slow.sdc is not self-contained: faulty: 'source /opt/signoff/sdc.tcl'
    FAIL func slow: est_valid setup rise -0.327 ns in the Liberty model, -0.426 ns in the timer (+0.100)
    FAIL shift slow: scan_in[0] hold rise 0.759 ns in the Liberty model, 0.659 ns in the timer (+0.100)
    views: check failed

The first planting run missed the LEF fault: its pattern for the pin's
rectangle also matched the line ``DIRECTION``, so the LEF copy kept the pin in
place and the check rightly passed it. The pattern now anchors on ``RECT``.

Views of a later layout
-----------------------

``make views`` also ran on a copy of a later ECO layout, which the present
flow had made with the spare cells in ``build/eco/msel/eco`` and which has not
been signed off (``build/views/head``, 5 min 30 s). The check passed and the
pin order equals ``doc/msel_pins.csv``:

=======  ======================
corner   func / shift (ns)
=======  ======================
slow     0.032 / 0.045
typ      0.021 / 0.029
fast     0.015 / 0.022
=======  ======================

The inputs that switch together fall on other ports there: the shift setup
arc of ``s_axi_aresetn`` for a falling input (0.045 ns), and the hold arcs of
``s_axi_araddr[3]`` (0.032 ns) and ``s_axi_wvalid`` (0.032 ns). A slow shift
model of this layout written with the inputs timed alone left nothing over
0.008 ns. With 5 ps left below the tolerance, a later layout can fail the
check on a difference that is on the safe side.

Not checked
-----------

* The GDS view is a link to the ECO layout's GDS, and the netlist a copy, so
  neither is checked here beyond what sign-off checks on those files.
* The SPEF files are checked only through the models that rest on them.
* The mean arrivals in the delivered SDC are those of the view session and
  were not compared with sign-off's reference registers, which sit near the
  mean but not on it.
* The base revision's setup arcs of ``s_axi_araddr`` for a rising input are
  up to 0.010 ns larger in the model than in OpenSTA and in the layout tool's
  own timer of the same path, and are not changed by timing the inputs alone.
  Their cause was not traced.
* A first rate run of the check stopped in the timer (a script error), because
  the check's scripts were edited while it ran. It passed when run again.
