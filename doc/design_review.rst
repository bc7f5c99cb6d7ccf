=============
Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pins against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were kept. The
plan and the specification carry every fix. Rows R1 to R11 come from the first
review, rows S1 to S4 from a second review of the revised plan, row L1 from a
review of the signed-off base layout, rows T1 to T8 from the review of the
rate revision's plan before its RTL was written, rows V1 to V9 from a
review of release 1.0 before its hand-off, rows W1 to W6 from a review of
release 1.2, and rows C1 to C5 from a review of the compact derivative's
plan.

Severity is high where the selector gives a wrong decision or breaks a port
protocol, medium where a budget or a rule fails without a wrong output in the
normal case, and "not changed" where the finding was kept as written.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A residual power of 200 LSB, folded with k = 8 by a plain arithmetic
       shift, settles near 66 LSB (17 at k = 9). Every SINR of the subband then
       reads 4.8 dB high, and a two-stream subband is reported as four-stream.
     - high
     - The fold adds k bits of dither from a specified 32-bit LFSR before the
       shift, and the model matches it bit for bit (specification, section
       Dithered fold).
     - ``tests/model_selftest.py`` (fold at k = 10), ``tests/cov``
       (dithered fold at k = 10), bench ``test=noise``
   * - R2
     - With reads only in loop cycles 0 and 1 and writes only in 30 and 31,
       the 7 reads and 7 writes of a rotation get 4 port slots each. The
       zeroed a_pq also has to be written, since a later pair reads it as an
       a_kq.
     - medium
     - A fixed phase map over the 8-cycle issue window, with a_pq read first,
       the zero written one window later, the diagonal as soon as pass 2 ends,
       the rotated words in phases 6 and 7 and one phase of both ports for
       load and drain (specification, section Working-store phase map).
     - ``tests/lane`` at full issue rate with four subbands, port conflict
       assertion, eigenvalues against the model
   * - R3
     - A pair word of 128 bits holds five 24-bit values and 8 spare bits, so
       three pairs hold 15 of the 16 values of a covariance, and a value split
       over three channels cannot carry borrow and shift locally.
     - medium
     - Five whole values per pair. The sixteenth is spread over the three
       spare bytes and folded by a column-end unit over registered 8-bit paths.
     - ``tests/cov`` reads all 32 stored averages of every subband from the
       macros and compares them with the model. The top-level bench sees the
       averages only through SINRs and modes, since no port shows them.
   * - R4
     - After power-up or a core reset the stored mode is arbitrary. A SINR
       inside the hysteresis band keeps it, the vote counts it, and a gate
       simulation from a random start cannot be predicted.
     - high
     - 64 decided flags, cleared by the core reset and at the end of memory
       test. While a flag is clear the entry thresholds apply without
       hysteresis, the stored mode is not read and the subband is not in the
       vote.
     - bench ``test=random_start`` from random start states,
       ``test=reset_core`` with a reset in mid-traffic
   * - R5
     - If two lanes synthesize well above 31,000 cells, one lane comes
       nearest, and a pass then takes about 12,300 cycles against a goal of
       6,400.
     - medium
     - The goal follows the chosen lane count (6,400, 12,800 or 4,300) and is
       fixed before RTL freeze. With one lane both working-store macros serve
       it, so the macro area does not change. The trial synthesis chose one
       lane, with a goal of 12,800 cycles.
     - ``runs/trial_synthesis.rst`` at 1, 2 and 3 lanes, bench
       ``test=workload`` reports ``resolve_cycles``
   * - R6
     - A rank-2 channel gives a 2x2 block with a_pp = a_qq = a_pq. The pass-2
       magnitude comes out 2 LSB high, the new diagonal is -1 (0xFFFF), its
       log2 is the largest, and four streams are chosen. An all-zero Gram or
       residual reaches log2(0).
     - high
     - Signed eigenvalues, a minimum SINR for eigenvalues at or below
       ``EIG_TOL`` (see S1), a programmable noise floor that acts as 1 when
       0, saturated SINRs, and single stream when the largest diagonal is 0.
     - ``tests/model_selftest.py``, bench ``test=extremes`` with rank-1,
       rank-2, all-zero, zero-residual and scaled-identity channels
   * - R7
     - ``bist_start`` in mid-traffic raises BIST enables while functional
       enables are high, which the datasheet forbids. Decisions built on March
       data leave on ``dec_``, and stale valid flags make every average start
       from the March background.
     - high
     - Memory test is a mode change. Ports held, pipeline stopped and
       flushed, enables low one cycle on each side of a BIST enable change,
       every valid and decided flag cleared at the end.
     - bench ``test=memory_test``, started in mid-traffic, checks the
       ports, the flags and the first decisions after it
   * - R8
     - An AXI reset alone clears the configuration flops asynchronously, so
       far-end copies take the default on different core edges, and one
       subband can fold with mixed k values or be decided with mixed
       thresholds.
     - medium
     - Configuration registers read by the core are reset synchronously from
       the AXI reset synchronizer, on a timed path. Only the AXI handshake
       flops clear asynchronously. Each unit also samples its configuration
       once per set or decision.
     - bench ``test=reset_axi`` with the AXI reset alone in mid-traffic,
       configuration read back and decisions checked
   * - R9
     - A loss value staged while the rate selector is disabled reads back on
       the rate revision and as 0 on the base, so the revisions differ on
       ``s_axi_rdata``. A new register with a non-zero default breaks the
       equivalence too.
     - medium
     - New registers reset to 0, the rate block reads 0 while disabled except
       the enable, and the proof assumes only that the enable is never
       written with 1.
     - sequential equivalence proof between the revisions (planned, with the
       rate revision)
   * - R10
     - The limits hold ``cells`` at 62,000, so synthesis may hold up to
       twice the planned 31,000 cells without a failure.
     - not changed
     - 31,000 is an estimate, and synthesis settings alone move the count by
       half. The planned size is corrected from the first synthesis with the
       lane count set. Logic is never added to reach a size, nor function cut
       to stay under it. With one lane the trial synthesis counts 56,179 logic
       cells, within the limit.
     - ``runs/trial_synthesis.rst``
   * - R11
     - The limits carry no goal on insertion delay or skew, so a tree with
       3.3 ns insertion would pass the sign-off command.
     - not changed
     - The sign-off figures count only the level's registers, not the macro
       clock pins, so the project's own script measures insertion delay (at
       most 3.0 ns) and skew (at most 0.6 ns) over every flop and macro clock
       pin at every corner, and ``make signoff`` fails when either is over.
     - ``flow/check_clock.tcl`` on every routed layout
   * - S1
     - 16-bit Jacobi words turn absent streams into usable ones on a strong
       link. With all 16 channel entries 1000+0j, every Gram product sum is
       4,000,000 and every average 500,000, so e = 6 and every word is 7,812.
       The rank-1 matrix has eigenvalues 31,248, 0, 0 and 0, and the solver
       returns 31,248, 3, 0 and -2. With a residual trace of 200 the zeros,
       clamped to 1 LSB, read +23 (1.1 dB) and the 3 LSB error reads +124
       (5.8 dB). At a trace of 16 the same error reads +357 and passes the
       default two-stream threshold of 320, so a single-stream channel is
       reported as two streams.
     - high
     - An eigenvalue at or below ``EIG_TOL`` (16 working LSB) gets the
       minimum SINR of -2048. The solver's measured error is at most 6.2 LSB,
       and absent streams read at most 6 LSB.
       Micro-rotation shifts round to nearest, which keeps a diagonal matrix
       fixed and lowers the solver error.
     - ``tests/model_selftest.py``, ``tests/measure_jacobi_error.py``, bench
       ``test=extremes``
   * - S2
     - The asynchronous assertion of one reset reaches flops that the other
       domain keeps reading. A core reset clears ``DROP_COUNT`` in the middle
       of an ``axi_clk`` cycle in which a read captures it, on an untimed
       path, and an AXI reset does the same to configuration that a fold is
       using.
     - high
     - Each synchronizer has a second output that passes assertion as well as
       release through two flops. It resets every flop read by the other
       domain synchronously, so those paths are timed. Only the handshake
       flops clear asynchronously.
     - bench ``test=reset_core``, ``test=reset_axi`` and ``test=reset_min``
       (each reset alone and together, at minimum length, from a random
       start, in each cycle of a transfer between the clocks). Simulation
       cannot show the metastable case itself; the fix makes those paths
       ordinary timed paths, which the sign-off timing run checks.
   * - S3
     - No rule covers a subband set cut in half by a core reset or by memory
       test. When the estimator resumes with rows 2, 3 and the residual of the
       cut set, the ingest can build a set from two different estimates or
       lose its alignment for every later set.
     - medium
     - The beat order is specified. A beat that breaks the order discards the
       open set, and the ingest resynchronizes on the next row-0 channel beat
       (interface, section Beat order and synchronization).
     - bench ``test=resync``, ``test=memory_test`` and ``test=reset_core``,
       ``tests/cov`` (memory test and reset in the middle of a set)
   * - S4
     - With ``dec_valid`` high and ``dec_ready`` low when memory test starts,
       holding ``dec_valid`` low withdraws a decision without a transfer,
       which the valid/ready rules forbid, and the controller may already
       have acted on it.
     - high
     - An offered decision stays valid and unchanged until it is taken. Only
       new decisions are held back during memory test.
     - bench ``test=memory_test`` with the output stalled at the start,
       ``test=backpressure``, ``test=stall``
   * - L1
     - The requirements put the grid on Metal5 and TopMetal1, but over the
       logic Metal5 has no straps. Every cell rail reaches TopMetal1 only
       through a via stack at each strap crossing, every 75.6 um, so a rail
       segment or a stack could exceed its current limit.
     - not changed
     - No straps. On the signed-off layout the drop is 1.51 mV (VDD) and
       1.12 mV (VSS) of 36 mV, the worst rail segment carries 71 uA of
       440 uA and the worst stack 78 uA of 2 mA (0.4 mA a cut). Straps at the
       macro pitch of 12 um would take 45% of Metal5 over the logic, where the
       middle band's global route uses up to 72%. If the kit's via limits are
       per um2 of cut area, one stack is 8% over, and more stacks are the fix.
     - sign-off's ``ir`` check, ``runs/power_grid.rst``
   * - T1
     - The rate plan put the diversity lookup and the stream lookup of
       C(s_d) both in WAIT. Subtract, clamp, table, add, then clamp, table and
       add again misses the slow corner by 3.1 ns in a trial synthesis, and
       the FSM cannot gain a state without breaking equivalence with the base.
       The DECIDE argmax was marginal too (+0.54 ns before wires).
     - high
     - One table lookup a stage: the table indices are taken with the SINR
       result, the four stream lookups in READ, the diversity lookup in WAIT,
       HYST less LOSS registered beside the loss copies, and six parallel
       pairwise compares in DECIDE.
     - sign-off slack of the rate layout
   * - T2
     - The table index min(abs(s), 512) needs 10 bits. Cut to 9, s = -2048,
       -512 and 512 index entry 0, so C(-2048) reads 64. With SINRs (600, 400,
       -2048, -2048) four streams then win with two streams absent.
     - medium
     - The index is min(x, 511) with abs(s) as a 12-bit unsigned value, and
       D[511] = 0, so no value changes.
     - ``tests/decide_rate`` (table edges), model self-test, bench
       ``+rate=table``
   * - T3
     - Absent streams add 0 to a rate, so a mode that uses them can win on
       losses or hysteresis. SINRs (900, 800, -2048, -2048), HYST 32 and a
       stored four-stream mode keep four streams, and dec_sinr reports -2048.
     - medium
     - A level takes part only when the stream it reports is present (level
       3 needs sinr_3, levels 2 and 1 need sinr_1). A level that does not take
       part cannot win, whatever its hysteresis.
     - ``tests/decide_rate``, model self-test, bench ``+rate=table``
   * - T4
     - The plan did not say what the rate policy writes to the SINR store's
       mode field, so a threshold decision after the enable is cleared could
       not be predicted.
     - medium
     - The store word is the base's in both policies, and the stored mode is
       the only hysteresis state. Either policy reads it.
     - bench ``+rate=switch``
   * - T5
     - With a diversity SINR looked up again, rounding can rate diversity above
       two streams. SINRs (-2, -483) give 64 for diversity and 63 for two
       streams, where exactly two streams are higher (18,684 SINR pairs).
     - low
     - The diversity rate is C(s_0) + D[min(C(s_0) - s_1, 511)], the exact
       factorization, so single stream, diversity and two streams stay in
       order. It also saves one lookup in WAIT.
     - model self-test over all pairs, ``tests/decide_rate``
   * - T6
     - The plan sized the rate logic at 3,000 to 4,500 cells and 53 to 54%
       utilization, which its own figures do not give. A target near 54% could
       only be met by adding cells.
     - low
     - Size is taken from synthesis and layout of the rate RTL. The rate
       configuration only bounds utilization at 54%, and nothing is added to
       reach it.
     - rate layout (``runs/rate_flow.rst``), sign-off goals of ``msel-rate``
   * - T7
     - Which policy a decision follows was defined by its DECIDE cycle, which
       the testbench cannot see, and four loss writes could meet one decision
       half done.
     - low
     - The FSM waits in COMMIT for the output and keeps the mode formed in
       DECIDE. Each loss register is independent, and losses are staged with
       the enable at 0. The testbench allows either policy within 100 cycles
       of a change or after a stall.
     - bench ``+rate=switch`` (in the back-pressure run)
   * - T8
     - The assumption "no write sets bit 0 of RATE_CTRL" cannot be written as a
       one-cycle condition on the ports, and datapath registers gated by the
       enable would hold stale values when it rises.
     - low
     - The rate datapath registers load whatever the enable. The proof states
       its assumption on completed writes to 0x100 with WSTRB[0] and WDATA[0]
       set.
     - ``make rate-equiv`` and ``make rate-equiv-leak``

   * - V1
     - The rate revision's worst hold is +0.013 ns in the shift mode at the
       fast corner (``s_axi_awaddr[7]`` to ``regs.held_addr[7]``), under the
       timing ECO's own 0.03 ns, because the ECO timed the functional
       constraints only.
     - medium
     - The ECO times func and shift with their own constraints at the slow,
       typical and fast corners on sign-off's parasitics and repairs all six
       at once to 0.05 ns of setup and 0.03 ns of hold.
     - ``make eco`` (its before and after lines per mode and corner),
       sign-off's slack check, ``runs/eco_modes.rst``
   * - V2
     - The constraints set no clock-path slew limit, so the modem top gets no
       clock slew figure. Release 1.0's tree read 0.233 ns at the slow corner
       on the inputs of the buffers below the tap.
     - medium
     - Both modes limit clock-path slew to 0.15 ns, which the hand-off SDC
       carries. The tree is built to 0.11 ns at the slow corner.
     - ``make check-clock`` (worst slew per mode and corner, fails over the
       limit), sign-off's electrical and clocks checks
   * - V3
     - Read per um2 of cut area, a five-cut via stack holds 72.2 uA, and the
       stack beside the clock root carried 78.2 uA (base) and 143.6 uA (rate).
     - medium
     - Extra VDD straps in the column gap and the west strip, and the clock
       buffers spread so that no stack takes more than 35 uA of them, with
       stacks added on the extra straps where a buffer needs them.
     - ``make check-current`` (80% of the stricter reading),
       ``runs/via_current.rst``
   * - V4
     - The modem top times scan shift at 25 MHz, but the block had a Liberty
       model of the functional mode only.
     - medium
     - Models of both modes at the three corners, named by mode.
     - ``make check-views`` and ``make check-views-fault``
   * - V5
     - The model's hold arc of ``s_axi_awvalid`` was 0.039 ns larger than the
       timer's at the slow corner, with no traced cause.
     - low
     - The layout tool timed inputs of one gate that carry one signal as
       switching together. The models are now written with each input timed
       alone and agree with the timer to 0.008 ns.
     - ``make check-views``, ``runs/views.rst``
   * - V6
     - The run records gave slacks but no paths, so what limits the clock was
       not stated.
     - low
     - Worst-path excerpts per revision, mode and corner from the sign-off run,
       and the limiting paths in the specification, section Timing budget.
     - ``flow/path_excerpts.py``, ``runs/paths_msel.rst`` and
       ``runs/paths_msel-rate.rst``
   * - V7
     - Mutant 27 of the rate revision's second draw was called equivalent on
       reasoning and one bench run.
     - low
     - A proof of the lane with the mutation against the rate RTL. It holds
       at every port and every macro pin in use after the first core reset.
       An idle data pin of the working stores is not proved.
     - ``make rate-mutant-equiv`` and its failing control
       ``make rate-mutant-equiv-read``, ``runs/rate_mutants.rst``
   * - V8
     - The rate revision's power figure covered the base workload followed by
       the rate workload.
     - low
     - Each revision's power on each workload, from one build.
     - ``make power-split``, integration notes, section Power
   * - V9
     - Neither layout carried spare cells, so a change after tapeout would
       need new base layers.
     - medium
     - 828 spare cells in 44 clusters, fixed before placement, inputs tied,
       outputs open, flops on the core clock, listed in
       ``doc/spare_cells.csv``.
     - sign-off's rebuilt check of the list, ``make scan-sim``,
       ``make check-util``, ``runs/spare_cells.rst``
   * - W1
     - ``make signoff`` of release 1.2 ended with exit 2. The rate revision's
       worst VDD via stack (east strip, last VDD strap, x 1,875.88 um) carried
       60.0 uA, 83.1% of five Via1 cuts' limit read per um2 of cut area, over
       the 80% margin of the own current check. The rails between that strap
       and the core's east edge drained to it alone.
     - medium
     - The rate revision gets a VDD strap at x 1,894.78 um, east of the last
       one, and a VDD stack on the west gap strap at the rail y 657.72 um,
       where hold buffers crowd the gap (58.5 uA, 81%, once the east strap
       was in). The stack is added after the clock tree, so that placement
       and tree are those of the grid without it. The base revision keeps its
       grid, which is in silicon.
     - ``make check-current`` on the rate revision's layouts, ``make signoff``
       exit status, ``runs/release_1_3.rst``
   * - W2
     - The rate revision met the clock-path slew limit of 0.15 ns by 0.001 ns
       at the slow corner (0.149 ns at a leaf buffer's input). The routed
       tree's evening rounds sized the drivers of upper branch nets down to
       ``sg13g2_buf_2``, and judged slew at the registers only.
     - medium
     - In the rate revision the routed rounds keep the size of every driver
       that drives clock buffers and are judged by 0.125 ns, and the own clock
       check holds every pin of the tree to 0.140 ns at the slow corner in
       both modes. The base keeps its tree, since its layout is in silicon,
       and reads 0.150 ns (0.1499 ns) on sign-off's slow parasitics.
     - ``make check-clock`` with the rate revision's target,
       ``runs/release_1_3.rst``
   * - W3
     - Release 1.2 routed every net that the link-mode flag stepping touched
       again whole, so nets that only gained or lost a load lost their Metal4
       and Metal5 wires, and each stepping changed nine masks.
     - medium
     - A touched net keeps every wire that still serves one of its pins. Only
       the new branches and the new nets are routed, on Metal1 to Metal3 with
       Via1 and Via2, and a wire from Via3 up that no longer reaches a pin
       stays as a stub. Sign-off's frozen table holds every layer from Via3 up.
     - sign-off's frozen check of each stepping, the mask record of
       ``make linkflag-layout`` and ``make rate-linkflag-layout``,
       ``runs/release_1_3.rst``
   * - W4
     - ``ID`` read 0x4D530100 in both steppings of release 1.2, so software
       could not learn whether ``STATUS`` bit 20 exists.
     - medium
     - ``ID``\ [7:0] is a stepping field, 0x00 in the first stepping and 0x01
       in the link-mode flag stepping of both revisions, and is part of the
       same metal-only change as the flag. The proof of the changed base
       against release 1.1's RTL hides this field of an ``ID`` read as well as
       bit 20 of a ``STATUS`` read, and nothing else.
     - the model self-test, the bench's ``ID`` reads in each stepping,
       ``make linkflag-masked-equiv`` and its failing control
       ``make linkflag-masked-equiv-id-fault``, ``make linkflag-equiv``,
       ``tests/equiv/linkflag.rst``
   * - W5
     - Release 1.2's record lacked the verdict of ``signoff run --release`` for
       ``msel-rate``, which the end of the session stopped, and its
       ``make signoff`` ran in a shell that was replaced while make ran, so
       its exit status was read from error lines.
     - low
     - The release run is one uninterrupted ``make signoff`` whose exit status
       is written to the record, followed by ``signoff run --release`` on each
       of the four configurations, every verdict in the record before the
       release lands. ``make signoff`` also checks the base revision's
       first-stepping DEF and GDS against release 1.1's
       (``make check-base-layout``).
     - ``runs/release_1_3.rst``
   * - W6
     - Release 1.2's bench of the link-mode flag stepping had no run in which
       the link mode changes during an AXI reset, and no planted fault that
       sets the flag at the take of a decision instead of its offer.
     - medium
     - ``reset_axi`` clears the flag by a read before its AXI reset in
       traffic and holds the reset while the core decides until the link mode
       has changed. The first ``STATUS`` read after the reset must read 1.
       Planted faults for a flag set at the take, for a change lost during an
       AXI reset and for a flag cleared by it each make the bench fail in both
       revisions.
     - bench ``test=reset_axi`` and ``test=random_start`` of the flag
       stepping in both revisions, the patches in ``eco/linkflag/faults/``,
       ``tests/linkflag_bench.rst``
   * - C1
     - The tie fanout repair after placement would undo the derivative's
       stepping cells. It puts a new tie cell beside each load of a tie net
       and removes the original cell and net unless they are dont_touch. The
       eight ``ID`` bits would then be driven by new tie cells at the read
       multiplexer, the pairs would be left open and no jumper would exist,
       so a later change of the field would need new wiring on any layer. The
       function stays the same, so no proof would notice.
     - high
     - The sixteen cells and their eight nets are dont_touch before any
       repair, each pair is placed side by side and fixed before global
       placement, and each jumper is fixed Metal2 and Via1 wiring held through
       routing and the timing ECO (specification, section Compact derivative,
       Stepping cells).
     - ``make check-jumpers`` on both routed derivative layouts, its failing
       copy ``make check-jumpers-fault``, and ``make compact-stepping-trial``
       (only Metal2 and Via1 differ, the proof reads the new bit)
   * - C2
     - The stepping wrapper had no place in the sources. In ``rtl/`` it would
       change the base revision's first stepping, which must stay byte for
       byte, and in ``eco/linkflag/rtl.patch`` the released flag steppings.
       Without it the proof against the flag stepping would compare a copy
       with itself. A proof that reads the tie cells as boxes turns
       ``ID``\ [7:0] into free inputs and fails at the first ``ID`` read.
     - medium
     - The derivative has a patch of its own, ``eco/compact/``, applied after
       the rate and flag patches in the derivative's builds only. The proofs
       read the kit's functional models of the tie cells and fail if a tie
       cell is left as a box.
     - ``make compact-equiv``, ``make compact-rate-equiv``,
       ``make compact-rate-base-equiv`` and their ``-fault`` targets,
       ``tests/equiv/compact.rst``, and ``make check-base-layout`` in
       ``make signoff``
   * - C3
     - The two derivative revisions were not held to one outline. Both
       limits files bound the die only from above, at 2.70 mm2, so a base
       derivative of 1,920.48 x 1,402.38 um and a rate derivative of
       1,920.48 x 1,398.60 um, each with pins of its own, would both pass.
     - medium
     - ``msel-compact-rate`` has a frozen table against the ``msel-compact``
       layout that keeps its outline, pins and pin order, and the rate
       derivative is laid out from the base derivative's layout with the same
       macro places.
     - sign-off's frozen check of ``msel-compact-rate``
   * - C4
     - A clock-path slew limit of 0.140 ns for the derivative in the shared
       constraints would fail the first outline's base layout, which reads
       0.150 ns at the slow corner and may not change.
     - low
     - The shared constraints keep 0.15 ns. The project's clock check holds
       both derivative configurations to 0.140 ns at the slow corner in both
       modes (``CLOCK_SLEW_TARGET``), and their routed trees are retuned to
       0.125 ns.
     - ``make check-clock`` on both derivative layouts at 0.140 ns
   * - C5
     - Spare count and share disagreed. The 828 spares are 0.372% of the
       first outline's core, and the same share of the compact core is about
       708 cells, while the derivative's areas assume 828.
     - low
     - The 828 spares are kept in the same mix and clusters. With their
       flops as scan flops they take 12,988 um2, 0.50% of the compact core
       (the 0.44% of the plan assumed plain flops).
     - ``doc/spare_cells_compact.csv``, compared by sign-off with the list
       of both derivative layouts, the own spare check of
       ``make spare-list`` on both, ``runs/compact_spares.rst``

The model self-test, the Jacobi error measurement, the lane and covariance unit
tests and the twelve bench runs (on the complete RTL with one lane) exist and
pass, and the trial synthesis record is written. The clock script has run on
the routed layout after its timing ECO, with 2.22 ns of insertion and 0.25 ns
of skew at the slow corner (``runs/signoff_second.rst``). The equivalence proof
between the revisions passes, and fails on its planted leak
(``runs/rate_equivalence.rst``), which closes R9. The rate revision's decision
unit test and its bench runs pass on the patched RTL.

Every test and run named in rows C1 to C5 ran in release 1.4's run (commit
baff25d) and passed: the jumper check on both derivative layouts, its failing
copy, the trial stepping, the six derivative proofs with their planted
faults, the base layout comparison, the frozen check, the clock check at
0.140 ns and the spare list of both layouts (``runs/release_1_4.rst``).
In release 1.5's run (commit 411aa73) the clock check ran again on all six
layouts on sign-off's parasitics of each corner, in both modes, and passed,
with both derivative layouts under 0.140 ns at slow (0.119 and 0.125 ns),
and so did every other test and run named in those rows
(``runs/release_1_5.rst``).

Two figures of the plan were corrected from the kit's Liberty files in the
course of the review: read data leaves a macro up to 5.57 ns after its clock
at the slow corner, and the macro inputs need up to 1.38 ns of hold.
