Release 1.1
===========

Commit 6891e5b holds both revisions with the fixes of the review of release
1.0: the timing ECO in every mode and corner, a clock-path slew limit, the
supply straps and clock buffers placed for the via current, models of the
shift mode, the models' inputs timed alone, worst-path records, the proof of
mutant 27, power per workload and 828 spare cells. The RTL of both revisions
is that of release 1.0.

The run was ``make -k THREADS=8 RECORD=1 signoff`` in a clean checkout of
that commit, with a build folder of its own. It took 4,161 s. Both revisions
gave ``SIGNOFF PASS``, and so did the equivalence proof of the rate RTL. Every
own check of the base revision passed. Of the rate revision's own checks the
current check failed, so ``make`` ended with exit 2. The release runs,
``signoff run --release`` on each revision's ECO layout of the same build,
followed.

Verdicts
--------

.. code-block:: text

   msel       SIGNOFF PASS msel: 30 passed; not applicable: frozen, levels, faults, record
   msel-rate  SIGNOFF PASS msel-rate: 31 passed; not applicable: levels, faults, record
   rate-equiv: PROVED

Own checks of the base revision, all passing:

.. code-block:: text

   views: LEF against DEF, 270 pins with 430 shapes, 0 differences
   views: Liberty func slow against the timer, 996 arcs, largest difference 0.010 ns (tolerance 0.050), 0 outside
   views: Liberty shift slow against the timer, 996 arcs, largest difference 0.010 ns (tolerance 0.050), 0 outside
   spares: 828 cells in 44 clusters of 17 regions, every one fixed, tied and open
   feed points: VDD 448 on 28 straps
   feed points: VSS 416 on 26 straps
   clock func slow: insertion 2.363 ns, skew 0.235 ns, 7877 pins (34 on macros), extracted
   clock func slow: clock-path slew 0.143 ns at eig.store[1].macro.b_dout[5]$_DFF_P_/CLK against 0.150, 12118 pins, 0 over
   topmetal: msel_top, 0 TopMetal2 shapes, 54 TopMetal1 shapes, 0 width and 0 spacing faults on TopMetal1
   utilization: 49.8% of the core less the macros, 73513 cells of 1108584 um2 in 2225522 um2, target 50%
   chain 0 to 7: 968 or 969 flops each, 96 bits compared, 0 wrong
   current: VDD 25571 via arrays in 9735 stacks, 0 above 80% of the stricter limit
   current: VSS 26399 via arrays in 11107 stacks, 0 above 80% of the stricter limit
   CURRENT PASS

Own checks of the rate revision:

.. code-block:: text

   views: Liberty func slow against the timer, 996 arcs, largest difference 0.012 ns (tolerance 0.050), 0 outside
   views: Liberty shift slow against the timer, 996 arcs, largest difference 0.012 ns (tolerance 0.050), 0 outside
   clock func slow: insertion 2.477 ns, skew 0.249 ns, 8165 pins (34 on macros), extracted
   clock func slow: clock-path slew 0.149 ns at clkbuf_leaf_645_clock_trunk_7/A against 0.150, 12374 pins, 0 over
   utilization: 52.0% of the core less the macros, 77427 cells of 1156571 um2 in 2225522 um2, target 54%
   chain 0 to 7: 1004 or 1005 flops each, 96 bits compared, 0 wrong
   macros: 15 in build/msel-rate/eco/6_final.def, 15 in build/msel/eco/6_final.def, 0 differ
   current: VDD 25596 via arrays in 9740 stacks, 8 above 80% of the stricter limit
     stack 1875.880 257.040: 60.0 uA on Via1 (5 cuts)  per cut 2000.0 uA (3.0%)  per area 72.2 uA (83.1%)  FAIL
     stack 968.680 657.720: 58.0 uA on Via1 (5 cuts)  per cut 2000.0 uA (2.9%)  per area 72.2 uA (80.4%)  FAIL
   current: VSS 26384 via arrays in 11104 stacks, 0 above 80% of the stricter limit
   CURRENT FAIL

The current check fails on eight VDD stacks of the rate revision. Every stack
passes both readings of the technology LEF's limit, but these eight carry more
than the 80% of the stricter reading that the check holds. The worst is the
east strip's last VDD strap (1,875.88, 257.04 um), to which the rails between
it and the east edge drain alone. The spreading of the clock buffers counts
only the tree's own current and gives each stack 35 uA of it, and the logic of
the decision ports beside the east edge adds more there than the 20 uA that
the budget leaves. The item stands in ``signoff/pending``.

Findings, before and after
--------------------------

Worst slack per mode and corner (ns, setup / hold), from sign-off's timing
checks on the routed layout before the ECO and on the ECO layout after it.
Release 1.0's ECO timed the functional constraints alone.

============  ===============  ================  ===============
mode, corner  base, 1.0 after  base, 1.1 before  base, 1.1 after
============  ===============  ================  ===============
func slow     +0.146 / +0.285  +0.265 / +0.341   +0.266 / +0.356
func typ      +2.250 / +0.173  +2.308 / +0.182   +2.307 / +0.195
func fast     +2.808 / +0.094  +2.836 / +0.087   +2.836 / +0.099
shift slow    +1.573 / +0.237  +2.068 / +0.315   +2.067 / +0.356
shift typ     +3.796 / +0.124  +4.127 / +0.171   +4.126 / +0.188
shift fast    +5.047 / +0.066  +5.292 / +0.087   +5.291 / +0.099
============  ===============  ================  ===============

============  ===============  ================  ===============
mode, corner  rate, 1.0 after  rate, 1.1 before  rate, 1.1 after
============  ===============  ================  ===============
func slow     +0.118 / +0.327  +0.263 / +0.294   +0.249 / +0.293
func typ      +2.364 / +0.185  +2.292 / +0.155   +2.292 / +0.171
func fast     +2.866 / +0.095  +2.823 / +0.068   +2.823 / +0.093
shift slow    +0.994 / +0.107  +1.795 / +0.241   +1.795 / +0.294
shift typ     +3.393 / +0.046  +3.909 / +0.121   +3.909 / +0.171
shift fast    +4.782 / +0.013  +5.122 / +0.050   +5.122 / +0.094
============  ===============  ================  ===============

The ECO now holds every scene to 0.05 ns of setup and 0.03 ns of hold. It
repaired 28 cells and rerouted 53 nets in the base, 36 cells and 67 nets in the
rate revision, in one round each. The rate revision's worst hold, +0.013 ns in
shift at the fast corner in release 1.0, is +0.094 ns.

Clock-path slew (limit 0.15 ns in both modes, every pin of the tree):

===================  ============  ============  ============
corner               1.0 base      1.1 base      1.1 rate
===================  ============  ============  ============
slow                 0.233 ns      0.143 ns      0.149 ns
typical              0.167 ns      0.095 ns      0.099 ns
fast                 0.128 ns      0.064 ns      0.066 ns
===================  ============  ============  ============

Worst via stack and Metal1 rail segment, each reading (area reading: five
Via1 cuts hold 72.2 uA; per cut: 2.0 mA; Metal1 0.44 um: 440 uA):

======================  ======================  ======================
figure                  release 1.0             release 1.1
======================  ======================  ======================
base, stack VDD / VSS   78.2 / 60.3 uA          48.8 / 48.7 uA
  area reading          108% / 84%              67.6% / 67.4%
  per cut               3.9% / 3.0%             2.4% / 2.4%
base, rail VDD / VSS    71.0 / 52.8 uA          49.9 / 46.6 uA
rate, stack VDD / VSS   143.6 / 62.9 uA         60.0 / 46.7 uA
  area reading          199% / 87%              83.1% / 64.7%
  per cut               7.2% / 3.1%             3.0% / 2.3%
rate, rail VDD / VSS    135.3 / 48.6 uA         57.3 / 54.6 uA
======================  ======================  ======================

Release 1.0's figures are those of ``runs/via_current.rst``, from its
sign-off's IR currents. Release 1.1's come from ``make check-current`` in this
run.

Timing models: the views now hold ``msel_top_func_CORNER.lib`` and
``msel_top_shift_CORNER.lib`` at slow, typ and fast. With each input of a gate
timed alone, the largest difference between model and timer is 0.010 ns
(base) and 0.012 ns (rate), where release 1.0's func models reached 0.039 and
0.040 ns.

Worst paths: ``runs/paths_msel.rst`` and ``runs/paths_msel-rate.rst`` hold the
excerpts of this run's sign-off. The first setup path of the base is the
memory-test compare into the SINR store's fail flag (+0.266 ns), that of the
rate revision a working-store read into the lane (+0.249 ns).

Mutant 27: ``make rate-mutant-equiv`` proved the lane with the mutation equal
to the rate RTL at every port and used macro pin after the first core reset
(13 min 22 s on one core), and ``make rate-mutant-equiv-read`` found its
difference (4 min 28 s), both on this commit beside the release run.

Spare cells: 828 in both layouts, at the same places (``doc/spare_cells.csv``,
which sign-off's rebuilt check compares with each build's list).

==============================  ===============  ===============
figure                          1.0 / 1.1 base   1.0 / 1.1 rate
==============================  ===============  ===============
placed cells                    72,404 / 73,513  77,493 / 77,427
utilization (own check)         49.0% / 49.8%    51.7% / 52.0%
power on the sign-off workload  78.2 / 82.3 mW   81.3 / 84.2 mW
clock power                     15.7 / 18.7 mW   17.3 / 19.7 mW
worst static IR drop            0.13% / 0.12%    0.28% / 0.12%
clock insertion / skew, slow    2.216 / 0.252,   2.307 / 0.285,
                                2.363 / 0.235    2.477 / 0.249
==============================  ===============  ===============

The clock tree draws 3.0 mW more in the base and 2.4 mW more in the rate
revision than in release 1.0, from the larger drivers that the slew limit
needs and the 94 spare flops on it.

Power per workload, from ``make power-split`` on this run's build (typical
corner, func):

===================  ======================  ========  ========
revision, workload   window of the run       power     clock
===================  ======================  ========  ========
base, base           whole run, 482,134 ns   82.30 mW  18.71 mW
rate, base           0 to 483,413 ns         84.38 mW  19.68 mW
rate, rate           483,413 to 969,416 ns   84.60 mW  19.69 mW
===================  ======================  ========  ========

Release runs
------------

.. code-block:: text

   msel       PASS  rebuilt      2 of 2 items passed
              PASS  drc          3 of 3 items passed, 562 s
              PASS  record       16 of 16 items passed
              SIGNOFF PASS msel: 31 passed; not applicable: frozen, levels, faults
   msel-rate  PASS  rebuilt      2 of 2 items passed
              PASS  frozen       3 of 3 items passed
              PASS  drc          3 of 3 items passed, 742 s
              PASS  goals        6 of 6 items passed
              PASS  record       18 of 18 items passed
              SIGNOFF PASS msel-rate: 32 passed; not applicable: levels, faults

The release runs took 649 s (base) and 944 s (rate). They compared the
figures with ``runs/signoff.csv`` as this run recorded them, and the rebuilt
check compared both the pin order and the spare-cell list of each build with
the committed ones. The pending list of 6891e5b was empty. The current check's
miss is an own check, which sign-off does not judge, and was listed in
``signoff/pending`` after the run.

Not run or not met
------------------

* The rate revision's current check fails its 80% margin on eight VDD stacks
  (worst 83.1% of the area reading), as above.
* The rate revision's worst clock-path slew keeps 0.001 ns of the 0.15 ns
  limit at the slow corner.
* The base revision is not run on the rate workload (integration notes,
  section Power).
* The proof of mutant 27 covers the lane alone, and an idle data pin of the
  working stores is not proved (``runs/rate_mutants.rst``).
* No metal-only change has been tried on the spare cells yet.
