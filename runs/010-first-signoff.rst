First sign-off run
==================

``make signoff RECORD=1`` on the final database and GDS of
:doc:`008-pins-on-tracks` (flow of commit e08f789, final step and hand-off
rules of 4846f36, the command line of e2b3dd2), with the ECO stage off
(``LLRT_ECO=0``), so the routed database went to sign-off without repair
after routing. The stages before the hand-off were resumed from their
content stamps in the existing build folder, not rebuilt from a fresh
clone. The own checks ran beside the command.

Verdict
-------

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv,
         structure, crossings, placement, macros, grid, routing, power, ir,
         drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals
   OPEN  rtl, slack, clocks, electrical
   SIGNOFF OPEN llrt (not signed off): 24 passed; open: rtl, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=-0.045361 hold_slack_ns=-0.59276
   power_mw=207.8 wire_length_um=7.8491e+05 cell_area_um2=15879

The first run gave ``SIGNOFF FAIL``, because ``signoff/pending`` did not yet
name its misses. With the rows written, the second run (33 min at eight
threads) gave ``OPEN`` and ``make signoff`` exited 0. Its figures are in
``runs/signoff.csv``. The DRC deck ran on 180 of the die's 900 windows, as
the command samples them, and left out 66,773 markers of 17 rules that stock
blocks break too.

Timing
------

The worst setup path in ``func`` is inside the retry tracker, from the
queue read pointer to a lane's valid bit, with a 68-load net on a BUFx5:

.. code-block:: text

   0.4247 ^ dir_b_tracker.queue_read_q[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   0.5094 v dir_b_tracker.queue_read_q[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   0.6093 v place13519/Y (BUFx5_ASAP7_75t_L)            68 loads, 53.2 fF
   0.7275 v _100901_/Y (AO21x1_ASAP7_75t_SL)
   ...                                                   17 more stages
   1.3261 v dir_b_tracker.lane_valid[32]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
   1.2808   data required time
  -0.0454   slack (VIOLATED)

The flow's last estimate, after the clock tree's repair, was -6.2 ps. The
38 ps between them are the routed parasitics, which no repair has seen.

``func`` hold misses are the scan inputs, which the clock tree's repair
left at -36.6 ps in the flow's view, and ``shift`` hold and removal misses
come from the lane and ``cfg_clk`` trees. In ``shift`` the lane flops are
clocked through their clock muxes from a ``core_clk`` branch that the
tree builder delayed by a chain of 19 BUFx24 cells to balance it, and the
lane reset synchronizers then see their clock 985 ps after the edge, while
the reset pins' budget counts from the reference register of the mean
``core_clk`` arrival, clocked at 395 ps (removal -564.5 ps):

.. code-block:: text

   0.6920 ^ delaybuf_27_core_clk/Y (BUFx24_ASAP7_75t_SL)
   0.7133 ^ delaybuf_28_core_clk/Y (BUFx24_ASAP7_75t_SL)
   0.7485 ^ _139724_/Y (AND2x2_ASAP7_75t_R)
   0.7799 ^ clkbuf_0__036873_/Y (BUFx24_ASAP7_75t_SL)
   0.8633 ^ _139734_/Y (AO21x2_ASAP7_75t_SL)

The flow never timed these paths: its constraints hold ``test_mode`` at 0,
so the muxes pass the lane clocks and ``cfg_clk``. The same case analysis
left the ``test_mode`` net itself unrepaired, which is the slew miss of
``electrical`` (46 mux and bypass inputs, up to 1,046 ps against 320 ps).

Own checks
----------

==================  ======  ============================================================
check               result  figures
==================  ======  ============================================================
``report-lanes``    pass    insertion 159.3 to 167.2 ps, skew 5.8 to 8.8 ps, spread 13.7
                            to 43.2 ps at SS; 102.1 to 106.4, 5.4 to 7.6, 7.2 to 18.7 ps
                            at FF
``report-clocks``   miss    ``core_clk`` skew 72.2 ps (pass), insertion 455.8 ps;
                            ``cfg_clk`` insertion 508.1 ps; both pass at FF (327.5 and
                            327.7 ps); port register deviation 27.5 ps SS, 28.9 ps FF
``report-cells``    pass    99,298 standard cells of 15,879.0 um2, SLVT 5.27%, taps
                            292.3 um2, macros 23,033.5 um2, utilization over the L 54.94%
``report-ir``       miss    VDD 4.25%, VSS 4.45% at SS and OpenSTA's default activity
``scan-test``       pass    all 16 chains of ``6_final.v``
``xstate-test``     pass    no control output unknown after reset
==================  ======  ============================================================

The command's own ``ir`` check passes (VDD 2.43%, VSS 1.76%), because it
judges the typical corner at 0.7 V with the bench workload's 207.8 mW,
where the specification states its targets at SS. The own report at SS
uses the default activity, which gives 243.4 mW. The next run should give
the command ``power.corner`` at SS and the own report the workload's
activity, so that both judge the same case.

Fixes for the next pass
-----------------------

* Leave ``test_mode`` free in the flow's constraints, as ``scan_en`` is, so
  that repair sees the shift paths and the ``test_mode`` net.
* Hold the reset pins inactive in the shift constraints, with the reason,
  since the tester holds them during shift.
* Buffer the scan ports after the chains are stitched.
* Synthesize with ``read_slang --no-implicit-memories`` (now in
  ``flow/config.mk``, so the next ``make signoff`` rebuilds from synthesis;
  CI on that commit passed 7 of 7 in 20 min). A trial synthesis
  of the frozen RTL with it passed ``rtl`` 7 of 7 (73,907 compare points,
  349 of them on random cycles), where run 008's netlist failed on the
  register file's amount arrays.
* Get the ECO's detailed route to keep the unchanged wiring
  (:doc:`008-pins-on-tracks`), or destroy every wire and route again.
* A ``core_clk`` trunk of the flow's own for the insertion target
  (:doc:`009-clock-gate-split`).
