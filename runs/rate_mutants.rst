Mutants of the rate revision
============================

The sign-off command's coverage and mutant checks were run on the rate
revision's sources as ``make rate-src`` builds them: the base RTL with
``eco/rate/rtl.patch`` and ``msel_rate_table.sv``, and the testbench with
``eco/rate/tb.patch``. The configuration is ``signoff/msel-rate.toml`` with
``--only design,bench,coverage,mutants``, and again with ``--only mutants
--seed 2`` for a second draw. The RTL patch is that of commit 95eccc7 and
the testbench patch that of commit db75d97.

Testbench
---------

The sign-off command allows twelve runs, and the base bench already has
twelve. Each rate case therefore follows a base run in the same run
(``+rate=NAME``), after a reset of both domains. The base part of every run
keeps the enable at 0 and passes as before.

==========================  ==================================================
run                         rate case
==========================  ==================================================
``test=workload``           ``rate_workload``: the workload with the enable
                            set, prints ``FIGURE resolve_cycles``
``test=reset_core``         ``rate_reset``: core and AXI resets alone in
                            traffic, transfers in flight
``test=reset_min``          ``rate_reset_min``: each reset alone at 4 cycles,
                            every phase and alignment
``test=axi_regs``           ``rate_regs``: every address 0x100 to 0x1FC with
                            the enable at 0 and 1
``test=backpressure``       ``rate_switch``: enable and losses written
                            mid-pass
``test=extremes``           ``rate_table``: every table entry at a tie, table
                            ends, ties of every pair of levels, absent
                            streams, hysteresis
==========================  ==================================================

The table case paces one set every 245 cycles with averaging off, so every
set is decided on its own, and it fails if a set is passed over. For every
entry t of the table, one set has four streams tie with two and one set has
them win by 1, with D[t] read by the weakest stream. A wrong entry in either
direction therefore changes a decision. The bench rejects expectations
written with ties to the highest level (``gen_rate_cases.py --ties
highest``), and every rate case fails on the base RTL.

Results
-------

==================  ===============================  ===============================
check               default draw                     second draw (``--seed 2``)
==================  ===============================  ===============================
mutants, all        97% of 30 (29 caught)            90% of 30 (27 caught)
mutants, control    85% of 20 (17 caught)            85% of 20 (17 caught)
survivors           11, 95, 104, 105                 15, 22, 27, 103, 113, 115
==================  ===============================  ===============================

Both draws pass the bars of 26 and 14. Coverage reaches 99.6% of the lines
and 99.2% of the branches, and no line or case item of the rate logic is
left uncovered. The twelve runs take 4.5 s together (the base bench about
2 s), and the rate workload gives ``FIGURE resolve_cycles 12289``, as the
base workload does. The sign-off command reports::

  PASS  bench        15 of 15 items passed, 653 s
  PASS  coverage     3 of 3 items passed, 655 s
  PASS  mutants      2 of 2 items passed, 884 s
  figures: bench_resolve_cycles=12289 bench_rate_start_ns=4.8341e+05

Two mutants of each draw fall in the rate logic, and all four are caught:

======  =====================================================  ==========================
draw    mutant                                                 caught by
======  =====================================================  ==========================
1       ``msel_rate_table``: output bit 1 inverted (stream 3)  ``rate=table``
1       ``msel_regs``: ``rate_enable`` inverted                ``rate=regs``
2       ``msel_decide``: bit 2 of a stream rate stuck at 0     ``rate=table``
2       ``msel_rate_table``: index bit 2 stuck at 0            ``rate=table``
======  =====================================================  ==========================

Survivors
---------

The survivors of the default draw are the base revision's four, with the
same causes (runs/mutant_survivors.rst). None lies in the rate logic.

The second draw leaves six survivors, all in the base logic: the spare
residual column (15) and residual bank 5 (113, 115), which no load reads, a
constant in the trace clamp that only a negative residual diagonal selects
(22), an extra read of a working store (103), and bit 6 of a lane's
diagonal sum (27). Only mutant 27 looks as if it could change a port, and it
is proved not to.

Mutant 27
~~~~~~~~~

``diag_sum`` in ``msel_lane`` holds 2(a_pp + a_qq) of a rotation. It is
loaded in phase 5 and read only once, into ``diag_sum_hold`` at the next
phase 5. The mutant check inverts bit 6 at the register's output (``Q ^
on[27]`` in its mutated netlist), ahead of both the phase-5 enable's hold
multiplexer and the read. The stored bit therefore flips on every hold
cycle. While ``tick`` counts freely, the 7 hold cycles and the inversion at
the read cancel, and the read sees the loaded sum.

A core reset breaks this relation. ``tick`` restarts at 0 while the
register, which has no reset, keeps flipping, so the first read after a
reset can see bit 6 inverted, depending on the phase and length of the
reset. The reset has cleared the rotation tags, so the word built from that
read reaches the data pins of the working stores in a cycle in which the
port does not write. The next phase 5 loads a new sum and the relation
holds again.

The mutant was checked against the rate RTL by ``make rate-mutant-equiv``.
Both lanes are read from copies made by ``make rate-src`` (RTL patch of
commit 95eccc7), and ``eco/rate/faults/mutant_27.patch`` builds the
register in the mutant copy as the mutant check does. The lane inputs are
free and shared, so every context of ``msel_eig`` is covered. Signals are
paired by name and the pairings proved by induction, as in the rate
equivalence proof (runs/rate_equivalence.rst), and the signals that differ
are left unpaired. Those are the 12 names on the path from ``diag_sum`` to
the data pins (``diag_sum``, ``diag_sum_hold``, ``diag_plus``,
``diag_minus``, ``diag_p_new``, ``diag_q_new``, ``a_din_next``,
``b_din_next`` and ``ws_a_din``, ``ws_b_din`` with their aliases). The 32
data-pin bits that remain are then proved by PDR on the lane with every
paired signal merged into one copy. The start is any state in which the
paired registers agree, and the unpaired registers of each copy start at
any value. A data pin is compared in the cycles in which its port writes
(``men`` and ``wen`` high), and every lane output is compared from the
cycle after the lane's reset input has first been low.

``make rate-mutant-equiv-read`` runs the same flow on
``eco/rate/faults/mutant_27_read.patch``, which inverts the bit only where
``diag_sum_hold`` reads it. It must end in a trace.

=================================  ===========================  ===========  ==========
run                                result                       wall time    CPU time
=================================  ===========================  ===========  ==========
``make rate-mutant-equiv``         proved, 12 signals unpaired  18 min 19 s  14 min 6 s
``make rate-mutant-equiv-read``    trace, frame 126             4 min 55 s   4 min 13 s
=================================  ===========================  ===========  ==========

Times are from one pinned core of a shared machine, and the proof run
shared its core with another job for part of its time (its PDR took 1,028
s, against 788 s in an earlier run of the same model). The passing run
prints::

  pass 6: 0 signals unproven:
  pairs proved: 12 signals left unpaired, ports for the model checker: ws_a_data ws_b_data
  Invariant F[22] : 4910 clauses with 0 flops (out of 948) (cex = 0, ave = 59.39)
  Property proved.  Time =  1028.19 sec

Both targets were run again on the release 1.1 commit (6891e5b), whose RTL
and testbench patches are those named above, each on a core of its own beside
the release run. The proof gave the same invariant (F[22], 4,910 clauses) and
``Property proved`` after 729 s of PDR, 13 min 22 s in all, and the control
ended in a difference after 4 min 28 s.

The control prints::

  pairs proved: 11 signals left unpaired, ports for the model checker: ws_a_data ws_b_data
  Output 0 of miter "lane" was asserted in frame 126.  Time =   222.07 sec

In ``msel_eig`` with one lane, ``ws_a_din`` and ``ws_b_din`` drive only the
A_DIN and B_DIN pins of both working stores, and a macro does not use a
data pin in a cycle without a write. After the first core reset, mutant 27
therefore cannot change any port of ``msel_top`` or any macro pin that the
macro uses. A bench sees only the ports, so no test can catch it, and no
rate case was added. The sign-off command's own proof of it is a PDR run that
stops undecided at frame 66 after 19 s, which leaves it a survivor.

Whether the mutant also changes an idle data pin is not proved either way.
With the data pins compared in every cycle, the same flow gives a trace at
frame 6, but that trace starts ``diag_sum_hold`` at different values in the
two copies, so it does not show a reachable difference. The reset case
above is argued from the RTL only.

Two hand copies of the rate sources were run through the bench as the
sign-off command runs it (``--only design,bench``). The first builds the
register as the mutant does, the hold path taking the inverted output. The
second inverts bit 6 only where ``diag_sum_hold`` reads it, which is the
fault that the mutant appears to model.

=================================  ==================  =======================
copy of ``msel_lane.sv``           ``diag_sum_hold``    bench
=================================  ==================  =======================
unchanged                          loaded sum           15 of 15 items pass
as mutant 27 (inverted feedback)   loaded sum           15 of 15 items pass
bit 6 inverted at the read         loaded sum, bit 6    0 of 12 runs pass
                                   inverted
=================================  ==================  =======================

With the read inverted, every run fails within 2,703 cycles of its start, the
base runs included. Two of the failures are::

  subband 21: decision mode 3 sinr 796 matches none of 1 averages; latest gives mode 3 sinrs 799 798 797 797
  subband 12: decision mode 2 sinr 846 matches none of 1 averages; latest gives mode 2 sinrs 890 845 786 701

Every rotation of the only lane goes through this register, so a real error
of 16 LSB moves SINRs in nearly every set (the model shows 1,123 of the 1,152
sets of ``rate_workload``). The bench therefore needs no new case for it,
and none was added.

Not checked
-----------

A SINR of 2,047 is not reached at the ports, because the eigenvalues are
bounded by the working word and the trace, so the upper end of the stream
rate is covered only by the unit test of ``msel_decide``.

The sign-off command's gate-level simulation passes every run of the patched
bench on the synthesized and routed netlists of the rate build
(``build/msel-rate``, built from the RTL patch of commit 95eccc7, before its
timing ECO): 24 of 24 items in 605 s. The ECO layout's netlist was not
simulated.

The proof of mutant 27 covers the lane alone. That its data outputs reach
only the working stores' data pins is read from ``msel_eig``, and the
mutated copy was not put through the whole-design proof.
