Clock figures on each corner's parasitics
=========================================

Until commit e4ac109 the project's clock check extracted the routed layout
once with the flow's nominal rules and timed that extraction at the slow,
typical and fast corners, and the hand-off SPEF and models did the same.
Sign-off extracts with the kit's via resistances as well and scales the
capacitance by 1.12 at slow and 0.88 at fast, so the check measured the slow
corner on wires that were too light. Since e4ac109 a parasitics-only
sign-off run writes the three corner SPEF files of each final layout, and the
clock check and the views read them (integration notes, section Parasitics).

Runs
----

All figures come from one build of committed files in
``/var/cache/msel/final15`` (a clean checkout of e4ac109, later 8263cb3): the
layouts of ``msel`` and ``msel-compact`` from the start of a release run of
e4ac109, which was stopped after their recording sign-offs had passed (29
checks each), and the other four from ``make rate-eco``,
``rate-linkflag-layout``, ``linkflag-layout`` and ``compact-rate-eco`` in the
same build. The ECO layouts of ``msel``, ``msel-rate`` and ``msel-compact``
are byte for byte those of release 1.4 (``msel``'s DEF digest is the one in
``doc/base_layout.sha256``), and the two flag steppings are the metal changes
of those layouts. "Before" is the check of commit 45bed16 on each layout,
"after" the check of e4ac109 on the same layout, both in func mode, each
corner in a session of its own. ``make check-clock`` ran both modes on
``msel-rate``, ``msel-linkflag``, ``msel-rate-linkflag`` and
``msel-compact-rate``, and gave the same figures in shift as in func.

Figures
-------

Insertion delay, skew and the worst clock-path slew over every pin of the
tree, in ns. The limits are 3.0 ns, 0.6 ns and 0.15 ns at every corner, with
0.140 ns of slew at slow for the rate revision and the derivative.

.. code-block:: text

   configuration        corner   before: insertion / skew / slew   after: insertion / skew / slew
   msel                 slow     2.363 / 0.235 / 0.1427            2.494 / 0.278 / 0.1499
                        typ      1.510 / 0.157 / 0.0948            1.594 / 0.184 / 0.0944
                        fast     1.036 / 0.110 / 0.0637            1.102 / 0.129 / 0.0658
   msel-linkflag        slow     2.363 / 0.233 / 0.1427            2.494 / 0.273 / 0.1499
                        typ      1.510 / 0.155 / 0.0948            1.594 / 0.181 / 0.0944
                        fast     1.036 / 0.109 / 0.0637            1.102 / 0.127 / 0.0658
   msel-rate            slow     2.448 / 0.233 / 0.1031            2.590 / 0.291 / 0.1143
                        typ      1.566 / 0.164 / 0.0686            1.663 / 0.206 / 0.0843
                        fast     1.078 / 0.122 / 0.0545            1.168 / 0.166 / 0.0668
   msel-rate-linkflag   slow     2.448 / 0.233 / 0.1031            2.590 / 0.291 / 0.1143
                        typ      1.566 / 0.164 / 0.0686            1.663 / 0.206 / 0.0843
                        fast     1.078 / 0.122 / 0.0545            1.168 / 0.166 / 0.0668
   msel-compact         slow     2.418 / 0.277 / 0.1093            2.574 / 0.315 / 0.1189
                        typ      1.559 / 0.191 / 0.0719            1.672 / 0.222 / 0.0877
                        fast     1.083 / 0.140 / 0.0590            1.170 / 0.176 / 0.0733
   msel-compact-rate    slow     2.610 / 0.435 / 0.1305            2.766 / 0.477 / 0.1657  (2 pins over 0.140)
   (release 1.4 tree)   typ      1.659 / 0.270 / 0.0985            1.762 / 0.310 / 0.1269
                        fast     1.129 / 0.184 / 0.0807            1.210 / 0.214 / 0.1040
   msel-compact-rate    slow                                       2.690 / 0.400 / 0.125
   (repaired tree)      typ                                        1.717 / 0.264 / 0.094
                        fast                                       1.183 / 0.186 / 0.077

The base revision's worst pin at slow is
``eig.store[1].macro.b_dout[5]$_DFF_P_/CLK`` at 0.14993 ns, against the limit
of 0.15 ns, in both steppings. It meets the limit with 0.07 ps to spare, so
its first stepping and its flag stepping, which are in silicon or follow it,
need no change, and the top works from 0.150 ns. The base revision's worst
typical slew fell slightly (0.0948 to 0.0944 ns); every other figure rose.

The compact rate revision
-------------------------

Its release 1.4 tree missed its own target and the constraints' limit at the
slow corner. Branch net ``clknet_8_155__f_clock_trunk_7`` (an
``sg13g2_buf_16`` at x 1,396 um, y 559 um) fed five leaf buffers beside it
and two, ``clkbuf_leaf_1011`` and ``clkbuf_leaf_1013``, 175 um to the south
at y 382 to 386 um. The stub read 0.166 ns at their inputs (0.127 ns at
typ), where the router's extraction had kept it under 0.14 ns.

.. code-block:: text

   FAIL clock func slow: slew 0.166 ns at clkbuf_leaf_1011_clock_trunk_7/A over 0.140
   FAIL clock func slow: slew 0.165 ns at clkbuf_leaf_1013_clock_trunk_7/A over 0.140

The timing ECO now moves each clock buffer input within 0.01 ns of a
revision's target at the slow corner, on sign-off's parasitics, to the
nearest branch net of the same level and gated branch with fewer than eight
loads (commit 8263cb3). On this layout it moved three inputs and routed both
ends again with the ECO's other nets:

.. code-block:: text

   eco: clock pin clkbuf_leaf_147_clock_trunk_7/A at 0.132 ns moves from clknet_8_24__f_clock_trunk_7 to clknet_8_59__f_clock_trunk_7, 25 um from its driver
   eco: clock pin clkbuf_leaf_1011_clock_trunk_7/A at 0.166 ns moves from clknet_8_155__f_clock_trunk_7 to clknet_8_205__f_clock_trunk_7, 49 um from its driver
   eco: clock pin clkbuf_leaf_1013_clock_trunk_7/A at 0.165 ns moves from clknet_8_155__f_clock_trunk_7 to clknet_8_205__f_clock_trunk_7, 42 um from its driver
   eco: 3 clock buffer inputs over 0.13 ns at the slow corner moved to a nearer branch, 0 left:
   eco: after func slow setup +0.047 hold +0.346

The worst slew at slow is now 0.125 ns at ``clkbuf_leaf_1020``, and the
skew fell from 0.477 to 0.400 ns. No input of the other five layouts reads
over 0.13 ns, so their ECO layouts came out byte for byte as before. The
incremental route of the ECO first left an overflow of 3 on 22 nets, which
the reroute passes removed, and detailed routing ended with no violation.

The changed layout then had its recording sign-off and own checks at
8263cb3 (``make -k RECORD=1 compact-rate-signoff``), which wrote its figures
to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS msel-compact-rate: 30 passed; not applicable: lock, levels, faults, record
   PASS  drc          3 of 3 items passed, 4728 s
   macros: 15 in build/msel-compact-rate/eco/6_final.def, 15 in build/msel-compact/eco/6_final.def, 0 differ
   jumpers: 8 pairs fixed side by side, 8 jumpers intact, ..., field 0x01
   utilization: 0.657 of the core less the macros (1164651 um2 in 1772980 um2)
   floorplan check: PASS (0 faults)

==============================  ====================  ====================
figure                          release 1.4 layout    8263cb3 layout
==============================  ====================  ====================
setup, slow corner              +0.065 ns             +0.054 ns
hold, fast corner               +0.100 ns             +0.100 ns
scan shift setup, slow corner   +1.314 ns             +1.325 ns
wire length                     4.096 m               4.094 m
worst via stack, area reading   70.5%                 67.9%
power, base / rate workload     84.90 / 85.12 mW      84.84 / 85.07 mW
==============================  ====================  ====================

The worst setup path is still the memory-test compare from
``bist.bist_sp[10]`` to ``cov.banks[4].bank.lower.fail_flag``. The lock check
was not applicable in that checkout, which has no lock folder beside it; the
lock comparison of every configuration at e4ac109 passed in a checkout that
has one. The power per workload is from ``make compact-power-split`` on the
same build.

The check and its fault
-----------------------

``make check-clock-fault`` on ``msel``'s layout ran the check on the slow
SPEF with its capacitance doubled and on a missing SPEF:

.. code-block:: text

   clock func slow: insertion 3.068 ns at cov.banks[3].bank.lower.macro/A_BIST_CLK, skew 0.437 ns ..., doubled.spef (C_UNIT 2.24 PF)
   FAIL clock func slow: insertion 3.068 ns over 3.0
   FAIL clock func slow: slew 0.199 ns at clkbuf_4_0_0_clock_trunk_7/A over 0.150
   FAIL clock func slow: no parasitics in .../clock-fault/missing.spef
   clock fault: the check failed on doubled capacitance and on missing parasitics

What went unchecked
-------------------

* ``msel`` and ``msel-compact`` were measured in func mode only here; the
  two modes share the tree, and the four layouts measured in both modes gave
  equal figures.
* The figures of this record are not yet those of a release run, and the
  release run of e4ac109 was stopped after two of its twelve sign-offs, since
  a sign-off takes about 95 minutes here.
* The base revision meets the slew limit at the slow corner by 0.07 ps, and
  that margin cannot grow without a change of its layout, which is in
  silicon.
