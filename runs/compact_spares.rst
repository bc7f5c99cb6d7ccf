Spare cells of the compact outline
==================================

The compact outline carries the same 828 spare cells as the first one, in 44
clusters of the same two mixes (38 standard clusters of 18 cells and 6 rich
clusters of 24, ties included). ``flow/spares.tcl`` places them before global
placement from the macros and the core alone, so both revisions of the
derivative get the same spares at the same places, and the first outline's
spares stay where they were.

The 94 spare flops are scan flops (``sg13g2_sdfrbp_1``) in this outline. D is
tied low and RESET_B high, as before, and each flop is stitched into a scan
chain, so that a later change that uses one stays testable.

Places
------

The middle band runs from the SINR store's top (y 790.12 um) to the feet of
the working stores (y 1,254.07 um) over the core width. Its clusters stand at
fractions of the band where the compact placement puts each unit: the lane
under the working stores, SINR and decision in the east, the covariance
control and ingest in the west. The register and AXI clusters stand in the
strip east of working store 1, beside the AXI4-Lite pins. The bank channel and
south clusters follow the same rules as in the first outline.

==========  ========  =====  ===============================================================
region      clusters  cells  centres (x, y in um)
==========  ========  =====  ===============================================================
lane        6         108    (581, 1142) (866, 1142) (1151, 1142) (581, 953) (809, 953)
                             (1189, 953)
eig         2         36     (733, 828) (1493, 907)
sinr        3         54     (1626, 930) (1759, 1024) (1626, 1115)
decide      3         72     (1845, 828) (1836, 979) (1817, 1164)
regs        3         72     (1730, 1297) (1798, 1297) (1866, 1297)
axi         2         36     (1752, 1368) (1843, 1368)
cov         2         36     (372, 930) (486, 847)
ingest      2         36     (125, 907) (125, 1142)
est, dec    2         36     (39, 1070) (1883, 1002)
south       1         18     (961, 53)
bank0 to 2  9         162    x 195, 430, 666 in each channel (y 605, 367, 129)
bank3 to 5  9         162    x 1257, 1492, 1727 in each channel (y 605, 367, 129)
==========  ========  =====  ===============================================================

With scan flops the spares take 12,988 um2, 0.50% of the compact core of
2,621,872 um2. Plain flops, as in the first outline, gave 11,452 um2 (0.44%);
each scan flop is 4.32 um wider.

Routing decided the west and lane places more than the unit picture did. The
compact floorplan sits near the router's limit in three places (below the
working stores' feet near their channel, the west strip beside bank 0's upper
macro, and the column gap beside the upper macros of banks 1 and 4), and small
moves of a few clusters changed whether the global route overflowed. Of nine
base layouts built with different west and lane places, while the clock tree
stage of the flow was also changing, five stopped on an overflow of 1 to 5
tracks, among them one with the first outline's fractions for the west
clusters (2 tracks). The places above routed without overflow in both
revisions, on the TopMetal1 strap pitch of 75.6 um and again on 60.48 um.

Scan chains
-----------

``flow/scan_stitch.tcl`` puts the spare flops at the head of the eight chains.
They are split into eight groups by x, and each group runs from north to
south before the chain's own strip. At the head a spare flop's scan nets join
no functional net, so the ECO, which holds every net of a spare cell, holds
chain wiring only. A spare keeps its chain and place in both revisions too.
The spare flops' scan enables hang on a tree of their own under ``scan_en``.

=====  ==============  ==============  ======  ==========================  ==========================
chain  flops, base     flops, rate     spares  first spare                 last spare
=====  ==============  ==============  ======  ==========================  ==========================
0      981             1,017           12      spare_ingest_1_flop_1       spare_bank2_2_flop_0
1      981             1,017           12      spare_lane_0_flop_1         spare_bank2_1_flop_0
2      981             1,017           12      spare_lane_3_flop_0         spare_bank2_0_flop_0
3      981             1,017           12      spare_lane_1_flop_1         spare_south_0_flop_1
4      981             1,017           12      spare_sinr_0_flop_0         spare_bank5_1_flop_0
5      981             1,017           12      spare_axi_0_flop_0          spare_bank5_2_flop_0
6      980             1,016           11      spare_axi_0_flop_1          spare_decide_1_flop_0
7      980             1,016           11      spare_axi_1_flop_1          spare_decide_0_flop_1
=====  ==============  ==============  ======  ==========================  ==========================

``scan_chains.json`` gives each chain's spare count beside its length. The
clock tree stage counted the spare flops with the registers, as it takes
every ``sg13g2_sdf*`` cell::

    clock: clk drives 7680 registers, 34 macro clock pins, 1 clock gates

Checks
------

In the compact outline ``flow/spare_list.py`` also checks that every spare
flop is on a chain from ``scan_in``, that its SCE is behind ``scan_en`` and
that its Q reaches the next scan input and nothing else. The list
``doc/spare_cells_compact.csv`` adds the chain and the place in it of each
spare flop. On the ECO layouts of both revisions it wrote the same list byte for
byte::

    spares: 94 spare flops in 8 chains (12, 12, 12, 12, 12, 12, 11, 11)
    spares: 828 cells in 44 clusters of 17 regions, 0 used by the change, every other one fixed, tied and open but for the scan pins of the flops

It failed, writing no list, on two copies of a compact DEF:

* one spare flop's SCD moved onto its cluster's tie-low net: 12 faults, that
  flop and the 10 after it on no chain from ``scan_in``, and the one before it
  with its Q on no scan input;
* a spare NAND input moved onto a spare flop's Q net: 2 faults, the flop's Q
  reaching two pins and the NAND input off its tie cell.

``make scan-sim`` (``tests/scan/flush``) shifted 96 bits through each chain
of both ECO layouts, the spares included:

=======  ==================  ====================
chains   base                rate
=======  ==================  ====================
0 to 5   981 flops, 0 wrong  1,017 flops, 0 wrong
6, 7     980 flops, 0 wrong  1,016 flops, 0 wrong
=======  ==================  ====================

Given a chain list that left out chain 0's 12 spares, the same test failed
with 51 of 96 bits wrong on that chain.

The ECO held the spares and their nets and changed none of them. Its worst
slack after repair, at the slow corner for setup and the fast one for hold:

==========================  ===============  ===============
figure                      base             rate
==========================  ===============  ===============
spare nets held             391              391
cells on them kept          471              500
setup, func (ns)            +0.056           +0.093
setup, shift (ns)           +1.239           +1.018
hold, func (ns)             +0.097           +0.096
hold, shift (ns)            +0.097           +0.096
==========================  ===============  ===============

Runs
----

* ``build/cspare/b5``: base revision at 7c8466c's grid through its ECO
  (``make compact-eco``), then ``make spare-list scan-sim`` on
  ``build/cspare/b5/eco`` and ``signoff run signoff/msel-compact.toml --only
  structure,equiv,placement,electrical`` (``build/cspare/so-b5``), all passed.
  Sign-off's parasitics and slack passed on the routed layout before the ECO
  (setup +0.056 ns, hold +0.046 ns).
* ``build/cspare/rC``: rate revision in the base's outline (``make
  compact-rate-eco`` with ``COMPACT_RATE_FROM=build/cspare/vC``), then the
  same make targets and ``--only structure,equiv,placement``
  (``build/cspare/so-rC``), all passed. Parasitics and slack passed before
  the ECO (setup +0.093 ns, hold +0.038 ns).
* ``build/cspare/vC``: base revision on the earlier grid, whose ECO layout
  wrote ``doc/spare_cells_compact.csv``. Its ``--only
  structure,equiv,rebuilt,placement`` (``build/cspare/so-vC``) passed but for
  rebuilt, which could not run because ``doc/msel_compact_pins.csv`` does not
  exist yet.
* ``build/cspare/base``: the first outline's base revision through its ECO
  with these scripts. Its routed DEF equals release 1.3's and ``make
  check-base-layout`` passed.

Equiv compared each layout with its synthesis at ``scan_en`` 0, where the
spare flops' outputs reach no functional pin.

Not checked
-----------

* Sign-off's rebuilt check of ``doc/spare_cells_compact.csv``, for want of the
  pin order file.
* Sign-off's slack on the ECO layouts, and its routing, antenna, DRC, LVS,
  power and IR checks on any compact layout with these spares.
* A metal-only change on the compact spares. ``flow/linkflag_eco.py`` still
  takes ``sg13g2_dfrbp_1`` as the spare flop.
