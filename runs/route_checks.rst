Layout checks seen failing
==========================

The project's own checks of the routed layout are the clock check
(``flow/check_clock.tcl``), the TopMetal2 check (``flow/check_topmetal2.py``),
the utilization check (``flow/check_utilization.py``) and the scan shift
simulation (``tests/scan/flush``). Each was run once on an input that must fail.
The first runs used a reduced netlist with the same wrappers, macros and instance
names, before the complete RTL existed, the others the one-lane layout. The bad
inputs were made outside the repository.

==========================================  ===================  =====================================================================
Bad input                                   Check                Message
==========================================  ===================  =====================================================================
tree with the AXI gate on a leaf            clock                ``FAIL clock func slow: skew 0.970 ns over 0.6``
working store hung on an AXI leaf           clock                ``FAIL clock func slow: eig.store[1].macro.macro/A_CLK is clocked by axi_clk``
constraints with a 0.15 ns clock-path       clock                ``FAIL clock func slow: slew 0.163 ns at ...``, 249 pins over 0.150
slew limit added
GDS with a TopMetal2 rectangle and a        TopMetal2            ``FAIL 1 shapes on TopMetal2``, ``FAIL 1 TopMetal1 spacing faults``
TopMetal1 shape 0.72 um from a strap
missing GDS                                 TopMetal2            exit 1, ``Unable to open file``
layout of the reduced netlist (20.8%)       utilization          ``FAIL utilization 20.8% lies outside 45 to 55%``
netlist with the scan data of the middle    scan shift           ``chain 3: 254 flops, 96 bits compared, 43 wrong``, exit 1
flop of chain 3 tied to 0 (``--break 3``)
==========================================  ===================  =====================================================================

The committed constraints set no clock-path slew limit, so the clock check
prints that clock slew is not judged in either mode; sign-off still holds clock
pins to 150 ps at the typical corner. The shift simulation runs without cell
timing, from unknown states, with Liberty's functions as cell models and a
behavioural model of the clock gate, which Liberty cannot describe. The macros
are empty boxes there, since no chain passes through them.
