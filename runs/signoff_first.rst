First whole sign-offs
=====================

Each run below rebuilt the base revision with one lane from a clean checkout,
through synthesis, placement, scan stitching, clock tree, routing and the GDS
merge (``make RECORD=1 signoff``), and then ran the whole sign-off in both
modes, func and shift, at the slow, typical and fast corners.

Run 1: the dither advance
-------------------------

Commit 08d52d0. Every check passed but ``slack``, and ``goals`` stayed open on
the throughput figure (see ``signoff/pending``):

.. code-block:: text

   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.17559 ns, cov.banks[2].bank.dither_source.state[1]
         to cov.banks[2].bank.dither_source.state[21]; 30 of 17678 endpoints miss, by 1.206 ns in all

The path is the sixteen-step advance of a bank's dither LFSR. The RTL wrote it
as sixteen chained Galois steps, and synthesis mapped that to fourteen XOR and
XNOR cells in a row, each at 0.26 to 0.65 ns at the slow corner. The kit has
only one size of these cells, so repair on the routed layout had nothing to
work with. No next-state bit depends on more than twelve state bits, so the
advance was rewritten as one parity per bit (commit 6930c57). The covariance
unit test and the bench stay bit-exact. At placement the dither paths moved
from 1.1 ns to over 2.0 ns of slack with ideal clocks.

Run 2: three small misses
-------------------------

Commit 6930c57. The flow's own report after routing read +0.27 ns of setup at
the slow corner (+0.04 ns in run 1). Sign-off found three small misses:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew27066/X 303.6 fF (at most 300)
   FAIL  slack        37 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.060814 ns, bist.bist_sp[10] to cov.banks[3].bank.upper.fail_flag
         fail recovery/shift/slow_1p08V_125C: -0.010332 ns, rst_n to cov.columns[0].column.k[1]/RESET_B

The flow repairs on its own extraction, whose capacitance lies about 12% under
sign-off's at the slow corner, so a few paths that the flow saw as met stay
short. The memory test background bit fans out to every macro and compare, and
in shift the reset pin reaches every flop through the test-mode bypass under
the one-period bound of the asynchronous inputs.

ECO on the routed layout
------------------------

``flow/eco.tcl`` (``make eco-signoff``, as committed in 15a8b79, run in the
checkout of run 2) reads the routed database of run 2 with
the parasitics that sign-off extracted from it, repairs capacitance, setup and
hold with the scan and test pins free, legalizes, removes the wires of every
net on a new, resized or moved cell and routes those again. It changed 59 cells
and routed 116 nets again. The detailed router closed at 0 violations. A first
version also ran antenna repair, which put jumpers on 172 untouched nets and
left 360 routing violations, so antenna repair is left to the router and to
sign-off's check there.

=====================================  ===========  ===========  ===========
figure                                 run 1        run 2        ECO
=====================================  ===========  ===========  ===========
setup, worst (ns)                      -0.176       -0.061       +0.003
hold, worst (ns)                       +0.073       +0.046       +0.061
capacitance over limit (pins)          0            1            0
clock latency, registers (ns)          2.24         2.16         2.16
clock skew, registers (ns)             0.52         0.27         0.27
static IR drop (%)                     0.17         0.15         0.15
power, workload (mW)                   80.5         81.2         81.2
DRC, LVS                               pass         pass         pass
=====================================  ===========  ===========  ===========

The ECO layout ends ``SIGNOFF OPEN``: 28 checks pass, DRC and LVS among them,
and the only open item is the throughput goal of ``signoff/pending``. Its
figures are recorded in ``runs/signoff.csv``. The worst setup slack is +3 ps
at the slow corner in func, the worst hold slack +61 ps at the fast corner in
shift. The project's own checks pass on it:

.. code-block:: text

   clock func slow: insertion 2.302 ns, skew 0.246 ns, 7783 pins (34 on macros), extracted
   clock func fast: insertion 1.020 ns, skew 0.121 ns, 7783 pins (34 on macros), extracted
   topmetal: msel_top, 0 TopMetal2 shapes, 50 TopMetal1 shapes, 0 width and 0 spacing faults on TopMetal1
   utilization: 49.9% of the core less the macros, target 50%
   chain 0: 969 flops, 96 bits compared, 0 wrong   (chains 1 to 7 alike)

The setup margin of 3 ps is thin. The global router's overflow at the bank
channel mouths (13,712 tracks in run 2) is not cured, and the detailed router
closes there only because the flow routes past it. The constraints set no
clock-path slew limit, so the clock check does not judge clock slew; sign-off
holds clock pins to 150 ps at the typical corner (94 ps measured).
