Full rebuild and sign-off at the new outline
============================================

Run 015 rebuilds the block from synthesis in an empty build folder, in a
checkout of commit bea875e, and takes it through the ECO, the threshold
swaps, the final database, the hand-off views and ``make signoff
RECORD=1``. Every stage ran at eight threads. The only flow change since run
014 is the ECO's route, which now destroys every signal wire and routes every
net in detail again on the guides that the repair left, bounded at 20
iterations (``flow/eco_route.tcl``, ``ECO_ROUTE ?= full``).

Synthesis to detailed route
---------------------------

Every stage up to the global route repeated run 014 exactly
(:doc:`014-leaf-order`), as the fixed thread count and unchanged inputs
should give:

=====================================  ==============================
figure                                 run 014 and run 015
=====================================  ==============================
cells, flops after synthesis           88,784, 23,485
scan hops between clock leaves         15,392 before, 1,659 after
hold buffers of the tree stage         12,298
global route wire, overflow            952,147 um, none
setup at SS after the global route     -48.6 ps before, -24.5 ps after
=====================================  ==============================

.. code-block:: text

   [INFO FLW-0964] Scan chains reordered by leaf: 15392 leaf hops before, 1659 after, 5 idle buffers removed.
   [INFO RSZ-0032] Inserted 12298 hold buffers.
   [INFO GRT-0018] Total wirelength: 952147 um
   [INFO FLW-0985] Global route: worst setup slack -48.6 ps before the repair.
   [INFO FLW-0986] Global route: worst setup slack -24.5 ps after the repair.

The detailed route ended clean with the same violations in each iteration
as run 014's (29,367, 3,069, 1,662, 38, 11, 11 and 0), but took 74 minutes
of routing on this machine (run 014: 59), 81 minutes for the stage:

.. code-block:: text

   [INFO DRT-0267] cpu time = 09:06:55, elapsed time = 01:13:58, memory = 29167.24 (MB), peak = 35112.39 (MB)
   [INFO FLW-0981] Detailed route left 0 violations on 0 nets.
   [INFO FLW-0983] Antenna repair took 0 rounds.

ECO
---

The ECO's repair sessions repeated run 014's exactly: setup -10.3 ps before
and -4.4 ps after in their estimate, the two clock nets split, 1,592 hold
buffers in ``func`` and 6 in ``shift``, and +10.0 ps of hold in each mode
at FF.

The ECO's route destroyed every signal wire and routed every net in detail
on the guides that the sessions left. It ended clean after eight iterations
in 79 minutes, with no ``DRT-1231`` stop:

.. code-block:: text

   [INFO FLW-0958] Every net has route guides: the guides are kept.
   [INFO FLW-0956] Destroyed the wires of 106798 nets.
   iteration    0      1     2     3   4  5  6  7
   violations   29652  3203  1721  47  5  2  2  0
   [INFO DRT-0267] cpu time = 09:36:06, elapsed time = 01:18:34, memory = 32628.82 (MB), peak = 34999.99 (MB)
   [INFO FLW-0955] The ECO's route left no violations.

The threshold swaps found one swap and left setup at -5.0 ps at SS on its
own extraction:

.. code-block:: text

   [INFO FLW-0980] Threshold-swap ECO: worst setup slack -5.0 ps at the slow corner before.
   [INFO FLW-0984] Threshold-swap ECO: 1 swaps found, worst setup slack -5.0 ps at the slow corner after.

Every path under zero starts at one flop, ``dir_b_tracker.hop_vl_q[1]``
(``SDFHx1_ASAP7_75t_L``), and ends on ``dir_b_tracker.expected_h_q``. The
launch clock passes four delay buffers between hub 10 and its tap and
reaches the flop at 353.5 ps, while the capture clock passes two on hub 14
and arrives at 260.1 ps, so the path loses 93 ps to skew. The logic is
SLVT already. The swap step never touches a flop, because every ``SDF*``
cell is on the flow's do-not-use list.

Sign-off
--------

``make signoff RECORD=1`` from commit 721fb7f, on the final database of this
build (the stage inputs are those of bea875e), at eight threads:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 573 s
           fail registers: 2 of 23485 registers' next states differ from the synthesised netlist: dir_b_buffer.high_data_q[490], dir_b_buffer.low_data_q[490]
   ERROR power        0 of 1 items passed, 831 s
   ERROR ir           0 of 1 items passed, 831 s
           error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL, after: ERROR 153782: trace B vl 1: frame seq 4068 emitted that the far receiver did not accept after the previous one (duplicate, reordered or unknown)
   FAIL  electrical   7 of 13 items passed, 1289 s
           fail slew/func/SS: 1 pins over; worst u_clock_reset.divider$_DFF_PN0_/SETN 0.3864 ns (at most 0.32)
           fail slew/func/FF: 26 pins over; worst u_clock_reset.divider$_DFF_PN0_/SETN 0.3887 ns (at most 0.32), _120690_/C 0.3407 ns (at most 0.32)
   FAIL  slack        42 of 48 items passed, 1298 s
           fail setup/func/SS: -0.004997 ns (at least 0), dir_b_tracker.hop_vl_q[1]$_DFF_P_/QN to dir_b_tracker.expected_h_q[9]$_SDFFE_PP0P_/D; 9 of 49382 endpoints miss, by 0.01584 ns in all
           fail hold/func/SS: -0.001525 ns (at least 0), dir_b_buffer.g_macro[1].ram.macro/rd_out[1] to dir_b_buffer.line[129]$_DFF_P_/D; 20 of 49373 endpoints miss, by 0.01423 ns in all
           fail hold/shift/SS: -0.081103 ns (at least 0), scan_in[15] to g_lane[3].u_fifo.g_entry[3].value[19]$_DFF_P_/SI; 21 of 49369 endpoints miss, by 0.09534 ns in all
           fail hold/shift/FF: -0.058825 ns (at least 0), scan_in[15] to g_lane[3].u_fifo.g_entry[3].value[19]$_DFF_P_/SI; 1 of 49369 endpoints miss, by 0.05883 ns in all
           fail output_hold/shift/FF: -0.012466 ns (at least 0), u_regfile.s_axi_arready$_DFF_PN0_/QN to s_axi_arready; 18 of 1199 endpoints miss, by 0.09492 ns in all
   FAIL  rtl          4 of 6 items passed, 1763 s
           fail registers: 2 of 23837 registers' next states differ from the RTL: dir_b_buffer.high_data_q[490], dir_b_buffer.low_data_q[490]
   FAIL  gatesim      11 of 22 items passed, 1830 s
   PASS  routing      6 of 6 items passed, 2286 s
   PASS  drc          3 of 3 items passed, 2875 s
   FAIL  clocks       17 of 25 items passed, 3805 s
           fail port_skew/func/SS/lclk_a0: 0.092925 ns (at most 0.064), g_lane[0].u_capture.capture_q[43]$_DFF_P_/CLK at 0.1103, mean 0.2033; 272 of 273 port registers over
           fail port_skew/func/TT/lclk_b0: 0.06662 ns (at most 0.064), g_lane[2].u_capture.capture_q[142]$_DFF_P_/CLK at 0.08528, mean 0.1519; 114 of 273 port registers over
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_direction_gbps=544 synth_cells=88784 die_area_um2=93257 core_area_um2=91923 cell_area_um2=16825 wire_length_um=7.6943e+05 period_ns=0.9412 setup_slack_ns=-0.004997 hold_slack_ns=-0.081103
   SIGNOFF FAIL llrt (not signed off): 20 passed; failed: gatesim, equiv, rtl, power, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, placement, structure, design, grid, crossings, bench, LVS,
coverage, macros, parasitics, corners, routing, DRC, mutants, constrained,
sdc and goals passed. The run renewed ``runs/signoff.csv``, and
``015-worst-paths.txt`` holds the worst path of each mode.

The own checks on the same database, beside the command:

=================  ======  ===================================================
check              result  figures
=================  ======  ===================================================
``report-cells``   pass    utilization 52.21% of the L (52 +- 2), SLVT 6.75%
``report-lanes``   fail    insertion 127.1 to 135.1 ps at SS, 82.5 to 87.7 at
                           FF, skew 10.0 to 17.3 ps, spread 10.1 to 32.8 ps,
                           all within their targets. It fails because 22 of
                           lane a0's flops hang on the two buffers that the ECO
                           split their leaf with, which carried no tree mark
                           (now set, commit b47cf92).
``report-clocks``  fail    ``core_clk`` insertion 367.9 ps and skew 82.0 ps at
                           SS (350 and 80), 273.9 and 73.6 ps at FF,
                           ``cfg_clk`` 334.9 ps at SS. Six registers hang on
                           the split buffers of ``dir_a_tracker.header_gate``,
                           as above.
``scan-test``      pass    16 chains flushed through the final netlist
``xstate-test``    pass
``check-views``    fail    12 items pass. Port slacks fail on the AXI4-Lite
                           outputs and ``scan_out[11]`` (the known pessimism)
                           and on 3 ``timebase`` bits in the slow models,
                           whose model differs from flat timing by -20.3 ps
                           (setup) and +17.5 ps (hold)
=================  ======  ===================================================

The lane figures of ``report-lanes`` pass, while sign-off's ``clocks``
check reads up to 95.1 ps of port skew among the same registers, against
64 ps. One capture register of each lane arrives about 93 ps before the
rest by sign-off's reckoning (``capture_q[43]`` of lane a0 at 110.3 ps
against a mean of 203.3 ps). The two measures disagree, and the cause was
not found in this run.

Scan reorder moved functional loads
-----------------------------------

The equivalence, RTL, gate simulation, power and IR failures have one cause.
Both registers take ``dir_b_buffer.word_data_q[490]`` through the inverter
``_098969_``. After the clock tree stage that inverter is driven, through four
buffers, by ``dir_a_aligner.g_queue[0].u_queue.entry[756]``, the new last flop
of chain 6:

.. code-block:: text

   placed:   D net dir_b_buffer.word_data_q[490] driver _098969_/Y
   tree:     D: _098969_ <- place12302 <- wire14551 <- rebuffer14796 <- rebuffer14797 <- dir_a_aligner.g_queue[0].u_queue.entry[756]

``flow/scan_order.tcl`` moved the first buffer on the way from the old last
flop to ``scan_out[6]`` onto the new last flop. That buffer also carried the
old last flop's functional loads. The script now moves only a buffer whose
output drives the ``scan_out`` pin alone, or else the pin itself, and checks
after each chain that every functional load keeps its flop. Run on the
placed database of this run with the old choice of pin, the check stops:

.. code-block:: text

   [ERROR FLW-0966] Scan chain 6: the reorder moved _098969_/A from dir_b_buffer.word_data_q\[490\]$_DFF_P_ to dir_b_buffer.line\[898\]$_DFF_P_.

With the new choice it passes on all 16 chains and takes 91 buffers off the
old paths to ``scan_out``:

.. code-block:: text

   [INFO FLW-0964] Scan chains reordered by leaf: 7077 leaf hops before, 102 after, 91 idle buffers removed.

Other misses and their causes
-----------------------------

* The ``SETN`` pin of the ``cfg_clk`` divider is tied high by a cell that
  stayed at (178.3, 60.8) um when ``flow/clock_trunk.tcl`` moved the divider
  beside the clock pin at (358.3, 170.1) um. The script now moves a moved
  cell's tie cells with it.
* Setup in ``func`` at SS misses by 5.0 ps on paths from
  ``dir_b_tracker.hop_vl_q[1]``, whose clock arrives 93 ps after the
  capturing flops' (see above).
* Hold in ``func`` at SS misses by 1.5 ps on 20 SRAM read paths into
  ``dir_b_buffer.line``. The ECO repairs hold at FF only.
* Hold in ``shift`` misses by 58.8 to 81.1 ps on ``scan_in[15]`` into the
  first flop of chain 15, on a lane clock that ``test_mode`` muxes to
  ``core_clk``. Sign-off counts the input from a ``core_clk`` arrival of
  219 ps, while the flop's clock arrives at 366 ps through the test-mode
  gate. The ECO's ``shift`` session, which reads the flow's constraints,
  saw +10 ps.
* Output hold in ``shift`` at FF misses by 12.5 ps on 18 AXI4-Lite outputs.
* 25 more pins at FF are over the 320 ps slew limit by up to 21 ps.

Changes after this run
----------------------

* ``flow/scan_order.tcl`` and ``flow/clock_trunk.tcl`` (commit 504951a):
  the reorder's tail and its check, and the tie cells, as above. In a
  rebuild from the clock tree stage the check passed on every chain and the
  divider's tie moved:

  .. code-block:: text

     [INFO FLW-0907] Tie cell u_clock_reset.divider$_DFF_PN0__149 moves beside u_clock_reset.divider$_DFF_PN0_.
     [INFO FLW-0964] Scan chains reordered by leaf: 15392 leaf hops before, 1659 after, 91 idle buffers removed.

* ``flow/eco_vt.tcl`` (commit b47cf92) swaps the launching scan flop of
  each path that still fails to SLVT and checks hold from every swapped cell
  at FF. Its three sessions ran on this run's routed database
  and parasitics, in a scratch folder outside the build:

  .. code-block:: text

     [INFO FLW-0978] Launching flop dir_b_tracker.hop_vl_q[1]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, on a path at -5.0 ps.
     [INFO FLW-0984] Threshold-swap ECO: 2 swaps found, worst setup slack 2.4 ps at the slow corner after.
     [INFO FLW-0989] Swapped 2 cells; the wires of all 110456 routed nets stand.
     [INFO FLW-0969] Threshold-swap ECO: hold from the swapped cells is at least 34.4 ps at the fast corner.

  The first try of the apply session stopped on ``FLW-0986``, because it
  read the plan's names as a Tcl list and lost the backslashes of their
  brackets. It now splits each line as text.
* ``flow/eco.tcl`` (commit b47cf92) repairs hold at SS in the recheck
  session and marks the split clock buffers as tree buffers.

Not run
-------

``power`` and ``ir`` could not run, because their workload fails on this
netlist, so this run has no IR figure. The changes above reach the clock
tree stage, so the next run rebuilds from there. That rebuild, at commit
b47cf92, repeated this run's tree stage (setup -31.0 ps after its repair,
12,298 hold buffers) but stopped at the global route. The first global
route had no overflow (951,503 um), and the setup repair after it ran as in
this run (81 buffers from ``repair_design``, 86 from ``repair_timing``, -52.3
ps before), but its incremental route then ended in congestion:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 951503 um
   [INFO FLW-0985] Global route: worst setup slack -52.3 ps before the repair.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion map of that route was not written, and the cause was not
looked for. None of the changes has been through sign-off. The ``shift`` hold misses on
``scan_in[15]`` and the AXI4-Lite outputs, the 25 slow pins at FF, the
lane port skew that sign-off reads and the ``timebase`` model differences
have no fix yet.
