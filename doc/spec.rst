LLRT specification
==================

The link-level retry trace reconstruction unit (``llrt``) watches both
directions of one 400G scale-up link at the capture PHY and hands the trace
storage controller each virtual lane's data frames in the order in which the
far receiver accepted them. Replays, frames that failed their FCS and frames
that a NACK discarded never reach the output. The block is one flat level on
ASAP7 at 1.0625 GHz (941 ps), with 16 frame buffer macros, two window
descriptor arrays and an L-shaped outline around the PHY.

Direction A is carried by lanes a0 and a1, direction B by lanes b0 and b1.
The retry fields in A's headers acknowledge B's frames, and B's acknowledge
A's. Every unit from the lane FIFO to the release unit has one instance per
direction, and the two directions meet only where a frame's ACK or NACK is
handed to the other direction's tracker.

The ports and registers are listed in :doc:`interface`. The review findings
and the tests that cover them are in :doc:`design_review`.


Data flow
---------

.. code-block:: text

   lane_a0 -> capture -> cdc_fifo -+
                                   +-> frame_aligner(+crc32) -> retry_tracker -> frame_buffer -> release -> trc_a_*
   lane_a1 -> capture -> cdc_fifo -+          |                      ^
                                              +--- ACK/NACK of A ----|----> retry_tracker B
   (direction B likewise, its ACK/NACK going to tracker A)

=====================  =========  ===========  =============================================
unit                   instances  clock        function
=====================  =========  ===========  =============================================
``llrt_lane_capture``  4          ``lclk_L``   272 capture flops at the pins, FIFO write
``llrt_cdc_fifo``      4          both         crossing into ``core_clk``, ``DEPTH`` entries
``llrt_frame_aligner`` 2          ``core_clk`` deskew, 512-bit words, delimiting, header
``llrt_crc32``         2          ``core_clk`` CRC-32 over one word a cycle, residue check
``llrt_retry_tracker`` 2          ``core_clk`` per virtual lane sequence state and window
``llrt_frame_buffer``  2          ``core_clk`` 1,024-bit lines in eight SRAMs
``llrt_release``       2          ``core_clk`` ordered read-out and trace output
``llrt_regfile``       1          ``cfg_clk``  AXI4-Lite, configuration, counters on
                                  and          ``core_clk``
                                  ``core_clk``
``llrt_clock_reset``   1          all          divider, test muxes, reset synchronizers
=====================  =========  ===========  =============================================

Each direction carries one 512-bit word per core cycle, 544 Gb/s, against a
line of 400 Gb/s.


Lane words
----------

A lane delivers one 272-bit word on each rising edge of its clock: 256 data
bits on ``lane_L_data`` and 16 control bits on ``lane_L_ctrl``.

========  ==========  ===============================================================
bits      name        meaning
========  ==========  ===============================================================
0         ``valid``   the word carries frame data; an idle word is not stored
1         ``sof``     first word of a frame
2         ``eof``     last word of a frame
3         ``err``     the PHY saw a symbol error in this word; the frame is bad
7:4       ``tag``     word tag, one more (modulo 16) on every valid word
15:8      reserved    carry no frame data, and a valid word with any of them set
                      counts in ``LANE0_RESERVED`` or ``LANE1_RESERVED``
========  ==========  ===============================================================

Lane 0 of a direction (a0, b0) carries bytes 0 to 31 of each 512-bit word
and lane 1 (a1, b1) bytes 32 to 63. Byte *n* of a lane word is
``data[8n+7:8n]``. Both lanes carry the same ``sof``, ``eof`` and ``tag``
for the two halves of one word, and ``err`` on either half marks the word.
The aligner takes ``sof`` and ``eof`` from lane 0, and a word whose two
halves disagree on ``sof`` or on ``eof`` is marked bad, as ``err`` marks
it, so its frame counts in ``FCS_ERRORS``.

The tag lets the aligner pair the halves and detect lost words. A lane whose
consecutive valid words do not carry consecutive tags has lost words (a FIFO
overrun or a PHY fault): the aligner counts a lane break and realigns. A loss
of a multiple of 16 words on one lane shows no break. The lanes realign with
one ``DESKEW_LOSSES``; a frame open when the loss begins is bad, and the other
frames with words in the loss are dropped without a count. The two lanes may be skewed by at most one lane
clock cycle.


Frames
------

A frame is two or four words (128 or 256 bytes) that start with ``sof`` and
end with ``eof``. The aligner ends a frame at its word with ``eof``, at its
fourth word, at the next ``sof`` or at a lane break or realignment, whichever
comes first, so a frame with ``eof`` on its first word ends there. Its first eight bytes are the retry header, and its last four
bytes are the CRC-32 FCS over every byte before them. Bit *k* of the header is
bit *k* of the frame's first word.

=========  ============  ==============================================================
bits       field         meaning
=========  ============  ==============================================================
1:0        ``type``      0 data, 1 control; 2 and 3 are malformed
3:2        ``vl``        virtual lane
15:4       ``seq``       sequence number of a data frame (modulo 4,096)
23:16      ``length``    content bytes ahead of the FCS, header included
25:24      ``ack_kind``  0 none, 1 ACK, 2 NACK, 3 malformed
27:26      ``ack_vl``    virtual lane of the opposite direction that the field names
39:28      ``ack_seq``   ACK: last frame accepted; NACK: first frame wanted again
47:40      ``credit``    credit return for the opposite direction, traced only
49:48      ``credit_vl`` virtual lane of the credit
63:50      reserved      zero when sent, ignored
=========  ============  ==============================================================

A two-word frame has a ``length`` from 8 to 124, and a four-word frame from
125 to 252. A control frame is two words long and is never stored. One of four
words is judged by the same rules. A frame is *good* when its residue check
passes, no word has ``err``, its word count is two or four and agrees with
``length``, ``type`` and ``ack_kind`` are not malformed, and no lane break or
realignment fell inside it. Every other frame is *bad*. The retry fields of a
bad frame are never used, and a bad frame is counted in ``FCS_ERRORS``.

The FCS is the standard Ethernet CRC-32 (reflected polynomial 0xEDB88320,
initial value all ones, final inversion), sent least significant byte first
in bytes 124 to 127 or 252 to 255. The check runs the whole frame, FCS
included, through the CRC and compares the register, before any final
inversion, with the residue 0xC704DD7B. A register that shifts least
significant bit first, as this one does, holds the residue bit-reversed, as
0xDEBB20E3. The CRC therefore always handles whole words.


Retry rules
-----------

Sequence numbers are compared in a half space: *x* is at or after *y* when
``(x - y) mod 4096 < 2048``. Each direction's tracker keeps these for each
virtual lane:

=========  ====================================================================
state      meaning
=========  ====================================================================
``E``      expected sequence, the next frame to accept
``A``      ACK point, the first frame not yet released
``O``      oldest frame not yet read out by the release unit
``lost``   the lane has lost its place and waits to resynchronize
``R``      resynchronization floor, valid when ``rv`` is set
``valid``  32 bits, one per slot: the slot holds a committed frame not yet read out
=========  ====================================================================

While a lane has its place, ``O <= A <= E`` and ``E - O <= 32``. Frames in
``[O, A)`` are released and wait for read-out, frames in ``[A, E)`` are
accepted and wait for an ACK. The slot of sequence *s* is ``s mod 32``.

Normal operation
~~~~~~~~~~~~~~~~

A good data frame of lane *v* with ``seq = E`` is accepted when the window has
room, ``E - O < 32``: it is committed in its slot, ``E`` becomes ``E + 1`` and
``ACCEPTED`` counts. Room is counted from ``O``, not from ``A``, because the
output can be stalled while the input cannot (finding R1).

A good ACK for lane *v* with ``A <= ack_seq < E`` releases the frames up to
and including it: ``A`` becomes ``ack_seq + 1``. A good NACK with
``A <= ack_seq <= E`` releases the frames before it, discards the accepted
frames from it on (their ``valid`` bits are cleared), and rewinds:
``A`` and ``E`` become ``ack_seq``. ``REWINDS`` counts each good NACK that
changes any of ``A``, ``E``, ``lost``, ``R`` or ``rv``.

The release unit reads the released frames of each lane in sequence order,
skips a slot whose ``valid`` bit is clear, and returns each frame's slot once
its last line has been read from the buffer. That is at most one frame ahead
of the frame whose words are on ``trc_D_*``. ``O`` moves on only at the
return.

Drops
~~~~~

A good data frame that is not accepted is dropped and counted:

* ``seq`` before ``E``: a replay (``REPLAYS``).
* ``seq`` after ``E``: a gap (``GAPS``). The lane keeps its place and waits for
  the replay that the far receiver will ask for.
* ``seq = E`` without room: a window overflow (``OVERFLOWS``). The lane
  loses its place with ``R = E``.
* A frame of a lane whose direction is disabled (``CTRL``) is dropped without
  a count.

Stale and early ACKs and NACKs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* An ACK or NACK before ``A`` is stale (a replayed frame repeats old retry
  fields) and changes nothing.
* An ACK at or after ``E`` means that the far receiver accepted a frame that
  this block missed (damaged on the tap only, finding R6). All accepted frames
  are released (``A = E``), the lane loses its place with ``R = ack_seq + 1``,
  and ``SKIPPED`` counts ``ack_seq + 1 - E``.
* A NACK after ``E`` means the same for the frames from ``E`` to
  ``ack_seq - 1``. When ``ack_seq - O <= 32``, their slots are marked empty
  (their ``valid`` bits are already clear), ``A`` and ``E`` become
  ``ack_seq``, and ``SKIPPED`` counts ``ack_seq - E``; the lane keeps its
  place. Otherwise ``A = E``, the lane loses its place with ``R = ack_seq``,
  and ``SKIPPED`` counts ``ack_seq - E``.

Lost lanes and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane loses its place at reset and when its direction is enabled (both with
``rv`` clear), at a window overflow, and at an ACK or NACK after ``E``. While
it is lost:

* A good ACK before ``A`` is stale here too, whether ``rv`` is set or
  clear.
* A good ACK in ``[A, E)`` still releases frames, whatever ``R`` is.
* A good ACK at or after ``E`` but before ``R`` while ``rv`` is set is stale:
  the other direction repeats its latest ACK in every frame, and a repeat
  must not count again.
* A good ACK at or after ``E`` that is also at or after ``R`` (or any such
  ACK while ``rv`` is clear) moves the floor: ``R`` becomes ``ack_seq + 1``,
  ``rv`` is set, ``A = E``, and ``SKIPPED`` counts the step
  ``ack_seq + 1 - R`` when ``rv`` was set.
* A good NACK whose ``ack_seq`` is before ``R`` while ``rv`` is set is stale.
* A good NACK in ``[A, E]`` (and, while ``rv`` is set, at or after ``R``)
  rewinds as usual and the lane regains its place, because every frame before
  ``ack_seq`` is held or released. ``SKIPPED`` counts ``ack_seq - R`` when
  ``rv`` was set.
* A good NACK after ``E`` (and at or after ``R`` while ``rv`` is set) moves
  the floor to ``ack_seq`` as an ACK of ``ack_seq - 1`` would.
* A good data frame resynchronizes the lane when ``rv`` is clear or its
  ``seq`` is at or after ``R``, and the window is empty (``O = E``). It is
  accepted into its slot, ``O`` and ``A`` become ``seq``, ``E`` becomes
  ``seq + 1``, and ``SKIPPED`` counts ``seq - R`` when ``rv`` was set. Any
  other data frame is dropped as a replay.
* A window overflow of a lane that is already lost counts in ``OVERFLOWS``
  and leaves ``R`` and ``rv`` as they are. On a lane with its place it sets
  ``R = E`` and sets ``rv``.

Until a lane has synchronized once after reset or enable (``rv`` clear and
nothing held), its frames are not tracked: a frame that is damaged, or
cancelled behind a damaged one, is neither emitted nor counted, and the lane
waits for its next good data frame.

Waiting for an empty window keeps a resynchronized frame from landing on a
slot whose frame is still being read out. Read-out is faster than the line,
so the wait is short. Following ACKs while lost keeps a replay of frames that
were already emitted from being taken as a new place.

The block's place on the link relies on one ordering: a frame's retry field
reaches the other tracker only after this tracker has the results of the
frames that the field acknowledges. The far receiver's turnaround and the
other direction's frame make that true at the tap, and the other direction's
result path has one register more than a lane's own (the hop register). It
also relies on the far transmitter's turnaround: a replay reaches the lane
pins at least ten core cycles after the last word of the frame that carries
its NACK, and a frame that repeats the number of a bad frame of its lane
starts at least nine core cycles after that frame's first word.

A slot that the release unit skips because its ``valid`` bit is clear also
moves ``O``.

Order within a cycle
~~~~~~~~~~~~~~~~~~~~

In one core cycle a lane can receive its own frame's result, an ACK or NACK
from the other direction, and a slot return from the release unit. The ACK or
NACK is applied first and the frame is judged against the state that it
leaves. The slot return moves ``O`` at the end of the cycle, so room and the
empty-window test use ``O`` as it was at the start.


Sizes and margins
-----------------

The frame buffer holds 32 slots of two 1,024-bit lines for each of four
virtual lanes, 256 lines, which is the depth of one ``fakeram_256x128``; eight
macros side by side give the 1,024-bit line. The descriptor array holds one
64-bit entry per slot, 128 entries.

A direction's traffic is at most one word per core cycle. Lines are written on
even cycles and read on odd ones, so one line in and one line out every two
cycles carries one word a cycle each way. Reading is therefore at least as
fast as the line (400 Gb/s is 0.74 words a cycle), and a lane's window of 32
frames drains while the output is ready.


Trace output
------------

Each direction's release unit emits a frame as its two or four words on
``trc_D_data`` with ``trc_D_valid``, under the usual valid/ready rule: a word
moves in a cycle in which both ``trc_D_valid`` and ``trc_D_ready`` are high,
and while ``trc_D_valid`` is high and ``trc_D_ready`` low the outputs hold.
The words of one frame are emitted back to back when ``trc_D_ready`` allows,
and frames are never interleaved.

=====================  ======================================================
output                 value
=====================  ======================================================
``trc_D_data``         the frame's word, as received, FCS included
``trc_D_vl``           the frame's virtual lane
``trc_D_sof``          high on the first word
``trc_D_eof``          high on the last word
``trc_D_bytes``        content bytes in this word:
                       ``min(64, max(0, length - 64*i))`` for word *i*
``trc_D_timestamp``    the frame's timestamp, on every word of the frame
=====================  ======================================================

The timestamp is the value of ``timebase`` registered in the core cycle in
which the aligner joins the frame's first word. The delay from the lane pins
to that cycle varies by up to two core cycles with the crossing, so you can
rely on the order of timestamps within a direction but not on their exact
distance from the lane clock.

Within a virtual lane, frames leave in sequence order. Between virtual lanes
the release unit serves, among the lanes that have a released frame waiting,
the one with the fewest free slots (``32 - (E - O)``, as they stood in the
previous cycle), the lowest lane number breaking ties. A lane that is filling
its window is thus drained first, so a burst of one lane at up to the line
rate that follows a release of all four, and whose first frame finds a free
slot, does not overflow while ``trc_D_ready`` stays high.


Window descriptors
------------------

Each accepted frame's descriptor is written at its slot, address
``{vl, slot}``, when the frame commits. The release unit reads it before the
frame's lines.

=======  ==============  ================================================
bits     field           meaning
=======  ==============  ================================================
6:0      ``seq_high``    ``seq[11:5]``, kept for debug reads of the array
7        ``four``        the frame has four words
15:8     ``length``      the header's ``length``
63:16    ``timestamp``   the frame's timestamp
=======  ==============  ================================================

The ``valid`` bits live in flip-flops in the tracker, so a stale descriptor
never has to be told apart from a live one, and a NACK needs no read of the
array.


Frame buffer lines
------------------

A frame's words are written to lines ``{vl, slot, n}`` with *n* 0 for words
0 and 1 and 1 for words 2 and 3. Word 0 of a pair is bits 511:0 of the line.
Macro *m* of a direction holds line bits ``128m+127:128m``. A two-word frame
uses one line.


Enable
------

``CTRL.ENABLE_A`` and ``CTRL.ENABLE_B`` start at zero. While a direction is
disabled, its lanes are still captured and aligned, and its frames' retry
fields still reach the other direction, but its tracker accepts no data frame.
Frames already released still drain to the output, and the tracker still
applies the other direction's ACKs and NACKs. When a direction is
enabled, each of its virtual lanes loses its place with ``rv`` clear and
resynchronizes on its next good data frame once its window is empty.


Clocks
------

=================  =========  ==============================================================
clock              period     source
=================  =========  ==============================================================
``core_clk``       941 ps     port, from the chip clock generator
``cfg_clk``        1,882 ps   ``core_clk`` divided by two on the block, synchronous to it
``cfg_clk_out``    1,882 ps   ``cfg_clk`` forwarded to the AXI4-Lite master
``lclk_a0`` to     1,280 ps   ports, forwarded by the capture PHY, asynchronous to
``lclk_b1``                   ``core_clk`` and to each other
=================  =========  ==============================================================

A lane clock crosses into ``core_clk`` only through its FIFO's Johnson-coded
pointers and through the synchronizers of its reset. Every crossing is bounded
by ``set_max_delay -ignore_clock_latency`` of one destination period with
``set_false_path -hold``. Paths between ``core_clk`` and ``cfg_clk`` are
timed as ordinary synchronous paths, so the core counters are read directly.

In the ``shift`` mode ``test_mode`` is 1. Each lane clock mux then selects
``core_clk``, the ``cfg_clk`` divider is bypassed, the reset synchronizers are
bypassed, and every flop shifts on ``core_clk`` at 100 MHz through sixteen
chains, each within one functional clock domain. The synchronizer of the
AXI4-Lite readies and response valids is the exception. It keeps running on
``core_clk``, so in test mode those outputs stay low until the third
``core_clk`` edge after ``core_rst_n`` rises, two edges after the rest of the
``cfg_clk`` logic leaves reset. All other flops take reset through D, so that
they can be scan flops. The reset synchronizers, the divider and the four
AXI4-Lite flops have asynchronous resets, and they stay out of the chains.


Resets
------

All resets are active low and asserted asynchronously at the pins.

=================  ==================================================================
pin                resets
=================  ==================================================================
``core_rst_n``     the ``core_clk`` and ``cfg_clk`` domains, and every lane's capture
                   and FIFO (both sides)
``lane_L_rst_n``   lane L's capture and both sides of its FIFO
=================  ==================================================================

Each reset is synchronized into every domain that it clears by a synchronizer
of two asynchronous-reset flops, followed by two ordinary flops. Only the
second ordinary flop drives logic, so assertion reaches running logic
synchronously, and no flop that stays out of reset samples a reset that is
changing. A lane's capture and both sides of its FIFO are held while either
its own reset or ``core_rst_n`` is asserted.

What a reset of one domain alone does:

* ``lane_L_rst_n`` alone: lane L stops writing its FIFO and its FIFO empties.
  The aligner of its direction counts a deskew loss if the lanes were
  aligned and, if a frame was open, a break of lane L, closes that frame as
  bad, and discards its partner's words until both lanes deliver words with
  matching tags again. After the lane leaves reset, the partner's queue
  discards its older words one a cycle before the lanes pair again, so
  frames whose first word is captured in the following 20 ns can carry
  timestamps up to three core cycles later than other frames, at most seven
  core cycles after their arrival at the pins. This holds for lane clocks of
  1,100 ps and slower, the rated 1,280 ps included. When both lanes of a
  direction are reset together, the direction counts one deskew loss and, if
  a frame was open, a break of each lane. The trackers, the buffer and the
  output keep running, and the virtual lanes keep their places: frames lost
  during the reset are recovered by replay or by resynchronization.
* ``core_rst_n``: everything is reset, the lanes included. The counters clear,
  the configuration returns to its reset values, every virtual lane is lost,
  and ``trc_D_valid`` is low from the third ``core_clk`` edge after the pin
  falls. After reset every lane has ``E``, ``A`` and ``O`` at zero, is lost
  and has ``rv`` clear. Frames after a core reset keep the usual distance of
  their timestamps from the pins, as do frames after a lane break. When a
  lane's first words after a reset are lost, frames whose first word is
  captured in the next 20 ns can carry timestamps up to three core cycles
  later, as after a lane reset.

While a domain is in reset its ports accept nothing. Lane words are not
written while the lane is held. The reset reaches the core logic at the third
``core_clk`` edge after ``core_rst_n`` falls, so a word can still move on
``trc_D_*`` at the first three edges, and the outputs hold their values at the
first two while ``trc_D_ready`` is low. ``cfg_clk_out`` stops as soon as
``core_rst_n`` falls, and the AXI4-Lite readies and response valids go low at
the same moment and stay low until the slave's reset ends, so no transfer
completes during the reset. The edges and the master's rule are given in the
AXI4-Lite section of :doc:`interface`.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every reset pin must be held low for at least 5.12 ns, four periods of the
slowest clock (the lane clock). Every reset output asserts two destination
clock edges after its pin falls and releases four edges after the pin rises,
so even a short pulse gives every domain two cycles of reset. The binding case
is a lane FIFO: its read side must still be in reset when the writer's zero
pointer has passed the read side's two-flop pointer synchronizer, which needs
three lane cycles less four core cycles (76 ps) plus a flop's setup time
after the writer enters reset. The figure of four lane cycles leaves margin
for that and gives every domain at least five core cycles and two
``cfg_clk`` cycles of reset, so every pipeline valid bit and AXI4-Lite
handshake flop is cleared.

The ``cfg_clk`` divider is cleared by the first half of the core reset
synchronizer, which asserts with ``core_rst_n`` and releases on a
``core_clk`` edge, so ``cfg_clk`` and ``cfg_clk_out`` rest low during the
reset and restart without a runt pulse. A reset clocked by ``cfg_clk``
itself would hold its released state while the clock is stopped, so the
``cfg_clk`` domain's reset is the core reset delayed by two more ``core_clk``
flops: it is asserted at the first two ``cfg_clk`` edges after the divider
restarts, and the synchronous resets of that domain take effect. An access in the first ``cfg_clk`` cycle after
``s_axi_awready`` or ``s_axi_arready`` first rises is served.

``cfg_rst`` acts only at a ``cfg_clk`` edge, so on its own it would leave the
slave's readies and response valids at their values from before the reset
until the first restarted edge. The four flops behind them (the write
readies, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``) therefore
also take an asynchronous clear from a synchronizer of ``core_rst_n`` on
``cfg_clk``. It asserts with the pin and releases at the second restarted
edge, while ``cfg_rst`` still holds the slave, so ``cfg_rst`` alone decides
when the slave leaves reset.

After ``core_rst_n`` rises, the core logic leaves reset four core cycles
later, the ``cfg_clk`` domain six core cycles later, and each lane four
lane cycles later.


Tracker pipeline
----------------

A frame is written to its slot as it arrives, so the decision to write is
taken at its header, while the commit or abort waits for its FCS result, two
to eight cycles after the header. The tracker therefore has two stages that
touch the per-lane state, and a queue of the frames between them.

A frame that ends only at the next frame's first word or at a lane break or
realignment gets its result later than that, up to three cycles after the
word or loss that ends it. The aligner flags such a frame bad one cycle after
its end, before the header of the next frame is classified. The tracker then
cancels the frame's ``write`` and gives ``Eh`` and ``lost_h`` back the values
that the frame's header found, unless a reload or a commit has set them
since, so the next frame is classified against the state that the bad frame
leaves. At its result the frame is counted in ``FCS_ERRORS`` and causes no
reload.

Header stage
~~~~~~~~~~~~

The aligner's first word of a frame is registered, and in the next cycle the
tracker classifies the frame against its speculative copy of the lane's
state, ``Eh`` and ``lost_h``, and the committed ``O``, ``E``, ``R`` and
``rv`` as they are at the start of the classification cycle, that is, as the
commits of earlier cycles left them:

===========  ===========================================================================
class        condition
===========  ===========================================================================
``none``     control frame or malformed type: nothing is stored
``off``      the direction is disabled
``write``    not ``lost_h``, ``seq = Eh`` and ``seq - O < 32``; or ``lost_h``, the
             window is empty (``O = E``) and ``rv`` is clear or ``seq`` is at or after
             ``R``. ``Eh`` becomes ``seq + 1`` and ``lost_h`` is cleared
``noroom``   not ``lost_h``, ``seq = Eh`` and the window is full
``replay``   ``seq`` before ``Eh``, or ``lost_h`` without the ``write`` condition
``gap``      not ``lost_h`` and ``seq`` after ``Eh``
===========  ===========================================================================

A ``write`` frame's words go to lines ``{vl, seq mod 32, n}``, with the
write target valid two cycles after the first word. The class, the header
fields and the timestamp join a four-entry queue.

While a lane's resynchronizing frame waits in the queue, the committed ``O``
still describes the old window. Room is then counted from that frame's
sequence instead, so the frames that follow it back to back are written and
not taken as overflows. Frames
of two words arrive at most every two cycles and their results at most eight
cycles after their headers, so four entries are enough.

Commit stage
~~~~~~~~~~~~

In the cycle of a frame's result, the tracker takes the head of the queue and,
in this order, applies the registered ACK or NACK from the other direction, and
then judges the frame by the retry rules against the state that the ACK or
NACK left:

* A bad frame counts in ``FCS_ERRORS`` and changes no state.
* A good data frame that the rules accept is committed only if its class is
  ``write``, because only then are its words in the buffer. Its ``valid`` bit
  is set and its descriptor written.
* A good data frame that the rules accept but whose class is not ``write`` is
  counted as its class says: ``replay`` and ``gap`` as such, and ``noroom`` as
  a window overflow, which also loses the lane's place with ``R = E`` if it
  had it. This happens when an ACK, a NACK or an abort moved ``E``,
  or a slot return moved ``O``, between the header and the result.
* A ``write`` frame that a reload cancelled (below) is never committed. At
  its result it is counted as the rules say if they drop it, and moves no
  counter if they would accept it; such a frame is recovered by replay, or
  counted in ``SKIPPED`` when the lane next resynchronizes.
* Any other good data frame is dropped and counted as the rules say.

The commit stage reloads ``Eh`` and ``lost_h`` from the lane's new ``E``
and ``lost`` when an ACK or NACK moves ``E``, when the lane loses or regains
its place, when a live ``write`` frame is not committed, and when the
direction is enabled. A reload also cancels the lane's ``write`` frames still
in the queue: their slots may be written again by a resynchronizing header
before their results arrive, so they must never commit, and their results
cause no further reload. The head whose result falls in the cycle of a
reload by an ACK or NACK is not cancelled by it: the frame is judged against
the state that the ACK or NACK left, as in every cycle, and is committed if
the rules accept it. Frames whose results come in later cycles are
cancelled. Accepting a frame, a resynchronization included,
never reloads; it only brings ``Eh`` and ``lost_h`` up to the new state when
``lost_h`` is still set or ``Eh`` is before the new ``E``, without cancelling
anything. A header classified in the same cycle as a reload is classified
against the values from before it, and the reload cancels that header's
write too. Putting the whole commit stage in series with the header compare
would not fit the cycle, and the frame is judged safely at its result.

These are the only bypasses. The input cannot be stalled, and nothing waits
for the descriptor array: the ``valid`` bits are flip-flops, so the NACK path
reads no memory.

NACK latency
~~~~~~~~~~~~

A NACK from direction A reaches tracker B's state three cycles after the
cycle in which A's CRC reports the residue: A's aligner output register, the
register at the inner corner of the L (tracker B's input register), and the
commit stage's state write. That is inside the budget of five core cycles, and
a release read in the same cycle cannot delay it, since the rewind uses no
shared port.


Size and FIFO depth
-------------------

``DEPTH`` is the lane FIFOs' number of entries, 4 as built. The planned
size is about 87,000 cells, the full-size synthesis at ``DEPTH`` = 4 that
the layout runs use (86,992 cells without macros, of 12,955 um2, in run
012's synthesis report), with a ceiling of twice that, 174,000 cells. The
first estimate of 50,000 cells was replaced by that figure at RTL freeze.
The count follows the 23,000 flip-flops (11,700 inverters come with them,
because the plain flip-flops have only an inverted output) and the CRC
trees, and one step of depth moves it by less than the mapping varies.
Depth 3 would save about 190 um2, but with the lanes at the core period it
has no margin at all in the crossing (:doc:`units/cdc_fifo`), and the
capacity run depends on exactly that case. Depth 4 has a full core period
of margin there, so it is the depth used.


RTL freeze
----------

The RTL is frozen at commit ``67c83f7``, after the last changes that the
layout runs called for (every capture flop kept, and the trace control
outputs reset). From then on an RTL change needs a reason from a report, a
review finding or a failing test, and is recorded with it. At that commit
the benches cover 99.6% of the lines and 99.7% of the branches and catch
29 of the 30 general and 19 of the 20 control mutants (:doc:`verification`).

Utilization
-----------

The outline is sized so that the final database (``6_final.odb``, with the
clock trees, the repair and hold buffers and the taps, and without fill)
fills 52% of the L's core, within a band of 2 points either way (50% to
54%). ``make report-cells`` judges that band on the final database, and
``make check-floorplan`` holds a placed database to the band's ceiling,
since the trees and the hold buffers only add area after placement.

Run 012's final database holds 109,934 standard cells of 16,682.8 um2,
taps of 292.3 um2 and macros of 23,033.5 um2, 40,008.6 um2 in all. At 52%
that needs an L core of about 76,940 um2, so with the same aspect ratio and
notch proportion the outline grows from 350.46 x 246.78 um (notch 140.13 x
98.82 um) to 363.96 x 256.23 um (notch 145.53 x 102.6 um), whose bounding
box of 93,257 um2 is the die area that the limits hold to 91,400 to 95,100
um2. Its L core is 76,991 um2.


Floorplan
---------

The outline, macro pairs, pin order, taps and power grid are derived in
:doc:`floorplan`. Lane a0 and a1 pins lie in lane and bit order along the
notch's horizontal inner edge, and b0 and b1 along its vertical inner edge,
which is the pin order handed to the PHY.


Units
-----

Each unit's pipeline, registers and cycle counts are in its own page:

* :doc:`units/lane_capture` and :doc:`units/cdc_fifo`
* :doc:`units/frame_aligner` and :doc:`units/crc32`
* :doc:`units/retry_tracker`, :doc:`units/frame_buffer` and :doc:`units/release`
* :doc:`units/regfile` and :doc:`units/clock_reset`

The Murphi models of the retry rules and the tracker pipeline, and what they
found, are in :doc:`model_check`. The testbench and its runs are in
:doc:`verification`.
