Model checking of the retry rules
=================================

The retry rules and the tracker pipeline are checked with two Murphi models
in ``model/murphi``. ``link.m`` models the link messages, and ``tracker.m``
models the tracker pipeline cycle by cycle. Run both with::

   make -C model/murphi model

The target generates each verifier with rumur, compiles it with
``cc -O2 -mcx16``, runs it on four threads (``THREADS``) and fails when a
model finds an error or runs past 300 s (``TIME_LIMIT``). Build outputs and
logs go to ``BUILD``, by default ``build/murphi``. The target is not part
of CI.

Every fix that the models found (M1 to M7 below) is now a rule of the
specification. Each one that changes the rules is still a constant at the top
of the model. The default, 1, is the specification's rule and 0 the earlier
text. ``make -C model/murphi variants`` runs each fix switched off, one at a
time, expects a counterexample from every one, and fails if any variant
passes.

``RELEASE_BEFORE_FLOOR`` is also a constant of both models but not a variant.
It selects the order in which a lost lane tests an ACK (see the link model
below). The earlier order, 0, gives no counterexample, because it only
releases later, so it cannot be held to the rule that every variant must
fail.


Results
-------

The run on four threads gave:

==========  ==========  ===========  ========  ==========
model       states      rules fired  run time  result
==========  ==========  ===========  ========  ==========
link        11,926,289  42,417,757   157 s     no error
tracker     1,559,294   9,266,575    93 s      no error
==========  ==========  ===========  ========  ==========

Most of each run is the progress proof, which rumur runs on one thread.
Without the enable rules (``ENABLES = 0``) the link model has 1,689,649
states and passes in 20 s. With ``RELEASE_BEFORE_FLOOR = 0`` the link model
has 12,501,722 states (171 s) and the tracker model 1,562,699 states
(93 s), and neither finds an error. Without the accepted end state after
reset, the tracker model fails the progress property again (T1, 92 s).

=====================================  ==============================================
variant                                counterexample
=====================================  ==============================================
link, ``IGNORE_BETWEEN_E_AND_R``       unspecified ACK in ``[E, R)`` while lost
link, ``NACK_BELOW_FLOOR_STALE``       ``SKIPPED`` counts twice
tracker, ``IGNORE_BETWEEN_E_AND_R``    unspecified ACK in ``[E, R)`` while lost
tracker, ``NACK_BELOW_FLOOR_STALE``    ``SKIPPED`` counts twice
tracker, ``FOLLOW_COMMIT``             a frame skipped without a fault
tracker, ``RESYNC_ROOM_FROM_SEQ``      a frame reclassified without a move of ``E``
tracker, ``NOROOM_KEEPS_FLOOR``        ``SKIPPED`` counts twice
tracker, ``CANCEL_ON_RELOAD``          a frame skipped without a fault
=====================================  ==============================================


Link model
----------

The link model has one direction's far sender, the wire, the far receiver,
the tap and the block's rules for one virtual lane. Each step is one message,
applied whole.

* The sender keeps a replay buffer of three frames, rewinds on a NACK, frees
  frames on an ACK, and replays its unacknowledged frames on a timeout when
  the link is idle.
* The far receiver accepts in order, sends a NACK once for a damaged frame or
  a gap, acknowledges cumulatively, and repeats its last ACK while the link
  is idle.
* Retry fields pass the tap before they reach the sender. The tap sees each
  data frame as it is sent.
* Faults, two in all: a frame damaged on the link, a frame lost on the tap
  only, a retry field lost on the tap. In addition, one retry field can be
  seen again later, as a replayed frame of the other direction repeats it.
* The block keeps ``E``, ``A``, ``O``, ``lost``, ``R``, ``rv`` and the
  ``valid`` bits as the retry rules state, and the release unit reads out
  ``[O, A)`` in order at any time, so the output can stall for any length.
* An ACK or NACK is tested in the specification's order. A field before
  ``A`` is stale first, also on a lost lane with ``rv`` clear. On a lost
  lane, an ACK in ``[A, E)`` then releases frames whatever ``R`` is, and only
  an ACK at or after ``E`` but before ``R`` while ``rv`` is set is stale. A
  NACK before ``R`` while ``rv`` is set is stale before the test of
  ``[A, E]``. A NACK after ``E`` at ``R`` moves the floor by zero.
* The direction can be disabled once and enabled again at any point. While
  it is disabled, data frames are dropped without a count and ACKs and NACKs
  are still applied, because the specification stops only the acceptance of
  data frames. The enable makes the lane lost with ``rv`` clear and keeps its
  ``E``, ``A``, ``O`` and frames, so the lane can hold accepted frames.

Sizes: sequence numbers modulo 16 (half space 8), a window of two slots,
four frames. The link starts at one of all 16 positions relative to the
reset value of ``E``, so the sequence wraps and the reset value is on either
side of the link.

Four frames in a space of 16 keep every live and repeated sequence number
within the half space. With a space of 8, a repeated field from four frames
back is read as a future one. That is an artefact of the small space and not
a fault of the rules, because the real space of 4,096 is far larger than the
replay span.


Tracker model
-------------

The tracker model runs the pipeline one core cycle per rule, for one virtual
lane, with the same far side and faults as the link model.

* In a cycle, a header can arrive (at most every second cycle, two-word
  frames), the head of the four-entry queue can get its result (two or more
  cycles after its header), the peer register can hold an ACK or NACK, and
  the release unit can return the oldest slot.
* The commit stage applies the peer field first and then judges the frame,
  commits a ``write`` frame that the rules accept, counts the others by class
  and reloads ``Eh`` and ``lost_h``.
* The header stage classifies against ``Eh``, ``lost_h`` and the committed
  ``O``, ``E``, ``R`` and ``rv`` as they were at the start of the cycle, with
  the reload as the only bypass. A ``write`` frame's line is written in the
  next cycle.
* A slot return clears the ``valid`` bit and moves ``O`` at the end of the
  cycle.
* A retry field reaches the peer register only after the block has the
  results of the frames that caused it, because the far receiver sends it
  after those frames have passed the tap.

Sizes: sequence numbers modulo 16, two slots, four frames, a sender window of
two, two faults and one repeated field. The link starts at the reset value of
``E``, two before it, or nine after it.


Properties
----------

Both models check the following.

=====================  ========================================================
property               check
=====================  ========================================================
ownership              no frame is committed or written over a slot whose
                       ``valid`` bit is set; every set ``valid`` bit belongs
                       to a frame in ``[O, E)`` at its own slot
data                   every emitted frame has sequence ``O``, was accepted by
                       the far receiver, and (tracker) the slot holds that
                       frame's own words
order                  frames are emitted in increasing order, none twice
count                  every accepted frame that is not emitted is counted in
                       ``SKIPPED``, never twice, and frames are skipped only
                       after a tap fault, a repeated field or an overflow
place                  while a lane has its place, ``O <= A <= E`` and
                       ``E - O`` is at most the window
progress               from every state, the lane can catch up: every frame
                       sent is accepted, and emitted or counted
reclassification       (tracker) a frame that the rules accept but whose class
                       is not ``write`` was in the queue when ``E``, ``lost``
                       or ``O`` moved
unexpected message     an ACK or NACK for which the rules give no outcome is
                       an error
=====================  ========================================================

The output record starts again at each resynchronization or floor that a
lane with ``rv`` clear takes, after reset or after an enable, behind the
frames that the lane still holds. Until then the lane tracks nothing, so the
progress property also accepts a lost lane with ``rv`` clear that holds
nothing and waits for its next data frame. The link model accepts it after
an enable. The tracker model accepts it after reset, and only when a frame
was damaged on the tap, so a fault-free run must still synchronize (T1).


Decisions
---------

* A frame damaged on the tap only is seen with its header intact, so the
  header stage classifies it and the result aborts it. A damaged header that
  names another virtual lane is not modelled.
* A frame damaged on the tap, a frame dropped while the direction is
  disabled, and an enable each excuse a later ``SKIPPED`` count.
* An overflow sets ``rv`` with ``R = E``. Because an ACK in ``[A, E)``
  is tested before the floor, such an ACK still releases the frames that the
  overflowed lane holds.
* The release unit skips a slot whose ``valid`` bit is clear and moves ``O``
  past it.
* While a lane has its place, ``R`` and ``rv`` have no meaning and are left
  undefined.


Counterexamples
---------------

Each counterexample below is a testbench case. Sequence numbers are given
relative to a start *n*. M1 to M7 were found against the earlier text, and
their fixes are now the specification's rules. T1 was found against the
text before the last revision and is settled by it.

**M1, ACK below the floor while lost** (``IGNORE_BETWEEN_E_AND_R``). After
reset the lane is lost with ``rv`` clear. A B frame carries ACK *n*, which
sets ``R = n + 1``. The next B frame repeats ACK *n*. It is at or after
``E``, not after ``R`` and not in ``[A, E)``, so no rule applies (a NACK of
*n + 1* in the same place likewise). Every frame of the other direction
repeats the latest ACK, so this happens at once. Fix: while a lane is lost
with ``rv`` set, an ACK at or after ``E`` but before ``R``, or a NACK whose
``ack_seq - 1`` is before ``R``, is stale.

**M2, repeated NACK counts SKIPPED twice** (``NACK_BELOW_FLOOR_STALE``).
Frame *n* resynchronizes the lane and is damaged on the link. NACK *n*
rewinds ``E`` to *n*. The replay of *n* is lost on the tap, frames *n + 1*
and *n + 2* are gaps. ACK *n + 1* makes the lane lost with ``R = n + 2`` and
``SKIPPED = 2``. A replayed B frame repeats NACK *n*, which is in
``[A, E]``, so the lane regains its place at *n*. ACK *n + 2* makes it lost
again and adds 3, so ``SKIPPED`` is 5 for three frames. In the tracker, the
same rule lets a NACK at the stale ``E`` regain the place above a floor
without counting ``ack_seq - R``. Fix: while lost with ``rv`` set, a NACK
before ``R`` is stale, and a NACK in ``[A, E]`` at or after ``R`` rewinds,
regains the place and counts ``ack_seq - R`` in ``SKIPPED``.

**M3, resynchronization followed by the next frame** (``RESYNC_ROOM_FROM_SEQ``).
After reset (``O = E = 0``) the link is at 9. Frame 9 is classified
``write`` (resynchronization), and frame 10 arrives two cycles later, before
9's result. Its room test uses ``O = 0``, so it is ``noroom``. At its result
the rules accept it, and it is counted as an overflow and the lane is lost
again. Fix: after a ``write`` by resynchronization, the header stage counts
room from that frame's ``seq`` until it commits (a speculative ``O``),
including in the cycle of its commit.

**M4, reload behind a queued write** (``FOLLOW_COMMIT``). The lane
resynchronizes at 9, and frame 10 is queued as ``write``. Frame 9 commits
and clears ``lost``, so the reload sets ``Eh = 10`` while 10 is in the
queue. Frame 10 is lost, ACK 10 makes the lane lost and ``SKIPPED`` counts
a frame that no fault removed. Fix: accepting a frame never reloads. After a
commit, ``Eh`` and ``lost_h`` are reloaded only if ``lost_h`` is set or
``Eh`` is before ``E``.

**M5, overflow of a lost lane moves the floor back** (``NOROOM_KEEPS_FLOOR``).
After reset, frames 3, 4 and 5 follow each other. 3 and 4 are ``write``, and
5 is ``noroom``. ACK 3 arrives with 3's result, so the lane stays lost with
``R = 4``, and 3 is not accepted. At 5's result the rules accept it as a
resynchronization, but its class is ``noroom``, and "lose its place with
``R = E``" sets ``R`` back to the stale ``E``. A repeated ACK 3 then counts 4
in ``SKIPPED``. Fix: a ``noroom`` frame of a lane that is already lost counts
an overflow and leaves ``R`` alone.

**M6, resynchronized write over a queued frame** (``CANCEL_ON_RELOAD``).
Frames 3 and 4 are queued as ``write`` (slots 1 and 0) after a
resynchronization, and 5 is ``noroom``. ACK 3 reaches the lane before 3's
result, so 3 is not accepted and the reload makes the header stage lost. The
next header, 6, is classified as a resynchronization against the empty
window and writes slot 0. Then 4 gets its result, the rules accept it as a
resynchronization, and it commits slot 0, which holds 6's words. The block
emits frame 4 with the data of frame 6. Fix: a reload cancels the lane's
``write`` frames still in the queue; they are judged at their results but
never committed and never cause another reload.

**M7, reclassification after a slot return.** A frame is ``noroom`` at its
header, the release unit returns a slot before its result, and the rules then
accept it. It is counted as an overflow, which is the intended outcome
because its words were not written. The specification's sentence that this
happens only when an ACK, a NACK or an abort moved ``E`` now also names a
slot return that moved ``O``. The model's check includes it.

**T1, lane that never regains its place after reset.** After reset ``E``,
``A`` and ``O`` are 0 and the link is at 9, so in a space of 16 every ACK
from 9 to 12 reads as before ``A``. Frame 9 is damaged on the tap only and is
classified ``write`` as a resynchronization. Frame 10 follows it back to back
and is also ``write``. The result of 9 is bad, the reload cancels 10, and 10
is judged at its result but not committed. The far receiver takes 9 and 10
and sends ACK 10, which is stale because it is before ``A``. Frame 11 is
damaged on the tap and cancels 12 in the same way. ACK 11 (seen twice) and
ACK 12 are stale as well. When the traffic ends the lane is still lost with
``rv`` clear, and no frame was emitted or counted, so the progress property
failed. No frame was emitted wrongly and no count was wrong, and under
continued traffic the lane resynchronizes on the first good data frame that a
reload does not cancel. In the real space of 4,096 this happens whenever the
link is more than 2,047 frames from the reset value of ``E``.

The specification now states that a lane is not tracked until it has
synchronized once after reset or enable, and that its frames are neither
emitted nor counted until then. The tracker model's progress property accepts
this end state (lost, ``rv`` clear, empty window) when a frame was damaged on
the tap, and the model passes. Every safety property is unchanged. A
testbench case for T1 must expect no output and no change of ``SKIPPED``
for frames 9 to 12, and the lane to resynchronize on the next good data frame
that no reload cancels.


What the models leave out
-------------------------

* Four-word frames. Their second line is written two cycles later into the
  same slot, which no other event writes in between.
* More than one virtual lane, the release unit's arbitration between lanes,
  and damaged headers that name another lane.
* ``CTRL.ENABLE`` in the tracker model. The link model has one disable and
  one enable, but the disabled period is limited by the four frames of the
  run, and no sequence wraps in it.
* The exact result latency. Any latency of two or more cycles is allowed,
  and a header is not offered when the four-entry queue is full, so the
  queue depth itself is not checked.
* Faults beyond two per run and one repeated retry field; sequences longer
  than four frames. A link model with five frames and three faults (space
  16) ran without error in 169 s on two threads but is not part of the
  target.
* The tracker model starts the link at three positions relative to the
  reset value of ``E`` instead of all sixteen, to stay inside five minutes.


Enable in mid-traffic
---------------------

A lane that is enabled while it holds accepted frames in ``[A, E)`` is lost
with ``rv`` clear. An ACK before ``A`` is stale, an ACK in ``[A, E)``
releases up to it, and an ACK at or after ``E`` moves the floor and sets
``A = E``. That release is safe. The ACK is cumulative, so the far receiver
has accepted every sequence up to ``ack_seq``, and the lane accepted each
frame of ``[A, E)`` in order at its own sequence. A replay carries the same
frame at the same sequence, so the frames released are exactly the ones that
the far receiver accepted. The link model checks this with the enable at
every point (every emitted frame was accepted by the far receiver) and finds
no error. The argument needs the ACK and the held frames to be less than
2,048 sequence numbers apart. Because ACKs are still applied while the
direction is disabled, the first ACK at or after ``E`` releases the held
frames before the enable, so the lane cannot hold them across a longer
disabled period. Under the earlier order, which set the floor on any ACK
while ``rv`` was clear, a stale ACK before ``A`` would have released frames
that the far receiver had not acknowledged. That case follows from the
rules and was not run.
