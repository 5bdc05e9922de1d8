Clock gate split
================

A clock tree trial on the placement of :doc:`008-pins-on-tracks` (commit
e08f789), in a scratch copy of the flow with ``LLRT_TREE_ONLY`` set, so
that the step stopped before timing repair. Arrivals are from
``make report-clocks`` on the tree database, with placement parasitics
(clock wires as M5), so they are estimates. The trial was rejected and
nothing of it is in the flow.

Where the insertion goes
------------------------

On run 008's tree, the ``core_clk`` arrival at a register splits as below
(SS, late arrivals from the clock report's path to
``u_clock_reset.core_hold2``, counted from the port pin):

=========================================================  ========
part                                                       delay
=========================================================  ========
two buffers on the wire from the port to the tree's root   72 ps
two delay buffers ahead of the register tree               105 ps
register tree, eight levels of BUFx24 and BUFx12f          210 ps
leaf BUFx8 and its wire                                    48 ps
=========================================================  ========

The builder puts the 24 ``core_clk`` clock gates on a tree of their own,
clustered four to a leaf within 168 um, and hangs a subtree of three levels
below each gate, because a gate drives up to 1,024 flops. It then delays the
register tree to meet the gated branches. ``cfg_clk`` adds the divider
(81 ps), its root buffer (56 ps), a wire buffer (43 ps) and the test mux
(59 ps) to an early ``core_clk`` net, and the divider's clock pin sits on a
long wire with a 172 ps slew.

Trial
-----

Each clock gate of more than 60 flops was cloned, one clone for each group
of up to 60 flops cut by location, and the clone placed at its group's
centre, so that each gated branch would need only one leaf level. The 40
gates became 230.

=============================  ==========  =========
figure (SS)                    run 008     trial
=============================  ==========  =========
``core_clk`` insertion         523.8 ps    588.4 ps
``core_clk`` skew              91.1 ps     105.0 ps
port register deviation        40.9 ps     43.8 ps
``cfg_clk`` insertion          579.9 ps    576.1 ps
delay buffers in all trees     38          59
=============================  ==========  =========

The gate tree grew with 151 sinks, took delay buffers of its own between
its levels, and each clone still got two BUFx24 stages below it. The
builder delayed the register tree by a third buffer to match.

.. code-block:: text

   79.7 1132.1 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
   35.1 1167.2 ^ delaybuf_55_core_clk/Y (BUFx24_ASAP7_75t_SL)
   23.6 1190.7 ^ clkbuf_1_0_0_core_clk/Y (BUFx12f_ASAP7_75t_SL)
   50.9 1241.6 ^ delaybuf_54_core_clk/Y (BUFx24_ASAP7_75t_SL)
   21.8 1263.4 ^ clkbuf_2_0_0_core_clk/Y (BUFx12f_ASAP7_75t_SL)
   40.4 1303.9 ^ delaybuf_53_core_clk/Y (BUFx24_ASAP7_75t_SL)
   39.9 1343.8 ^ clkbuf_leaf_3_core_clk/Y (BUFx8_ASAP7_75t_SL)
   32.6 1376.5 ^ dir_a_buffer.line_gate.u_icg_clone4/GCLK (ICGx3_ASAP7_75t_SL)

Cloning gates alone does not shorten the tree while the builder balances
the gate tree and the register tree against each other. The insertion
target needs a trunk of the flow's own from the port to a few taps, with the
gates and register leaves hung on it at matched depths, and the ``cfg_clk``
divider, root buffer and mux placed together beside the trunk.
