New outline at 52%
==================

Run 013 rebuilds the block from synthesis at the outline that the limits
now hold to 52% utilization, with the RTL of commit 693532a (the reserved
field counters and the delimiter check of review finding C1). It was built
by ``make place``, ``make cts``, ``make grt`` and ``make route`` in the
build folder of run 012, whose stamps sent every stage from synthesis on
again.

Changes
-------

=====================================  ==========================================  ===========================
item                                   run 012                                     run 013
=====================================  ==========================================  ===========================
bounding box                           350.46 x 246.78 um (86,486 um2)             363.96 x 256.23 um
                                                                                   (93,258 um2)
notch                                  140.13 x 98.82 um                           145.53 x 102.6 um
B's block                              flush with the right core edge              8.1 um from it
``core_clk`` pin                       right edge, y about 45 um                   right edge, y 170.0 um
notch obstruction                      flush with the notch edges                  short of them by the
                                                                                   layer's wide-metal spacing
descriptor array grid                  core M5 straps, 5.4 um pitch                own M5 straps, 1.08 um pitch
capture flops of ``ctrl[15:8]``        kept by a flow mark                         read by the reserved field
                                                                                   counters, no mark
synthesized cells                      86,992                                      88,039
=====================================  ==========================================  ===========================

Causes behind the changes
-------------------------

``make report-cells`` now judges 52 +- 2% on the final database. On run
012's final database it fails:

.. code-block:: text

   cells: utilization 56.07 % over the L, against the specification's 52 % (+4.07 points)
   FAIL utilization 56.07 % (52.0 +- 2.0 %)

The limits now set the power corner to SS. ``signoff run --only ir,power``
on run 012's final database, with the bench workload's activity and the
committed feed points, failed on VDD:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 704 s
           fail drop/VDD: 2.9808 % (at most 2.5), 18.8 mV at dir_b_tracker.descriptors.macro (240.32, 122.784)
   figures: power_mw=199.54

Its ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` put the worst drops
at the two descriptor arrays (18.8 and 13.6 mV on VDD, 13.7 and 13.5 mV on
VSS), while no standard cell dropped more than 9.4 mV and no frame buffer
macro more than 7.4 mV. An array is 8.36 um wide, so the core's M5 straps
at 5.4 um pitch crossed it once or twice a rail, and that strap carried the
array's whole current. The arrays now get their own M5 straps at 1.08 um
pitch, joined to their M4 bars and to the core's M6 straps.

Run 012's two routing markers were line ends of a lane input's M4 wire
0.067 um from the notch's obstruction, which the router treats as wide
metal (0.072 um on M4 to M7). The obstruction now stops short of the notch
edges by exactly that spacing on each layer, so no shape inside the L can
come within it and no wire fits in the gap.

Placement
---------

Two placement trials on the committed RTL (before the reserved field
counters) came first. The first stopped in the timing-driven repair of
global placement:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_lane\[2\].u_capture.wr_word\[173\]$_DFF_P_/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

The flow mark on the capture flops was still set by
``flow/scan_replace.tcl`` while the step that cleared it had been removed.
With the mark gone, the second trial placed at 49.8%.

Run 013's placement, with the new RTL:

=================================  =================  =================
figure                             run 012            run 013
=================================  =================  =================
utilization over the L             (56.1% final)      50.0%
setup WNS at SS, ideal clocks      -50.8 ps           -91.3 ps
worst register path                -50.8 ps           -55.7 ps
setup TNS                          -11.5 ns           -15.9 ns
hold WNS at FF                     -12.6 ps           -13.0 ps
=================================  =================  =================

The worst path of run 013's placement ends at ``scan_out[10]``, whose chain
ends in A's release unit at the top left while the port lies at the lower
right. The repair after the tree buffers such wires. ``make
check-floorplan`` passed (16 chains, each in one domain) and ``make
early`` gave ``SIGNOFF PARTIAL`` with its five checks passing.

Clock tree
----------

The first attempt at a designed ``core_clk`` trunk (a root driver at the
pin, BUFx24 repeaters at most 100 um apart to a register tap and a gate tap
in each of four regions, the clock gates moved to the middle of their
registers, and the tree builder run below the taps with ``-clk_nets``) was
measured at the tree stage on a copy of the new placement, with placement
parasitics and clock wires as M5:

=====================  =====================  =====================  ========
figure                 stock tree, run 013    trunk, attempt 1       limit
=====================  =====================  =====================  ========
``core_clk`` insertion 465.9 ps               518.3 ps               350 ps
``core_clk`` skew      95.5 ps                127.4 ps               80 ps
``cfg_clk`` insertion  582.8 ps               382.0 ps               420 ps
=====================  =====================  =====================  ========

The trunk was slower for ``core_clk``. Its latest register, behind
``dir_a_buffer.line_gate`` in A's arm, took 34 ps at the pin and root, 120
ps over three trunk stages (165 um), 74 ps at a tap that legalization had
moved 59 um off its place, 138 ps for two builder levels and the gate, and
152 ps for three leaf levels. Its balancing step also read register
arrivals 60 ps later inside the flow's session than a fresh session did on
the same database, so it balanced the wrong figures. Only its ``cfg_clk``
part, the divider clocked beside the root at the pin, met its target. The
run therefore kept the stock tree of ``flow/clock.tcl`` and
``flow/clock_repair.tcl``.

With the stock tree on the new outline, ``make report-clocks`` at the tree
stage gave ``core_clk`` 465.9 ps and 95.5 ps of skew at SS (run 012, same
estimate: 480.8 and 86.5 ps), 315.7 and 70.7 ps at FF, and ``cfg_clk``
582.8 ps (run 012: 563.1 ps). The divider joins an upper tree net over a
155 um branch. ``make report-lanes`` at the tree stage passed on every lane
at both corners (SS insertion 158.6 to 175.9 ps, skew 5.6 to 14.7 ps,
spread 18.1 to 35.1 ps), each lane with its 272 capture flops and no flow
mark.

The repair after the tree ended at -2.4 ps of setup at SS in its own
estimate (run 011: +12.4 ps), with 1,324 cells resized and 118 buffers, and
placed 9,952 hold buffers, leaving -28.9 ps (run 011: 9,853 and -23.1 ps).

Global route
------------

No overflow on any layer, 968,635 um of wire over 105,461 nets (run 011:
976,029 um).

Clock trunk, attempt 2
----------------------

A second trunk was built on a copy of run 013's placement and judged at
the tree stage in the same estimate. It keeps the stock tree builder below
its taps but removes what the first attempt measured as slow:

* every new clock cell is placed on the nearest free row site and held
  FIXED through legalization (largest move 18 um, against 59 um);
* each clock gate whose registers spread widely is copied, one copy for up
  to 256 registers within about 45 um (24 gates became 56);
* all ``core_clk`` registers hang on 20 hubs, each a BUFx24 that drives its
  gate copies and one register tap for every 900 ungated registers;
* the trunk runs from a BUFx24 at the pin through BUFx16f repeaters at
  most 120 um apart, the spacing that a measured chain of repeaters gave
  as the fastest (0.48 ps/um on M5, 0.37 ps/um on M7), and its nets are
  kept from the builder's wire repair, which had cost 133 ps on one run;
* the divider and the test-mode gate hang on a BUFx12f beside the root;
* delay buffers in front of each tap and gate balance the trees.

=====================  =================  =================  =================  ========
figure at SS           stock tree         attempt 1          attempt 2          limit
=====================  =================  =================  =================  ========
``core_clk`` insertion 465.9 ps           518.3 ps           420.3 ps           350 ps
``core_clk`` skew      95.5 ps            127.4 ps           77.7 ps            80 ps
``cfg_clk`` insertion  582.8 ps           382.0 ps           391.5 ps           420 ps
lane a0 insertion      172.6 ps           not measured       180.8 ps           180 ps
=====================  =================  =================  =================  ========

Attempt 2's latest register lies behind a hub 60 um from the pin that the
trunk reaches over a 386 um run, because the farthest hubs are served
first and nearer ones branch off their runs. The registers in A's arm,
about 390 um from the pin, arrive at 361 ps. On the M5 estimate a repeated
run costs at least 0.45 ps/um, so the trunk alone takes about 195 ps to
A's far corner, and the root, hub, gate and leaf at least 170 ps more.
350 ps is reachable only with the trunk routed on M7, which the tree stage
cannot show because it estimates every clock wire as M5. Lane a0 misses by
0.8 ps because legalization moved its clock mux 4.6 um.

Attempt 2 was taken through the repair after the tree in a separate
checkout of the same commit with the trunk applied. Its repair ended at
-21.6 ps of setup at SS in its own estimate (stock: -2.4 ps), on the same
``dir_a_tracker.expected_h_q`` paths that limit the stock tree after
routing, with 9,816 hold buffers and -40.9 ps of hold left. Its global
route had no overflow on any layer (975,706 um). Run 013 itself was routed
with the stock tree. The flow builds attempt 2's trunk from the commit
after this record on, since it beat the stock tree at the tree stage on
every ``core_clk`` and ``cfg_clk`` figure; it has not yet been routed in
detail.

Detailed route
--------------

The detailed route ended clean after seven iterations (violations 29,051,
3,290, 1,793, 35, 6, 6 and 0), 786,911 um on M2 to M7 and nothing on M1 or
above M7, in 81 minutes at eight threads. The clean-up round of
``flow/route_cleanup.tcl`` found nothing to do:

.. code-block:: text

   [INFO FLW-0981] Detailed route left 0 violations on 0 nets.
   [INFO FLW-0983] Antenna repair took 0 rounds.

``signoff run --only routing,ir,power`` on this routed and filled
database (``5_3_fillcell.odb``, before the ECO), with the workload's
activity at SS:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 1433 s
           fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row llrt:routing:rules/Metal_Spacing/M4: remove the row
   PASS  ir           2 of 2 items passed, 1696 s
   figures: wire_length_um=7.8691e+05 power_mw=198.64

The routing check found no marker, so its only failure was the pending row
of run 012's two notch markers, which was removed.

=====================  ==========================  ==========================
rail, at SS            run 012 final               run 013 before the ECO
=====================  ==========================  ==========================
VDD                    18.8 mV (2.98%), B's        10.5 mV (1.66%), B's
                       descriptor array            descriptor array
VSS                    13.7 mV (2.17%), A's        11.3 mV (1.79%), B's
                       descriptor array            descriptor array
=====================  ==========================  ==========================

The descriptor arrays still carry the worst drop, now within the 2.5% that
the specification gives the block.

ECO
---

``make eco-repair`` on the routed database, each session on the routed
parasitics with one corner loaded:

.. code-block:: text

   [INFO FLW-0950] ECO step setup in func mode at the slow corner: worst setup slack -27.2 ps before.
   [INFO FLW-0951] ECO step setup in func mode at the slow corner: worst setup slack -23.0 ps after, on the old parasitics.
   [INFO FLW-0976] Sized up 6 clock drivers, 1 still over 55 ps.
   [INFO FLW-0950] ECO step hold in func mode at the fast corner: worst hold slack -89.0 ps before.
   [INFO RSZ-0032] Inserted 5446 hold buffers.
   [INFO FLW-0950] ECO step hold in shift mode at the fast corner: worst hold slack -52.0 ps before.
   [INFO RSZ-0032] Inserted 4388 hold buffers.
   [INFO FLW-0950] ECO step recheck in func mode at the slow corner: worst setup slack -23.0 ps before.
   [INFO FLW-0951] ECO step recheck in func mode at the slow corner: worst setup slack -23.0 ps after, on the old parasitics.

The setup session swaps and sizes only (554 cells), and the last 23 ps sit
on ``dir_a_tracker.expected_h_q``, the one-cycle sequence update, which
needs buffering or restructuring that the session cannot make. Run 012's
ECO started from -25.4 ps and reached +5.7 ps. The hold sessions placed
9,834 buffers (run 012: 8,511).

An incremental detailed route of only the nets that the repair opened
(``flow/eco_route_incremental.tcl``: 25,184 nets routed, 90,120 kept) was
tried first and stopped in its first pass:

.. code-block:: text

   [INFO FLW-0991] Routing 25184 nets in detail, 90120 nets keep their wires.
       Completing 30% with 6133 violations.
       elapsed time = 00:06:09, memory = 30948.87 (MB).
   [ERROR DRT-1231] Pin dir_b_aligner.g_queue\[1\].u_queue.entry\[452\]$_DFFE_PP_/SE does not have access point

A flop that the repair's legalization had moved lay under a kept wire, so
its scan enable pin had no access point. Rerouting the kept nets whose
wires cover a moved cell's pins would be the next step. The stage was
rerun with the full route of ``flow/eco_route.tcl``, which is the default
again.

Hold classes
------------

``make report-hold-classes`` sorts the endpoints under the 10 ps margin at
the start of each hold session by class, with the capture clock's latency
less the launch clock's (skew) and the session's buffers on their paths:

.. code-block:: text

   hold_classes: func at ff, endpoints under 10 ps of hold slack (times in ps)
   class                                ends    worst   median skew max skew med data med  hop um  x-leaf  buffers
   SRAM inputs                           239    -10.5      3.7      2.2     -9.5     51.4    66.9    100%      407
   scan SI                              3843    -19.0      6.9     58.8     10.5     32.0     2.2    100%     3825
   scan enable                            26    -89.0    -38.4    108.0    107.2     79.0     0.0      0%       10
   lane FIFO writes                     2087     -1.3      7.3     48.2     39.4     60.3    15.2    100%      713
   port registers                         50    -18.0     -4.2     40.4     37.0     45.8     0.0      0%      174
   register to register                  224    -21.6      7.7    102.8     23.3     44.1     1.6    100%      221

   hold_classes: shift at ff, endpoints under 10 ps of hold slack (times in ps)
   lane capture                         1088    -52.0    -28.3     55.8     37.3     22.7     0.0      0%     4357

Two classes take 8,182 of the 9,834 buffers, and both come from structure
rather than from logic:

* In ``func``, every scan ``SI`` endpoint under the margin is launched from
  another clock leaf net (x-leaf 100%). Each ``core_clk`` chain hops
  between leaf nets about 1,000 times (chain 3 crosses 132 leaf nets),
  because ``flow/scan.tcl`` orders the flops along horizontal bands and not
  by leaf. Ordering each chain leaf by leaf would leave a few hundred hops.
* In ``shift``, the 1,088 lane capture flops take 4,357 buffers, about four
  a flop, on the lane data inputs. The shift constraints give every input
  a minimum delay of 0 ns, while the lane clocks, muxed to ``core_clk``,
  reach the capture flops 37 to 56 ps late. The buffers then sit in the
  ``func`` path from the lane pins too.

Neither was fixed in this run.

Not run
-------

The ECO's full route was still running when this record was written, so
the threshold swaps, the final database, the hand-off views, the full
``signoff run`` and the own checks on a final database were not run for
run 013.
