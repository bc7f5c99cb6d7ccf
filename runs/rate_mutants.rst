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
is equivalent.

Mutant 27
~~~~~~~~~

``diag_sum`` in ``msel_lane`` holds 2(a_pp + a_qq) of a rotation. It is
loaded in phase 5 and read only once, into ``diag_sum_hold`` at the next
phase 5, and ``tick`` counts freely, so the two are 8 cycles apart. Bit 6 is
16 working LSB of both new diagonals. Synthesis turns the phase-5 enable into
a multiplexer that feeds the flop's own output back, and the mutant inverts
that output ahead of the multiplexer. The bit is therefore inverted on each
of the 7 cycles that the register holds, and once more where
``diag_sum_hold`` reads it, so the read sees the value that was loaded. A
reset restarts ``tick`` and clears the rotation tags, so no rotation reads a
sum loaded before the reset. No input sequence can show the mutant.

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
