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
fields (``held_*``), and the output register (``trc_*``).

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

The line register is filled only when it will be empty at the end of the
capture cycle. When ``trc_ready`` is low and the line register is still
full, the capture is refused and the same line is read again in the next read
cycle (``retry_q``); the next line waits. This keeps the SRAM read data
registered at the macros without a second line buffer.

``trc_ready`` reaches only the output register's clock gate, the line and
word field clock gates, and a few control flops (``trc_valid``, the held
word count, ``retry_q``, the slot returns and ``ev_emit``). Every ``trc_*``
output comes from a flop.

================  =========================================
output            value
================  =========================================
``trc_sof``       word 0
``trc_eof``       word 1 of a two-word frame, word 3 of a four-word frame
``trc_bytes``     ``min(64, max(0, length - 64*i))``
``trc_timestamp`` the descriptor's timestamp, on every word
================  =========================================

Slot returns
------------

``slot_return`` pulses for a lane in the cycle after the frame's last line is
taken into the line register, or after a skip. The tracker then advances
``O`` and clears the slot's valid bit. ``ev_emit`` pulses in the cycle after
the frame's last word leaves.
