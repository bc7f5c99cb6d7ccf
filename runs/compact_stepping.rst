Stepping field of the compact derivative
========================================

``ID[7:0]`` of the compact derivative is driven by eight pairs of kit tie
cells, ``regs.stepping.bit_N_high`` (``sg13g2_tiehi``) and
``regs.stepping.bit_N_low`` (``sg13g2_tielo``), each bit net joined to one cell
of its pair. A later stepping must be able to change the field on Metal2 and
Via1 alone. This record covers how the layout keeps the pairs and their
jumpers, the check after routing, and one trial stepping on a copy of a routed
layout.

The layouts of this record were built with ``make compact-layout`` and ``make
compact-eco`` at 0648ac1 with the stepping scripts as committed with this record, base revision
(``build/cstep/c2``), and ``make compact-rate-layout`` and ``make
compact-rate-eco`` from its ECO layout (``build/cstep/cr``). The router experiments ran on an earlier placed layout
(``build/cstep/c``). The first outline's base was built once with the hooks
on a copy of the flow at eeebb98 (``build/cstep/tree/build/base``): ``make
eco`` and ``make check-base-layout`` gave ``base layout: DEF and GDS (dates
aside) equal to release 1.1's``.

Pairs and jumpers
-----------------

``flow/place.tcl`` places the pairs before global placement, after the spare
cells, and fixes them. The place follows from the AXI4-Lite read data ports:
the pairs stand 40 um inside the north edge below the mean x of
``s_axi_rdata[7:0]``, in four rows of two pairs, at the nearest free sites.
The tie-low cell is mirrored so that both outputs face the pair's border.
The sixteen cells and the eight bit nets are dont_touch from there on.

.. list-table::
   :header-rows: 1

   * - item
     - place (build/cstep/c2)
   * - mean x of ``s_axi_rdata[7:0]``
     - 1,794.96 um
   * - pairs of bits 0, 2, 4, 6
     - x 1,790.88 um, rows at y 1,349.46 to 1,360.80 um
   * - pairs of bits 1, 3, 5, 7
     - x 1,795.68 um, same rows
   * - Via1 on ``L_HI`` / ``L_LO`` (row N)
     - 1.44 / 2.40 um right of the pair, 2.52 / 0.84 um up
   * - landing (row N; row FS)
     - the pair's border, 1.68 um up (2.10 um up)

A jumper is a ``Via1_YY`` on the chosen output and a 0.2 um Metal2 wire across
to the border and along it to the landing, drawn as fixed wiring of the bit
net. The route of the net ends with a Via2 on the landing, so that moving the
jumper leaves the Via2 and everything above it in place.

Each stage was read for what could undo a pair or a jumper:

.. list-table::
   :header-rows: 1

   * - stage
     - what could undo it
     - as laid out
   * - placement repair
     - the tie repair removed six of the tie-low cells and served their loads
       from one cell (``build/cstep/c`` before the pairs were held)
     - cells and nets dont_touch before the repair: nothing removed
   * - scan stitch
     - ``drop_driver`` and ``open_ports`` act on scan outputs and ports only
     - no hook; pairs and nets as placed
   * - clock tree
     - none found
     - pairs and nets as placed
   * - route and its repairs
     - the router joins a net's fixed wiring wherever it passes
     - obstructions hold the pairs until the last repair
   * - timing ECO
     - a resized or moved load reroutes its nets
     - the bit nets and every cell on them are dont_touch and kept in place,
       and the pairs are held again while the touched nets are routed
   * - fill
     - none, the pairs abut
     - no hook

The component lines of the pairs and the connections of the bit nets are the
same in every DEF from ``5_place`` to ``eco/6_final``. The loads of the bit
nets were placed 26 to 38 um south of the pairs, except the ``a21oi`` of bit 1
at about 106 um, farther into the read mux.

How the router treats drawn wiring
----------------------------------

Drawn wiring was tried on the routed stage of ``build/cstep/c``, one route
stage (about 45 s) a try, folders ``build/cstep/exp/a1`` to ``a4``.

.. list-table::
   :header-rows: 1

   * - try
     - jumpers and holds
     - result
   * - a1
     - jumpers as fixed wiring before the global route, nothing held
     - kept exactly through routing and every repair, no stall; the global
       route skips the eight nets and the detailed router joins them to the
       jumper anywhere (bit 0 at its Via1, bit 1 on its arm), not at the
       landing
   * - a2
     - net taken off its cell, a pin at the landing, Metal2 obstructions on the
       arms; jumpers drawn after the last repair
     - landing reached, but the lone Via2 pad fails minimum area (8
       violations), the route does not close and its antenna repair is
       skipped (99 nets left); a clock round is undone on that count
   * - a3, first
     - jumpers drawn first, a Metal2 box with a hole at the landing over each
       pair
     - the obstruction over the jumper counts as 32 shorts and 8 spacing
       faults, the route does not close in 12 rounds, antennas left
   * - a3, second
     - Metal2 held round the jumper at its spacing, Via2 held over it but for
       0.32 um round the landing
     - the router reaches the pin through the obstruction (8 shorts)
   * - a3, last
     - as before, Via2 held but for 0.52 um round the landing
     - clean: every net ends with a ``Via2_YX`` on its landing, 0 routing
       violations, 0 antenna violations, 0 wiring faults
   * - a4
     - Metal2 held only
     - clean and landed as well, with no hold against a via on the arm

The jumpers are therefore drawn in the route stage before the global route
(``stepping_reserve`` in ``flow/stepping.tcl``), and held as in a3, last: the
Metal2 round the jumper and the landing is free at exactly the spacing and the
rest of a box over both arms is obstructed, which leaves the net no way in on
Metal2, and Via2 is obstructed over the jumper but for 0.52 um round the
landing, which leaves one place for a via. The other arm lies in the
obstructed box, so no other net is routed there. The holds are removed after
the last repair (``stepping_release``), which stops the stage if a net has no
Via2 on its landing.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - figures
   * - route stage, ``build/cstep/c2``
     - every net on its landing; finish: 0 routing violations, 0 antenna
       violations, 0 wiring faults
   * - timing ECO, ``build/cstep/c2/eco``
     - 8 bit nets and 8 cells on them held, 82 cells changed, 133 nets
       routed again, every net still on its landing, 0 routing violations;
       after the ECO func slow setup +0.215 ns, fast hold +0.091 ns
   * - rate revision, ``build/cstep/cr``
     - the same pair places; route stage with every net on its landing,
       finish 0 routing violations, 0 antenna violations, 0 wiring faults;
       the jumper check passes with field 0x01
   * - rate revision's timing ECO, ``build/cstep/cr/eco``
     - 8 bit nets and 8 cells on them held, every net still on its landing,
       0 routing violations; the jumper check passes with field 0x01

Check after routing
-------------------

``flow/check_jumpers.py`` (``make check-jumpers``) reads the routed DEF. For
each bit it finds the pair fixed, abutted and mirrored, the net joined to one
output and the other output open with no wiring, the fixed wiring of the net
equal to the jumper from the joined output (its Via1 pad inside the pin), one
Via2 of the route on the landing and no other wire of the route on the pair,
and no Metal2 or Via1 of another net within spacing of the other arm. It prints
the field value that the jumpers give and fails on any fault, on a missing
pair or on an unparsed wire.

On the ECO layout (``make check-jumpers BUILD=build/cstep/c2/eco``)::

   jumper: bit 0 high regs.stepping.bit_0_high at (1790.88, 1349.46) um, landing (1792.80, 1351.14) um
   jumper: bit 1 low  regs.stepping.bit_1_low at (1795.68, 1349.46) um, landing (1797.60, 1351.14) um
   ...
   jumpers: 8 pairs fixed side by side, 8 jumpers intact, room for the other arms among 2 Metal2 and Via1 shapes of other nets nearby, field 0x01

``make check-jumpers-fault`` removes the jumper of bit 3 from a copy of the
routed DEF and passes only when the check fails there
(``build/cstep/c2/stepping-fault``)::

   FAIL bit 3: the fixed wiring of regs.stepping.field[3] is not the jumper from regs.stepping.bit_3_low: []
   jumpers: FAIL, 1 faults, 7 of 8 jumpers intact

A copy with a foreign Metal2 wire over the free arm of bit 1 fails with ``no
room for the other arm``, and with ``--expect 0x03`` the unchanged layout fails
on its field, 0x01.

Trial stepping
--------------

``make compact-stepping-trial`` (``build/cstep/c2/stepping-trial``, 2.5 min)
moves the jumper of bit 1 to its tie-high cell on a copy of the ECO layout
(``flow/stepping_change.py move``), field 0x03:

* removed ``Metal1 ( 1798080 1350300 ) Via1_YY ( 1797600 * ) ( * 1351140 )``
  and added ``Metal1 ( 1797120 1351980 ) Via1_YY ( 1797600 * ) ( * 1351140 )``,
  with ``L_HI`` of ``bit_1_high`` taking the net and ``L_LO`` of ``bit_1_low``
  left on the open net; the check reads 0x03 on the copy.
* Both DEF files are merged into GDS alike and compared layer by layer
  (``flow/stepping_change.py layers``): the top cell's records, its instances
  and every cell below it, and where records differ, the merged drawn shapes.

  .. list-table::
     :header-rows: 1

     * - layer
       - records
       - drawn shapes
     * - Metal2
       - 2 wires each way, the Via1 pads
       - 0.546 um2 differ
     * - Via1
       - 1 via each way
       - 0.072 um2 differ
     * - Metal1
       - the Via1 pads, inside the pins
       - the same
     * - all others
       - the same
       - the same

* The copy's netlist, with the scan outputs held at zero as the RTL drives
  them, was run through the equivalence recipe of the placed netlist twice.
  Against the RTL with bit 1 on its tie-high cell it is proven equal. Against
  the unchanged RTL the proof fails, with one differing point,
  ``s_axi_rdata[1]``, in the seventh frame of its trace, and names
  ``bit_1_high`` as the cell to change. The trial passes only on both
  verdicts and on that one bit.

The layer comparison was seen to fail with ``--allow Metal2`` (Via1 outside)
and on a layout against itself (nothing changed).

Open points
-----------

* The trial and the failing copy were run on the base revision only.
* Neither the jumper check nor the trial is part of a sign-off run yet.
