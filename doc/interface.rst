====================
msel interface
====================

The selector takes channel estimates from the channel estimator on the west
edge, offers one decision per resolved subband to the adaptive-modulation
controller on the east edge, and is configured and observed through an
AXI4-Lite slave on the north edge. Scan and memory test use the south edge.
All ports are synchronous to ``clk`` except the AXI4-Lite ports, which are
synchronous to ``axi_clk``. This document gives everything that is seen at
the ports and registers. The arithmetic inside the covariance update and the
eigen engine is given in the specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 137.5 MHz in func, 25 MHz in shift
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_phase``
     - in
     - 1
     - clk
     - high in the core cycle before each ``axi_clk`` edge
   * - ``est_valid``
     - in
     - 1
     - clk
     - estimator beat valid
   * - ``est_ready``
     - out
     - 1
     - clk
     - the ingest takes a beat
   * - ``est_data``
     - in
     - 96
     - clk
     - four complex samples of one row
   * - ``est_subband``
     - in
     - 6
     - clk
     - subband 0 to 63
   * - ``est_pilot``
     - in
     - 1
     - clk
     - 0 for a channel row, 1 for the null-pilot residual vector
   * - ``est_row``
     - in
     - 2
     - clk
     - row 0 to 3 of a channel beat, 0 for the residual beat
   * - ``dec_valid``
     - out
     - 1
     - clk
     - decision valid
   * - ``dec_ready``
     - in
     - 1
     - clk
     - the controller takes the decision
   * - ``dec_subband``
     - out
     - 6
     - clk
     - subband of the decision
   * - ``dec_mode``
     - out
     - 2
     - clk
     - mode chosen for the subband
   * - ``dec_link_mode``
     - out
     - 2
     - clk
     - link-wide vote including this decision
   * - ``dec_sinr``
     - out
     - 12
     - clk
     - SINR of the weakest stream that the chosen mode uses
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``
     - 
     - 
     - axi_clk
     - write address channel (``awprot`` is ignored)
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     -
     -
     - axi_clk
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     -
     -
     - axi_clk
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``
     -
     -
     - axi_clk
     - read address channel (``arprot`` is ignored)
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     -
     -
     - axi_clk
     - read data channel
   * - ``scan_in``
     - in
     - 8
     - clk
     - scan chain inputs, used in shift
   * - ``scan_out``
     - out
     - 8
     - clk
     - scan chain outputs, meaningful in shift only
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan enable, 0 in func
   * - ``test_mode``
     - in
     - 1
     - clk
     - 1 in shift, bypasses the reset synchronizers
   * - ``bist_start``
     - in
     - 1
     - clk
     - a 0-to-1 change starts memory test
   * - ``bist_done``
     - out
     - 1
     - clk
     - memory test finished
   * - ``bist_fail``
     - out
     - 1
     - clk
     - a macro word or port failed, valid while ``bist_done`` is 1

On every valid/ready port a transfer takes place at a rising clock edge at
which both valid and ready are 1. The estimator and decision ports are
registered inside the block, so ``est_ready`` and ``dec_valid`` never depend
combinationally on ``est_valid`` or ``dec_ready``.

The modem drives ``axi_phase`` high in every other core cycle, starting at
either phase, and keeps it running through both resets. ``axi_clk`` is the
``clk`` pulse after each cycle in which ``axi_phase`` was high.


Estimator input
===============

Beat format
-----------

``est_data`` holds the four samples of one row, sample j at bits 24j+23:24j.
Each sample is complex with 12-bit two's complement parts, the real part at
bits 24j+11:24j and the imaginary part at bits 24j+23:24j+12. For a channel
beat, sample j of row i is the channel entry H[i][j]. For the residual beat,
sample j is the residual r[j].

Beat order and synchronization
------------------------------

A subband set is five beats with the same ``est_subband``: four channel beats
(``est_pilot`` = 0) with ``est_row`` 0, 1, 2 and 3 in that order, followed by
one residual beat (``est_pilot`` = 1, ``est_row`` = 0). Sets may arrive for the
subbands in any order and may repeat a subband, but the beats of two sets must
not be interleaved.

The ingest checks every accepted beat against the order. When no set is open,
it waits for a row-0 channel beat, which opens a set. Any other beat accepted
while it waits is discarded and counted as a discarded beat. When a set is
open, an accepted beat that does not fit (a wrong row, a wrong pilot type, a
subband other than that of the set's row-0 beat, or a residual beat with
``est_row`` not 0) discards the open set and counts one discarded set. If that
beat is a row-0 channel beat it opens a new set, otherwise the ingest waits
for the next row-0 channel beat. The beat that broke the set is not counted as
a discarded beat.

A set that is cut in half by a core reset or by the start of memory test is
discarded without being counted. So is a complete set that is still in the
ingest buffer or in the covariance update at that moment, because
``SET_COUNT`` counts only sets whose fold has been written. A fold whose last
write falls on the edge at which memory test takes effect is kept and counted.
After a core reset and after memory test the ingest waits for a row-0 channel
beat. Discarded sets and beats count in ``DROP_COUNT``, and complete sets in
``SET_COUNT`` once their fold has been written. ``DROP_COUNT`` and ``STATUS``
bit 3 change at the second ``clk`` edge after the edge that transfers the beat.

Flow control
------------

``est_ready`` is 0 while the core is in reset, during memory test and in the
cycle after it ends. Otherwise it falls only when the two-set buffer is full,
or one beat early when the beat being accepted may complete a set that has no
free place, and it rises again once the covariance update has taken a set.
From idle two sets are taken at full rate. ``est_ready`` then rises at the end
of the 25-cycle frame in which the covariance update uses the first set, at
most 46 cycles after it fell. The covariance update takes one set every 25
core cycles at most, so the sustained input rate is one set per 25 cycles,
while the beats of one set are taken at full rate. Only transferred beats
count, so the estimator may change or withdraw a beat that has not been taken.


Formats
=======

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - quantity
     - format
     - notes
   * - sample
     - 12-bit signed per part
     - as delivered on ``est_data``
   * - covariance average
     - 24-bit signed
     - products exact, scaled by 1/8 (arithmetic shift), see the
       specification, section Covariance update
   * - residual trace T
     - 26-bit unsigned
     - sum of the four diagonal residual averages, negative values as 0
   * - block exponent e
     - 0 to 10
     - from the largest Gram diagonal average, see the specification,
       section Eigen engine
   * - eigenvalue
     - 16-bit signed working word
     - in units of 2^e average LSB
   * - SINR
     - 12-bit signed
     - 1/64 log2 units, so 64 is a power ratio of 2 (3.01 dB), -2048 to 2047
   * - threshold
     - 12-bit signed
     - same units as the SINR
   * - hysteresis
     - 11-bit unsigned
     - same units as the SINR

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - mode code
     - mode
     - ``dec_sinr``
   * - 0
     - single stream
     - sinr_0
   * - 1
     - diversity
     - sinr_1
   * - 2
     - two streams
     - sinr_1
   * - 3
     - four streams
     - sinr_3

The same codes are used for ``dec_mode``, ``dec_link_mode``, the ``STATUS``
link mode and the ``VOTE`` counters.


SINR
====

For each resolved subband the four eigenvalues are sorted in descending order
into l_0 >= l_1 >= l_2 >= l_3, by signed compare, with ties keeping the lower
index first. Each per-stream SINR is::

    sinr_i = -2048                                  if the subband has no signal
                                                    or l_i <= EIG_TOL
    sinr_i = clamp(L(l_i) + 64 e + 128 - L(N), -2048, 2047)    otherwise

    N = max(T, noise floor)

L is the log2 approximation in 1/64 units from the specification, section
SINR and log2. The term 128 is 64 log2 4, because the per-antenna noise power
is T/4. The noise floor is the ``NOISE_FLOOR`` register, where 0 acts as 1. A
subband has no signal when its largest Gram diagonal average is 0 or less.

``EIG_TOL`` is 16 working LSB. An eigenvalue at or below it cannot be told
from an absent stream and is given the minimum SINR. The bound lies well above
the solver's own error, which the Jacobi error measurement
(``tests/measure_jacobi_error.py``, seeds 1 and 2 with 4,000 draws each, 88,006
matrices) finds at most 6.2 working LSB against double-precision eigenvalues of
the same working words, with a median of 1.8 LSB. The largest value it reports
for an absent stream of an exactly rank-deficient channel is 6 LSB. Without
the bound a rank-1 channel on a strong link reports positive SINRs for its
absent streams.


Decisions
=========

Rules
-----

Each mode level L has a metric and a threshold:

=====  ================  =================
level  metric            threshold
=====  ================  =================
3      sinr_3            ``THR_FOUR``
2      sinr_1            ``THR_TWO``
1      sinr_1            ``THR_DIV``
0      (always met)
=====  ================  =================

The new mode is the highest level L whose metric is at least its threshold
less a margin, where the margin is the hysteresis H (``HYST``) if the subband
is decided and L is at or below the subband's previous mode P, and 0
otherwise::

    metric_L >= threshold_L - (decided and L <= P ? H : 0)

The comparison is exact (13 bits signed). A subband without signal gets mode 0
whatever the thresholds.

A subband is decided once a decision for it has been written since the last
core reset or memory test. While it is not decided, the thresholds apply
without hysteresis and the stored mode is not read. The first decision writes
a fresh state and makes the subband decided.

Rate decisions
--------------

In the rate revision, while the enable in ``RATE_CTRL`` is 1, the mode is
chosen by rate instead of by the thresholds. Rates, losses and, under this
policy, the hysteresis are in units of 1/64 bit/s/Hz. Each level L gets a
score::

    a_L = r_L - LOSS_L + (decided and L == P ? H : 0)

r_L is the rate of mode L from the sorted SINRs, given with the stream rate
C(s) and the diversity rate in the specification, section Rate selection.
LOSS_L is the loss register of the level (``LOSS_SINGLE``, ``LOSS_DIV``,
``LOSS_TWO``, ``LOSS_FOUR`` for levels 0 to 3), H is ``HYST`` and P is the
subband's previous mode. The score is exact.

A level takes part in the decision only when the stream that ``dec_sinr``
reports for it is present:

=====  ================  ======================
level  mode              takes part when
=====  ================  ======================
3      four streams      sinr_3 > -2048
2      two streams       sinr_1 > -2048
1      diversity         sinr_1 > -2048
0      single stream     always
=====  ================  ======================

The new mode is the level with the largest score among those that take part,
and of equal scores the lowest level wins. A level that does not take part
cannot win whatever its score, so neither the losses nor the hysteresis can
choose a mode whose streams are absent. For example, a decided subband with
previous mode 3 and SINRs (900, 800, -2048, -2048) has r_2 = r_3 = 1700. With
``HYST`` at 32 and no losses, level 3 has the largest score (1732), but the new
mode is 2. A subband without signal gets mode 0 whatever the rates.

Hysteresis adds H to the score of the previous mode only, and only when the
subband is decided. ``HYST`` is the same register as under the thresholds, read
in the other unit. The decided flags, the stored mode, the vote, the SINR
store, ``DEC_COUNT`` and ``dec_sinr`` behave as under the thresholds.

A write to ``RATE_CTRL`` or to a loss register takes effect at the
``axi_clk`` edge that completes it (section Transfers). ``msel_decide``
takes the enable, the losses, the thresholds and ``HYST`` from copies that load
at every ``clk`` edge, and a decision uses the values that the copies hold in
one cycle. With ``dec_ready`` held high, a decision offered on ``dec_`` at the
fourth ``clk`` edge after the write's edge or later follows the write, and one
offered at the third edge or earlier does not. A decision that finds the
output register occupied waits and keeps the mode it was formed with, so a
decision held back by a low ``dec_ready`` can follow the old setting however
late it is offered.

The loss registers are independent. A decision formed between two loss writes
uses the new value of the first register and the old value of the second. To
change several losses together, software writes them while the enable is 0 and
then sets the enable.

The testbench requires a decision first offered at least 100 ``clk`` cycles
after a write to follow it, if ``dec_ready`` was high in the 100 cycles before
the decision was offered. For every other decision either setting is
accepted.

Changing the enable in the middle of a pass discards nothing. The decided
flags, the stored modes and the vote carry over, and the next decision of a
decided subband applies the hysteresis of the policy then enabled to the mode
that the other policy stored.

Vote
----

The vote counts the decided subbands by their latest mode, n_0 to n_3. When a
decided subband changes mode, its old mode's count falls by one and the new
one's rises. The link mode is the level with the largest count, ties going to
the lower level, and 0 when no subband is decided. ``dec_link_mode`` is the
vote with the decision on the port already counted. The vote and the decided
flags are updated when a decision is offered on the port, and the counts read
through ``VOTE`` and ``STATUS`` include an offered decision that has not been
taken yet. So does the link mode in ``STATUS``, and a change of it sets
``STATUS`` bit 20 at that point (section Link mode changed).

Order and flow control
----------------------

Subbands are picked round robin among those with a new set, starting after the
subband picked last (subband 0 first after a core reset or memory test).
Decisions leave in the order their subbands finish, which need not be subband
order, and each carries its subband. Two decisions of one subband leave in the
order of their sets. A decision is built from the averages as they stood when
its subband was picked, and a set that lands later makes the subband eligible
again. When the eigen engine is idle and no decision waits at the output, the
decision that includes a set is offered (``dec_valid`` rises) at most 993
``clk`` cycles after the edge that transfers the set's residual beat.

Once ``dec_valid`` is 1, it stays 1 and the payload stays unchanged until the
decision is taken, also when memory test starts. Only a core reset withdraws an
offered decision. When ``dec_ready`` is low the selector stalls back to its
scheduler and drops no decision. The covariance update keeps folding while the
output is stalled, so a later decision of a subband reflects every set received
meanwhile.


Registers
=========

The AXI4-Lite slave has 32-bit data and a 12-bit byte address. Responses are
OKAY (0) or SLVERR (2).

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 16 48

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - by stepping
     - [31:8] 0x4D5301, block identification, the same in both revisions;
       [7:0] stepping (0x00 first, 0x01 link-mode flag)
   * - 0x004
     - ``STATUS``
     - RO
     - 0x00000008
     - [0] memory test busy, [1] memory test done, [2] memory test failed,
       [3] ingest waiting for a row-0 beat (reads 1 from the third ``clk``
       edge after memory test takes effect), [14:8] decided subbands (0 to
       64),
       [17:16] link mode, [20] link mode changed (``LINK_CHANGED``, link-mode
       flag stepping only, cleared by a read of ``STATUS``)
   * - 0x008
     - ``AVG``
     - RW
     - 0x00000604
     - [3:0] ``k_gram``, [11:8] ``k_res``, values above 10 are kept as written
       and act as 10
   * - 0x00C
     - ``NOISE_FLOOR``
     - RW
     - 0x00000010
     - [23:0] noise floor in trace units, unsigned, 0 acts as 1
   * - 0x010
     - ``THR_FOUR``
     - RW
     - 0x00000200
     - [11:0] four-stream threshold, signed (8.0, 24 dB)
   * - 0x014
     - ``THR_TWO``
     - RW
     - 0x00000140
     - [11:0] two-stream threshold, signed (5.0, 15 dB)
   * - 0x018
     - ``THR_DIV``
     - RW
     - 0x000000A0
     - [11:0] diversity threshold, signed (2.5, 7.5 dB)
   * - 0x01C
     - ``HYST``
     - RW
     - 0x00000020
     - [10:0] hysteresis, unsigned (0.5, 1.5 dB)
   * - 0x020
     - ``DEC_COUNT``
     - RO
     - 0
     - decisions transferred on ``dec_``, wraps at 2^32
   * - 0x024
     - ``SET_COUNT``
     - RO
     - 0
     - sets folded into the averages, wraps at 2^32. A set is counted at the
       ``clk`` edge after the one that writes its fold's last word. With the
       covariance update idle this is 38 to 62 edges after the edge that
       transfers its residual beat, because the set waits for the update's
       next 25-cycle frame, is multiplied in that frame and written in the
       next.
   * - 0x028
     - ``DROP_COUNT``
     - RO
     - 0
     - [15:0] discarded sets, [31:16] discarded beats, each saturates at 0xFFFF
   * - 0x02C
     - ``VOTE``
     - RO
     - 0
     - [6:0] n_0, [14:8] n_1, [22:16] n_2, [30:24] n_3
   * - 0x100
     - ``RATE_CTRL``
     - RW
     - 0
     - [0] enable of the rate policy (rate revision)
   * - 0x104
     - ``LOSS_SINGLE``
     - RW
     - 0
     - [11:0] loss of level 0, unsigned, 1/64 bit/s/Hz (rate revision)
   * - 0x108
     - ``LOSS_DIV``
     - RW
     - 0
     - [11:0] loss of level 1 (rate revision)
   * - 0x10C
     - ``LOSS_TWO``
     - RW
     - 0
     - [11:0] loss of level 2 (rate revision)
   * - 0x110
     - ``LOSS_FOUR``
     - RW
     - 0
     - [11:0] loss of level 3 (rate revision)
   * - 0x114 to 0x1FC
     - unused
     -
     - 0
     - reads 0 and ignores writes, OKAY
   * - others
     - unmapped
     -
     -
     - reads 0 and ignores writes, SLVERR

Bits of a register outside its fields read 0 and ignore writes. ``WSTRB``
selects the bytes written, and a byte whose strobe is 0 keeps its value. A
write to a read-only register is ignored with OKAY. Register addresses are
multiples of 4, and an address outside the block 0x100 to 0x1FC with either of
its two low bits set is unmapped. ``awprot`` and ``arprot`` are ignored.

The configuration registers (``AVG`` to ``HYST``, and ``RATE_CTRL`` and the
four loss registers in the rate revision) are reset by ``s_axi_aresetn`` and
kept by a core reset. The status and counter registers are reset by ``rst_n``
and kept by an AXI reset. Each unit takes its configuration once per item of
work, so a set folds with one pair of k values, and a decision uses the
thresholds, the hysteresis, the losses and the policy as they stood in one
cycle.

Stepping
--------

``ID``\ [7:0] gives the stepping of the layout, and ``ID``\ [31:8] always
reads 0x4D5301. A stepping is a metal-only change of the layout before it, and
the field changes with it. Both revisions carry the same value in each
stepping.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - stepping
     - ``ID``
     - differences from the stepping before
   * - first
     - 0x4D530100
     - none, the layouts of releases 1.0 and 1.1
   * - link-mode flag
     - 0x4D530101
     - ``STATUS`` bit 20 (``LINK_CHANGED``), the stepping field

Link mode changed
-----------------

``STATUS`` bit 20 (``LINK_CHANGED``) is set when the link mode in bits 17:16
changes and cleared by a read of ``STATUS``, so that software learns of a
change of the vote without polling ``VOTE``. It is present in the link-mode
flag stepping of both revisions. In the first stepping bit 20 always reads 0.
Software must read ``ID`` first and take bit 20 into account only where the
stepping field ``ID``\ [7:0] is 0x01.

``STATUS`` can only be read at ``axi_clk`` edges, and the flag is updated
at those edges. At every ``axi_clk`` edge the link mode is compared with its
value at the ``axi_clk`` edge before, and the flag is set if the two differ.
A read returns bit 20 as 1 when the flag is set or when the link mode that it
returns in bits 17:16 differs from the one of the edge before. Outside a core
reset, the first read that shows a new link mode therefore also shows bit 20
as 1, and the flag stays set until a read of ``STATUS`` clears it.

A read of ``STATUS`` that returns 1 in bit 20 clears the flag at the edge that
accepts its address. When that edge is the first at which a new link mode is
seen, the read returns the new mode with bit 20 as 1 and the flag stays set,
so the next read of ``STATUS`` returns 1 too. Reads of other registers do not
clear the flag, and a write to ``STATUS`` is ignored as before.

The link mode changes only when a decision enters the output register, at the
end of memory test and under a core reset. Decisions enter the output register
at least six ``clk`` cycles apart, so the link mode cannot change and change
back between two ``axi_clk`` edges, and no change is missed. The flag in the
other cases:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - bit 20
   * - core reset alone (``rst_n``)
     - reads 0 in every read accepted from the third ``clk`` edge after
       ``rst_n`` falls (the fourth if it falls too close to an edge). The flag
       is cleared, and the fall of the link mode to 0 under the reset does not
       set it. After the reset the link mode is 0 and the flag stays 0 until a
       decision changes the link mode.
   * - AXI reset alone (``s_axi_aresetn``)
     - the flag is kept. No read is accepted while the AXI side is in reset, so
       nothing clears the flag, and a change of the link mode during the reset
       sets it.
   * - memory test starts
     - not touched. No decision enters the output register during the test, so
       the link mode does not change.
   * - memory test runs
     - a read of ``STATUS`` clears the flag as at any other time
   * - memory test ends
     - the link mode returns to 0 with the vote. If it was not 0, that is a
       change and sets the flag, so the first read after the end returns 0 in
       bits 17:16 and 1 in bit 20. The end of memory test never clears the
       flag.
   * - a decision offered and not yet taken
     - the link mode changes, and the flag is set, when the decision enters
       the output register (``dec_valid`` rises, or the payload is replaced in
       the cycle in which the previous decision is taken), not when
       ``dec_ready`` takes it. A decision that waits for the output register
       has not changed the link mode yet.
   * - rate revision
     - the same flag, whatever ``RATE_CTRL`` holds. It follows the link mode
       that the decisions produce under either policy.

Rate block
----------

The block covers the byte addresses 0x100 to 0x1FC. Every access in it is
answered with OKAY, unaligned addresses included. In the base revision
the whole block is reserved, so every address in it reads 0 and ignores
writes. In the rate revision it holds ``RATE_CTRL`` and the four loss
registers. A write to one of them is stored whatever the enable, so losses can
be staged before the policy is enabled, and ``WSTRB`` selects bytes as for
every register (the enable is in byte 0, a loss field spans bytes 0 and 1). A
write to any other address of the block, unaligned ones included, is ignored.
While the enable is 0 the losses are hidden, so that the block reads exactly as
in the base revision. A read of the block returns:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - address
     - enable 0
     - enable 1
   * - 0x100
     - 0
     - 0x00000001
   * - 0x104, 0x108, 0x10C, 0x110
     - 0
     - the loss in [11:0], other bits 0
   * - 0x114 to 0x1FC, multiples of 4
     - 0
     - 0
   * - any address of the block whose two low bits are not 0
     - 0
     - 0

The addresses 0x1FD to 0x1FF lie outside the block and are unmapped in both
revisions.

Transfers
---------

The slave takes one write and one read at a time. ``awready`` is 1 outside
reset until a write address is accepted, and then 0 until the write response
has been accepted. ``wready`` behaves the same for the write data and
``arready`` for the read address, which it holds off until the read data has
been accepted. The write address and data may come in either order or in the
same cycle. A write takes effect at the ``axi_clk`` edge that accepts the
later of the two. ``bvalid`` rises at the ``axi_clk`` edge at which the write
takes effect, and ``rvalid`` at the edge that accepts the read address. A read
returns the register contents as they stood just before the edge that accepts
its address.
Read data and the write response stay unchanged until accepted.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - write address and write data in different cycles or the same cycle
     - the write takes effect when the later one is accepted, in either order
   * - read and write of one register accepted on the same edge
     - the read returns the old value, the write takes effect
   * - a counter increments on the edge that accepts a read of it
     - the read returns the count before the increment, the increment is kept
   * - a configuration write while a set is being folded or a subband
       decided
     - the set or decision in progress keeps the values it took, the next one
       uses the new value
   * - the enable changes while subbands are in the eigen engine, the SINR
       unit or ``msel_decide``
     - nothing is discarded, each decision follows the setting it was formed
       with (section Rate decisions), and the decided flags, stored modes and
       vote carry over
   * - a loss register written while the enable is 0
     - the value is stored, reads return 0 and no decision uses it until the
       enable is 1
   * - two loss registers written one after the other while the enable is 1
     - a decision formed between the two writes uses the new value of the
       first and the old value of the second
   * - the enable or a loss register written while a decision waits for
       ``dec_ready``
     - the waiting decision keeps the mode it was formed with
   * - a read of the rate block with the enable at 0
     - 0 from every address, OKAY
   * - a read of the rate block with the enable at 1
     - ``RATE_CTRL`` returns 1 and the loss registers their values, every other
       address 0, OKAY
   * - a write to an unaligned or unused address of the rate block, with the
       enable at 0 or 1
     - ignored, OKAY
   * - the enable written with 1 and a loss register read, accepted on the same
       edge
     - the read returns 0, because the enable before the edge was 0
   * - a read of ``STATUS`` accepted at the first ``axi_clk`` edge that sees a
       new link mode
     - the read returns the new mode with bit 20 set, and the flag stays set
       for the next read of ``STATUS``
   * - a write to ``STATUS`` while bit 20 is set
     - ignored with OKAY, the flag is kept
   * - ``s_axi_aresetn`` asserted after a read of ``STATUS`` has been accepted
       and before its data is taken
     - the flag was cleared at the edge that accepted the address and the read
       data is dropped, so that change is not reported again
   * - a second write or read while one is outstanding
     - waits (ready 0) until the response of the first has been accepted
   * - a beat arrives while both set buffers are full
     - not accepted (``est_ready`` is 0), the estimator holds it
   * - memory test starts while a set is half received
     - the open set is discarded without a count, no beat is accepted during
       the test, afterwards the ingest waits for a row-0 channel beat
   * - memory test takes effect at the edge that writes the last word of a
       fold
     - the fold is kept and counted in ``SET_COUNT``, and no fold is written
       after that edge
   * - memory test starts while a decision is offered
     - the decision stays valid and unchanged until taken, and no new
       decision is offered until the test ends and new sets have been
       resolved
   * - memory test starts while one is running
     - ignored
   * - ``rst_n`` asserted during a transfer on ``est_`` or ``dec_``
     - the transfer does not take place, the open set is discarded, and an
       offered decision is withdrawn
   * - ``s_axi_aresetn`` asserted during an AXI4-Lite transfer
     - the transfer is dropped without a response, and a write that has
       already taken effect is overwritten by the defaults
   * - ``rst_n`` asserted during an AXI4-Lite transfer
     - the transfer completes, and a read of a status or counter register
       returns its reset value once the synchronous reset has reached it
   * - ``rst_n`` and ``s_axi_aresetn`` together
     - both parts reset as each does alone, in any order of assertion and
       release


Resets
======

Both resets are active low, asserted asynchronously and released
synchronously. Each has its own synchronizer, on ``clk`` for ``rst_n`` and on
``axi_clk`` for ``s_axi_aresetn``, with two outputs. The first asserts
asynchronously with the pin and releases after two clock edges. It clears the
port handshake flops and every flop whose output stays inside its own reset
domain. The second passes both assertion and release through two flops and
resets synchronously every flop that the other domain reads (the core status
and counters, and the configuration registers). Those flops therefore change
only on clock edges, on timed paths, and every copy of a configuration value
takes its default on the same edge. In ``test_mode`` both outputs follow the
pin.

Core reset alone
----------------

``rst_n`` clears the ingest (an open set is discarded), the covariance update,
the valid, updated and decided flags, the dither registers, the scheduler,
the lanes, the SINR and decision pipelines, the output register, the vote,
the status and counter registers, and memory test (``bist_done`` and
``bist_fail`` return to 0). ``est_ready`` and ``dec_valid`` go to 0 as soon as
``rst_n`` is low. The configuration registers keep their values, and AXI4-Lite
reads and writes keep working. In the rate revision ``RATE_CTRL`` and the
loss registers keep their values too. With the enable at 1, the first decision
of each subband after the reset then uses the rate rule without hysteresis,
because its decided flag is clear. The status and counter registers take their
reset values at the third ``clk`` edge after ``rst_n`` falls (the fourth if it
falls too close to an edge), when the synchronous reset reaches them, and a
read accepted after that edge until ``rst_n`` rises returns the reset values. A
read accepted at that edge returns the values before it, with ``STATUS`` bit
20 at 0. ``STATUS`` bit 3 reads 1 from the second ``clk`` edge after ``rst_n``
falls (the third if it falls too close to an edge). ``STATUS`` bit 20 is
cleared as given in section Link mode changed.

AXI reset alone
---------------

``s_axi_aresetn`` clears ``awready``, ``wready``, ``arready``, ``bvalid`` and
``rvalid`` as soon as it is low, which drops a transfer in flight. The
configuration registers return to their defaults through the synchronous
output at the third ``axi_clk`` edge after the pin falls (the fourth if it
falls too close to an edge), and the core carries on with the defaults from
that edge. In the rate revision ``RATE_CTRL`` and the loss registers return to 0
at the same edge. Decisions follow that edge as they follow a write (section
Rate decisions) and then use the thresholds with their defaults. The core
datapath, the averages, the flags and the counters are not touched, and the
estimator and decision ports keep working. ``STATUS`` bit 20 is kept (section
Link mode changed).

Length and release
------------------

==================  ==========================================
reset               minimum time low
==================  ==========================================
``rst_n``           4 ``clk`` cycles
``s_axi_aresetn``   4 ``axi_clk`` cycles (8 ``clk`` cycles)
==================  ==========================================

Four cycles of the reset's own clock are enough, because the synchronous
output needs two edges for the assertion to pass its two flops and one more
edge to reset its flops, and one edge covers an assertion that arrives too
close to an edge to be seen by it. The pipelines and handshakes need no time
of their own, since the asynchronous output clears them when the pin goes low.
A longer reset has the same effect. During ``s_axi_aresetn`` the modem must
keep ``clk`` and ``axi_phase`` running, so that ``axi_clk`` counts its cycles.

No port accepts a transfer while the logic behind it is in reset.
``est_ready`` stays 0 while ``rst_n`` is low and rises at the third ``clk``
edge after ``rst_n`` rises. The AXI4-Lite ready signals stay 0 while
``s_axi_aresetn`` is low and rise at the third ``axi_clk`` edge after it
rises. Either takes one edge more if the pin rises too close to an edge. A transfer offered in the first
cycle after a reset ends is accepted when the ready rises, and a master that
keeps its valid asserted loses nothing. The decision port offers nothing
until a new set has been resolved.


Memory test
===========

A 0-to-1 change of ``bist_start`` between two ``clk`` cycles starts memory
test when no test runs and the core is out of reset. ``bist_start`` held high
through a core reset starts nothing until it has been seen low. A rise counts
only after ``bist_start`` has been sampled low at or after the third ``clk``
edge after ``rst_n`` rises, the edge at which ``est_ready`` rises. A rise
sampled at the edge at which ``bist_done`` rises, or later, starts a new test.
One sampled earlier is ignored. Memory test is a mode change of the whole
datapath.

* The test takes effect at most three ``clk`` edges after the edge at which
  ``bist_start`` is first sampled high. ``bist_done`` falls to 0 and
  ``STATUS`` bit 0 rises at that edge.
* A beat transferred from that edge on is discarded without a count, together
  with a half-received set. ``est_ready`` falls one cycle later and stays 0
  for the whole test.
* Work in flight is discarded. No new decision is offered, while an offered
  decision stays valid and unchanged until it is taken.
* AXI4-Lite accesses keep working, and configuration writes are kept.
* The test runs March C- on every word of all 15 macros at speed, both ports
  of the two-port macros included, and ends within 20,000 core cycles.
* At the end ``bist_done`` rises and ``bist_fail`` shows whether any macro
  failed. Both hold until the next start or a core reset.
* At the end the valid, updated and decided flags, the vote and the scheduler
  restart as after a core reset, with the configuration, the counters and the
  memory test result kept. The ingest then waits for a row-0 channel beat.
* The link mode does not change during the test and returns to 0 at the end,
  which sets ``STATUS`` bit 20 if the link mode was not 0 (section Link mode
  changed).

A core reset during the test aborts it, and the AXI reset alone does not
affect it.


Modes
=====

=====  ===========  =============  ======================================
mode   ``scan_en``  ``test_mode``  clock
=====  ===========  =============  ======================================
func   0            0              ``clk`` 137.5 MHz, ``axi_clk`` half
shift  1            1              ``clk`` 25 MHz, ``axi_clk`` not used
=====  ===========  =============  ======================================

In shift the eight chains run from ``scan_in`` to ``scan_out`` and every flop
is clocked by each ``clk`` pulse. The resets follow their pins without
synchronization. The state after shift is undefined, and func operation starts
again with both resets.
