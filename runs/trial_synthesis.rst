Trial synthesis and placement by lane count
===========================================

The lane count ``LANES`` was left open between 1 and 3 until the first complete
RTL could be synthesized. The rule is to take the count whose cell figure comes
nearest 31,000 cells. Each count was synthesized at the slow corner
(1.08 V, 125 C) against the functional constraints, with registers kept under
their RTL names, and then taken through the flow to a legal, timing-driven
placement with scan flops in place. All three runs used the same RTL.

Cell counts
-----------

Counts are taken from the synthesized netlist. Logic cells leave out buffers,
tie cells and the 15 macros, as the sign-off figure ``logic_cells`` does.

======  ============  =========  ========  ===========  =======================
LANES   logic cells   buffers    flops     all cells    logic area (um2)
======  ============  =========  ========  ===========  =======================
1       56,179        2,132      7,529     58,328       844,046
2       75,315        2,495      8,588     77,827       1,077,400
3       94,618        3,080      9,651     97,715       1,318,699
======  ============  =========  ========  ===========  =======================

A lane adds about 19,200 logic cells and 1,060 flops. The covariance update with
its six bank channels is about 21,800 cells of the rest.

Every count lies well above the planned 31,000 cells. One lane comes nearest,
at 1.8 times the estimate. The limit of 62,000 cells allows synthesis up to
93,000 logic cells, which one and two lanes meet and three lanes miss by 1.7%.

By the rule, one lane was chosen, and the flow now builds ``LANES = 1`` unless
told otherwise. The throughput goal moves with it to 12,800 cycles for a pass
over the 64 subbands, and both working-store macros serve the one lane.

The outline follows from the placed area by ``flow/floorplan.py`` at 50%
utilization of the core less the macros. The width stays at 1,900 um, set by
the two covariance columns, and the height grows with the lane count:

======  ===================  ============  ============
LANES   core (um)            core (mm2)    aspect
======  ===================  ============  ============
1       1,900.3 x 1,602.7    3.05          1.19
2       1,900.3 x 1,905.1    3.62          1.00
3       1,900.3 x 2,215.1    4.21          0.86
======  ===================  ============  ============

Placed timing
-------------

Timing is read after global placement, electrical repair, setup repair and
legalization, at the slow corner with estimated wires and ideal clocks, with scan
flops, the AXI4-Lite clock gate, 5% derates and the setup uncertainty in. Hold is
not repaired before the clock tree, so the hold column shows the SRAM inputs'
requirement and is not a result.

The first round placed at a target density of 0.60. The slack of the worst path
then moved by up to 0.7 ns with the target density alone, so each count was
placed at 0.50, 0.60 and 0.70:

======  ==============  ==============  ==============
LANES   density 0.50    density 0.60    density 0.70
======  ==============  ==============  ==============
1       +0.26 ns        -0.47 ns        +0.23 ns
2       +0.22 ns        +0.10 ns        +0.30 ns
3       +0.23 ns        +0.08 ns        -0.51 ns
======  ==============  ==============  ==============

Only 0.50, which equals the planned utilization and spreads the logic evenly
over the free area, meets the target of 5% of the period (-0.36 ns) at every
lane count, and it is now the flow's setting. At 0.50 the runs read:

======  =====================  ==============  ========  ==============
LANES   worst before repair    worst setup     TNS       utilization
======  =====================  ==============  ========  ==============
1       -0.79 ns               +0.26 ns        0         46.3%
2       -0.84 ns               +0.22 ns        0         45.8%
3       -1.79 ns               +0.23 ns        0         45.6%
======  =====================  ==============  ========  ==============

After repair the worst paths of one and two lanes are the read of a covariance
macro into its pin register (``cov.banks[0].bank.upper.macro`` to
``cov.banks[0].bank.upper.dout[31]``), which the macro's access time sets. With
three lanes it is the accumulator of the covariance update
(``cov.prod_valid`` to ``cov.m1_acc_im[26]``).

Worst paths
-----------

At a density of 0.60 the worst path of all three runs ended in the fold unit of
a covariance bank, and it is the path that moves most between placements::

    cov.banks[1].bank.x_field[2] -> cov.banks[1].bank.fold.stage_difference[24]   -0.474 ns (one lane)
    cov.banks[4].bank.x_field[1] -> cov.banks[4].bank.fold.stage_difference[24]   +0.095 ns (two lanes)

The field register selects one 24-bit average out of the bank's 128-bit write
register, whose bits sit at the macro pins along the whole 784 um width of the
pair, and the difference ``x - avg + dither`` is formed in the same cycle. The
path carries two nets of 0.11 to 0.12 pF and about 1.2 ns of wire-driven delay.
The fix lies in the RTL: select the average a cycle earlier into a register
beside the fold unit, with a bypass of a fold result written in that cycle.
Before setup repair the same cone also showed ``cov.banks[3].bank.word[74]``
(-1.02 ns), and two lane paths came within 0.05 ns of the target
(``eig.lane[0].unit.rotate_k2_imag.y[15]``, ``eig.lane[2].unit.angle_z[16]``).

Setup repair at placement
-------------------------

The first placement of the two-lane RTL ran electrical repair only and ended at
-0.91 ns (TNS -5.88 ns), on the same fold path driven by single-strength cells
over the width of a pair. Setup repair was then added to the placement stage
ahead of legalization. With it, that RTL reached 0.00 ns, at a cost of 1,415
buffers and 8,432 upsized cells. The equivalence proof of the placed netlist
against the RTL passes with the repaired netlist.

What was not checked
--------------------

The slacks rest on placement estimates without a clock tree or routing. Hold is
left to the stages after the tree. The fold path moves by about 0.7 ns between
placements, so slacks within that margin of the target do not rank the lane
counts, and the path should be shortened in the RTL before the outline is
frozen.
