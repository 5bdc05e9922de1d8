CRC-32 check
============

``llrt_crc32`` runs the Ethernet CRC-32 (reflected polynomial 0xEDB88320,
initial value all ones) over one 512-bit word a cycle. Byte 0 of a word is in
bits 7:0, and each byte enters least significant bit first. You feed it the
whole frame, FCS included, and it tells you whether the register ends on the
residue.

=============  ===  =====  ===================================================
port           dir  width  function
=============  ===  =====  ===================================================
``in_valid``   in   1      a frame word is present
``in_first``   in   1      first word of a frame: the register restarts
``in_last``    in   1      last word of a frame: a verdict follows
``in_data``    in   512    the word
``out_valid``  out  1      registered, the verdict for one frame
``out_match``  out  1      the register equals the residue
=============  ===  =====  ===================================================

Residue convention
------------------

The register is kept in the reflected order of the serial shift-right
implementation, in which bit 0 holds the x^31 term. After a correct frame and
its FCS, the register holds 0xDEBB20E3 before any final inversion, which is
the residue 0xC704DD7B written with the most significant term first. After the
final inversion the value would be 0x2144DF1C, the value that a software
CRC-32 (for example ``zlib.crc32``) returns over a frame that includes its
FCS. ``out_match`` compares the uninverted register with 0xDEBB20E3.

Pipeline
--------

The per-word step is linear, so the next register value is
``A * r + M * d``, where ``d`` is the word, ``M`` is the 32 x 512 data matrix
and ``A`` advances the register over 512 zero bits. Both matrices are
computed at elaboration by constant functions that run the serial CRC on unit
vectors, so the RTL holds no table.

=====  ===============  =========  ===================================================
stage  registers        bits       work
=====  ===============  =========  ===================================================
1      ``partial``      256        32 output bits x 8 groups of 64 data bits, each
                                   an XOR of about 32 inputs (5 levels of XOR2)
2      ``remainder``    32         XOR of 8 partial sums and of about 16 register
                                   bits (5 levels), restart select on ``in_first``
=====  ===============  =========  ===================================================

Only stage 2 is a loop. A restart selects the advanced start value, a
constant, in place of the advanced register, so a frame can follow the
previous one in the next cycle with no idle word.

``out_valid`` rises two cycles after the cycle in which ``in_last`` is
presented, and ``out_match`` is decoded from ``remainder`` in that cycle. The
decode is a 32-bit compare, so the user of ``out_match`` registers it. The
data registers have no reset. ``out_valid`` and the stage 1 control bits
reset synchronously.

Verification
------------

The unit test in ``tests/unit/crc32`` compares every verdict with
``zlib.crc32``. It uses 64 random frames of 128 and 256 bytes, eight of them
with a spoiled FCS, and every single-bit error of every frame.

=============================================  ==========  =========
case                                           frames      result
=============================================  ==========  =========
whole frames, good FCS                         56          all match
whole frames, spoiled FCS                      8           none match
every single-bit error, each bit of each byte  94,208      none match
latency, ``in_last`` to ``out_valid``          94,272      2 cycles
=============================================  ==========  =========
