==============================
Spatial mode selector (msel)
==============================

The spatial mode selector decides, for each of the 64 subbands of a 4x4
line-of-sight MIMO backhaul link, whether the link carries four streams, two
streams, diversity or a single stream. The channel estimator delivers a 4x4
channel estimate and a null-pilot residual vector for every subband. The
selector keeps exponentially averaged Gram and residual covariances per
subband in SRAM, finds the eigenvalues of each averaged Gram matrix by cyclic
complex Jacobi with CORDIC arithmetic, turns them into per-stream SINRs against
the measured interference-plus-noise power, and applies programmable
thresholds with hysteresis and a link-wide vote. Decisions leave on a
valid/ready stream to the adaptive-modulation controller.

The block is built in IHP SG13G2 at 137.5 MHz as one flat level ``msel`` with
the top module ``msel_top``. It holds 15 SRAM macros and, with the single
rotation lane chosen by the trial synthesis, about 58,000 cells, against the
31,000 that the plan first estimated. One flat level is used because
the whole block places in a few minutes, and because both revisions must share
outline, pins and macro placement exactly.

What is seen at the ports and registers is specified in the interface
specification. This document specifies the implementation, its arithmetic
where it decides the output bit for bit, and the physical plan.


Revisions
=========

========  =================================================
revision  decision policy
========  =================================================
base      thresholds with hysteresis and a link-wide vote
rate      per-stream log2(1 + SINR) from a table, summed
          per mode, less a programmable implementation
          loss per mode, highest rate wins
========  =================================================

The first stepping ships the base revision, and both revisions are delivered.
The RTL of the base revision is frozen, together with the outline derived in
section Floorplan. A later change to it needs a reason from a report, a review
or a failing test. The rate revision is the final RTL drop. It adds about
3,600 logic cells (6%) and keeps pins and register space. Its RTL and
testbench changes are patches in ``eco/rate/`` that the build applies to a
copy of the frozen sources (section Rate selection). It is synthesized, placed
and routed again in the same outline with the same pin and macro placement
scripts, and has its own sign-off variant ``msel-rate`` with the same limits
and a frozen table of the base layout's pins and outline. Its utilization is
51.7% (section Rate selection), within the 54% allowed for it, and no cells
are added to reach 54%.

The new selector is enabled by bit 0 of ``RATE_CTRL`` at address 0x100, which
resets to 0. All rate registers lie in the block 0x100 to 0x1FC, which the base
revision reserves (reads return 0, writes are ignored). Each of them resets
to 0. While the enable is 0, every address of the block other than
``RATE_CTRL`` reads 0, so that a loss value written before enabling cannot be
seen. Registers keep their names between the revisions, and the rate
datapath registers load whatever the enable. With these rules the rate RTL is
proved sequentially equivalent to the base RTL under a single assumption on
the register write inside ``msel_regs``, that no write takes effect at address
0x100 with ``WSTRB[0]`` = 1 and ``WDATA[0]`` = 1. For the same reason the
``ID`` register reads the same in both revisions of a stepping, and software
tells them apart by writing the enable and reading it back.

Each revision has two steppings. The second changes the metal and via masks
of the first and nothing else:

================  ==============================  ==========================  ==============  =====================
stepping          layout                          sign-off configurations     ``ID``          ``STATUS`` bit 20
================  ==============================  ==========================  ==============  =====================
first             placed and routed from the RTL  ``msel``, ``msel-rate``     0x4D530100      reads 0
                  (base: release 1.1, rate:
                  rebuilt in release 1.3)
link-mode flag    first-stepping layout with      ``msel-linkflag``,          0x4D530101      link mode changed
                  new metal and via masks         ``msel-rate-linkflag``
link-mode flag,   placed and routed from the      ``msel-compact``,           0x4D530101      link mode changed
compact outline   flag stepping's RTL in the      ``msel-compact-rate``
                  compact outline
================  ==============================  ==========================  ==============  =====================

``ID``\ [7:0] is the stepping field and ``ID``\ [31:8] stays 0x4D5301
(interface specification, section Stepping). The link-mode flag stepping adds
one status flag, sets the stepping field to 0x01 and changes nothing else that
software sees (section Link-mode flag stepping). Software reads ``ID`` to learn
whether ``STATUS`` bit 20 exists. Release 1.2 made the link-mode flag stepping
without the stepping field, so its layouts read 0x4D530100 like the first
stepping and are replaced by those of release 1.3. The compact derivative
(section Compact derivative) lays out both revisions at the function of the
link-mode flag stepping in a smaller outline of its own, with the stepping
field on metal-programmable cells.


Units and pipeline
==================

Data flows west to east. Each unit is one module in its own file.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - unit
     - function
     - rate
   * - ``msel_ingest``
     - valid/ready intake, checks the beat order, assembles four channel rows and one residual vector, two-set buffer
     - 5 beats per subband
   * - ``msel_cov``
     - two complex multiply-accumulators (CMACs) form the Gram matrix and the residual outer product, schedules the banks, keeps the valid flags
     - 25 cycles per subband
   * - ``msel_cov_bank`` (x6)
     - logic of one face-to-face macro pair: pin registers, fold of five whole values, BIST compare
     - one read and one write per subband
   * - ``msel_cov_column`` (x2)
     - fold of the sixteenth value of a covariance
     - one per subband
   * - ``msel_eig``
     - scheduler over the 64 subbands, block exponent, lane load and drain, updated flags
     - one subband per 192/LANES cycles
   * - ``msel_lane`` (x LANES)
     - Jacobi loop over four interleaved subbands, two CORDIC vectoring passes and the rotation units
     - one rotation issued every 8 cycles
   * - ``msel_sinr``
     - sort, log2, subtraction of the interference-plus-noise power, saturation
     - one subband per 10 cycles or better
   * - ``msel_decide``
     - thresholds with hysteresis, decided flags, vote, SINR store, output register
     - as produced
   * - ``msel_regs``
     - AXI4-Lite slave, configuration, status and counters
     - 
   * - ``msel_bist``
     - March sequencer for all 15 macros
     - memory test only

The wrappers ``msel_sram_sp64x64``, ``msel_sram_tp256x32``,
``msel_clock_gate``, ``msel_clock_div`` and ``msel_reset_sync`` hold every
kit macro, clock gate and synchronizer.

Between units the handshakes are valid/ready. When the decision output is
stalled, the stall propagates back through ``msel_sinr`` and the lanes to the
scheduler, which stops loading. No decision is dropped, and no eigen or SINR
result either, no-signal results included. The ingest buffer and
the covariance update run independently of the eigen engine, because they only
set updated flags for the scheduler to find.

Each unit takes its configuration once per item of work, so that one item
never sees a mix of old and new values. ``msel_cov`` samples ``k_gram`` and
``k_res`` in the cycle it takes a set from the ingest buffer, ``msel_sinr``
samples the noise floor once per subband, and ``msel_decide`` samples the
thresholds and the hysteresis once per decision.


Covariance update
=================

Products and scaling
--------------------

A set consists of the channel rows H[i][j] (row i from ``est_row``, column j
from the sample position) and the residual vector r[j]. For each set
``msel_cov`` forms::

    G[j][k] = sum over i = 0..3 of conj(H[i][j]) * H[i][k]      j <= k
    R[j][k] = r[j] * conj(r[k])                                  j <= k

with conj(a) * b = (ar*br + ai*bi) + i(ar*bi - ai*br). Every real component is
computed exactly and then scaled to x = S >>> 3, where >>> is an arithmetic
shift right (floor division by a power of 2). Every scaled value fits 24 bits
signed. The Gram matrix takes 40 complex products and the residual 10, so
the two CMACs need 25 cycles per set. Each CMAC is a 12x12 complex multiplier
in two pipeline stages followed by an accumulator.

Both covariances use the same value order:

=====  ========================  =====  ========================
value  entry                     value  entry
=====  ========================  =====  ========================
v0     Re [0][0]                 v8     Re [0][3]
v1     Re [1][1]                 v9     Im [0][3]
v2     Re [2][2]                 v10    Re [1][2]
v3     Re [3][3]                 v11    Im [1][2]
v4     Re [0][1]                 v12    Re [1][3]
v5     Im [0][1]                 v13    Im [1][3]
v6     Re [0][2]                 v14    Re [2][3]
v7     Im [0][2]                 v15    Im [2][3]
=====  ========================  =====  ========================

Packing into macro pairs
------------------------

Each covariance occupies one column of three face-to-face macro pairs (the
Gram matrix the west column, banks 0 to 2, the residual the east column, banks
3 to 5). The address of a pair is the subband. A pair word has 128 bits, the
lower macro holding bits 63:0 and the upper macro bits 127:64. Pair j of a
column holds v(5j) to v(5j+4) as 24-bit values, value 5j+m at bits
24m+23:24m. That fills 120 bits and leaves one spare byte (bits 127:120) in
each pair.

Three pairs therefore hold 15 whole values. The sixteenth value v15 is spread
over the spare bytes of its column, bits 7:0 in pair 0, bits 15:8 in pair 1 and
bits 23:16 in pair 2. Because no single bank can fold a value whose borrow and
carry cross three channels, each column has a column-end unit
(``msel_cov_column``) that folds v15. Each bank sends its spare byte to the
column-end unit over a registered 8-bit path and receives the folded byte back
the same way before it writes the pair word.

Dithered fold
-------------

Every value is folded into its exponential average by::

    if the subband's valid flag is 0:   avg' = x
    otherwise:                          avg' = avg + ((x - avg + dither) >>> k)

The arithmetic is exact and cannot overflow 24 bits. The shift k is
``k_gram`` for Gram values and ``k_res`` for residual values, 0 to 10. The
dither is k bits from a linear feedback shift register. It makes the rounding
unbiased, where an arithmetic shift alone lets a small average decay well below
its input (a residual power of 200 LSB settles near 66 at k = 8).

There are eight registers, one per bank (index b = 0 to 5) and one per
column-end unit (index 6 for the Gram v15, 7 for the residual v15). Each is a
32-bit Galois register shifting right::

    step(s) = (s >> 1) xor (0x80200003 if bit 0 of s is 1, else 0)
    seed(b) = 0x5EED0000 | (b + 1)

For every set that is folded, in the order the sets were accepted, all eight
registers first advance 16 steps. Bank b then uses, for its value m (m = 0 to
4, value 5j+m of its column)::

    dither = (s >> (5*m)) & ((1 << k) - 1)

and a column-end unit uses ``s & ((1 << k) - 1)``. A register advances for
every folded set, also when the fold takes x directly. All registers return to
their seed at a core reset and at the end of memory test.

Valid and updated flags
-----------------------

``msel_cov`` keeps 64 valid flags in flip-flops. A subband's flag is set when
its fold has been written in all banks, and all flags are cleared by the core
reset and at the end of memory test. A core reset can cut a macro write short,
and the cleared flag then makes the next set of that subband overwrite the
average instead of folding into a damaged one.

``msel_eig`` keeps 64 updated flags. A flag is set by the pulse that reports a
completed fold of its subband and cleared by the first value of a load of that
subband. A set in the same cycle wins. A load returns the 16 Gram values and
the residual trace of one and the same update, never a mix from before and
after a fold. ``msel_cov`` fixes a load's snapshot before it pulses the fold
report, and the pulse comes at least 6 cycles before the first value, so
every average is loaded exactly once.


Eigen engine
============

Scheduling and normalization
----------------------------

The scheduler picks subbands round robin. It starts after the subband picked
last (subband 0 first after a core reset or memory test) and takes the next
subband whose updated flag is set. Subbands without an update are skipped, and
so is a subband that is still in the engine (from its load request until its
eigenvalues have been passed to ``msel_sinr``), which keeps its updated flag.
The engine therefore never holds two loads of one subband, and decisions of
one subband leave in the order of their loads. The scheduler requests a load
only when a lane has a free region, and the values arrive in 16 consecutive
cycles, each with the trace.

The block exponent is taken from the largest diagonal value::

    D = max(v0, v1, v2, v3)        negative values count as 0
    e = smallest e >= 0 with (D >> e) < 8192

A subband with D = 0 has no signal. It never enters a lane and passes to
``msel_sinr`` with a no-signal flag, a block exponent of 0 and eigenvalues of
0, which are not used. Otherwise every value is
scaled to a working word w = saturate16(v >>> e). The working store holds the
upper triangle only, as complex words (16-bit real and imaginary parts), the
diagonal words with a zero imaginary part. An element a_kq with k > q is read
as conj(a_qk) and written back conjugated. The eigenvalues are bounded by the
trace, at most 4 x 8191 = 32,764, so the words keep two guard bits against
overflow during the iteration.

Jacobi sweeps
-------------

Each subband gets four sweeps over the index pairs in the order (0,1), (0,2),
(0,3), (1,2), (1,3), (2,3), which is 24 rotations. The eigenvalues are the four
diagonal words after the last rotation, lam_0 to lam_3 by index and unsorted.

CORDIC arithmetic
-----------------

Internal values are 20-bit signed and carry two fraction bits, so a word w
enters as 4w. Angles are in units of 2^-16 rad. The constants are::

    ATAN[i] = round(atan(2^-i) * 2^16), i = 0..15
            = 51472 30386 16055 8150 4091 2047 1024 512
              256 128 64 32 16 8 4 2
    HALFPI  = 102944
    kinv(v) = (v * 39797 + 32768) >>> 16          removes the CORDIC gain
    word(v) = saturate16((v + 2) >>> 2)           back to a working word

The micro-rotation of step i with direction d (+1 or -1) is::

    rs(v, 0) = v
    rs(v, i) = (v + 2^(i-1)) >>> i                for i >= 1
    rot(x, y, d, i) = (x - d * rs(y, i),  y + d * rs(x, i))

with both results computed from the old x and y. The shift rounds to nearest,
which in hardware is bit i-1 of v as the carry into the add or subtract. A
plain arithmetic shift keeps -1 at -1 for every i, so each late vectoring step
would add to the magnitude, and an already diagonal matrix would drift by about
1 LSB per rotation.

A vectoring pass on (x, y) first rotates the vector into the right half plane::

    if x < 0 and y >= 0:   (x, y) = (y, -x),  z = +HALFPI,  pre = +1
    if x < 0 and y < 0:    (x, y) = (-y, x),  z = -HALFPI,  pre = -1
    if x >= 0:             z = 0,  pre = 0

and then, for i = 0 to 15, takes d_i = -1 if y >= 0 and +1 otherwise, applies
rot(x, y, d_i, i) and updates z = z - d_i * ATAN[i]. The pass yields the
magnitude M = x, the angle z and the direction record (pre, d_0 .. d_15).

A replay of a record on (x, y) applies the same pre-rotation (pre = +1 gives
(y, -x), pre = -1 gives (-y, x)) and then the same d_i in order through rot().
It rotates another vector by the angle that the vectoring pass removed, without
any angle arithmetic.

A rotation pass by angle t sets z = t and, for i = 0 to 15, takes d_i = +1 if
z >= 0 and -1 otherwise, applies rot(x, y, d_i, i) and updates
z = z - d_i * ATAN[i].

One rotation
------------

A rotation on the pair (p, q), p < q, reads a = a_pp and c = a_qq (real) and
w = a_pq (complex) and proceeds as follows.

1. Pass 1 is a vectoring pass on (4 Re w, 4 Im w). It yields the magnitude M1
   and the record P1. Its angle is not used, because the phase is applied by
   replaying P1.
2. b = kinv(M1), which is about 4|w|.
3. Pass 2 is a vectoring pass on (2|c - a|, b). Since the first component is
   never negative, no pre-rotation takes place. It yields M2 and z2, where z2 is
   the angle 2 theta of the real 2x2 problem.
4. h = kinv(M2) and s = +1 if c >= a, otherwise -1.
5. The new diagonal words are a_pp = word(2(a + c) - s h) and
   a_qq = word(2(a + c) + s h), and a_pq is written as 0 + 0j. The new
   diagonal values come from the pass-2 magnitude without a rotation.
6. The rotation angle is theta = s (z2 >>> 1). Pass 2 works on the doubled
   angle, and halving its accumulated angle by a shift gives theta without a
   second vectoring pass.
7. For each k outside {p, q}, in ascending order, u = a_kp and v = a_kq are
   read (conjugated from the stored element where k is the larger index).
   The phase of w is removed from v by replaying P1 on (4 Re v, 4 Im v), giving
   v', and v'' = (kinv(v'.x), kinv(v'.y)). A rotation pass by theta on
   (4 Re u, v''.x) gives (xr, yr), and one on (4 Im u, v''.y) gives (xi, yi).
   The new elements are a_kp = word(kinv(xr)) + i word(kinv(xi)) and
   a_kq = word(kinv(yr)) + i word(kinv(yi)).

All intermediate x and y values fit 20 bits signed. The pass-2 angle and the
rotation angle fit 18 bits signed. Apart from the initial scaling and the
negation of a conjugated element, only ``word()`` saturates. Note that the
zeroed a_pq must be written back, because a later pair reads it as an a_kq.

Loop timing
-----------

A lane holds four subbands and issues one rotation every 8 cycles, for each
subband in turn, so a subband's next rotation starts 32 cycles after its
previous one. The loop of one rotation must therefore fit in 32 cycles, and
the schedule below uses all of them. Cycles count from the read of a_pq.

==========  ==========================================================
cycle       step
==========  ==========================================================
0           a_pq read
2 to 4      a_pp, a_qq and both a_kq read
2 to 9      pass 1, two micro-rotations a cycle
8           a_pq = 0 written
10 to 18    pass 2, its first micro-rotation fused with kinv of M1,
            and the replay of P1 on both a_kq
18, 19      both a_kp read
19 to 26    rotation angle theta
20 to 28    rotation passes on the four (re, im) pairs
21          diagonal words written
29          kinv and word
30, 31      the four rotated words written
==========  ==========================================================

The direction bits of pass 1 and of the rotation passes each fan out to every
element of rows and columns p and q. They are registered in copies next to the
replay and rotation units. The a_kp words are read late so that they arrive
when the rotation passes start and need no holding registers.

Working-store phase map
-----------------------

A two-port working-store macro gives 16 port slots in the 8-cycle issue
window. The accesses follow a fixed map over the window
(phase = cycle mod 8), so that reads and writes never come in bursts. A window
carries accesses of four rotations, one of each age (the number of windows
since the rotation was issued), and therefore of four different subbands. In
the table, k1 < k2 are the two indices outside {p, q}. With one lane, slots 0
and 1 live in the first macro and slots 2 and 3 in the second, and each access
of the map goes to the macro of its slot.

=====  ===========================  ===========================
phase  port A                       port B
=====  ===========================  ===========================
0      read a_pq (age 0)            write a_pq = 0 (age 1)
1      load write or drain read     load write or drain read
2      read a_k1p (age 2)           read a_pp (age 0)
3      read a_k2p (age 2)           read a_qq (age 0)
4      read a_k1q (age 0)           read a_k2q (age 0)
5      write a_pp (age 2)           write a_qq (age 2)
6      write a_k1p (age 3)          write a_k1q (age 3)
7      write a_k2p (age 3)          write a_k2q (age 3)
=====  ===========================  ===========================

Where a read and a write share a phase they belong to different subbands, so
no address is read and written in one cycle, and the two ports never write one
address together. The next rotation of a subband starts its reads in the
window after the last writes of its previous rotation, so it always sees the
updated words. Phase 1 serves loading and draining, two words a window with
loading first. That is 192 accesses for every group of four subbands (24
rotations of 32 cycles, 768 cycles), against 48 load writes and 24 drain reads
needed, so a subband's words for the next group are loaded while the current
group runs.

Each lane slot has two regions of 16 words in the macro, one running and one
being loaded, at address {0, region, slot, word}. A region holds the four
diagonal words, the six off-diagonal words (01, 02, 03, 12, 13, 23, real part
in bits 15:0 and imaginary part in bits 31:16), the residual trace and the
subband with its block exponent. A conjugated element that is stored at its
transposed place saturates after the negation, so -(-32768) is stored as
32767.

Lane count and throughput
-------------------------

The parameter ``LANES`` sets the number of lanes, 1 to 3. One lane finishes
four subbands every 768 cycles, which is one subband per 192 cycles. The rule
is to take the count whose cell figure comes nearest the planned 31,000
cells, and to fix the throughput goal from it before RTL freeze. Logic is
never added to reach that size, nor function cut to stay under it. The trial
synthesis (``runs/trial_synthesis.rst``) counted 58,328 cells with one lane,
77,827 with two and 97,715 with three, so ``LANES`` is 1 and the throughput
goal is 12,800 cycles for a pass over the 64 subbands. The sign-off limits
were locked with the two-lane goal of 6,400 cycles, which one lane cannot
meet.

=====  ===================  ============================  ===================
lanes  cycles per subband   one pass over 64 subbands     goal
=====  ===================  ============================  ===================
1      192                  12,288                        12,800
2      96                   6,144                         6,400
3      64                   4,096                         4,300
=====  ===================  ============================  ===================

The goals leave about 4% for loading, draining and the SINR and decision
pipeline. The testbench's sustained workload, in which every subband is updated
faster than the engine resolves it, reports the figure ``resolve_cycles``, the
mean number of core cycles between two decisions of one subband, over all
subbands from the end of the first complete pass.

With one lane both working-store macros serve that lane, slots 0 and 1 in the
first and slots 2 and 3 in the second, so the macro count and the macro area
do not change, and the floorplan keeps both macros at the north corners. With three lanes the two macros cannot carry the traffic at
full rate. A full-rate third lane would hold the diagonal words in flip-flops
in the lanes (about 512 flops per lane with their multiplexers). The RTL
builds three lanes only for the cell count of the trial synthesis, with lane 0
on the first macro and lanes 1 and 2 sharing the second at half rate each, so
its throughput is that of two lanes.


SINR and log2
=============

``msel_sinr`` sorts the four eigenvalues in descending order (signed compare,
ties keep the lower index first), takes log2 of each and subtracts log2 of the
per-antenna interference-plus-noise power, which is one quarter of the
residual covariance's trace. The formula, the clamps and the saturation are
given in the interface specification, section SINR.

log2 is computed in units of 1/64 for an integer v >= 1 as::

    n = floor(log2 v)                      position of the leading one
    m = ((v << 8) >> n) & 0xFF             eight bits below the leading one
    L(v) = 64 n + LOG2TAB[m]
    LOG2TAB[m] = round(64 log2(1 + m/256)), m = 0..255, values 0 to 64

The hardware uses two pipeline stages, a leading-one detector with a
normalizing shift and then the 256-entry table with the final add.


Decision and vote
=================

``msel_decide`` applies the thresholds with hysteresis, keeps the decided flags
and the vote counters, writes the SINR store and drives the output register.
The rules are given in the interface specification, section Decisions.

The SINR store is one single-port 64x64 macro addressed by subband. Its word
holds sinr_0 to sinr_3 at bits 47:0 (12 bits each, sinr_0 at the bottom) and
the mode at bits 49:48, the other bits 0. The store is read for the previous
mode only when the subband's decided flag is set. Its contents before the
first write are never used, so it needs no initialization.

The 64 decided flags are flip-flops, cleared by the core reset and at the end
of memory test. The vote keeps four 7-bit counters n_0 to n_3 of decided
subbands by their latest mode. A decision updates the counters, and with them
the link mode, the decided flag and the SINR store when it enters the output
register. ``DEC_COUNT`` counts when the decision is transferred.


Rate selection
==============

In the rate revision ``msel_decide`` can choose the mode by the rate that each
mode would carry, less a programmable implementation loss per mode, instead of
by thresholds. Bit 0 of ``RATE_CTRL`` selects the policy for every decision.
The decided flags, the vote, the SINR store, ``DEC_COUNT`` and ``dec_sinr``
work as in section Decision and vote under either policy, and with the enable
at 0 the block behaves as the base revision. The store word is the base's
under both policies. Its mode field (bits 49:48) is the only state that the
hysteresis uses, and either policy reads it as the previous mode of a decided
subband, whichever policy wrote it. The decision rule and the timing of a
register change are given in the interface specification, section Rate
decisions, and the registers in its section Registers.

Stream rate
-----------

Rates are in units of 1/64 bit/s/Hz and SINRs in the 1/64 log2 units of
section SINR and log2. Because ``log2(1 + 2^x) = max(x, 0) + log2(1 + 2^-|x|)``,
the rate of a stream with SINR s needs only one table, D::

    D[t]   = floor(64 log2(1 + 2^(-t/64)) + 0.5)      t = 0..511
    idx(x) = min(x, 511)                             x unsigned
    C(s)   = max(s, 0) + D[idx(|s|)]

The table has 512 entries on a 9-bit index, one entry per step of 1/64 in
log2, and its values are 7-bit unsigned, rounded to nearest. D[0] is 64,
D[481] is 1 and every entry from D[482] on is 0. Because D[511] is 0,
clamping the index at 511 changes no value. The magnitude ``|s|`` of a 12-bit
signed SINR is formed as a 12-bit unsigned value, so that ``|-2048|`` is 2048,
and the index is 511 whenever bits 11:9 of the magnitude are not all 0. C(s)
differs from 64 log2(1 + 2^(s/64)) by at most 0.4996 LSB over the whole SINR
range and lies between 0 and 2047 (11 bits unsigned).

=====  =====
s      C(s)
=====  =====
-2048  0
-512   0
0      64
511    511
512    512
2047   2047
=====  =====

The table is the module ``msel_rate_table`` in
``eco/rate/msel_rate_table.sv``, a combinational case over the index. It is
written by ``eco/rate/gen_rate_table.py``, which also checks the error bound
over every s and fails if it exceeds 0.5 LSB, and the generated file is
committed with its generator. The reference model computes the same table from
the formula, and its self-test compares it with the generated module entry by
entry.

Diversity rate
--------------

Diversity sends one stream over the two strongest eigenmodes and combines
them, so its rate is log2(1 + a + b) for the linear SINRs a and b of the two
streams. The factorization::

    log2(1 + a + b) = log2(1 + a) + log2(1 + b / (1 + a))

is exact, and in 1/64 units its second term is a lookup in the same table::

    r_1 = C(s_0) + D[idx(C(s_0) - s_1)]

Because C(s) is never below s and s_0 is never below s_1, C(s_0) - s_1 lies
between 0 and 4095 and needs no sign bit. The result differs from
64 log2(1 + 2^(s_0/64) + 2^(s_1/64)) by less than 1 LSB (at most 0.995 LSB
over every pair of SINRs), and r_0 <= r_1 <= r_2 holds for every pair. With an
absent s_1 the index is clamped and r_1 equals r_0.

Rate of each mode
-----------------

The sorted SINRs s_0 >= s_1 >= s_2 >= s_3 are those of section SINR and log2,
-2048 for an absent stream.

=====  =============  ==================================  ==========  ============
level  mode           rate r_L                            range       width
=====  =============  ==================================  ==========  ============
0      single stream  C(s_0)                              0 to 2047   11 bits
1      diversity      C(s_0) + D[idx(C(s_0) - s_1)]       0 to 2111   12 bits
2      two streams    C(s_0) + C(s_1)                     0 to 4094   12 bits
3      four streams   C(s_0) + C(s_1) + C(s_2) + C(s_3)   0 to 8188   13 bits
=====  =============  ==================================  ==========  ============

With the losses and the hysteresis added, the score of a level lies between
-4095 and 10235 and is formed exactly in 15 bits signed. Levels 1 and 2 take
part in the decision only when s_1 is present, and level 3 only when s_3 is
present. The rule is given in the interface specification, section Rate
decisions.

Pipeline
--------

The rate datapath fits into the existing states of ``msel_decide``, so the
FSM, its six cycles per decision and the single decision in
flight are the same under both policies.

========  ======================================  ========================================================
state     base function                           rate datapath
========  ======================================  ========================================================
IDLE      takes the SINR result and the decided   the four table indices idx(abs(s_i)) and
          flag                                    max(s_0, 0) - s_1 into registers, with the SINRs
READ      reads the stored mode of a decided      C(s_0) to C(s_3) into registers (four tables), and the
          subband                                 diversity index idx(C(s_0) - s_1)
WAIT      waits for the store                     ``D`` of the diversity index (one table), and r_1, r_2
                                                  and r_3 into registers
DECIDE    thresholds with hysteresis              scores, presence of s_1 and s_3, the best level, and the
                                                  choice between it and the threshold result by the enable
VOTE      vote counters                           as base
COMMIT    output register, store write            as base
========  ======================================  ========================================================

Each state holds at most one table lookup and the adds around it. The SINRs
arrive sorted, so no stage needs a maximum of two SINRs. C(s_0) - s_1 is
formed in READ as (max(s_0, 0) - s_1) + D[idx(abs(s_0))], from the IDLE
register and the first stream's table. r_0 is the READ register of C(s_0)
itself. DECIDE forms r_L - LOSS_L and r_L + (``HYST`` - LOSS_L) for every
level in parallel, where ``HYST`` - LOSS_L is a register loaded at every clock
edge beside the loss copies, and the condition that the subband is decided
with previous mode L only selects between the two. A level is present when its
SINR (s_1 for levels 1 and 2, s_3 for level 3) is not -2048. The best level is
found by the six pairwise comparisons of the four scores and a priority
encoder over them and the presence bits, rather than by a tree of two
comparison levels, to keep the DECIDE path short. A no-signal subband is given
mode 0 in DECIDE under either policy.

The enable and the four losses have far-end copies in ``msel_decide`` that
load at every clock edge, as the thresholds do, and the DECIDE state uses the
copies together with the hysteresis. A decision therefore uses the policy and
the losses of its DECIDE cycle. DECIDE ends two clock edges before the edge at
which the decision enters the output register, and a decision that waits in
COMMIT for the output register keeps the mode formed in DECIDE.

The READ and WAIT registers hold data only. They load at every clock edge
whatever the enable and have no reset, because DECIDE reads them only after
they have been loaded for its own decision, and with the enable at 0 their
contents reach no output.

Size
----

The synthesis of the whole rate revision, with the same settings as the base,
gives the following (``runs/rate_flow.rst``):

===========================  ==============  ==============  ========
figure                       base            rate            added
===========================  ==============  ==============  ========
cells, buffers included      58,447          61,996          3,549
logic cells                  56,155          59,762          3,607
flip-flops                   7,749           8,037           288
logic area (um2)             856,393         898,146         41,753
===========================  ==============  ==============  ========

That is about 6% of the base's logic cells. The layout takes the utilization
from 49.0% to 51.7% in the base outline, within the 54% that section
Floorplan allows for the rate revision, and nothing is added to reach 54%.
``msel_decide`` stays in the middle band beside ``msel_sinr``.

Build
-----

The RTL and testbench changes of the rate revision are patches in
``eco/rate/``. The build applies them to a copy of the frozen ``rtl/`` and
``tb/`` and adds ``eco/rate/msel_rate_table.sv`` to the copy's sources, so the
base sources never change. The copy is synthesized, placed and routed in the
base outline with the base's pin and macro placement, as described in section
Revisions.


Memories
========

All SRAMs are kit macros behind wrappers. ``A_DLY`` and ``B_DLY`` are tied to
1, as the datasheet requires, and the byte masks are all ones for functional
writes.

======================================  =====  ================  ==================================
macro                                   count  size (um)         use
======================================  =====  ================  ==================================
RM_IHPSG13_1P_64x64_c2_bm_bist          12     784.48 x 64.36    averaged covariances, 6 pairs
RM_IHPSG13_2P_256x32_c2_bm_bist         2      702.83 x 136.97   working stores, one per lane
RM_IHPSG13_1P_64x64_c2_bm_bist          1      784.48 x 64.36    SINR store
======================================  =====  ================  ==================================

The macro area is 13 x 50,489.1 + 2 x 96,266.6 = 848,892 um2.

Read data leaves a macro 5.04 to 5.57 ns after its clock at the slow corner
(the two-port macro is the slower), so every read port is registered next to
the macro pins with no logic in between. A read issued in cycle t is
available from that register in cycle t + 2. The macro inputs need up to
1.38 ns of hold at the slow corner and 0.64 ns at the fast corner, and up to
0.97 ns of setup (the enables), so every input path gets hold repair.

Signal pins are on Metal2 along one long edge, in bit order, with the control
and clock pins in the middle. The macros block Metal1 to Metal4, so only
Metal5, which runs horizontally, crosses them. A macro is therefore a wall for
north-south signals, and the floorplan keeps vertical channels for them.

While memory test runs, the wrappers force the functional enables low. The
compare against the March background sits in each wrapper, and only the fail
flags travel to the sequencer.


Clocks, resets and modes
========================

==========  ==========================================  =====================  ===========================
clock       source                                      period                 setup / hold uncertainty
==========  ==========================================  =====================  ===========================
clk         port ``clk``, from the modem's clock root   7.2727 ns (func),      0.22 / 0.05 ns
                                                        40 ns (shift)
axi_clk     ``clk`` through ``msel_clock_div``          14.5454 ns (func)      0.44 / 0.05 ns
==========  ==========================================  =====================  ===========================

``msel_clock_div`` is a clock gate (``sg13g2_slgcp_1``) that passes the
``clk`` pulse after each cycle in which ``axi_phase`` is high. The modem
drives ``axi_phase`` high in every other core cycle, so ``axi_clk`` is the
modem's AXI4-Lite clock at the boundary. Because ``axi_clk`` is a gated branch
of the same tree, core and AXI registers form one timing domain, and every
path between them is a single core cycle. The gate's test enable is
``scan_en``, so in shift every flop sees each ``clk`` pulse and ``axi_clk`` is
not defined.

Each reset has its own ``msel_reset_sync`` (``rst_n`` on ``clk``,
``s_axi_aresetn`` on ``axi_clk``) with two outputs.

* ``arst_n`` asserts asynchronously with the pin and releases after two clock
  edges. It clears the port handshake flops and all flops whose outputs stay
  inside their own reset domain.
* ``srst_n`` passes assertion and release through two flops. It is a
  synchronous reset for every flop that the other reset domain reads, that is
  the core status and counters read by the AXI side and the configuration
  registers read by the core. Those paths are therefore timed, and the
  defaults land on one clock edge in every far-end copy.

In ``test_mode`` both outputs follow the pin. What each reset does alone and
the minimum lengths are given in the interface specification, section Resets.

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1, ``clk`` at 25 MHz).


Scan and memory test
====================

Flip-flops become ``sg13g2_sdfrbp`` cells after the floorplan. Eight chains,
balanced by length, are stitched by location after global placement, with
their ports at the south edge. Clock gates are ``sg13g2_slgcp_1`` with their
test enable on ``scan_en``. A shift simulation through every chain checks the
stitching. Memory contents are not preserved across scan.

``msel_bist`` runs a March C- test at speed on every word of all 15 macros,
both ports of the two-port macros included. Memory test is a mode change. When
it starts, ``est_ready`` goes low and no new decision is offered, the
covariance update and the scheduler stop issuing macro accesses and discard
work in flight, and the lanes, ``msel_sinr`` and ``msel_decide`` flush. Every
functional and BIST enable of a macro is low for two cycles on each side of
each change of its BIST enable, where the datasheet requires one. The March
runs first on the 13 single-port macros in parallel, then on port A and then
port B of both working stores. March C- takes 10 operations a word, so the
passes take 640 and twice 2,560 cycles. With entry and exit the sequencer
raises ``bist_done`` at the 5,778th ``clk`` edge after the edge that first
samples ``bist_start`` high, for every lane count, within the interface's
bound of 20,000. At the end every
valid, updated and decided flag is cleared, the dither registers return to
their seeds, the vote counters clear and the ingest waits for a row-0 beat, so
the datapath restarts as after a core reset with the configuration kept. What
the ports show is given in the interface specification, section Memory test.


Floorplan
=========

Outline
-------

The outline follows from the standard-cell area S after scan insertion, clock
tree and hold repair. Utilization is S over the core area less the macro area,
50% for the base revision. The trial synthesis with one lane
(``runs/trial_synthesis.rst``) gives a logic area of 844,000 um2. Scan flops
add about 111,000 um2, and the clock tree and the hold repair at the macro
inputs are allowed 15%, so S is 1.10 mm2 and the core needs
1.10 / 0.5 + 0.85 = 3.05 mm2. The width is set by the two columns of
covariance macros with their gap and strips, at least 2 x 784.48 + 120 +
2 x 100 = 1,889 um, and is taken as 1,900 um (1,900.3 um on the site grid).
The height follows from the area. With the RTL as frozen, the floorplan script
derives a core of 1,900.32 x 1,617.84 um (3.07 mm2, aspect 1.17, within the
limit of 1.5), and that outline is now fixed for both revisions::

    (1,900.32 x 1,617.84 - 848,892) x 0.50 = 1,112,800 um2 of standard cells
    (1,900.32 x 1,617.84 - 848,892) x 0.54 = 1,201,800 um2 for the rate revision

The plan's estimate of 31,000 cells would have given a core of about
1,900 x 1,275 um. The die adds a margin of 21 sites (10.08 um) at the west and
east edges and of 3 rows (11.34 um) at the south and north edges for the pins,
so the die is 1,920.48 x 1,640.52 um. The floorplan script still derives the
core from the synthesized netlist and reports it beside the fixed outline, so
a later netlist shows how far it moved from the frozen area.

Macro placement
---------------

.. code-block:: text

    north  +-----------------------------------------------------------+
           | WS store 0 (R0, pins down)  AXI  WS store 1 (R0, pins down) |
           |  eigen engine          msel_regs        eigen engine        |
           | ingest, cov, CMACs        lane           SINR, decision     |
    west   |                                       SINR store (MX)      |  east
           | Gram bank 0 pair                      residual bank 3 pair |
           | Gram bank 1 pair                      residual bank 4 pair |
           | Gram bank 2 pair        msel_bist     residual bank 5 pair |
    south  +-- clk ------------------ scan, bist ------------------------+

The twelve covariance macros stand in two columns of three face-to-face pairs
at the south, banks 0 and 3 at the top of their columns, nearest the middle
band. The lower macro of a pair is flipped (MX) with its pins up, the upper
macro is unflipped (R0) with its pins down, and the pair's ``msel_cov_bank``
fills the channel between them. Pairs sit back to back. The SINR store sits
back to back on top of the east column, flipped with its pins up, facing the
SINR and decision logic. The working-store macros stand in the north corners
of the core, unflipped with their pins down, above the lane logic that they
serve (slots 0 and 1 in store 0, slots 2 and 3 in store 1).

Orientations are R0 and MX only, and every macro sits on the row and site
grid. Rows keep 10 um from the pinless ends of every macro and 4 um from its
long edges, and a 10 um blockage covers the pinless top edge of the west
column.

Lower-left corners in core coordinates, for the core height H of 1,617.84 um:

===================  ======  ========  ========  =============
macro                orient  x (um)    y (um)    top (um)
===================  ======  ========  ========  =============
bank 2 lower         MX      105.60    0.00      64.36
bank 2 upper         R0      105.60    162.54    226.90
bank 1 lower         MX      105.60    238.14    302.50
bank 1 upper         R0      105.60    400.68    465.04
bank 0 lower         MX      105.60    476.28    540.64
bank 0 upper         R0      105.60    638.82    703.18
banks 5, 4, 3        as 2-0  1010.40   as 2-0    as 2-0
SINR store           MX      1010.40   714.42    778.78
working store 0      R0      0.00      H-136.97  H
working store 1      R0      1197.17   H-136.97  H
===================  ======  ========  ========  =============

The resulting channels and margins are:

==================================  ==========  ===============================================
space                               size (um)   use
==================================  ==========  ===============================================
pair channel                        98.2        bank logic, 23 rows, 784 um long
between pairs                       11.2        no rows
gap between the columns             120.3       vertical signals to the banks, clock to the
                                                macro pins, ``msel_bist``, scan and BIST pins
west and east strips                105.6       vertical signals, clock trunk in the west (east
                                                105.4)
middle band over the Gram column    about 768   ingest, CMACs, lane
middle band over the SINR store     about 702   SINR, decision
gap between the working stores      494         ``msel_regs`` and the AXI4-Lite pins
==================================  ==========  ===============================================

The bank logic (pin registers for 128 bits each way, one time-shared fold unit,
the BIST compare, the dither source and the load register) was estimated at
about 30,000 um2; the synthesized netlist gives 2,000 to 2,100 cells and
42,500 to 44,000 um2 a bank with scan. The placement keeps each bank's cells in
a region over its channel that reaches from the core edge to the middle of the
gap (``flow/bank_regions.tcl``), 80,700 um2 of rows filled to 53 to 55%, and no
other logic enters it. The first floorplan's channel of 75 um (17 rows) could
have held such a bank only at 83%: the placer spread up to 40% of banks 0 and 3
over the middle band, their macro buses crossed the macro rows through the
channel mouths, and the global route overflowed there
(``runs/route_overflow.rst``). The channel is therefore 95 um before snapping
to the rows (98.2 um placed, 22 rows), and offers about 230 tracks on each of
Metal3 and Metal5 along the pin edges. The gap carries the load values of all
six banks (6 x 24 bits) and the CMAC lanes, and is 120 um wide for them; with
80 um or 100 um the global route still overflowed at its top. Only the CMAC
results and control, about 100 bits a bank, travel from the middle band to the
channels. No read-modify-write bus of the full pair width crosses the die.

On the base layout the middle band over the SINR store and the Gram column
(1,900 x 702 um between the top of the SINR store and the feet of the working
stores) is filled to 50%, but unevenly. Its 100 um bins stand at 0.55 to 0.70
between the working stores' feet and the column tops, and at under 0.35 in the
corners under and beside the outer ends of the working stores and in the east
strip. The SINR and decision cells sit over the SINR store, 10 to 460 um above
it, where the rows are at 0.555 and take only 32,000 um2 more at the placement
density of 0.65. The rate revision's first layout (``runs/rate_flow.rst``)
adds about 61,000 um2 of cells, scan and repair included, for 51.7%
utilization, so its logic spreads from there into the northeast corner and the
east strip, which offer 65,000 um2 at 0.65 with under 8% of any routing layer
in use. The global route uses 15 to 22% of each layer in the band, and at most
72% (Metal5) in a 100 um bin, at the foot of working store 1
(``runs/middle_band.rst``).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 10 45 15

   * - pins
     - count
     - position
     - layer
   * - ``clk``, ``rst_n``, ``axi_phase``
     - 3
     - south edge, 20 to 60 um from the southwest corner, in this order
     - Metal2
   * - ``est_``
     - 107
     - west edge, along the middle band
     - Metal3
   * - ``dec_``
     - 24
     - east edge, along the middle band
     - Metal3
   * - ``s_axi_``
     - 113
     - north edge, between the working stores, 10 um clear of each
     - Metal2
   * - ``scan_``, ``test_mode``, ``bist_``
     - 21
     - south edge, in the column gap
     - Metal2

The 113 AXI4-Lite pins in 474 um stand at a pitch of about 4 um, and the 107
estimator pins along the middle band at about 7.5 um. Pin positions are the
same in both revisions.


Clock tree
==========

The ``clk`` pin is at the southwest corner, while most flops and every macro
sit far from it. The trunk from the pin is therefore placed by script, on
Metal4 and Metal5 with a non-default rule (double width and spacing) and a
strong buffer every 250 um, up the west strip and east along the middle band
to a tap near the centre of the sinks, about 2.0 mm with the one-lane outline.
The tree builder takes over below the tap and reaches about 1.4 mm further,
down the column gap and through the channel ends to the covariance macros, and
north to the working stores. Each macro clock pin joins the nearest register
leaf, so that it is clocked with the registers rather than by a tree of its
own. The AXI clock gate hangs on the clock path where its registers meet the
common latency, which is the end of the trunk in the trials, so the AXI branch
shares the trunk.

With repeated Metal4 and Metal5 wire at about 0.6 to 0.8 ns/mm at the slow
corner and three leaf levels, the insertion delay is estimated at 2.3 to
3.0 ns against the limit of 3.0 ns, so the trunk buffering must keep to the
fast end of that range. The plan's outline of 1,275 um height gave 2.2 to
2.7 ns. The skew limit is 0.6 ns over all flops and macro clock pins at every
corner. Flops in the lowest west channel, close to the pin, are delayed to the
common latency rather than served early. The project's clock script measures
insertion delay and skew over every flop and every macro clock pin at each
corner, because the sign-off figures count only the level's registers.

Both modes limit the slew on clock paths to 0.15 ns
(``set_max_transition -clock_path``), and the hand-off SDC carries that limit
to the modem's top as the block's clock slew. The value is sign-off's bar on
clock-pin slew at the typical corner. Because the limit holds at every corner,
the tree is built to it at the slow corner, where edges are about 1.4 times
slower than at the typical one. It binds every pin of the tree, which takes in
the clock port, the inputs and outputs of the tree's buffers, the AXI clock
gate and the register and macro clock pins, whereas sign-off's figure counts
the register clock pins alone.

Release 1.0 did not meet the limit. Its tree builder aimed at 0.2 ns at the
registers and left the root net below the tap about 700 um long to each
level-three buffer, so those inputs read 0.233 ns at the slow corner and
0.167 ns at the typical one, while sign-off read 0.088 ns at the registers.
The builder now aims at 0.1 ns, and the clock script then holds every clock
net to 0.11 ns at the slow corner by placement estimate. A driver is sized up
where a larger buffer exists. Below a driver that is already the largest
buffer, the far buffers of the tree are moved halfway towards it, so that no
branch gains a stage, and only registers, macros and the clock gate get a
repeater. The 0.04 ns between the aim and the limit cover the routed wires,
which read up to 0.02 ns slower than the estimate where a net passes round a
macro. The cells changed in this way are kept as they are by the routed
retune of the tree. After the clock buffers are spread over the supply stacks
(section Power grid), the drivers of the nets that the moves lengthened are
sized up once more, to 0.09 ns by estimate, since one small driver's net read
0.156 ns at the slow corner once routed where its estimate was under 0.11 ns.

The rate revision's tree is held to 0.140 ns at the slow corner in both
modes, 0.01 ns inside the limit. The routed retune evens out the skew in
rounds that judge slew at the register pins only. In release 1.1 these rounds
sized the drivers of upper branch nets (``clkbuf_8_*__f``) down from
``sg13g2_buf_4`` to ``sg13g2_buf_2``, and the inputs of the leaf buffers below
them read up to 0.149 ns at the slow corner. In the rate revision every clock
driver that drives clock buffers (288 drivers) therefore keeps its size
through the retune, and the rounds are judged by 0.125 ns
(``CLOCK_ROUTED_SLEW`` in ``flow/rate.mk``). The router's extraction has no
via resistance and nominal capacitance, so the timing ECO checks the routed
tree again on sign-off's parasitics of the slow corner. A clock buffer whose
input reads within 0.01 ns of the revision's target there moves to the nearest
branch net of the same level and gated branch that has fewer than eight loads,
and both nets are routed again. The base revision keeps the tree of its first
stepping, which is in silicon, with 0.150 ns (0.1499 ns) at the slow corner.

The clock script measures every layout on sign-off's parasitics of each
corner, reads the limit from each mode's constraints and fails where any pin
of the tree is over it at any corner. At the slow corner it takes the
revision's own target where that is lower (``CLOCK_SLEW_TARGET``, 0.140 ns for
the rate revision). The figures of each revision at each corner are given in
the integration notes, section Clocking.


Power grid
==========

==========  ==========  ==================================================================
layer       direction   use
==========  ==========  ==================================================================
Metal1      horizontal  cell rails along the rows, 0.44 um
Metal5      horizontal  straps over every macro, 2.0 um wide every 12 um
TopMetal1   vertical    straps across the whole block, 2.2 um wide, a VDD and a VSS strap
                        every 75.6 um, two more VDD straps in the column gap, one more VDD
                        strap in the west strip and one more VSS strap in the east strip
                        (the rate revision also one more VDD strap there), the block's
                        supply pins
==========  ==========  ==================================================================

The cell rails connect to the TopMetal1 straps through via stacks where they
cross, with five cuts on each of Via1 to Via4 and two TopVia1 cuts. The macros
have their supply pins on Metal4, VDD in the part next to the signal edge
(38.8 um deep on the single-port, 47.0 um on the two-port macro), VDDARRAY in
the far part and VSS over the whole height. The narrowest span is the
single-port macro's VDDARRAY, 18.9 um, so Metal5 straps every 12 um cross every
span of every macro with at least one strap of each net. The Metal5 straps
connect down to the macro pins and up to the TopMetal1 straps.

The rails in the gap between the covariance columns are about 100 um long and
cross a single VDD strap (x 968.68 um), the rails of the west strip a single
VDD strap (x 61.48 um) and those of the east strip a single VSS strap
(x 1,838.08 um), because the columns cut them. Clock buffers stand on all of
them. Each of these places gets more straps a quarter pitch from the single
one: VDD at x 949.78 and 987.58 um in the gap, VDD at x 80.38 um in the west
strip and VSS at x 1,819.18 um in the east strip. Above the columns' top
(y 714.52 um) they connect to every rail of their net. Below it they connect
only where the clock tree needs a stack, because the vertical tracks between
the columns are the busiest of the die. Metal5 has no straps over the logic,
since straps parallel to the rails do not relieve the stacks that feed them.

The rate revision's grid differs from the base in two places. Its logic
beside the east edge drew more current from the last VDD strap
(x 1,875.88 um) than the margin below allows, because the rails between that
strap and the core's east edge drain to it alone. The revision therefore gets
one more VDD strap a quarter pitch east of that one, at x 1,894.78 um, with a
stack on every rail it crosses (``PDN_EAST_VDD`` in ``flow/rate.mk``), which
makes 55 straps against the base's 54. With that strap in, the hold buffers
on the VDD rail at y 657.72 um in the column gap drew their current from the
gap strap's single stack on that rail (x 968.68 um), over the margin. That
rail gets a second stack on the west gap strap (x 949.78 um,
``CTS_GAP_STACKS``). The stack is added after the tree is built, so that
placement and tree are those of the grid without it. Stacks added to the grid
itself moved the placement and changed the tree, or made global routing
overflow at the top of the gap. The base revision keeps its grid, because its
first stepping is in silicon.

A clock buffer draws its load's current on every clock edge, and a
``sg13g2_buf_16`` on a long branch draws 40 to 55 uA. After the tree is built
(``flow/cts.tcl``), every clock buffer is counted by its size (45 uA for
``sg13g2_buf_16``, 25 for ``sg13g2_buf_8``, down to 3 for ``sg13g2_buf_1``)
and shared between the two stacks of each of its rails by distance. No stack
may take more than 35 uA of clock buffers, which leaves about 20 uA for the
logic under the margin below. A buffer of ``sg13g2_buf_8`` or larger, or one
that would go over, first gets a stack wherever an extra strap of its net
crosses its rail within 60 um. A buffer that is still over moves to the nearest
place within 60 um and six rows where both its rails have room.

The technology LEF gives the DC current limits: 1 mA/um on Metal1, 2 on
Metal2 to Metal5, 15 on TopMetal1, 0.4 on Via1 to Via4 and 1.4 on TopVia1. The
cut values carry no unit, so the grid is held to both readings, mA per cut and
mA/um2 of cut area. The area reading is the stricter one. A 0.19 um cut may
then carry 14.4 uA and a five-cut array 72.2 uA, against 2.0 mA when read per
cut. No via array,
rail segment or strap segment may carry more than 80% of its stricter limit.
The project's current check (``flow/check_current.py``, run by
``make check-current`` after the sign-off command) reads sign-off's IR
currents and fails above that.

==============================  ========  ========  ==========================
worst figure, release 1.0       VDD       VSS       limit, area reading
==============================  ========  ========  ==========================
via stack, base                 78.2 uA   60.3 uA   72.2 uA
via stack, rate revision        143.6 uA  62.9 uA   72.2 uA
Metal1 rail segment, base       71.0 uA   52.8 uA   440 uA
Metal1 rail segment, rate       135.3 uA  48.6 uA   440 uA
==============================  ========  ========  ==========================

These figures are those of release 1.0's sign-off. Release 1.1 spread the
clock buffers over the stacks and added the extra straps:

==============================  ===============  ===============  ===============
worst figure                    base,            rate,            rate,
                                release 1.1      release 1.1      release 1.3
==============================  ===============  ===============  ===============
via stack, VDD                  48.8 uA (67.6%)  60.0 uA (83.1%)  55.5 uA (76.8%)
via stack, VSS                  48.7 uA (67.4%)  46.7 uA (64.7%)  47.8 uA (66.3%)
via stack, per-cut reading      2.4%             3.0%             2.8%
Metal1 rail segment, VDD        49.9 uA          57.3 uA          54.6 uA
Metal1 rail segment, VSS        46.6 uA          54.6 uA          53.5 uA
==============================  ===============  ===============  ===============

Shares in parentheses are of the area reading (72.2 uA), and the per-cut row
gives the larger of VDD and VSS. The release 1.1 figures are those of
``runs/release_1_1.rst`` and hold for release 1.2 too, whose first steppings
keep those layouts. The release 1.3 figures are those of the rebuilt rate
layout (``runs/release_1_3.rst``), and the base keeps release 1.1's. In
release 1.1 the rate revision's worst stack was the east strip's last VDD
strap (1,875.88, 257.04 um), and it missed the 80% margin. On the rebuilt
layout that stack carries 33.3 uA (46.1%) and the new strap's stack on the
same rail 25.7 uA (35.5%). The two gap stacks on the rail at y 657.72 um
carry 27.4 uA (x 968.68 um) and 29.9 uA (x 949.78 um), 37.9% and 41.4%. The
worst stacks are now at (741.88, 574.56 um) for VDD and (704.08, 631.26 um)
for VSS.

TopMetal2 is left to the modem. The static drop limit is 3% of the supply per
rail (36 mV at 1.2 V) at the typical corner, with the workload's activity. The
drop is computed with feed points where the modem's TopMetal2 grid crosses the
TopMetal1 straps, at the pitch stated in the integration notes, and not over
the whole length of the straps. Signals stay on Metal1 to Metal5.


Timing budget
=============

The slow corner (1.08 V, 125 C) sets setup, and hold is checked at the slow
and fast corners, both with 5% OCV and extracted parasitics. Port budgets count
from the mean clock arrival at the registers, with minimum input and output
delays of 0. Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF.
The estimator and decision interfaces are registered at the pins on both
sides, and the ready outputs take their interface's budget.

========================================  ================================  ============================================
path                                      time inside the block             plan
========================================  ================================  ============================================
``est_`` inputs to pin registers          7.27 - 3.3 - 0.22 = 3.75 ns       registers within reach of the west pins
``est_ready`` to the pin                  7.27 - 3.3 - 0.22 = 3.75 ns       registered output
``dec_`` outputs                          7.27 - 2.9 - 0.22 = 4.15 ns       registered outputs
``dec_ready`` to the output register      7.27 - 2.9 - 0.22 = 4.15 ns       one enable for the 23 output flops
``s_axi_`` inputs                         14.55 - 6.5 - 0.44 = 7.61 ns      ``msel_regs`` next to the pins
``s_axi_`` outputs                        14.55 - 5.8 - 0.44 = 8.31 ns      registered outputs
``axi_phase`` to the clock gate           3.75 ns less the gate's early     gate at the end of the trunk, about 1.7 mm from
                                          clock (about 1 ns)                the pin at about 0.7 ns/mm
``bist_start`` / ``bist_done``,           3.75 / 4.15 ns                    registered
``bist_fail``
scan ports in shift                       40 - 10 - 10 = 20 ns              chain ends next to the south pins
``rst_n``, ``s_axi_aresetn`` to the       7.27 ns, no clock relation        bounded delay, asynchronous assertion
clear pins and first synchronizer flops
SRAM read to pin register                 7.27 - 0.22 - 1.05 x 5.57         register next to the pins, no logic
                                          = 1.20 ns for wire and setup
SRAM inputs                               setup up to 0.97 ns, hold up to   hold repair, about 1.4 ns of delay on every
                                          1.38 ns (slow), 0.64 ns (fast)    input
CORDIC stage                              7.05 ns                           two micro-rotations, two 20-bit add/subtract
                                                                            in series with their sign decision
CMAC                                      2 x 7.05 ns                       12x12 complex product in two stages
log2                                      2 x 7.05 ns                       leading one and shift, then table and add
direction-bit fan-out                     7.05 ns per stage                 registered copies next to the rotation units
configuration to the units                one core cycle                    registered at the far end
core to AXI and back                      one core cycle                    one timing domain
========================================  ================================  ============================================

That the CORDIC, CMAC and log2 stages fit their budgets is an estimate from
their adder depth until placed timing confirms it. Placed timing at the slow corner, with
scan flops, clock gates, OCV and uncertainty, must come within 5% of the period
(a worst slack of -0.36 ns or better) before the RTL is frozen.

Limiting paths
--------------

The clock is limited by single-cycle arithmetic of 22 to 38 logic levels,
which takes 4.6 to 5.3 ns of cell delay even at pin loads, and by the wire
that the floorplan adds to it. In the release 1.0 build (commit 75c9082) the
worst register paths of the base revision meet 7.2727 ns at the slow corner
with 0.15 to 0.35 ns to spare, less than 5% of the period.

The worst setup path of each mode at the slow corner and the worst hold path
of each mode at the fast corner are recorded for each revision in
``runs/paths_msel.rst`` and ``runs/paths_msel-rate.rst``. One command writes
both from the sign-off folders of a build, with the release and commit named
in place of RELEASE and COMMIT::

   python3 flow/path_excerpts.py --source "RELEASE, commit COMMIT" \
      --run base build/msel/eco/signoff-full runs/paths_msel.rst \
      --run rate build/msel-rate/eco/signoff-full runs/paths_msel-rate.rst

The router's timing of the routed base layout (``5_3_route_timing.rpt`` and
``6_final_timing.rpt``, before the ECO) puts three paths first: the fold of
covariance bank 4, the read data of the working stores into the lane, and the
lane's phase counter into its scale units. The table gives their routed slack
and their slack on the ECO layout at sign-off, together with the path that is
first at sign-off. The sign-off figures come from a timing run on the ECO
database and slow-corner parasitics of the release 1.0 sign-off, which gives
its worst slack of 0.146 ns exactly, and from the same run without the
parasitics. The wire share is the delay that the extracted wires add to the
data path, and the distance is the Manhattan distance between the launching
and capturing registers.

===============================  =======  ========  ======  =========  ========  =============  =========
path (base revision)             routed   sign-off  logic   repeaters  distance  wire share     set by
                                 slack    slack     levels
===============================  =======  ========  ======  =========  ========  =============  =========
bank 4 fold, ``k`` to ``word``   0.303    0.253     36      3          262 um    1.30 ns (20%)  RTL
store 1 to ``rotate_k2_imag.x``  0.330    0.249     38      9          919 um    1.09 ns (17%)  floorplan
store 0 to ``rotate_k1_real.x``  0.341    0.218     37      5          1,126 um  1.41 ns (22%)  floorplan
lane ``tick`` to ``scale[2]``    0.339    0.212     22      14         611 um    1.75 ns (27%)  RTL
``bist_sp`` to bank 2 fail flag  > 0.343  0.146     6       18         1,331 um  2.67 ns (40%)  floorplan
===============================  =======  ========  ======  =========  ========  =============  =========

The fold path of covariance bank 4 is set by the RTL. The fold unit shifts
the registered difference right by ``k`` and adds it to the registered
average, and the 24-bit sum is written into its field of the 128-bit write
register ``word`` in the same cycle. Synthesis lets the carry ripple along
most of the 24 bits after the shift, so the path has 36 logic levels and
5.08 ns of cell delay at pin loads. Both registers lie in the bank's channel,
262 um apart, and the wire it has comes from the write register's bits being
spread along the macro pins. A register after the shifter, or a faster
adder, would remove it, and no floorplan change would.

The path from the working stores into the lane is set by the floorplan. The
read data leaves the pin register at the store and enters the element rotation
of the lane, where two CORDIC micro-rotations follow each other in one cycle
(the CORDIC stage above). The stores stand at the north corners and the one
lane in the middle band, so every read crosses 0.9 to 1.1 mm of the die. At
pin loads the path would have 1.3 to 1.6 ns to spare, so the logic depth alone
fits and the macro pin positions take the margin.

The lane's phase path is set by the RTL. Bit 1 of the lane's 5-bit ``tick``
counter selects which rotation results enter the four ``kinv`` scale units
(element rotations of k1, of k2, or the replay), and the select is followed
in the same cycle by the six-level carry-save tree and the carry of the low
16 bits. One counter bit fans out over the whole lane. Its buffer tree and
decode take 1.64 ns before the select, and a single ``sg13g2_a21oi_1`` then
drives 60 fF in 0.65 ns. A copy of the select registered a cycle earlier at
each scale unit would remove both.

After the ECO the first path of both revisions is the memory-test compare from
``bist.bist_sp`` into the fail flag of a single-port macro pair in the south
(bank 2 in the base revision at 0.146 ns, bank 1 in the rate revision at
0.118 ns). It has only six logic levels, but it runs 1.3 mm from the memory
test unit in the middle band to the bank, through 16 buffers and inverters and
two delay cells of 0.98 ns that the hold repair placed near its start. The
floorplan and the hold repair set it. It is timed as an ordinary single-cycle
path, although it toggles only during memory test.


Spare cells
===========

Both revisions carry 828 spare cells, 1.5% of the base revision's 56,155
logic cells, so that a functional change after tapeout needs new metal and via
masks only. They stand in 44 clusters of 18 or 24 cells over the logic of the
units and next to the port groups. Their positions follow from the core and the
macros alone, which both revisions share, so both hold the same spares at the
same places and one list serves both.

Mix
---

A cluster holds what a small fix in its unit needs: inverters, two-input NAND
and NOR gates, AND-OR and OR-AND gates for set and clear terms, a multiplexer
for a hold or read path, a buffer, an XOR gate and flops with reset. Cells
have the lowest drive, because a metal change cannot resize a cell, and a
fix that needs drive takes the buffer. The clusters of the decision unit and
the register unit hold one more inverter, multiplexer, XOR gate and flop, and
an XNOR gate.

===========  ==================  ========  =====================
type         cell                standard  decision and register
===========  ==================  ========  =====================
``inv``      ``sg13g2_inv_1``    2         3
``nand2``    ``sg13g2_nand2_1``  2         2
``nor2``     ``sg13g2_nor2_1``   2         2
``aoi21``    ``sg13g2_a21oi_1``  1         1
``oai21``    ``sg13g2_o21ai_1``  1         1
``aoi22``    ``sg13g2_a22oi_1``  1         1
``mux2``     ``sg13g2_mux2_1``   1         2
``buf``      ``sg13g2_buf_2``    1         1
``xor2``     ``sg13g2_xor2_1``   1         2
``xnor2``    ``sg13g2_xnor2_1``  0         1
``flop``     ``sg13g2_dfrbp_1``  2         3
``tiehi``    ``sg13g2_tiehi``    1         1
``tielo``    ``sg13g2_tielo``    3         4
cells                            18        24
===========  ==================  ========  =====================

The larger mix is sized for the link-mode flag, ``STATUS`` bit 20 (section
Link-mode flag stepping), which is set when the link mode changes and cleared
by a read of ``STATUS``. The change takes two flops for the previous mode, two
XOR gates, a NOR gate and an inverter to detect a change, a flop with an
AND-OR gate and an inverter for the flag, and an AND-OR gate and an inverter
in front of the read data register of bit 20. That is three flops and about
ten gates, while the six clusters of the two units hold 18 flops, 18 XOR and
XNOR gates, 18 AND-OR and OR-AND gates, 12 multiplexers and 18 inverters. The
change as mapped takes more gates than this sketch, because the read data of
bit 20 is rebuilt from the terms of the other registers that the layout has
(section Link-mode flag stepping).

Placement
---------

``flow/spares.tcl`` places the clusters as the first step of placement, before
global placement, with the status FIXED. The placer, the legalizer, the
repairs, the clock tree, the timing ECO and fill work around them and never
move them. A cluster takes the four rows nearest its centre, each searched
outwards for a free span, and covers about 17 to 27 um by 11 um. The places
depend on the core, the rows, the macros and the placement blockages only, so
a change of the power grid leaves them where they are.

The middle band is the core width between the top of the SINR store and the
feet of the working stores. Its clusters stand at fixed fractions of the band,
where the base layout holds each unit's registers. Each pair channel holds
three clusters at 30%, 60% and 90% of the column width counted from the column
gap, in its middle rows and clear of the macro pins on both sides. The mouths
of the gap carry the buses of all six banks and are the most crowded spot of
the layout, so no cluster stands near them.

=============  ==================================================  ========  =====
region         over                                                clusters  cells
=============  ==================================================  ========  =====
``lane``       rotation lane                                       6         108
``eig``        eigen engine outside the lane                       2         36
``sinr``       SINR unit                                           3         54
``decide``     decision unit                                       3         72
``regs``       register unit                                       3         72
``cov``        covariance update in the middle band (CMACs)        2         36
``ingest``     ingest, west end of the band                        2         36
``est``        ``est_`` pins, west edge                            1         18
``dec``        ``dec_`` pins, east edge                            1         18
``axi``        ``s_axi_`` pins, north edge between the stores      2         36
``south``      scan, BIST and test pins, column gap                1         18
``bank0`` to   logic of each covariance bank, in its pair channel  3 each    54 each
``bank5``
total                                                              44        828
=============  ==================================================  ========  =====

The spares take 11,450 um2, 0.5% of the core less the macros.

Ties and clocking
-----------------

Every input of a spare is tied by a tie cell of its own cluster. Flop data
pins are tied low and flop reset pins high, and the other inputs go to
whichever tie cell has room, at most eight loads a tie cell (the kit's fanout
limit). Outputs are open. Every spare but the flops, and every tie net, is
marked dont_touch in the database, so that no repair buffers, resizes or
removes them. The flops stay unmarked, because the tree builder cannot connect
the clock pin of a dont_touch flop. No repair can swap them either, since
``sg13g2_dfrbp_1`` and ``sg13g2_dfrbp_2`` are on the repairs' dont-use list.

Spare flops are plain flops, not scan flops, so scan stitching leaves them
out and they are in no chain. Their clock pins are on ``clk`` from placement
on, and the tree builder balances all 94 of them as ordinary sinks of the core
clock, none of them behind the AXI clock gate. A change that needs a flop on
the AXI clock moves its clock pin by metal to a nearby leaf net of the gated
branch.

Names and list
--------------

A spare is named ``spare_<region>_<cluster>_<type>_<n>`` (for example
``spare_regs_1_xor2_0``), with the region and type words of the tables above
and the cluster counted from 0 within its region. A tie net has the name of
its tie cell with ``_net`` appended.

``doc/spare_cells.csv`` lists every spare with its instance name, cell, type,
centre in die coordinates (um), region and cluster. ``flow/spare_list.py``
writes it from a layout's DEF (``make spare-list``, before the sign-off
command), and writes it only while every spare is still fixed and of its own
cell, each input is on a tie cell of its cluster (a flop's clock pin on the
clock), and each output is open. Sign-off compares the list built from each
revision's layout with the committed one, so a spare that any step moved,
resized or buffered fails the sign-off.

Metal-only change
-----------------

A change is made on the signed-off routed database by ``flow/linkflag_eco.py``
and ``flow/linkflag_edit.tcl``, then routed by ``flow/linkflag_route.tcl``:

1. The changed RTL is synthesized as the base is. Its netlist is compared with
   the layout's netlist by simulation, registers paired by name and scan held
   off. New registers, registers whose next state differs and registers that
   read a new one are the points of the change. Besides uniform patterns, the
   simulation uses patterns in which each input bus is zero in about a quarter
   of the cases, since a register read decodes the whole address and uniform
   patterns almost never read address 0x000.
2. The cone of each point in the new netlist is cut at nets that the layout
   already has. A net of the layout stands in for a net of the cone only when
   both are proved equal (or complementary) over their cones, by SAT or over
   every value of a support of at most 20 inputs, and when it drives at most
   seven loads. What is left is mapped by ABC onto the spare types alone. A
   layout net that the mapped cells would load past the kit's fanout limit of
   eight is left out, and the cones are cut again without it.
3. Each mapped cell and each new register takes the nearest free spare of its
   type, nearest to the nets that it joins. Its inputs leave the tie nets, a
   constant input stays on or moves to a tie net of the right value, and a
   flop's clock pin moves to the nearest leaf net of its clock that has room
   for another sink. The flops of ``STATUS`` bit 20 are reset synchronously,
   so their reset pins stay tied high. Spares keep their names, and the list
   written again marks the used ones.
4. A touched net keeps every wire that still serves one of its pins. At a pin
   that left the net, the Metal1 and Via1 shapes on it and the Metal2 above it
   are taken out, and so are the wires below Via3 that then lead to no pin.
   A wire from Via3 up that no longer reaches a pin stays as a stub, so that
   no upper mask changes. Only the new branches and the new nets are routed,
   on Metal1 to Metal3. In a scratch session every other net is held as a
   special net with exactly its own shapes, each routed net's kept wires are
   held as its own, and the new wires are then added to the start DEF. The
   result is compared with the start line by line outside the changed nets,
   and checked for opens, shorts and dead ends, which may stand only on a
   recorded stub. A change that does not route clean on Metal1 to Metal3 is
   routed again with one more layer, and the log names the nets of each
   violation. A spare whose pin the router cannot reach among the held wires
   is left out, and the change is made again on the next nearest spares.
5. The changed layout then passes the whole sign-off, whose equivalence check
   proves it against the synthesized changed RTL.

If the free spares cannot build the change, step 3 stops and names the
missing type. No cell is added in that case.


Link-mode flag stepping
=======================

The link-mode flag stepping adds ``STATUS`` bit 20, which is set when the link
mode in ``STATUS`` bits 17:16 changes and cleared by a read of ``STATUS``, so
that software learns of a change of the vote without polling ``VOTE``. What a
read returns, at each reset, at memory test and while a decision is offered,
is given in the interface specification, section Link mode changed. The flag
is the same in both revisions and does not depend on ``RATE_CTRL``, so with
the enable at 0 the rate revision still behaves exactly as the base.

Logic
-----

``msel_regs`` keeps two registers on ``axi_clk``, the clock of the read that
clears the flag: ``link_seen``, the link mode taken at the ``axi_clk`` edge
before, and the flag ``link_changed``. At every ``axi_clk`` edge::

    srst_n = 0:   link_seen    = 0
                  link_changed = 0
    otherwise:    link_seen    = link_mode
                  link_changed = (link_mode != link_seen)
                                 or (link_changed and not status_read)

    STATUS[20]  = srst_n and (link_changed or link_mode != link_seen)

``status_read`` is a read of ``STATUS`` (address 0x004) accepted at that edge.
Bit 20 is sampled into the read data register like every other bit of
``STATUS``, so a read at the edge that first sees a new link mode already
returns 1. ``srst_n`` is the core reset's synchronous output, which resets the
other status bits. Bit 20 reads 0 in every read accepted while it is low, and
the fall of the link mode to 0 under the reset never sets the flag. The AXI
reset does not reach the flag. Because ``axi_clk`` is a gated branch of the
``clk`` tree, the paths from ``link_mode`` and ``srst_n`` into the two
registers are single-cycle paths and need no synchronizer.

The link mode changes only when a decision enters the output register, at the
end of memory test and under a core reset. A decision passes IDLE, READ, WAIT,
DECIDE, VOTE and COMMIT in ``msel_decide``, so two decisions change it at
least six ``clk`` cycles apart, and every change is seen at an ``axi_clk``
edge.

``ID_VALUE`` in ``msel_regs`` becomes 0x4D530101, so the stepping field reads
0x01. Of an ``ID`` read only bit 0 changes, so the metal-only change also
rebuilds the logic in front of bit 0 of the read data register, with its
decode of address 0x000.

Build
-----

The stepping is made by metal only on the first-stepping layout of each
revision: release 1.1's layout for the base, which is in silicon, and for the
rate revision the layout rebuilt in release 1.3 with its added strap and stack
(section Power grid). The RTL change is a patch in ``eco/linkflag/`` that the
build applies to a copy of the first stepping's sources, after the rate
patches in the rate revision, so that those sources stay as they are. The
logic that differs is mapped onto the nearest free spare cells (section Spare
cells) and wired as in section Metal-only change. No cell is added, moved,
resized or removed, fill included, and only the new branches and new nets are
routed, on Metal1 to Metal3 with Via1 and Via2. Each changed layout is judged
by its own sign-off configuration, ``msel-linkflag`` for the base and
``msel-rate-linkflag`` for the rate revision, with the same limits as the
first stepping and a frozen table that starts from the first-stepping layout
and keeps its base layers, pins, pin order and outline. Its ``layers`` entry
names the layers that sign-off compares with the start: every layer from Via3
up (Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2), so
that the stepping changes five masks at most.

Sign-off's equivalence check proves each patched layout against the
synthesized changed RTL. The spares used by type, the masks changed, the wire
and vias added and removed per layer, the nets touched and the slack of every
mode and corner before and after are recorded in ``runs/release_1_3.rst``.
``doc/spare_cells_linkflag.csv`` and ``doc/spare_cells_rate_linkflag.csv``
list the spares of each stepping with the used ones marked, and sign-off
compares them with the layouts.


Compact derivative
==================

The compact derivative is the block in a smaller outline, for a modem that has
no room for the first one. It holds both revisions, each with the function of
its link-mode flag stepping (``STATUS`` bit 20, ``ID`` 0x4D530101), so the
testbench of that stepping runs on it unchanged. It keeps the 15 macros, the
pin sides and the pin order, and its die is at most 2.70 mm2 with an aspect of
at most 1.5, the same rectangle for both revisions. The first outline and its
four configurations stay as they are.

Its one change to the logic is the source of ``ID``\ [7:0], which eight
metal-programmable constant cells drive (section Stepping cells), so that a
later stepping of the derivative changes the field on Metal2 and Via1 alone.

Outline
-------

The outline is derived from the standard-cell areas measured on the first
outline's layouts, scan, clock tree, repair and spares included. They are the
figure ``cell_area_um2`` of release 1.3's ``make signoff``
(``runs/signoff.csv``, ``runs/release_1_3.rst``), 1,108,580 um2 for the base
revision and 1,159,390 um2 for the rate revision. The derivative adds sixteen
tie cells to these, which is negligible.

The macros set the width. The two covariance columns of 784.48 um, the gap of
120 um and two strips of at least 100 um need 1,889 um, as in the first
outline, and the two working stores side by side with their channel need
2 x 702.83 + 40.32 = 1,446 um, so the core keeps the first outline's width of
1,900.32 um. The height follows from the die ceiling of 2,700,000 um2. With the
first outline's margins of 21 sites (10.08 um) at the west and east edges and
3 rows (11.34 um) at the south and north edges, the die is 1,920.48 um wide and
at most 2,700,000 / 1,920.48 = 1,405.90 um tall, which leaves at most
1,383.22 um of core. That is 365 whole rows of 3.78 um, since 366 rows would
make a die of 2,700,502 um2.

==================================  =======================  =======================
figure                              first outline            compact derivative
==================================  =======================  =======================
core (um)                           1,900.32 x 1,617.84      1,900.32 x 1,379.70
rows                                428                      365
die (um)                            1,920.48 x 1,640.52      1,920.48 x 1,402.38
die area (um2)                      3,150,586                2,693,243
aspect of the die                   1.17                     1.37
core less the macros (um2)          2,225,522                1,772,980
utilization, base revision          49.8%                    62.5%
utilization, rate revision          52.1%                    65.4%
==================================  =======================  =======================

Utilization is the measured standard-cell area over the core less the
848,892 um2 of macros. The derivative's first routed layouts read 63.0%
(base) and 65.2% (rate) (``runs/compact_floorplan.rst``). The die is 14.5%
smaller than the first outline's. The
utilization check of each derivative layout (``make check-util``) holds the
base revision between 55% and 66% and the rate revision between 55% and 68%
(``flow/compact.mk``).

The macros fit the height as follows. Each covariance column stacks three
face-to-face pairs, a pair being two macros of 64.36 um with a channel of 95 um
between them (98.18 um on the rows) and pairs standing 10 um apart (11.24 um on
the rows), so the west column reaches y 703.18 um in the core. The SINR store
stands back to back on the east column and reaches y 778.78 um. The working
stores, 136.97 um tall, stand at the north edge with their feet at y 1,242.73
um. Between them lies the lane band, 464 um tall over the SINR store and
530 um over the west column's blockage, against about 702 um and 768 um in the
first outline. The stores side by side leave strips of 227.04 um (west) and
227.30 um (east) beside them at the north edge.

The outline takes the whole ceiling. The bank regions keep their size in any
outline of this width, so every row less comes out of the lane band, 7,183 um2
of core a row. Outside the six bank regions of 80,700 um2 the core less the
macros offers at most 1,288,780 um2 of rows. The measured areas less six banks
of about 43,000 um2 leave about 850,000 um2 of base cells and 900,000 um2 of
rate cells for it, at least 66% and 70% on average, where the first outline's
middle band was filled to 50% and its densest 100 um bins to 0.55 to 0.70.
Each further row less raises both by about 0.4 points.

The layouts at this outline already stand near the router's limit and the
clock period. The first layouts of both revisions routed without overflow,
with 26.9% (base) and 27.9% (rate) of the global route's capacity used, but
their tightest areas, at the mouth of the working stores' channel and at the
west column's top corner, asked for 110% to 115% of what detailed routing can
fill. On the derivative's grid the timing ECO leaves a worst setup slack of
0.194 ns (base) and 0.047 ns (rate) at the slow corner
(``runs/compact_floorplan.rst``). Of nine base layouts built with different
spare places, five stopped on a global route overflow of 1 to 5 tracks, below
the working stores' feet near their channel, in the west strip beside bank
0's upper macro or in the column gap beside the upper macros of banks 1 and 4
(``runs/compact_spares.rst``). A smaller outline would take that margin and
the last free tracks.

Floorplan
---------

The data still flows west to east. The estimator's pins are on the west edge
along the lane band, with the ingest and the covariance update (CMACs and bank
control) west of the centre. The covariance pairs stand as in the first
outline, with each bank's logic in its channel and the mouths of the column
gap carrying the bank buses. The eigen engine's scheduler sits in the middle
of the band over the column tops, the lane under the two working stores, and
the SINR and decision units in the east of the band over the SINR store, next
to the decision pins. ``msel_regs`` sits in the northeast corner beside the
AXI4-Lite pins.

The working stores move from the north corners of the first outline to the
middle of the north edge, side by side with their pins down, over the lane
that reads them. In the first outline every read of a store crossed 0.9 to
1.1 mm of the die to the lane, and the store's read path into the element
rotation was the worst path set by the floorplan (section Limiting paths). In
the derivative both stores' pin edges face the lane directly, and on its first
layout the worst setup path runs from a store's read register into the lane
through 27 logic cells and 3 repeaters, with 0.363 ns to spare at the slow
corner, where the first outline's ran through 34 cells from the northwest
corner (``runs/compact_floorplan.rst``). The whitespace
of the first outline's middle band and of the north corners is what the
smaller outline recovers, and the column gap and the pair channels keep their
width, because a narrower gap or channel made the global route overflow in
the first outline (``runs/route_overflow.rst``).

The macros block Metal1 to Metal4, so north-south signals need vertical
channels. They are the column gap (120 um), the strips beside the columns
(105.6 um) and beside the working stores (227 um), and the 40.32 um channel
between the stores.

``doc/figures/msel_compact_layout.png`` shows the base derivative's ECO
layout with its cells coloured by unit (``make compact-picture``). The drawing
below shows the core to scale, one character 24 um wide and one line
34 um tall. ``#`` is a macro, ``=`` its pin edge and ``*`` the clock tap.

.. code-block:: text

                                                                              s_axi_ pins
        +-------------------------------------------------------------------------------+
        |         ############################## ##############################         |
        |         #### working store 0, R0 ##### #### working store 1, R0 #####         |
        | ingest  ############################## ##############################msel_regs|
        |         ============================== ==============================         |
    est_|                                                                               | dec_
    est_|                                                                               | dec_
    est_|                                                                               | dec_
    est_|                                     lane                                      | dec_
    est_|                                                                               | dec_
    est_|                                                                               | dec_
    est_|                                                                               | dec_
    est_|                                                            SINR, decision     | dec_
    est_|                                                                               | dec_
    est_|  CMACs, covariance control                                                    | dec_
    est_|                                                                               | dec_
    est_|                         eigen engine                                          | dec_
    est_|                                      * clock tap                              | dec_
    est_|                                                                               | dec_
        |                                          =================================    |
        |                                          ######## SINR store, MX #########    |
        |    ####### bank 0 upper, R0 ########     ####### bank 3 upper, R0 ########    |
        |    =================================     =================================    |
        |                                                                               |
        |              bank 0 logic                          bank 3 logic               |
        |                                                                               |
        |    =================================     =================================    |
        |    ####### bank 0 lower, MX ########     ####### bank 3 lower, MX ########    |
        |    ####### bank 1 upper, R0 ########     ####### bank 4 upper, R0 ########    |
        |    =================================     =================================    |
        |                                                                               |
        |              bank 1 logic                          bank 4 logic               |
        |                                                                               |
        |    =================================     =================================    |
        |    ####### bank 1 lower, MX ########     ####### bank 4 lower, MX ########    |
        |    ####### bank 2 upper, R0 ########     ####### bank 5 upper, R0 ########    |
        |    =================================     =================================    |
        |                                                                               |
        |              bank 2 logic                          bank 5 logic               |
        |                                                                               |
        |    =================================     =================================    |
        |    ####### bank 2 lower, MX ########     ####### bank 5 lower, MX ########    |
        +-------------------------------------------------------------------------------+
         clk                                   scan, bist_

Macro placement
---------------

Orientations are R0 and MX only, and the keep-outs are the first outline's:
rows stay 10 um from the pinless ends of every macro and 4 um from its long
edges, and a 10 um blockage covers the pinless top edge of the west column.
The covariance pairs and the SINR store keep their places in the first
outline's core coordinates. Only the working stores move (``flow/macros.tcl``
with ``OUTLINE=compact``). They stand side by side at the middle of the north
edge with a channel of 40.32 um between them.

Lower-left corners in core coordinates (core height 1,379.70 um), as
``flow/macros.tcl`` places them with ``OUTLINE=compact``:

===================  ======  ========  ========  =============
macro                orient  x (um)    y (um)    top (um)
===================  ======  ========  ========  =============
bank 2 lower         MX      105.60    0.00      64.36
bank 2 upper         R0      105.60    162.54    226.90
bank 1 lower         MX      105.60    238.14    302.50
bank 1 upper         R0      105.60    400.68    465.04
bank 0 lower         MX      105.60    476.28    540.64
bank 0 upper         R0      105.60    638.82    703.18
banks 5, 4, 3        as 2-0  1010.40   as 2-0    as 2-0
SINR store           MX      1010.40   714.42    778.78
working store 0      R0      227.04    1242.73   1379.70
working store 1      R0      970.19    1242.73   1379.70
===================  ======  ========  ========  =============

==================================  ==========  ===============================================
space                               size (um)   use
==================================  ==========  ===============================================
pair channel                        98.2        bank logic, as in the first outline
gap between the columns             120.3       vertical signals to the banks, clock to the
                                                macro pins, scan and BIST pins
west and east strips                105.6       vertical signals, clock trunk in the west (east
                                                105.4)
lane band over the Gram column      about 530   ingest, CMACs, eigen engine, lane
lane band over the SINR store       464         lane, SINR, decision
strips beside the working stores    227.0       ingest in the west, ``msel_regs`` and the
                                                AXI4-Lite pins in the east (227.3)
channel between the working stores  40.3        vertical signals
==================================  ==========  ===============================================

Pins
----

The pins keep their sides, layers and order. Their positions follow the new
edges (``flow/pins.tcl`` with ``OUTLINE=compact``):

.. list-table::
   :header-rows: 1
   :widths: 30 10 45 15

   * - pins
     - count
     - position
     - layer
   * - ``axi_phase``, ``clk``, ``rst_n``
     - 3
     - south edge, at 57.12, 58.08 and 59.04 um from the southwest corner, as
       in the first outline
     - Metal2
   * - ``est_``
     - 107
     - west edge, from 10 um above the SINR store to 10 um below the working
       stores (die y 800.12 to 1,244.07 um)
     - Metal3
   * - ``dec_``
     - 24
     - east edge, over the same span as ``est_``
     - Metal3
   * - ``s_axi_``
     - 113
     - north edge, from 10 um east of working store 1 to 20 um from the
       northeast corner (die x 1,693.10 to 1,900.48 um)
     - Metal2
   * - ``scan_``, ``test_mode``, ``bist_``
     - 21
     - south edge, in the column gap
     - Metal2

The pin order file ``doc/msel_compact_pins.csv`` lists every signal pin
counterclockwise from the southwest corner with its side, layer and position.
``flow/pin_order.py`` writes it from the base derivative's ECO layout in
``make views``, and sign-off compares it with each build's. In it the 113
AXI4-Lite pins stand from x 1,693.92 to 1,891.68 um at a pitch of about
1.8 um, and the 107 estimator pins from y 889.98 to 1,243.62 um at about
3.3 um. The rate derivative's frozen table holds its outline, pins and pin
order to the base derivative's layout, so the modem's top takes either
revision.

Clock tree
----------

The tree is built as in the first outline (section Clock tree): a trunk of
``sg13g2_buf_16`` every 250 um on Metal4 and Metal5 with the double-width rule,
from the ``clk`` pin at the southwest corner up the west strip and east to a
tap, and the tree builder below the tap. The tap stands at the mean of all
register, macro and gate clock pins, held at least 30 um clear of the macro
rows. The rows are told apart by kind, the working stores forming the north
row and every other macro the south band. The first outline told them apart
by the die's middle, which lies below the SINR store's foot in the compact
outline, so that the SINR store would count as the north row and the tap would
be held down at the column tops.

The sinks' mean lies below the SINR store's top, so the tap is held 30 um
above it, at y 820.1 um in die coordinates, and stands at the sinks' mean x,
which the rate revision's logic moves east. The trunk climbs the west strip
from 15 um inside the core's south edge and runs east to the tap, about
1.7 mm with 8 buffers, against about 2.0 mm in the first outline. The tree
stage of the sign-off layouts in ``runs/compact_floorplan.rst`` reports, for
the base and the rate revision::

    clock: tap at (941.3, 820.1) um
    clock: trunk of 8 buffers over 1677 um

    clock: tap at (962.7, 820.1) um
    clock: trunk of 8 buffers over 1698 um

On the first compact layout the tap stood at (929.5, 695.8 um), at the top of
the column gap. The leaves at the column tops were then early, the routed
retune delayed a bank 4 macro's clock with seven repeaters, and the rate
revision's skew reached 0.800 ns at the slow corner. With the tap in the
middle band the layouts read 2.574 ns of insertion, 0.315 ns of skew and
0.119 ns of clock-path slew (base) and 2.690 ns, 0.400 ns and 0.125 ns (rate)
at the slow corner, on sign-off's parasitics. In the rate derivative the
timing ECO moved three leaf buffer inputs to nearer branch nets, two of which
had read 0.166 ns at the end of a 175 um stub.

The targets are those of the first outline: insertion delay at most 3.0 ns and
skew at most 0.6 ns over every flop and macro clock pin at every corner. The
shared constraints keep their clock-path slew limit of 0.15 ns, which the
base layout of the first outline meets with 0.150 ns (0.1499 ns). The project's clock
check holds both derivative configurations to 0.140 ns at the slow corner in
both modes (``CLOCK_SLEW_TARGET``), as it holds the rate revision of the
first outline. The routed retune keeps every driver of clock buffers at its
size and is judged by 0.125 ns (``CLOCK_ROUTED_SLEW``) in both revisions
(``COMPACT_SETTINGS`` in ``flow/compact.mk``).

Power grid
----------

The grid keeps the first outline's layers and bars: Metal1 rails, Metal5
straps over the macros, TopMetal1 straps as the supply pins, TopMetal2 left to
the modem, at most 3% static drop per rail and no via array, rail or strap
segment above 80% of its stricter current limit (section Power grid). It is
derived again from the rate revision's current, since the same power in a
smaller core raises the current per strap.

The current that a via stack carries scales with the pitch of the TopMetal1
straps, which sets the length of rail that drains to it, and with the local
current density. The rate revision's worst VDD stack of release 1.3 carries
55.5 uA (76.8% of the area reading of 72.2 uA) at a pitch of 75.6 um
(``runs/release_1_3.rst``). Its 84.7 mW spread over a die smaller by a factor of
1.170 would put that stack at about 64.9 uA (89.9%) at the same pitch, over the
margin of 57.8 uA. The pitch that keeps it at 80% is at most
75.6 x 57.8 / 64.9 = 67.3 um.

The derivative's straps therefore stand every 60.48 um (16 rows,
``PDN_PITCH`` in ``flow/compact.mk``), 0.8 of the first outline's pitch,
which brings the scaled stack to about 51.9 uA (71.9%) and leaves room for
the local load of the clock buffers, which the scaling does not see. The
extra straps differ from the first outline's.

* At this pitch two VSS straps and one VDD strap cross the column gap, and
  the gap's rails beside the macros, about 100 um long, reach that one VDD
  strap alone. The gap therefore takes one extra VDD strap a quarter pitch
  east of it (x 976.24 um in die coordinates) instead of the first outline's
  two at its head, and every strap of the gap keeps its stacks over the whole
  height.
* The extra VDD strap of the west strip (x 69.04 um) keeps its stacks below
  the columns' top as well, since the strip's rails have no other VDD strap
  to drain to.
* The extra VSS strap of the east strip (x 1,883.44 um) connects below the
  columns' top only where the clock tree needs a stack, as in the first
  outline.

The clock tree keeps the first outline's budget of 35 uA of clock buffers a
stack. A budget of 25 uA moved more clock buffers, whose longer nets were then
sized up to ``sg13g2_buf_16``, and put 128.9 uA (178.5%) on a rail in the
channel of bank 1 (``runs/compact_floorplan.rst``).

On the derivative's grid both revisions pass the current check after the
timing ECO, with no stack over 80% of the stricter reading and no Metal1 rail
segment over 15% of its limit:

=====================================  ==========================  ==========================
worst via stack, area reading          base                        rate
=====================================  ==========================  ==========================
pitch 75.6 um, first compact layout    69.3 uA (96.0%)             81.5 uA (112.9%)
pitch 60.48 um, derivative's grid      54.5 uA (75.5%), VDD at     50.9 uA (70.5%), VSS at
                                       (1,868.32, 763.56 um)       (1,354.24, 563.22 um)
=====================================  ==========================  ==========================

The figures are the trial builds' of ``runs/compact_floorplan.rst``.


Spare cells
-----------

The derivative carries the first outline's 828 spare cells in the same mix
and the same 44 clusters per region (section Spare cells). The count is kept,
because a later change needs the same spares whatever the outline, although
the first outline's share of its core (0.37%) would give only about 708 cells
in the compact core. Because the spare flops are scan flops here, each
4.32 um wider than a plain flop, the spares take 12,988 um2, 0.50% of the
compact core, where plain flops would take 11,452 um2 (0.44%)
(``runs/compact_spares.rst``).

``flow/spares.tcl`` places the clusters by the regions of the compact
placement with ``OUTLINE=compact``:

=============  ====================================================  ========  =====
region         over                                                  clusters  cells
=============  ====================================================  ========  =====
``lane``       rotation lane, under the working stores               6         108
``eig``        eigen engine outside the lane                         2         36
``sinr``       SINR unit, east of the band                           3         54
``decide``     decision unit, beside the east edge                   3         72
``regs``       register unit, 40 um above the working stores' feet   3         72
               in the northeast strip
``cov``        covariance update, west of the centre                 2         36
``ingest``     ingest, west strip                                    2         36
``est``        ``est_`` pins, west edge                              1         18
``dec``        ``dec_`` pins, east edge                              1         18
``axi``        ``s_axi_`` pins, north edge east of the stores        2         36
``south``      scan, BIST and test pins, column gap                  1         18
``bank0`` to   logic of each covariance bank, in its pair channel    3 each    54 each
``bank5``
total                                                                44        828
=============  ====================================================  ========  =====

In the derivative the 94 spare flops are scan flops (``sg13g2_sdfrbp_1``)
with the data input tied low and the reset pin tied high, and they are
stitched into the scan chains, so that a later change that uses one stays
testable. They stand at the head of the eight chains, 12 or 11 to a chain,
ordered by place, and their scan enables hang on a tree of their own under
``scan_en``, so that the nets that the timing ECO holds for the spares carry
no functional flop. Every other rule of the first outline's spares holds. The
chains hold 981 or 980 flops in the base revision and 1,017 or 1,016 in the
rate revision, and the scan flush of both ECO layouts reads no wrong bit
(``runs/compact_spares.rst``).

``doc/spare_cells_compact.csv`` lists the spares of the derivative, one list
for both revisions, written by ``make spare-list`` from each layout and
compared by sign-off. In the derivative ``flow/spare_list.py`` also finds
every spare flop on a chain from a ``scan_in`` port, its scan enable behind
``scan_en`` and its output on the next scan input alone.

Stepping cells
--------------

``ID``\ [7:0] is read from the wrapper ``msel_stepping``
(``eco/compact/msel_stepping.sv``, instance ``regs.stepping``), which
``eco/compact/rtl.patch`` places in ``msel_regs``. ``ID``\ [31:8] stays
``ID_VALUE``. The wrapper holds a tie-high cell (``sg13g2_tiehi``,
``bit_N_high``) and a tie-low cell (``sg13g2_tielo``, ``bit_N_low``) for each
bit N. The bit's net ``regs.stepping.field[N]`` is joined to one of them and
the other is left open. For 0x01 bit 0 is on its tie-high cell and bits 7 to
1 on their tie-low cells. Keep attributes hold all sixteen cells through
synthesis, the open ones included.

The tie fanout repair after placement would replace each tie cell by a new one
at its load and delete the original with its net. The sixteen cells and their
eight nets are therefore set dont_touch before any repair, and each pair is
placed before global placement, side by side, and fixed (``flow/stepping.tcl``
from ``flow/place.tcl``). The pairs stand 40 um inside the north edge below the
mean of the ``s_axi_rdata[7:0]`` pins, where the read multiplexer is placed,
two pairs a row in four rows, with the tie-low cell mirrored so that both
outputs face the border of the pair.

A jumper is a ``Via1_YY`` on the chosen output and a Metal2 wire across to the
border of the pair and along it to a landing, drawn as fixed wiring of the bit
net before the global route. The router takes fixed wiring as part of its net
and would join it anywhere, so Metal2 and Via2 obstructions hold each pair
until the last repair after routing and leave only the landing open. The bit's
route thus ends with a Via2 on the landing, and the other arm keeps free room.
The route stage then finds a Via2 on every landing and removes the
obstructions. The timing ECO keeps the bit nets and every cell on them as
routed and holds the pairs again while it routes.

A later stepping moves a jumper to the other cell of its pair. The Via2 on the
landing and everything above it stay, so only the Metal2 and Via1 masks
change.

``make check-jumpers`` (``flow/check_jumpers.py``) reads a routed layout and
finds each pair fixed, abutted and mirrored, the bit net joined to one output
and the other open, the net's fixed wiring equal to the jumper with its Via1
inside the pin, one Via2 of the route on the landing and no other wire of the
route on the pair, and no other net's Metal2 or Via1 within spacing of the
free arm. It prints the field value that the jumpers give and fails on any
fault, and ``make check-jumpers-fault`` holds it to fail on a copy of a routed
layout without the jumper of bit 3. ``make compact-stepping-trial`` moves
bit 1 to its tie-high cell on a copy of the ECO layout (field 0x03), compares
the GDS of both layer by layer, where only Metal2 and Via1 may differ, and
proves the copy's netlist equal to the RTL with bit 1 changed, while the proof
against the unchanged RTL must fail at ``s_axi_rdata[1]``. On the base
derivative's ECO layout the trial changed 0.546 um2 of Metal2 and 0.072 um2
of Via1 and nothing on any other layer, and the proof against the unchanged
RTL failed at that bit alone. Both revisions' ECO layouts read 0x01
(``runs/compact_stepping.rst``).

Build and sign-off
------------------

Each revision of the derivative is built from a copy of the sources. The copy
takes ``rtl/``, then ``eco/rate/rtl.patch`` with
``eco/rate/msel_rate_table.sv`` for the rate revision, then
``eco/linkflag/rtl.patch``, then the patches and sources of ``eco/compact/``.
The sources of the first outline and their patches do not change.

=====================  ========  ============================================  ====================================
configuration          revision  sources                                       frozen table
=====================  ========  ============================================  ====================================
``msel-compact``       base      ``rtl/``, ``eco/linkflag/``,                  none
                                 ``eco/compact/``
``msel-compact-rate``  rate      ``rtl/``, ``eco/rate/``, ``eco/linkflag/``,   outline, pins and pin order of the
                                 ``eco/compact/``                              ``msel-compact`` layout
=====================  ========  ============================================  ====================================

Each configuration includes the limits file of its own name
(``signoff/msel-compact.limits.toml``, ``signoff/msel-compact-rate.limits.toml``),
which holds the limits of ``msel`` with a die of at most 2,700,000 um2, and
the feed points of its layout. The rate derivative is laid out from the base
derivative's ECO layout, so the two share outline, pins and macro places.

The derivative's targets are in ``flow/compact.mk``, ``flow/compact_proof.mk``
and ``flow/compact_stepping.mk``:

==========================================  ==================================================================
target                                      result
==========================================  ==================================================================
``compact-src``, ``compact-rate-src``       the patched copy in ``build/msel-compact``, ``build/msel-compact-rate``
``compact-place``, ``compact-layout``       placed and routed layout of the base derivative
``compact-eco``                             its timing ECO
``compact-signoff``                         hand-off views, sign-off and own checks of the ECO layout, the
                                            jumper check included
``compact-rate-place`` to                   the same for the rate derivative, in the base derivative's outline,
``compact-rate-signoff``                    with the macro placement check
``compact-equiv``, ``compact-rate-equiv``   each derivative revision's RTL against its flag stepping's RTL,
                                            unbounded
``compact-rate-base-equiv``                 rate derivative against base derivative with the rate selector
                                            disabled, unbounded
``compact-equiv-fault``,                    the same proofs with a jumper moved in the RTL, which must find
``compact-rate-equiv-fault``,               the difference at ``s_axi_rdata``
``compact-rate-base-equiv-fault``
``check-jumpers``                           every pair fixed side by side and every jumper intact on a routed
                                            layout, with the field value it gives
``check-jumpers-fault``                     the jumper check on a copy without the jumper of bit 3, which must
                                            fail
``compact-stepping-trial``                  a jumper moved on a copy of the routed layout, see above
``compact-power-split``                     power of each derivative revision on the base and the rate
                                            workload
``ci-compact``                              both copies' design and bench checks, the four-state simulation
                                            and the two short proofs
==========================================  ==================================================================

The proofs read the kit's functional models of the tie cells and fail if a
tie cell is left as a box (``tests/equiv/compact.rst``).

``make signoff`` runs the first outline's configurations and proofs and the
derivative's as two streams side by side on cores of their own,
``FIRST_CPUS`` (0-7, eight threads) for the four configurations of the first
outline with ``make check-base-layout`` and their proofs, and
``COMPACT_CPUS`` (8-14, seven threads) for the derivative's two configurations,
the jumper check's failing copy, the trial stepping and the six proofs
(``signoff-compact``). It fails if either stream fails. With
``RELEASE=1`` the sign-off command of every configuration runs with the
release bars (``--release``) in the same pass.


Names
=====

===============================  ===========================================
item                             name
===============================  ===========================================
level and top module             ``msel``, ``msel_top``
sign-off configuration           ``signoff/msel.toml``, ``signoff/msel.limits.toml``
revisions                        ``base``, ``rate`` (sign-off variant ``msel-rate``)
link-mode flag stepping          ``msel-linkflag``, ``msel-rate-linkflag``, patch ``eco/linkflag/``
compact derivative               ``msel-compact``, ``msel-compact-rate``, patch ``eco/compact/``,
                                 ``OUTLINE=compact``
modes                            ``func``, ``shift``
clocks                           ``clk``, ``axi_clk``
throughput figure                ``resolve_cycles``
sizing parameter                 ``LANES``
===============================  ===========================================
