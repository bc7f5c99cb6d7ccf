Surviving mutants of the sign-off mutant check
==============================================

The sign-off command's mutant check on commit 9a81712 passed with 93% of 30
mutants over all modules and 80% of 20 control mutants caught by the
top-level testbench, and six mutants survived. Each survivor was read against
the RTL and applied by hand to a copy of the RTL, then run against every run
of the testbench and against the unit test that builds the module. The RTL
and the draw were left as they are.

Cause
-----

Mutant 2 inverts ``sn_ready`` in ``msel_sinr``'s ``advance``, so the SINR
pipeline moves on while ``msel_decide`` is busy and overwrites the result
waiting at its output. The backpressure run reaches it (125 decisions in
place of 146), but the scoreboard accepts a decision for any later average
of a subband, and every subband whose result was lost had a later set after
the stall. Mutant 96 lets the eigen loader leave ``NOSIGNAL`` before the
output register takes the no-signal result. The result is lost and the
subband stays marked as in the engine, so it is never decided again. No run
loaded a no-signal subband while the output register was blocked. Both
change the block's ports.

Mutant 11 removes the reset of the dither register of bank 5. That bank
holds residual entries 10 to 14 and a third of entry 15, which no load reads
(only banks 0 to 3 drive load beats, and the residual load takes entries 0 to
3), so nothing reaches the ports. The covariance unit test compares every
stored average and already rejects it on ``cov_dither.hex``::

  FAIL store 40 residual v14 = 00000e, expected 000095
  ...: cov_dither.hex: 10 errors, 1002 updates, 142 checks

Mutant 95 lets ``set_fresh`` follow ``fresh_now`` in every cycle but the
accepting one. By the time the banks copy it, the set is the one in flight,
so the mutant holds 0. A fresh set has k = 0, and a fold with k = 0 gives
the new value exactly whatever average it subtracts, while with k > 0 the
design's own flag is 0 as well. The flag is redundant with k = 0, so the
mutant is equivalent.

Mutant 104 sets ``gram_ld_rd``, so the three Gram banks read their macros in
every cycle and write through on writes. Read data is used only when the
fold's read word is copied and during the 16 load beats, and both see the
address they would see without the extra reads, because the address changes
only at the fold read, the fold write and the load read. The covariance
unit test passes with it, and so does every run of the testbench.

Mutant 105 drops ``!mtest`` from ``drain_wait`` in lane 0. The next stage,
``drain_capture``, gates with ``!mtest`` again, and memory test holds
``mtest`` for thousands of cycles, so the block never shows it. A one-cycle
``mtest`` at the cycle after the last drain access does show it at the
lane's ports.

Fix
---

The testbench has a twelfth run, ``+test=stall +seed=12`` (case generator
``case_stall`` in ``tests/cases/gen_bench_cases.py``, event 9). After one
round of all 64 subbands and a quiet point, ``dec_ready`` is held low for
5,000 cycles while a second round is folded and resolved, the eight
no-signal subbands (all-zero estimates) first. The run fails if no decision
is waiting at the end of the stall, and every last average must reach a
decision afterwards. It takes 31,244 cycles, under 0.2 s.

The lane unit test runs a lone case to find its result cycle, then repeats
it with a one-cycle flush at each of the 25 cycles up to that result, and
fails on any result that appears after the flush.

Results
-------

With each mutant applied to a copy of the RTL (mutant 105 in both lanes,
mutant 11 in bank 5 only):

========  ==========================  ============================================
mutant    observable                  caught by, or reason none can be
========  ==========================  ============================================
2         yes, at the ports           ``test=stall,seed=12`` (26 errors, subbands
                                      never decided)
11        in stored values only       tests/cov, ``cov_dither.hex`` (bank 5 is
                                      never loaded, no port can show it)
95        no, equivalent              ``set_fresh`` matters only for k > 0, where
                                      the mutant holds the same 0
96        yes, at the ports           ``test=stall,seed=12`` (3 errors, no-signal
                                      subbands never decided)
104       no                          extra reads of the Gram macros, never
                                      sampled
105       at the lane's ports, with   tests/lane, one-cycle flushes (result 2
          a one-cycle ``mtest``       cycles after the flush); masked in the
                                      block by ``drain_capture``'s own gate
========  ==========================  ============================================

The sign-off command was run again with the new run (design, bench,
coverage and mutants checks). The draw did not change, and mutants 2 and 96
are now caught by ``test=stall,seed=12``:

==================  ============  ========================
check               9a81712       with the stall run
==================  ============  ========================
mutants, all        93% of 30     97% of 30 (29 caught)
mutants, control    80% of 20     85% of 20 (17 caught)
survivors           2, 11, 95,    11, 95, 104, 105
                    96, 104, 105
==================  ============  ========================

The sign-off mutant check runs only the top-level testbench, so mutants 11
and 105 stay listed as survivors there although the unit tests reject them,
and mutants 95 and 104 stay listed because no test can catch them. The
unit tests were run with the real RTL (both pass) and with mutants 11, 95,
104 and 105; the gate-level simulation and the layout checks were not run
for this change.
