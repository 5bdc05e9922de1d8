Verification
============

The top-level testbench ``llrt_tb`` drives all four lanes of ``llrt`` from a
model of the link, both far endpoints included, and checks every word that
leaves ``trc_a_*`` and ``trc_b_*``, the AXI4-Lite registers and the fourteen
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
                               tap damage, lane halves that disagree on ``sof`` or ``eof``
``tb/llrt_tb.sv``              clocks, resets, lane drivers, trace monitor, AXI4-Lite master,
                               the twelve runs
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
and random reserved control bits. Only the delimiter case of the ``model``
run and a few frames of the ``errors`` run give lane 1 a ``sof`` or ``eof``
that differs from lane 0's. Lane data changes 0.3 ns after the lane clock
edge.

Each far endpoint sends data frames on four virtual lanes with sequence
numbers that start near 4095, so every run crosses the wrap. It replays from
a NACK in the original bytes, old retry fields included, and retransmits
after a time-out. Each far receiver accepts frames in order, ACKs the latest
accepted frame after a delay, and NACKs the frame it expects when a frame
arrives damaged or after a gap. A frame can be damaged before the tap (bad
at the tap and at the receiver), after the tap (good at the tap, NACKed by
the receiver) or on the tap only (bad at the tap, accepted and ACKed by the
receiver).

The reference model judges every frame from the bits on the lanes. A word
whose two halves carry different ``sof`` or ``eof`` bits makes its frame
bad, as ``err`` on either half does, and so does a last word with ``eof``
clear on both halves, since the aligner then cuts the frame. The model then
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

The model also counts, on each lane, the valid lane words whose reserved
control field is not zero, from the capture edge that the bench drives them
for. It follows the description of ``LANEn_RESERVED`` in :doc:`interface`
alone: a word captured while its lane is held in reset never counts, a word
captured in the four lane cycles before a reset pin falls or in the six after
it rises is left open, as is a word captured in the ten core cycles before a
clear, and every other word counts once. Idle words never count, whatever
their reserved bits.

Every run checks, on both trace outputs:

* each emitted frame is the next frame that some reading releases on its
  virtual lane: data words, word count, ``vl``, ``sof``, ``eof``, ``bytes``
  of each word, and the timestamp;
* the emitted frames of each virtual lane are frames the far receiver
  accepted, in its order, each once;
* timestamps lie 0 to 7 cycles from the lane pins and within three cycles
  of a common distance (frames just after a lane reset may lie later, see
  the settled cases), rise within each virtual lane, and follow the arrival
  order of the frames within a direction;
* outputs hold while ``trc_D_valid`` is high and ``trc_D_ready`` low, the
  words of a frame go back to back while ``trc_D_ready`` is high, and
  frames are never interleaved;
* ``cfg_clk_out`` runs at half the core clock with no pulse shorter than a
  core period, except a high phase that the fall of ``core_rst_n`` ends, and
  rests low during a core reset;
* ``trc_D_valid`` is low from the third core edge after ``core_rst_n`` falls
  (the first in test mode) until the next enable;
* from 0.2 ns after ``core_rst_n`` falls to the second ``cfg_clk_out`` edge
  after it rises, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
  ``s_axi_bvalid`` and ``s_axi_rvalid`` are low, and no handshake of any of
  the five channels completes at an edge while the pin is low or at the
  first three edges after it rises;
* at every quiet point the fourteen counters of each direction lie in the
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
               three words), four-word frames whose lane 1 ``sof`` or
               ``eof`` differs from lane 0's on the first, a middle or the
               last word, and a 700-cycle output stall that overflows
               windows.
``stall``      Full traffic with ACKs flowing while A, then B, then both      R1
``+seed=5``    outputs stall for 400 to 600 cycles, past the window. After
               each stall new data waits until the outputs drain. The run
               fails unless at least one window overflows.
``resets``     ``core_rst_n`` alone in mid-traffic (30 cycles), then at the    R7
``+seed=6``    minimum length of 5.12 ns in each of six successive core
               cycles after a lane edge; each lane reset alone at 5.12 ns
               and for 25 lane cycles; all lane resets together; every reset
               together. After these core resets, an AXI4-Lite write and
               read of ``CTRL`` are held from the first ``cfg_clk`` edge,
               ``trc_ready`` rises in the first core cycle, and a control
               frame is the first lane word after the lanes leave reset.
               After each lane reset the first frame captured after the
               fifth lane edge must be accepted. Two more core resets, of
               30 cycles and of 5.12 ns, fall with transfers open, first a
               read response waiting and the write readies high, then a
               write response waiting and ``s_axi_arready`` high. A write
               and a read of ``CTRL`` stay offered through each reset, and
               ``s_axi_bready`` and ``s_axi_rready`` rise inside it. Both
               must be taken at the fourth restarted ``cfg_clk`` edge and
               answered at the fifth.
``axi``        Every register after reset (ID, also at offsets 1 and 3,       R3
``+seed=7``    ``CTRL``, ``CLEAR``, ``STATUS``, all 28 counters), eight
               unmapped addresses for SLVERR on read and write, writes to
               read-only registers, ``wstrb`` of zero and of the upper
               bytes, a write and a read of ``CTRL`` in the same cycle, late
               ``bready`` and ``rready``, 200 replays two lane cycles apart
               on A and 200 control frames on B counted exactly, ``CLEAR``
               of each direction, the clear cases below, and ``STATUS``
               while lane a1 is held in reset. Last, a core reset released
               0.1 ns after a core edge:
               ``s_axi_arready`` must rise at the first ``cfg_clk`` edge
               after the sixth core edge.
``deskew``     Line rate with the two lanes of a direction on one clock       R4
``+seed=8``    phase and one lane cycle apart, a1 behind a0 and b0 behind
               b1, then the other way round after an idle gap; no breaks
               or realignments may be counted. Then a single lane reset of
               a0 and of b1 in mid-traffic.
``tap_loss``   Line rate with 2% of frames damaged on the tap only (FCS bit   R6
``+seed=9``    or ``err``), and four frames that lose one word on one lane
               of the tap, each counted as exactly one lane break and one
               deskew loss.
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
``+seed=11``   timing calibration, then the model-check cases below, M3       test mode,
               again in direction B, the enable cases, the commit cases,      C1, C2
               the further directed cases, the settled cases, the reserved
               field case and the delimiter case, each after a core reset,
               and last the test mode case.
``cuts``       Lanes clocked at the core period on one phase, each case       frame ends,
``+seed=12``   after a core reset, with A's counter deltas, emitted frames    breaks, the floor
               and lost bits compared with exact figures. A bad frame that    compare
               ends at the next frame's first word or at a lane break
               changes no state, so the next good frame is taken: a frame
               with ``eof`` on its first word, a lane 0 ``sof`` on a last
               word whose payload names a lost lane, a last word that a0
               loses (then the NACK and the replay), and a last word
               without lane 0 ``eof`` on a lost lane with ``rv`` set. A
               last word lost on a0 while a1 leads by 140 to 830 ps costs
               no later frame (16 trials, a control frame next). A
               four-word frame whose word 1 is lost on a0, a1 or both
               counts in ``FCS_ERRORS`` (12 trials). A frame at
               ``ack_seq + 2048`` resynchronizes a lane whose floor that
               ACK sets in the cycle of the frame's result or one or two
               cycles before, for frames of two and four words. So does
               a frame at or after the ``ack_seq`` of a NACK after ``E``
               that sets the floor in those cycles, while ``ack_seq - 1``
               is a replay. Last, with a0 and a1 at the rated 1,280 ps, a
               four-word frame whose word 1 is lost on a0, a1 or both while
               the lanes are skewed by 840 to 1,220 ps, either lane ahead,
               counts in ``FCS_ERRORS`` and costs no later frame (48
               trials), and after runs of lost words the timestamps of
               A's data frames stay within one band of two cycles from the
               pins (five directed trials and three traffic parts). A
               NACK after ``E`` on every lane of A, 33 to 40 past ``O``
               with bit 3 of its seq set, makes the lane lose its place,
               and one 32 past ``O`` rewinds ``E`` (12 trials). Case 8,
               last, runs on B's counters with b0 and b1 at 1,280 ps: a
               bad frame whose last word one lane loses while its partner
               leads by 960 to 1,220 ps, so that the partner has queued its
               halves of the lost word and of the next word, costs no later
               frame (8 trials). Case 10: a bad frame of two or four words
               whose result falls in the header cycle of the next frame of
               its lane (one idle word between them), that frame without
               ``eof`` and cut by a control frame, then the NACK of the bad
               frame at ``E``, its replay and the next frame, both taken
               (4 trials on vl 2 and 3, and 4 with no idle word or two,
               which put the result one cycle after or before that header).
               ``+cut=1a``, ``1a-sof``, ``1b``, ``1c``, ``2`` to ``10`` runs
               one case alone, and ``+cut=2.5`` one trial.
=============  =============================================================  ==================

In sign-off's bench build at commit ``fb056dc`` the twelve runs took 11.4 s
of simulation together, the ``cuts`` run 3.4 s of it.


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
every case) and runs the reference model's check of all 28 counters.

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
      words, the slot of 601), ACK 601, ACK 633                 ``REPLAYS`` 1, ``GAPS`` 0,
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
emitted sequence numbers, the lost bit and the model's check of all 28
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
follows its pin (:doc:`units/clock_reset`), except the clear of the
AXI4-Lite readies and response valids. It checks that:

* ``cfg_clk_out`` follows ``core_clk``, in reset too;
* the AXI4-Lite readies are low in reset, and ``s_axi_arready`` is low at the
  first two core edges after ``core_rst_n`` rises and high at the third;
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

On the RTL of ``e2e9f84``, from before the asynchronous clear of the AXI4-Lite
readies and response valids, the ``resets``, ``axi`` and ``model`` runs
fail. The five outputs keep their values through each core reset, and in the
first core reset of ``resets`` with transfers open, the offered write and the
waiting read response complete at the first restarted edge:

.. code-block:: text

   ERROR 1204347: axi handshake (write 1, write response 0, read 0, read data 1) in a core reset, at cfg_clk_out edge 1 after the restart


Settled cases
-------------

Wherever two requests meet on one lane, counter or port, the specification
gives the outcome, and the bench checks that outcome exactly. The cases
below are those where the timing inside the block decides it.

=============================  ===================================  ===================  ============================
case                           outcome                              stated in            checked by
=============================  ===================================  ===================  ============================
an ACK before ``A`` on a lost  stale: ``R``, ``rv`` and ``A`` stay  :doc:`spec`, Lost    ACK before ``A`` (``model``),
lane with ``rv`` clear                                              lanes                every run's model
a cancelled ``write`` frame    no counter moves                     :doc:`spec`,         reload one cycle before the
that the rules accept                                               Commit stage         result, M6 (``model``)
a reload by an ACK or NACK in  the head is not cancelled: it is     :doc:`spec`,         reload in the cycle of the
the cycle of the head's        judged after the ACK or NACK and     Commit stage         result and one cycle after
result                         committed if the rules accept it                          (``model``)
a lane reset that cuts an      one ``DESKEW_LOSSES`` if aligned,    :doc:`spec`,         lane reset cases
open frame, and a tag break    a break of each lane in reset and    Resets;              (``model``); ``resets``,
                               none of the partner; a tag break     :doc:`interface`,    ``deskew``, ``axi``,
                               counts its lane and one              Counters             ``tap_loss``
                               ``DESKEW_LOSSES``
timestamps after a reset       at most seven cycles from the pins   :doc:`spec`,         every run's timestamp check
                               for frames captured in the 20 ns     Resets
                               after a lane reset; every other
                               frame within the usual band
AXI4-Lite outputs in a core    readies and response valids low      :doc:`interface`,    every core reset of every
reset                          from the fall of ``core_rst_n`` to   AXI4-Lite            run; transfers open across
                               the second restarted edge; a                              a core reset (``resets``);
                               transfer offered through the reset                        test mode case
                               is taken at the fourth
``trc_D_valid`` at a core      a word can move at the first three   :doc:`spec`,         every run's monitor; word
reset                          core edges and holds at the first    Resets;              offered at a core reset
                               two while ``trc_D_ready`` is low;    :doc:`interface`,    (``model``); test mode case
                               zero after the third                 Trace output
a ``CLEAR`` write against the  acts at the core edge of the         :doc:`interface`,    clear cases (``axi``)
AXI4-Lite handshake and an     write's ``cfg_clk`` edge *W*: an     Counters
event                          event of the cycle that ends at *W*
                               is cleared, one of the next cycle
                               counts
=============================  ===================================  ===================  ============================

The case of an ACK before ``A`` sends ACK 4000 on virtual lane 3 of A right
after a core reset, which is before ``A`` = 0, then frame 3990 and its ACK.
3990 must resynchronize and be emitted, with ``ACCEPTED`` 1, ``REPLAYS`` 0
and ``SKIPPED`` 0. A floor at 4001 would have made 3990 a replay.

The reload cases place NACK 0 at the calibrated offset of the result of
frame 0 on virtual lane 1 of A, a lane with ``E``, ``A`` and ``O`` at zero,
lost, and ``rv`` clear, and one cycle before and after it. In the result's
cycle the NACK regains the place first and frame 0 is accepted at ``E``:
``ACCEPTED`` 1, ``REWINDS`` 1, and 0 is emitted after ACK 0. One cycle
before, the NACK's reload cancels frame 0, which the rules then accept, so
no counter moves; ACK 0 finds the lane at ``E`` = 0 and makes it lost with
``SKIPPED`` 1, and frame 1 resynchronizes and is emitted. One cycle after,
frame 0 resynchronizes first and the NACK discards it: ``ACCEPTED`` 2,
``SKIPPED`` 1, and only 1 is emitted. The three outcomes differ, so the cases
also show that the calibration placed the NACK where the case needs it.

The lane reset cases align the lanes with a control frame, send the
four-word frame 960 on virtual lane 2 and pull the reset of a0, of a1, or of
b0 and b1 together low for 5.12 ns, four core cycles after the frame's first
word is captured. With the lanes at the core period the reset then lands
after the frame's first words are joined. A scan of the delay on this bench
cut the frame at three to five cycles, lost it whole below and let it
through above. Each case expects ``FCS_ERRORS`` 1, ``DESKEW_LOSSES`` 1, a
break of each lane in reset and none of its partner, and then 961 accepted
and emitted. In the random runs a lane reset must count one deskew loss,
one for a pair reset together, and at most one break of its own lane, and a
core reset counts neither.

The case of a word offered at a core reset holds frame 1400 on ``trc_a``
with ``trc_a_ready`` low and pulls ``core_rst_n`` low 0.3 ns after a core
edge. The word and its outputs must hold after the first and the second core
edge, and ``trc_a_valid``, ``trc_a_vl``, ``trc_a_sof``, ``trc_a_eof`` and
``trc_a_bytes`` must be zero after the third and the fourth.

The clear cases hold one two-word frame at the output and drive the
``CLEAR`` write's valids from a ``cfg_clk`` edge *E0*, so that the write is
taken at *W* = *E0* + 4 core edges. ``trc_D_ready`` is high for exactly the
two cycles that move the frame's last word at *W* - 1, *W*, *W* + 1 or
*W* + 2 on A, and at *W* and *W* + 1 on B. The bench checks the handshake
and the edge of the last word, then ``EMITTED``: 0 for *W* - 1 and *W*, 1 for
*W* + 1 and *W* + 2. A read of ``EMITTED`` taken at *W* must return the count
from before the clear, and one taken at the next ``cfg_clk`` edge must
return zero. The model takes each clear at *W*, so the quiet point that
follows compares every counter.

The frame timestamps of a direction are held to the learned band, at most
three cycles from the distance that the other frames share, except for frames
whose first word is captured in the 20 ns after a lane reset of their
direction. Those must lie at most seven cycles from the pins and no earlier
than the band. On this bench, frames at the usual distance lie three or four
cycles from the pins, and the frames after a lane reset reached five and
seven.

Reserved field counters
~~~~~~~~~~~~~~~~~~~~~~~

The reserved field case (C1) runs three rounds of two good frames and one
malformed frame in each direction, with the control frames that carry their
ACKs, and idle words whose reserved field is 0xA5 on every lane in between.
The reserved fields of valid words are 0x01 on a0 and 0xFF on b1 in the first
round, 0x80 on a1 and 0x5A on b0 in the second, zero on the other lanes in
those rounds, and random but never zero on every lane in the third. After
each round the bench reads the four counters and compares them with the
number of valid words that it sent on each lane with a nonzero field. After
the second round it clears A's counters, which must then read zero while B's
keep their counts. The model's check of all 28 counters follows. Every other
run sends random reserved bits on every word, so the model's count of these
counters is compared at each quiet point of every run.

Lanes that disagree on sof or eof
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delimiter case of the ``model`` run checks the rule of :doc:`spec`,
Lane words, that a word whose two halves disagree on ``sof`` or on ``eof``
is marked bad as ``err`` marks it, so that its frame counts in
``FCS_ERRORS``. It was written from that text alone. After the case's core
reset, one two-word frame on each virtual lane *v* of both directions
(sequence 1600 + 100 *v*) synchronizes the lane and is acknowledged. Four
rounds follow, one for each disagreement, and both directions send the same
pattern at once. In round *k*, a good two-word frame on virtual lane *k* + 1,
the split frame on virtual lane *k* and a good four-word frame on virtual
lane *k* + 2 (modulo 4) leave the lane pins back to back. The split frame is
a data frame with the sequence number that lane *k* expects, so the tracker
would accept it if it were good. Lane 0 carries its usual delimiters, and
lane 1 has one of them inverted on one word. The far endpoint never sees the
split frame, so no retry field refers to it, and 12 idle slots later a good
two-word frame carries its sequence number. Control frames of the other
direction then acknowledge the three virtual lanes.

=====  ================================  ==================  ==================
round  lane 1 on the split frame         direction A         direction B
=====  ================================  ==================  ==================
0      ``sof`` set on a middle word      four words, word 1  four words, word 1
1      ``sof`` clear on the first word   two words, word 0   four words, word 0
2      ``eof`` set on a middle word      four words, word 2  four words, word 2
3      ``eof`` clear on the last word    two words, word 1   four words, word 3
=====  ================================  ==================  ==================

The bench checks at the lane pins that the two neighbours of each split
frame start two plus its word count cycles apart, so nothing lies between
them and the split frame. After each round it reads, in each direction,
``FCS_ERRORS``, which must be *k* + 1, and ``ACCEPTED``, ``EMITTED`` and
``CONTROL``, which must be 4 + 3 (*k* + 1). At the end, every virtual lane
of each direction must have emitted exactly its four good frames in sequence
order, and the model compares every word of them, so a split frame emitted
in place of its good copy fails. Every counter apart from the reserved field
counters must then read its exact value: ``FCS_ERRORS`` 4, ``ACCEPTED``,
``EMITTED`` and ``CONTROL`` 16, and 0 for ``REPLAYS``, ``GAPS``,
``OVERFLOWS``, ``SKIPPED``, ``REWINDS``, both ``LANEn_BREAKS`` and
``DESKEW_LOSSES``. No lost bit may be set, both directions must be aligned,
and the model's check of all 28 counters follows.

The ``errors`` run sends the same four disagreements on four-word frames of
both directions at line rate. The far endpoint never sees these frames, and
their sequence numbers are those of replays. The model judges them from the
lane bits, so its exact ``FCS_ERRORS`` at the run's quiet point counts them.

The bench was built with Verilator, as the bench check of ``signoff``
builds it, against a copy of the RTL in which ``delimiters_differ`` of
``llrt_frame_aligner`` is tied to 0. On that copy the ``model`` run fails in
every round of both directions. Each split frame is accepted and emitted in
place of its good copy, and the good copy counts as a replay:

.. code-block:: text

   ERROR 24808041 model: dir 0 vl 0: emitted seq 1601, expected seq 1601: seq 1601: 4 words emitted, 2 expected
   ERROR 24891979: lanes that disagree on sof or eof, lane 1 sof set on word 1: A_FCS_ERRORS = 0, case expects 1
   ERROR 25153855: lanes that disagree on sof or eof, lane 1 sof clear on the first word: B_FCS_ERRORS = 0, case expects 2
   ERROR 25609783: lanes that disagree on sof or eof, lane 1 eof clear on the last word: A_FCS_ERRORS = 0, case expects 4
   ERROR 25671955: lanes that disagree on sof or eof: A_REPLAYS = 4, case expects 0

The ``errors`` run fails on the copy too (``A_FCS_ERRORS = 202, model
expects 206 to 206`` and ``B_FCS_ERRORS = 211, model expects 215 to 215``),
and the other nine runs pass. On the RTL itself all eleven runs pass.

Assumptions of the bench
~~~~~~~~~~~~~~~~~~~~~~~~

The bench rests on two assumptions of its own. At most four frames of
one virtual lane are read from the buffer and not yet emitted, which bounds
``O`` while an output is stalled. Frames of one virtual lane are kept 12 ns
apart in every run except ``workload``, ``capacity`` and ``model``, so that
each result precedes the next header of its lane by the spec's bounds. Without this
rule the readings after a resynchronization or an abort cannot be told
apart from the ports. Where the windows of a peer ACK or NACK and of a
head's result overlap, the model keeps both the reading in which the head is
spared (the same cycle) and the one in which it is cancelled (a later cycle).


Not checked
-----------

* M7 (a slot return between a header and its result), which is not a case
  of its own. The random runs cover it only by chance.
* A header that is not a ``write`` classified in the cycle in which a commit
  brings its lane's ``Eh`` up, with that frame aborted later. The undo flag
  must stay clear there, and no case builds that cycle, so a fault that sets
  the flag for such a header alone would pass the bench.
* Timestamps against the two-cycle band outside case 7 of the ``cuts`` run.
  The reference model allows a spread of three cycles, so the other runs
  would pass frames joined one cycle late. Case 7's traffic parts carry
  control frames alone on direction B, because the model cannot decide B's
  data frames there.
* Frames longer than four words, and four-word control frames.
* Counter wrap at 2^32.
* Counter values read while events are counting, except the reads at a
  ``CLEAR`` write's own ``cfg_clk`` edge and at the next one. In RTL
  simulation ``cfg_clk`` comes from a flop on ``core_clk``, so ``cfg_clk``
  registers sample ``core_clk`` registers after the edge that the two share,
  and a counter read there holds one core cycle more than :doc:`interface`
  gives. The bench therefore reads counters only when they are still.
* That the NACK path wins over a pending release read inside the block. The
  ``nack`` run only shows at the ports that replays right after the latency
  bound are accepted while the output is busy.
* The exact priority among virtual lanes at the output. Only its outcome,
  no overflow in the ``review`` burst, is checked.
* Scan shift and ``scan_en``, which stays low. ``test_mode`` is high only
  in the last case of the ``model`` run.
* A FIFO overrun at the lane clock, which line-rate traffic cannot cause.
  Lane breaks are injected on the tap instead.
* Lane halves that disagree on ``sof`` or ``eof`` on a control frame, on
  a word outside a frame, or on more than one word of a frame. The bench
  sends them on one word of a data frame only.
* The ``cfg_rst`` branch of the four AXI4-Lite flops that ``cfg_arst_n``
  also clears. The asynchronous clear covers every ``cfg_clk`` edge at which
  ``cfg_rst`` is high, in both modes, so the branch cannot act and no test
  can reach it. It costs the coverage of four branches (lines 123, 140, 294
  and 326 of ``rtl/llrt_regfile.sv``), and a mutant drawn there would
  survive. The RTL keeps it for now.
* That scan stitching and the reorder after the clock tree leave the
  functional logic alone. The scan shift simulation checks the chains only,
  and in run 015 it passed on a netlist whose reorder had given two
  registers another flop's data, which sign-off's equivalence check found.
  ``flow/scan_order.tcl`` now checks every load that a chain's flops reach
  through buffers, but not past an inverter.


Coverage
--------

The coverage figures count all eleven runs together, with each module's
instances counted once. Run this from the repository root:

.. code-block:: text

   signoff run signoff/llrt.toml --only coverage -j 3 --out build/cov/signoff

The middle columns come from ``signoff run --only
lock,design,bench,coverage,mutants`` at commit ``43acbb4`` (the frozen RTL of
``67c83f7``), against the bench of ``071f6b9`` on its own RTL. The last
column but one comes from this command, on the RTL with the reserved field
counters and the bench with the settled cases and the reserved field case:

.. code-block:: text

   signoff run signoff/llrt.toml --only lock,design,bench,coverage,mutants -j 4 --out DIR

The last column comes from the same command, with ``--out`` in a build
folder, on the RTL of commit ``35cb75b`` and the bench with the delimiter
case. Its bench check passed all eleven runs, which took 5.0 s of simulation
together. The delimiter case adds no line or branch to the figures.
The bar is 90% of the lines and 90% of the branches.

==========  ======================  ======================  ======================  =======================
measure     bench of ``071f6b9``    with the further cases  with the settled cases  with the delimiter case
==========  ======================  ======================  ======================  =======================
lines       98.63% (720 of 730)     99.59% (727 of 730)     99.60% (741 of 744)     99.60% (741 of 744)
branches    96.62% (286 of 296)     99.66% (295 of 296)     99.67% (300 of 301)     99.67% (300 of 301)
==========  ======================  ======================  ======================  =======================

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
``071f6b9``. The last column comes from the command of the last coverage
column, whose mutants check took 502 s on four threads. Its draw
is made on the RTL with the reserved field counters, so a few mutants differ
from the earlier draws (mutant 1, for one, sits in the reserved field event
of lane b1). The delimiter case's column comes from the command of the
coverage column of that name, whose mutants check took 497 s on four
threads. In its draw, too, mutant 17 is set aside and redrawn and 109 is
the one survivor. No mutant of that draw lies in the comparison of the
halves, so the copy of the RTL described under the delimiter case is what
shows that the case catches a missing rule.

============  ===============  =====  ====================  ======================  ======================  =======================
draw          mutants          bar    bench of ``071f6b9``  with the further cases  with the settled cases  with the delimiter case
============  ===============  =====  ====================  ======================  ======================  =======================
all           30 (1 set aside  26     28                    29                      30                      30
              and redrawn)
control       20               14     17                    19                      19                      19
============  ===============  =====  ====================  ======================  ======================  =======================

In the draw of the settled cases, mutant 17 (bit 24 of B's ``w_timestamp`` stuck at 0) was
set aside and redrawn, and mutant 103 (``cfg_hold2`` stuck at 1, which keeps
the ``cfg_clk`` domain in reset) counts as caught because the ``axi`` run
hangs. Mutant 17 shifts every timestamp of a run by the same amount, which
the learned distance from the pins absorbs, so the bench also holds every
timestamp to 0 to 7 cycles from the pins. On a copy of the RTL with that bit
stuck, 8 of the 11 runs fail on that bound.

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
run on every lane. Mutant 5, ``clear_seen[0]`` stuck at 0 in ``~clear_seen``
(``llrt_regfile``), makes a clear of A's counters last two core cycles, so
the frame whose last word leaves at *W* + 1 is cleared too. The clear cases
of the ``axi`` run catch it (``A_EMITTED`` 0 where 1 is expected).

The draw of the RTL with the aligner's queue trim and the tracker's
per-lane hop compares (commits b3b72fd and a227e99) left three survivors
against the bench with cases 6 and 7: 0, bit 3 of ``hop_seq_q`` stuck at 0
in lane 3's ``hop_seq_q - oldest_q[v]`` (A), 28, the constant of
``read_pointer + 2'(k)`` for entry 1 of b0's trim, and 93. Cases 9 and 8 of
the ``cuts`` run catch 0 and 28, and the draw then counts 30 of 30 (one set
aside and redrawn) and 19 of 20 in control logic, from ``signoff run
signoff/llrt.toml --only lock,design,bench,mutants -j 4`` on a copy of the
tracked files with that bench. Mutant 93 survives:

* 93, ``~lane_break[n]`` stuck at 1 in ``queue_trim`` (``llrt_frame_aligner``,
  B). The mutant trims a queue whose own lane breaks in the same cycle as its
  partner. The queue's clear wins over the trim, so the only change is that
  the lane's breaking word is not pushed when its tag lies behind the
  partner's breaking tag. That word can never pair, since the partner's queue
  then holds only words at or after its own breaking tag, and the correct RTL
  pushes it and discards it on the next mismatch, while the lanes are
  unaligned and nothing is counted. With tags exactly 8 apart both breaking
  words go unpushed, which needs a skew of about eight words, beyond the
  specification's one lane clock cycle. No test was found that shows the
  mutant at a port, and none is written. This rests on that reasoning alone;
  no proof was run.

An earlier draw left one survivor, and no port or register can see it:

* 109, ``low_pending_q`` stuck at 1 in ``write_cycle & low_pending_q``
  (``llrt_frame_buffer``, A). The low half of the current target line is then
  written in every write cycle while ``dec_write`` is set, not only in the
  first write cycle after it is loaded. By :doc:`units/frame_buffer`, the low
  half register and its address (the tracker's write target and the line
  number) change only together, at a low half load, and the target changes
  only at the next header, whose first word loads the low half at the same
  edge. Between two loads, every extra write therefore stores the bits that
  the first write of that register put at the same address, and nothing
  else writes macros 0 to 3. The extra writes fall in write cycles, and the
  line register takes the macros' output only at the end of the cycle after
  a read cycle, before a write at that edge can change it. Every frame read
  out is thus the same, and the only difference is the activity of the four
  macros, so the mutant is listed as equivalent.

A one-line fault outside the draws passed every run of the bench before case
10 of the ``cuts`` run. It turns the last ``&`` of the undo flag's update in
``llrt_retry_tracker`` into ``|``:
``undo_valid_q <= (header_class == CLASS_WRITE) & ~frame_abort | ~lane_reload[header_vl_q]``.
With it, a ``write`` header classified in the cycle of a reload of its lane
keeps the undo, so that frame's abort gives ``Eh`` back the value from
before the reload. Case 10 builds exactly that cycle, with the reload from a
bad ``write`` frame's result, and the replay of that frame is then taken as
a ``replay``. On a copy of the RTL with the fault, built with Verilator
5.046 and run with the bench of this case, the ``cuts`` run fails and the
other eleven runs pass. Trials 10.0 to 10.3 fail on exact figures
(``A_ACCEPTED`` 0 of 2 for the two-word frames and 1 of 2 for the four-word
ones, ``A_REPLAYS`` 1 where 0 is expected, vl 2 emitted ``[ ]`` where
``[ 3401 3402 ]`` is expected). Trials 10.4 to 10.7, whose result is one cycle
off that header, show the expected deltas and fail only on the reference
model's running totals, which the first four trials left apart. On the RTL
all twelve runs pass, and ``signoff run signoff/llrt.toml --only
lock,design,bench,coverage,mutants -j 8`` at commit ``fb056dc`` passes with
the same figures as before the case (lines 98.61%, branches 98.52%, mutants
30 of 30 and 19 of 20, survivor 93). The same fault also keeps the undo of a header that is
not a ``write`` on a lane that is not reloaded; that changes ``Eh`` only
when the header's cycle also brings ``Eh`` up after a commit on that lane
and the frame is then aborted, and no case builds that cycle (see Not
checked).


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
