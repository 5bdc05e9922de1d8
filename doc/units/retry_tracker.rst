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

The classification reads only registers: ``Eh`` and ``lost_h`` with every
reload of earlier cycles, and the committed ``O``, ``E``, ``R`` and ``rv`` as
they are at the start of the classification cycle. A reload in the
classification cycle itself is not bypassed into it, because that would put
the whole commit stage in series with the header compare. Instead the reload
overrides the header's update of ``Eh`` and ``lost_h``, and cancels the
header's frame if it is a ``write``, so that frame is judged at its result
but never committed.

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
``queue_live_q``    4      the entry is a ``write`` frame that no reload or abort
                           cancelled
``reload_q``        4      lanes reloaded in the previous cycle
``undo_*``          15     lane, ``Eh`` and ``lost_h`` that the last ``write``
                           header replaced, with ``undo_valid_q``
==================  =====  ==========================================================

Commit stage
------------

The ACK or NACK step works on the state of the hop register's lane, and the
frame step on the state of the queue head's lane. Both sets of 12-bit
comparisons run in parallel. The step compares the hop's ``ack_seq`` with
``A``, ``E``, ``O`` and the floor of every lane, and the hop's lane then
selects the one-bit results, so that no subtractor follows the lane select. When both name the same lane, the frame step
selects among comparisons against the old state and against ``ack_seq``,
because a NACK can only move ``E`` to ``ack_seq``, and ``R`` only to
``ack_seq`` or ``ack_seq + 1``. Each lane's update therefore takes one cycle
with one subtractor depth in front of the selection logic.

The step follows the retry rules in this order:

#. An ACK or NACK before ``A`` is stale, also while the lane is lost.
#. ACK in ``[A, E)`` releases up to it. Otherwise a lane with its place loses
   it (``R = ack_seq + 1``), and a lost lane moves its floor when ``rv`` is
   clear or ``ack_seq`` is at or after ``R``. An ACK before ``R`` on a lost
   lane with ``rv`` set is a repeat and changes nothing.
#. NACK in ``[A, E]`` rewinds, clears the valid bits from ``ack_seq`` up to
   ``E``, and clears ``lost``. On a lost lane with ``rv`` set, such a NACK
   before ``R`` is a repeat and changes nothing, and one at or after ``R``
   adds ``ack_seq - R`` to ``SKIPPED``.
#. A NACK after ``E`` skips when ``ack_seq - O <= 32`` and otherwise loses
   the place with ``R = ack_seq``. On a lost lane it moves the floor as an
   ACK of ``ack_seq - 1`` would, so a NACK at ``R`` changes nothing.

``ev_rewind`` pulses for every NACK that changes ``A``, ``E``, ``lost``,
``R`` or ``rv``.

A ``noroom`` frame that the rules accept counts a window overflow. On a lane
with its place it also loses the place with ``R = E``. On a lane that is
already lost it leaves ``R`` and ``rv`` as they are, because ``E`` is stale
there and a floor moved back to it would count a repeated ACK again.

Reload and cancellation
-----------------------

``Eh`` and ``lost_h`` are reloaded from the lane's new ``E`` and ``lost`` in
these cases only:

* the ACK or NACK step moves ``E``, or the lane loses or regains its place
* a frame's result loses the place (a window overflow of a lane with its
  place)
* a live ``write`` frame is not committed, bad frames included
* the direction is enabled (every lane)

A commit never reloads, a resynchronization included, because the header
stage has already made the same change and a reload would turn the frames
behind it into gaps. After a commit, ``Eh`` and ``lost_h`` are only brought
up to the new state when ``lost_h`` is still set or ``Eh`` is before the new
``E``. A header of the same lane classified in a reload cycle is overridden by
the reload, and it takes precedence over the follow after a commit.

A reload also cancels every ``write`` frame of that lane still in the queue,
including the one that is pushed in the reload cycle. A cancelled frame is
judged at its result like any other and counted as a replay, gap or overflow
when the rules drop it. It is never committed, it causes no reload, and when
the rules accept it no counter moves, since the frames skipped around it are
counted in ``SKIPPED`` when the lane resynchronizes. Without the
cancellation, a resynchronizing header can write the slot of a queued frame,
which would then commit with the other frame's words.

Each queue entry has a live bit, set at the push for a ``write`` frame. The
lanes reloaded in a cycle are registered in ``reload_q`` and clear the live
bits of their entries in the next cycle. The queue head's live bit is masked
by ``reload_q`` in the same way, so a result in the cycle after a reload
already sees its frame cancelled. The reload thus ends in a flip-flop and
adds no logic behind the commit stage.

Aborted frames
--------------

A frame that the next frame's first word or a deskew loss ends gets its
result up to three cycles after that word, so the next header can be
classified before it. The aligner's ``frame_abort`` flags such a frame one
cycle after its end, ahead of the next header. When it falls in the cycle in
which the aborted frame's own header is classified, that header makes no
write: no write target, no live entry, and no change of ``Eh``, ``lost_h`` or
the resync point. Otherwise it names the last queued entry, whose live bit is
cleared, and ``Eh`` and ``lost_h`` of its lane take back the values that its
header replaced. Those are kept in the ``undo_*`` registers at every header,
and are dropped when a reload or a follow after a commit changes that lane's
``Eh`` before the abort, because then ``Eh`` no longer holds the frame's
write. A reload in the abort cycle takes precedence over the undo. The
aborted frame's result then finds no live entry, so it causes no reload, and
the next frame is classified against the state that the abort leaves.

Room in the header stage
------------------------

While a lane's resynchronizing frame is in the queue, the committed ``O``
still holds the old window. The header stage then counts room from the
frame's sequence (``resync_h_q``) instead of ``O``, so the frames that follow
it back to back are classified ``write`` and not ``noroom``. The choice is
made by the committed ``lost``, which the commit of that frame clears only at
the end of its cycle, so a header classified in the commit cycle still counts
from ``resync_h_q`` and the next one counts from the new ``O``, which is the
same sequence.

NACK latency
------------

A NACK taken into the hop register is applied in the same cycle, so the lane's
state shows it one cycle later, three cycles after the cycle in which the
carrying frame's CRC reports. Nothing shares a port with this path: the valid
bits are flip-flops, and the descriptor array is written only at commits and
read only by the release unit. The ``nack_latency`` assertion checks that
``A`` equals ``ack_seq`` in the cycle after every NACK in ``[A, E]`` that is
not a repeat below the floor, and the
``nack_with_read`` cover property records the case with a descriptor read in
the same cycle.

Unit test
---------

``make -C tests/unit/tracker`` lints the tracker, frame buffer and release
unit with Verilator and ``read_slang`` and runs ``tb_tracker``, which drives
them together and checks every emitted word, the counters and the ``lost``
outputs. Each model-check counterexample is a case of its own, run from a
reset:

====  =====================================================================
case  sequence and expected outcome
====  =====================================================================
M1    ACK 5 twice, NACK 6 and NACK 0 on a lost lane: only the first ACK acts
      (``R = 6``), the lane stays lost, and frame 6 resynchronizes it
M2    frame 20 accepted, NACK 20, replay lost, gaps 21 and 22, ACK 21, a
      repeated NACK 20 and ACK 22: the repeat is stale, ``SKIPPED`` is 3
M4    resynchronization at 9 with 10 to 12 behind it, all accepted; then 13
      bad with 14 queued, replays of 13 and 14 and frame 15, all accepted
      and one gap
M5    32 frames fill the window, 32 is ``noroom``, NACK 0 and ACK 0 lose
      the place before its result: one overflow, ``R`` stays 1 and a
      repeated ACK 0 counts nothing
M6    frames 3 and 4 after reset, ACK 3 before 3's result, then 36 on
      4's slot before 4's result: 4 is cancelled and frame 36 is emitted
      with its own words
====  =====================================================================

M3 is covered by the first case of the test, whose second frame is
classified in the commit cycle of the resynchronizing frame.
