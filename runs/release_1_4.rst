Release 1.4
===========

Release 1.4 is commit baff25d. It adds the compact derivative: both
revisions, each at the function of its link-mode flag stepping (``STATUS``
bit 20, ``ID`` 0x4D530101), laid out in a die of 1,920.48 x 1,402.38 um
(2,693,243 um2, aspect 1.37) with the same 15 macros, pin sides and pin
order, as configurations ``msel-compact`` and ``msel-compact-rate``
(specification, section Compact derivative; design review, rows C1 to C5).
The four configurations of the first outline stay as in release 1.3, and the
base revision's first stepping keeps release 1.1's layout.

The release run was one ``make -k RECORD=1 RELEASE=1 signoff`` in a clean
checkout of baff25d with a build folder of its own, started by a script in a
session of its own (``setsid``) so that no shell of the working session held
it. The script recorded make's exit status, each configuration's two
verdicts and the rows that each configuration wrote to ``runs/signoff.csv``.
``make signoff`` ran its two streams side by side: the first outline's four
configurations with ``make check-base-layout`` and their proofs on cores 0
to 7 with eight threads, and the derivative's two configurations with the
jumper check's failing copy, the trial stepping and the six proofs on cores
8 to 14 with seven threads. Each configuration had a recording sign-off
(``--record``) and then a sign-off with the release bars (``--release``) on
the same layout, followed by the project's own checks.

The run took 13,554 s (3 h 46 min) and ended with exit 0. All six
configurations gave ``SIGNOFF PASS`` in both of their sign-offs, every own
check passed, ``make check-base-layout`` found the base layout equal to
release 1.1's, and every proof was proved or found its planted fault. The
derivative's stream ended after 6,678 s; the first outline's stream took the
whole time. Each sign-off with the release bars took 10 to 21 minutes,
read from the times at which the recording and the release logs were last
written: ``msel`` 10 min 40 s, ``msel-rate`` 16 min 59 s,
``msel-linkflag`` 12 min 3 s, ``msel-rate-linkflag`` 20 min 27 s,
``msel-compact`` 12 min 1 s, ``msel-compact-rate`` 18 min 52 s.

Verdicts
--------

.. code-block:: text

   msel                SIGNOFF PASS msel: 30 passed; not applicable: frozen, levels, faults, record
                       release: SIGNOFF PASS msel: 31 passed; not applicable: frozen, levels, faults
   check-base-layout   base layout: DEF and GDS (dates aside) equal to release 1.1's, doc/base_layout.sha256
   msel-rate           SIGNOFF PASS msel-rate: 31 passed; not applicable: levels, faults, record
                       release: SIGNOFF PASS msel-rate: 32 passed; not applicable: levels, faults
   msel-linkflag       SIGNOFF PASS msel-linkflag: 31 passed; not applicable: levels, faults, record
                       release: SIGNOFF PASS msel-linkflag: 32 passed; not applicable: levels, faults
   msel-rate-linkflag  SIGNOFF PASS msel-rate-linkflag: 31 passed; not applicable: levels, faults, record
                       release: SIGNOFF PASS msel-rate-linkflag: 32 passed; not applicable: levels, faults
   msel-compact        SIGNOFF PASS msel-compact: 30 passed; not applicable: frozen, levels, faults, record
                       release: SIGNOFF PASS msel-compact: 31 passed; not applicable: frozen, levels, faults
   msel-compact-rate   SIGNOFF PASS msel-compact-rate: 31 passed; not applicable: levels, faults, record
                       release: SIGNOFF PASS msel-compact-rate: 32 passed; not applicable: levels, faults
   check-jumpers-fault    the missing jumper is found
   compact-stepping-trial PASS, the changed layout reads the new bit 1 and differs from the unchanged RTL there
   proofs              rate-equiv, linkflag-equiv, linkflag-masked-equiv, compact-equiv,
                       compact-rate-equiv, compact-rate-base-equiv: PROVED; each planted fault found
   streams             signoff: first outline exit 0, compact derivative exit 0
   make signoff        exit 0, 13,554 s

The six configurations' rows in ``runs/signoff.csv`` after the run are equal
to those committed before it, figure for figure: each layout of the first
outline gave release 1.3's figures, and each derivative layout those of the
development runs at bd76fa5 recorded in ``runs/compact_floorplan.rst``.

Derivative beside the first outline
-----------------------------------

The figures of this release run, per revision, for the derivative's layout
and the first outline's. Timing is sign-off's worst slack; clock figures are
the own clock check's, which gives the same figures in both modes; the rail
drop is sign-off's static IR figure at the typical corner, the via stack the
own current check's worst area reading; power is the bench workload's, from
``make compact-power-split`` on this build for the derivative and from the
integration notes (section Power per workload) for the first outline, whose
figures that run gave again here in sign-off's power figure.

==============================  ======================  ======================  ======================  ======================
figure                          compact base            first outline, base     compact rate            first outline, rate
==============================  ======================  ======================  ======================  ======================
die (um), area (um2)            1,920.48 x 1,402.38,    1,920.48 x 1,640.52,    the same as the base    1,920.48 x 1,640.52,
                                2,693,243               3,150,586                                       3,150,586
core area (um2)                 2,621,872               3,074,414               2,621,872               3,074,414
utilization (own check)         63.0%                   49.8%                   65.7%                   52.1%
cells from synthesis            58,599 (56,403 logic,   58,432 (56,155 logic,   61,737 (59,462 logic,   61,981 (59,762 logic,
                                7,752 registers)        7,749 registers)        8,040 registers)        8,037 registers)
placed cells, fill aside        74,114                  73,513                  78,090                  77,004
buffers (clock's included) /    9,833 / 10,258          9,539 / 10,205          10,401 / 10,863         9,636 / 10,741
inverters
setup, func, slow               +0.309 ns               +0.266 ns               +0.065 ns               +0.268 ns
setup, func, typ / fast         +2.262 / +2.807 ns      +2.307 / +2.836 ns      +2.243 / +2.794 ns      +2.323 / +2.844 ns
setup, shift, slow              +1.466 ns               +2.067 ns               +1.314 ns               +1.810 ns
hold, func and shift, slow      +0.348 ns               +0.356 ns               +0.343 ns               +0.356 ns
hold, func and shift, typ       +0.192 ns               +0.195 / +0.188 ns      +0.191 ns               +0.196 ns
hold, func and shift, fast      +0.095 ns               +0.099 ns               +0.100 ns               +0.092 ns
clock insertion / skew, slow    2.418 / 0.277 ns        2.363 / 0.235 ns        2.610 / 0.435 ns        2.448 / 0.233 ns
clock-path slew, slow           0.109 ns (target        0.143 ns (limit         0.131 ns (target        0.103 ns (target
                                0.140)                  0.150)                  0.140)                  0.140)
worst rail drop                 1.03 mV (0.086%)        1.39 mV (0.116%)        1.13 mV (0.094%)        1.16 mV (0.097%)
worst via stack, area reading   54.5 uA (75.5%), VDD    48.8 uA (67.6%), VDD    50.9 uA (70.5%), VSS    55.5 uA (76.8%), VDD
worst Metal1 rail segment       47.9 uA (10.9%)         49.9 uA (11.3%)         81.9 uA (18.6%)         54.6 uA (12.4%)
wirelength                      3.95 m                  4.12 m                  4.10 m                  4.20 m
vias                            557,641                 552,249                 594,129                 577,453
power, base workload            82.58 mW                82.30 mW                84.90 mW                84.92 mW
power, rate workload                                                            85.12 mW                85.14 mW
scan chains                     8 of 980 to 981 flops,  8 of 968 to 969 flops   8 of 1,016 to 1,017     8 of 1,004 to 1,005
                                94 spare flops in them                          flops, 94 spare flops   flops
==============================  ======================  ======================  ======================  ======================

The derivative is 14.5% smaller in die area and 4% (base) or 3% (rate)
shorter in wire. Its base revision has 0.043 ns more setup margin at the slow
corner than the first outline's, its rate revision 0.203 ns less. The worst
path of both derivative revisions is the memory-test compare from ``msel_bist`` at the
north edge to a bank's fail flag in the south (``bist.bist_sp[10]`` to
``cov.banks[0].bank.upper.fail_flag`` in the base, ``cov.banks[4].bank.lower.fail_flag``
in the rate revision), as in the first outline. The rate revision keeps
0.065 ns there. The worst Metal1 rail segment of the rate derivative,
81.9 uA (18.6% of its limit), is a VSS rail at y 563.22 um, at the via stack
that carries the revision's worst stack current.

Derivative: own checks
----------------------

Every own check passed on both derivative layouts in the release run:

.. code-block:: text

   msel-compact
   views: Liberty func slow against the timer, 996 arcs, largest difference 0.014 ns (tolerance 0.050), 0 outside
   spares: 94 spare flops in 8 chains (12, 12, 12, 12, 12, 12, 11, 11)
   spares: 828 cells in 44 clusters of 17 regions, 0 used by the change, every other one fixed, tied and open but for the scan pins of the flops
   clock func slow: clock-path slew 0.109 ns at clkbuf_leaf_910_clock_trunk_7/A against 0.140, 11749 pins, 0 over
   topmetal: msel_top, 0 TopMetal2 shapes, 67 TopMetal1 shapes, 0 width and 0 spacing faults on TopMetal1
   utilization: 63.0% of the core less the macros, 74114 cells of 1116656 um2 in 1772980 um2 (core 2621872, macros 848892), target 63%
   chain 0: 981 flops, 96 bits compared, 0 wrong   (and chains 1 to 7)
   CURRENT PASS
   jumpers: 8 pairs fixed side by side, 8 jumpers intact, room for the other arms among 3 Metal2 and Via1 shapes of other nets nearby, field 0x01
   floorplan check: PASS (0 faults)

   msel-compact-rate
   views: Liberty func slow against the timer, 996 arcs, largest difference 0.010 ns (tolerance 0.050), 0 outside
   clock func slow: clock-path slew 0.131 ns against 0.140, 12101 pins, 0 over
   topmetal: msel_top, 0 TopMetal2 shapes, 67 TopMetal1 shapes, 0 width and 0 spacing faults on TopMetal1
   utilization: 65.7% of the core less the macros, 78090 cells of 1164636 um2 in 1772980 um2 (core 2621872, macros 848892), target 66%
   chain 0: 1017 flops, 96 bits compared, 0 wrong   (and chains 1 to 7)
   CURRENT PASS
   macros: 15 in build/msel-compact-rate/eco/6_final.def, 15 in build/msel-compact/eco/6_final.def, 0 differ
   jumpers: 8 pairs fixed side by side, 8 jumpers intact, room for the other arms among 4 Metal2 and Via1 shapes of other nets nearby, field 0x01
   floorplan check: PASS (0 faults)

Sign-off's ``frozen`` check of ``msel-compact-rate`` passed in both of its
runs, so its outline, pins and pin order equal the base derivative's, and
the pin order file of each derivative's views equals
``doc/msel_compact_pins.csv``. The global route and the detailed route of
both derivative layouts ended with no overflow and no violation; sign-off's
routing, antenna, DRC and LVS checks passed with no waiver. The rate
revision's incremental route of the timing ECO first left an overflow of 3
on 585 nets, which the router's reroute passes around the congestion
removed.

Stepping cells and the trial stepping
-------------------------------------

.. code-block:: text

   check-jumpers-fault   FAIL bit 3: the fixed wiring of regs.stepping.field[3] is not the jumper from regs.stepping.bit_3_low: []
                         jumpers: FAIL, 1 faults, 7 of 8 jumpers intact
                         check-jumpers-fault: the missing jumper is found
   trial, bit 1 to high  jumpers: 8 pairs fixed side by side, 8 jumpers intact, ..., field 0x03
                         layers: Metal2 differs, 0.5460 um2 drawn differently
                         layers: Via1 differs, 0.0722 um2 drawn differently
                         layers: PASS, only Metal2, Via1 differ
                         trial: proof against the RTL with bit 1 changed: exit 0
                         trial: proof against the unchanged RTL: exit 2
                         trial: PASS, the changed layout reads the new bit 1 and differs from the unchanged RTL there

The trial moved the jumper of bit 1 on a copy of the base derivative's
routed layout; its GDS differs from the start's in two Metal2 records and one
Via1 instance on each side, and in no other layer.

Proofs
------

.. code-block:: text

   rate-equiv                        PROVED
   linkflag-equiv                    PROVED
   linkflag-equiv-leak               leak found
   linkflag-masked-equiv             PROVED
   linkflag-masked-equiv-fault       difference found
   linkflag-masked-equiv-id-fault    difference found
   compact-equiv                     PROVED
   compact-equiv-fault               difference found
   compact-rate-equiv                PROVED
   compact-rate-equiv-fault          difference found
   compact-rate-base-equiv           PROVED
   compact-rate-base-equiv-fault     difference found

Each derivative proof reads the kit's functional models of the sixteen tie
cells (``tie cells: flag 0 objects., derivative 16 objects.``) and fails if a
tie cell is left as a box.

First outline
-------------

The four layouts of the first outline came out byte for byte as those of
release 1.3's run: the DEF and GDS of ``msel``, ``msel-rate``,
``msel-linkflag`` and ``msel-rate-linkflag`` have the same SHA-1 sums as the
files of that run's build, compared after this run. Their steppings took the
same spares (38 in the base, 56 in the rate revision), and the base
stepping's route was again clean at its third attempt; the first two
attempts show as error lines of a sub-make, which the attempt loop handles
and which do not count in the exit status (``runs/release_1_3.rst``,
section The metal-only change).

The two derivative layouts' DEF and GDS equal those of the development run
at bd76fa5 (``runs/compact_floorplan.rst``), by the same comparison.

What failed or went unchecked
-----------------------------

* Nothing failed in the run.
* The rate derivative keeps 0.065 ns of setup margin at the slow corner and
  0.009 ns of clock-path slew margin to the 0.140 ns of its own check.
* The derivative's global route has no overflow, but its tightest areas
  stand at 112 to 117% of what detailed routing can fill (column gap, the
  working stores' channel, the west column's top corner), and the rate
  derivative's incremental route of the timing ECO first left an overflow of
  3, which the reroute passes removed.
* The spares take 12,988 um2, 0.50% of the compact core, not the plan's
  0.44%, and ``flow/linkflag_eco.py`` still takes plain flops as spare flops,
  so a metal-only stepping of the derivative needs it to use the scan flops.
* The trial stepping and the jumper check's failing copy ran on the base
  derivative only; the jumper check expects the field 0x01.
* The die goal stays a ceiling in the limits; the minimum and maximum of
  design review row C3 are not in them, and the frozen check holds the rate
  derivative to the base derivative's outline instead.
* The first outline's open points of ``runs/release_1_3.rst`` stand (base
  clock slew 0.143 ns, the base stepping's Via3 stub, the flag's flops
  outside the chains).
* Peak memory of the run was not recorded; samples taken while both
  streams' sign-offs ran read up to 30 GB in use of 47 GB.

CI
--

``.ci/run`` (``make ci``) passed on a clean clone of b840f9a, the commit of
this record, with an empty ``HOME`` in 1,608 s. It ran the lock, design,
bench, coverage and mutant checks, the unit tests, the flow through global
placement with its proof and early sign-off, the rate and flag steppings'
checks and proofs, and the derivative's (``make ci-compact``).
