Lane capture
============

``llrt_lane_capture`` registers each lane word at the pins on the rising edge
of its lane clock and offers it to the lane FIFO one cycle later. There is one
instance per lane, placed along the notch edge of its direction.

=============  ===  =====  ==================================================
port           dir  width  function
=============  ===  =====  ==================================================
``clk``        in   1      lane clock (``core_clk`` in scan)
``rst``        in   1      lane write-side reset, active high
``lane_data``  in   256    lane data pins
``lane_ctrl``  in   16     lane control pins
``wr_en``      out  1      the registered word is valid and the lane is out
                           of reset
``wr_word``    out  265    FIFO word, ``{reserved, lane_ctrl[7:0], lane_data}``
=============  ===  =====  ==================================================

The 272 capture flops have no enable and no reset, so each bit sees only the
pin, the flop and its clock. This keeps the pin-to-flop delays balanced for the
per-lane spread target. ``wr_en`` is the captured ``valid`` bit (control bit 0)
gated by ``rst``, so no word is written while the lane is in reset. An idle
word (``valid`` low) is not written.

The eight reserved control bits are captured like every other pin and then
reduced to one ``reserved`` flag, set when any of them is set. The OR sits
after the capture flops, so the pins stay balanced, and only the flag takes
a bit of the FIFO word. The aligner counts the flag for ``LANE0_RESERVED``
and ``LANE1_RESERVED``. The aligner takes the delimiters from lane 0 and
compares lane 1's ``sof`` and ``eof`` with them, so a word whose halves
disagree is marked bad. The register's ``keep`` attribute holds it whole and
under its own name, which the lane constraints and reports find it by.
