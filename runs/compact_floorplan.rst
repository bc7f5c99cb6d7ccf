Compact outline: floorplan, grid and tree
=========================================

The compact derivative keeps the first outline's width, which the two
covariance columns set, and takes 365 rows, the most that the die ceiling of
2.70 mm2 allows with the first outline's margins: a die of 1,920.48 x
1,402.38 um (2,693,243 um2, aspect 1.37) and a core of 1,900.32 x 1,379.70 um
(specification, section Compact derivative). The covariance columns, the bank
channels and the SINR store stand as in the first outline. The two working
stores stand side by side at the middle of the north edge, 40.32 um apart, and
the AXI4-Lite pins moved to the north edge east of them, beside the register
block. This record keeps the trial builds that settled the floorplan, the
clock tap and the power grid. Each was built from synthesis to the routed and
ECO layout with the flow of its commit, judged at global route (usage,
tightest area, overflow), by the flow's timing after routing, by sign-off's
timing subset on the routed layout, and, from the second one on, by
sign-off's power and IR checks with ``flow/check_current.py`` on the ECO
layout. The trial builds ran in a worktree of their commits in
``build/lead``, which is not kept.

First layout
------------

The first compact layout of both revisions (commit f2224e5, strap pitch
75.6 um as in the first outline) routed without overflow and closed timing
at the first try.

=================================  ====================  ====================
figure                             base                  rate
=================================  ====================  ====================
utilization, routed                63.0%                 65.2%
global route usage                 26.9%                 27.9%
tightest area, share over 100%     115% at the working   110% at the west
                                   stores' channel       column's top corner
                                   mouth, 0.7%           (86, 691 um), 1.0%
global route overflow              0                     0
setup / hold, sign-off, routed     +0.363 / +0.062 ns    +0.150 / +0.028 ns
setup / hold, after the ECO        +0.363 / +0.105 ns    +0.151 / +0.088 ns
worst via stack, area reading      69.3 uA (96.0%)       81.5 uA (112.9%)
clock insertion / skew, slow       2.408 / 0.320 ns      2.997 / 0.800 ns
clock-path slew, slow              0.108 ns              0.144 ns
=================================  ====================  ====================

The base revision's whole sign-off passed every check but those that compare
committed files (the pin order and the record row, which did not exist yet).
Its worst setup path runs from a working store's read register to the lane,
27 logic cells and 3 repeaters, +0.363 ns at the slow corner; in the first
outline the same path from the north-west corner was 34 cells. The die goal
of 2.70 mm2 was met from the first layout, so no second outline was tried.

Three faults showed:

* The clock tap stood at the top of the column gap (929.5, 695.8 um), not in
  the middle band. The tree script told the macro rows apart by the die's
  middle, which the compact outline's SINR store crosses, so the store counted
  as the north row and held the tap below it. Leaves at the top of the
  columns were then early, the tree's evening rounds delayed a bank 4 macro's
  clock with seven repeaters, and the rate revision's skew reached 0.800 ns.
  The macro rows are now told apart by kind (dc4d0a5): with the tap at
  (929.5, 820.1 um) the base revision read 2.538 ns of insertion, 0.350 ns of
  skew and 0.109 ns of clock-path slew at the slow corner.
* The rate revision's clock-path slew was 0.144 ns, over the 0.140 ns that
  the own check holds for the derivative; both revisions now hold the routed
  tree to 0.125 ns as the first outline's rate revision does.
* Via stacks over 80% of the area reading: the west strip's VDD strap, to
  which the strip's rails drained alone, in both revisions; in the rate
  revision a bank 3 channel rail (y 563.22 um) under large clock leaves and
  the gap's VDD strap; and away from those, the rate revision's stacks at 65
  to 75%.

Power grid
----------

The stacks carry the current of the rail length between two straps of their
net, so their current scales with the strap pitch. At 75.6 um the rate
revision's stacks away from the clock leaves read up to 75.4% of the limit,
so the derivative's pitch is 60.48 um (0.8 of it), for about 60%. The runs
that followed settled the straps round that pitch:

=====  ==========================================  ==============================  ===============================
build  grid                                        global route (rate)             worst stack, after the ECO
=====  ==========================================  ==============================  ===============================
2      pitch 60.48 um, first outline's extra       overflow, 5 tracks in the       base: west strip VDD 84.7 uA
       straps, gap straps bare below the columns'  column gap (x 929 to 994 um,    (117%), bank 3 channel VSS
       top                                         y 425 to 439 um)                58.8 uA (81.4%)
3      as 2, gap VSS strap nearest the centre and  28.4%, no overflow              (rate not measured)
       VDD strap keep their stacks, no extra gap
       straps
4      as 3, west strip strap keeps its stacks,    28.4%, no overflow              base: a bank 1 channel VDD rail
       25 uA of clock buffers a stack                                              128.9 uA (178.5%)
5      pitch 60.48 um, every gap strap keeps its   28.5%, no overflow, tightest    base: gap VDD 66.8 uA (92.6%),
       stacks, west strip strap keeps its stacks,  113%                            rate: gap VDD 67.5 uA (93.5%);
       35 uA of clock buffers a stack                                              every other stack under 76%
6      as 5, with a VDD strap more in the gap      28.5%, no overflow, tightest    base: 54.5 uA (75.5%) at
                                                   115%                            1,868.32, 763.56 um; rate:
                                                                                   50.9 uA (70.5%) at 1,354.24,
                                                                                   563.22 um
=====  ==========================================  ==============================  ===============================

Build 4's lower budget of clock current a stack moved more clock buffers,
whose nets then grew and were sized up: 33 leaves became ``sg13g2_buf_16``
against 7 in build 2, and 38 such buffers stood on four rows of bank 1's
channel. The budget stays at 35 uA. In build 5 the gap's rails beside the
macros run 100 um between the columns with one VDD strap, and the logic of
the covariance columns fills them to 43%, so that strap's stacks carried up to
93% of the limit; build 6 gives the gap a second VDD strap a quarter pitch
east of the middle one.

Build 6 is the grid of the derivative (bd76fa5). Its base layout routed with
27.6% of the global route's capacity used, the tightest area at 112%, and
after the ECO setup +0.194 ns at the slow corner and hold +0.094 ns at the
fast one, as the ECO's own timer read them; the rate layout routed with 28.5%
and +0.047 / +0.100 ns. Both pass ``flow/check_current.py`` on sign-off's IR
analysis: no stack over 80% of the stricter reading, and no Metal1 rail
segment over 15% of its limit. Build 4's rule for the gap (the middle VDD
strap and one VSS strap with stacks) had routed the rate revision, but left
the gap's VDD stacks at 93%; with every gap strap and the added one keeping
their stacks, the global route of both revisions still ends without overflow.
Why build 2's rate layout overflowed in the gap and builds 5 and 6 did not,
with as many stacks there, was not settled: the spares' places changed in
between (024ed69), and the spare cells' trials overflowed by 1 to 5 tracks in
five of nine places tried (``runs/compact_spares.rst``). The margin of the
gap, of the working stores' channel and of the west column's top corner is
small (tightest areas 112 to 117% of what detailed routing can fill), and a
change of placement can move it either way.

Sign-off
--------

Both derivative configurations were then built and judged at bd76fa5 with the
commits up to a232579 for the second one, in a worktree of their own, one
after the other with 8 threads: ``make -k compact-signoff RECORD=1`` (layout,
ECO, hand-off views, the whole sign-off and the own checks) and ``make -k
compact-rate-signoff RECORD=1``, whose floorplan copies the base's ECO layout.
The base revision's first sign-off failed only its ``rebuilt`` check, since
the pin order file did not exist yet; ``doc/msel_compact_pins.csv`` was then
committed from that build's views (a232579), and ``signoff run --only
rebuilt`` on the same layout passed (2 of 2). The rate revision's whole
sign-off gave ``SIGNOFF PASS`` (31 checks, ``frozen`` included: outline, pins
and pin order equal to the base's). Every own check passed on both:

===============================  ====================  ====================  ====================  ====================
figure                           compact base          first outline, base   compact rate          first outline, rate
===============================  ====================  ====================  ====================  ====================
die, core (um2)                  2,693,243, 2,621,872  3,150,590, 3,074,410  the same as the base  3,150,590, 3,074,410
utilization (own check)          63.0%                 49.8%                 65.7%                 52.1%
cells (synthesis), registers     58,599, 7,752         58,432                61,737, 8,040         61,981
setup, slow, func / shift        +0.309 / +1.466 ns    +0.266 / +2.067 ns    +0.065 / +1.314 ns    +0.268 / +1.810 ns
hold, fast, func / shift         +0.095 / +0.095 ns    +0.099 ns             +0.100 / +0.100 ns    +0.092 ns
insertion / skew, slow           2.418 / 0.277 ns      2.36 / 0.24 ns        2.610 / 0.435 ns      2.45 / 0.23 ns
clock-path slew, slow            0.109 ns              0.143 ns              0.131 ns              0.103 ns
worst rail drop                  1.03 mV (0.086%)      0.12%                 1.13 mV (0.094%)      1.16 mV (0.10%)
worst via stack, area reading    54.5 uA (75.5%)       67.6%                 50.9 uA (70.5%)       55.5 uA (76.8%)
wirelength                       3.95 m                4.12 m                4.10 m                4.20 m
power, base workload             82.58 mW              82.30 mW              84.90 mW              84.92 mW
power, rate workload                                                         85.12 mW              85.14 mW
scan chains                      8 of 980 to 981       8                     8 of 1,016 to 1,017   8
jumper check                     8 of 8 intact, 0x01                         8 of 8 intact, 0x01
===============================  ====================  ====================  ====================  ====================

The first outline's figures are those of release 1.3 (``runs/release_1_3.rst``,
``runs/signoff.csv``, and the integration notes for power). The power figures
of the derivative come from ``make compact-power-split`` on the same layouts.
The clock figures are the own clock check's at the slow corner in both modes;
the rate revision keeps 0.009 ns of the 0.140 ns that it holds. The rows of
both configurations in ``runs/signoff.csv`` are those of these runs; the rate
revision's were taken from its report, since its record in the worktree was
lost before it was copied.

The rate revision's setup margin at the slow corner is 0.065 ns, against
0.268 ns in the first outline; its worst path is the memory-test compare of a
bank's fail flag (``bist.bist_sp`` to ``cov.banks[...].fail_flag``), which the
first outline's limiting paths also name (specification, section Limiting
paths). The tree stage placed the tap at (941.3, 820.1 um) with a trunk of 8
buffers over 1,677 um in the base layout, and at (962.7, 820.1 um) over
1,698 um in the rate layout, whose own sinks have their mean further east.

``signoff run --release`` then judged the same two layouts with the release
bars, with the pin order and each configuration's figures committed (base
at 8e51279, rate at 24a6f6e): ``SIGNOFF PASS msel-compact: 31 passed`` (11 min 13 s) and
``SIGNOFF PASS msel-compact-rate: 32 passed`` (17 min 59 s). The first
outline's base layout built at 24a6f6e equals release 1.1's (``make
check-base-layout``), and the grid and tree changes for the derivative leave
it as it was.

The derivative's stream of ``make signoff`` was then run alone at 38a6195
on the same layouts (``make -k THREADS=7 PIN="taskset -c 8-14" PROOF_CPUS=8
SIGNOFF_PIN="taskset -c 8-14" RECORD=1 RELEASE=1 signoff-compact``, 14 min,
exit 2). The jumper check passed on both layouts, ``check-jumpers-fault``
found the missing jumper of bit 3, the trial stepping passed, and the three
proofs were proved and their three planted faults found. Both sign-offs ended
at once in ``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``: the sign-off command refuses ``--record``
and ``--release`` in one run. Since 6bd2347 the release run follows the
recording one on the same layout (``flow/backend.mk``, ``signoff-command``).
At 6bd2347, ``make -k compact-judge RECORD=1 RELEASE=1`` on the base layout
gave ``SIGNOFF PASS msel-compact: 30 passed`` for the recording run,
``SIGNOFF PASS msel-compact: 31 passed`` for the release run and every own
check passing, and exited with 0 (37 min on 8 threads). The figures that it
wrote to ``runs/signoff.csv`` equal the committed ones.

The whole ``make signoff`` with both streams was not run in this record's
work. It ran as release 1.4's run at baff25d, which rebuilt both derivative
layouts byte for byte (DEF) with the same figures (``runs/release_1_4.rst``).
