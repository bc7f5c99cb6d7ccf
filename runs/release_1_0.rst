Release 1.0
===========

Commit 75c9082 holds both revisions: the frozen base sources and layout
scripts, and the rate revision's patches in ``eco/rate/`` with its frozen
floorplan, sign-off configuration, hand-off views and equivalence proof. The
run was ``make -k THREADS=8 RECORD=1 signoff`` in a clean checkout of that
commit, with a build folder of its own. It took 4,578 s and ended with
``make`` exit 0. The release runs, ``signoff run --release`` on each
revision's ECO layout of the same build, followed.

Both layouts came out byte-identical to the earlier runs of the same sources:
the base ECO layout to that of 6d96616 (``runs/signoff_third.rst``), and the
rate ECO layout to a rate-only trial run of commit 50ca9f6, whose patches
were the same. No fix was needed in this run.

Steps and figures
-----------------

================================  =================  =================
step                              base               rate
================================  =================  =================
synthesized cells (logic)         58,432 (56,155)    61,981 (59,762)
flip-flops                        7,749              8,037
global-route overflow             0                  0
detailed-route violations         0                  0
sign-off slack before the ECO     +0.150 / +0.066    +0.134 / +0.012
(setup / hold, ns)
ECO                               39 cells, 77 nets  24 cells, 45 nets
worst setup after the ECO (ns)    +0.146             +0.118
worst hold after the ECO (ns)     +0.066             +0.013
power on the workload (mW)        78.2               81.3
worst static IR drop              0.13%              0.28%
utilization (own check)           49.0%              51.7%
clock insertion / skew, slow      2.216 / 0.252 ns   2.307 / 0.285 ns
coverage, lines / branches        99.4% / 98.6%      99.6% / 99.2%
mutants, all / control            97% / 85%          97% / 85%
DRC / LVS time                    1,887 / 707 s      1,857 / 651 s
================================  =================  =================

The rate revision's power covers the whole workload run, the base workload
with the enable at 0 followed by the rate workload with the enable at 1. Its
worst hold, +0.013 ns, is in the shift mode at the fast corner, from
``s_axi_awaddr[7]`` to ``regs.held_addr[7]``. The ECO repairs against the
functional constraints and leaves that path as routed.

Verdicts
--------

.. code-block:: text

   msel       SIGNOFF PASS msel: 30 passed; not applicable: frozen, levels, faults, record
   msel-rate  PASS  frozen       3 of 3 items passed
              PASS  rebuilt      1 of 1 items passed
              PASS  goals        6 of 6 items passed
              SIGNOFF PASS msel-rate: 31 passed; not applicable: levels, faults, record

Own checks, all passing:

.. code-block:: text

   base  views: LEF against DEF, 270 pins with 418 shapes, 0 differences
         views: Liberty slow against the timer, 498 arcs, largest difference 0.039 ns (tolerance 0.050), 0 outside
         feed points: VDD 400 on 25 straps, VSS 400 on 25 straps
         clock func/shift slow: insertion 2.216 ns, skew 0.252 ns, 7783 pins (34 on macros), extracted
         topmetal: 0 TopMetal2 shapes, 0 width and 0 spacing faults on TopMetal1
         utilization: 49.0% of the core less the macros, target 50%
         chain 0 to 7: 968 or 969 flops each, 96 bits compared, 0 wrong
   rate  views: Liberty slow against the timer, 498 arcs, largest difference 0.040 ns (tolerance 0.050), 0 outside
         clock func/shift slow: insertion 2.307 ns, skew 0.285 ns, 8071 pins (34 on macros), extracted
         utilization: 51.7% of the core less the macros, target 54%
         chain 0 to 7: 1004 or 1005 flops each, 96 bits compared, 0 wrong
         macros: 15 in build/msel-rate/eco/6_final.def, 15 in build/msel/eco/6_final.def, 0 differ
   rate-equiv: PROVED

Release runs
------------

.. code-block:: text

   msel       PASS  rebuilt      1 of 1 items passed
              PASS  drc          3 of 3 items passed, 656 s
              PASS  record       16 of 16 items passed
              SIGNOFF PASS msel: 31 passed; not applicable: frozen, levels, faults
   msel-rate  PASS  frozen       3 of 3 items passed
              PASS  drc          3 of 3 items passed, 959 s
              PASS  goals        6 of 6 items passed
              PASS  record       18 of 18 items passed
              SIGNOFF PASS msel-rate: 32 passed; not applicable: levels, faults

The release runs took 726 s (base) and 1,051 s (rate). Beyond the plain run
they compared the figures with ``runs/signoff.csv`` as this run recorded them,
allowed nothing on the pending list, and left the kit's extra DRC rules out,
as the command does for a design of over 10,000 cells. The plain run ran the
extra rules on both layouts, and they passed.

After the run
-------------

Commits after 75c9082 add records, documents and the unit-coloured layout
picture (``make picture``), and remove an unused constant from the rate
testbench patch. On that patch the rate revision's design and bench checks
passed again in a clean checkout (``make ci``), and its design, bench, coverage
and mutant checks in a separate run (15 of 15 bench items, mutants with the
same four survivors). Gate simulation of the rate revision was not run again
on it.
