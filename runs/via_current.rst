Via current at the clock root
=============================

Over the logic the cell rails reach the TopMetal1 straps only through via
stacks, five cuts on each of Via1 to Via4 and two TopVia1 cuts. The technology
LEF gives the cut limits (0.4 on Via1 to Via4, 1.4 on TopVia1) without a unit.
Read per cut, a five-cut array may carry 2.0 mA. Read as mA/um2 of cut area, a
0.19 um cut may carry 14.4 uA and the array 72.2 uA. The hand-off must pass
under both readings, so the project's current check (``flow/check_current.py``,
``make check-current``) judges every via array, Metal1 rail segment and strap
segment in sign-off's ``ir/NET.current.csv`` against 80% of the stricter limit.
It fails on an unreadable file or line, and was seen to fail on the release 1.0
reports, on a missing ``ir`` folder and on a current line with a bad number.

Release 1.0
-----------

The check on the sign-off reports of release 1.0 (commit 75c9082,
``eco/signoff-full/ir`` of both revisions) gives:

.. code-block:: text

   base:
   current: VDD 23765 via arrays in 9365 stacks, 4 above 80% of the stricter limit
     stack 968.680 748.440: 78.2 uA on Via1 (5 cuts)  per cut 2000.0 uA (3.9%)  per area 72.2 uA (108.4%)  FAIL
   current: VSS 25842 via arrays in 10986 stacks, 4 above 80% of the stricter limit
     stack 930.880 744.660: 60.3 uA on Via1 (5 cuts)  per cut 2000.0 uA (3.0%)  per area 72.2 uA (83.5%)  FAIL
   rate:
   current: VDD 23765 via arrays in 9365 stacks, 8 above 80% of the stricter limit
     stack 968.680 718.200: 143.6 uA on Via1 (5 cuts)  per cut 2000.0 uA (7.2%)  per area 72.2 uA (198.9%)  FAIL
     stack 968.680 498.960: 59.1 uA on Via1 (5 cuts)  per cut 2000.0 uA (3.0%)  per area 72.2 uA (81.8%)  FAIL
   current: VSS 25842 via arrays in 10986 stacks, 4 above 80% of the stricter limit
     stack 930.880 721.980: 62.9 uA on Via1 (5 cuts)  per cut 2000.0 uA (3.1%)  per area 72.2 uA (87.1%)  FAIL

=============================  ==============  ==============  ==============  ==============
release 1.0, sign-off          base VDD        base VSS        rate VDD        rate VSS
=============================  ==============  ==============  ==============  ==============
worst stack                    78.2 uA         60.3 uA         143.6 uA        62.9 uA
per cut (2.0 mA)               3.9%            3.0%            7.2%            3.1%
per area (72.2 uA)             108.4%          83.5%           198.9%          87.1%
worst Metal1 rail (440 uA)     71.0 uA, 16%    52.8 uA, 12%    135.3 uA, 31%   48.6 uA, 11%
=============================  ==============  ==============  ==============  ==============

Cause
-----

The rails in the gap between the covariance columns run from x 910.56 to
1,010.40 um and cross one VDD strap (x 968.68 um) and two VSS straps. The clock
root buffer (``clkbuf_0_clock_trunk_7``, ``sg13g2_buf_16``) is placed at the
head of the gap, just above the columns: at 921.1, 744.7 um in the base
(104 uA) and at 910.6, 718.2 um in the rate revision (122 uA). In the rate
revision its rail carries 126.6 uA at x 926.3 um and 135.3 uA at 964.0 um, and
the single VDD stack at 968.68, 718.20 um takes all of it. Its VSS current goes
the same way into the VSS strap at 930.88 um.

Fix
---

Two more VDD straps stand a quarter pitch either side of the gap's VDD strap
(x 949.78 and 987.58 um, ``flow/pdn.tcl``), so that the rails at the head of
the gap reach three VDD stacks. Their stacks between the columns (below
y 714.52 um) are removed after the grid is built, because the vertical tracks
there are the busiest of the die. The strap width stays 2.2 um. The feed
points were regenerated for the two straps (832 points, 32 more on VDD).

The grid was chosen by repeating the IR analysis on the release 1.0
placements. OpenROAD's ``analyze_power_grid``, which sign-off's IR check runs,
read sign-off's own
``layout/final.odb`` of each revision with the instance power of its power
report. The grid was rebuilt from the candidate's commands, and the feed points
were placed on every strap every 100 um. With the release grid this gives
sign-off's stack currents again (143.6, 59.1 and 57.4 uA on VDD, 62.8 against
62.9 uA on VSS). Routability was judged at the route stage's global route, on
commit e50e234 (spares and the new clock tree) and, for 3.4 um, on 98415ba. The
2.8 um figure comes from the same global route repeated on that grid's clock
tree database, which gave the route stage's own count in the one case where
both were run (21 tracks at 3.4 um). On 98415ba, before the spares stopped
keeping clear of the straps (commit 17a1561), the 2.8 um grid had routed the
base without overflow.



===============================  =====  =============  =============  ==============================
grid                             cuts   base VDD/VSS   rate VDD/VSS   global route overflow
===============================  =====  =============  =============  ==============================
release 1.0 (sign-off)           5      108% / 84%     199% / 87%     none
2.2 um, two head straps (built)  5      77% / 83%      82% / 87%      base none, rate 1 track
2.6 um, two head straps          6      64% / 71%      68% / 76%      base 14 tracks (bank channels)
2.8 um, two head straps          7      55% / 63%      58% / 68%      base 2 tracks (column gap)
3.4 um, one gap strap            8      49% / 57%      67% / 62%      base 21 tracks (column gap)
===============================  =====  =============  =============  ==============================

Percentages are of the area reading's limit. The per-cut reading never exceeds
4% with five cuts. The widths of six and more cuts keep every stack within the
margin but overflow the base's global route, in the gap at the top of the
columns (936.0, 648.0 to 964.8, 676.8 um, 113 to 120% of what detailed routing
can fill in every run) or, at 2.6 um, over the bank channels at x 280 to
324 um. The 2.2 um grid with the head straps routes the base without overflow
(commit e50e234 with this grid), with the route stage's slack at +0.37 ns setup and
+0.10 ns hold on ``clk``. The rate revision's route stage stops on one track at
1,188.0, 1,476.0 um, at the foot of working store 1 beside the unchanged VDD
strap at 1,195.48 um. The ECO record notes a one-track stop of the rate
revision's route stage at commit 821d4c1, before this change. With the spare
clusters moved out of the gap's mouths (commit 43ce888), the grid of this
record was built again on commit e5434c1, and both revisions' global routes
end without overflow.

Sign-off with the new clock tree
--------------------------------

Sign-off's power, IR and grid checks (``--only power,ir,grid``) were run on the
base revision's ECO layout built from commit e50e234 with the head straps. All
three pass, at 90.5 mW and a static drop of 3.55 mV on VDD and 3.84 mV on VSS
(0.30% and 0.32%). The current check fails on it, far beyond the release 1.0
spot:

.. code-block:: text

   current: VDD 24975 via arrays in 9607 stacks, 348 above 80% of the stricter limit
     stack 1422.280 325.080: 194.6 uA on Via1 (5 cuts)  per cut 2000.0 uA (9.7%)  per area 72.2 uA (269.5%)  FAIL
     Metal1 segment 665.690..665.950 at y 567.000 (0.44 um): 381.1 uA of 440.0 uA (86.6%)  FAIL
   current: VSS 25842 via arrays in 10986 stacks, 364 above 80% of the stricter limit
     stack 401.680 563.220: 205.8 uA on Via1 (5 cuts)  per cut 2000.0 uA (10.3%)  per area 72.2 uA (285.0%)  FAIL
     Metal1 segment 623.480..623.740 at y 563.220 (0.44 um): 493.9 uA of 440.0 uA (112.2%)  FAIL

The clock tree of e50e234 sizes its drivers up for the clock-path slew limit.
Its ``sg13g2_buf_16`` leaf and branch buffers (about 50 to 60 uA each) now
stand in rows in the bank channels, up to seven of them on the rails at
y 563.22 and 567.00 um between x 345 and 500 um and on the rail at 321.3 um
near x 1,340 to 1,425 um. The VSS rail at 563.22 um then carries 494 uA, over
the Metal1 limit under either reading, and its stacks carry up to 206 uA,
within the per-cut reading (10%) but 2.9 times the area reading. The root
buffer now stands in the gap below the columns' top (994.6, 699.3 um), where
the head straps have no stacks, and its VDD stack at 968.68, 703.08 um reads
101%. No strap width that routes can carry these rows, since a single rail
holds them.

Clock buffers spread over the stacks
------------------------------------

The currents above come from the tree, not from the logic. A clock buffer
draws its load's current on every edge, and ``power/instances.tsv`` of the
sign-off runs puts a ``sg13g2_buf_16`` on a long branch at 40 to 55 uA. On the
base built from commit e64d6c1 the three worst VDD stacks (92.5%, 89.7% and
85.8% of the area reading) each stood next to one such buffer: two in the
column gap below the columns' top, whose rails reach only the VDD strap at
968.68 um, and one in the west strip, whose rails reach only the VDD strap at
61.48 um. In the rate revision eight ``sg13g2_buf_16`` (leaves and repeaters of
the slew repair) stood on the rail pair at y 321.30 and 325.08 um between
x 1,398 and 1,475 um, 251 uA on one rail, which put three stacks at 79 to 90%.

The tree step now counts every clock buffer by size and shares it between the
two stacks of each of its rails by distance. No stack may take more than 35 uA
of clock buffers. A large buffer first gets a stack where an extra strap of its
net crosses its rail without one, and a buffer still over moves to the nearest
place within 60 um and six rows where both rails have room. The west strip got
one more VDD strap and the east strip one more VSS strap, like the gap, with
stacks below the columns' top only where the tree asks for them. The drivers
of nets that the moves lengthened are then sized up once more.

===============================  ==================  ==================
worst stack, area reading        base                rate
===============================  ==================  ==================
e64d6c1 (tree of e50e234)        66.8 uA (92.5%)     64.9 uA (89.9%)
spreading, west VDD strap        50.9 uA (70.5%)     59.6 uA (82.6%)
and east VSS strap, stacks for   48.1 uA (66.6%)     57.2 uA (79.3%)
every large buffer
===============================  ==================  ==================

These are development runs at THREADS=8 in their own build folders (sign-off
``--only power,ir`` and ``flow/check_current.py``). The per-cut reading stays
under 3% in all of them. The release record gives the figures of the release
run.

Result and open points
----------------------

In the release 1.1 run (commit 6891e5b) the worst stack of the base revision
carries 48.8 uA on VDD and 48.7 uA on VSS (67.6% and 67.4% of the area
reading), and its worst Metal1 rail segment 49.9 uA (11% of 440 uA). The rate
revision's worst VDD stack carries 60.0 uA (83.1%), its worst VSS stack
46.7 uA (64.7%), and its worst rail segment 57.3 uA. Every stack of both
revisions is at most 3.0% of the per-cut reading, so both readings pass, and
the base keeps the 80% margin. Eight VDD stacks of the rate revision lie
between 80% and 83.1%, the worst at the east strip's last VDD strap
(1,875.88, 257.04 um), whose rails drain to it alone towards the east edge.
The clock buffers' budget of 35 uA a stack leaves about 20 uA for the logic,
and the decision logic beside the east edge draws more there. This stays open
in ``signoff/pending``. Another VDD strap east of it, or a budget that counts
the logic's current too, would answer it.

DRC of the grid ran in the release run's sign-off and passed. The currents
rest on the workload's power at the typical corner, and the slow corner was
not analysed.
