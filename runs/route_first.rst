First routes
============

Routing starts from the clock tree stage: a global route with the capacity of
Metal2 cut by 0.65, Metal3 by 0.5 and the upper layers by 0.15, repair on the
global routes, antenna diodes, detailed routing on Metal2 to Metal5, repair on
extracted wires with the routes mended after each round, and fill without decap.
Timing is at the slow corner for setup and the fast one for hold, with 5%
derates, on extracted wires.

Memory test bus through hold cells
----------------------------------

On the two-lane trial placement the detailed router closed without a violation,
but setup missed by 0.61 ns. The worst path started at the background bit of the
memory test (``bist.bist_sp[10]``), which drives the data pins of every macro and
the compare logic in every wrapper:

.. code-block:: text

   bist.bist_sp[10]$_DFF_PP0_/Q      2.964
   hold37454/X (dlygate4sd3_1)       4.724
   hold37455/X (dlygate4sd3_1)       5.329
   hold37456/X (dlygate4sd3_1)       5.959
   ...
   cov.banks[0].bank.lower.fail_flag$_DFFE_PP_/D   9.685   slack -0.614

Hold repair had put its delay cells on the shared part of the net, for the
macro pins, and the compare path took them too. The macro pins of such a net now
get a buffer of their own before hold repair. Applied first to every net that
feeds macro pins and logic alike (700 nets, most of them the pin registers of
one macro), the buffers crowded the bank channels. The global router then led
clock leaf nets of 0.5 pF round the channel row, with 1 ns on each, and setup
fell to -2.98 ns. Now only the nets that reach several macros are split (38 to
40, the memory test buses).

Overflow at the bank channels
-----------------------------

On the one-lane placement the global router stopped with congestion. By its
count, 1,272 nets had to cross the edge of the area from (136.8, 496.8) to
(1584.0, 583.2) um, where it counted 861 tracks at the settings of the run.

The area is the channel row of the top pairs (banks 0 and 3), and the hot spot,
150 to 210% of the free tracks, is the top of the gap between the columns. About
a tenth of each bank's cells were placed in the middle band above the macro row,
up to 400 um from their channel, among them read registers on the far side of
the macro from their pins. Their wires must go round the macros, which block
Metal1 to Metal4. Smaller capacity cuts moved the overflow but never cleared it:

=====================================  ==============  ===============
Cuts on Metal2, Metal3, above          overflow        hottest area
=====================================  ==============  ===============
0.65, 0.5, 0.15                        16,309          146%
0.5, 0.3, 0.1                          7,444           211%
0.3, 0.2, 0.1                          4,534           164%
0.15, 0.15, 0.05                       2,576           180%
=====================================  ==============  ===============

One detailed route was then run on the overflowing global route, to see whether
the shortage was real. It closed to 0 violations in 173 s. The route stage
therefore goes on past the overflow and prints it, and the final stage counts
the router's violations, which sign-off judges.

Read registers next to their pins
---------------------------------

The misses that remained were reads of the upper macros of the top pairs, whose
registers sat above the macro while its pins face the channel below:

.. code-block:: text

   cov.banks[0].bank.upper.macro/A_DOUT[24]         7.564
   rebuffer3442/X (sg13g2_buf_1, 0.275 pF)          8.840
   cov.banks[0].bank.upper.dout[24]$_DFF_P_/D       8.979   slack -0.548

The stage after placement now moves every register that a macro output drives,
with the buffers between them, to the pin, just outside the macro edge, before
the scan chains are stitched by place.

Results
-------

=====================================  ==========  ==========  ==========  ==========
Layout                                 overflow    violations  setup (ns)  hold (ns)
=====================================  ==========  ==========  ==========  ==========
two lanes, first route                 13,301      0           -0.61       0.04
two lanes, every shared macro net      13,994      0           -2.98       -0.30
split
one lane, repair on global routes      17,190      0           -0.43       -0.04
only
one lane, repair on extracted wires    17,190      0           -0.20       0.09
one lane, current placement            16,309      0           -0.73       0.04
same, read registers at their pins     16,336      0           -0.13       0.06
same, 15% of capacitance and 10% of    16,791      0           0.14        0.05
slew limits in hand
=====================================  ==========  ==========  ==========  ==========

Antenna violations and wiring faults were 0 in every run. Utilization of the
last layout is 48.6% of the core less the macros. A tree built for 0.16 ns of
clock slew in place of 0.2 ns came out 0.76 ns skewed after routing and was
dropped.

Sign-off of the current placement
---------------------------------

The full sign-off of the routed layout before the read registers were moved
passed placement, grid, antennas, routing, equivalence, crossings, power, static
IR drop, LVS and the gate-level bench, and failed three checks:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.98764 ns, cov.banks[3].bank.upper.macro/A_DOUT[0]
        to cov.banks[3].bank.upper.dout[0]$_DFF_P_/D; 73 of 17646 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.035686 ns, scan_in[2] to cov.banks[2].bank.word[54]$_DFFE_PP_/SCD
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst rebuffer8479/X 325.3 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 198.38 ps (at most 150), cov.banks[0].bank.beat_reg[12]$_DFF_PP0_/CLK

The read registers, the margins of the repairs and the hold margin at the first
flop of each chain answer the first three. The slow clock edge is a leaf in the
channel of bank 0, whose wires detour round the crowded channel mouths. The
overflow there and the placement of the bank logic around its channel stay open
for the placement.

Whole flow from the current RTL
-------------------------------

The flow was then run from synthesis to GDS in one make call on the committed
RTL, with the stages as committed, and judged by the sign-off command in full
(``-D build=`` a build folder of its own). It passed 26 checks, DRC and LVS
among them, and failed three:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.2973 ns, bist.bist_sp[10]$_DFF_PP0_/Q
        to cov.banks[1].bank.upper.fail_flag$_DFFE_PP_/D; 2 of 17678 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.011982 ns, est_data[66] to ingest.beat_data[66]$_DFF_P_/D
   fail recovery/shift/slow_1p08V_125C: -0.00319 ns, rst_n to cov.banks[1].bank.pin_men$_DFF_PP0_/RESET_B
   fail slew/func/typ_1p20V_25C: 478.17 ps (at most 150), cov.banks[0].bank.upper.fail_flag$_DFFE_PP_/CLK

The record check fails for want of the run table that it reads. The repairs
now leave test mode free as well, so that the reset bypass of shift is timed,
keep 0.1 ns more hold at every register behind an input port, and aim 0.25 ns of
setup and 0.05 ns of hold beyond zero on extracted wires, for sign-off's RC
corners. Leaves span at most 50 um, less than a macro is tall, since the slow
clock edge came from a leaf whose wire went round a macro. With these, the whole
sign-off passes 27 checks, DRC, LVS, static IR drop, clocks and electrical limits
among them, and leaves one failure besides the record:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.17559 ns, cov.banks[2].bank.dither_source.state[1]$_DFFE_PP1P_/Q
        to cov.banks[2].bank.dither_source.state[21]$_DFFE_PP1P_/D; 30 of 17678 endpoints miss

That path is the 16-step advance of a dither LFSR, 16 XOR cells in a row, each
of the only size the kit has. The repair on extracted wires ended short of its
margin there. It needs a shallower advance in the RTL or in synthesis.

=====================================  ==========  ==========  ==========  ==========
Whole flow                             overflow    violations  setup (ns)  hold (ns)
=====================================  ==========  ==========  ==========  ==========
first, flow's own report               16,003      0           0.05        0.06
first, sign-off                        16,003      0           -0.30       -0.012
margins and leaves, flow's report      15,086      0           0.04        0.12
margins and leaves, sign-off           15,086      0           -0.18       0.07
=====================================  ==========  ==========  ==========  ==========

