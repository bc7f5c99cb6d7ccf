Release 1.2
===========

Commit 63f8486 adds the link-mode flag stepping to both revisions: ``STATUS``
bit 20 is set when the link mode changes and cleared by a read of
``STATUS`` (interface specification, section Link mode changed). The RTL
change is ``eco/linkflag/rtl.patch``, applied to copies of the release 1.1
sources, which stay as they are. The change is made by metal only on release
1.1's two ECO layouts, from their spare cells, and each stepping is judged by
its own sign-off configuration, ``msel-linkflag`` and ``msel-rate-linkflag``.

The run was ``make -k THREADS=8 RECORD=1 signoff`` in a clean checkout of
that commit, with a build folder of its own. It rebuilt release 1.1's two
layouts from the RTL (both ECO layouts came out byte for byte as in release
1.1's run), the two metal-only changes on top of them with their views, and
ran the proofs. It took 9,209 s. Every own check passed except the rate
revision's current check, in both of its steppings, so ``make`` ended with
exit 2 (its other error lines are the two route attempts of the base stepping
that left an unreachable spare out). ``signoff run --release`` on each of the
four layouts of the same build followed, the two steppings first.

Verdicts
--------

.. code-block:: text

   msel                SIGNOFF PASS msel: 30 passed; not applicable: frozen, levels, faults, record
   msel-rate           SIGNOFF PASS msel-rate: 31 passed; not applicable: levels, faults, record
   msel-linkflag       SIGNOFF PASS msel-linkflag: 31 passed; not applicable: levels, faults, record
   msel-rate-linkflag  SIGNOFF PASS msel-rate-linkflag: 31 passed; not applicable: levels, faults, record
   rate-equiv: PROVED
   linkflag-equiv: PROVED
   linkflag-equiv-leak: leak found
   linkflag-masked-equiv: PROVED
   linkflag-masked-equiv-fault: difference found

The first two are release 1.1's layouts, rebuilt from the RTL: their ECO
DEFs are byte for byte those of release 1.1's run, and their own checks give
release 1.1's figures (``runs/release_1_1.rst``). The rate revision's current
check fails its 80% margin as in release 1.1, which the pending row covers.

Sign-off's equivalence check of each stepping compares the patched layout
with the synthesized changed RTL:

.. code-block:: text

   msel-linkflag       registers: 7752 of 7752 registers' next states proved equal to the synthesised netlist
                       outputs: 67 of 67 outputs proved equal to the synthesised netlist
                       macros: 4230 of 4230 macro inputs proved equal to the synthesised netlist
   msel-rate-linkflag  registers: 8040 of 8040 registers' next states proved equal to the synthesised netlist
                       outputs: 67 of 67 outputs proved equal to the synthesised netlist
                       macros: 4230 of 4230 macro inputs proved equal to the synthesised netlist

Own checks of the base revision's stepping, all passing:

.. code-block:: text

   views: Liberty func slow against the timer, 996 arcs, largest difference 0.010 ns (tolerance 0.050), 0 outside
   spares: 828 cells in 44 clusters of 17 regions, 27 used by the change, every other one fixed, tied and open
   clock func slow: insertion 2.363 ns, skew 0.234 ns, 7877 pins (34 on macros), extracted
   clock func slow: clock-path slew 0.143 ns at eig.store[1].macro.b_dout[5]$_DFF_P_/CLK against 0.150, 12118 pins, 0 over
   utilization: 49.8% of the core less the macros, 73513 cells of 1108584 um2 in 2225522 um2, target 50%
   chain 0 to 7: 968 or 969 flops each, 96 bits compared, 0 wrong
   current: VDD worst stack 48.8 uA, 67.6% of the area reading; VSS 48.7 uA, 67.4%
   CURRENT PASS

Own checks of the rate revision's stepping:

.. code-block:: text

   views: Liberty func slow against the timer, 996 arcs, largest difference 0.012 ns (tolerance 0.050), 0 outside
   spares: 828 cells in 44 clusters of 17 regions, 27 used by the change, every other one fixed, tied and open
   clock func slow: insertion 2.477 ns, skew 0.249 ns, 8165 pins (34 on macros), extracted
   clock func slow: clock-path slew 0.149 ns at clkbuf_leaf_645_clock_trunk_7/A against 0.150, 12374 pins, 0 over
   utilization: 52.0% of the core less the macros, 77427 cells of 1156571 um2 in 2225522 um2, target 54%
   chain 0 to 7: 1004 or 1005 flops each, 96 bits compared, 0 wrong
   current: VDD 25596 via arrays in 9740 stacks, 8 above 80% of the stricter limit
     stack 1875.880 257.040: 60.0 uA on Via1 (5 cuts)  per cut 2000.0 uA (3.0%)  per area 72.2 uA (83.1%)  FAIL
   CURRENT FAIL

The current check of the rate revision's stepping fails as release 1.1's
rate revision does, at the same stack and with the same figure, since the
stepping keeps the grid and the cells. The pending row covers both.

The change
----------

``flow/linkflag_eco.py`` compared each revision's changed netlist with the
netlist of its release 1.1 ECO layout. In both it found the same points: the
three new registers ``regs.link_changed``, ``regs.link_seen[0]`` and
``regs.link_seen[1]``, and the read data register ``regs.s_axi_rdata[20]``,
whose next state reads the new ones. No other register, output or macro pin
differs. The cones of these four were cut at nets of the layout that the SAT
proof found equal and that drive at most five loads, and the rest was mapped
onto the spare types. The read data of bit 20 is rebuilt from the terms of
the other registers' bit 20 that the layout has, so the change takes more
gates than the flag alone.

In the base revision two spares were left out because the router could not
reach one of their pins among the held wires (``spare_sinr_2_inv_0``, then
``spare_regs_2_flop_1``), and the third attempt routed. The rate revision
routed at the first attempt. Every net whose pins changed was routed again
whole on Metal2 to Metal5: the nets of the new cells, the nets of the layout
that the patch reads, the tie nets that lost a spare input, the core clock
leaf that lost a spare flop and the AXI clock leaf that gained three. Every
other net, and every line of the DEF outside the changed nets, is as in the
start layout (``flow/linkflag_splice.py compare``).

Base revision (``msel-linkflag``):

==============  ====
spare cell      used
==============  ====
sg13g2_a21oi_1  2
sg13g2_dfrbp_1  3
sg13g2_inv_1    7
sg13g2_nand2_1  5
sg13g2_nor2_1   7
sg13g2_o21ai_1  1
sg13g2_xnor2_1  2
total           27
==============  ====

============================================  ==============================================================
route                                         figure
============================================  ==============================================================
nets routed again (sign-off's nets_rerouted)  57
cells added, removed, resized, moved          0, 0, 0, 0
new wire on Metal2                            788.6 um
new wire on Metal3                            2292.0 um
new wire on Metal4                            1861.5 um
new wire on Metal5                            743.0 um
new Via1                                      211
new Via2                                      221
new Via3                                      84
new Via4                                      20
layers of the new wires                       Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
============================================  ==============================================================

===========================  ===========  ======  ======
slack (ns)                   release 1.1  after   change
===========================  ===========  ======  ======
hold/func/slow_1p08V_125C    +0.356       +0.356  +0.000
hold/func/typ_1p20V_25C      +0.195       +0.195  +0.000
hold/func/fast_1p32V_m40C    +0.099       +0.098  -0.001
hold/shift/slow_1p08V_125C   +0.356       +0.356  +0.000
hold/shift/typ_1p20V_25C     +0.188       +0.188  +0.000
hold/shift/fast_1p32V_m40C   +0.099       +0.098  -0.001
setup/func/slow_1p08V_125C   +0.266       +0.266  +0.000
setup/func/typ_1p20V_25C     +2.307       +2.307  -0.000
setup/func/fast_1p32V_m40C   +2.836       +2.836  -0.000
setup/shift/slow_1p08V_125C  +2.067       +2.067  +0.000
setup/shift/typ_1p20V_25C    +4.126       +4.126  +0.000
setup/shift/fast_1p32V_m40C  +5.291       +5.291  +0.000
===========================  ===========  ======  ======

Rate revision (``msel-rate-linkflag``):

==============  ====
spare cell      used
==============  ====
sg13g2_a21oi_1  4
sg13g2_a22oi_1  2
sg13g2_dfrbp_1  3
sg13g2_inv_1    8
sg13g2_nand2_1  4
sg13g2_nor2_1   2
sg13g2_o21ai_1  2
sg13g2_xor2_1   2
total           27
==============  ====

============================================  ==============================================================
route                                         figure
============================================  ==============================================================
nets routed again (sign-off's nets_rerouted)  62
cells added, removed, resized, moved          0, 0, 0, 0
new wire on Metal2                            972.0 um
new wire on Metal3                            2370.8 um
new wire on Metal4                            3714.7 um
new wire on Metal5                            1211.9 um
new Via1                                      250
new Via2                                      236
new Via3                                      90
new Via4                                      63
layers of the new wires                       Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
============================================  ==============================================================

===========================  ===========  ======  ======
slack (ns)                   release 1.1  after   change
===========================  ===========  ======  ======
hold/func/slow_1p08V_125C    +0.293       +0.293  +0.000
hold/func/typ_1p20V_25C      +0.171       +0.171  +0.000
hold/func/fast_1p32V_m40C    +0.093       +0.087  -0.006
hold/shift/slow_1p08V_125C   +0.294       +0.294  +0.000
hold/shift/typ_1p20V_25C     +0.171       +0.171  +0.000
hold/shift/fast_1p32V_m40C   +0.094       +0.087  -0.006
setup/func/slow_1p08V_125C   +0.249       +0.247  -0.002
setup/func/typ_1p20V_25C     +2.292       +2.289  -0.003
setup/func/fast_1p32V_m40C   +2.823       +2.821  -0.001
setup/shift/slow_1p08V_125C  +1.795       +1.795  +0.000
setup/shift/typ_1p20V_25C    +3.909       +3.909  +0.000
setup/shift/fast_1p32V_m40C  +5.122       +5.122  +0.000
===========================  ===========  ======  ======

The worst slack of each mode and corner moves by at most 0.009 ns, and the
limiting paths stay those of release 1.1. The rate revision's hold at the
fast corner loses 0.006 ns on a path of the layout that the change routed
again.

What the frozen check holds
---------------------------

Sign-off's frozen check compares the layers that its ``layers`` entry names
with the start layout. A first configuration named the changed layers, as
the issue words it, and the check failed every one of them on the changed
nets. The configurations therefore name the layers that must stay as they
were, TopVia1, TopMetal1, TopVia2 and TopMetal2, and keep the base layers,
pins, pin order and outline. Routing the changed nets on Metal2 and Metal3
alone was tried first; it left Via3 to Metal5 changed as well, because the
nets that gained a load lost their old wires on those layers. The stepping
therefore changes nine masks, Metal1 to Metal5 and Via1 to Via4.

Proofs and bench
----------------

The four proofs of the changed RTL ran at the end of ``make signoff``
(``tests/equiv/linkflag.rst``). The bench, coverage and mutant checks of each
stepping ran inside its sign-off: 15 of 15 bench items, coverage 99.4% of
lines and 98.6% of branches in the base stepping and 99.6% and 99.2% in the
rate stepping, mutants 29 of 30 and 17 of 20 caught in both, with the four
survivors of release 1.1.

What failed or went unchecked
-----------------------------

* A first release run at 0ce9a82 passed both first-stepping sign-offs and
  stopped in the base stepping's sign-off on the rebuilt check: the committed
  spare lists of the steppings came from an earlier patch. They were written
  again from the final layouts (63f8486), and the release run started again
  from a clean checkout.
* The flag's three flops are outside the scan chains.
* No bench run changes the link mode during an AXI reset.
* No worst path of the change itself is recorded apart from the worst slack
  of each mode and corner, which is not on the change.

Release runs
------------

``signoff run --release`` on each of the four layouts of the same build, the two steppings first:

.. code-block:: text

   msel-linkflag       SIGNOFF PASS msel-linkflag: 32 passed; not applicable: levels, faults (578 s)
   msel-rate-linkflag  SIGNOFF PASS msel-rate-linkflag: 32 passed; not applicable: levels, faults (683 s)
   msel                SIGNOFF PASS msel: 31 passed; not applicable: frozen, levels, faults (541 s)
   msel-rate           still running when this record was written

The release run of ``msel-rate`` had not ended when the release was landed, at the project's limit on a working session. Its layout and configuration are byte for byte those of release 1.1, whose release run passed (``runs/release_1_1.rst``), but this run does not show it.

