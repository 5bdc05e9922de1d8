Gated registers in shift and the lane gates' feed
=================================================

Run 016 rebuilds the block from run 015's placement, with the fixes of
commits 504951a and b47cf92 (scan reorder tail, divider tie cells, launch
flop swaps, hold at SS), and with the causes of three of run 015's sign-off
misses found and fixed at the clock tree stage and in the ECO. Every stage
ran at eight threads in its own checkout and build folder.

Causes found
------------

Shift hold on ``scan_in[15]`` and output hold on the AXI4-Lite outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's clock gate views condition the ``CLK`` to ``GCLK`` arc on ``ENA``
or ``SE``. In ``shift`` mode ``scan_en`` holds every gate's ``SE`` at 1, and
OpenSTA then passes no edge through the gate, so the flow's shift session
left every register behind a clock gate unclocked. Sign-off times them.
Those registers were also missing from the mean clock arrival that the port
budgets count from, and the session read the constraints before the
parasitics, so it took another reference register than sign-off did.

A session on run 015's final database with sign-off's FF parasitics,
reading the sequential views without the condition (``flow/liberty.tcl``)
and the parasitics ahead of the constraints, gives sign-off's figures to the
hundredth of a picosecond, where the old order and views read both paths as
met:

=========================================  ===========  ===========  =========
path, ``shift`` at FF                      old session  new session  sign-off
=========================================  ===========  ===========  =========
``scan_in[15]`` to its lane FIFO register  no path      -58.82 ps    -58.82 ps
``s_axi_arready`` output hold              +11.57 ps    -12.47 ps    -12.47 ps
=========================================  ===========  ===========  =========

The ECO sessions, the threshold swaps, the hand-off views and their check now
read the sequential views in that way and the parasitics first, and the ECO
repairs ``shift`` hold at SS as well as at FF.

Lane port skew
~~~~~~~~~~~~~~

Sign-off holds each lane's port registers within 64 ps of the mean arrival
over all the lane clock's registers. The tree builder hung each FIFO entry
gate on a leaf of the lane tree and built a tree below it, so the 1,056
entry registers of a lane came 113 to 127 ps after its 280 ungated flops by
the tree stage's estimate at SS, and the mean sat among them. ``report-lanes`` measures the capture flops alone,
which is why it read 10 to 17 ps where sign-off read 95 ps.
``flow/clock_repair.tcl`` now feeds each entry gate from the lane tree net
that brings its registers' mean nearest the capture flops' mean:

.. code-block:: text

   [INFO FLW-0802] lclk_a0: capture flops' mean 133.7 ps, all registers' mean 234.0 ps before and 174.4 ps after.
   [INFO FLW-0802] lclk_a1: capture flops' mean 125.6 ps, all registers' mean 218.2 ps before and 167.8 ps after.
   [INFO FLW-0802] lclk_b0: capture flops' mean 133.7 ps, all registers' mean 223.2 ps before and 170.6 ps after.
   [INFO FLW-0802] lclk_b1: capture flops' mean 128.0 ps, all registers' mean 226.4 ps before and 167.5 ps after.
   [INFO FLW-0803] Fed 16 lane FIFO clock gates from upper tree nets.

These are SS estimates on placement parasitics. Every gate took the first
tree net below the lane clock mux, and the entry registers still arrive
47 to 53 ps after the ungated flops. The capture to entry paths lost most of
their clock lead, and the tree stage's hold repair fell from 12,298 buffers
to 7,083:

.. code-block:: text

   [INFO RSZ-0032] Inserted 7083 hold buffers.

Slew at FF
~~~~~~~~~~

The 25 pins over the slew limit at FF are AND3 inputs on one enable net of
103 loads across dir_a's aligner queue, driven by a BUFx24. The slow
corner's repair passed them. The ECO's ``func`` hold session at FF now runs
``repair_design`` first.

Global route
------------

The first rebuild with the reorder fixes stopped in the incremental route
after the setup repair on congestion (GRT-0116), since that route may
reroute only the nets that the repair opened. A full global route with its
congestion iterations takes under a minute on this block, so it was made to
follow every repair. In the third attempt the incremental route ended clean,
and the full route after it took 15 ps from the repaired paths:

.. code-block:: text

       final |       0 |     554 |      109 |      5 |   158 |    +0.0% |  -29.583 | ...
   [INFO FLW-0986] Global route: worst setup slack -44.3 ps after the repair.

That run was stopped in its detailed route. The full route now follows only
when the incremental route ends on congestion, and a second repair and
incremental route, which must end clean, follow it. That branch has not
run yet.

The second attempt, with the lane gates fed from above, stopped inside the
setup repair, at the step after the repair undid one of its own buffer
removals:

.. code-block:: text

        140* |       3 |      16 |        8 |      0 |    20 |    +0.0% |  -29.829 | ...
        141* |       2 |      10 |        8 |      0 |    19 |    +0.0% |  -29.392 | ...
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (409, 185) usage=65535 limit=3300

A usage of 65535 is a 16-bit count taken below zero. The repair at global
route now keeps every buffer (``-skip_buffer_removal``).

The fourth attempt ran the stage as it now stands:

.. code-block:: text

   [INFO FLW-0985] Global route: worst setup slack -52.2 ps before the repair.
   [INFO FLW-0807] The incremental route after the repair left no congestion.
   [INFO FLW-0986] Global route: worst setup slack -29.6 ps after the repair.

Detailed route
--------------

The detailed route ended clean after seven iterations (29,025, 3,362,
1,953, 56, 5, 5 and 0 violations) in 67 minutes of routing, at a peak of
34 GB:

.. code-block:: text

   [INFO DRT-0267] cpu time = 08:12:41, elapsed time = 01:06:35, memory = 30184.67 (MB), peak = 33954.77 (MB)
   [INFO FLW-0981] Detailed route left 0 violations on 0 nets.

ECO
---

The repair sessions, now with the Liberty copies and the parasitics read
first, at SS unless noted:

==============================  ===========  ==========  ============
session                         before       after       buffers
==============================  ===========  ==========  ============
setup, ``func``                 -17.0 ps     -17.0 ps    none
clock slew, ``func`` at TT      -46.3 ps     +0.1 ps     split nets
hold, ``func`` at FF            -15.2 ps     +10.0 ps    1,921
hold, ``shift`` at FF           -15.8 ps     +10.0 ps    31
hold, ``shift`` at SS           -3.7 ps      +10.0 ps    381
recheck, ``func``               -17.0 ps     -17.0 ps    none
==============================  ===========  ==========  ============

The setup miss is on the sequence update paths of both trackers, all from
two launching flops (``dir_b_tracker.hop_vl_q[1]`` and
``dir_a_tracker.hop_vl_q[0]``). The launching flop's clock passes four LVT
balance buffers that the tree stage put ahead of its tap and arrives at
355.2 ps, while the capturing flop's arrives at 261.7 ps. The logic between
is SLVT already, so the ECO's threshold and size moves had nothing left:

.. code-block:: text

     355.15 ^ dir_b_tracker.hop_vl_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    1178.62   data arrival time
    1161.62   data required time
     -17.00   slack (VIOLATED)

The threshold-swap stage already swapped a failing path's launching flop to
SLVT. It now also swaps the capturing flop, takes every path within 5 ps,
and tries the balance buffers on the launching clock path, which stand only
if the worst slack improves. Its hold step checks the paths into each
swapped flop and from every register below a swapped buffer at FF. On the
ECO's database, with the ECO's parasitics, the plan gave:

.. code-block:: text

   [INFO FLW-0978] Launching flop dir_b_tracker.hop_vl_q[1]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, on a path at -17.0 ps.
   [INFO FLW-0978] Launching flop dir_a_tracker.hop_vl_q[0]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, on a path at -6.9 ps.
   [INFO FLW-0811] Capturing flop dir_b_tracker.expected_h_q[4]$_SDFFE_PP0P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, on a path at -2.0 ps.
   [INFO FLW-0809] Threshold-swap ECO: 0 balance buffers to SLVT, worst setup slack 0.1 ps from 0.1 ps.

In an earlier pass without the capturing flops the four balance buffers
gave -4.1 ps against -2.0 ps and were undone, because the registers below
them also capture paths from elsewhere.

ECO route, threshold swaps and final database
---------------------------------------------

The ECO's route of every net on the repair's guides ended clean after
seven iterations (29,335, 3,445, 2,025, 81, 4, 4 and 0 violations) in
69 minutes:

.. code-block:: text

   [INFO DRT-0267] cpu time = 08:26:00, elapsed time = 01:08:35, memory = 31213.54 (MB), peak = 34947.58 (MB)

On the routed database's own extraction the threshold swaps found setup at
-15.5 ps and left it at +1.5 ps with 83 swaps: the two launching flops,
capturing flops of both trackers within 5 ps, and gates on the paths. No
balance buffer was needed once the flops were swapped:

.. code-block:: text

   [INFO FLW-0980] Threshold-swap ECO: worst setup slack -15.5 ps at the slow corner before.
   [INFO FLW-0978] Launching flop dir_a_tracker.hop_vl_q[0]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, on a path at -13.2 ps.
   [INFO FLW-0978] Launching flop dir_b_tracker.hop_vl_q[1]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, on a path at -12.8 ps.
   [INFO FLW-0809] Threshold-swap ECO: 0 balance buffers to SLVT, worst setup slack 1.5 ps from 1.5 ps.
   [INFO FLW-0984] Threshold-swap ECO: 83 swaps found, worst setup slack 1.5 ps at the slow corner after.
   [INFO FLW-0989] Swapped 83 cells; the wires of all 106018 routed nets stand.
   [INFO FLW-0969] Threshold-swap ECO: hold from the swapped cells is at least 9.0 ps at the fast corner.

The final placement is in ``016-placement.png`` and the routed view in
``016-routed.png``.

Sign-off
--------

``make signoff RECORD=1`` ran at commit 05af476 on this database (stage
inputs of commit c7d8705, the same flow files), at eight threads:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 530 s
           fail slew/func/FF: 19 pins over; worst _120690_/C 0.3375 ns (at most 0.32), _121883_/C 0.3374 ns (at most 0.32)
           fail slew/shift/FF: 19 pins over; worst _120690_/C 0.3375 ns (at most 0.32), _121883_/C 0.3374 ns (at most 0.32)
   PASS  slack        48 of 48 items passed, 535 s
   PASS  clocks       25 of 25 items passed, 2461 s
   figures: bench_direction_gbps=544 synth_cells=88784 die_area_um2=93257 core_area_um2=91923 cell_area_um2=16501 wire_length_um=7.6829e+05 power_mw=204.54 period_ns=0.9412 setup_slack_ns=0.001487 hold_slack_ns=0.003795 ...
   SIGNOFF FAIL llrt (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but ``electrical`` passed, among them equivalence, RTL, gate
simulation, power and IR, which run 015's reorder fault had failed:

=====================================  ===================  =================
item                                   run 015              run 016
=====================================  ===================  =================
setup, ``func`` at SS                  -5.0 ps              +1.5 ps
hold, ``func`` at SS and FF            -1.5 ps, +2.0 ps     +7.3 ps, +3.8 ps
hold, ``shift`` at SS and FF           -81.1 ps, -58.8 ps   +7.3 ps, +3.8 ps
output hold, ``shift`` at FF           -12.5 ps             +12.7 ps
lane port skew at SS (64 ps)           92.9 ps              39.6 ps at most
``core_clk`` port skew at SS (47 ps)   pass                 35.3 ps
slew at FF (320 ps)                    26 pins, 388.7 ps    19 pins, 337.5 ps
IR drop VDD, VSS at SS (2.5%)          not run              1.76%, 1.96%
power at SS, workload                  not run              204.5 mW
cell area                              16,825 um2           16,501 um2
SLVT share of cells                    6.75%                7.31%
=====================================  ===================  =================

The 19 pins over the slew limit at FF are the AND3 inputs on the one
enable net of 103 loads across dir_a's aligner queue. Its slew rises from
SS (not among the worst) over TT (306.9 ps) to FF (337.5 ps). The ECO's
``repair_design`` at FF found the net and repaired nothing on it:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.

The net has to be split, with part of its loads behind a second buffer,
and that needs a route. It was not done in this run.

The own checks on the same database:

=================  ======  ===================================================
check              result  figures
=================  ======  ===================================================
``report-lanes``   pass    insertion 131.7 to 138.0 ps at SS, 84.6 to 88.6 at
                           FF, skew 5.8 to 13.4 ps, spread 10.9 to 30.5 ps
``report-clocks``  fail    ``core_clk`` insertion 363.4 ps and skew 82.7 ps
                           at SS (350 and 80), 270.2 and 68.2 ps at FF,
                           ``cfg_clk`` 335.4 ps; pending after three attempts
``report-cells``   pass    utilization 51.79% of the L (52 +- 2), SLVT 7.31%
``scan-test``      pass    16 chains flushed through the final netlist
``xstate-test``    pass
``check-views``    fail    13 items pass; port slacks fail on the AXI4-Lite
                           outputs and ``scan_out[11]`` (the known model
                           pessimism), on 3 ``timebase`` bits (-15.2 ps
                           setup, +13.8 ps hold) and on ``s_axi_araddr[2]``
                           (+10.5 ps setup); pending
=================  ======  ===================================================

The first ``check-views`` in the sign-off stopped in its model sessions,
which run in sta and had no ``utl::info`` for the Liberty reader. Commit
c23e636 gives them one, and the figures above are from ``make check-views``
run again on the same views. ``016-worst-paths.txt`` holds the worst path
of each mode.

Weaknesses
----------

A read of the change from the requirements and the plan alone found no
timing fault in the gate enables, the capture to entry paths, the capture
skew or the clock slew. It found these weaknesses, which stand:

* The capture mean in ``FLW-0802`` is taken before the gates move, while the
  moved gates load the net above every capture flop, so the printed gap is
  an estimate against the old capture arrival. The message also compares
  means, where sign-off judges the earliest port register.
* A leaf buffer that still drives one of the builder's dummy loads after its
  gate moved is kept, and a parent buffer left without loads is not
  removed.
* The entry registers' own mean is about 178 to 185 ps at SS. The lane
  insertion target of 180 ps is read at the capture flops, as
  ``report-lanes`` measures it. Read over every register of a lane clock it
  would be missed.
* In test mode the lane registers still come well after the ``core_clk``
  registers (the worst port register at 440 ps against a mean of 321 ps at
  SS in ``shift``, within sign-off's 500 ps there). The tree stage's test-mode
  balance reads a mean far above its target and adds nothing, without a
  warning, and the wire from the side buffer into the test-mode gate is not
  buffered. The ECO's shift sessions repair the hold that this costs.

Not done
--------

* The slew of the one enable net at FF. Splitting it needs a route after
  the repair, and a full ECO route and sign-off take over two hours here.
* The global route's branch for an incremental route that ends on
  congestion has not run, since the run that needed it came before it.
* The balance buffer swaps stood in no run: the final plan needed none, and
  in the probe on the ECO's database they were undone.
* ``doc/integration.rst`` gave run 016's outline and IR drop, while its pin
  tables, reference registers and scan lengths were still run 012's. They
  were measured from this run's views afterwards.
* Release 1.0, which waits for a signed-off database.
