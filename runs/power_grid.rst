Power grid over the logic
=========================

Over the standard cells the grid has two levels: the Metal1 cell rails, 0.44 um
wide, and the vertical TopMetal1 straps, one VDD and one VSS strap every
75.6 um. A rail reaches a strap of its net through a via stack at every
crossing, with five cuts on each of Via1 to Via4 and two TopVia1 cuts. Metal5
straps stand only over the macros. This record checks from the signed-off
layout that the logic needs no Metal5 straps.

The figures come from the sign-off of the ECO layout in ``make signoff`` in a
clean checkout of commit 6d96616, which gave ``SIGNOFF PASS``. Its routed and
ECO layouts are byte-identical to those of 9993fea, and its IR figures are the
same as that run's. Sign-off's static IR analysis runs at the typical corner
with the power of the testbench workload (78.2 mW) and feed points where the
modem's TopMetal2 straps cross the TopMetal1 straps, every 100 um. It writes the
current of every resistor of the grid in amperes, one file per net
(``ir/VDD.current.csv``, ``ir/VSS.current.csv``): rail segments, strap
segments, and each via array as one resistor.

Drop and currents
-----------------

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 1.51e-03 V
   Percentage drop  : 0.13 %
   Net              : VSS
   Worstcase IR drop: 1.12e-03 V
   Percentage drop  : 0.09 %

=================================  ==========  ==========  ===============================
figure                             VDD         VSS         limit
=================================  ==========  ==========  ===============================
static drop                        1.51 mV     1.12 mV     36 mV (3% of 1.2 V)
worst Metal1 rail segment          71.0 uA     52.8 uA     440 uA (1 mA/um x 0.44 um)
worst via stack, Metal1 to         78.2 uA     60.3 uA     2,000 uA (5 cuts x 0.4 mA),
TopMetal1                                                  2,800 uA on TopVia1 (2 x 1.4 mA)
mean via stack                     17.3 uA     16.7 uA
stacks                             3,600       3,714
worst TopMetal1 strap segment      211 uA      182 uA      33 mA (15 mA/um x 2.2 um)
=================================  ==========  ==========  ===============================

The limits are the DC current densities of the technology LEF of the flow
platform (``sg13g2_tech.lef``): 1 mA/um on Metal1, 15 mA/um on TopMetal1, 0.4
on Via1 to Via4 and 1.4 on TopVia1. The worst rail segment is at 16% of its
limit and the worst stack at 4%. The mean stack current agrees with the power
density: 78.2 mW over the 2.23 mm2 of core outside the macros gives 29 nA/um2 at
1.2 V, and a stack serves 75.6 x 7.56 um of rows (the strap pitch times the pitch
of the rails of one net), which is 17 uA.

The worst stack of each net stands at the top of the gap between the covariance
columns, beside the SINR store (VDD at 968.3, 748.4 um and VSS at 930.8,
744.7 um in die coordinates). The clock tree's root buffer (``sg13g2_buf_16``
at 921.1, 744.7 um) and several of its branch and leaf buffers are placed
there, among dense covariance logic, and the clock takes 15.7 mW of the
78.2 mW. The worst drop of each net is there too (VDD at a clock leaf buffer at
1,007.6, 748.2 um). The worst stack carries 4.5 times the mean. Only 6 VDD stacks and 3 VSS stacks carry more than 50 uA.

The LEF gives the via limits without a unit. They are read here as mA per cut,
which puts a Via1 cut (0.19 um square) at the current of a minimum-width Metal2
wire (0.2 um at 2 mA/um). The LEF format defines the cut-layer value as mA/um2 of
cut area. Read that way, a Via1 cut would be held to 14.4 uA and a five-cut
stack to 72.2 uA, and one VDD stack (78.2 uA) would be 8% over. That reading
must be confirmed or ruled out against the kit's process specification, which
was not available in readable form here. If it holds, the cure is more stacks
(a denser TopMetal1 pitch or wider via arrays), since Metal5 straps parallel to
the rails do not relieve the stacks that feed them.

Metal5 capacity
---------------

A 2.0 um Metal5 strap with its 0.24 um spacing blocks about 6.4 signal tracks
(0.42 um pitch), so a VDD and VSS pair takes about 13. At the 12 um pitch of the
macro straps that is 45% of Metal5 over the logic. At the 75.6 um pitch of
TopMetal1 it is 7%.

Signals already use Metal5 in the middle band (``runs/middle_band.rst``): 21.8%
of its derated tracks in the global route of the clock tree database, and 71.7%
in the busiest 100 um bin at the foot of working store 1. Straps at the macro
pitch would leave that bin short of tracks. Straps at the TopMetal1 pitch would
fit, but would add parallel paths to a grid whose drop is 4% of its limit.

Result
------

No Metal5 straps over the logic. The drop is 1.51 mV of 36 mV, the rails and
stacks are at 16% and 4% of the per-cut limits, and straps at a useful pitch
would take Metal5 tracks that the middle band uses. ``flow/pdn.tcl`` is
unchanged.

Not checked: the per-cut reading of the via limits (above), and currents at the
slow corner or at a higher activity than the workload's. The grid is now held
to both readings, and the straps added at the clock root are recorded in
``runs/via_current.rst``. The drop and currents
scale with the power, so a workload with twice the activity would double them.
