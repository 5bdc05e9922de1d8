Layout reports
==============

The layout reports measure the targets of the specification that the
sign-off command does not measure itself: the capture timing of each lane,
the insertion and skew of the clock trees, and the share of SLVT cells with
the utilization over the L. Static IR drop is judged by the sign-off
command's ``ir`` check at SS, with the workload's activity and the feed
points below. Each report is
an OpenROAD script in ``scripts/reports/`` that reads one database at one
corner, prints its figures and judges each target. The make targets are in
``scripts/reports.mk``.

Running the reports
-------------------

By default every report reads the final database
``build/flow/results/asap7/llrt/base/6_final.odb``, its SPEF and the
functional constraints ``constraints/llrt_func.sdc``:

.. code-block:: sh

   make report-lanes      # lane capture, at SS and at FF
   make report-clocks     # core_clk and cfg_clk trees, at SS and at FF
   make report-cells      # SLVT share and utilization
   make reports           # all three

Each corner runs in an OpenROAD session of its own (two threads), with the
slow Liberty set of the flow's configuration for SS (0.63 V, 100 C) and the
fast set for FF (0.77 V), together with the SRAM views. The constraints are
read as sign-off reads them (``SIGNOFF_MODE=func``, so ``scan_en`` is held
low) with every clock propagated, and their 5% OCV derates apply. Each run
writes its log to ``build/reports/NAME.log``.

You can point a report at another database with these variables:

======================  ===================================================
variable                meaning
======================  ===================================================
``REPORT_RESULTS``      a results folder, whose ``6_final`` database and
                        SPEF are the defaults of the next three
``REPORT_DB``           the database
``REPORT_SPEF_SLOW``    parasitics for SS, empty to estimate from placement
``REPORT_SPEF_FAST``    parasitics for FF, empty to estimate from placement
``REPORT_SDC``          the constraints
======================  ===================================================

ASAP7 has one set of extraction rules, so by default one SPEF serves both
corners. Before routing there is no SPEF, so give empty SPEF variables, and
the report estimates parasitics from placement (clock wires as M5, as in the
flow's tree builder) and says so in its log:

.. code-block:: sh

   make report-clocks REPORT_DB=build/flow/results/asap7/llrt/base/4_cts.odb \
     REPORT_SPEF_SLOW= REPORT_SPEF_FAST=

A report prints its figures as ``FIGURE name value unit``, then one ``PASS``
or ``FAIL`` line for each target, and exits with a nonzero status when a
target is missed or anything that it needs is missing. A missing database,
SPEF or Liberty file, a clock that is not found, a lane whose capture flops
do not match its pins, or a clock whose tree is not built each fail the
run, and so does any target that could not be measured because of them.
The names of the lane and clock figures end in the corner (``_ss``,
``_ff``).

A target can be tightened for a run, for example
``REPORT_LANE_SKEW_PS=20``. A value looser than the specification's fails
the run.

Lane capture
------------

``report-lanes`` finds the capture flops of each lane as the registers of
``g_lane[N].u_capture``, with lanes ``a0``, ``a1``, ``b0`` and ``b1`` as
``N`` = 0 to 3 (the order of the lane clock bus in ``rtl/llrt.sv``). Each
lane must have exactly 272 of them (``REPORT_LANE_FLOPS``), each clocked by
its own lane clock alone and with a D pin fed by exactly one pin of its own
``lane_*_data`` or ``lane_*_ctrl`` bus, no two flops by the same pin.

For each flop the report takes the late arrival of the lane clock at the
clock pin, counted from the clock port, and the data delay on the worst
setup path, which is the arrival at the D pin minus the input delay. The
window of a bit is its data delay minus its clock arrival. When a lane has
fewer flops than it should, the report still prints the figures over the
flops that it found, and fails the lane's targets with those values.

==============================  ===========================================  ===========
figure                          meaning                                      target
==============================  ===========================================  ===========
``lane_L_insertion_C``          latest clock arrival over the 272 flops      at most 180 ps
``lane_L_skew_C``               latest minus earliest clock arrival          at most 25 ps
``lane_L_spread_C``             largest minus smallest window                at most 150 ps
``lane_L_window_min_C``         smallest window                              none
``lane_L_window_max_C``         largest window                               none
``lane_L_untreed_C``            flops not clocked by a tree buffer           none at all
``lane_L_leaf_fanout_C``        most sinks on one net that clocks the flops  none
==============================  ===========================================  ===========

Clock trees
-----------

``report-clocks`` sorts the clock pins of every register by the clock that
reaches them and takes the late arrival of each pin's active edge from the
``core_clk`` port. ``cfg_clk`` is generated on the block from ``core_clk``,
so its arrivals count from the same port. The divider that generates
``cfg_clk`` is a source of that clock rather than a sink of the tree, so it
is left out of the skew and the insertion, and its arrival is printed. A
register pin that sees ``core_clk`` or ``cfg_clk`` together with another
clock fails the run, because its arrival cannot be assigned. The SRAM clock
pins (``clk``, ``rclk`` and ``wclk``, 20 in all) must each be reached by
``core_clk`` alone, and they count in the skew and the insertion like the
registers. The log names the earliest and the latest ``core_clk`` register.

=========================================  ==========================================  ===========
figure                                     meaning                                     target
=========================================  ==========================================  ===========
``core_clk_skew_C``                        latest minus earliest arrival over every    at most 80 ps
                                           register and SRAM clock pin
``core_clk_insertion_C``                   latest arrival at a register or SRAM        at most 350 ps
``core_clk_register_skew_C``               latest minus earliest register arrival      none
``core_clk_sram_arrival_min_C``, ``_max``  SRAM clock pins, also printed apart         none
``cfg_clk_insertion_C``                    latest arrival at a ``cfg_clk`` register    at most 420 ps
``cfg_clk_out_port_arrival_C``             ``cfg_clk`` at the ``cfg_clk_out`` port     none
``port_registers_G_deviation_C``           largest distance from the mean, see below   none
``CLOCK_untreed_C``                        registers not clocked by a tree buffer      none at all
``CLOCK_leaf_fanout_C``                    most sinks on one net of the clock          none
``sram_clock_pins``                        SRAM clock pins, each on ``core_clk``       all 20
=========================================  ==========================================  ===========

The port registers are those that start or end a path to a port whose
budget counts from ``core_clk`` (group ``core_clk``) or from
``cfg_clk_out`` (group ``cfg_clk``, the AXI4-Lite registers). Sign-off holds
their clock arrivals within 5% of the period or 30 ps of their mean on
ASAP7. The report prints the mean, the largest deviation from it and that
bar for reference, and judges none of them.

A tree is built when every sink of the clock sits on a net that a buffer of
the tree builder drives. OpenROAD marks the cells that it adds for timing
with source type ``TIMING``, and before the tree the sinks hang on the
clock's own muxes and gates, so a report on the placed database fails this
check (``lane_L_tree``, ``CLOCK_tree``). Set ``REPORT_ALLOW_IDEAL_TREE=1``
to measure such a database anyway, and the check becomes a note. Note that
the insertion of a clock without its tree is then far above any target.

Cells and utilization
---------------------

``report-cells`` reads the database alone. The standard cells are all
instances except macros, taps (``TAPCELL``), and fill, decap, antenna and
end cap cells (class ``CORE SPACER``, ``CORE ANTENNACELL`` or ``ENDCAP``).

===========================  ==============================================================  ===========
figure                       meaning                                                         target
===========================  ==============================================================  ===========
``slvt_share``               cells whose master name ends in ``_SL``, over standard cells     at most 35%
``utilization``              standard cells, taps and macros over the area of the L          52% +- 2
``standard_cell_area``       area of the standard cells                                      none
``macro_area``               area of the 18 SRAMs                                            none
``core_area``                area of the core polygon (the L)                                none
===========================  ==============================================================  ===========

The area of the L is read from the database's core polygon, never from its
bounding box. A polygon with fewer than six corners, one as large as its
box, or rows that cover more than it, fails the run. The utilization target
is the band that the specification's size section states for the final
database, 50% to 54%, so run the report on ``6_final.odb`` (the default).
On run 012's final database it fails:

.. code-block:: text

   cells: utilization 56.07 % over the L, against the specification's 52 % (+4.07 points)
   FAIL utilization 56.07 % (52.0 +- 2.0 %)

Hold classes
------------

``make report-hold-classes`` reads the databases of the ECO's two hold
sessions (``5_4_eco_clock.odb`` for ``func``, ``5_4_eco_hold.odb`` for
``shift``) with the routed parasitics that they read, at FF, and sorts every
endpoint under the ECO's 10 ps margin into classes: SRAM inputs, scan ``SI``
by chain, scan enable, lane capture, lane FIFO writes, port registers,
crossings, register to register and output ports. For each class it prints
the count, the worst and median slack, the skew (capture clock latency less
launch clock latency), the share of endpoints launched from another clock
leaf net, and the hold buffers that the session put on those paths, read
from the database that the session wrote. ``REPORT_HOLD_RESULTS`` points it
at another run. It judges no target, so it runs outside ``make signoff``.
``make report-hold-classes-broken`` gives it a missing SPEF, which it must
fail on.

Feed points for sign-off
------------------------

The block is fed where the chip's M8 straps cross its own M7 supply straps.
The chip's grid is taken as a VDD and a VSS strap every 21.6 um in y, the
first VDD strap 10.8 um above the core's bottom edge and each VSS strap
2.0 um above its VDD strap (``REPORT_M8_PITCH``, ``REPORT_M8_OFFSET`` and
``REPORT_M8_VSS_OFFSET``). The M7 straps of each net are found in the
database, and each crossing gives one feed point on the strap's centre line.

``make power-sources`` writes these points as the ``[power]`` sources of
sign-off to ``signoff/llrt.power.toml``, which names the script and the
database that it came from and is included by ``signoff/llrt.toml``. Run it
again when the grid or the outline changes, and commit the file with the
change. The current file was written at commit 20e3605 from run 013's
placement of the 363.96 x 256.23 um outline (338 points on each rail).

``make power-sources-check`` copies ``signoff/llrt.toml`` to
``build/reports/signoff/`` with the feed point file that
``REPORT_POWER_TOML`` names in place of ``signoff/llrt.power.toml``, checks
that the copy includes it and runs ``signoff validate`` on the copy.

Seeing the reports fail
-----------------------

Each report has a make target that runs it at SS on a bad input and passes
only if the report fails with the expected line:

==========================  =========================================  ==========================
target                      bad input                                  expected line
==========================  =========================================  ==========================
``report-lanes-broken``     273 capture flops expected a lane          ``FAIL lane_a0_flops``
``report-clocks-broken``    ``core_clk`` skew tightened to 1 ps        ``FAIL core_clk_skew_ss``
``report-cells-broken``     SLVT share tightened to 0.1%               ``FAIL slvt_share``
==========================  =========================================  ==========================

``make reports-broken`` runs all three. A report on the placed database
(``build/flow/llrt_placed.odb``, with empty SPEF variables) shows the
failure of a database without clock trees.

Limitations
-----------

The SRAM views are typical only, so every figure that rests on them is an
estimate. Without a SPEF the wire delays are estimates from placement.
The chip's M8 grid behind the feed points is an assumption until the
chip's floorplan gives it.
