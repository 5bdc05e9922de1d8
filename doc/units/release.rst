Release unit
============

``llrt_release`` reads the released frames of one direction and emits them on
the trace port. It keeps a read pointer ``P`` per virtual lane, with
``O <= P <= A``. Frames in ``[P, A)`` wait to be read, and frames in
``[O, P)`` are being read.

Pipeline
--------

A frame moves through four registers: the next line (``next_*``), the line
being read (``issue_*``), the line register in the frame buffer with its word
fields (``held_*``), and the output register (``trc_*``). A one-word spare
register (``spare_data_q``) sits beside the line register for word 1 of a
four-word frame.

=====  ==================  ===========================================================
cycle  stage               work
=====  ==================  ===========================================================
0      pick                choose a lane, read its descriptor, advance ``P``
1      issue (read cycle)  read line 0; the descriptor arrives and joins the line
2      capture             take the line into the line register
3-4    output              the output register takes word 0, then word 1
=====  ==================  ===========================================================

A four-word frame reads line 1 in the next read cycle, without a new pick.
One line is read every two cycles and carries two words, so the unit emits one
word per cycle for as long as ``trc_ready`` is high, also when every frame
comes from one lane.

Lane choice
-----------

A lane can be picked when ``P != A`` and the tracker did not resynchronize it
in the previous cycle. Among those, the unit picks the lane with the most
occupied slots (``E - O``, the fewest free ones), the lowest lane on ties. The
comparisons of occupancy are registered (``prefer_q``), so the pick itself is
one 12-bit compare and a four-way selection.

When the slot at ``P`` has its valid bit clear, the unit skips it: ``P``
advances and the slot is returned without a read. A skip waits until no frame
of the lane is still being read (``P = O``), so that returns stay in order.
When the tracker resynchronizes a lane (``lane_sync``), ``P`` is loaded from
the new ``O``.

Output and backpressure
-----------------------

The output register takes the next word whenever it is empty or its word
leaves. It takes the spare word first, then the words of the line register
in order.

The line register takes a read line at the end of the capture cycle under
these conditions:

=========================  ===================================================
line                       taken when, after this cycle's output take
=========================  ===================================================
line 0 of a frame          the line register is empty
line 1 of a four-word      the line register holds at most one word, which
frame                      then moves to the spare (word 1 of the same frame)
=========================  ===================================================

The spare covers the case in which ``trc_ready`` is low while word 0 or word
1 is offered. Line 1 is then still taken in its first read cycle, so words 2
and 3 follow word 1 directly. When a line is refused, the same line is read
again in the next read cycle (``retry_q``) and the next line waits. Line 1 is
refused only when both words of line 0 are still held and the output register
is full, and those three words cover the two cycles until the line is read
again. The words of a frame therefore leave on consecutive cycles whenever
``trc_ready`` is high. A refused line 0 delays only the start of its frame.

The spare costs 513 flops per direction (512 data flops behind their own
clock gate, and ``spare_valid_q``), and it widens the output data select from
two inputs to three. The SRAM read data stays registered at the macros.

``trc_ready`` reaches only the clock gates of the output register, the line
register, the word fields and the spare, and a few control flops
(``trc_valid``, the held word count, ``spare_valid_q``, ``retry_q``, the slot
returns and ``ev_emit``). The take and capture enables are split into terms
from flops and one late term with ``trc_ready``. Every ``trc_*`` output comes
from a flop.

=================  ==========================================================
output             value
=================  ==========================================================
``trc_sof``        word 0
``trc_eof``        word 1 of a two-word frame, word 3 of a four-word frame
``trc_bytes``      ``min(64, max(0, length - 64*i))``, with *i* = 1 for the spare
``trc_timestamp``  the descriptor's timestamp, on every word
=================  ==========================================================

Slot returns
------------

``slot_return`` pulses for a lane in the cycle after the frame's last line is
taken into the line register, or after a skip. The tracker then advances
``O`` and clears the slot's valid bit. ``ev_emit`` pulses in the cycle after
the frame's last word leaves.
