Clocks and resets
=================

``llrt_clock_reset`` divides ``core_clk`` by two for ``cfg_clk``, selects
``core_clk`` for every clock in scan, and synchronizes each reset pin into
each domain that it clears.

=================  ===  =====  ===================================================
port               dir  width  function
=================  ===  =====  ===================================================
``core_clk``       in   1      core clock
``core_rst_n``     in   1      block reset pin
``lane_clk_in``    in   4      ``lclk_a0``, ``lclk_a1``, ``lclk_b0``, ``lclk_b1``
``lane_rst_n``     in   4      lane reset pins in the same order
``test_mode``      in   1      scan
``cfg_clk``        out  1      ``core_clk`` / 2, ``core_clk`` in scan
``lane_clk``       out  4      lane clocks, ``core_clk`` in scan
``core_rst``       out  1      ``core_clk`` domain reset
``cfg_rst``        out  1      ``cfg_clk`` domain reset
``cfg_arst_n``     out  1      asynchronous clear of the AXI4-Lite readies and responses
``lane_wr_rst``    out  4      lane capture and FIFO write side, on the lane clock
``lane_rd_rst``    out  4      FIFO read side and aligner lane state, on ``core_clk``
=================  ===  =====  ===================================================

Every reset output except ``cfg_arst_n`` is active high and reaches its
logic synchronously.

Structure
---------

Each reset is synchronized by an ``llrt_reset_sync`` (two flops with an
asynchronous clear) in its destination clock, followed by two ordinary flops.
Only the second ordinary flop drives logic. A lane's pin is combined with
``core_rst_n`` before its two synchronizers, so the lane is held while either
pin is low.

The divider flop is cleared by the core synchronizer's output. ``cfg_clk``
therefore stops low as soon as ``core_rst_n`` falls, and restarts on a
``core_clk`` edge. The generated clock is defined on the output of the buffer
``u_cfg_clk_root``.

The ``cfg_clk`` domain cannot take its reset from flops on ``cfg_clk``,
because those stop with the clock and would still hold the released value when
it restarts. ``cfg_rst`` is the core reset delayed by two more ``core_clk``
flops instead. It is a synchronous path into the ``cfg_clk`` domain.

The four flops behind the AXI4-Lite readies and responses must be low while
``cfg_clk`` is stopped, so that no ready or response from before a core reset
reaches the master. ``u_cfg_reset_sync`` clears them asynchronously with
``core_rst_n`` and releases ``cfg_arst_n`` on the second ``cfg_clk`` edge
after the pin rises. It is not bypassed in scan, so in test mode these
flops leave reset two edges after the pin rises.

In scan every synchronous reset output follows its reset pin directly (the
pins are held inactive during shift). The synchronizers, the divider and the
four AXI4-Lite flops have the only asynchronous clears in the block and are
kept out of the chains.

Cycle counts
------------

Counts are rising edges of the destination clock after the pin edge.

================  ==========  ===================  =====================
output            clock       asserted after       released after
================  ==========  ===================  =====================
``core_rst``      core_clk    2 edges              4 edges
``lane_rd_rst``   core_clk    2 edges              4 edges
``lane_wr_rst``   lane clock  2 edges              4 edges
``cfg_rst``       core_clk    4 edges              6 edges
================  ==========  ===================  =====================

``cfg_clk`` has no edge while ``core_rst_n`` is low. Its first rising edge
comes at the third ``core_clk`` edge after the pin rises, and the
``cfg_clk`` logic is held in reset at that edge and the next. It runs from
the third restarted edge (the seventh ``core_clk`` edge). A pulse of any
length on a pin gives each domain at least two cycles of reset, because the
synchronizer's second stage releases one edge after its first.

Minimum reset length
--------------------

The binding case is a lane FIFO. Its read side must stay in reset until the
writer's pointer has returned to zero, or the read side would sample a pointer
that jumps by several bits. The writer's pointer is cleared at the third lane
edge after the pin falls (at most 3 x 1,280 = 3,840 ps). The read side first
samples the pointer at the fifth ``core_clk`` edge after the pin rises (at
least 4 x 941 = 3,764 ps). The pin must therefore be low for at least 76 ps
plus the synchronizer's setup time. The specification's 5.12 ns (four lane
periods) covers this with margin and is kept as the minimum.
