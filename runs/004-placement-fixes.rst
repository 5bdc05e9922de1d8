Placement after the port and tracker fixes
==========================================

``make place`` and ``make report-place`` at commit 9332b5b: the model-check
fixes in the retry tracker, the AXI4-Lite readies driven from ``cfg_clk``
flops, and the scan ports timed against their own chains' clocks. Settings
and conditions as in :doc:`003-placement` (slow corner, placement
parasitics, ideal clocks, 5% OCV, 10% on the typical-only SRAM views,
``scan_en`` held as sign-off holds it). The figures are estimates.

.. image:: 004-placement.png

The picture comes from ``scripts/layout_picture.py``: lane capture and FIFOs
orange, aligners blue, trackers red, frame buffer line registers green,
release units purple, register file olive, macros dark grey, cells whose
names synthesis did not keep light grey, and the notch shaded.

===============================================  ============  ============
figure                                           run 003       run 004
===============================================  ============  ============
worst setup slack, ``func``, slow corner         -859.9 ps     -39.4 ps
total negative slack, ``func``                   -6,225 ps     -7,350 ps
worst setup slack, ``shift``, slow corner        not run       +4,898.5 ps
AXI4-Lite ready outputs                          -305.5 ps     met
lane chains' scan ports                          -859.9 ps     +384.7 ps
hold, fast corner (ideal clocks)                 not run       -13.0 ps
cells (without macros and taps)                  88,935        89,956
cell area                                        14,900 um2    15,009 um2
SLVT share                                       4.8 %         4.3 %
LVT share                                        35.0 %        35.0 %
global placement overflow                        0.193         0.194
utilization over the L, taps and macros          53.6 %        53.7 %
===============================================  ============  ============

What the report says
--------------------

.. code-block:: text

   slow  setup WNS    -39.4 ps  TNS    -7350.3 ps  hold WNS      1.2 ps
   fast  setup WNS    192.6 ps  TNS        0.0 ps  hold WNS    -13.0 ps
   cells 89956, area 15009 um2, SLVT 4.3 %, LVT 35.0 %

   slack_ps  depth  startpoint -> endpoint
      -39.4     21  dir_b_tracker.hop_vl_q[0]$_DFF_P_/QN -> dir_b_tracker.lane_ack[3]$_SDFFE_PP0P_/D
      -35.2     22  dir_b_tracker.hop_vl_q[0]$_DFF_P_/QN -> dir_b_tracker.lane_oldest[11]$_SDFF_PP0_/D
      -34.4     21  dir_b_tracker.hop_vl_q[0]$_DFF_P_/QN -> dir_b_tracker.expected_h_q[4]$_SDFFE_PP0P_/D
      -32.8     20  dir_a_tracker.header_vl_q[1]$_DFF_P_/QN -> dir_a_tracker.expected_h_q[38]$_SDFFE_PP0P_/D

Diagnosis and next step
-----------------------

Every failing path is in a tracker's commit stage or header stage. The
model-check fixes (stale retry fields below the floor, the reload and
cancel rules) put one more level behind the corner register's virtual lane
(``hop_vl_q``), which selects the lane whose 12-bit state the ACK or NACK is
compared with. The worst slack moved from -19.5 to -39.4 ps, still inside
the target of about 5% of the period (-47 ps). The cheapest RTL fix is to
decode ``hop_vl_q`` into a one-hot lane select when it is registered, so
that the compare of each lane runs in parallel and only its result is
selected; the flow's timing repair after the clock tree is the other.

Not checked: hold with a built tree, routing congestion by a global route.
