Hold buffers off setup-critical pins
====================================

Run 012 repeats the ECO stage of :doc:`011-test-clocks-and-eco` on the same
routed database (``5_2_route.odb`` of run 011, resumed from its content
stamps), with the ECO of commit 25fbc97, adds the threshold-swap stage of
ccf2d51, and then builds the final database and the hand-off views and
runs ``make signoff RECORD=1``. The stages up to the detailed route were
not rebuilt in this run.

Causes
------

Run 011 missed setup by 37.4 ps on seven endpoints, all from
``trc_a_ready`` into the enables of two clock gates. The path held two hold
buffers that the ECO's func and shift hold sessions had put between the port
and its port buffer:

.. code-block:: text

   0.4700    0.8520 v input external delay
   0.0044    0.8564 v trc_a_ready (in)
   0.0356    0.8921 v hold29708/Y (BUFx2_ASAP7_75t_R)
   0.0495    0.9415 v hold26682/Y (BUFx2_ASAP7_75t_R)
   0.0343    0.9758 v input1347/Y (BUFx12f_ASAP7_75t_SL)
   ...
   0.0410    1.1215 v dir_a_buffer.line_gate.u_icg/ENA (ICGx3_ASAP7_75t_SL)
                    -0.0374   slack (VIOLATED)

The flop that needed them, ``dir_a_release.ev_emit``, is clocked 27 ps
after the port budgets' reference at FF and lacked about 2 ps of hold. Its
own branch (``_131630_/C``) has 183 ps of setup slack at SS, but the
repair put the delay on the port net, ahead of every load. Each hold
session loads the fast corner alone, and the repair judged the setup cost
of each buffer at that corner, where the gate enables have room.

The ``test_mode`` port buffer drove its seven gates unbuffered at 808 ps
of slew at SS. ``flow/scan.tcl`` frees the pin and runs ``repair_design``
after it adds the buffer, in the placement session, but that repair left
the net. A fresh session on the same placed database (``3_3_place_gp.odb``)
buffers it (three buffers) with the same commands, also after a first
repair with the pin held. Why the repair skips the net in the session that
creates the buffer was not found. Every later repair sees the pin constant.

The 35 clock pins over 60 ps at TT were the loads of four leaf nets, each
driven by a BUFx8 and spread over up to 40 um.

Fixes
-----

``flow/eco.tcl`` now runs five sessions, one corner each:

=========  ======  =======  =====================================================
step       mode    corner   work
=========  ======  =======  =====================================================
setup      func    SS       threshold swaps and sizing, 10 ps margin; lists the
                            input pins under 50 ps of setup slack
clock      func    TT       sizes up clock buffers whose clock pins see over 55 ps
hold       func    FF       10 ps margin; the nets of listed pins that also miss
                            hold get no hold buffer
hold       shift   FF       the same, with ``scan_en`` held high
recheck    func    SS       ``repair_design`` with ``test_mode`` freed, then setup
=========  ======  =======  =====================================================

The hold margin is 10 ps, up from 5, because the fresh route took 5.6 ps
from the ``timebase[1]`` port input.

ECO
---

.. code-block:: text

   [INFO FLW-0950] ECO step setup in func mode at the slow corner: worst setup slack -25.4 ps before.
   [INFO FLW-0970] Listed 12854 input pins under 50 ps of setup slack at the slow corner.
   [INFO FLW-0976] Sized up 6 clock drivers, 2 still over 55 ps.
   [INFO FLW-0950] ECO step hold in func mode at the fast corner: worst hold slack -86.6 ps before.
   [INFO FLW-0973] Of 12854 setup-critical pins, the nets of those under 10 ps of hold slack are kept from hold buffers: 79 nets.
   [INFO RSZ-0032] Inserted 5603 hold buffers.
   [INFO FLW-0973] Of 12854 setup-critical pins, the nets of those under 10 ps of hold slack are kept from hold buffers: 1 nets.
   [INFO RSZ-0032] Inserted 2908 hold buffers.
   [INFO FLW-0950] ECO step recheck in func mode at the slow corner: worst setup slack 4.8 ps before.
   [INFO RSZ-0038] Inserted 4 buffers in 2 nets.

The func hold session started at -86.6 ps, against -73.0 ps in run 011,
because the clock step's larger drivers clock their leaves earlier. After
both hold sessions, setup at SS stood at +4.8 ps in the ECO's estimate
(run 011, without the guard: -13.2 ps in the same estimate). The two clock
nets left over 55 ps are wire-bound: a BUFx24 brought
``clknet_leaf_115_core_clk_regs`` only from 73.6 to 65.2 ps.

Threshold swaps
---------------

A first ``signoff run --only routing,slack,electrical,clocks`` on the
ECO's result gave setup -3.1 ps on four endpoints, from
``dir_a_tracker.header_vl_q[1]`` to ``dir_a_tracker.expected_h_q[1:4]``.
Those flops are loads of ``clknet_leaf_115_core_clk_regs``, whose driver
the clock step had sized up to BUFx24, so they are now clocked a little
earlier, and the fresh route took the rest of the ECO's 4.8 ps. The path
still ran through ten RVT gates.

``make vt`` (``flow/eco_vt.tcl``) extracts the ECO's routed result and
swaps thresholds at SS with 10 ps of margin. A first version made the
swaps in the repair's own session, and its check stopped the stage:

.. code-block:: text

   [INFO RSZ-0051] Resized 15 instances: 0 up, 0 up match, 0 down, 15 VT
   [ERROR FLW-0983] The threshold-swap ECO changed the wiring: 113096 nets had wires before, 113054 after.

The repair's edits had dropped the wires of the 42 nets on the 15 swapped
cells. The stage now finds the swaps in one session and makes them with
``swapMaster`` in a second, without timer or router:

.. code-block:: text

   [INFO FLW-0980] Threshold-swap ECO: worst setup slack -3.1 ps at the slow corner before.
   [INFO FLW-0984] Threshold-swap ECO: 15 swaps found, worst setup slack 5.2 ps at the slow corner after.
   [INFO FLW-0989] Swapped 15 cells; the wires of all 113096 routed nets stand.

The extraction of this stage read the same -3.1 ps as sign-off. Sign-off
then gave +4.5 ps.

The ECO stage now copies its routed result to ``5_4_eco_routed.odb``,
which is the threshold-swap stage's input. In run 012's build folder the
ECO stage had already run when that line was added, so the copy was made
once by hand, with the same content (checked by ``sha256sum``).

Sign-off
--------

``make signoff RECORD=1`` (52 min at eight threads, command exit 0, own
checks exit 0):

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 2153 s
           fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: lane_b1_data[69] and obstruction: ...
   figures: ... cell_area_um2=16683 wire_length_um=8.0805e+05 power_mw=210.01 period_ns=0.9412
   setup_slack_ns=0.004512 hold_slack_ns=0.002189 ...
   SIGNOFF OPEN llrt (not signed off): 27 passed; open: routing; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

=====================  ==================================  ===================================
check                  run 011                             run 012
=====================  ==================================  ===================================
setup, func, SS        -37.4 ps, 7 ends (``trc_a_ready``)  +4.5 ps (``trc_b_ready`` to a clock
                                                           gate's enable)
hold, func, FF         -0.6 ps, 1 end (``timebase[1]``)    +2.2 ps (``timebase[18]``)
hold, shift, FF        -0.05 ps, 1 end                     +3.2 ps (``timebase[18]``)
data slew              25 pins, 808 ps                     pass
clock slew, TT         35 pins, 75.3 ps                    pass
routing markers        1 (Corner_Spacing, M3)              2 (Metal_Spacing, M4)
ECO hold buffers       3,768                               8,511
standard cells         105,187, 16,335.4 um2               109,934, 16,682.8 um2
utilization over L     55.58%                              56.07%
SLVT share             5.37%                               5.16%
=====================  ==================================  ===================================

The worst path of each mode is in ``012-worst-paths.txt``. The two
routing markers are line ends of ``lane_b1_data[69]`` at 140.163, 54.972
and 140.163, 59.820 um, 0.067 um from the notch's routing obstruction,
below the net's M4 pin at the notch edge. The ECO's detailed route
reported the same places (four markers, each counted twice) and, unlike
the route stage, has no clean-up round. They stand in ``signoff/pending``.

The own checks on the final database:

==================  ======  ============================================================
check               result  figures
==================  ======  ============================================================
``report-lanes``    pass    insertion 157.3 to 173.9 ps, skew 8.5 to 9.3 ps, spread 37.4
                            to 67.1 ps at SS; 101.2 to 110.2, 6.7 to 8.2, 15.7 to 34.4 ps
                            at FF
``report-clocks``   miss    ``core_clk`` skew 77.1 ps (pass), insertion 429.9 ps;
                            ``cfg_clk`` insertion 511.9 ps; port register deviation
                            24.7 ps SS
``report-cells``    pass    109,934 standard cells of 16,682.8 um2, SLVT 5.16%, taps
                            292.3 um2, macros 23,033.5 um2, utilization over the L 56.07%
``report-ir``       miss    VDD 4.41%, VSS 4.90% at SS and OpenSTA's default activity
``scan-test``       pass    all 16 chains of ``6_final.v``
``xstate-test``     pass    no control output unknown after reset
==================  ======  ============================================================

Still open
----------

* The two routing markers. A clean-up round in ``flow/eco_route.tcl``,
  rerouting the nets of the router's own violations in the session that
  holds the guides, as ``flow/route_cleanup.tcl`` does after the first
  route, would take them. Changing the script reruns the ECO stage.
* ``flow/scan.tcl``'s repair of the ``test_mode`` nets has no effect in the
  placement session. The ECO's recheck buffers the nets now, but the
  repair belongs in a fresh session before the tree, for example in the
  resizer step's hook.
* ``core_clk`` and ``cfg_clk`` insertion, and the IR drop at SS, as in run
  011.
* Two leaf nets stay over 55 ps in the ECO's own clock estimate
  (``clknet_leaf_1_core_clk`` at 61.3 ps and ``clknet_leaf_115_core_clk_regs``
  at 65.2 ps at TT). Sign-off's clock slew check passes. A larger driver
  does not help much on these nets because their wires are long.
* Hold is +2.2 ps at FF. The 10 ps margin of the ECO left 2.2 ps after
  the fresh route on the ``timebase`` port inputs.

Views and their check
---------------------

``make check-views`` was run on two sets of views of run 012's final
database, each time with ``VIEWS_RESULTS`` pointing at a copy of its
results. The first set is the one first handed off, written by the earlier
``scripts/handoff.tcl``. The second was written again from the same
database by the rewritten script, with ``make handoff HANDOFF=DIR
HANDOFF_RESULTS=DIR HANDOFF_THREADS=2``, in which each model took about
4 minutes. The check took 7 minutes on each set, and fails on both:

=====================================  ==================================  ==================================
item                                   first views                         views written again
=====================================  ==================================  ==================================
netlist ports                          pass, 2,433 ports                   pass
copies                                 pass                                pass
LEF pins                               pass                                pass
LEF size, notch, layers, supplies      fail, obstructions on M8, M9 and    pass
                                       Pad (the notch too, under the
                                       current rule)
GDS pin labels                         pass, 2,435 labels                  pass
lane pin order                         fail, the eight lane clock and      pass, 1,096 pins
                                       reset pins are missing
Liberty ports, four models             fail, VDD and VSS are signal        pass
                                       inputs
port slacks, ``func`` SS and FF        fail, 138 checks without an arc     fail, 40 setup and 39 hold checks
                                       and the items below                 of the AXI4-Lite outputs and
                                                                           ``scan_out[11]`` (see below)
port slacks, ``shift`` SS and FF       fail                                pass
SDC views                              pass, both modes                    pass
=====================================  ==================================  ==================================

The worst difference of a port's slack, model minus flat, in each mode and
corner. A positive difference means that the model is optimistic. The
column "others" leaves out the outputs on ``cfg_clk``:

======  ======  ==================================  ==================================  ============================
mode    corner  first views, setup / hold           written again, setup / hold         written again, others
======  ======  ==================================  ==================================  ============================
func    SS      +154.4 (``lane_a0_rst_n``) /        -993.8 (``s_axi_rdata[4]``) /       +9.5 / -8.3
                +37.1 (``scan_out[8]``)             -52.6 (``s_axi_rdata[6]``)          (``s_axi_araddr[4]``)
func    FF      +98.6 (``lane_a0_rst_n``) /         -973.0 (``s_axi_rdata[30]``) /      +4.9 (``timebase[21]``) /
                +23.0 (``trc_a_data[507]``)         -31.8 (``s_axi_rdata[9]``)          -4.9 (``scan_in[11]``)
shift   SS      +59.6 (``s_axi_araddr[3]``) /       -9.3 / +7.7 (``timebase[9]``)       the same
                +38.1 (``s_axi_wready``)
shift   FF      +39.0 (``s_axi_araddr[3]``) /       +5.0 (``s_axi_araddr[3]``) /        the same
                +23.2 (``s_axi_wready``)            -4.7 (``timebase[21]``)
======  ======  ==================================  ==================================  ============================

All figures are in ps. In the views written again every port that flat
timing checks has an arc (``checks_without_model_arc`` is 0 in all four),
and the models give ``cfg_clk_out`` its latency from ``core_clk``. The
findings in the first views, and what became of each, are these:

=========================  ====================================  ====================================
finding                    first views                           views written again
=========================  ====================================  ====================================
ports on ``cfg_clk``       No ``func`` arc for any AXI4-Lite     Fixed for the inputs and
                           port, ``scan_in[11]`` or              ``scan_in[11]``, whose margins count
                           ``scan_out[11]``, 138 checks a        from the ``core_clk`` edge before the
                           corner untimed, because               capturing ``cfg_clk`` edge. The 39
                           ``write_timing_model`` makes arcs     timed AXI4-Lite output bits and
                           only to clocks on ports.              ``scan_out[11]`` have arcs from
                                                                 ``core_clk``, and their setup slack
                                                                 is one ``core_clk`` period
                                                                 pessimistic (-939.9 ps on
                                                                 ``scan_out[11]`` at SS), because a
                                                                 model has no pin that carries
                                                                 ``cfg_clk``. Set the multicycle
                                                                 paths of the integration guide.
``cfg_clk_out`` latency    No arc from ``core_clk`` (491.4 ps    Fixed. The late and early arcs give
                           at SS and 302.4 ps at FF flat,        464.4 and 404.7 ps at SS, to which
                           late).                                the model session adds 23 to 26 ps
                                                                 for its driver.
input margins              Optimistic by 10 to 36 ps at SS in    Fixed, the margins hold the
                           ``func`` and up to 60 ps in           derates.
                           ``shift``, because
                           ``write_timing_model`` sets the
                           derates aside.
output early and late      Hold optimistic by 15 to 37 ps,       Fixed by an early and a late arc,
                           setup 8 to 14 ps pessimistic at SS.   except on the AXI4-Lite outputs,
                           The tool wrote one table for both.    which stay pessimistic by 52.6 ps at
                                                                 SS and 31.8 ps at FF, the clock
                                                                 reconvergence credit against
                                                                 ``cfg_clk_out`` in flat timing.
reset pins                 Optimistic by 89 to 154 ps.           Fixed, the arcs hold the data delay
                                                                 and the check alone.
LEF layers                 M8, M9 and Pad obstructed by          Fixed (see the integration
                           ``-bloat_occupied_layers``.           guide).
lane pin order             ``lclk_L`` and ``lane_L_rst_n``       Fixed.
                           missing.
supplies in the models     Signal inputs, as                     Fixed, ``pg_pin`` groups.
                           ``write_timing_model`` writes them.
=========================  ====================================  ====================================
