Slew split and sign-off
=======================

Run 017 rebuilds the block from run 016's routed database, from the ECO's
repair onwards, with one change: the ``func`` hold session at FF splits the
nets whose loads see too much slew before it repairs hold. Every stage ran
at eight threads in its own checkout and build folder, and ``make signoff
RECORD=1`` gave ``SIGNOFF PASS``. The stage inputs are those of commit
9290a06, and sign-off ran at commit da1dff0, which changes only documents.

Cause
-----

Run 016 failed sign-off's ``electrical`` check on 19 AND3 inputs at FF, at
up to 337.5 ps of slew against the Liberty limit of 320 ps. All of them
hang on one enable net in dir_a's aligner queue, which a BUFx24 drives to
103 loads. The ECO's ``repair_design`` at FF found the net and inserted
nothing:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The session holds the routed parasitics from the extraction, and the
repair reads every net that it edits on estimates, which left this net
within the limit.

Fix
---

``flow/eco.tcl`` now lists the nets with a load over 290 ps of slew at FF
(30 ps below the limit for the ECO's fresh route), cuts each net's loads
by position into groups of at most 32, and moves each group to a BUFx12f
of the driver's threshold at the group's middle. The original driver feeds
the new buffers. The session found four nets, among them the ``test_mode``
port net, which the recheck session repairs later in any case:

.. code-block:: text

   [INFO FLW-0816] 4 nets have loads over 290 ps of slew, the worst at 690.7 ps.
   [INFO FLW-0815] Net test_mode_buffered: 8 loads of port_buffer_test_mode split over 2 BUFx12f_ASAP7_75t_L buffers.
   [INFO FLW-0815] Net net13683: 96 loads of place13685 split over 3 BUFx12f_ASAP7_75t_L buffers.
   [INFO FLW-0815] Net net13642: 67 loads of place13644 split over 3 BUFx12f_ASAP7_75t_SL buffers.
   [INFO FLW-0815] Net net10585: 103 loads of place10587 split over 4 BUFx12f_ASAP7_75t_L buffers.

At SS the worst setup slack at the enable net's loads was +33.8 ps in run
016's final database, so the added stage had room. The split was tried on
run 016's ECO database first, where the session legalized the 12 buffers
and 1,919 hold buffers with a largest move of 16.5 um.

Flow
----

The ECO's sessions, at SS unless noted:

==============================  ===========  ==========  ============
session                         before       after       buffers
==============================  ===========  ==========  ============
setup, ``func``                 -17.0 ps     -17.0 ps    none
clock slew, ``func`` at TT      -46.3 ps     +0.1 ps     split nets
hold, ``func`` at FF            -15.2 ps     +10.0 ps    1,919 and 12
hold, ``shift`` at FF           -13.7 ps     +10.0 ps    33
hold, ``shift`` at SS           -3.7 ps      +10.0 ps    381
recheck, ``func``               -17.0 ps     -17.0 ps    none
==============================  ===========  ==========  ============

The ECO's route of every net ended clean after seven iterations (29,600,
3,443, 1,743, 47, 1, 1 and 0 violations) in 74 minutes, at a peak of
35.4 GB. On the routed database's own extraction the threshold swaps took
setup from -15.3 ps to +1.8 ps with 42 swaps, and hold from the swapped
cells stayed at 8.1 ps or more at FF:

.. code-block:: text

   [INFO DRT-0267] cpu time = 09:04:47, elapsed time = 01:13:55, memory = 32080.52 (MB), peak = 35436.46 (MB)
   [INFO FLW-0980] Threshold-swap ECO: worst setup slack -15.3 ps at the slow corner before.
   [INFO FLW-0984] Threshold-swap ECO: 42 swaps found, worst setup slack 1.8 ps at the slow corner after.
   [INFO FLW-0969] Threshold-swap ECO: hold from the swapped cells is at least 8.1 ps at the fast corner.

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 449 s
   PASS  slack        48 of 48 items passed, 459 s
   PASS  clocks       25 of 25 items passed, 2589 s
   SIGNOFF PASS llrt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ====================  ====================
figure                                 run 016               run 017
=====================================  ====================  ====================
worst slew at FF                       337.5 ps (19 over)    278.4 ps
setup, ``func`` at SS                  +1.5 ps               +1.8 ps
hold, ``func`` at SS and FF            +7.3 and +3.8 ps      +8.0 and +7.1 ps
output hold, ``shift`` at FF           +12.7 ps              +12.2 ps
``core_clk`` port skew at SS           35.3 ps               36.9 ps (47.06)
lane port skew, worst                  39.6 ps               39.5 ps (64)
IR drop at SS, VDD and VSS             1.76% and 1.96%       1.76% and 1.96%
power on the workload                  204.5 mW              204.5 mW
cell area                              16,501 um2            16,504 um2
verdict                                FAIL, 27 passed       PASS, 28 passed
=====================================  ====================  ====================

The worst path of each mode is in ``017-worst-paths.txt``. The setup path
is on the same tracker sequence update as in run 016, from
``dir_b_tracker.hop_vl_q[0]``. The worst slew is now 278.4 ps at FF, on
``_097513_/A1``.

Own checks on the final database
--------------------------------

Their lines are in ``017-own-checks.txt``, the per-lane report at SS and
FF among them.

``report-lanes``, ``report-cells`` (51.79% over the L, 7.27% SLVT),
``scan-test`` (every chain flushes, lengths 1,645 for chains 0 to 9,
1,636, 38 and 1,334) and ``xstate-test`` pass. Two stay on the pending
list:

* ``report-clocks``: ``core_clk`` at SS has 365.6 ps of insertion and
  85.5 ps of skew against 350 and 80 ps (FF 271.8 and 69.6 ps pass), after
  three attempts.
* ``check-views``: 13 items pass. The port slacks fail on the AXI4-Lite
  outputs and ``scan_out[11]`` (a model has no pin that carries
  ``cfg_clk``), on ``timebase[25]``, ``[26]`` and ``[44]`` by up to
  -15.1 ps of setup and +13.7 ps of hold, and on ``s_axi_araddr[2]`` by
  +10.5 ps of setup. The three ``timebase`` bits are three of the four
  inputs with the most wire between the pin and its input buffer (22.6 to
  26.9 fF of pin capacitance). A session on run 016's final database at SS
  in ``shift`` showed ``timebase[25]`` entering its port at 115.9 ps of
  slew over 26.0 fF. The model's margins are measured without a driving
  cell, so they already hold that wire's delay, and the parent's driver adds
  it again. The cause for ``s_axi_araddr[2]`` has not been found.
  :doc:`017-calibrated-views` later found both causes, rewrote the models
  of this database with the drivers and passes the check.

Not done
--------

* Sign-off ran on a build folder that held run 016's stages up to the
  detailed route, which the content stamps left standing because their
  inputs had not changed. No rebuild from an empty build folder was made in
  this run.
* The split has no check of its own in the flow. The result is seen only at
  sign-off, whose ``electrical`` check passed.
* The ``shift`` lane registers, the FLW-0802 message and the balance buffer
  swaps stand as listed in run 016's record.
