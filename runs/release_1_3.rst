Release 1.3
===========

Commit a5bf0f3 takes up the findings of the review of release 1.2 (design
review, rows W1 to W6). The base revision's first stepping is in silicon and
stays release 1.1's layout. The rate revision's first-stepping layout is
rebuilt in the same outline, pin positions and macro placement, with a VDD
strap more in the east strip, a VDD stack more in the column gap and a clock
tree held to 0.140 ns of slew at the slow corner. The link-mode flag stepping
of both revisions also sets ``ID``\ [7:0] to 0x01, and is made again by metal
only on each first-stepping layout, with an incremental route on Metal1 to
Metal3.

The run was ``make -k THREADS=8 RECORD=1 signoff`` in a clean checkout of
that commit, with a build folder of its own, started by a script in a
session of its own (``setsid``) so that no shell of the working session held
it. It took 9,396 s and ended with exit 2, which the script recorded: the
rate revision's stepping failed sign-off's slack check, so its judge failed.
Every other sign-off, own check and proof passed. The base stepping's first
route attempt also shows as an error line of a sub-make; the attempt loop
handled it and does not count in the exit status. ``signoff run --release`` on each of the four layouts of the same
build followed, in the order ``msel``, ``msel-rate``, ``msel-linkflag``,
``msel-rate-linkflag``, and each verdict below was read before the release
was landed.

Verdicts
--------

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

So release 1.3 is not made by this run: three of the four configurations are
signed off, and the rate revision's stepping misses by one path (section The
metal-only change). Its own checks pass: clock-path slew 0.103 ns at the slow
corner, worst VDD stack 76.8%, utilization 52.1%, coverage 99.6% of lines
and 99.2% of branches, mutants 97% and 85%. Each stepping's equivalence check
proves the patched layout against the synthesized changed RTL, so the ``ID``
field is built in both.

Base revision
-------------

The base revision's ECO layout came out byte for byte as release 1.1's DEF,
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

The figures of release 1.3 are those of ``make check-current`` in this run,
and the four named stacks come from the same IR currents of the run's
sign-off, read with the check's ``--list`` option. Release 1.2's come from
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
nets with up to seven loads may now be cut at. Where the
mapped patch would load such a net past the fanout limit of eight, the net
is left out and the cones are cut again: twice in the base revision (net15505
and net18381, then net24589), four times in the rate revision (net6829,
_016021_, net6833, net6839).

The route keeps every wire of a touched net that still serves one of its
pins (``flow/linkflag_wires.py trim``). At a pin that left the net, the Metal1
and Via1 shapes on it and the Metal2 above it go, with every wire below Via3
that then leads to no pin, and an upper wire that no longer reaches a pin
stays as a stub. Only the new branches and the new nets are routed, on
Metal1 to Metal3, in a scratch session that holds every other wire. The
result is compared with the start line by line outside the changed nets, and
checked for opens, shorts, antennas and dead ends, which may stand only on a
recorded stub.

In the base revision the first route was not clean: a new net shorted to a
clock wire that passes over a spare's pin, a via pad kept on a spare flop's
old clock net shorted to its new clock branch, and a trimmed tie wire left a
sliver. The three used spares on those nets (``spare_lane_5_aoi22_0``,
``spare_regs_1_oai21_0``, ``spare_sinr_1_flop_0``) were left out
(``flow/linkflag_avoid.py``) and the change was made again on the next
nearest spares, which routed clean on Metal1 to Metal3. The rate revision
routed clean at the first attempt. Building both steppings with four and
with eight threads gave the same DEF.

Base revision (``msel-linkflag``), start: release 1.1's layout:

==============  ====
spare cell      used
==============  ====
sg13g2_a21oi_1  5
sg13g2_a22oi_1  6
sg13g2_dfrbp_1  3
sg13g2_inv_1    7
sg13g2_nand2_1  7
sg13g2_nor2_1   4
sg13g2_o21ai_1  3
sg13g2_xor2_1   2
total           37
==============  ====

==================================================  ======================================
route                                               figure
==================================================  ======================================
masks changed                                       5 (Metal1, Via1, Metal2, Via2, Metal3)
nets touched                                        100
nets with changed wires (sign-off's nets_rerouted)  100
cells added, removed, resized, moved                0, 0, 0, 0
wire on Metal1, added / removed                     53.7 / 0.0 um
wire on Metal2, added / removed                     5862.2 / 258.6 um
wire on Metal3, added / removed                     5726.9 / 128.4 um
Via1, added / removed                               136 / 95
Via2, added / removed                               434 / 53
==================================================  ======================================

===========================  ==============  ======  ======
slack (ns)                   first stepping  after   change
===========================  ==============  ======  ======
hold/func/slow_1p08V_125C    +0.356          +0.356  +0.000
hold/func/typ_1p20V_25C      +0.195          +0.195  +0.000
hold/func/fast_1p32V_m40C    +0.099          +0.096  -0.003
hold/shift/slow_1p08V_125C   +0.356          +0.356  +0.000
hold/shift/typ_1p20V_25C     +0.188          +0.188  -0.000
hold/shift/fast_1p32V_m40C   +0.099          +0.096  -0.003
setup/func/slow_1p08V_125C   +0.266          +0.266  +0.000
setup/func/typ_1p20V_25C     +2.307          +2.307  -0.000
setup/func/fast_1p32V_m40C   +2.836          +2.836  -0.000
setup/shift/slow_1p08V_125C  +2.067          +0.853  -1.214
setup/shift/typ_1p20V_25C    +4.126          +3.570  -0.556
setup/shift/fast_1p32V_m40C  +5.291          +5.027  -0.264
===========================  ==============  ======  ======

The worst setup path in shift mode at the slow corner now runs from
``rst_n`` (the reset synchronizer is bypassed in test mode, so the port
drives ``srst_n`` there) through three spare gates of the change into
``regs.s_axi_rdata[20]``. The spares drive new wires of 44 to 88 fF with
slews up to 1.0 ns, and the path meets its 7.27 ns bound by 0.853 ns, where
release 1.1's worst shift path had 2.067 ns. Functional mode is unchanged.

Rate revision (``msel-rate-linkflag``), start: the rebuilt rate layout:

==============  ====
spare cell      used
==============  ====
sg13g2_a21oi_1  4
sg13g2_a22oi_1  4
sg13g2_dfrbp_1  3
sg13g2_inv_1    11
sg13g2_mux2_1   1
sg13g2_nand2_1  17
sg13g2_nor2_1   7
sg13g2_o21ai_1  6
sg13g2_xor2_1   2
total           55
==============  ====

==================================================  ======================================
route                                               figure
==================================================  ======================================
masks changed                                       5 (Metal1, Via1, Metal2, Via2, Metal3)
nets touched                                        138
nets with changed wires (sign-off's nets_rerouted)  138
cells added, removed, resized, moved                0, 0, 0, 0
wire on Metal1, added / removed                     227.4 / 0.0 um
wire on Metal2, added / removed                     8147.9 / 325.9 um
wire on Metal3, added / removed                     10650.3 / 243.2 um
Via1, added / removed                               197 / 127
Via2, added / removed                               628 / 77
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
setup/func/slow_1p08V_125C   +0.268          -0.101  -0.369
setup/func/typ_1p20V_25C     +2.323          +2.323  -0.000
setup/func/fast_1p32V_m40C   +2.844          +2.844  -0.000
setup/shift/slow_1p08V_125C  +1.810          +1.810  +0.000
setup/shift/typ_1p20V_25C    +3.919          +3.919  +0.000
setup/shift/fast_1p32V_m40C  +5.129          +5.129  +0.000
===========================  ==============  ======  ======

The rate stepping misses setup in functional mode at the slow corner by
0.101 ns, at one endpoint, ``regs.s_axi_rdata[20]``, and sign-off's slack
check fails it. The path runs from ``s_axi_arvalid`` through an existing
``sg13g2_buf_1`` (``rebuffer7625``) that drove six loads, to which the patch
added a seventh in the spare cluster ``sinr_0``: its net then carries 217 fF
with a slew of 1.1 ns. Four spare gates in four clusters follow, each driving
46 to 100 fF of new wire. Release 1.2's patch could not read that net, since
logic nets with more than five loads were not cut at. Nets with up to seven
loads were allowed for the ``ID`` bit, whose read logic must read register
outputs that already drive six.

The fix, committed after this run, allows seven loads for register outputs
only and keeps logic nets at five (``FANOUT_LEFT_REGISTER`` in
``flow/linkflag_eco.py``). On the same start layouts, built at that commit
with two and four threads, sign-off's parasitics, slack, equiv, frozen,
routing, antenna, electrical, DRC and LVS checks pass on both steppings, and the rate stepping's
worst setup is +0.268 ns, that of the first stepping (commit 880ab04). It has not
had a release run: the next ``make signoff`` on a clean checkout carries it.
A timing-blind local improvement of the spare placement was tried first and
gave -0.119 ns, so it was not kept.

What failed or went unchecked
-----------------------------

* The rate revision's stepping failed setup in this run. The fix (commit
  880ab04) passed sign-off's parasitics, slack, equiv, frozen, routing,
  antenna and electrical checks, and its DRC and LVS, on both steppings,
  built with two and four threads. It has had no whole sign-off and no
  release run.
* The spare lists of the steppings at 880ab04 come from those builds. Earlier
  builds of both steppings gave the same DEF with four and eight threads, but
  the release run at eight threads has not confirmed these.
* The scratch route's own violation report is not used. It holds marks on the
  held pieces of routed nets by design; the final check of the whole layout
  (the router's DRC, antennas, opens, shorts and dead ends) and sign-off
  decide.
* The base stepping keeps one upper stub: 4.4 um of Metal4 with its Via3 on
  the core clock leaf ``clknet_leaf_1306_clock_trunk_7``, which lost a spare
  flop. Sign-off's routing and antenna checks pass with it.
* The flag's three flops are outside the scan chains.
* The planted take fault is caught by ``random_start`` alone, and
  ``reset_axi`` holds exactly the one qualifying AXI reset that it requires.

Release runs
------------

``signoff run --release`` on each of the four layouts of the a5bf0f3 build,
one after another:

.. code-block:: text

   msel                SIGNOFF PASS msel: 31 passed; not applicable: frozen, levels, faults (667 s)
   msel-rate           SIGNOFF PASS msel-rate: 32 passed; not applicable: levels, faults (1,039 s)
   msel-linkflag       SIGNOFF PASS msel-linkflag: 32 passed; not applicable: levels, faults (697 s)
   msel-rate-linkflag  SIGNOFF FAIL msel-rate-linkflag (not signed off): 31 passed; failed: slack; not applicable: levels, faults (1,172 s)

The release run of ``msel-rate`` shows the verdict that release 1.2's record
lacked for that configuration, now on the rebuilt layout. Release 1.2's own
run of it was stopped by the end of its working session and gave none.
``runs/signoff.csv`` holds the figures that this ``make signoff`` recorded.
