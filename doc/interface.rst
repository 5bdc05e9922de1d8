LLRT interface
==============

``llrt`` takes four capture lanes from the PHY, each on its own lane clock,
and hands the frames of each direction to the trace storage controller on a
512-bit stream on ``core_clk``. An AXI4-Lite slave on the divided
``cfg_clk`` holds its configuration and counters. The frame and lane word
formats and the retry rules are in :doc:`spec`.


Ports
-----

Lane ports (L is a0, a1, b0 or b1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ============  ==========================================
port               dir  width  clock         function
=================  ===  =====  ============  ==========================================
``lclk_L``         in   1                    lane clock from the PHY, 781.25 MHz
``lane_L_rst_n``   in   1      async         lane reset, active low
``lane_L_data``    in   256    ``lclk_L``    lane data, changes 150 to 600 ps after
                                             the rising edge, captured on the next one
``lane_L_ctrl``    in   16     ``lclk_L``    lane control bits, timed as the data
=================  ===  =====  ============  ==========================================

Trace output (D is a or b)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ============  ====================================
port                   dir  width  clock         function
=====================  ===  =====  ============  ====================================
``trc_D_valid``        out  1      ``core_clk``  a word is offered
``trc_D_ready``        in   1      ``core_clk``  the storage controller takes it
``trc_D_data``         out  512    ``core_clk``  frame word
``trc_D_vl``           out  2      ``core_clk``  virtual lane
``trc_D_sof``          out  1      ``core_clk``  first word of a frame
``trc_D_eof``          out  1      ``core_clk``  last word of a frame
``trc_D_bytes``        out  7      ``core_clk``  content bytes in the word, 0 to 64
``trc_D_timestamp``    out  48     ``core_clk``  frame timestamp
=====================  ===  =====  ============  ====================================

``trc_D_valid``, ``trc_D_vl``, ``trc_D_sof``, ``trc_D_eof`` and ``trc_D_bytes``
are zero from the third ``core_clk`` edge after ``core_rst_n`` falls until the
first word is offered. ``trc_D_data`` and ``trc_D_timestamp`` are not reset.

Clock, reset, timebase and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ============  ==============================================
port               dir  width  clock         function
=================  ===  =====  ============  ==============================================
``core_clk``       in   1                    core clock, 1.0625 GHz
``core_rst_n``     in   1      async         block reset, active low
``timebase``       in   48     ``core_clk``  chip timebase, registered on entry
``test_mode``      in   1      static        1 in scan shift and capture
``scan_en``        in   1      ``core_clk``  scan shift enable, also the clock gates'
                                             test enable
``scan_in``        in   16     ``core_clk``  scan chain inputs
``scan_out``       out  16     ``core_clk``  scan chain outputs
=================  ===  =====  ============  ==============================================

Every chain shifts on ``core_clk``, since ``test_mode`` muxes the lane
clocks and ``cfg_clk`` to it. In ``func`` the ports of chain 11 are timed on
``cfg_clk`` and those of chains 12 to 15 on their lane clocks, the clocks of
their own flops in that mode.

AXI4-Lite
~~~~~~~~~

The slave runs on ``cfg_clk``, which leaves the block on ``cfg_clk_out``.
Clock the master from ``cfg_clk_out``: the port budgets count from that pin.
Addresses are byte addresses of 32-bit registers, and the two low address
bits are ignored.

==================  ===  =====  ==============================================
port                dir  width  function
==================  ===  =====  ==============================================
``cfg_clk_out``     out  1      ``cfg_clk``, 531.25 MHz, low during reset
``s_axi_awaddr``    in   12     write address
``s_axi_awvalid``   in   1      write address valid
``s_axi_awready``   out  1      write address taken
``s_axi_wdata``     in   32     write data
``s_axi_wstrb``     in   4      byte enables
``s_axi_wvalid``    in   1      write data valid
``s_axi_wready``    out  1      write data taken
``s_axi_bresp``     out  2      write response
``s_axi_bvalid``    out  1      write response valid
``s_axi_bready``    in   1      write response taken
``s_axi_araddr``    in   12     read address
``s_axi_arvalid``   in   1      read address valid
``s_axi_arready``   out  1      read address taken
``s_axi_rdata``     out  32     read data
``s_axi_rresp``     out  2      read response
``s_axi_rvalid``    out  1      read data valid
``s_axi_rready``    in   1      read data taken
==================  ===  =====  ==============================================

A write is taken when ``s_axi_awvalid`` and ``s_axi_wvalid`` have both been
high at a ``cfg_clk`` edge: in the next cycle ``s_axi_awready`` and
``s_axi_wready`` are high together for one cycle, and the slave then holds
``s_axi_bvalid`` until ``s_axi_bready``. The port budgets leave no time for
a combinational path from a valid to a ready, so the readies are registered. A read is taken
when ``s_axi_arvalid`` is high and no read data is waiting, and
``s_axi_rvalid`` is held until ``s_axi_rready``. ``s_axi_arready`` is high
whenever no read data is waiting. One write and one read can be
outstanding at once. Both channels are served independently: the order
between a read and a write is free, except that a read and a write taken in
the same cycle at one address return the value from before the write.

Responses are OKAY (0) for every register below and SLVERR (2) for an address
that holds no register, which reads as zero and ignores writes. Writes to
read-only registers are ignored with OKAY. A byte whose ``s_axi_wstrb`` bit is
low is not written.

A core reset also resets the slave. When ``core_rst_n`` falls,
``cfg_clk_out`` stops low. It stops at once and can end a high phase early,
so hold the master in reset with ``core_rst_n``. ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` go
low at the same moment, without a clock edge. They stay low while the pin is
low and through the first two ``cfg_clk_out`` edges after it rises, at which
the slave is still in reset. The readies can rise at the third edge, so the
first transfer is taken at the fourth, and a response that was waiting when
the pin fell is lost. ``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata``
are not cleared by the pin. They keep their values until the slave's reset
acts at a ``cfg_clk_out`` edge.

The master must follow the AXI rule for a reset. Keep the valids low while
``core_rst_n`` is low, and raise them at any ``cfg_clk_out`` edge after it
rises. The slave takes nothing before the fourth edge whatever the master
drives, so a write or read that is offered early, or that stays offered
through the reset, is taken at that edge.

In test mode ``cfg_clk_out`` is ``core_clk`` and runs during the reset. The
five outputs are then low while the pin is low and through the second
``core_clk`` edge after it rises, and a transfer is taken at the fourth edge
at the earliest.


Registers
---------

=========  =================  ====  ===========  ==============================================
offset     name               type  reset        contents
=========  =================  ====  ===========  ==============================================
0x000      ``ID``             RO    0x4C4C5254   block identifier, "LLRT"
0x004      ``CTRL``           RW    0            bit 0 ``ENABLE_A``, bit 1 ``ENABLE_B``,
                                                 bits 31:2 read as zero and ignore writes
0x008      ``CLEAR``          WO    0            write 1 to bit 0 to clear A's counters, bit 1
                                                 for B's, and reads as zero
0x00C      ``STATUS``         RO    see below    lane, alignment and place status
0x100      ``A_COUNTERS``     RO    0            fourteen counters of direction A
0x140      ``B_COUNTERS``     RO    0            fourteen counters of direction B
=========  =================  ====  ===========  ==============================================

``STATUS`` reads live values:

=======  ===============  =============================================================
bits     name             meaning
=======  ===============  =============================================================
3:0      ``LANE_RESET``   lane a0, a1, b0, b1 is held in reset (read side)
5:4      ``ALIGNED``      direction A, B has both lanes aligned
7:6      reserved         zero
11:8     ``LOST_A``       virtual lane 0 to 3 of direction A has lost its place
15:12    ``LOST_B``       the same for direction B
31:16    reserved         zero
=======  ===============  =============================================================

Counters
~~~~~~~~

Each direction has fourteen 32-bit counters at base + 4*i. They count on
``core_clk``, so an event of one core cycle is never missed, wrap at 2^32, and
clear at ``core_rst_n`` and at a write of ``CLEAR``. A counter read returns
its value at the ``cfg_clk`` edge at which the read is taken. It holds the
events of the core cycles that end at least three ``core_clk`` edges before
that edge. When a clear and an event fall in one cycle, the clear wins. The
slots i = 14 and 15 (0x138, 0x13C, 0x178 and 0x17C) hold no register.

A write of ``CLEAR`` acts at the ``core_clk`` edge that coincides with the
``cfg_clk`` edge at which the write is taken, edge *W*. The selected counters
then hold only the events of the core cycles after *W*: an event of the cycle
that ends at *W*, or of an earlier one, is cleared, and an event of the next
cycle, which ends at the ``core_clk`` edge between *W* and the next
``cfg_clk`` edge, counts. The cycle of an ``EMITTED`` event is the one that
ends at the edge at which the frame's last word moves. A counter read taken
at *W* returns the count from before the clear, and a read taken at the next
``cfg_clk`` edge returns zero.

====  ===================  ================================================================
i     name                 counts
====  ===================  ================================================================
0     ``ACCEPTED``         data frames committed to the buffer
1     ``EMITTED``          frames whose last word left on ``trc_D_*``
2     ``FCS_ERRORS``       bad frames (residue, ``err``, length, type, breaks)
3     ``REPLAYS``          good data frames dropped as replays
4     ``GAPS``             good data frames dropped as gaps
5     ``OVERFLOWS``        good data frames dropped for lack of window room
6     ``SKIPPED``          sequence numbers skipped, as the retry rules count them
7     ``CONTROL``          good control frames
8     ``REWINDS``          NACKs from the other direction that changed this direction's state
9     ``LANE0_BREAKS``     breaks in lane 0's word tags
10    ``LANE1_BREAKS``     breaks in lane 1's word tags
11    ``DESKEW_LOSSES``    realignments of the two lanes
12    ``LANE0_RESERVED``   lane 0's valid words with a nonzero reserved field
13    ``LANE1_RESERVED``   lane 1's valid words with a nonzero reserved field
====  ===================  ================================================================

A break in a lane's word tags counts in that lane's ``LANEn_BREAKS`` and, if
the two lanes were aligned, once in ``DESKEW_LOSSES`` as well. A lane reset
counts one ``DESKEW_LOSSES`` if the lanes were aligned and, if it cuts an
open frame, one break of each lane that is in reset, never of its partner.

Reserved field counters
~~~~~~~~~~~~~~~~~~~~~~~

``LANE0_RESERVED`` and ``LANE1_RESERVED`` show a PHY or a link partner that
sets control bits that the link does not define (lane 0 is a0 or b0, lane 1
is a1 or b1). A lane word counts once when its ``valid`` bit
(``lane_L_ctrl[0]``) is set and its reserved field ``lane_L_ctrl[15:8]`` is
not zero, whatever value the field has. An idle word (``valid`` low) never
counts, whatever its reserved field.

The counters count the words that the core side takes from the lane FIFO.
Every valid word that the lane captures while its capture is out of reset is
written to the FIFO, and the core side takes every word from it while the
core logic and the lane's read side are out of reset. A word counts once it
is taken, whatever the aligner then does with it: it also counts while its
partner lane is in reset, while the direction is not aligned, when it causes
a lane break or a realignment, when its frame is bad, and while the
direction is disabled in ``CTRL``. The reserved field carries no frame data,
so its value never changes how a word is aligned, delimited or checked.

A word does not count when it is captured while ``lane_L_rst_n`` or
``core_rst_n`` holds the lane in reset, when it is still in the FIFO as the
lane's read side enters reset (the reset empties the FIFO), or when its
event reaches the counter in the cycle of a clear. Around a reset, a word
captured in the four lane clock cycles before the reset pin falls, or in the
six lane clock cycles after it rises, may or may not count. Every other
valid word with a nonzero reserved field counts exactly once.

The count of a word is in its counter by the tenth ``core_clk`` edge after
the lane clock edge that captured it at the pins. The delay varies with the
crossing, so compare the counters with a model when the lanes have carried no
valid word for ten core cycles and no reset or clear is pending.
