Frame buffer
============

``llrt_frame_buffer`` holds one direction's 256 lines of 1,024 bits in eight
``llrt_sram_sp_256x128`` macros. Macro *m* holds line bits
``128m+127:128m``, so macros 0 to 3 hold the first word of a line and macros 4
to 7 the second. A free-running phase bit (``read_phase``) makes even cycles
write cycles and odd cycles read cycles.

Write path
----------

=====  ================  ==========================================================
cycle  register          work
=====  ================  ==========================================================
0      none              the aligner delivers a word
1      word delay        the word waits one cycle, so that the tracker's write
                         target (registered at the end of this cycle) is ready
2      low or high half  words 0 and 2 go to the low half, words 1 and 3 to the
                         high half
2-3    macros            each half is written in the first write cycle after it
                         is loaded
=====  ================  ==========================================================

The two halves of a line are written independently, each in the first write
cycle after it is loaded. A half register is therefore free again before the
next word for it can arrive, and no separate line register is needed. The low
half takes its address from the tracker's write target while it waits, which
holds because the target changes only at the next header and that header's
word reloads the low half first. The high half takes its address when it
loads. A half whose frame was not classified ``write`` is not written.

Read path
---------

The release unit drives ``rd_en`` and ``rd_addr`` from registers in a read
cycle. The macros return the line 218 ps after the next clock edge, and the
line register (``line``) takes it at the end of that cycle when
``rd_capture`` is high. Only the clock gate's enable sits between the macro
outputs and the register.

Ports
-----

=================  ===  =====  ===================================================
port               dir  width  function
=================  ===  =====  ===================================================
``w_valid``        in   1      word from the aligner
``w_sof``          in   1      first word of a frame
``w_data``         in   512    word
``dec_write``      in   1      the current frame's words are written
``dec_vl``         in   2      virtual lane of the current frame
``dec_slot``       in   5      slot, ``seq mod 32``
``read_phase``     out  1      high in read cycles
``rd_en``          in   1      read in this read cycle
``rd_addr``        in   8      line ``{vl, slot, n}``
``rd_capture``     in   1      take the read line into ``line``
``line``           out  1024   line register
=================  ===  =====  ===================================================

Clock gates
-----------

The word delay, both halves and the line register are loaded through
``llrt_clock_gate`` instances (enables ``w_valid``, the half loads and
``rd_capture``), so none of the 2,560 data flops has a feedback multiplexer.
