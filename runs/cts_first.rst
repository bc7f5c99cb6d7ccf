First clock trees
=================

The clock tree is built below a trunk that the script places: strong buffers
(``sg13g2_buf_16``) every 250 um from the south-west pin, north along the west
strip and east to a tap at the middle of the sinks, on Metal4 and Metal5 at twice
the width and spacing. The tree builder works below the tap and below the AXI
clock gate, with leaves of six registers, so that a macro clock pin fits on a leaf
within the fanout limit of 8. Each macro clock pin is taken off the clock before
the builder runs and hung on the nearest leaf afterwards.

The first trees were built on the two-lane placement, the later ones on the
one-lane placement that the trial synthesis chose. Timing is at the slow corner
for setup and the fast one for hold, with 5% derates, on placement estimates.

AXI clock gate
--------------

The builder counts the clock gate of ``axi_clk`` as a plain leaf of the core
tree. Its registers then came a whole branch late, the gate and a tree of four
levels below it:

.. code-block:: text

   clkbuf_leaf_152_clock_trunk_7/X   1.979   (leaf that the builder gave the gate)
   clock_div.gate.icg/GCLK           2.244
   clkbuf_leaf_4__00961_/X           2.874   (AXI registers, core registers at about 1.9)

The clock check measured 0.97 ns of skew at the slow corner. The script now
measures the branch behind the gate after the tree is built and moves the gate's
clock pin up its path towards the tap, to the net where its registers come
nearest the mean arrival of the others. On the two-lane placement that was the
net right below the tap (branch 1.07 ns, registers 0.087 ns from the mean of
2.42 ns), on the one-lane placement the trunk's end itself (branch 1.20 ns,
0.030 ns from 2.16 ns).

Macro clock pins on the gated branch
------------------------------------

On the one-lane placement, the nearest leaf with room for the clock pins of the
second working store (``eig.store[1]``, next to the AXI registers) was a leaf
behind the AXI gate, which passes every other pulse only. The clock check failed
it:

.. code-block:: text

   FAIL clock func slow: eig.store[1].macro.macro/A_CLK is clocked by axi_clk

Leaves are now taken from the registers of the tap's own tree only.

Macro clock one level up
------------------------

A trial hung the macro clock pins one level above the register leaves, so that
the read path, which spends 5.5 ns of the period in the macro, and the hold into
the macro inputs would both gain a buffer delay. Hold cells after the tree fell
from 1,841 to 1,589, but the macros became the earliest sinks and the worst
slack did not improve, so the pins went back onto the leaves:

==============================  ============  ===============
Routed one-lane layout          on leaves     one level up
==============================  ============  ===============
worst setup, slow (ns)          -0.20         -0.55
total negative slack (ns)       -1.87         -1.45
skew, slow (ns)                 0.50          0.56
hold, fast (ns)                 0.09          0.08
==============================  ============  ===============

Results
-------

===================================  ==============  ==============
Figure                               two lanes       one lane
===================================  ==============  ==============
registers on the core tree           8,527           7,366
registers behind the AXI gate        276             163
trunk                                9 buffers,      8 buffers,
                                     1,824 um        1,730 um
tree below the tap, latency (ns)     1.24 to 1.33    1.10 to 1.20
setup slack after repair (ns)        0.08            0.09
hold slack after repair, fast (ns)   0.03            0.03
===================================  ==============  ==============

Insertion delay and skew as the clock check reads them on the routed one-lane
layout, over 7,563 register and macro clock pins:

=======  ================  ==========
Corner   insertion (ns)    skew (ns)
=======  ================  ==========
slow     2.56              0.50
typical  1.71              0.40
fast     1.23              0.33
=======  ================  ==========

The skew of 0.50 ns at the slow corner is 0.1 ns inside the limit. The latest
registers sit in the channel of the top west pair, whose clock nets detour
around the crowded channel mouths (see the first routes).
