Integration guide
=================

``llrt`` is handed to the chip as one hardened block on ASAP7: an L-shaped
macro around the capture PHY, with its own clock trees, scan chains and
power grid, and no metal above M7. This guide gives you what you need to
place, route, time, power and test it. The ports and registers are in
:doc:`interface`, the behaviour in :doc:`spec`, and the derivation of the
floorplan in :doc:`floorplan`.

Every figure below names the run that it comes from. The views of release
1.0 come from run 017 (:doc:`../runs/017-slew-split`), the signed-off run,
at the outline of 363.96 x 256.23 um. Its LEF and lane pin order are the
same, line for line, as run 016's, whose figures are given for the pins.
Figures that name run 012 were taken at that run's smaller outline, in
sessions that have not been run again since.


Views
-----

``make handoff`` writes every view into ``build/handoff`` from the final
database in ``build/flow/results/asap7/llrt/base``. Each file is a make
target of its own and is rebuilt when the final database changes, so you
can also ask for one, for example ``make build/handoff/llrt.lef``. To write
the views of a saved run, set ``HANDOFF_RESULTS`` to its results folder and
``HANDOFF`` to another output folder. The sessions' scratch files (the
tool's own model, the constraints without drivers) go to ``HANDOFF_WORK``,
by default ``HANDOFF`` with ``_work`` appended, and ``HANDOFF_THREADS`` sets
each session's threads.

============================  ===============================  =====================================================
view                          file in ``build/handoff``        how it is made
============================  ===============================  =====================================================
layout                        ``llrt.gds``                     copy of the flow's ``6_final.gds``
abstract                      ``llrt.lef``                     ``write_abstract_lef``, with its obstructions
                                                               written again over the L on M1 to M7
netlist                       ``llrt.v``                       copy of ``6_final.v``
parasitics                    ``llrt.spef``                    copy of ``6_final.spef``
constraints, one per mode     ``llrt_func.sdc``,               ``write_sdc`` of ``constraints/llrt_MODE.sdc`` as
                              ``llrt_shift.sdc``               read on the final database with the trees built
timing model, one per mode    ``llrt_MODE_CORNER.lib``,        ports and clock tree arcs from
and corner                    ``MODE`` func or shift,          ``write_timing_model``, every other arc from the
                              ``CORNER`` slow or fast          derated timing of the final database, one corner
                                                               a session, with the mode's constraints without
                                                               ``set_driving_cell``
lane pin order                ``llrt_lane_pins.csv``           the final database's lane pins, by edge and
                                                               position
============================  ===============================  =====================================================

The modes are ``func`` (normal operation) and ``shift`` (scan shift at
100 MHz). The slow corner is SS at 0.63 V and 100 C, the fast corner FF at
0.77 V. ``make check-views`` holds the views against each other and against
flat timing of the final database (see `Checking the views`_). Check them
before you use a new set.

The timing models were characterised without driving cells, because
``write_timing_model`` would count the clock port's driver into every arc.
Apply your own drivers and loads at the chip level. The models are made as
follows:

* Each input's setup and hold margins are taken from the block's derated
  timing, with the 5% OCV derate, the SRAMs' 10% and the clock
  reconvergence credit inside them, so that a check against the clock pin
  gives the block's own slack. ``write_timing_model`` alone sets the
  derates aside, and its margins were 10 to 60 ps optimistic in run 012's
  first views.
* Each clock-to-output arc comes twice, a late arc from the max arrival and
  an early one from the min arrival, and its tables give the arrival at the
  pin over your load, from 1.25 to 80 fF. The values are divided by the
  block's derates (1.05 late, 0.95 early), so apply your OCV derate of 5% to
  the block's instance as to any cell. An output pin's capacitance is 0,
  because the tables already hold the block's own net.
  ``write_timing_model`` alone writes one table for early and late. OpenSTA
  keeps only one of two timing groups that differ in their tables alone, so
  the early arc carries ``sdf_cond : "early"``, which has no other use.
* ``cfg_clk_out`` has arcs from ``core_clk``: an edge-triggered arc in
  ``func``, where ``cfg_clk`` is divided on the block, and a combinational
  one in ``shift``. They give its latency in your session.
* The AXI4-Lite ports and ``scan_in[11]`` and ``scan_out[11]`` get their
  ``func`` arcs from ``core_clk``, because the model has no ``cfg_clk`` pin.
  ``write_timing_model`` makes arcs only to clocks defined on ports, so it
  makes none for these ports. Their setup margins are written against
  the ``core_clk`` edge one period before the ``cfg_clk`` edge that
  captures, which is the edge your session takes for a launch on
  ``cfg_clk_out`` or ``cfg_clk``. Launch these inputs on ``cfg_clk_out``
  (``scan_in[11]`` on ``cfg_clk``) alone, and set no multicycle path on
  them.
* The reset pins' setup arcs hold the data delay and the recovery check
  without the clock latency, so that your ``set_max_delay
  -ignore_clock_latency`` gives the block's bound. ``write_timing_model``
  alone subtracts the latency.
* VDD and VSS are ``pg_pin`` groups with a ``voltage_map``.
  ``write_timing_model`` alone gives them as signal inputs.

Two limits remain, both pessimistic. Your session launches the outputs on
``cfg_clk`` (the ``s_axi_*`` outputs and ``scan_out[11]``) on every
``core_clk`` edge, and for setup it takes the launch one ``core_clk`` period
after the ``cfg_clk`` edge, which costs them a period of setup slack. Set
``set_multicycle_path 2 -setup -start`` and ``set_multicycle_path 1 -hold
-start`` from ``core_clk`` to ``cfg_clk_out`` through the AXI4-Lite outputs
(and to the clock of ``scan_out[11]``, if you time it in ``func``) to move
the launch back. The clock reconvergence credit between ``cfg_clk_out`` and
the ``cfg_clk`` registers (50.2 ps at SS in run 012) cannot be put into
their arcs without an early arc above the late one, so the AXI4-Lite
outputs are that much pessimistic for setup and hold.


Outline and keep-outs
---------------------

The block is an L: a rectangle with a notch at its lower left, in which the
capture PHY sits. The LEF can describe only the rectangle (``SIZE``), so the
notch lies inside the macro and you place the PHY there as an overlap of
the block's rectangle. The block has no row, cell, wire or supply shape in
the notch: the flow gives the notch a placement blockage and a routing
obstruction on every routing layer, and the grid stops at the L. The LEF's
obstructions cover the L alone, so the notch is free for the PHY and its
routes to the lane pins on every layer.

===============================  =====================  ======================================
figure                           run 016                from
===============================  =====================  ======================================
bounding box (LEF ``SIZE``)      363.96 x 256.23 um     ``llrt.lef``
notch at the lower left          145.53 x 102.60 um     the final database's die outline
area of the L                    78,326.1 um2           the final database's die outline
===============================  =====================  ======================================

``make view-figures`` prints these from the views as ``lef_width_um``,
``lef_height_um``, ``notch_width_um``, ``notch_height_um`` and
``outline_l_area_um2``.

No block metal lies above M7. The block routes its signals on M2 to M7
(``MAX_ROUTING_LAYER``), and its supply pins are its M7 straps, so M8 and
above are free for your straps and routes across the block. The LEF
obstructs M1 to M7 over the L and no other layer. Used alone,
``write_abstract_lef -bloat_occupied_layers`` obstructs every layer of the
technology over the whole rectangle, M8, M9, Pad and the notch included
(run 012's first LEF), so ``scripts/handoff.tcl`` keeps the tool's pins and
writes the obstructions again from the die outline and
``MAX_ROUTING_LAYER``.


Pins
----

``flow/pins.tcl`` places every pin on an edge of the L, spread evenly in list
order and moved to the nearest routing track of its layer: M5 on the
horizontal edges and M4 on the vertical ones, 0.6 um deep and as wide as the
layer's minimum width (0.024 um). The pins of run 016's LEF lie as follows:

====================  ==========================================  =====  ======  ==================  ==============
edge                  ports, in placed order                      layer  pins    span (run 016)      pitch
====================  ==========================================  =====  ======  ==================  ==============
notch, horizontal     lane a0, then lane a1, from left to right   M5     548     x 2.124 to 143.388  0.240 to
(y 102.60)                                                                                           0.288 um
notch, vertical       lane b0, then lane b1, upwards              M4     548     y 2.076 to 100.524  0.144 to
(x 145.53)                                                                                           0.192 um
top (y 256.23)        ``trc_a_data[0:511]``, 128 bits over each   M5     512     x 1.260 to 188.652  0.336 to
                      of A's four macro pairs                                                        0.384 um
top                   ``trc_a_valid``, ``ready``, ``vl``,         M5     61      x 191.004 to        0.288 to
                      ``sof``, ``eof``, ``bytes``, ``timestamp``                 210.684             0.336 um
top                   the same ports of direction B               M5     61      x 240.060 to        0.288 to
                                                                                 259.740             0.336 um
top                   ``trc_b_data``, bits 0 to 127 and 256 to    M5     512     x 261.996 to        0.144 to
                      383 over B's left column, 128 to 255 and                   354.684             0.192 um
                      384 to 511 over its right column
right (x 363.96)      ``test_mode``, ``scan_en``, ``scan_in``,    M4     190     y 2.172 to 67.740   0.336 to
                      ``scan_out``, the AXI4-Lite ports,                                             0.384 um
                      ``cfg_clk_out``, ``core_rst_n``,
                      ``timebase``, upwards
right                 ``core_clk``                                M4     1       y 169.980
====================  ==========================================  =====  ======  ==================  ==============

The pitch varies along an edge because each pin is moved to its nearest
track, and the gaps between macro pairs and columns are larger.
``core_clk`` is placed apart from the right edge's other pins, on the track
nearest y 170.0 um in the strip beside B's macros (``clock_pin_y`` in
``flow/setup.tcl``).

Lane pin order
~~~~~~~~~~~~~~

Each lane's 274 pins run ``data[0]`` to ``data[127]``, ``ctrl[0]`` to
``ctrl[15]``, the lane clock, the lane reset and ``data[128]`` to
``data[255]``, so the clock pin sits in the middle of the lane's capture
flops. Direction A's lanes lie on the notch's horizontal edge, with the
position along x, and direction B's on its vertical edge, with the position
along y. Positions are the pin centres in run 016's LEF, in um:

====  ===================  ===================  =========  =========  ===================  =============
lane  ``data[0:127]``      ``ctrl[0:15]``       ``lclk``   ``rst_n``  ``data[128:255]``    edge
====  ===================  ===================  =========  =========  ===================  =============
a0    2.124 to 34.908      35.196 to 39.084     39.324     39.564     39.852 to 72.636     horizontal, x
a1    72.876 to 105.708    105.948 to 109.836   110.076    110.364    110.604 to 143.388   horizontal, x
b0    2.076 to 24.924      25.116 to 27.804     27.996     28.188     28.380 to 51.228     vertical, y
b1    51.372 to 74.220     74.412 to 77.100     77.292     77.484     77.676 to 100.524    vertical, y
====  ===================  ===================  =========  =========  ===================  =============

``make handoff`` writes the order for the PHY to
``build/handoff/llrt_lane_pins.csv``, one row for each of the 1,096 lane
pins, sorted by edge and then by position:

===============  ==================================================
column           contents
===============  ==================================================
``lane``         ``a0``, ``a1``, ``b0`` or ``b1``
``signal``       ``data``, ``ctrl``, ``lclk`` (the lane clock) or ``rst_n``
                 (the lane reset)
``bit``          the bit of that bus, empty for ``lclk`` and ``rst_n``
``edge``         ``notch_horizontal`` (A) or ``notch_vertical`` (B)
``position_um``  the pin centre along its edge
``x_um``         the pin centre's x
``y_um``         the pin centre's y
===============  ==================================================

Run 012's first lane pin order held the 1,088 data and control pins only.
The file now holds the lane clocks and resets too.


Clocks
------

=================  ====================  ==========================  ==============================================
clock              pin                   period                      use
=================  ====================  ==========================  ==============================================
``core_clk``       input, right edge     941.2 ps (``func``),        the core's registers, from the chip's clock
                                         10 ns (``shift``)           generator
``cfg_clk``        none, made on the     1,882.4 ps                  the AXI4-Lite slave and its registers
                   block
``cfg_clk_out``    output, right edge    1,882.4 ps (``func``),      ``cfg_clk`` forwarded to the AXI4-Lite master
                                         10 ns (``shift``)
``lclk_a0`` to     inputs, notch edges   1,280 ps                    each lane's capture and FIFO write side
``lclk_b1``
=================  ====================  ==========================  ==============================================

``cfg_clk`` is ``core_clk`` divided by two on the block. It is generated on
the buffer that follows the divider flop (``u_clock_reset.u_cfg_clk_root``)
and is synchronous to ``core_clk``, so paths between the two are timed as
ordinary paths. It rests low while ``core_rst_n`` holds the core in reset,
and restarts without a runt pulse.

Clock your AXI4-Lite master from ``cfg_clk_out``, because every AXI4-Lite
budget counts from the ``cfg_clk_out`` edge at the pin. In run 017 that edge
leaves 352.0 ps after the ``core_clk`` edge at the ``core_clk`` pin at SS and
221.5 ps at FF (``make report-clocks``, late arrivals). In your session,
create ``cfg_clk_out`` as a clock generated from ``core_clk`` on the block's
``cfg_clk_out`` pin, divided by 2 in ``func`` and by 1 in ``shift``. The
models' arcs from ``core_clk`` to ``cfg_clk_out`` then give its latency,
early and late, with your driver on ``core_clk`` added. The lane clocks come
from the PHY and are asynchronous to ``core_clk`` and to each other. In
``shift`` the lane clock muxes and the ``cfg_clk`` mux select ``core_clk``,
so the lane clock pins clock nothing and ``cfg_clk_out`` carries
``core_clk``.

The setup uncertainty is 30 ps on ``core_clk``, ``cfg_clk`` and
``cfg_clk_out`` and 40 ps on the lane clocks, and the hold uncertainty
8 ps on every clock.


Port budgets
------------

Every budget is an external delay that the mode's SDC sets and that
sign-off holds to ``signoff/llrt.limits.toml`` and ``signoff/llrt.toml``. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. A budget that counts
from the mean arrival is taken at the register whose clock arrival is
nearest the mean of all registers of that clock (``at_mean_arrival``), so
the clock tree's insertion cancels out of it.

=============================  ======  ===============================  ============  ============
ports                          mode    counts from                      input max,    output max,
                                                                        min (ps)      min (ps)
=============================  ======  ===============================  ============  ============
``lane_L_data``,               func    ``lclk_L`` rising edge at the    600, 150
``lane_L_ctrl``                        pin
``trc_D_ready``                func    mean ``core_clk`` arrival        470, 0
``trc_D_*`` outputs            func    mean ``core_clk`` arrival                      420, 0
``timebase``                   func    mean ``core_clk`` arrival        500, 0
``scan_in[0:10]``,             func    mean ``core_clk`` arrival        470, 0        420, 0
``scan_out[0:10]``
``scan_in[11]``,               func    mean ``cfg_clk`` arrival         470, 0        420, 0
``scan_out[11]``
``scan_in[12:15]``,            func    mean arrival of the chain's      470, 0        420, 0
``scan_out[12:15]``                    lane clock
``s_axi_*``                    func    ``cfg_clk_out`` edge at the pin  940, 0        940, 0
``core_rst_n``,                func    no clock: at most 941.2 ps from
``lane_L_rst_n``                       the pin to the synchronizers,
                                       no hold check
``scan_in``, ``scan_en``       shift   mean ``core_clk`` arrival        4,000, 0
``scan_out``                   shift   mean ``core_clk`` arrival                      4,000, 0
other data ports               shift   mean ``core_clk`` arrival        4,000, 1,000  4,000, 0
=============================  ======  ===============================  ============  ============

In ``shift`` the reset pins and ``test_mode`` are held at 1, and sign-off
also holds ``scan_en`` at 1. In ``func`` ``test_mode`` is held at 0, and
sign-off also holds ``scan_en`` at 0. What each budget leaves inside the
block is derived in :doc:`constraints`.

To turn a mean-arrival budget into a chip-level arrival, add the reference
register's clock arrival to it. The view check's flat sessions on run 017's
final database name these registers, with the arrival from the clock pin:

============  ======  ===========================================  ===============  ===============
clock         mode    reference register, SS and FF (run 017)      SS late, early   FF late, early
============  ======  ===========================================  ===============  ===============
``core_clk``  func    ``dir_a_aligner.w_data[255]``,               314.6, 270.7 ps  224.8, 194.5 ps
                      ``dir_b_buffer.word_data_q[245]``
``cfg_clk``   func    ``u_regfile.s_axi_rdata[17]``,               333.3, 288.3 ps  209.0, 182.0 ps
                      ``u_regfile.s_axi_rdata[28]``
``lclk_a0``   func    ``g_lane[0].u_fifo.g_entry[1].value[101]``   170.7, 145.3 ps  108.4, 93.3 ps
                      at both corners
``lclk_a1``   func    ``g_lane[1].u_fifo.g_entry[0].value[90]``    166.5, 141.0 ps  106.3, 91.2 ps
                      at both corners
``lclk_b0``   func    ``g_lane[2].u_fifo.g_entry[2].value[135]``   168.7, 142.9 ps  106.9, 91.5 ps
                      at both corners
``lclk_b1``   func    ``g_lane[3].u_fifo.g_entry[1].value[194]``   166.7, 141.4 ps  105.3, 90.3 ps
                      at both corners
``core_clk``  shift   ``dir_b_release.trc_data[509]``,             345.4, 296.3 ps  244.8, 211.7 ps
                      ``dir_b_buffer.word_data_q[445]``
============  ======  ===========================================  ===============  ===============

``make check-views`` prints these as ``FIGURE reference_CLOCK_MODE_CORNER``
lines for every run.


Resets
------

Every reset pin is active low and asserted asynchronously. Hold each pin low
for at least 5.12 ns, four periods of the lane clock, so that every clock,
pipeline and handshake that it clears is cleared.

==================  ==============================================================  ==============
pin                 clears                                                          minimum low
==================  ==============================================================  ==============
``core_rst_n``      the ``core_clk`` and ``cfg_clk`` domains and every lane's       5.12 ns
                    capture and FIFO, both sides
``lane_L_rst_n``    lane L's capture and both sides of its FIFO                     5.12 ns
==================  ==============================================================  ==============

After ``core_rst_n`` rises, the core logic leaves reset four ``core_clk``
cycles later, the ``cfg_clk`` domain six ``core_clk`` cycles later and each
lane four of its own clock cycles later. While a domain is in reset its
ports accept nothing: lane words are not written, ``trc_D_valid`` is low and
the AXI4-Lite readies are low. The AXI4-Lite readies, ``s_axi_bvalid`` and
``s_axi_rvalid`` go low as soon as ``core_rst_n`` falls, before
``cfg_clk_out`` stops, and stay low until the ``cfg_clk`` domain leaves reset,
so no transfer completes across a core reset (:doc:`interface`).

A lane reset alone stops that lane writing its FIFO and empties the FIFO.
Its direction's aligner counts a deskew loss if the lanes were aligned,
closes an open frame as bad and discards the partner lane's words until both
lanes deliver matching tags again. The first frames after the lane leaves
reset can carry timestamps up to seven ``core_clk`` cycles after their
arrival at the pins. The trackers, the buffer and the output keep running,
and the virtual lanes keep their places. A core reset clears everything, the
lanes included: the counters clear, the configuration returns to its reset
values and every virtual lane is lost. The details are in the resets
section of :doc:`spec`.

Hold every reset pin high while the tester shifts, because in test mode the
pins reach the registers' resets directly.


Scan
----

The block has 16 scan chains from ``scan_in[c]`` to ``scan_out[c]``, each
within one functional clock domain. The lengths are those of run 017's final
netlist, traced by the scan shift simulation (:doc:`verification`):

=========  ==============  =============  ===========================
chains     domain          flops a chain  the chain inverts its data
=========  ==============  =============  ===========================
0 to 9     ``core_clk``    1,645          yes
10         ``core_clk``    1,636          no
11         ``cfg_clk``     38             no
12         ``lclk_a0``     1,334          no
13         ``lclk_a1``     1,334          no
14         ``lclk_b0``     1,334          no
15         ``lclk_b1``     1,334          no
=========  ==============  =============  ===========================

To test the block:

#. Set ``test_mode`` to 1 for the whole test session. Each lane clock mux
   and the ``cfg_clk`` mux then select ``core_clk`` and the reset
   synchronizers are bypassed, so one clock runs every flop.
#. Hold ``core_rst_n`` and every ``lane_L_rst_n`` high.
#. Set ``scan_en`` to 1 to shift. It is also the clock gates' test enable.
   Shift at 100 MHz on ``core_clk``, with ``scan_in`` and ``scan_out``
   within the 4.0 ns budgets above. The project's simulation applies ``scan_in`` and
   samples ``scan_out`` on the falling edge of ``core_clk``, with the lane
   clock pins held low.
#. Set ``scan_en`` to 0 for capture cycles. Change the functional inputs
   no earlier than 1.0 ns and no later than 4.0 ns after a ``core_clk``
   edge at the pin, as the ``shift`` budgets assume.

Capture cycles have not been simulated, and only the shift mode is timed.


Power
-----

The block's supply pins are its M7 straps, VDD and VSS, 0.544 um wide with
one strap of each net every 10.8 um (``flow/pdn.tcl``). Run 016's LEF has
34 VDD and 34 VSS straps. The 20 of each net right of the notch run the
block's full height, and the 14 above the notch start at the notch's top
edge.

Connect the block where your M8 straps cross its M7 straps. The block's IR
analysis takes your grid as a VDD and a VSS strap every 21.6 um in y, the
first VDD strap 10.8 um above the core's bottom edge and each VSS strap
2.0 um above its VDD strap, and places one feed point at each crossing with
an M7 strap of the same net (``scripts/reports/feed_points.tcl``). The
points are the ``[power]`` sources of sign-off in ``signoff/llrt.power.toml``
(338 on each rail for the 363.96 x 256.23 um outline's placement, see
:doc:`reports`). If your grid differs, tell the block's team your pitch and
offset, so that the points can be written again with ``REPORT_M8_PITCH``,
``REPORT_M8_OFFSET`` and ``REPORT_M8_VSS_OFFSET`` set, and the drop judged
again.

The block's own static IR drop may take 2.5% of the supply on each rail
(``ir_drop_pct`` in ``signoff/llrt.limits.toml``), judged by sign-off's
``ir`` check at SS from the feed points. That is the block's share only:
the drop of your grid up to the feed points adds to it, so budget your grid
for the chip's total less the block's 2.5%. In run 012 the block missed its
share at SS with OpenSTA's default activity (4.41% on VDD, 4.90% on VSS),
and sign-off's ``ir`` check, then run at its typical corner with the
workload's activity, passed. Run at SS with the workload's activity, the
``ir`` check gave 2.98% on VDD for run 012's final database, with the worst
drop at a descriptor array. With the arrays on their own M5 straps, run
016's final database gave 1.76% on VDD and 1.96% on VSS at SS, and run
017's the same, with the worst drop beside the ``core_clk`` root driver at
the right edge (:doc:`../runs/017-slew-split`).


Estimates
---------

The SRAM macros (``fakeram_256x128`` and ``fakeregfile_128x64``) have
abstract views with a typical corner only. Every figure that rests on them
is therefore an estimate:

* every setup and hold slack, and every arc of the timing models, whose
  path starts, ends or passes at an SRAM pin, since the SDCs derate the
  SRAMs' typical delays by 10% at both corners;
* the ``core_clk`` insertion, which includes the SRAM clock pins;
* the power and the IR drop, which take 5 mW per ``fakeram_256x128`` and
  3 mW per ``fakeregfile_128x64`` from the specification;
* the layout inside the macros: their GDS cells are empty
  (``GDS_ALLOW_EMPTY`` in ``flow/config.mk``), so the GDS holds nothing
  inside them.


Checking the views
------------------

``make check-views`` compares the views with each other and with the final
database. It runs ``scripts/check_views.py`` with ``$PYTHON_EXE`` (KLayout's
module reads the GDS), and OpenROAD and OpenSTA sessions of
``scripts/check_views.tcl`` with one corner loaded each. It reads the views
from ``VIEWS_DIR`` (default ``build/handoff``) and the database from
``VIEWS_RESULTS`` (default ``build/flow/results/asap7/llrt/base``), and
writes its sessions' logs, constraints and slack tables to ``VIEWS_WORK``
(default ``build/check_views``). It took about 7 minutes at two threads
(``VIEWS_THREADS``) on run 016's views, and 11 minutes beside sign-off on run 017's. ``make signoff`` runs it beside the sign-off command.

=====================================  ===================================================================
item                                   fails when
=====================================  ===================================================================
netlist ports                          a port of ``llrt.v`` is not a port of the final database, or has
                                       another direction
copies                                 ``llrt.v``, ``llrt.spef`` or ``llrt.gds`` differs from the final
                                       database's file
LEF pins                               a LEF signal pin is not a netlist port (bit by bit), has another
                                       direction or has no shape
LEF size, notch, layers, supplies      ``SIZE`` is not the die outline's box, the L is not covered by an
                                       obstruction on each of M1 to M7, an obstruction on any layer
                                       reaches into the notch, any shape lies above M7, VDD or VSS is
                                       missing or not on M7 alone, or a signal pin lies off the edge of
                                       the L
GDS pin labels                         a LEF pin has no label of its name on its layer's label datatype
                                       inside its LEF shape, or no pin shape of its size on the pin
                                       datatype, or the GDS has a label that is no LEF pin
lane pin order                         a lane pin of the LEF is not in ``llrt_lane_pins.csv``, or a row
                                       gives another place or edge than the LEF
Liberty ports                          a model lacks a port or adds one, gives another direction, or has
                                       a supply as a signal pin
port slacks                            a port's worst setup or hold slack in a model differs from flat
                                       timing by more than 10 ps, one of them times a port that the other
                                       does not, or a forwarded clock has no arc from its source
SDC views                              ``llrt_MODE.sdc`` differs from the constraints as read on the final
                                       database
=====================================  ===================================================================

In the GDS the flow writes pin shapes on datatype 251 and labels on
datatype 2 of each metal layer (``asap7.lyt``), so the check reads the layer
map from the platform's KLayout technology file.

For the port slacks, an OpenROAD session reads the final database and its
SPEF at one corner and the mode's SDC as sign-off reads it, and writes each
port's worst setup and hold slack. A second, OpenSTA session links a wrapper
that holds one instance of the model, with the same constraints at the
block's boundary: the clocks on their pins, the drivers, loads and derates,
and every port delay. A delay that counts from a reference register is
moved to the clock pin by that register's arrival in the flat session, and
``cfg_clk``, which has no pin, becomes a virtual clock. Constraints on
objects inside the block are left out, since the model holds their effect.
The check compares ports only. It runs no DRC or LVS and judges no slack
against a target, which sign-off does. Both sessions read the sequential
views without their clock gate conditions (see :doc:`constraints`), so the
registers behind the clock gates are clocked in ``shift`` too. A port that
neither session times is not compared. On run 016 these were 41 ports in
``func`` (``scan_en``, ``test_mode`` and 39 AXI4-Lite bits without a timed
path, among them ``s_axi_wdata[31:2]``) and 50 in ``shift``, where the lane
clock and reset pins are added.

The tolerance of 10 ps covers the one difference that a faithful model
still has: the driving cells see the model's input pin as one lumped
capacitance, where flat timing sees the routed port net, and the model's
clock pin was characterised with an ideal edge. To measure it, the flat and
model sessions were run on run 012 a second time with the constraints from
which the models were written, which have no ``set_driving_cell``. The
drivers then moved a port's model slack against its flat slack by at most
9.3 ps (``timebase[9]`` at SS, in both modes). The next largest were 9.2 ps
on ``lane_a0_rst_n`` in ``func`` at SS and 8.6 ps on ``s_axi_araddr[4]`` in
``shift`` at SS, and no port moved by more than 5.1 ps at FF. The load
tables of the clock-to-output arcs have a point at 5 fF, the load that the
SDCs set, so the model session reads its output arrivals without
interpolation.

The check prints each mode and corner's worst difference as
``FIGURE slack_difference_MODE_CORNER_SIDE`` and writes every port's pair of
slacks to ``VIEWS_WORK/compare_MODE_CORNER.csv``.

``make view-figures`` prints the outline figures of the LEF and the
database (``FIGURE lef_width_um`` and the others above) without checking
anything.

Results on run 017
~~~~~~~~~~~~~~~~~~

``make check-views`` was run on run 017's views and final database, beside
its sign-off. It passes 13 items and fails the port slacks of three models:

=====================================  ======================================================
item                                   run 017
=====================================  ======================================================
netlist ports                          pass, 2,433 ports
copies                                 pass
LEF pins                               pass
LEF size, notch, layers, supplies      pass, 34 VDD and 34 VSS straps
GDS pin labels                         pass, 2,435 labels
lane pin order                         pass, 1,096 pins
Liberty ports, four models             pass
port slacks, ``func`` SS               fail, 40 setup and 39 hold checks of the AXI4-Lite
                                       outputs and ``scan_out[11]``, three ``timebase`` bits
                                       (setup and hold) and ``s_axi_araddr[2]`` (setup)
port slacks, ``func`` FF               fail, 40 setup and 39 hold checks of the AXI4-Lite
                                       outputs and ``scan_out[11]``
port slacks, ``shift`` SS              fail, three ``timebase`` bits (setup and hold)
port slacks, ``shift`` FF              pass
SDC views                              pass, both modes
=====================================  ======================================================

The worst difference of a port's slack, model minus flat, in each mode and
corner is given below, in ps. A positive difference means that the model is
optimistic. The column "others" leaves out the outputs on ``cfg_clk``:

======  ======  ======================================  ======================================
mode    corner  all ports, setup / hold                 others, setup / hold
======  ======  ======================================  ======================================
func    SS      -983.41 (``s_axi_arready``) /           -15.11 (``timebase[26]``) /
                -42.21 (``s_axi_arready``)              +13.69 (``timebase[25]``)
func    FF      -966.63 (``s_axi_awready``) /           -7.30 / +7.45 (``timebase[25]``)
                -25.43 (``s_axi_awready``)
shift   SS      -15.11 (``timebase[26]``) /             the same
                +13.69 (``timebase[25]``)
shift   FF      -7.30 / +7.45 (``timebase[25]``)        the same
======  ======  ======================================  ======================================

Every port that flat timing checks has an arc in the models
(``checks_without_model_arc`` is 0 in all four), and ``cfg_clk_out`` has
its arcs from ``core_clk``.

The AXI4-Lite outputs and ``scan_out[11]`` fail on the two limits given in
`Views`_. In ``func`` their model setup slack is about one ``core_clk``
period below flat timing (978.9 to 983.4 ps at SS, 963.4 to 966.6 ps at
FF, and 936.3 and 939.4 ps on ``scan_out[11]``). The AXI4-Lite outputs' model hold
slack is 37.7 to 42.2 ps below flat timing at SS and 22.2 to 25.4 ps at FF.

Four ports also lie outside the tolerance at SS:

* ``timebase[25]``, ``timebase[26]`` and ``timebase[44]``, in both modes.
  The model's setup slack is 10.8 to 15.1 ps below flat timing and its hold
  slack 10.4 to 13.7 ps above, so the model is optimistic for hold. On
  ``timebase[25]`` in ``func`` the hold slack is 71.2 ps flat and 84.9 ps in
  the model. These are three of the four inputs with the most wire between
  the pin and the input buffer (22.6 to 26.9 fF of pin capacitance, against
  a median of 0.9 fF over all inputs and 4.5 fF over ``timebase``). The
  model's margins are measured with no driving cell, so they already hold
  that wire's delay, and the model session's driver adds its own delay into
  the same lumped capacitance. The data thus arrives later in the model
  session by about the same amount for setup and for hold.
* ``s_axi_araddr[2]`` in ``func``, whose model setup slack is 10.5 ps
  optimistic (199.9 ps flat, 210.4 ps in the model). Its cause has not been
  found.

At FF every port but the outputs on ``cfg_clk`` is within 7.5 ps. Until a
run's views pass, time the chip's paths to the AXI4-Lite outputs with the
multicycle paths in `Views`_, or time the block's ports with its netlist
and parasitics (``llrt.v``, ``llrt.spef``) and the mode's SDC.

Seeing the check fail
~~~~~~~~~~~~~~~~~~~~~

``make check-views-broken`` makes a copy of the views in
``VIEWS_WORK/broken/views`` with ``trc_a_valid`` removed from the LEF,
``lane_a0_data[5]`` moved 1 um along its edge in the LEF and
``s_axi_awvalid`` removed from ``llrt_func_slow.lib``. It runs the check's
LEF, GDS, lane and Liberty items on the copy and passes only when each
damage fails with its own line. On run 012's views it printed:

.. code-block:: text

   check_views: damaged copy in .../broken/views: trc_a_valid removed from llrt.lef, lane_a0_data[5] moved from x 3.36 to 4.360 um, s_axi_awvalid removed from llrt_func_slow.lib
   FAIL LEF pins against the netlist: trc_a_valid (output) is missing from the LEF
   FAIL GDS pin labels against the LEF: pin lane_a0_data[5]: label on M5 at 3.372, 99.120, outside its LEF shapes M5 (4.36, 98.82, 4.384, 99.42)
   FAIL GDS pin labels against the LEF: the GDS has a label trc_a_valid, which is no LEF pin
   FAIL lane pin order against the LEF: lane_a0_data[5] is at 3.372, 99.12 in the lane pin order, at 4.372, 99.12 in the LEF
   FAIL Liberty ports of llrt_func_slow.lib: s_axi_awvalid (input) is missing from llrt_func_slow.lib
   check-views-broken: failed as expected

The LEF pins and GDS items, which pass on run 012's views, fail on the
copy. The timing comparison is seen to fail on run 017's own models above.
