Timing ECO in every mode
========================

Cause
-----

Sign-off times two modes, func (``constraints/func.sdc``) and shift
(``constraints/shift.sdc``), at the slow, typical and fast corners. The timing
ECO read only the functional constraints, with scan enable and test mode left
free, at the slow and fast corners. In shift mode the AXI4-Lite registers are
clocked through the open gate on clk, and the port budgets count from shift's
own mean clock arrival, so the ECO never saw the shift hold of the AXI4-Lite
inputs. Release 1.0's rate revision was signed off with a worst hold of
+0.013 ns (shift, fast, ``s_axi_awaddr[7]`` to ``regs.held_addr[7]``), below
the ECO's hold margin of 0.03 ns.

Fix
---

``flow/eco.tcl`` now gives each mode its own constraints and a scene at each
of the three corners, annotated with sign-off's parasitics of the routed
layout. Setup repair to 0.05 ns and hold repair to 0.03 ns see all six scenes
at once. Repair runs again, up to three rounds, while a scene is below a margin
and the last round changed the slacks. One round was enough in every run below.
Spare cells (``spare_*``) and every net on them are kept out of the repair,
the cells on those nets stay in place while new cells are legalized, and the
ECO stops if a spare net would be routed again. This stop was seen to fail on a
copy of the script that moves the leaf clock buffer of a spare flop. Clock nets
of changed cells are now routed again too.

The ECO prints the worst setup and hold of each scene before the repair, on
sign-off's parasitics, and after it, with the nets that were routed again
extracted anew and scaled to the corners as sign-off scales its own. The make
recipe prints these lines, for example from the rate run below::

    eco: before shift fast setup +4.926 hold -0.087
    eco: repair round 1, scenes below a margin: none
    eco: 55 cells new, resized or moved, 111 nets routed again
    eco: after shift fast setup +4.926 hold +0.086

On port paths whose delay counts from a reference pin, the layout tool's timer
reads less slack than sign-off, because it chooses and derates the reference
register's clock path differently (rate, shift, slow: -0.077 ns against
+0.106 ns at ``s_axi_rresp[0]``). Its figure was the lower one in every scene
compared, so the ECO repairs these paths further than sign-off requires
(``tools/README.rst``).

Results
-------

The table gives the worst setup and hold slack in ns from sign-off's
parasitics and slack checks, before the ECO (``make signoff-base`` on the
routed layout) and after it (``--only parasitics,slack,electrical`` on the ECO
layout, all three passing).

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Base before     Base after      Rate before     Rate after
=====  ======  ==============  ==============  ==============  ==============
func   slow    0.136 / 0.297   0.134 / 0.335   -0.151 / 0.203  0.085 / 0.205
func   typ     2.104 / 0.159   2.105 / 0.187   2.066 / 0.131   2.066 / 0.132
func   fast    2.698 / 0.084   2.698 / 0.090   2.612 / 0.078   2.612 / 0.091
shift  slow    1.223 / 0.297   1.224 / 0.336   1.304 / 0.106   1.304 / 0.197
shift  typ     3.582 / 0.159   3.583 / 0.186   3.599 / 0.029   3.599 / 0.127
shift  fast    4.902 / 0.084   4.903 / 0.090   4.926 / -0.013  4.926 / 0.087
=====  ======  ==============  ==============  ==============  ==============

After the ECO, both revisions meet 0.05 ns of setup and 0.03 ns of hold in
every mode and corner. Release 1.0 signed off the base at +0.146 ns setup and
+0.066 ns hold and the rate revision at +0.118 ns and +0.013 ns.

The base ran from synthesis to the ECO layout on a clean export of commit
821d4c1, which places the spare cells. The rate revision ran in the working
tree at the ECO's own commit (e7b7c9c), with the spare cells as they were
placed before their tie nets were renamed. Its routed layout missed setup by
0.151 ns at slow, which setup repair recovered to +0.085 ns.

Not checked
-----------

The rate revision at 821d4c1 did not reach the ECO. Its route stage stopped
because the repaired global route overflowed by one track on Metal3, so the
rate figures above come from the earlier spare placement. No whole sign-off
was run on either ECO layout. Routing, DRC, LVS, antenna, equivalence, clock
and scan checks of the ECO layouts remain for the release run. The round loop
was not seen to run a second round, since no scene remained below a margin
after the first.
