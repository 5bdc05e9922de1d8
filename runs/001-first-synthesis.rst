First full-size synthesis
=========================

The first synthesis of the complete RTL (``DEPTH`` = 4, RTL files hashed
``ec4cdf58572f``), with the settings of ``flow/config.mk``: ``CORNER=WC``,
``ASAP7_USE_VT = LVT RVT SLVT``, an empty ``ADDER_MAP_FILE``,
``SYNTH_ARGS = -noabc``, and ``DFFHQx4`` barred on make's command line. The
clock period is taken from ``constraints/llrt_func.sdc`` (941.2 ps).

Figures come from ``flow/report_synth.tcl`` on ``1_synth.odb``, before the
scan flops are swapped in. Cell counts leave out the 18 macros.

=====================  =============  =============
figure                 ``DEPTH`` = 4  ``DEPTH`` = 3
=====================  =============  =============
cells                  83,235         83,350
flops                  22,220         21,156
cell area              12,442 um2     12,254 um2
macro area             23,034 um2     23,034 um2
SLVT share             9.2 %          8.8 %
LVT share              28.2 %         26.6 %
=====================  =============  =============

The count is 66% over the 50,000-cell estimate, and ``DEPTH`` hardly moves
it: one step of depth is 1,088 flops (four lanes of 272 bits), and ABC's
mapping varies by more than the FIFO's read multiplexers save. Every
accepted depth lands at about 83,000 cells, within the ceiling of 100,000.
The count is dominated by 11,729 ``INVx1`` (the plain flops have only a
``QN`` output), 8,423 ``XNOR2x2`` of the CRC trees and 22,220 flops. The flops
by unit, from their names: lane FIFOs 4,272 (all four), aligners 3,600 each,
frame buffers 2,590 each, capture 1,052, trackers 944 each, release units
837 each, register file 921.

Each stage took:

==============================  ========
step                            time
==============================  ========
canonicalize (read_slang)       4 s
yosys synthesis and ABC         100 s
``1_synth.odb``                 14 s
``make synth`` in all           127 s
==============================  ========

The RTL changed twice during the placement work (release unit and retry
tracker). The synthesis that the placement in :doc:`003-placement` rests on
gave 86,987 cells, 23,246 flops and 12,934 um2 at ``DEPTH`` = 4, with 8.8%
SLVT, so the count only grows with the finished RTL.

Not checked here: timing (the first figures are at placement, in a later
record).
