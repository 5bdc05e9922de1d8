Register file
=============

``llrt_regfile`` is the block's AXI4-Lite slave on ``cfg_clk``. Its registers
and counters are listed in :doc:`../interface`. The counters, the enables and
the timebase register run on ``core_clk``.

Ports
-----

=====================  ===  =====  ============  ===========================================
port                   dir  width  clock         function
=====================  ===  =====  ============  ===========================================
``cfg_clk``            in   1                    AXI4-Lite clock
``cfg_rst``            in   1      ``cfg_clk``   AXI4-Lite side reset
``cfg_arst_n``         in   1                    asynchronous clear of the readies and responses
``core_clk``           in   1                    core clock
``core_rst``           in   1      ``core_clk``  core reset, also clears the counters
``s_axi_*``                        ``cfg_clk``   as the block's AXI4-Lite ports
``timebase``           in   48     ``core_clk``  timebase pins
``timebase_q``         out  48     ``core_clk``  registered timebase
``enable_a``,          out  1      ``core_clk``  ``CTRL.ENABLE_A``, ``CTRL.ENABLE_B``,
``enable_b``                                     registered on ``core_clk``
``lane_reset``         in   4      ``core_clk``  ``STATUS.LANE_RESET``
``aligned_a``,         in   1      ``core_clk``  ``STATUS.ALIGNED``
``aligned_b``
``lost_a``, ``lost_b`` in   4      ``core_clk``  ``STATUS.LOST_A``, ``STATUS.LOST_B``
``d_*`` events         in   1      ``core_clk``  one-cycle pulses, one per counter
``d_skipped``          in   12     ``core_clk``  amount added to ``SKIPPED``
=====================  ===  =====  ============  ===========================================

Transfers
---------

A write is taken when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high.
``s_axi_awready`` and ``s_axi_wready`` rise together in the ``cfg_clk`` cycle
after both valids are seen, and the write is taken in that cycle. The ready is
registered because the AXI4-Lite port budgets (940 ps in and out of a
1,882 ps cycle) leave no time for a path from a valid to a ready. The
response is held on ``s_axi_bvalid`` until ``s_axi_bready``, and no new write
is taken while it waits.

``s_axi_arready`` is high whenever no read data is waiting, so a read is taken
in the cycle in which ``s_axi_arvalid`` is high. The data is registered at
that edge and held on ``s_axi_rvalid`` until ``s_axi_rready``. A read and a
write taken at the same edge at one address return the value from before the
write.

While ``cfg_rst`` is high or ``cfg_arst_n`` is low, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``
are low. ``cfg_arst_n`` clears them at once, while ``cfg_clk`` is stopped.

Counters
--------

Each event is registered once on ``core_clk`` and then added to its 32-bit
counter, so an event of a single core cycle on either ``cfg_clk`` phase is
counted. ``SKIPPED`` adds its 12-bit amount. The reserved field counters
take their events from the aligners (``ev_reservedN``), which register them
once already, so a word is in its counter three core cycles after its pop. The ``cfg_clk`` side reads the
counter flops directly over the synchronous path, so a read returns the value
at the ``cfg_clk`` edge at which it is taken.

A write of ``CLEAR`` holds a request for one ``cfg_clk`` cycle. The core side
clears the counters of the selected direction in the first ``core_clk`` cycle
of the request only. The event registered in that cycle is dropped, so a clear
wins over an event in the same cycle. ``core_rst`` clears the counters the
same way.
