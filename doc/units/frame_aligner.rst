Frame aligner
=============

Each direction has one ``llrt_frame_aligner``. It takes the two lane FIFOs of
its direction, pairs their words by tag, joins each pair into a 512-bit word
(lane 0 in bytes 0 to 31, lane 1 in bytes 32 to 63), delimits frames, checks
them with its ``llrt_crc32`` and hands each frame to the retry tracker as a
word stream (``w_*``), one result (``res_*``) and, for a frame that the next
frame or a loss ends, an early ``frame_abort``.

Pipeline
--------

Cycle 0 below is the cycle in which the later of the two halves of a word is
popped from its FIFO.

=====  ============================  ==============================================
cycle  registers at the end          work
=====  ============================  ==============================================
0      deskew queues, 4 x 263 bits   pop, tag check, write into the lane's queue
       per lane
1      ``join_*`` (512 bits)         pair the queue heads, sample ``timebase``
2      ``w_*``                       delimit, count words, check the header
3      CRC ``partial`` (256 bits)    first half of the CRC trees
4      CRC ``remainder`` (32 bits)   second half, CRC loop
5      ``res_*``, ``ev_*``           residue compare, frame verdict
=====  ============================  ==============================================

A word is on ``w_*`` three cycles after its later half is popped. The
result of a frame closed by a word is on ``res_*`` three cycles after that
word (``w_eof``). ``w_timestamp`` is the value of ``timebase`` in cycle 1 of
the frame's first word and holds until the next ``w_sof``. When neither lane
waits, the aligner carries one word a cycle with no gap between frames.

Deskew
------

``fifoN_pop`` follows ``fifoN_valid`` in every cycle, except while the core or
that lane's read side (``lane_rst``) is in reset. A popped word goes into its
lane's deskew queue of four words (256 data bits, ``sof``, ``eof``, ``err``
and the tag). The FIFO word's ``valid`` bit and ``reserved`` flag are not
queued. In each cycle the aligner looks at the two queue heads:

==========================  ===================================================
heads                       action
==========================  ===================================================
both present, equal tags    joined and popped, ``aligned`` is set
both present, tags differ   the older head is discarded: the one whose tag is
                            1 to 7 behind the other modulo 16 (at a distance
                            of 8, lane 1's)
one or none present         wait
==========================  ===================================================

A word that arrives at a full queue pushes out that queue's oldest word.

The leading lane's queue holds the words that arrived while its partner was
behind, plus one. A FIFO shows a word one to three core cycles after it is
written (two synchronizer flops, one of which can resolve late), so with the
lanes up to 1,280 ps apart, the later half arrives at most 3 cycles after the
earlier one: 1,280 ps plus two periods is less than four periods. At one word
a cycle per lane, the leading queue then holds four words, which is its depth.

Lane breaks and realignment
---------------------------

Each lane remembers the tag of its previous word. The first word after a core
reset or after the lane's own reset starts a new sequence.

=====================  ========================================================
event                  rule
=====================  ========================================================
lane break             a popped word whose tag is not one more than the lane's
                       previous word. ``ev_lane_breakN`` pulses for every such
                       word, aligned or not, also while the partner is in reset
restart                a lane break, or any cycle in which a ``lane_rst`` bit
                       is set. At a lane reset both queues are emptied of
                       the words that arrived before that cycle. At a break
                       the breaking lane's queue is emptied likewise, and
                       the partner's queue keeps only its words whose tags
                       are at or after the breaking word's tag. The words
                       popped in that cycle are kept, so the word that
                       showed the break starts the new pairing. A partner
                       word popped then with an older tag is discarded.
                       During a lane reset the partner's words are popped
                       and discarded
deskew loss            while ``aligned``: a restart, two heads with different
                       tags, or a word pushed out of a full queue.
                       ``aligned`` falls and ``ev_deskew_loss`` pulses once.
                       Nothing is counted while ``aligned`` is already low
realignment            the first pair of heads with equal tags sets
                       ``aligned`` and is joined
reserved field         a popped word whose ``reserved`` flag is set.
                       ``ev_reservedN`` pulses one cycle after the pop, for
                       every such word, aligned or not, also while the
                       partner is in reset and the word is discarded
=====================  ========================================================

While the lanes are unaligned, only the realigning match joins words. A pair
of heads that matches in the cycle of a restart is still joined, as a bad
word, so a frame that it starts gets a bad result. A lane reset counts one
deskew loss if the lanes were aligned, and a lane break counts one lane break
and, if the lanes were aligned, one deskew loss.

The trim at a break uses the tag order. The partner's words behind the
breaking word are its halves of the words that the breaking lane lost, and
they can never pair, so the pairing resumes with the next pair of equal tags
and the frames after a break keep their usual timestamps.

Frames
------

A joined word with ``sof`` (from lane 0) starts a frame. Joined words outside
a frame are discarded. The aligner never emits more than four words for a
frame. A frame is closed by the first of these:

==============================  ==========  =====================================
close                           ``w_eof``   result
==============================  ==========  =====================================
a word with ``eof`` (word 2-4)  on it       judged as below
its fourth word without         on it       bad
``eof``
a new ``sof``                   none        bad, in the cycle of the new word
a deskew loss                   none        bad, in the cycle of the loss
``eof`` on its first word, a    none        bad, in the cycle after that word
first word joined in the
cycle of a deskew loss, or one
paired in the cycle of a
restart
==============================  ==========  =====================================

A frame closed by ``eof`` is good when it has two words and ``length`` is 8
to 124, or four words and ``length`` is 125 to 252, ``type`` is 0 or 1,
``ack_kind`` is not 3, no word has ``err`` on either lane or lanes that
disagree on ``sof`` or ``eof``, and the residue matches. A word joined in the
cycle after such a first word belongs to no frame and is discarded. A lane reset that cuts an open frame also counts a lane break of
the lane in reset.

Results
-------

Every ``w_sof`` gets exactly one result, in frame order, from the registered
``res_valid``. ``res_header`` is bits 63:0 of the frame's first word.
``res_four`` is set for a frame closed by its fourth word.
``ev_fcs_error`` pulses with every bad result and ``ev_control`` with every
good result of ``type`` 1.

A cut frame's result comes three cycles after the cycle of its cut. The cut
follows its last word by one cycle or more, so a frame whose lanes paused
before the cut, or whose ``eof`` was lost and which waits for the next
``sof``, gets its result more than four cycles after its last word.
``frame_abort`` therefore pulses for every cut frame one cycle after its cut,
ahead of its result. A first word that ends the cut reaches ``w_*`` in that
same cycle, so the tracker, which classifies a header one cycle after
``w_sof``, has dropped the cut frame's header before it classifies the next
one.

Verification
------------

The unit test in ``tests/unit/crc32`` sends 64 frames (184 words) through the
aligner in four parts of 16 frames and checks every emitted frame against the
sent frames, word for word and in order.

======================================  ====================================
part                                    result
======================================  ====================================
lane 1 late by 3 cycles, one word a     all frames delivered, lane 0 queue
cycle                                   peaks at 4
lane 0 late by 2 cycles at line rate,   all frames delivered, the frame with
random jitter and idle gaps, ``err``    ``err`` bad
on lane 1 in one frame
lane 0 late by 3 cycles, words 1 and 2  one lane 0 break, one deskew loss,
of a four-word frame lost on lane 0     that frame bad, lane 1 queue peaks at 4
``lane_rst[1]`` for 8 cycles at word 2  one lane 1 break, one deskew loss,
of a four-word frame                    that frame bad
all parts                               results 3 cycles after ``w_eof``,
                                        at most 4 after the last word of a
                                        cut frame, events agree with results
======================================  ====================================
