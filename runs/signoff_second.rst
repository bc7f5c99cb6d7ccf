Whole sign-off with the bank regions
====================================

Commit 9993fea, the first with the bank regions, the 95 um channels, the
120 um gap and the route stage that stops on overflow
(``runs/route_overflow.rst``), and the first whose ``make signoff`` takes the
layout through the timing ECO in one call. The run was ``make -k THREADS=8
RECORD=1 signoff`` in a clean checkout of that commit, with a build folder of
its own; it took 2,136 s from synthesis to the last own check.

The later commit 9a81712 only moved repeated flow code into shared files; its
routed and ECO layouts were rebuilt at 8 threads and came out byte-identical
(DEF and netlist) to this run's, so the figures hold for it too.

Steps
-----

* Layout: global route of the first pass and after the repairs on global
  routes both without overflow; detailed route with 0 violations; 0 antenna
  violations, 0 wiring faults.
* Sign-off's timing checks on the routed layout (``signoff-base``:
  parasitics and slack only), which give the ECO its parasitics: all 39
  slack items passed already, worst setup +0.150 ns (slow, func), worst hold
  +0.066 ns (fast, shift).
* ECO (``flow/eco.tcl``): 39 cells new, resized or moved, 77 nets routed
  again, for the margins it aims at.
* The whole sign-off and the own checks on the ECO layout.

Verdict
-------

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1849 s
   OPEN  goals        2 of 3 items passed
   SIGNOFF OPEN msel (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The one open item is ``msel:goals:bench_resolve_cycles`` (12,289 cycles
against the locked 6,400; ``signoff/pending``). The record check wrote the
run's figures to ``runs/signoff.csv`` and compared nothing, as ``RECORD=1``
does.

Own checks on the ECO layout:

.. code-block:: text

   clock func slow: insertion 2.216 ns, skew 0.252 ns, 7783 pins (34 on macros), extracted
   clock func typ: insertion 1.412 ns, skew 0.158 ns
   clock func fast: insertion 0.981 ns, skew 0.125 ns
   (shift: the same figures)
   topmetal: msel_top, 0 TopMetal2 shapes, 50 TopMetal1 shapes, 0 width and 0 spacing faults on TopMetal1
   utilization: 49.0% of the core less the macros, 72404 cells of 1089458 um2 in 2225522 um2
   chain 0 to 7: 968 or 969 flops each, 96 bits compared, 0 wrong

The mutant check passed with 28 of 30 mutants over all modules and 16 of 20
control mutants caught (10 redrawn by its own rule). Six survived:

.. code-block:: text

   2 (all)       msel_sinr.sv:111   decide.sn_ready inverted in sinr.advance
   11 (all)      msel_cov_lfsr.sv:45  cov.banks[5].bank.dither_source.state never reset
   95 (control)  msel_cov.sv:117    cov.accept inverted in cov.set_fresh
   96 (control)  msel_eig.sv:431    eig.nosignal_taken stuck at 1 in eig.loader
   104 (control) msel_cov.sv:440    cov.gram_ld_rd stuck at 1
   105 (control) msel_lane.sv:310   '!mtest' stuck at 1 in eig.lane[0].unit.drain_wait

``runs/mutant_survivors.rst`` follows them up. The testbench's stall run now
catches 2 and 96, which leaves 97% and 85% caught.

The constraints set no clock-path slew limit, so the own clock check does not
judge clock slew; sign-off's clocks check read 88 ps at its worst clock pin.

Figures
-------

=====================================  ===================  ===================
figure                                 first pass, ECO      this run, ECO
                                       (6930c57 + 15a8b79)  layout (9993fea)
=====================================  ===================  ===================
worst setup (ns)                       +0.003               +0.146
worst hold (ns)                        +0.061               +0.066
global-route overflow                  13,712               0
clock insertion / skew, slow (ns)      2.30 / 0.25          2.22 / 0.25
static IR drop                         0.15%                0.13%
power, bench workload (mW)             81.2                 78.2
wire length (um)                       4,831,650            4,086,242
utilization (own check)                49.9%                49.0%
standard-cell area (um2)               1,109,730            1,089,458
=====================================  ===================  ===================

The shorter wires (the bank logic now stands beside its macro pins, and the
placement density is 0.65) give the 0.14 ns of setup, 15% less wire and 3 mW less power.
