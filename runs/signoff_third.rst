Base revision signed off
========================

Commit 6d96616 copies the updated limits: the throughput goal of one lane
(``bench_resolve_cycles`` at most 12,800 cycles) and the die area of the
outline fixed at RTL freeze (3,150,000 to 3,151,200 um2). The pending row of
the old two-lane goal was removed with it, so ``signoff/pending`` is empty.
The run was ``make -k THREADS=8 RECORD=1 signoff`` in a clean checkout of that
commit, with a build folder of its own. It took 2,372 s from synthesis to the
last own check and ended with ``make`` exit 0. The routed and ECO layouts are
byte-identical to those of 9993fea (``runs/signoff_second.rst``), and so are
the figures. No fix was needed for this run.

The release run, ``signoff run signoff/msel.toml -D build=build/msel/eco
--release``, followed on the same build and took 894 s.

Verdict of the whole run
------------------------

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2080 s
   PASS  goals        5 of 5 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_resolve_cycles=12289 synth_cells=58432 die_area_um2=3.1506e+06 power_mw=78.168
            setup_slack_ns=0.14568 hold_slack_ns=0.065514
   SIGNOFF PASS msel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks, all passing (``make`` exit 0):

.. code-block:: text

   feed points: VDD 400 on 25 straps, VSS 400 on 25 straps (equal to signoff/msel.feeds.toml)
   clock func slow: insertion 2.216 ns, skew 0.252 ns, 7783 pins (34 on macros), extracted
   clock func typ: insertion 1.412 ns, skew 0.158 ns
   clock func fast: insertion 0.981 ns, skew 0.125 ns
   clock shift slow, typ, fast: the same figures
   topmetal: msel_top, 0 TopMetal2 shapes, 50 TopMetal1 shapes, 0 width and 0 spacing faults on TopMetal1
   utilization: 49.0% of the core less the macros, 72404 cells of 1089458 um2 in 2225522 um2
   chain 0 to 7: 968 or 969 flops each, 96 bits compared, 0 wrong

Release run
-----------

Beyond a plain run the release compares the figures with ``runs/signoff.csv``
(the plain run with ``RECORD=1`` only writes them), allows nothing on the
pending list, and leaves the kit's extra DRC rules out for a design of over
10,000 cells, which is why its DRC took 831 s against 2,080 s. The plain run
above did run the extra rules, and they passed. Every other check ran as in
the plain run, with the same items.

.. code-block:: text

   PASS  record       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 831 s
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS msel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check still lists four survivors as notes, which its bar allows
(``runs/mutant_survivors.rst``).

Not checked in this run: clock slew by the project's own script, since the
constraints set no clock-path slew limit (sign-off's clocks check judges the
slew at the registers' clock pins). The hand-off views and their check did not
exist at this commit; they are judged in later runs.
