Release 1.5
===========

Release 1.5 is commit 411aa73. It changes three things against release 1.4:

* The project's clock check and the hand-off views read sign-off's own
  parasitics of each corner (commit e4ac109), which count the kit's via
  resistance and scale the capacitance by 1.12 at slow and 0.88 at fast,
  in place of one nominal extraction timed at every corner. The views
  deliver those files as the block's SPEF of each corner, and both models
  of each corner are written from them (integration notes, sections
  Parasitics and Clocking).
* On those parasitics the compact rate revision's release 1.4 tree read
  0.166 ns of clock-path slew at two leaf buffer inputs at the slow corner,
  over its 0.140 ns target and the constraints' 0.15 ns. For a revision
  with a slew target, the timing ECO now moves each clock buffer input
  within 0.01 ns of that target at slow to the nearest branch net of the
  same level and gated branch with room (commit 8263cb3). On
  ``msel-compact-rate`` it moved three inputs; the other five layouts are
  unchanged (``runs/clock_corners.rst``).
* The interface specification states more outcomes at the ports: twelve
  points in commit 44184a7 (with the specification, section Scan and memory
  test, and the integration notes, section Memory test), and in commit
  411aa73 the first reads of ``STATUS`` bit 3 after memory test takes
  effect (``STATUS`` row of the register table).

``make signoff`` also runs the configurations' sign-offs in two lanes as
soon as each layout is there (commits 41ec0a5 and 40608a7).

The run
-------

The release run was one ``make -k RELEASE=1 signoff`` in a clean checkout
of 411aa73 with a build folder of its own, started by a script in a session
of its own (``setsid``), which recorded make's exit status and its time.
The checkout stood where sign-off's lock check finds the locked limits, and
that check passed in all six sign-offs. No recording sign-off was run:
``runs/signoff.csv`` was current for all six layouts (the five of release
1.4 and ``msel-compact-rate``'s of 8263cb3), and each sign-off with the
release bars compared its figures with it.

``make signoff`` built the first outline's four layouts with their proofs on
cores 0 to 7 with eight threads, and the derivative's two with the jumper
check's failing copy, the trial stepping and the six proofs on cores 8 to
14 with seven threads. Each configuration's views, sign-off and own checks
ran as one step in one of two lanes on all cores.

The run started at 14:10:15 UTC and ended with exit 0 after 8,460 s
(2 h 21 min). Every step exited with 0:

.. code-block:: text

   step                    started   ended     exit
   msel-layout             14:10:15  14:21:32  0
   rate-layout             14:21:32  14:37:04  0
   linkflag-layout         14:37:04  15:05:45  0
   rate-linkflag-layout    15:05:45  15:08:33  0
   first-proofs            15:08:33  16:10:38  0
   compact-layout          14:10:15  14:21:28  0
   compact-rate-layout     14:21:28  14:44:28  0
   compact-proofs          14:44:28  15:35:53  0
   msel-signoff            14:21:46  15:07:17  0    lane A, with check-base-layout
   rate-signoff            15:07:17  15:55:26  0    lane A
   linkflag-signoff        15:55:26  16:24:21  0    lane A
   compact-signoff         14:21:46  15:07:30  0    lane B
   compact-rate-signoff    15:07:30  15:59:19  0    lane B
   rate-linkflag-signoff   15:59:19  16:31:15  0    lane B

Sign-off's DRC decks took 1,284 to 1,964 s a configuration in this run,
its clock checks 496 to 1,752 s and its slack check 233 to 950 s, as each
sign-off's log gives them. The recording sign-off of ``msel`` in a stopped
release run at e4ac109 had taken 5,619 s in its DRC decks; the comment in
``flow/signoff_streams.sh`` still gives that run's 95 minutes a sign-off.
Samples of memory taken while two sign-offs ran read up to 26 GB in use of
47 GB. A CI run (``.ci/run``) of the same commit ran beside the release run
at the lowest priority (section CI).

Verdicts
--------

.. code-block:: text

   msel                SIGNOFF PASS msel: 31 passed; not applicable: frozen, levels, faults
   check-base-layout   base layout: DEF and GDS (dates aside) equal to release 1.1's, doc/base_layout.sha256
   check-clock-fault   clock fault: the check failed on doubled capacitance and on missing parasitics
   msel-rate           SIGNOFF PASS msel-rate: 32 passed; not applicable: levels, faults
   msel-linkflag       SIGNOFF PASS msel-linkflag: 32 passed; not applicable: levels, faults
   msel-rate-linkflag  SIGNOFF PASS msel-rate-linkflag: 32 passed; not applicable: levels, faults
   msel-compact        SIGNOFF PASS msel-compact: 31 passed; not applicable: frozen, levels, faults
   msel-compact-rate   SIGNOFF PASS msel-compact-rate: 32 passed; not applicable: levels, faults
   check-jumpers-fault    check-jumpers-fault: the missing jumper is found
   compact-stepping-trial trial: PASS, the changed layout reads the new bit 1 and differs from the unchanged RTL there
                          layers: PASS, only Metal2, Via1 differ
   proofs              rate-equiv, linkflag-equiv, linkflag-masked-equiv, compact-equiv,
                       compact-rate-equiv, compact-rate-base-equiv: PROVED; each planted fault found
   make signoff        exit 0, 8,460 s

The figures line of each sign-off equals that configuration's rows in
``runs/signoff.csv`` to the digits that the log prints:

.. code-block:: text

   configuration        setup, slow   hold      power      wire
   msel                 +0.266 ns     +0.099    82.30 mW   4.122 m
   msel-rate            +0.268 ns     +0.092    84.70 mW   4.204 m
   msel-linkflag        +0.266 ns     +0.099    82.30 mW   4.133 m
   msel-rate-linkflag   +0.268 ns     +0.092    84.70 mW   4.220 m
   msel-compact         +0.309 ns     +0.095    82.58 mW   3.953 m
   msel-compact-rate    +0.054 ns     +0.100    84.62 mW   4.094 m

The layouts
-----------

Each of the six DEF and GDS files of this run has the same SHA-1 sum as the
file of the development build in which ``runs/clock_corners.rst`` was
measured and ``msel-compact-rate``'s record was taken (a clean checkout of
e4ac109, later 8263cb3), compared after the run. ``msel``'s DEF and GDS
equal release 1.1's by ``make check-base-layout``, and the base stepping
took its 38 spares and the rate stepping its 56 again.

Clock figures
-------------

The own clock check (``make check-clock`` within each configuration's
step) on sign-off's parasitics of each corner, in both modes; each corner
and mode ran in a session of its own, and shift gave the figures of func
in every configuration. Insertion delay, skew and the worst clock-path slew
over every pin of the tree, in ns. The limits are 3.0 ns, 0.6 ns and
0.15 ns at every corner and mode, with 0.140 ns of slew at slow for the
rate revision and the derivative. "Before" is the nominal check of commit
45bed16 on the same layouts in func mode, each corner in a session of its own, as
``runs/clock_corners.rst`` gives it (for ``msel-compact-rate``, on its
release 1.4 tree); "after" is this run's.

.. code-block:: text

   configuration        corner   before: insertion / skew / slew   after (this run): insertion / skew / slew
   msel                 slow     2.363 / 0.235 / 0.143             2.494 / 0.278 / 0.150
                        typ      1.510 / 0.157 / 0.095             1.594 / 0.184 / 0.094
                        fast     1.036 / 0.110 / 0.064             1.102 / 0.129 / 0.066
   msel-linkflag        slow     2.363 / 0.233 / 0.143             2.494 / 0.273 / 0.150
                        typ      1.510 / 0.155 / 0.095             1.594 / 0.181 / 0.094
                        fast     1.036 / 0.109 / 0.064             1.102 / 0.127 / 0.066
   msel-rate            slow     2.448 / 0.233 / 0.103             2.590 / 0.291 / 0.114
                        typ      1.566 / 0.164 / 0.069             1.663 / 0.206 / 0.084
                        fast     1.078 / 0.122 / 0.055             1.168 / 0.166 / 0.067
   msel-rate-linkflag   slow     2.448 / 0.233 / 0.103             2.590 / 0.291 / 0.114
                        typ      1.566 / 0.164 / 0.069             1.663 / 0.206 / 0.084
                        fast     1.078 / 0.122 / 0.055             1.168 / 0.166 / 0.067
   msel-compact         slow     2.418 / 0.277 / 0.109             2.574 / 0.315 / 0.119
                        typ      1.559 / 0.191 / 0.072             1.672 / 0.222 / 0.088
                        fast     1.083 / 0.140 / 0.059             1.170 / 0.176 / 0.073
   msel-compact-rate    slow     2.610 / 0.435 / 0.131             2.690 / 0.400 / 0.125
                        typ      1.659 / 0.270 / 0.099             1.717 / 0.264 / 0.094
                        fast     1.129 / 0.184 / 0.081             1.183 / 0.186 / 0.077

The worst pins at slow:

.. code-block:: text

   msel, msel-linkflag            0.150 ns at eig.store[1].macro.b_dout[5]$_DFF_P_/CLK against 0.150, 12118 pins, 0 over
   msel-rate, msel-rate-linkflag  0.114 ns at clkbuf_8_178__f_clock_trunk_7/A against 0.140, 12374 pins, 0 over
   msel-compact                   0.119 ns at clkbuf_6_22_0_clock_trunk_7/A against 0.140, 11749 pins, 0 over
   msel-compact-rate              0.125 ns at clkbuf_leaf_1020_clock_trunk_7/A against 0.140, 12101 pins, 0 over

Every log names the corner's SPEF and its capacitance unit
(``slow_1p08V_125C.spef (C_UNIT 1.12 PF)``, ``typ_1p20V_25C.spef (C_UNIT
1 PF)``, ``fast_1p32V_m40C.spef (C_UNIT 0.88 PF)``). The base revision's
worst slow pin reads 0.14993 ns in ``runs/clock_corners.rst``, which the
check prints as 0.150. ``make check-clock-fault`` on ``msel``'s layout
failed on the slow SPEF with doubled capacitance (insertion 3.068 ns over
3.0, slew 0.199 ns at ``clkbuf_4_0_0_clock_trunk_7/A``) and on a missing
SPEF (``no parasitics``), as it must.

Own checks
----------

Every own check passed on all six layouts:

.. code-block:: text

   views        996 arcs a model, largest difference to the timer 0.005 to 0.015 ns (tolerance 0.050), 0 outside,
                six models a configuration, each in a session of its own
   spares       828 cells in 44 clusters; 38 used by the base stepping, 56 by the rate stepping; 94 spare flops
                in the derivative's chains
   topmetal     0 TopMetal2 shapes, 0 width and 0 spacing faults on TopMetal1
   utilization  49.8% (msel), 52.1% (msel-rate), 63.0% (msel-compact), 65.7% (msel-compact-rate)
   scan-sim     8 chains a layout, 96 bits compared in each, 0 wrong
   current      CURRENT PASS
   macros       15 in each rate layout, 0 differ from its base layout
   jumpers      8 pairs, 8 jumpers intact, field 0x01 (both derivative layouts)
   floorplan    PASS (0 faults) (both derivative layouts)

What failed or went unchecked
-----------------------------

* Nothing failed in the run.
* The base revision's tree keeps no margin to the 0.15 ns clock-path slew
  limit at the slow corner (0.14993 ns, in both steppings). Its first
  stepping is in silicon, so its layout stays.
* The compact rate revision keeps 0.054 ns of setup margin at the slow
  corner and 0.015 ns of clock-path slew margin to its 0.140 ns target.
* The power per workload of the derivative (integration notes) comes from
  ``make compact-power-split`` on the development build at 8263cb3, whose
  layouts this run gave again byte for byte; it was not run again here.
* The open points of ``runs/release_1_4.rst`` and ``runs/release_1_3.rst``
  stand.

CI
--

``.ci/run`` (``make ci``) passed on a clean clone of 411aa73 with an empty
``HOME`` in 4,139 s, run at the lowest priority beside the release run.
