Global-route overflow at the bank channels
==========================================

The layouts of the first full pass routed past an overflowing global route
(``runs/route_first.rst``): 12,947 to 16,791 tracks over capacity, with the
hottest areas at the mouths of the top bank channels and in the gap between
the covariance columns. The detailed router closed those layouts with no
violation, but a global route with overflow is not a routing plan. This record
traces the overflow to the placement of the bank logic and the width of the
spaces between the macros, and keeps the runs that decided the fix. All runs
are at the slow corner with the RTL frozen at 6930c57; the global routes were
judged on the database after the clock tree, with the trunk on Metal4 and
Metal5 as in the route stage.

Cause
-----

Counted on the placed layout of the first pass (build of 6930c57):

* Each bank's logic, assigned by name for registers and by fan-out for
  unnamed logic cells (a cell is a bank's when everything that it drives is
  that bank's), is 2,000 to 2,100 cells and 42,500 to 44,000 um2 with scan.
  A pair channel of 75 um has 17 rows, 53,000 um2, which such a bank fills to
  83%; at a target density of 0.50 the placer had to put 40% of each bank
  elsewhere.
* Banks 1, 2, 4 and 5 spilled into the strips and the gap beside their
  channels. Banks 0 and 3, whose channels have the middle band just above
  their upper macro, spilled there: 18,000 um2 of bank 0's registers (its
  write register, fold unit, dither source and the upper macro's read
  registers) stood up to 330 um above the macro row.
* The macros' data pins spread over their full 784 um, and the macros block
  Metal1 to Metal4, so every wire from the channel to those registers ran
  along the channel to its mouth and round the macro. The congestion report
  named the buses ``word``, ``lower.dout``, ``upper.dout`` and ``fold.avg``
  at the west channel ends, and the banks' load values (``beat_reg``, 6 x 24
  bits) in the gap.

Runs
----

Each row is one placement taken to the clock tree, then globally routed at the
route stage's settings of the first pass (capacity held back: 0.65 on Metal2,
0.5 on Metal3, 0.15 above) and at smaller ones. "Setup" is the slow-corner clk
slack in the flow's report after the clock tree.

=====  =========================================  =========  ============  ==========  =====
run    placement                                  overflow   overflow at   overflow    setup
                                                  at 0.65,   0.3, 0.3,     at 0.2,     (ns)
                                                  0.5, 0.15  0.1           0.2, 0.05
=====  =========================================  =========  ============  ==========  =====
base   first pass: density 0.50, channel 75,      12,947     3,035 (at     --          0.06
       gap 80                                                0.3/0.2/0.1)
e1     density 0.65                               8,187      --            --          0.05
e2     density 0.75                               14,144     --            --          0.14
e3     density 0.65, each bank's cells in an      11,083     2,572 (at     --          0.33
       exclusive region over its pair's height               0.3/0.2/0.1)
       from the core edge to the gap's middle
e4     as e3, channel 95                          4,737      --            --          0.13
e5     channel 95, regions over the channel's     3,063      --            --          0.03
       height only
e6     as e5, gap 100                             1,040      4             4           0.03
e7     as e5, gap 120                             1,006      4             0           0.08
e8     as e6, cells at most 30% in 60 um above    1,119      21            --          0.17
       the gap
e10    as e7, no cells in the gap above 120 um    --         --            19 (at      --
                                                                           0.25/0.25/
                                                                           0.1)
=====  =========================================  =========  ============  ==========  =====

Readings:

* Density alone does not help (e1, e2): the banks still spill, and the hot
  spot stays at the top of the gap.
* Keeping each bank's logic in a region over its channel (e5) takes the
  channel overflow away, once the channel is tall enough for the bank: with
  95 um (98.2 um after snapping to rows, 22 rows) the regions are 53 to 55%
  full. Regions over the pair's whole height (e3, e4) let the bank logic into
  the strips, and the buses ran to the west ends again.
* What remains is vertical, at the top of the gap, where the load values of
  all six banks and the CMAC lanes pass between the macros of banks 0 and 3.
  Widening the gap from 80 to 100 and 120 um cut it; 120 um, with strips of
  105.6 um, is the only width that reached zero (e7). Keeping cells out of
  the gap or thinning them at its mouth (e8, e10) moved the overflow instead
  of removing it.
* With the channels filled by their own banks, less capacity needs holding
  back: at 0.2 on Metal2 and Metal3 and 0.05 above, e7 routes with no
  overflow, also after the repairs on global routes, and its detailed route
  took 7 s with no violation.

The route stage now stops when a whole global route leaves any overflow
(``global_route_clean`` in ``flow/common.tcl``); it routes once more in full
after the repairs, whose incremental update left 1 to 2 tracks over at
0.25/0.25/0.1. The check was seen to fail on e6 (gap 100) at the new
settings: "the global route overflows by 4 tracks".

Result
------

Floorplan: channel 95 um, gap 120 um (``flow/macros.tcl``); placement at a
target density of 0.65 with the bank regions during global placement only
(``flow/bank_regions.tcl``, ``flow/place.tcl``); route stage at 0.2, 0.2 and
0.05. A whole build from synthesis at 8 threads, with the scripts of the commit
that adds this record, gave:

==================================  ====================  ====================
figure                              first pass (6930c57)  bank regions
==================================  ====================  ====================
global-route overflow, first route  13,712                0
overflow after repair               (not checked)         0
detailed-route violations           0                     0
setup, flow's report (ns)           0.27                  0.30
hold, flow's report (ns)            0.11                  0.11
floorplan check                     PASS                  PASS
==================================  ====================  ====================

The same build at 4 threads gave identical global routes and slacks.
