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
``model``      Lanes clocked at the core period on one fixed phase, an ACK    M1 to M6,
``+seed=11``   timing calibration, then the model-check cases below, M3       test mode
               again in direction B, the enable cases, the commit cases and
               the further directed cases, each after a core reset, and last
               the test mode case.
=============  =============================================================  ==================

The eleven runs take about 7 s together on one core of this machine.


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


Further directed cases
----------------------

The ``model`` run goes on with cases that reach retry rules, aligner rules
and mutants that the random runs miss. Each starts with a core reset, like
the model-check cases, and ends with the exact counters of the table, the
emitted sequence numbers, the lost bit and the model's check of all 24
counters. Sequence numbers are those of direction A unless the table says
otherwise.

==========================  ============================================  ========================================
case                        frames and retry fields                       checks
==========================  ============================================  ========================================
M3 on every lane            on every virtual lane *v* of A and of B, 300  in each direction ``ACCEPTED`` 8 and
                            + 10 *v* and 301 + 10 *v* back to back, then  ``OVERFLOWS`` 0, each lane emits its two
                            an ACK of the second                          frames
NACK of E in the cycle of   vl 2: 1300, ACK 1300, then 1301 with NACK     ``ACCEPTED`` 2, ``GAPS`` 0, ``REWINDS``
its result                  1301 at the calibrated ACK offset, ACK 1301   0, ``SKIPPED`` 0, emitted 1300 and 1301
replay behind a             on every lane *v* of A and of B, 140 + 40     in each direction ``ACCEPTED`` 8 and
resynchronization           *v* resynchronizes and 108 + 40 *v* (same     ``REPLAYS`` 4, each lane emits its two
                            slot) follows back to back, then 141 + 40     frames with their own data
                            *v* and its ACK
NACK at the overflow point  vl 3: 900 to 931 fill the window, 932         lost bit set after 932, ``ACCEPTED`` 33,
                            overflows, NACK 932, 932 replayed, ACK 932    ``OVERFLOWS`` 1, ``REWINDS`` 1,
                                                                          ``SKIPPED`` 0, emitted 900 to 932
NACK ahead of the window    vl 0: 700 to 702, ACK 702, NACK 735 (32 past  lost bit clear after NACK 735 and set
                            ``O``), NACK 768 (33 past ``O``), 701         after NACK 768, ``REPLAYS`` 1,
                            replayed, 768, ACK 768                        ``SKIPPED`` 65, ``REWINDS`` 2, emitted
                                                                          700 to 702 and 768
NACK ahead of a lane that   vl 1 right after reset: NACK 1000, then 998,  ``REPLAYS`` 2, ``ACCEPTED`` 1,
never synchronized          999 and 1000, ACK 1000                        ``SKIPPED`` 0, ``REWINDS`` 1, emitted
                                                                          1000
deskew queue overflow       a control frame, then lane a1 delayed by six  ``DESKEW_LOSSES`` 1, no lane break, no
                            words, vl 2: 950 (four words) and 951 back    ``FCS_ERRORS``, ``ALIGNED`` of A set
                            to back, a0 delayed to match, 952, ACK 952    again, emitted 951 and 952
==========================  ============================================  ========================================

The deskew case goes past the skew of one lane cycle that :doc:`spec`
allows, on purpose. Lane a0's deskew queue is full when its fifth word
arrives, so that word pushes out the oldest one, which is the deskew loss of
:doc:`units/frame_aligner`. Lane a1's first two words are then older than
a0's head and are discarded, the lanes realign on word 3, and 950 never
opens, so it has no result at all. Only 951 reaches the tracker.

The test mode case sets ``test_mode`` inside a core and lane reset and keeps
``scan_en`` low, so every clock is ``core_clk`` and every reset output
follows its pin (:doc:`units/clock_reset`). It checks that:

* ``cfg_clk_out`` follows ``core_clk``, in reset too;
* the AXI4-Lite readies are low in reset, and ``s_axi_arready`` is high at the
  first core edge after ``core_rst_n`` rises;
* frames of both directions are accepted and emitted as the model predicts;
* ``STATUS.LANE_RESET`` shows a0 and a1 in a read taken at the second core
  edge after their pins fall, and is clear in a read taken at the second edge
  after the pins rise;
* a frame whose first word is captured at the first core edge after the lane
  pins rise is accepted;
* ``trc_a_valid``, held high by ``trc_a_ready`` low, is low after the first
  core edge of a core reset.

On a copy of the RTL in which one ``test_mode`` select of
``llrt_clock_reset`` is replaced by its synchronized reset, the check of that
reset fails, and the ``cfg_clk_out`` check fails with ``test_mode`` held low.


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
* Scan shift and ``scan_en``, which stays low. ``test_mode`` is high only
  in the last case of the ``model`` run.
* A FIFO overrun at the lane clock, which line-rate traffic cannot cause.
  Lane breaks are injected on the tap instead.


Coverage
--------

The coverage figures count all eleven runs together, with each module's
instances counted once. Run this from the repository root:

.. code-block:: text

   signoff run signoff/llrt.toml --only coverage -j 3 --out build/cov/signoff

The figures below come from ``signoff run --only
lock,design,bench,coverage,mutants`` at commit ``43acbb4`` (the frozen RTL of
``67c83f7``), against the bench of ``071f6b9`` on its own RTL. The bar is 90% of the lines and
90% of the branches.

==========  ======================  ======================
measure     bench of ``071f6b9``    with the further cases
==========  ======================  ======================
lines       98.63% (720 of 730)     99.59% (727 of 730)
branches    96.62% (286 of 296)     99.66% (295 of 296)
==========  ======================  ======================

These cases took the branches that were missing:

============================================  ============================================
branch                                        case
============================================  ============================================
``test_mode`` arms of ``llrt_clock_mux`` and  test mode
of the four reset selects in
``llrt_clock_reset``
deskew loss by a full queue                   deskew queue overflow
(``llrt_frame_aligner``)
``SKIPPED`` of a NACK at ``E`` on a lost      NACK at the overflow point
lane with ``rv`` set
NACK after ``E`` more than 32 past ``O`` on   NACK ahead of the window
a lane with its place
NACK after ``E`` on a lost lane with ``rv``   NACK ahead of a lane that never synchronized
clear
============================================  ============================================

One branch is still not taken, the follow step of the header stage
(``end else if (select_frame & frame_follow)`` in ``llrt_retry_tracker``,
with its two lines). A commit takes it only when ``Eh`` is behind the
committed frame or ``lost_h`` is set, and neither a reload nor a write
header of that lane falls in the same cycle. A write header sets ``Eh`` to
``seq + 1`` and clears ``lost_h``. After that only a reload lowers ``Eh`` or
sets ``lost_h``, and a reload cancels every queued write of the lane from
the next cycle on, while in its own cycle it takes precedence over the
follow step. No input sequence is known to reach the branch, but this
argument is not a proof, so the branch has no ``[[coverage.exclude]]``.


Mutants
-------

Run this from the repository root:

.. code-block:: text

   signoff run signoff/llrt.toml --only mutants -j 3 --out build/cov/mutants

The run took 432 s on three threads, at the commit of the coverage
figures. The draw of the earlier bench's column was made on the RTL of
``071f6b9``.

============  ===============  =====  ====================  ======================
draw          mutants          bar    bench of ``071f6b9``  with the further cases
============  ===============  =====  ====================  ======================
all           30 (1 set aside  26     28                    29
              and redrawn)
control       20               14     17                    19
============  ===============  =====  ====================  ======================

Three survivors of the earlier bench are caught now:

==========================================================  ===================================
mutant                                                      caught by
==========================================================  ===================================
27: ``select_frame & frame_follow`` stuck at 1 in the       replay behind a resynchronization
logic of ``lost_h_d`` (A)                                   (vl 1 of A)
95: ``header_class == CLASS_WRITE`` stuck at 0 in the       M3 on every lane (vl 0 of B)
logic of ``resync_h_q`` (B)
101: ``frame_minus_ack_seq == 12'd0`` stuck at 0 in         NACK of E in the cycle of its result
``frame_match`` (A)
==========================================================  ===================================

Mutants 27 and 95 act on one virtual lane only, which is why those cases now
run on every lane. Two mutants survive, and no test at the ports can catch
them:

* 5, ``clear_seen[0]`` stuck at 0 in ``~clear_seen`` (``llrt_regfile``).
  A clear of A's counters then lasts two core cycles instead of one. A clear
  in cycles *n* and *n* + 1 leaves the same counts as a clear in cycle
  *n* + 1 alone, and the specification fixes neither the core cycle of a
  clear against the AXI4-Lite handshake nor the cycle in which an event
  counts.
* 109, ``low_pending_q`` stuck at 1 in ``write_cycle & low_pending_q``
  (``llrt_frame_buffer``, A). The low half of the current target line is then
  written in every write cycle while ``dec_write`` is set, not only once. The
  target and ``low_data_q`` change together at the next header, so every
  extra write stores the data that the line already holds, and reads use
  the other cycles.


Four-state reset simulation
---------------------------

``tests/xstate`` holds a short Icarus testbench of the top level,
``xstate_tb``. Every input is held at a known value (idle lane words,
``trc_D_ready`` high, AXI4-Lite valids low, ``test_mode`` and ``scan_en``
low), ``core_clk`` runs at 941.2 ps and each lane clock at 1,280 ps on a
phase of its own, and every flop starts unknown. At 3 ns ``core_rst_n`` and
the four ``lane_L_rst_n`` go low together for 5.12 ns, the minimum length of
:doc:`spec`. From the eighth core edge after the release, when every domain
has left reset, the bench samples these outputs in the middle of each core
cycle for 200 cycles, and any bit that is X or Z fails the run:

* ``trc_a_valid``, ``trc_a_sof``, ``trc_a_eof``, ``trc_a_vl``,
  ``trc_a_bytes`` and the same five of B;
* ``cfg_clk_out``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bresp``,
  ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rdata``, ``s_axi_rresp``,
  ``s_axi_rvalid`` and ``scan_out``.

.. code-block:: text

   make -C tests/xstate          # ends with XSTATE PASS, or XSTATE FAIL and exit 1
   make -C tests/xstate broken   # the same bench with every reset left inactive

``broken`` exits 0 only when its run fails and reports ``trc_a_valid``
unknown, an output that the reset clears in the normal run. A run takes
about 8 s, most of it in the elaboration.

Icarus 13 does not accept these constructs of the RTL:

====================================  ====================================  ==============================
construct                             place                                 message
====================================  ====================================  ==============================
``|=>`` and ``|->`` in concurrent     ``llrt_retry_tracker.sv`` lines 738   syntax error
assertions                            to 748
enum variable assigned from a ``?:``  ``llrt_retry_tracker.sv`` lines 170,  this assignment requires an
of enum values                        172 and 480                           explicit cast
variable index followed by a second   ``llrt_retry_tracker.sv`` lines 257,  array index expressions must
index or a part-select into a         591 and 597, ``llrt_release.sv``      be constant here
multi-dimensional packed array        lines 58, 60, 62 and 119
(``queue_entry[i][4:3]``,
``prefer_q[v][u]``,
``pointer_q[pick_vl][4:0]``)
====================================  ====================================  ==============================

The Makefile therefore has yosys elaborate the RTL files that
``design.json`` lists (``read_slang --ignore-assertions``, ``proc``) into
plain Verilog under ``build/xstate``, with the models of ``model/`` as black
boxes. Icarus then runs that Verilog with the models themselves (the
reference model package is not part of it). The elaborated logic turns each
``if`` into a multiplexer, which passes an unknown select on where the RTL's
``if`` would take the ``else`` branch, so the check leans toward reporting
unknowns. The assertions are left out.

The check failed on the RTL of commit 071f6b9. ``trc_D_sof``, ``trc_D_eof``,
``trc_D_vl`` and ``trc_D_bytes`` of both directions stayed unknown after
reset until the first word left, because ``llrt_release`` loaded them on
the gated ``out_gclk`` and had no reset for them. They are now reset and
loaded on ``clk`` with ``take`` as the enable (:doc:`interface` gives their
reset value), and the check passes with every output known in every
checked cycle.


Scan shift simulation
---------------------

The block has 16 scan chains, stitched after global placement from
``scan_in[15:0]`` to ``scan_out[15:0]`` through the SI and QN pins of the
``SDFHx*`` flops. Chains 0 to 10 are on ``core_clk``, chain 11 on
``cfg_clk`` and chains 12 to 15 on the four lane clocks. With ``test_mode``
high every lane clock and ``cfg_clk`` are ``core_clk``, the reset
synchronizers are bypassed and the clock gates are held open, so a single
100 MHz clock shifts every chain. ``tests/scan`` checks that each chain
shifts, in simulation of the gate-level netlist.

Run it from the repository root on a database or on a netlist:

.. code-block:: text

   make -C tests/scan ODB=build/flow/llrt_placed.odb
   make -C tests/scan NETLIST=build/flow/results/asap7/llrt/base/6_final.v
   make -C tests/scan broken NETLIST=build/scan/llrt_placed.v

A database is first written out as ``build/scan/NAME.v`` by OpenROAD, so
the first command leaves the netlist that the third one reads. The
last line is ``SCAN PASS``, or ``SCAN FAIL`` with exit status 1. The logs of
the trace, the compile and the shift are kept in ``build/scan/NAME/``.

The check runs in two steps:

#. ``trace_chains.py`` reads the flat netlist and follows each chain from
   ``scan_in[i]`` through buffers and inverters to SI pins, and from each
   flop's QN to the next, until it reaches ``scan_out[i]``. It fails when a
   chain is open, forks, loops, leaves on another chain's output, or when a
   scan flop is on no chain or on two. It prints the length of each chain
   and whether the chain inverts (one inversion per flop and per inverter),
   and writes the flop list to ``chains.txt``.
#. ``scan_tb.sv`` drives the netlist in Icarus with ``test_mode`` and
   ``scan_en`` high, ``core_rst_n`` and the four ``lane_L_rst_n`` high and
   every other input low, including the lane clocks. It shifts the same
   number of cycles into all chains at once, in five segments that are each
   longer than the longest chain: zeros, ones, alternating bits, a
   pseudo-random run of each chain's own and zeros again. Every flop
   therefore holds 0 and 1 and makes both transitions. ``scan_in`` is
   applied and ``scan_out`` sampled on the falling edge of ``core_clk``.

A chain passes when every output bit from the cycle after its length on
equals its input that many cycles earlier, inverted if the chain inverts,
with no X or Z, and when the length measured at the first edge of the ones
segment equals the traced length. The random segments differ between the
chains, so two chains of equal length that were exchanged would fail.

The cell models are the kit's, copied at run time to ``build/scan/cells.v``
by ``cell_library.py`` for the R, L and SL thresholds. The copy makes two
changes. A delay of 20 ps is put on the output of every flop and latch,
because the clock gates and clock muxes have no delay in the models and a
flop behind them would otherwise sample its neighbour's new value. The
gates that only form the conditions of the timing checks are removed, which
cuts the shift on the placed netlist from 33 to 18 min. The clock gates
keep the kit's latch model. The SRAM macros use
``model/fakeram_256x128.sv`` and ``model/fakeregfile_128x64.sv``.

Results on the final netlist of run 012 (``build/flow``'s ``6_final.v``,
23,280 scan flops), from ``make signoff``:

=====  ==========  ======  =======  ========================
chain  clock       length  inverts  buffers on the scan path
=====  ==========  ======  =======  ========================
0-9    core_clk    1,631   yes      51 to 940
10     core_clk    1,624   no       497
11     cfg_clk     42      no       11
12     lclk_a0     1,330   no       1,283
13     lclk_a1     1,322   no       1,076
14     lclk_b0     1,330   no       930
15     lclk_b1     1,322   no       874
=====  ==========  ======  =======  ========================

Most buffers on the scan paths are hold buffers, from the repair after the
clock tree and from the ECO's shift-mode hold repair. An earlier placed
database, from before the capture flops of the reserved lane control bits
were kept, had chains 12 to 15 eight flops shorter and passed as well.
No inverter was found on any scan path. The shift takes 8,200 cycles (82 us
of simulated time), and all 16 chains pass. On the placed netlist, tracing
took 3 s, compiling 10 s with 1.3 GB of memory, and the shift 18 min on one
core with 0.5 GB.
Verilator 5.046 gave the same result on an earlier placed netlist of the
same size in 2 min of simulation, but its build took 65 min on two threads
with 8 GB of memory and it cannot show an X, so the Makefile uses Icarus.
The tracer also passes the global-placed and clock-tree databases, with the
same lengths.

``broken`` cuts chain 5 in a copy of the netlist (``cut_chain.py`` moves the
SI pin of its middle flop to an undriven net) and runs both steps on it.
It exits 0 only when both fail:

.. code-block:: text

   trace: chain  5 FAILED: chain 5 is open after dir_b_buffer.low_data_q[112]$_DFF_P_: ...
   scan: chain  5 length  1631 measured    -1 output x for 0, expected 1: FAIL, 6569 mismatches, 6569 unknown, first in cycle 1631
   SCAN FAIL
   scan: the check failed on the cut netlist, as it must

The shift of the cut copy uses the chain table of the intact netlist, and
the other 15 chains pass in it.

The simulation has no delays beyond the 20 ps above, so it shows the
connection and function of the chains in test mode but not their timing,
which static timing of the shift mode covers. Capture cycles
(``scan_en`` low) are not simulated. A change of the order of flops within
the chains, or a restitching that keeps every chain whole, also passes,
because a shift test cannot see it. The tracer reads only flat netlists.
