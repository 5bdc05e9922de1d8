Retry tracker
=============

``llrt_retry_tracker`` keeps the retry state of the four virtual lanes of one
direction, decides at each header whether the frame's words go to the buffer,
and commits or drops the frame when its FCS result arrives. It also holds the
window descriptor array, which it writes and the release unit reads.

Pipeline
--------

The header stage takes two cycles and the commit stage one. The cycles below
count from the cycle in which the aligner delivers a frame's first word (cycle
0).

=====  ===================  ====================================================
cycle  stage                work
=====  ===================  ====================================================
0      header register      type, lane, sequence, length and timestamp are taken
1      classification       class against ``Eh``, ``lost_h`` and the committed
                            state; ``Eh`` and ``lost_h`` updated; queue push;
                            write target registered for the frame buffer
2      write target valid   the frame buffer writes the frame's lines
R      commit               the frame's result (R is 2 to 8): ACK or NACK of
                            the hop register first, then the frame; state write
R+1    descriptor, events   descriptor array write; event pulses
R+2    skipped amount       ``ev_skipped`` (sum of the ACK and frame amounts)
=====  ===================  ====================================================

Because the header is classified one cycle after it arrives, it sees the
state that the commit of that same cycle left, which is the order that the
specification gives for a header and a commit in one cycle. The classification
therefore needs no bypass from the commit logic, and the commit stage reaches
``Eh`` and ``lost_h`` only through their register inputs.

A result that arrives with an empty queue is an aligner fault, and the
``queue_in_order`` assertion reports it.

Registers
---------

==================  =====  ==========================================================
register            bits   contents
==================  =====  ==========================================================
``expected_q``      4x12   ``E`` per lane
``ack_q``           4x12   ``A`` per lane
``oldest_q``        4x12   ``O`` per lane, advanced by the release unit's returns
``floor_q``         4x12   ``R`` per lane, with ``floor_valid_q`` (``rv``)
``lost_q``          4      ``lost`` per lane, also the ``lost`` output
``valid_q``         4x32   slot valid bits
``expected_h_q``    4x12   ``Eh``, with ``lost_h_q`` (``lost_h``)
``resync_h_q``      4x12   sequence of a resynchronizing frame not yet committed
``hop_*``           16     peer ACK or NACK, the register at the inner corner
queue               4x73   class, lane, sequence, length and timestamp per frame
==================  =====  ==========================================================

Commit stage
------------

The ACK or NACK step works on the state of the hop register's lane, and the
frame step on the state of the queue head's lane. Both sets of 12-bit
comparisons run in parallel. When both name the same lane, the frame step
selects among comparisons against the old state and against ``ack_seq``,
because a NACK can only move ``E`` to ``ack_seq``, and ``R`` only to
``ack_seq`` or ``ack_seq + 1``. Each lane's update therefore takes one cycle
with one subtractor depth in front of the selection logic.

The step follows the retry rules in this order:

#. An ACK or NACK before ``A`` is stale, also while the lane is lost.
#. ACK in ``[A, E)`` releases up to it. Otherwise a lane with its place loses
   it (``R = ack_seq + 1``), and a lost lane moves its floor when ``rv`` is
   clear or ``ack_seq`` is at or after ``R``.
#. NACK in ``[A, E]`` rewinds, clears the valid bits from ``ack_seq`` up to
   ``E``, and clears ``lost``. A NACK after ``E`` skips when
   ``ack_seq - O <= 32`` and otherwise loses the place with ``R = ack_seq``;
   on a lost lane it moves the floor as an ACK of ``ack_seq - 1``.

``ev_rewind`` pulses for every NACK that changes ``A``, ``E``, ``lost``,
``R`` or ``rv``.

``Eh`` and ``lost_h`` are reloaded from the lane's new ``E`` and ``lost`` when
the step changes ``E`` or ``lost``, when a ``write`` frame is not committed
(bad frames included), at a window overflow and when the direction is
enabled. The commit of a resynchronizing ``write`` frame does not reload,
because the header stage already made the same change, and a reload would
turn the frames behind it into gaps.

Room in the header stage
------------------------

While a lane's resynchronizing frame is in the queue, the committed ``O``
still holds the old window. The header stage then counts room from the
frame's sequence (``resync_h_q``) instead of ``O``, so the frames that follow
it back to back are classified ``write`` and not ``noroom``.

NACK latency
------------

A NACK taken into the hop register is applied in the same cycle, so the lane's
state shows it one cycle later, three cycles after the cycle in which the
carrying frame's CRC reports. Nothing shares a port with this path: the valid
bits are flip-flops, and the descriptor array is written only at commits and
read only by the release unit. The ``nack_latency`` assertion checks that
``A`` equals ``ack_seq`` in the cycle after every NACK in ``[A, E]``, and the
``nack_with_read`` cover property records the case with a descriptor read in
the same cycle.
