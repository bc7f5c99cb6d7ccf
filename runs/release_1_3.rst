Release 1.3
===========

Release 1.3 is commit 17f0cdf. It takes up the findings of the review of
release 1.2 (design review, rows W1 to W6). The base revision's first
stepping is in silicon and stays release 1.1's layout. The rate revision's
first-stepping layout is rebuilt in the same outline, pin positions and macro
placement, with a VDD strap more in the east strip, a VDD stack more in the
column gap and a clock tree held to 0.140 ns of slew at the slow corner. The
link-mode flag stepping of both revisions also sets ``ID``\ [7:0] to 0x01,
and is made again by metal only on each first-stepping layout, with an
incremental route on Metal1 to Metal3.

Two release runs were made, each ``make -k THREADS=8 RECORD=1 signoff`` in a
clean checkout with a build folder of its own, started by a script in a
session of its own (``setsid``) so that no shell of the working session held
it, and followed by ``signoff run --release`` on each of the four layouts of
the same build, in the order ``msel``, ``msel-rate``, ``msel-linkflag``,
``msel-rate-linkflag``. The script recorded make's exit status and each
verdict.

* The first, at commit a5bf0f3, took 9,396 s and ended with exit 2: the rate
  revision's stepping missed setup by 0.101 ns at one endpoint (section The
  first run's miss). It did not make the release.
* The second, at commit 17f0cdf, holds the fix of that miss (commit 880ab04)
  and the record of the first run. It took 10,292 s and ended with exit 0:
  all four configurations gave ``SIGNOFF PASS``, every own check passed and
  every proof passed or found its planted fault. This run is release 1.3, and
  the figures below are its own unless a section names the first run.

Verdicts
--------

.. code-block:: text

   msel                SIGNOFF PASS msel: 30 passed; not applicable: frozen, levels, faults, record
   check-base-layout   base layout: DEF and GDS (dates aside) equal to release 1.1's, doc/base_layout.sha256
   msel-rate           SIGNOFF PASS msel-rate: 31 passed; not applicable: levels, faults, record
   rate-equiv          PROVED
   msel-linkflag       SIGNOFF PASS msel-linkflag: 31 passed; not applicable: levels, faults, record
   msel-rate-linkflag  SIGNOFF PASS msel-rate-linkflag: 31 passed; not applicable: levels, faults, record
   linkflag-equiv                   PROVED
   linkflag-equiv-leak              leak found
   linkflag-masked-equiv            PROVED
   linkflag-masked-equiv-fault      difference found
   linkflag-masked-equiv-id-fault   difference found
   make signoff                     exit 0, 10,292 s

The own checks of every configuration pass; those of the rate revision's
first stepping give clock-path slew 0.103 ns at the slow corner, worst VDD
stack 76.8%, utilization 52.1%. Sign-off's equivalence check of each stepping
proves the patched layout against the synthesized changed RTL (7,752 of 7,752
registers' next states in the base stepping, 8,040 of 8,040 in the rate
stepping, 67 outputs and 4,230 macro inputs in each), so the ``ID`` field is
built in both. The base stepping's first two route attempts show as error
lines of a sub-make; the attempt loop handled them (section The metal-only
change) and they do not count in the exit status.

The base revision's layout and the rate revision's first-stepping layout came
out the same in both runs: every figure that the two runs recorded for
``msel`` and ``msel-rate`` in ``runs/signoff.csv`` is equal, and so are the
own checks' lines quoted in the next three sections.

Base revision
-------------

In both runs the base revision's ECO layout came out byte for byte as release 1.1's DEF,
and its GDS equal to release 1.1's in every record but the dates of writing
(``make check-base-layout``, which compares both with
``doc/base_layout.sha256``)::

   base layout: DEF and GDS (dates aside) equal to release 1.1's, doc/base_layout.sha256

Release 1.2's base GDS differed from release 1.1's in 376 date records only
(``flow/gds_compare.py``). From this release on, GDS files are written with
zero dates, so that a rebuild gives the same bytes. The comparison fails on a
GDS with one XY coordinate changed, and the check fails on the rate layout.

Its sign-off and own checks give release 1.1's figures:

.. code-block:: text

   views: Liberty func slow against the timer, 996 arcs, largest difference 0.010 ns (tolerance 0.050), 0 outside
   spares: 828 cells in 44 clusters of 17 regions, 0 used by the change, every other one fixed, tied and open
   clock func slow: insertion 2.363 ns, skew 0.235 ns, 7877 pins (34 on macros), extracted
   clock func slow: clock-path slew 0.143 ns at eig.store[1].macro.b_dout[5]$_DFF_P_/CLK against 0.150, 12118 pins, 0 over
   utilization: 49.8% of the core less the macros, 73513 cells of 1108584 um2 in 2225522 um2, target 50%
   chain 0 to 7: 968 or 969 flops each, 96 bits compared, 0 wrong
   stack 1875.880 748.440: 48.8 uA on Via1 (5 cuts)  per cut 2000.0 uA (2.4%)  per area 72.2 uA (67.6%)  pass
   CURRENT PASS

Rate revision: supply current
-----------------------------

The own current check (``make check-current``) reads sign-off's IR currents
and holds every via array, rail segment and strap segment to 80% of its
stricter limit, which for a via stack is the technology LEF's value read in
mA/um2 of cut area (72.2 uA for five Via1 cuts). In releases 1.1 and 1.2 the
rate revision failed it at two stacks:

.. code-block:: text

   stack 1875.880 257.040: 60.0 uA on Via1 (5 cuts)  per cut 2000.0 uA (3.0%)  per area 72.2 uA (83.1%)  FAIL
   stack 968.680 657.720: 58.0 uA on Via1 (5 cuts)  per cut 2000.0 uA (2.9%)  per area 72.2 uA (80.4%)  FAIL

The first is the east strip's last VDD strap. The rails between it and the
core's east edge (34.5 um) cross no other VDD strap and drained to it alone.
A VDD strap at x 1,894.78 um, a quarter pitch east of it, with a stack on
every rail (``PDN_EAST_VDD`` in ``flow/rate.mk``), takes that stack to 33.3 uA.
With the strap in, the second one carried 58.5 uA (81.0%): it is the gap's
VDD strap at the rail y 657.72 um, on which about forty hold and repair
buffers of the banks' buses stand between x 931 and 989 um, and whose rails
in the gap meet no other VDD stack, since the two extra gap straps have no
stacks below the columns' top. Stacks on both extra straps over five rails,
made in the power grid stage, overflowed the global route by one track at
(1008, 648)-(1015, 655) um. Stacks on the west strap alone, made there too,
moved the placement enough for the tree builder to make another tree (0.55 ns
of skew, 0.156 ns of clock slew). The stack on the west gap strap at that
one rail is therefore added at the end of the clock tree stage
(``CTS_GAP_STACKS``), so that placement and tree are those of the grid
without it. The base revision keeps its grid, which is in silicon.

======================================  ========================  =====================
figure (area reading, per-cut reading)  release 1.2               release 1.3
======================================  ========================  =====================
worst VDD stack                         60.0 uA, 83.1% (3.0%)     55.5 uA, 76.8% (2.8%)
                                        at 1,875.88, 257.04 um    at 741.88, 574.56 um
east strap stack 1,875.88, 257.04 um    60.0 uA, 83.1%            33.3 uA, 46.1%
new strap stack 1,894.78, 257.04 um     (none)                    25.7 uA, 35.5%
gap stack 968.68, 657.72 um             58.0 uA, 80.4%            27.4 uA, 37.9%
new gap stack 949.78, 657.72 um         (none)                    29.9 uA, 41.4%
worst VSS stack                         46.7 uA, 64.7% (2.3%)     47.8 uA, 66.3% (2.4%)
worst VDD Metal1 rail segment           57.3 uA, 13.0% of 440 uA  54.6 uA, 12.4%
worst VSS Metal1 rail segment           54.6 uA, 12.4%            53.5 uA, 12.2%
VDD stacks over 80%                     8 via arrays              0
======================================  ========================  =====================

The figures of release 1.3 are those of ``make check-current`` in the
release run, and the four named stacks come from the same IR currents of the
run's sign-off, read with the check's ``--list`` option; the first run gave
the same figures. Release 1.2's come from
its run (``runs/release_1_2.rst``).

Rate revision: clock slew
-------------------------

In releases 1.1 and 1.2 the rate revision's tree met the constraints'
clock-path limit of 0.15 ns with 0.001 ns to spare at the slow corner, at the
inputs of leaf buffers driven by upper branch buffers (``clkbuf_8_*__f``).
The tree stage had built those drivers as ``sg13g2_buf_4``; the evening of
the routed tree (``flow/route.tcl``) sized them down to ``sg13g2_buf_2``,
since its rounds judge skew, timing and, if given, slew at the registers only.
In the rate revision every clock driver that drives clock buffers now keeps
its size (288 drivers) and the rounds are judged by 0.125 ns
(``CLOCK_ROUTED_SLEW``). ``make check-clock`` holds the rate revision to
0.140 ns at the slow corner (``CLOCK_SLEW_TARGET``), and fails with 87 pins
over on release 1.2's rate layout. Sizing drivers up costs no supply current
at the stacks above, which follows the load. The base keeps its tree, whose
worst pin is 0.143 ns at the slow corner, since its layout is in silicon.

=========================  ===========================  ===========================
rate revision, both modes  release 1.2                  release 1.3
=========================  ===========================  ===========================
clock-path slew, slow      0.149 ns                     0.103 ns
                           (``clkbuf_leaf_645``/A)      (``clkbuf_leaf_621``/A)
clock-path slew, typical   0.099 ns                     0.069 ns
clock-path slew, fast      0.066 ns                     0.055 ns
insertion, slow            2.477 ns                     2.448 ns
skew, slow                 0.249 ns                     0.233 ns
pins over 0.140 ns, slow   87                           0
=========================  ===========================  ===========================

Sign-off of the rebuilt rate layout against release 1.2's (worst slack in ns
per check, mode and corner, then power, static drop and utilization):

===========================  ===========  ===========
figure                       release 1.2  release 1.3
===========================  ===========  ===========
setup/func/slow_1p08V_125C   +0.249       +0.268
setup/func/typ_1p20V_25C     +2.292       +2.323
setup/func/fast_1p32V_m40C   +2.823       +2.844
setup/shift/slow_1p08V_125C  +1.795       +1.810
setup/shift/typ_1p20V_25C    +3.909       +3.919
setup/shift/fast_1p32V_m40C  +5.122       +5.129
hold/func/slow_1p08V_125C    +0.293       +0.356
hold/func/typ_1p20V_25C      +0.171       +0.196
hold/func/fast_1p32V_m40C    +0.093       +0.092
hold/shift/slow_1p08V_125C   +0.294       +0.356
hold/shift/typ_1p20V_25C     +0.171       +0.196
hold/shift/fast_1p32V_m40C   +0.094       +0.092
power_mw                     84.156       84.698
ir_drop_mv                   1.427        1.156
cell_utilization_pct         51.969       52.095
===========================  ===========  ===========

The rebuilt layout keeps the timing of release 1.2 or better, except hold at
the fast corner, which loses 0.001 to 0.002 ns. Power rises by 0.54 mW, most
of it in the clock tree, whose upper drivers keep their size.

The metal-only change
---------------------

``flow/linkflag_eco.py`` compared each revision's changed netlist with the
netlist of its first-stepping layout. In both it found the three new
registers ``regs.link_changed``, ``regs.link_seen[0]`` and
``regs.link_seen[1]`` and two changed ones: ``regs.s_axi_rdata[20]``, which
reads the new ones, and ``regs.s_axi_rdata[0]``, whose next state differs on
an ``ID`` read alone. Release 1.2's simulation never read address 0x000 and
missed that bit; patterns in which a whole input bus is zero in about a
quarter of the cases find it. The read logic of bit 0 has to decode the
address, and the register outputs that it reads already drive six loads, so
register outputs with up to seven loads may now be cut at
(``FANOUT_LEFT_REGISTER``); other nets of the layout are cut at only with at
most five, as in release 1.2 (section The first run's miss). Where the
mapped patch would load a net past the fanout limit of eight, the net is
left out and the cones are cut again; in the release run no net needed that.
The base revision's cones have 37 gates cut at 42 nets of the layout, the
rate revision's 36 gates cut at 54 nets.

The route keeps every wire of a touched net that still serves one of its
pins (``flow/linkflag_wires.py trim``). At a pin that left the net, the Metal1
and Via1 shapes on it and the Metal2 above it go, with every wire below Via3
that then leads to no pin, and an upper wire that no longer reaches a pin
stays as a stub. Only the new branches and the new nets are routed, on
Metal1 to Metal3, in a scratch session that holds every other wire. The
result is compared with the start line by line outside the changed nets, and
checked for opens, shorts, antennas and dead ends, which may stand only on a
recorded stub.

In the base revision the route was clean at the third attempt. The first
left two routing violations on Metal1 to Metal3 (and on Metal1 to Metal4 and
Metal1 to Metal5, which the attempt tries next), on the nets
``clknet_leaf_1133_clock_trunk_7``, ``linkflag_n54`` and
``spare_lane_5_tielo_1_net``; the used spares ``spare_lane_5_aoi22_0`` and
``spare_regs_2_oai21_0`` on them were left out (``flow/linkflag_avoid.py``)
and the change was made again on the next nearest spares. The second left one
violation, on ``clknet_leaf_1435_clock_trunk_7`` and
``clknet_leaf_23__001081_``, and ``spare_sinr_1_flop_0`` was left out. The
third routed clean on Metal1 to Metal3. The rate revision routed clean at the
first attempt. Both steppings' spare lists are those written at commit
880ab04 from builds with two and four threads, and sign-off's rebuilt check
passes them on this build of eight threads.

Base revision (``msel-linkflag``), start: release 1.1's layout:

==============  ====
spare cell      used
==============  ====
sg13g2_a21oi_1  4
sg13g2_a22oi_1  6
sg13g2_dfrbp_1  3
sg13g2_inv_1    8
sg13g2_nand2_1  5
sg13g2_nor2_1   6
sg13g2_o21ai_1  4
sg13g2_xor2_1   2
total           38
==============  ====

==================================================  ======================================
route                                               figure
==================================================  ======================================
masks changed                                       5 (Metal1, Via1, Metal2, Via2, Metal3)
nets touched                                        98
nets with changed wires (sign-off's nets_rerouted)  98
cells added, removed, resized, moved                0, 0, 0, 0
wire on Metal1, added / removed                     56.3 / 0.0 um
wire on Metal2, added / removed                     5442.5 / 256.8 um
wire on Metal3, added / removed                     6557.5 / 176.4 um
Via1, added / removed                               136 / 99
Via2, added / removed                               434 / 52
==================================================  ======================================

===========================  ==============  ======  ======
slack (ns)                   first stepping  after   change
===========================  ==============  ======  ======
hold/func/slow_1p08V_125C    +0.356          +0.356  +0.000
hold/func/typ_1p20V_25C      +0.195          +0.195  +0.000
hold/func/fast_1p32V_m40C    +0.099          +0.099  +0.000
hold/shift/slow_1p08V_125C   +0.356          +0.357  +0.000
hold/shift/typ_1p20V_25C     +0.188          +0.188  +0.000
hold/shift/fast_1p32V_m40C   +0.099          +0.099  +0.000
setup/func/slow_1p08V_125C   +0.266          +0.266  +0.000
setup/func/typ_1p20V_25C     +2.307          +2.307  -0.000
setup/func/fast_1p32V_m40C   +2.836          +2.836  -0.000
setup/shift/slow_1p08V_125C  +2.067          +2.067  +0.000
setup/shift/typ_1p20V_25C    +4.126          +4.126  +0.000
setup/shift/fast_1p32V_m40C  +5.291          +5.291  +0.000
===========================  ==============  ======  ======

The base stepping keeps one stub of an upper layer: a Via3 with its Metal3
and Metal4 pads (0.2 by 0.29 um of Metal4) on the core clock leaf
``clknet_leaf_1435_clock_trunk_7``, which lost a spare flop. Sign-off's
routing and antenna checks pass with it.

Rate revision (``msel-rate-linkflag``), start: the rebuilt rate layout:

==============  ====
spare cell      used
==============  ====
sg13g2_a21oi_1  4
sg13g2_a22oi_1  4
sg13g2_dfrbp_1  3
sg13g2_inv_1    14
sg13g2_mux2_1   1
sg13g2_nand2_1  14
sg13g2_nor2_1   7
sg13g2_o21ai_1  7
sg13g2_xor2_1   2
total           56
==============  ====

==================================================  ======================================
route                                               figure
==================================================  ======================================
masks changed                                       5 (Metal1, Via1, Metal2, Via2, Metal3)
nets touched                                        139
nets with changed wires (sign-off's nets_rerouted)  139
cells added, removed, resized, moved                0, 0, 0, 0
wire on Metal1, added / removed                     69.2 / 0.0 um
wire on Metal2, added / removed                     6822.7 / 338.9 um
wire on Metal3, added / removed                     10286.1 / 235.0 um
Via1, added / removed                               186 / 126
Via2, added / removed                               546 / 78
==================================================  ======================================

===========================  ==============  ======  ======
slack (ns)                   first stepping  after   change
===========================  ==============  ======  ======
hold/func/slow_1p08V_125C    +0.356          +0.356  +0.000
hold/func/typ_1p20V_25C      +0.196          +0.196  +0.000
hold/func/fast_1p32V_m40C    +0.092          +0.092  +0.000
hold/shift/slow_1p08V_125C   +0.356          +0.356  +0.000
hold/shift/typ_1p20V_25C     +0.196          +0.196  +0.000
hold/shift/fast_1p32V_m40C   +0.092          +0.092  +0.000
setup/func/slow_1p08V_125C   +0.268          +0.268  +0.000
setup/func/typ_1p20V_25C     +2.323          +2.323  -0.000
setup/func/fast_1p32V_m40C   +2.844          +2.844  -0.000
setup/shift/slow_1p08V_125C  +1.810          +1.810  +0.000
setup/shift/typ_1p20V_25C    +3.919          +3.919  +0.000
setup/shift/fast_1p32V_m40C  +5.129          +5.127  -0.002
===========================  ==============  ======  ======

The rate stepping keeps no stub. The tables come from
``flow/linkflag_record.py`` on the release run's reports and logs; the slack
columns are sign-off's worst slack per check, mode and corner on the first
stepping and on the stepping.

The first run's miss
--------------------

In the first run (commit a5bf0f3) nets of the layout with up to seven loads
could be cut at, whatever drove them, so that the ``ID`` bit's read logic
could read register outputs that already drive six. The rate stepping then
missed setup in functional mode at the slow corner by 0.101 ns, at one
endpoint, ``regs.s_axi_rdata[20]``, and sign-off's slack check failed it:

.. code-block:: text

   msel-rate-linkflag  SIGNOFF FAIL msel-rate-linkflag (not signed off): 30 passed; failed: slack; not applicable: levels, faults, record
                       fail setup/func/slow_1p08V_125C: -0.10104 ns (at least 0), s_axi_arvalid to regs.s_axi_rdata[20]$_DFFE_PP0P_/D

The path ran from ``s_axi_arvalid`` through an existing ``sg13g2_buf_1``
(``rebuffer7625``) that drove six loads, to which the patch added a seventh in
the spare cluster ``sinr_0``: its net then carried 217 fF with a slew of
1.1 ns. Four spare gates in four clusters followed, each driving 46 to 100 fF
of new wire. Release 1.2's patch could not read that net, since logic nets
with more than five loads were not cut at. The base stepping of that run met
timing, but its worst shift path (from ``rst_n``, which drives ``srst_n``
in test mode, through three spare gates into ``regs.s_axi_rdata[20]``) met
its 7.27 ns bound by 0.853 ns, where release 1.1's had 2.067 ns.

The fix (commit 880ab04) allows seven loads for register outputs only
(``FANOUT_LEFT_REGISTER``) and keeps every other net at five. A timing-blind
local improvement of the spare placement was tried first and gave -0.119 ns,
so it was not kept. The steppings of the two runs compare as follows (worst
setup and hold over modes and corners, in ns):

================================  ====================  =====================
figure                            first run (a5bf0f3)   release run (17f0cdf)
================================  ====================  =====================
base stepping: spares used        37                    38
base stepping: nets touched       100                   98
base stepping: route attempts     2                     3
base stepping: setup func slow    +0.266                +0.266
base stepping: setup shift slow   +0.853                +2.067
base stepping: hold               +0.096 (fast)         +0.099 (fast)
base stepping: upper stub         4.4 um of Metal4      one Via3 with its
                                  with Via3 and Via4    pads on
                                  on                    ``clknet_leaf_1435``
                                  ``clknet_leaf_1306``
rate stepping: spares used        55                    56
rate stepping: nets touched       138                   139
rate stepping: setup func slow    -0.101                +0.268
rate stepping: hold               +0.092 (fast)         +0.092 (fast)
masks changed, each stepping      5                     5
================================  ====================  =====================

The first run's tables per stepping (spares by type, wire and vias per layer,
slack per mode and corner) are in the version of this record at commit
17f0cdf.

What failed or went unchecked
-----------------------------

* The first release run (a5bf0f3) failed the rate stepping's setup, and so
  did not make the release (section The first run's miss).
* The base stepping's route needed three attempts in the release run and two
  in the first; each attempt that is not clean leaves the used spares of the
  violating nets out, and the loop allows four.
* The scratch route's own violation report is not used. It holds marks on the
  held pieces of routed nets by design; the final check of the whole layout
  (the router's DRC, antennas, opens, shorts and dead ends) and sign-off
  decide.
* The base stepping keeps one upper stub, a Via3 with its Metal3 and Metal4
  pads on the core clock leaf ``clknet_leaf_1435_clock_trunk_7``. Sign-off's
  routing and antenna checks pass with it.
* The stepping with the ``ID`` bit uses more spares than release 1.2's flag
  alone: 38 against 27 in the base stepping, and 56 against 27 in the rate
  stepping, which now starts from the rebuilt rate layout. 772 of the 828
  spares of the rate layout stay free.
* The flag's three flops are outside the scan chains.
* The planted take fault is caught by ``random_start`` alone, and
  ``reset_axi`` holds exactly the one qualifying AXI reset that it requires.
* The base revision keeps its clock tree with 0.143 ns of clock-path slew at
  the slow corner, and its grid, since its layout is in silicon.

Release runs
------------

``signoff run --release`` on each of the four layouts of the release run's
build (17f0cdf), one after another, each verdict read before the release was
landed:

.. code-block:: text

   msel                SIGNOFF PASS msel: 31 passed; not applicable: frozen, levels, faults (770 s)
   msel-rate           SIGNOFF PASS msel-rate: 32 passed; not applicable: levels, faults (1,100 s)
   msel-linkflag       SIGNOFF PASS msel-linkflag: 32 passed; not applicable: levels, faults (735 s)
   msel-rate-linkflag  SIGNOFF PASS msel-rate-linkflag: 32 passed; not applicable: levels, faults (1,082 s)

The release run of ``msel-rate`` gives the verdict that release 1.2's record
lacked for that configuration, now on the rebuilt layout. Release 1.2's own
run of it was stopped by the end of its working session and gave none.
``runs/signoff.csv`` holds the figures that the release run's ``make
signoff`` recorded, and each ``--release`` run compared them.

The first run (a5bf0f3)
-----------------------

Its ``make signoff`` took 9,396 s and ended with exit 2 (its base stepping's
first route attempt also showed as an error line of a sub-make, which the
attempt loop handled):

.. code-block:: text

   msel                SIGNOFF PASS msel: 30 passed; not applicable: frozen, levels, faults, record
   check-base-layout   base layout: DEF and GDS (dates aside) equal to release 1.1's, doc/base_layout.sha256
   msel-rate           SIGNOFF PASS msel-rate: 31 passed; not applicable: levels, faults, record
   rate-equiv          PROVED
   msel-linkflag       SIGNOFF PASS msel-linkflag: 31 passed; not applicable: levels, faults, record
   msel-rate-linkflag  SIGNOFF FAIL msel-rate-linkflag (not signed off): 30 passed; failed: slack; not applicable: levels, faults, record
                       fail setup/func/slow_1p08V_125C: -0.10104 ns (at least 0), s_axi_arvalid to regs.s_axi_rdata[20]$_DFFE_PP0P_/D
   linkflag-equiv                   PROVED
   linkflag-equiv-leak              leak found
   linkflag-masked-equiv            PROVED
   linkflag-masked-equiv-fault      difference found
   linkflag-masked-equiv-id-fault   difference found
   make signoff                     exit 2, 9,396 s

``signoff run --release`` on each of its four layouts:

.. code-block:: text

   msel                SIGNOFF PASS msel: 31 passed; not applicable: frozen, levels, faults (667 s)
   msel-rate           SIGNOFF PASS msel-rate: 32 passed; not applicable: levels, faults (1,039 s)
   msel-linkflag       SIGNOFF PASS msel-linkflag: 32 passed; not applicable: levels, faults (697 s)
   msel-rate-linkflag  SIGNOFF FAIL msel-rate-linkflag (not signed off): 31 passed; failed: slack; not applicable: levels, faults (1,172 s)

CI passed on both commits: ``make ci`` on a clean clone of a5bf0f3 with an
empty ``HOME`` (1,143 s on two threads), and ``.ci/run`` on 17f0cdf
(1,263 s).
