Rate revision against the base RTL
==================================

The rate RTL (the base RTL with ``eco/rate/rtl.patch`` of commit 95eccc7 and
the rate table module, as ``make rate-src`` builds it) is proved sequentially
equivalent to the base RTL at every output port of ``msel_top`` and at every
input pin of the 15 SRAM macros, under the one assumption that no AXI4-Lite
write sets bit 0 of RATE_CTRL. ``make rate-equiv`` runs the proof and passes only when it is
complete. ``make rate-equiv-leak`` runs it on a copy with a planted leak and
passes only when the proof fails there.

Model
-----

Both designs are read from the RTL with the SRAM macros as black boxes. The
pins of each macro become ports of the proof, so that its inputs are compared
like outputs and its read data is one free input shared by both designs.
Nothing is held constant (``scan_en``, ``test_mode`` and both resets are free).

The AXI clock is ``clk`` gated by the ICG in ``msel_clock_gate``. Each of its
edges is a ``clk`` edge at which the cell's latch holds ``axi_phase`` or
``scan_en`` high, so every register on it is turned into a ``clk`` register
with that enable. The enable is put in before the asynchronous resets are
made synchronous, so a reset still acts in a cycle without an AXI edge. Both
designs receive the same clock model, and the one timing domain of the block
makes the model exact at the granularity of ``clk`` edges. Glitches on the
gated clock and on the resets lie outside it.

The assumption and the lemma's assertion are written in
``tests/equiv/msel_proof.sv``, the assumption at the ports. A write takes
effect on an AXI edge at which the address and the data have both
been accepted, in that cycle or before. No write with address 0x100, WSTRB[0]
and WDATA[0] all set may take effect.

Proof
-----

The proof has two steps, so that the assumption is never needed in the large
proof.

1. On the rate design alone, PDR proves that ``regs.rate_enable`` is 0 under
   the assumption in every cycle after the AXI reset pin has been low for
   four AXI edges with ``test_mode`` low. Every register of its cone starts
   at any value, except the two proof registers that count the reset.
   Without the assumption, PDR finds a write that sets the enable in frame 8,
   and with the check started at power-up instead of after the reset, it
   finds the enable at 1 in frame 0.
2. The rate design is taken with ``regs.rate_enable`` held at 0 and without
   the assumption. Registers, ports and internal signals are paired by name
   with those of the base, and each pairing is proved by SAT over its cone,
   the other pairings being taken as true. All pairings proved together form
   an inductive invariant, so the ports and macro pins of the two designs
   agree from every state in which the paired registers agree, after the
   rate design's own copy of the enable in ``msel_decide`` has taken the 0
   of the register it copies, one cycle later.

A signal that differs inside the rate design is left unpaired and the
pairing proof is repeated, until every pairing left is proved. A port is
never left unpaired, and the proof stops at the first one that differs. Two
signals of ``msel_regs`` differ, both on the write path of the new loss
registers, where the base writes nothing: ``current_word`` (the loss value
read for a partial write) and ``merged``. The registers that exist only in the
rate design (losses, the stream and mode rates, the far-end copies) have no
partner and are free in the induction.

Results
-------

==========================  ====================================  ==========  ==========
Run                         Result                                Wall time   CPU time
==========================  ====================================  ==========  ==========
``make rate-equiv``         proved, lemma and 33,292 pairings     3 min 14 s  3 min 11 s
``make rate-equiv-leak``    fails at a macro pin, as required     3 min 1 s   2 min 59 s
==========================  ====================================  ==========  ==========

Times are from one pinned core of a shared machine. The base design has 7,758
register bits in the proof and the rate design 7,987 (the difference includes
the 50 bits of the port monitor).

The passing run prints::

  pass 1: 1 signals unproven: dut.regs.current_word
  pass 2: 1 signals unproven: dut.regs.merged
  pass 3: 0 signals unproven:
  pairs proved: 2 signals left unpaired
  Property proved.  Time =     0.04 sec
  rate-equiv: PROVED

The leak (``eco/rate/faults/leak_subband_63.patch``) takes the rate mode for
subband 63 while the enable is 0. The lemma still holds, and the pairing
proof stops at the SINR store's write data, whose bits 49:48 hold the mode::

  pass 1: 2 signals unproven: dut.regs.current_word dut.decide.mode
  pass 2: 5 signals unproven: dut.regs.merged dut.decide.store_din dut.decide.new_mode dut.decide.store.din dut.decide.store.macro.A_DIN
  ERROR: TCL interpreter returned an error: port dut.decide.store.macro.A_DIN differs
  Property proved.  Time =     0.03 sec

Not checked
-----------

The leak is reported as a pairing that cannot be proved, not as a trace. A
trace would have to carry a subband through ingest, the covariance update and
the Jacobi loop, which is far deeper than a bounded search reaches. The
register holding the enable is named in ``flow/proof.mk``
(``PROOF_ENABLE``) and in the lemma's assertion, and the proof stops if the
name is missing. Before the AXI reset the enable may be 1, so that interval is
outside the claim. The macros themselves are not modelled, only their pins.
