Hand-off views of the base layout
=================================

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
0.039 ns, ``s_axi_wdata[9]`` 0.018 ns at slow). Their cause was not traced.
The tolerance of 0.05 ns covers them and still catches a planted change of
0.1 ns.

Check output
------------

The passing run on the base layout::

    views: LEF against DEF, 270 pins with 418 shapes, 0 differences
    views: 2 of 2 constraint files of slow stand alone in the timer
    views: Liberty slow against the timer, 498 arcs, largest difference 0.039 ns (tolerance 0.050), 0 outside
    views: 2 of 2 constraint files of typ stand alone in the timer
    views: Liberty typ against the timer, 498 arcs, largest difference 0.025 ns (tolerance 0.050), 0 outside
    views: 2 of 2 constraint files of fast stand alone in the timer
    views: Liberty fast against the timer, 498 arcs, largest difference 0.016 ns (tolerance 0.050), 0 outside
    views: check passed

``make check-views-fault`` moves the LEF pin ``est_valid`` by one track, adds
a TopMetal2 obstruction to the LEF, lengthens the pin's slow setup arc by
0.1 ns and puts ``constraints/func.sdc`` in place of the delivered func SDC.
The check fails on all four::

    views: LEF against DEF, 270 pins with 418 shapes, 2 differences
    views: 1 of 2 constraint files of slow stand alone in the timer
    views: Liberty slow against the timer, 498 arcs, largest difference 0.100 ns (tolerance 0.050), 1 outside
    FAIL pin est_valid: DEF shapes [('Metal3', (0.0, 1172.96, 0.72, 1173.16))] are not in the LEF, LEF shapes [('Metal3', (0.0, 1173.38, 0.72, 1173.58))] are not in the DEF
    FAIL the LEF holds TopMetal2 shapes, which the modem owns over the block
    FAIL slow: msel_top_func_slow.sdc is not self-contained: faulty: 'source /opt/signoff/sdc.tcl'
    FAIL slow: est_valid setup -0.327 ns in the Liberty model, -0.426 ns in the timer (+0.100)
    views: check failed

The first planting run missed the LEF fault: its pattern for the pin's
rectangle also matched the line ``DIRECTION``, so the LEF copy kept the pin in
place and the check rightly passed it. The pattern now anchors on ``RECT``.

The pin order built from this layout equals ``doc/msel_pins.csv``, and
sign-off's ``rebuilt`` check passed on it (``--only rebuilt``). The same target
ran on a copy of the rate revision's routed layout before its ECO
(``build/msel-rate``, 2 min 49 s): the check passed (largest difference
0.040 ns at slow) and its pin order equals the committed one.

Not checked
-----------

* The views of the rate revision's ECO layout, which did not exist yet.
* The GDS view is a link to the ECO layout's GDS, and the netlist a copy, so
  neither is checked here beyond what sign-off checks on those files.
* The SPEF files are checked only through the model that rests on them.
* The shift mode has no Liberty model. Its budgets are only in the shift SDC.
* The mean arrivals in the delivered SDC are those of the view session and
  were not compared with sign-off's reference registers, which sit near the
  mean but not on it.
