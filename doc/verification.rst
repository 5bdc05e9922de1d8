Verification
============

The top-level testbench ``llrt_tb`` drives all four lanes of ``llrt`` from a
model of the link, both far endpoints included, and checks every word that
leaves ``trc_a_*`` and ``trc_b_*``, the AXI4-Lite registers and the twelve
counters of each direction against a reference model written from
:doc:`spec` and :doc:`interface`. It was written without reference to the
unit RTL.

=============================  ==============================================================
file                           contents
=============================  ==============================================================
``model/llrt_ref_pkg.sv``      reference model: frame judgement (CRC-32, lengths, types),
                               header stage, commit stage and release of each virtual lane,
                               counter prediction, trace output matching
``tb/llrt_link_pkg.sv``        link generator: far senders with go-back-N replay, far
                               receivers with ACK and NACK, frame builder, lane slot queues,
                               tap damage
``tb/llrt_tb.sv``              clocks, resets, lane drivers, trace monitor, AXI4-Lite master,
                               the eleven runs
=============================  ==============================================================


Running the bench
-----------------

Build with Verilator 5 from the repository root, with every RTL file, the
memory and clock gate models and the bench. The kit's buffer cell model is
needed because ``llrt_clock_reset`` instantiates ``BUFx4_ASAP7_75t_R``.

.. code-block:: text

   verilator --binary --timing -j 3 --top-module llrt_tb -Wno-fatal \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
     rtl/*.sv model/*.sv tb/*.sv --Mdir build/bench/obj -o llrt_tb
   build/bench/obj/llrt_tb +test=workload +seed=1 +period_ns=0.9412

Keep ``model/llrt_ref_pkg.sv`` ahead of ``tb/llrt_link_pkg.sv`` and that
ahead of ``tb/llrt_tb.sv`` in the file list, because the packages must be
compiled before their users. The last line of a run is ``BENCH PASS`` or
``BENCH FAIL``. A watchdog ends a run after 120 us of simulated time.

These plusargs help when a run fails and change no check:
``+debug_dir=D +debug_vl=V`` prints the frames, retry fields, emitted frames
and open readings of one virtual lane, ``+dump_lo=T +dump_hi=T`` prints
every trace output cycle in a window (ns), and ``+show_bubbles`` prints idle
output cycles inside the capacity window.


How the checking works
----------------------

The link generator builds each frame as the specification defines it: the
header in bits 63:0 of word 0, a length that matches two or four words, the
Ethernet CRC-32 over every byte before the FCS, stored least significant
byte first at the end. Lane 0 of a direction carries bytes 0 to 31 of each
word and lane 1 bytes 32 to 63, with the same ``sof``, ``eof`` and ``tag``
and random reserved control bits. Lane data changes 0.3 ns after the lane
clock edge.

Each far endpoint sends data frames on four virtual lanes with sequence
numbers that start near 4095, so every run crosses the wrap. It replays from
a NACK in the original bytes, old retry fields included, and retransmits
after a time-out. Each far receiver accepts frames in order, ACKs the latest
accepted frame after a delay, and NACKs the frame it expects when a frame
arrives damaged or after a gap. A frame can be damaged before the tap (bad
at the tap and at the receiver), after the tap (good at the tap, NACKed by
the receiver) or on the tap only (bad at the tap, accepted and ACKed by the
receiver).

The reference model judges every frame from the bits on the lanes and
applies the header-stage classes and the commit-stage rules of the
specification to each virtual lane. Because only the ports are visible, the
order of events inside the block is known only within the spec's bounds: a
header follows the lane capture by up to 2.5 core cycles, a result comes two
to eight cycles after its header, and a peer ACK or NACK acts one to four
cycles after its carrying frame's result. Where these windows overlap, or
where a rule depends on ``O`` (which the ports show only through the frames
emitted), the model keeps every reading that the rules allow and drops a
reading as soon as an emitted frame contradicts it. Readings whose state
agrees are merged, with each counter kept as a range. A run fails when no
reading explains the output, or when more than 600 readings stay open.

Every run checks, on both trace outputs:

* each emitted frame is the next frame that some reading releases on its
  virtual lane: data words, word count, ``vl``, ``sof``, ``eof``, ``bytes``
  of each word, and the timestamp;
* the emitted frames of each virtual lane are frames the far receiver
  accepted, in its order, each once;
* timestamps lie within three cycles of a common distance from the lane
  pins, rise within each virtual lane, and follow the arrival order of the
  frames within a direction;
* outputs hold while ``trc_D_valid`` is high and ``trc_D_ready`` low, the
  words of a frame go back to back while ``trc_D_ready`` is high, and
  frames are never interleaved;
* ``cfg_clk_out`` runs at half the core clock with no pulse shorter than a
  core period, and rests low during a core reset;
* at every quiet point the twelve counters of each direction lie in the
  model's range, and ``STATUS`` shows no lane in reset, both directions
  aligned, and the lost bits that every reading agrees on.


Runs
----

=============  =============================================================  ==================
plusargs       drives and checks                                              findings
=============  =============================================================  ==================
``+test=``     Both directions at line rate (1.28 ns lane clocks, random      activity for
``workload``   phases), frames of two and four words on four virtual lanes,   power
``+seed=1``    ACKs in the other direction's headers, a few control frames,
               ``trc_ready`` high 97% of the time in short stalls. About
               1,300 frames each way, full checking.
``capacity``   Lanes clocked at the core period, one random phase per         R8
``+seed=2``    direction and no skew, one data word per core cycle each way,
               ``trc_ready`` high. After warm-up the outputs are stalled for
               120 cycles to build a reserve of released frames, then held
               high. Words delivered over 2,400 cycles give
               ``FIGURE direction_gbps``, the lower direction, 544 for one
               word a cycle.
``nack``       Line rate with 4% of frames damaged after the tap and 1%       R10
``+seed=3``    before it, so NACKs, replays and gaps are frequent. The far
               senders replay 10 ns after a NACK passes the tap, so that
               replays land right after the latest cycle at which the spec
               lets the NACK act (five cycles after the CRC). The run fails
               unless at least five replays land in the four cycles after
               that bound.
``errors``     A single-bit error in every byte position of a two-word and a  R2
``+seed=4``    four-word frame, ``err`` on every word and lane half, lengths
               8, 124, 125 and 252, nonzero reserved header bits, malformed
               frames (length 0, 7, 125, 200, 253 and 255 on two words, 8,
               124, 253 and 255 on four, type 2 and 3, ACK kind 3, one and
               three words), and a 700-cycle output stall that overflows
               windows.
``stall``      Full traffic with ACKs flowing while A, then B, then both      R1
``+seed=5``    outputs stall for 400 to 600 cycles, past the window. After
               each stall new data waits until the outputs drain. The run
               fails unless at least one window overflows.
``resets``     ``core_rst_n`` alone in mid-traffic (30 cycles), then at the    R7
``+seed=6``    minimum length of 5.12 ns in each of six successive core
               cycles after a lane edge; each lane reset alone at 5.12 ns
               and for 25 lane cycles; all lane resets together; every reset
               together. After each core reset, an AXI4-Lite write and read
               of ``CTRL`` are held from the first ``cfg_clk`` edge,
               ``trc_ready`` rises in the first core cycle, and a control
               frame is the first lane word after the lanes leave reset.
               After each lane reset the first frame captured after the
               fifth lane edge must be accepted. A read response is left
               waiting across the long core reset.
``axi``        Every register after reset (ID, also at offsets 1 and 3,       R3
``+seed=7``    ``CTRL``, ``CLEAR``, ``STATUS``, all 24 counters), eight
               unmapped addresses for SLVERR on read and write, writes to
               read-only registers, ``wstrb`` of zero and of the upper
               bytes, a write and a read of ``CTRL`` in the same cycle, late
               ``bready`` and ``rready``, 200 replays two lane cycles apart
               on A and 200 control frames on B counted exactly, ``CLEAR``
               of each direction, and ``STATUS`` while lane a1 is held in
               reset. Last, a core reset released 0.1 ns after a core edge:
               ``s_axi_arready`` must rise at the first ``cfg_clk`` edge
               after the sixth core edge.
``deskew``     Line rate with the two lanes of a direction on one clock       R4
``+seed=8``    phase and one lane cycle apart, a1 behind a0 and b0 behind
               b1, then the other way round after an idle gap; no breaks
               or realignments may be counted. Then a single lane reset of
               a0 and of b1 in mid-traffic.
``tap_loss``   Line rate with 2% of frames damaged on the tap only (FCS bit   R6
``+seed=9``    or ``err``), and four frames that lose one word on one lane
               of the tap, each counted as exactly one lane break.
``review``     A frame lost on the tap followed by a NACK of the next frame   R6, release
``+seed=10``   (NACK ahead of the window, six times); stale NACKs and ACKs    order
               behind the ACK point in control and data frames; a lane lost
               on the tap that then sees a replay of six frames older than
               its latest ACK, in each direction; and a burst of four-word
               frames on virtual lane 3 of A right after all four windows
               of A, each 26 frames deep, are released together. The burst
               must not overflow. Then 32 rounds of the NACK ahead of the
               window on every virtual lane of both directions, which skip
               every slot once as empty.
``model``      Lanes clocked at the core period on one fixed phase, an ACK    M1 to M6
``+seed=11``   timing calibration, then the model-check cases below, M3
               again in direction B, the enable cases and the commit
               cases, each after a core reset.
=============  =============================================================  ==================

The eleven runs take about 8 s together on one core of this machine.


Model-check cases
-----------------

The ``model`` run turns the counterexamples of :doc:`model_check` into
directed cases. Each case starts with a core reset and an enable, so every
virtual lane has ``E``, ``A`` and ``O`` at zero, is lost and has ``rv``
clear. The frames are data frames of direction A, with sequence numbers
after zero, and the retry fields come in control frames of direction B,
sent after the frames they acknowledge. The window of 32 slots replaces the
model's two, so a full window takes 32 frames and two frames share a slot
when their sequence numbers differ by 32.

At the end of each case the bench reads A's counters and compares them with
the exact values in the table, compares the sequence numbers emitted on the
lane with the list given, checks the lane's ``STATUS`` lost bit (clear in
every case) and runs the reference model's check of all 24 counters.

====  ========================================================  =====================================
case  frames and retry fields (virtual lane, start)             checks
====  ========================================================  =====================================
M1    vl 0: 100 damaged on the tap, ACK 100, ACK 100 again,     ``FCS_ERRORS`` 1, ``REPLAYS`` 1,
      ACK 99, NACK 101, 100 replayed, 101, ACK 101              ``ACCEPTED`` 1, ``SKIPPED`` 0,
                                                                ``REWINDS`` 0, emitted 101
M2    vl 1: 200 damaged after the tap, NACK 200, 200 damaged    ``ACCEPTED`` 2, ``GAPS`` 2,
      on the tap, 201, 202, ACK 201, NACK 200 again, ACK 202,   ``FCS_ERRORS`` 1, ``SKIPPED`` 3,
      203, ACK 203                                              ``REWINDS`` 1, emitted 203
M3    vl 2: 300 and 301 back to back, ACK 301                   ``ACCEPTED`` 2, ``OVERFLOWS`` 0,
                                                                emitted 300 and 301
M4    vl 3: 400, 401 and 402 back to back, ACK 402              ``ACCEPTED`` 3, ``GAPS`` 0,
                                                                ``SKIPPED`` 0, emitted 400 to 402
M5    vl 0: 500 to 531 fill the window, 532 (four words),       ``ACCEPTED`` 33, ``OVERFLOWS`` 1,
      NACK 500 and ACK 505 before 532's result, ACK 505         ``SKIPPED`` 33, ``REWINDS`` 1,
      again, 533, ACK 533                                       emitted 533
M6    vl 1: 600, 601, ACK 600 before 600's result, 633 (four    ``ACCEPTED`` 1, ``SKIPPED`` 32,
      words, the slot of 601), ACK 601, ACK 633                 ``REPLAYS`` 1 or 2, ``GAPS`` 0 or 1,
                                                                nothing emitted on ACK 601, emitted
                                                                633
====  ========================================================  =====================================

M1 checks that a repeated ACK below the floor of a lost lane is stale, and
that a NACK at the floor changes nothing. M2 checks that a repeated NACK
below the floor is stale, so ``SKIPPED`` counts the three frames once. M3
checks that the frame behind a resynchronizing frame is written, because
room is counted from the resynchronizing sequence (300 is more than 32
after ``O``). M4 checks that the commit of a resynchronization does not
reload ``Eh`` behind a queued write. M5 adapts its counterexample to the
real window: 532 is ``noroom`` at its header, the NACK empties the window
and the ACK makes the lane lost, so the rules accept 532 as a
resynchronization. It counts as an overflow and the floor stays at 506, so
the repeated ACK 505 adds nothing. M6 checks that the reload at 600's result
cancels the queued 601: 633 then resynchronizes, writes the slot of 601,
and 601 must not commit over it.

M3 to M6 need frames of one virtual lane inside one header-to-result
window, and M5 and M6 also need a retry field of B to act in a chosen cycle
of that window. The bench finds these cycles at the ports alone. The
``model`` run clocks all four lanes at the core period on one fixed phase, so
the crossing latency is constant and a frame's words reach the aligner one
per cycle in the order they leave the lane pins. Every emitted data frame
must then show the same distance between its ``trc_a_timestamp`` and the
``timebase`` value at its first lane word (the run prints it as
``calibration: A frames are joined N core cycles after their first lane
word``), and the run fails when one differs.

Before M3 the run calibrates where an ACK lands. For each offset from -4 to 6
lane slots it resets the core, sends one data frame on virtual lane 2 of A
(two words, then four words) and an ACK of it in a control frame of B that
starts that many slots later, and watches whether the frame is emitted. The
frame is emitted only when the ACK acts after its result, so the first
releasing offset, minus one, is the offset at which the ACK acts in the
cycle of the result. The run fails when no edge is found or when a later
offset stops releasing. M5 places ACK 505 at that offset for a four-word 532,
with NACK 500 in the control frame just before it. M6 places ACK 600 at that
offset for 600. M3, M4 and M6 send their frames back to back, and each case
checks at the lane pins that its frames left two and four cycles apart.

The enable cases start each direction disabled after a core reset, with the
other one enabled. Three frames on each virtual lane of the disabled
direction, and ACKs of them, must leave ``ACCEPTED`` at zero and emit
nothing. After the enable, three more frames on each lane must be accepted
and emitted, because each lane resynchronizes on its first frame, and every
lost bit must be clear.

The commit cases set a floor of 100 on virtual lane 2 of A with an ACK of
99, then send a replay of 50, an idle gap of zero to four slots, and 100 and
101 back to back. The replay is two or four words long, so in one of the ten
cases its result commits between the header of 100 (a resynchronization) and
the header of 101. In every case 50 counts as a replay, 100 and 101 are
accepted and emitted, and ``SKIPPED`` stays at zero.

The slot case of the ``review`` run holds the far receivers' ACKs during
each round, so the NACK of *n* + 1 reaches the tracker ahead of any ACK of
*n* and the lane keeps its place. Every round moves each lane by three
sequence numbers, so 32 rounds mark each of the 32 slots empty once inside
the released range. Both directions must count exactly 128 in ``SKIPPED``
and keep every lane's place.

A case whose interleaving is not reached fails on its mutant only, not on
the correct RTL, so the interleaving rests on the calibration and on the
following evidence. Each case was run against a copy of the RTL with its fix
removed, and each failed there with counters that differ from the table.


Choices the specification leaves open
-------------------------------------

The bench accepts either reading of each point below.

* An ACK before ``A`` on a lost lane with ``rv`` clear. The retry rules
  call it stale, while :doc:`model_check` lets any ACK with ``rv`` clear move
  the floor.
* The counter of a cancelled ``write`` frame that the rules accept: none,
  ``REPLAYS`` or ``GAPS``.
* Whether a reload by a peer ACK or NACK cancels the head of the queue when
  that frame's result may fall in the same cycle.
* Which lane counts the break when a lane reset cuts an open frame, and
  whether a lane break also counts as a realignment in ``DESKEW_LOSSES``.
* The distance of a timestamp from the lane pins for frames captured within
  20 ns after a reset of their direction. Their order is still checked.
* ``s_axi_*ready`` while ``core_rst_n`` is low, when ``cfg_clk`` is stopped.
  The bench checks that no transfer is taken at the first two ``cfg_clk``
  edges after the restart and that no response is left over.
* ``trc_D_valid`` in the first cycles of a core reset, before the
  synchronizer reaches the logic. It is checked from five core cycles after
  the pin falls.

The bench also rests on two assumptions of its own. At most four frames of
one virtual lane are read from the buffer and not yet emitted, which bounds
``O`` while an output is stalled. Frames of one virtual lane are kept 12 ns
apart in every run except ``workload``, ``capacity`` and ``model``, so that
each result precedes the next header of its lane by the spec's bounds. Without this
rule the readings after a resynchronization or an abort cannot be told
apart from the ports.


Not checked
-----------

* M7 (a slot return between a header and its result), which is not a case
  of its own. The random runs cover it only by chance.
* Frames longer than four words, a ``sof`` without ``eof`` and four-word
  control frames, whose handling the specification does not give.
* Counter wrap at 2^32, and a clear and an event in the same cycle. A clear
  that lasts two core cycles gives the same counts as a clear one cycle
  later, and the ports fix neither the core cycle of a clear against the
  AXI4-Lite handshake nor the core cycle in which an event counts.
* Counter values read while traffic is running. Counters are compared at
  quiet points only.
* That the NACK path wins over a pending release read inside the block. The
  ``nack`` run only shows at the ports that replays right after the latency
  bound are accepted while the output is busy.
* The exact priority among virtual lanes at the output. Only its outcome,
  no overflow in the ``review`` burst, is checked.
* Scan shift, ``test_mode`` and ``scan_en``, which stay low.
* A FIFO overrun at the lane clock, which line-rate traffic cannot cause.
  Lane breaks are injected on the tap instead.
