Rate revision flow
==================

The rate revision is built from a copy of the frozen sources. ``make
rate-src`` copies ``rtl/``, ``tb/`` and ``design.json`` to
``build/msel-rate/src``, applies the patches of ``eco/rate`` in name order
with ``patch -p1``, adds the new modules of ``eco/rate`` (``*.sv``) to the
copy's RTL, and writes the design description of the copy, with its paths
from the project's root, to ``build/msel-rate/design.json``. The layout
stages and the sign-off configuration ``signoff/msel-rate.toml`` read that
description. The stage hashes therefore cover the patched files, so a changed
patch reruns synthesis. Without patches the copy equals the frozen sources.

The rate layout takes its floorplan from the base's ECO layout
(``build/msel/eco/6_final.def``) in place of the floorplan, macro and pin
stages. ``flow/frozen_floorplan.py`` reads from it the die, the rows as cut
round the macros, the tracks, the placement blockage over the west column,
the 268 signal pins with layer and shape, and the 15 macros with place and
orientation. ``flow/frozen_floorplan.tcl`` rebuilds these on the rate
netlist after the scan swap, runs ``flow/check_macros.tcl``, and stops if a
macro or a pin shape of the base is missing or differs. The power grid and
every later stage run the base's scripts unchanged, and the timing ECO
again follows sign-off's parasitics and slack checks (``signoff-base``).

========================  ==========================================================
target                    does
========================  ==========================================================
``rate-src``              copy and patch the sources
``rate-layout``           synthesis to the routed GDS in ``build/msel-rate``
``rate-eco``              ``signoff-base`` and the timing ECO in ``build/msel-rate/eco``
``rate-judge``            sign-off with ``signoff/msel-rate.toml``, the own checks and
                          the macro comparison on the ECO layout as it stands
``rate-signoff``          ``rate-eco``, then ``rate-judge``
``signoff``               the base's sign-off, then ``rate-signoff``
========================  ==========================================================

Runs
----

Both runs read the ECO layout of the whole sign-off run of commit 9993fea
(``/var/cache/msel/release3-build/msel/eco``, passed as ``RATE_FROM``),
because a base build of the current commit was in progress. They used 4
threads, the base run 8.

The first run had no patch in ``eco/rate`` and so tested the flow itself.
Its synthesized netlist is byte-identical to the base's. So are the placed,
routed and ECO layouts (DEF and netlist), except that the 268 signal pins are
written ``FIXED`` where the base's pin stage left them ``PLACED``. Their
shapes do not differ. This build was kept in ``build/rate-dev/same-rtl``.

The second run applied ``eco/rate/rtl.patch`` of commit 95eccc7 and added
``eco/rate/msel_rate_table.sv``, in ``build/msel-rate``.

===============================================  ==============  ==============
step                                             frozen RTL (s)  patched (s)
===============================================  ==============  ==============
``make rate-layout`` (synthesis to GDS)          296             394
``signoff-base``                                 466             382
``flow/eco.tcl`` and GDS merge                   46              81
macro comparison and utilization check           10              10
===============================================  ==============  ==============

=============================================  ===============  ===============  ===============
figure                                         base (9993fea)   rate, frozen     rate, patched
                                                                RTL
=============================================  ===============  ===============  ===============
synthesized cells (flow count)                 58,447           58,447           61,996
flops                                          7,749            7,749            8,037
global-route overflow, both passes             0                0                0
detailed-route violations, antenna faults      0, 0             0, 0             0, 0
setup, slow corner, flow extraction (routed)   +0.30 ns         +0.30 ns         +0.29 ns
hold, fast corner, flow extraction (routed)    +0.10 ns         +0.10 ns         +0.10 ns
``signoff-base`` setup / hold                  +0.150 / +0.066  +0.150 / +0.066  +0.134 / +0.012
ECO                                            39 cells,        39 cells,        24 cells,
                                               77 nets          77 nets          45 nets
ECO layout setup / hold, sign-off              +0.146 / +0.066  +0.146 / +0.066  +0.118 / +0.013
utilization, ``flow/check_utilization.py``     49.0%            49.0%            51.7%
=============================================  ===============  ===============  ===============

The setup and hold slacks of the ECO layouts are those of sign-off's
parasitics and slack checks alone (``--only parasitics,slack``), all 39 slack
items passing. The patched layout's worst hold path is in the shift mode at
the fast corner, from ``s_axi_awaddr[7]`` to ``regs.held_addr[7]``. The ECO
repairs against the functional constraints only, so it left that path at
+0.013 ns. Its worst setup path lost 0.016 ns to the nets that the ECO routed
again.

Checks
------

The macro comparison (``flow/check_macro_placement.py``) passed on both ECO
layouts, for example::

   macros: 15 in build/msel-rate/eco/6_final.def, 15 in /var/cache/msel/release3-build/msel/eco/6_final.def, 0 differ

It failed on a copy of the frozen-RTL ECO layout with the upper macro of
bank 4 moved one site east and working store 0 flipped (exit 1)::

   FAIL macro cov.banks\[4\].bank.upper.macro is RM_IHPSG13_1P_64x64_c2_bm_bist FIXED 1020960 412020 N, not RM_IHPSG13_1P_64x64_c2_bm_bist FIXED 1020480 412020 N
   FAIL macro eig.store\[0\].macro.macro is RM_IHPSG13_2P_256x32_c2_bm_bist FIXED 10080 1492210 FS, not RM_IHPSG13_2P_256x32_c2_bm_bist FIXED 10080 1492210 N
   macros: 15 in build/rate-dev/6_final_moved.def, 15 in /var/cache/msel/release3-build/msel/eco/6_final.def, 2 differ

Sign-off's lock, placement, macros and frozen checks passed on both ECO
layouts, with the base's ECO layout as the frozen start (``-D base=``):

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  frozen       3 of 3 items passed
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes

On the patched layout sign-off's size check counts 59,762 cells, buffers and
ties aside (at most 93,000), and the goals give:

.. code-block:: text

   pass die_area_um2/min: 3.1506e+06 (at least 3.15e+06)
   pass die_area_um2/max: 3.1506e+06 (at most 3.1512e+06)
   pass macro_area_um2/min: 8.4889e+05 (at least 8.488e+05)
   pass macro_area_um2/max: 8.4889e+05 (at most 8.49e+05)
   pass cell_utilization_pct: 51.677 (at most 54)

The throughput goal had no figure, because the bench was left out of these
runs. On the patched copy, with the testbench unchanged, sign-off's design,
structure, bench and crossings checks passed (14, 7, 15 and 4 items), and the
bench's workload gave 12,289 cycles for one pass, as in the base.

Open
----

* No whole sign-off of the rate revision has run. DRC, LVS, IR,
  equivalence, gate simulation, coverage, mutants and the own clock,
  TopMetal2 and scan checks are left to ``make rate-signoff``.
* The patched layout holds +0.013 ns of hold in the shift mode at the fast
  corner, which the ECO does not see.
* ``runs/signoff.csv`` has no ``msel-rate`` rows yet, so the record check
  has nothing to compare with until a run records them.
* The sign-off configuration takes the frozen start from its variable
  ``base`` (``build/msel/eco`` by default). A rate build made from another
  base layout (``RATE_FROM``) must pass the same folder to sign-off with
  ``-D base=FOLDER``.
* The copy holds ``rtl/``, ``tb/`` and ``design.json`` only. A patch that
  touches another file fails in ``make rate-src``.
