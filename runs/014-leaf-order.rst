Leaf-ordered chains and setup repair at global route
====================================================

Run 014 rebuilds the block from synthesis in an empty build folder, with the
asynchronous clear of the AXI4-Lite readies and responses (review finding
C6, commit c619846), the designed ``core_clk`` trunk of run 013's attempt 2,
scan chains ordered by clock leaf after the tree, shift-mode inputs counted
from 1.0 ns, a setup repair on the global route's parasitics and an ECO that
locks unchanged cells and routes only the nets that it opened. Every stage
ran at eight threads in a checkout of its commit, whose content the stages'
stamps record:

=============================  ========  ==========================================
stage                          commit    change that reached it
=============================  ========  ==========================================
synthesis, floorplan, place    4630fe3   C6 (c619846); no flow change
clock trees                    be38f91   scan order by leaf, builder options
global route                   88fc6db   setup repair after the global route
detailed route                 ab270a2   trunk rule cleared, 20 iterations at most
ECO                            14e358d   locked legalization, incremental route,
                                         clock net split
=============================  ========  ==========================================

Synthesis and placement
-----------------------

Synthesis gave 88,784 cells (run 013: 88,039) and 23,485 flops. The four
AXI4-Lite flops with the asynchronous clear and the two flops of the new
``cfg_clk`` reset synchronizer map to ``DFFASRHQNx1`` and stay out of the
chains, so chain 11 has 38 flops. ``make check-floorplan`` passed on the
placed database at 50.0% of the L's core (90,928 cells), and ``make early``
passed (sdc, constrained, exceptions, placement).

A first pass at four threads was discarded: passing ``NUM_CORES=4`` to a
report target changed the stamps' settings and rebuilt every stage from
synthesis in the shared build folder. The stages were rebuilt at eight.

Clock tree stage
----------------

The tree builder stopped twice on the trunk before it built anything:

.. code-block:: text

   [WARNING ODB-1202] InsertBufferBeforeLoads: Target net 'core_clk_hub_1_repeater_2_net' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net core_clk_hub_1_repeater_2_net

``-no_insertion_delay`` alone did not change it. Without
``-repair_clock_nets``, which buffers the wire from each clock source to its
tree root, the builder built every tree (``flow/clock.tcl``). The trunk
already buffers that wire for ``core_clk``, and the lane trees came out
faster than in run 013 without it.

``flow/scan_order.tcl`` then ordered each chain leaf by leaf:

.. code-block:: text

   [INFO FLW-0964] Scan chains reordered by leaf: 15392 leaf hops before, 1659 after, 5 idle buffers removed.

``make report-clocks`` and ``make report-lanes`` on the tree stage's
database, placement parasitics, after the repair:

===========================  ==============  ==============  ==================  ========
figure                       run 013 stock   run 013 trunk   run 014             target
===========================  ==============  ==============  ==================  ========
``core_clk`` insertion, SS   465.9 ps        420.3 ps        396.7 ps            350 ps
``core_clk`` skew, SS        95.5 ps         77.7 ps         78.1 ps             80 ps
``cfg_clk`` insertion, SS    582.8 ps        391.5 ps        366.4 ps            420 ps
lane insertion, SS           158.6-175.9 ps  up to 180.8 ps  131.8-144.4 ps      180 ps
lane skew, SS                5.6-14.7 ps     not recorded    6.4-17.1 ps         25 ps
lane spread, SS              18.1-35.1 ps    not recorded    15.5-37.2 ps        150 ps
===========================  ==============  ==============  ==================  ========

At FF, ``core_clk`` reaches its registers by 301.4 ps with 76.6 ps of skew.

The repair after the tree ended at -31.0 ps of setup on
``dir_b_buffer.line_gate.u_icg/ENA`` in its estimate and placed 12,298 hold
buffers (+2.3% area), leaving +5.0 ps at its 5 ps margin with both corners
loaded.

Global route
------------

Global route had no overflow on any layer (952,147 um), but setup at SS on
its parasitics read -48.6 ps (TNS -8.09 ns), on tracker B's sequence update
(``dir_b_tracker.desc_wdata_q``, ``expected_h_q``) and on the AXI4-Lite read
data (``u_regfile.s_axi_rdata``, -26.9 ps, behind a four-stage fanout tree
of the read address). The ECO on the routed database can only swap and size,
and run 013's ECO stopped at -23.0 ps on the same kind of path, so the
detailed route was stopped in its first minutes, and ``flow/grt_repair.tcl``
now repairs setup with buffering as the global route's last step:

.. code-block:: text

   [INFO FLW-0985] Global route: worst setup slack -48.6 ps before the repair.
   [INFO RSZ-0038] Inserted 64 buffers in 24 nets.
       final |       6 |     536 |      137 |      5 |   179 |    +0.0% |  -25.003 |   -49702.7 |     -806.9 |    104 | scan_out[10]
   [INFO FLW-0986] Global route: worst setup slack -24.5 ps after the repair.

Timed again in a session of its own, the repaired global route reads -25.4 ps
(TNS -0.87 ns), on the clock gate enables of ``dir_b_buffer.line_gate`` and
``dir_b_release.spare_gate``, tracker B's ``expected_h_q`` and
``scan_out[10]``, and -11.9 ps of hold, which the ECO repairs.

``scan_out[10]`` comes from the new order. Each chain's tour starts at the
old first flop and ends wherever its last leaf lies, which for chain 10 is
``dir_a_buffer.word_data_q[90]``, far from its port on the right edge. The
next change to ``flow/scan_order.tcl`` is to build each tour back from the
flop nearest its ``scan_out`` pin.

Detailed route
--------------

The first detailed route, with the trunk nets under the ``clock_trunk`` rule
(twice the width and spacing on M5 to M7), fell to 80 violations by its
seventh iteration and then stalled:

.. code-block:: text

   iteration    0      1     2     3    4    5    6    7    8    9
   violations   30421  3448  1902  159  104  97   86   80   80   72

Its report after the fifth iteration held 84 ``Rect Only`` markers on M5 and
3 on M6, every one on a trunk net (``core_clk_hub_0_repeater_1_net``,
``core_clk_hub_12_net``), where the wide wire jogs or meets a via, and 10
``Metal Spacing`` markers, on M5 at the same trunk net and on M2 where lane
B's data pins meet the notch's obstruction. Each stubborn iteration took
about ten minutes, so the route was stopped after 105 minutes.
``flow/route_prepare.tcl`` now clears the rule from the 118 trunk nets ahead
of the detailed route, and the route is bounded at 20 iterations, after
which ``flow/route_cleanup.tcl`` reroutes the nets of what is left.

The second detailed route, with the rule cleared, ended clean after seven
iterations in 59 minutes of routing (66 minutes for the stage with clean-up
and fill):

.. code-block:: text

   iteration    0      1     2     3   4   5   6
   violations   29367  3069  1662  38  11  11  0

   [INFO FLW-0981] Detailed route left 0 violations on 0 nets.
   [INFO FLW-0983] Antenna repair took 0 rounds.

ECO repair
----------

The ECO's sessions on the routed parasitics, one corner each:

.. code-block:: text

   [INFO FLW-0950] ECO step setup in func mode at the slow corner: worst setup slack -10.3 ps before.
   [INFO FLW-0951] ECO step setup in func mode at the slow corner: worst setup slack -4.4 ps after, on the old parasitics.
   [INFO FLW-0975] Clock driver clkbuf_3_3_0_dir_a_tracker.header_gate.gclk on clknet_3_3_0_dir_a_tracker.header_gate.gclk: 104.2 ps to 101.7 ps, now BUFx24_ASAP7_75t_SL.
   [INFO FLW-0975] Clock driver clkbuf_leaf_3_g_lane\[0\].u_capture.clk on clknet_leaf_3_g_lane\[0\].u_capture.clk: 71.2 ps to 63.8 ps, now BUFx24_ASAP7_75t_SL.
   [INFO FLW-0950] ECO step hold in func mode at the fast corner: worst hold slack -18.3 ps before.
   [INFO RSZ-0032] Inserted 1834 hold buffers.
   [INFO FLW-0950] ECO step hold in shift mode at the fast corner: worst hold slack -6.3 ps before.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO FLW-0951] ECO step recheck in func mode at the slow corner: worst setup slack -4.4 ps after, on the old parasitics.

The hold classes that run 013 traced to structure are gone. The ECO placed
1,840 hold buffers against run 013's 9,834: 1,834 in ``func`` (run 013:
5,446, of which 3,825 on scan inputs that hop between leaves) and 6 in
``shift`` (run 013: 4,388, of which 4,357 on the lane data inputs). The
tree stage's repair had placed 12,298 with both corners loaded (run 013:
9,952).

Two clock leaves stayed over sign-off's 60 ps at TT even behind a BUFx24.
The leaf of ``dir_a_tracker.header_gate`` reaches flops about 120 um from
its driver. The clock step of ``flow/eco.tcl`` now splits such a net: its
far loads and its near loads each get a BUFx12f at their middle, so every
load keeps the same number of stages. The ECO's route, which had started
on 4,135 opened nets with 106,559 wires kept, was stopped, and the ECO ran
again from its repair.

The second ECO repair, with the split:

.. code-block:: text

   [INFO FLW-0979] Clock net clknet_3_3_0_dir_a_tracker.header_gate.gclk: 5 of 7 loads moved to clock_split_0.
   [INFO FLW-0979] Clock net clknet_3_3_0_dir_a_tracker.header_gate.gclk: 2 of 7 loads moved to clock_split_1.
   [INFO FLW-0979] Clock net clknet_leaf_3_g_lane\[0\].u_capture.clk: 9 of 30 loads moved to clock_split_2.
   [INFO FLW-0979] Clock net clknet_leaf_3_g_lane\[0\].u_capture.clk: 21 of 30 loads moved to clock_split_3.
   [INFO FLW-0951] ECO step clock in func mode at the typical corner: worst clock slew slack 2.0 ps after, on the old parasitics.
   [INFO RSZ-0032] Inserted 1592 hold buffers.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO FLW-0951] ECO step recheck in func mode at the slow corner: worst setup slack -4.4 ps after, on the old parasitics.

ECO route
---------

With unchanged cells locked in every session's legalization, the
incremental route of the opened nets ran past the point where run 013's
stopped on ``DRT-1231``:

.. code-block:: text

   [INFO FLW-0991] Routing 3658 nets in detail, 106798 nets keep their wires.
   [INFO DRT-0199]   Number of violations = 3525.

Its first pass took about 20 minutes, since each pass still visits every
tile of the die.

In its second pass the router stopped on a pin of a flop that no session
had moved, and the retry of ``flow/eco_route_incremental.tcl`` failed to
find the cell, because it stripped the backslashes of the database name
before the lookup (fixed after this run):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 784.
   [ERROR DRT-1231] Pin dir_a_tracker.floor_q\[25\]$_SDFFE_PP0P_/D does not have access point
   [WARNING FLW-0989] Attempt 1 of the ECO's detailed route stopped: no access point on dir_a_tracker.floor_q\[25\]$_SDFFE_PP0P_/D.
   [ERROR FLW-0997] No cell found for pin dir_a_tracker.floor_q[25]$_SDFFE_PP0P_/D.

Locking the unchanged cells is therefore not enough. The flop kept its
place, and its ``D`` net was one that the hold session opened, so a new
cell or wire beside it can take its access points too. The stage fell back
to the full route of ``flow/eco_route.tcl`` about 54 minutes after it
started.

Not run
-------

The full ECO route, the threshold swaps, the final database, the hand-off
views, ``make signoff RECORD=1`` and the own checks on a final database
were not reached before this record was written. No sign-off figure of run
014 exists yet.
