Placement at the real clock
===========================

``make place`` on the RTL of the second synthesis in
:doc:`001-first-synthesis` (``DEPTH`` = 4, 86,987 cells), with scan flops and
the RTL's clock gates in, placed in the L of :doc:`../doc/floorplan`. The
flow's placement repairs slew and capacitance only (``repair_design``);
timing repair waits for the clock tree. Figures come from
``flow/report_place.tcl`` on ``llrt_placed.odb``: slow corner (SS, 0.63 V,
100 C), placement parasitics, ideal clocks, 5% OCV, 10% on the typical-only
SRAM views, 30 ps (40 ps lane) setup uncertainty. ``scan_en`` is held low as
sign-off does in ``func`` (``SIGNOFF_MODE=func``). They are estimates.

.. image:: 003-placement.png

===============================================  ===============
figure                                           value
===============================================  ===============
cells (without macros and taps)                  88,935
cell area                                        14,900 um2
utilization over the L, with taps and macros     53.6 %
SLVT, LVT share                                  4.8 %, 35.0 %
scan chains                                      16 (11 core_clk, 1 cfg_clk, 4 lane)
worst setup slack, core_clk register to register  -19.5 ps
worst setup slack, direction A                   -7.2 ps
worst setup slack, AXI4-Lite ready outputs       -305.5 ps
worst setup slack, lane scan ports               -859.9 ps
TNS, slow corner                                 -6,225 ps
global placement overflow, weighted congestion   0.193, 1.018
detailed placement, mean and max displacement    0.2 um, 25.4 um
``make check-floorplan``                          passed
===============================================  ===============

==========================  ==========
stage                       time
==========================  ==========
synthesis                   2 min
floorplan (five steps)      1.3 min
global placement and scan   5.8 min
repair and legalization     1.8 min
==========================  ==========

Register paths
--------------

The register-to-register paths meet the target of -47 ps. The worst of
them start at the corner register of the other direction's ACK or NACK
(``hop_vl_q``, its virtual lane) and end in the commit stage of the tracker,
through 19 to 22 levels of logic, so the commit stage of the tracker is the
path that the RTL should shorten first:

.. code-block:: text

   slack  depth  start -> end
   -19.5     20  dir_b_tracker.hop_vl_q[1] -> dir_b_tracker.floor_q[29]
   -18.4     21  dir_b_tracker.hop_vl_q[1] -> dir_b_tracker.lane_valid[109]
   -17.0     20  dir_b_tracker.hop_vl_q[1] -> dir_b_tracker.desc_wdata_q[39]
   -12.6     22  dir_b_tracker.hop_vl_q[0] -> dir_b_tracker.lane_expected[0]
    -7.2      -  (direction A) -> dir_a_tracker.desc_wdata_q[3]

    Delay   Time   Description
      0.0    0.0 ^ dir_b_tracker.hop_vl_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    106.3  106.3 ^ dir_b_tracker.hop_vl_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     86.4  262.0 v _099783_/Y (OA211x2_ASAP7_75t_L)
     59.4  512.3 ^ _100098_/Y (XOR2x2_ASAP7_75t_R)
     67.9  702.0 ^ place10163/Y (BUFx2_ASAP7_75t_L)
     25.3  901.9 ^ _103459_/Y (OA21x2_ASAP7_75t_SL)
           901.9   data arrival time
    -30.0  911.2   clock uncertainty
    -28.8  882.4   library setup time
           -19.5   slack (VIOLATED)

The compare of the ACK sequence against the lane's state (``XOR2`` and
``MAJ`` stages of a 12-bit subtraction) feeds the rewind select, the floor
``R`` and the 128 ``valid`` bits in the same cycle.

Other failing paths
-------------------

``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` (-305.5 ps, 3
levels) are driven through logic from ``u_clock_reset.cfg_hold2``, a flop
clocked by ``core_clk``. It launches on the ``core_clk`` edge half way
through the ``cfg_clk`` cycle, so the 940 ps output budget leaves no room.
The ready outputs must come from ``cfg_clk`` flops alone, with the
``cfg_clk`` reset's last stage on ``cfg_clk``.

``scan_in`` and ``scan_out`` of the four lane chains (-859.9 ps) are timed
against ``core_clk`` while their flops run on the lane clocks in ``func``.
These ports serve only ``shift``, and the functional constraints must not
time them against ``core_clk``. The ``core_clk`` chains' scan ports meet
timing.

Not checked
-----------

Hold (ideal clocks, before the tree), routing congestion by a global route,
and the ``fast`` corner's setup figure are left to the clock tree stage.
The ``flow/checks.tcl`` failures of :doc:`002-flow-checks` stand.
