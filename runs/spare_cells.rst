Spare cells
===========

Release 1.0 carried no spare cells, so any change after tapeout would have
needed new base layers. The layout now places 828 spares in 44 clusters
before global placement (``flow/spares.tcl``), as the specification's section
Spare cells describes.

Count
-----

The list is ``doc/spare_cells.csv``, written by ``make spare-list``, and the
same from the ECO layouts of both revisions. It is 1.5% of the 56,155 logic cells of the base
revision's synthesis and 1.4% of the rate revision's 59,762.

==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
region      inv    nand2  nor2   aoi21  oai21  aoi22  mux2   buf    xor2   xnor2  flop   tiehi  tielo  all
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
lane        12     12     12     6      6      6      6      6      6      0      12     6      18     108
eig         4      4      4      2      2      2      2      2      2      0      4      2      6      36
sinr        6      6      6      3      3      3      3      3      3      0      6      3      9      54
decide      9      6      6      3      3      3      6      3      6      3      9      3      12     72
regs        9      6      6      3      3      3      6      3      6      3      9      3      12     72
cov         4      4      4      2      2      2      2      2      2      0      4      2      6      36
ingest      4      4      4      2      2      2      2      2      2      0      4      2      6      36
est, dec    4      4      4      2      2      2      2      2      2      0      4      2      6      36
axi         4      4      4      2      2      2      2      2      2      0      4      2      6      36
south       2      2      2      1      1      1      1      1      1      0      2      1      3      18
bank0 to 5  36     36     36     18     18     18     18     18     18     0      36     18     54     324
all         94     88     88     44     44     44     50     44     50     6      94     44     138    828
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The spares take 11,450 um2. ``flow/spare_list.py`` reported on each layout::

    spares: 828 cells in 44 clusters of 17 regions, every one fixed, tied and open

and the clock tree stage counted the 94 spare flops with the registers::

    clock: clk drives 7680 registers, 34 macro clock pins, 1 clock gates

which is the 7,586 scan flops on ``clk`` of release 1.0 and the spares.

Runs
----

* ``build/spares/headbuild/msel``: base revision from a checkout of ff2c020,
  which holds the release 1.0 power grid and clock tree, with the spare places
  of 43ce888, through the ECO. Then ``signoff run signoff/msel.toml -D
  build=build/msel/eco --only
  parasitics,slack,clocks,electrical,placement,structure,equiv,routing,antenna,gatesim``,
  ``make scan-sim`` (8 chains of 968 and 969 flops, 96 bits compared on each,
  none wrong), ``make check-util``, ``make check-floorplan`` on the placement,
  and ``make spare-list``, whose list equals ``doc/spare_cells.csv``.
* ``build/spares/headbuild/msel-rate``: rate revision in that outline,
  routed, then through its ECO, with ``--only
  parasitics,slack,structure,equiv,placement,routing,electrical,clocks`` on
  the routed layout and ``--only
  parasitics,slack,electrical,clocks,structure,equiv,placement,routing`` on
  the ECO layout. Its list equals ``doc/spare_cells.csv`` too, and
  ``make scan-sim`` passed (8 chains of 1,004 and 1,005 flops).
* ``build/spares/msel``: base revision with the first places of the bank
  clusters (17%, 50% and 83% of the column width), built in the working tree
  while a clock tree to a slew limit and the multi-mode ECO were in progress
  there. All of ``--only
  parasitics,slack,equiv,rtl,gatesim,structure,crossings,placement,electrical,clocks,constrained,routing,antenna``
  passed on its ECO layout, ``make equiv`` proved its placed netlist equal to
  the RTL, and the sign-off [[rebuilt]] check passed on its list.

Base revision, sign-off figures of the ECO layout:

=========================  =============  ==================
figure                     release 1.0    with spares
=========================  =============  ==================
placed cells               72,404         73,500
cell area (um2)            1,089,458      1,104,560
utilization                49.0%          49.6%
setup, func slow (ns)      +0.146         +0.222
worst hold (ns)            +0.066         +0.094
clock latency (ns)         2.107          2.133
clock skew (ns)            0.260          0.226
clock slew, typical (ps)   88             90.8
=========================  =============  ==================

The earlier base run (``build/spares/msel``) timed 37,820 endpoints, as
release 1.0 did, because the data pins of the spare flops are tied and
untimed.

Rate revision
-------------

With the bank clusters at 17%, 50% and 83% of the column width, the nearest
130 um from the column gap, the rate revision of ff2c020 did not route. After
the repairs of the route stage the whole global route overflowed by one track
on Metal3 at the top of the gap beside the upper macro of bank 0, where
release 1.0 stood at 119% of what detailed routing can fill without
overflow::

    [INFO GRT-9011] Tightest area (892.8, 676.8) (921.6, 705.6) um: 114% of what detailed routing can fill
    Error: route.tcl, 45 the global route overflows by 1 tracks

The gap's mouths carry the buses of all six banks. The clusters were moved
to 30%, 60% and 90% counted from the gap, and the eigen engine's second
cluster off the gap's axis (43ce888). The rate revision then routed with
0 routing violations, and its tightest area stood at 115%.

Every group named above passed on the rate revision's ECO layout. On the
routed layout before its ECO, electrical failed on two repair buffers over the
300 fF limit (``rebuffer6420/X`` 307.7 fF), which the ECO cleared.

===========================  =============  ==================
figure                       release 1.0    with spares
===========================  =============  ==================
placed cells                 77,493         78,199
cell area (um2)              1,150,090      1,155,631
utilization                  51.7%          51.9%
setup, func slow (ns)        +0.118         +0.076
worst hold (ns)              +0.013         +0.093
clock latency (ns)           2.297          2.053
clock skew (ns)              0.296          0.314
===========================  =============  ==================

The routed layout read setup +0.117 ns before the ECO, so the ECO's repairs,
not the spares, took the rate revision's setup to +0.076 ns, which still
keeps the ECO's margin of 0.05 ns.

Not checked
-----------

* DRC, LVS, power and IR were not run on a layout with spares.
* A metal-only change was not tried on the spares.
* At 43ce888, with the power grid of de55098 and the clock tree of e50e234,
  the base revision stops at the first global route, by 5 tracks without
  spares and by 1 track with them, at the column gap's top
  (``build/spares/head3build`` and ``build/spares/head2build``). No layout
  with spares was therefore built on that grid and tree.
