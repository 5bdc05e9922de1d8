Test-mode clocks and a working ECO
==================================

``make signoff RECORD=1`` from synthesis at commit 24eeea8 (flow changes
of 504f8c2, ECO stage of 24eeea8), in a build folder that started empty.
It follows the fixes listed in :doc:`010-first-signoff`.

Changes
-------

Synthesis reads unpacked arrays as registers (``read_slang
--no-implicit-memories``), so the register file's counter arrays keep the
RTL's element names.

``flow/scan.tcl`` gives ``scan_in``, ``scan_out`` and ``test_mode`` a port
buffer once the chains are stitched. ``buffer_ports`` had run before the
scan ports had loads and passes over ``test_mode``, which the functional
constraints hold by case analysis. The same case analysis made
``repair_design`` pass over the ``test_mode`` net and its inverted copy,
which reached 1,064 ps of slew at placement in run 008. The script now
frees the pin, runs ``repair_design`` and holds it again:

.. code-block:: text

   [INFO FLW-0914] Buffered 33 scan and test ports.

``flow/clock_repair.tcl`` rebuilds the test-mode branch of ``core_clk``.
The tree builder had hung the gate that passes ``core_clk`` to the five
clock muxes on a leaf of the register tree and balanced it with 19 delay
buffers, so that shift-mode lane and ``cfg_clk`` registers were clocked
at about 985 ps. The script takes the chain out, feeds the gate from the
upper net whose arrival brings the latest mux's registers nearest the
target (20 ps before the mean ``core_clk`` register) without passing it,
and would delay each mux's test input up to that target:

.. code-block:: text

   [INFO FLW-0935] Took out a chain of 19 delay buffers ahead of clknet_leaf_6_core_clk.
   [INFO FLW-0943] Test-mode gate _139615_: input at 299.3 ps, latest mux registers 631.8 ps, target 401.6 ps.
   [INFO FLW-0944] Test-mode gate _139615_ feeds from net16128, -50.0 ps early by estimate.
   [INFO FLW-0938] _139616_: test-mode registers' mean 467.3 ps, target 401.6 ps.
   [INFO FLW-0938] _139628_: test-mode registers' mean 419.7 ps, target 401.6 ps.

The five muxes' registers now arrive at 419.7 to 467.3 ps in test mode,
against the ``core_clk`` mean of 421.6 ps, all in the placement estimate.
No net arrives early enough to bring the latest lane within the target,
because the gate, two buffers and the mux come before the 160 ps lane
tree. No delay buffer was needed.

The same script splits every SRAM and divider clock feed longer than
50 um with evenly spaced buffers (24 buffers in this run), since the
divider's clock pin had 161.6 ps of slew at TT in run 008 against the 60 ps
limit. The SRAM feed choice counts those buffers.

``constraints/llrt_shift.sdc`` holds the reset pins high by case
analysis, as the tester does while it shifts. The repair after the tree
keeps 30 ps of setup margin (``flow/route.mk``), because the routed
parasitics had taken 38 ps more than that repair's estimate in run 008.

Clock tree and route
--------------------

The repair after the tree ended at +12.4 ps setup in its own estimate
(run 008: -6.2 ps) and placed 9,853 hold buffers, leaving -23.1 ps on scan
inputs (run 008: 8,455 buffers, -36.6 ps). The global route had no
overflow (976,029 um). The detailed route ended with no violation after
six iterations, 797,350 um on M2 to M7, in 73 minutes at eight threads and
36.5 GB.

``make report-clocks`` on the clock tree database, with placement
parasitics (clock wires as M5), gave ``core_clk`` skew 86.5 ps and
insertion 480.8 ps, ``cfg_clk`` insertion 563.1 ps, and a port register
deviation of 39.8 ps at SS. The split divider feed adds about 40 ps to
``cfg_clk``'s insertion.

ECO
---

Three attempts in run 008 to route an ECO incrementally laid a new copy of
every wire. A trial on run 008's routed database without extraction or
fill removal in the session showed why: after ``global_route
-start_incremental`` and ``-end_incremental`` in a fresh session, 104,543
nets had guides, the detailed router began a full route of all of them,
and its memory passed 22 GB at 10% of the first iteration, where it was
stopped. Setup repair stopped twice on the same trial, on a crash in the
global router's net update without ``-start_incremental`` and on
``RSZ-0074`` with it, because its buffering builds trees from global routes
that the session does not hold. On run 008's database the final ECO took
setup from -45.4 to -17.6 ps (744 cells resized) and func hold from -35.6 to
+5.0 ps (2,278 buffers), both on the old parasitics.

The ECO stage is therefore four sessions and a fresh route:

#. ``flow/eco_extract.tcl``: the routed parasitics, in a session of their own.
#. ``flow/eco.tcl`` in ``func`` at the slow corner: setup by threshold
   swaps and sizing only, with 10 ps of margin.
#. ``flow/eco.tcl`` in ``func`` at the fast corner: hold with 5 ps of
   margin, bounded to 10% more cells.
#. ``flow/eco.tcl`` in ``shift`` at the fast corner, with ``scan_en`` held
   high as sign-off times it: hold.
#. ``flow/eco_route.tcl``: global route, every signal wire destroyed, a
   full detailed route, fill.

In this run, on the extracted parasitics of the routed database:

=======================  =========  ==========  ===========================
session                  before     after       repair
=======================  =========  ==========  ===========================
setup, func, SS          -25.4 ps   +5.7 ps     160 cells resized
hold, func, FF           -73.0 ps   +5.0 ps     1,473 buffers (+0.3%)
hold, shift, FF          -33.6 ps   +5.0 ps     2,295 buffers (+0.4%)
=======================  =========  ==========  ===========================

Each "after" is on the old parasitics, with the new cells' nets
unextracted.

The ECO's route routed the 10,232 nets that had no guide globally
(55,821 um), destroyed the wires of all 98,117 routed signal nets and
routed every net again in detail: no violation after six iterations, in
about 80 minutes at eight threads.

Sign-off
--------

``make signoff RECORD=1`` (command exit 1, own checks exit 0):

.. code-block:: text

   SIGNOFF FAIL llrt (not signed off): 22 passed; failed: rtl, crossings,
   routing, slack, electrical; open: clocks
   figures: ... cell_area_um2=16335 wire_length_um=8.0122e+05 power_mw=209.28
   setup_slack_ns=-0.037407 hold_slack_ns=-0.000587

``rtl`` failed only because its pending row now matched nothing: the
check itself passes since synthesis keeps the array names. The removal
and ``port_buffers`` rows matched nothing for the same reason. The
``crossings`` entry for the reset pins in ``shift`` matched nothing once
the shift constraints hold the pins by case analysis. Those rows and that
entry were taken out and the new misses were listed. A second ``signoff
run`` on the same database had, when this record was written, given PASS
for ``crossings`` and ``rtl`` and OPEN for ``slack``, ``electrical`` and
``routing``, with 19 checks passing; its ``drc``, ``mutants``, ``clocks``
and constraint checks had not finished, so its verdict is not known, and
``runs/signoff.csv`` holds the first run.

=====================  =====================  ================================
check                  run 008 (runs/010)     run 011
=====================  =====================  ================================
setup, func, SS        -45.4 ps, 790 ends     -37.4 ps, 7 ends (``trc_a_ready``
                                              to a clock gate's enable)
hold, func             -43.5 ps SS, -34.5 FF  -0.6 ps FF, 1 end (``timebase[1]``)
hold, shift            -592.8 ps SS           -0.05 ps FF, 1 end (``timebase[1]``)
removal, shift         -564.5 ps SS           pass
data slew              46 pins, 1,046 ps      25 pins, 808 ps (``test_mode``
                                              port buffer)
clock slew, TT         9 pins, 161.6 ps       35 pins, 75.3 ps (register leaves)
scan port buffers      5 ports without        pass
``rtl``                fail                   pass
routing markers        0                      1 (Corner_Spacing on M3)
=====================  =====================  ================================

The own checks on the final database:

==================  ======  ============================================================
check               result  figures
==================  ======  ============================================================
``report-lanes``    pass    insertion 157.7 to 171.1 ps, skew 8.1 to 10.1 ps, spread 40.5
                            to 61.2 ps at SS; 101.7 to 108.7, 6.3 to 8.2, 17.6 to 29.9 ps
                            at FF
``report-clocks``   miss    ``core_clk`` skew 77.7 ps (pass), insertion 431.0 ps;
                            ``cfg_clk`` insertion 512.3 ps; port register deviation
                            34.5 ps SS
``report-cells``    pass    105,187 standard cells of 16,335.4 um2, SLVT 5.37%, taps
                            292.3 um2, macros 23,033.5 um2, utilization over the L 55.58%
``report-ir``       miss    VDD 4.40%, VSS 4.90% at SS and OpenSTA's default activity
``scan-test``       pass    all 16 chains of ``6_final.v``
``xstate-test``     pass    no control output unknown after reset
==================  ======  ============================================================

Still open
----------

* The setup miss is a port path from ``trc_a_ready`` into a clock gate's
  enable. The ECO's setup repair can only swap and size; buffering there
  needs the global routes that the session does not hold.
* The ``timebase[1]`` hold misses by under 1 ps after the fresh route.
  A second hold pass on the rerouted parasitics, or more margin, would
  close it.
* The ``test_mode`` port buffer still drives its gates across the die.
  ``repair_design`` with the pin freed did not buffer the net, and why was
  not found.
* Sign-off's checker found one corner spacing marker that the router did
  not report.
* ``core_clk`` and ``cfg_clk`` insertion need a trunk of the flow's own.
* Hold repair in ``func`` added 1,473 buffers and in ``shift`` 2,295, on
  top of 9,853 after the tree.
