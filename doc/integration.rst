Integration guide
=================

``llrt`` is handed to the chip as one hardened block on ASAP7: an L-shaped
macro around the capture PHY, with its own clock trees, scan chains and
power grid, and no metal above M7. This guide gives you what you need to
place, route, time, power and test it. The ports and registers are in
:doc:`interface`, the behaviour in :doc:`spec`, and the derivation of the
floorplan in :doc:`floorplan`.

The block is not signed off. Release 1.0, the current release, misses the
``core_clk`` targets (365.6 ps of insertion and 85.5 ps of skew at SS in
run 017, against the specification's 350 and 80 ps). Run 021
(:doc:`../runs/021-aligner-trim`) is the current build, with the RTL
changes of commits b3b72fd and a227e99, in the same outline of 363.96 x
256.23 um with the ``core_clk`` trunk on M6 and M7, a fixed buffer at every
data pin and spare cells. Its sign-off passes, setup and hold included,
but its ``core_clk`` skew over every sink misses (217.8 ps at SS, set by the
SRAM clock pins), so it is not signed off and has no release run yet; its
views, written by ``make signoff``, pass the view check (16 of 16 items),
but the figures below are still those of the runs that they name. Every figure below names the run that it comes
from. Release 1.0 comes from run 017's final database (:doc:`../runs/017-slew-split`), with the timing models measured
as :doc:`../runs/017-calibrated-views` describes, and many figures of this
guide are still run 017's; the views of both releases are written by the
same scripts. The LEF and lane pin order of run 017 are the same, line for
line, as run 016's, whose figures are given for the pins.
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
and corner                    ``MODE`` func or shift,          ``write_timing_model`` on the mode's constraints
                              ``CORNER`` slow or fast          without ``set_driving_cell``, every other arc
                                                               from the derated timing of the final database
                                                               with the drivers, one corner a session, less
                                                               your session's driver delay at each pin
                                                               (``scripts/handoff_drivers.tcl``)
lane pin order                ``llrt_lane_pins.csv``           the final database's lane pins, by edge and
                                                               position
============================  ===============================  =====================================================

The modes are ``func`` (normal operation) and ``shift`` (scan shift at
100 MHz). The slow corner is SS at 0.63 V and 100 C, the fast corner FF at
0.77 V. ``make check-views`` holds the views against each other and against
flat timing of the final database (see `Checking the views`_). Check them
before you use a new set.

The timing models count each driving cell once, in your session. The tool's
own model is written from the constraints without ``set_driving_cell``,
because ``write_timing_model`` would count the clock port's driver into
every arc, and only its ports, pin capacitances and clock tree arcs are
kept. Every other arc is measured on the final database with the SDC's
drivers (``BUFx4_ASAP7_75t_R`` on every input), so that it holds what the
driver's slew and the routed port net do inside the block. The delay that
your session's driver adds ahead of the model, into the pin's lumped
capacitance, is then taken out: a second session (OpenSTA, with the tool's
model in a wrapper and the mode's driving cells and derates) finds it at
each input pin, and the arcs and margins are written less that delay. With
the SDC's driver at the top, your session thus gives the block's own
slacks. A different driver moves them by a few ps (see `Checking the
views`_). Apply your own drivers and loads at the chip level. The models are
made as follows:

* Each input's setup and hold margins are taken from the block's derated
  timing, with the 5% OCV derate, the SRAMs' 10% and the clock
  reconvergence credit inside them, so that a check against the clock pin
  gives the block's own slack. The capture counts from your session's
  arrival at the clock pin, and the data from its arrival at the input pin.
  ``write_timing_model`` alone sets the derates aside, and its margins were
  10 to 60 ps optimistic in run 012's first views.
* Each clock-to-output arc comes twice, a late arc from the max arrival and
  an early one from the min arrival, and its tables give the arrival at the
  pin over your load, from 1.25 to 80 fF, less your session's arrival at
  the clock pin. The values are divided by the block's derates (1.05 late,
  0.95 early), so apply your OCV derate of 5% to the block's instance as to
  any cell. An output pin's capacitance is 0, because the tables already
  hold the block's own net. ``write_timing_model`` alone writes one table
  for early and late. OpenSTA keeps only one of two timing groups that
  differ in their tables alone, so the early arc carries ``sdf_cond :
  "early"``, which has no other use.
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
  (``scan_in[11]`` on a virtual ``cfg_clk`` of 1,882.4 ps, as the view
  check does) alone, and set no multicycle path on them.
* The reset pins' setup arcs hold the data delay and the recovery check
  without the clock latency, so that your ``set_max_delay
  -ignore_clock_latency`` gives the block's bound. ``write_timing_model``
  alone subtracts the latency.
* VDD and VSS are ``pg_pin`` groups with a ``voltage_map``.
  ``write_timing_model`` alone gives them as signal inputs.

Set two constraints in your session for the outputs on ``cfg_clk``, the
``s_axi_*`` outputs and ``scan_out[11]``. Your session launches them on
every ``core_clk`` edge, and for setup it would take the launch one
``core_clk`` period after the ``cfg_clk`` edge. In ``func``, move the launch
back with a multicycle path from ``core_clk`` to those outputs, two periods
for setup and one for hold, counted at the start (``u_llrt`` is the block's
instance)::

   set llrt_cfg_outputs [concat [get_pins -filter "direction == output" u_llrt/s_axi_*] \
     [get_pins {u_llrt/scan_out[11]}]]
   set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -through $llrt_cfg_outputs
   set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -through $llrt_cfg_outputs

The reason is the divider: ``cfg_clk`` rises only on every second
``core_clk`` edge, so two ``core_clk`` periods lie between a launch and the
capture at ``cfg_clk_out``, and the hold check stays on the edge of the
launch. The view check sets the same two multicycle paths through the
instance's pins of the 40 outputs that flat timing launches on ``cfg_clk``
alone, and holds the result to flat timing. Set nothing in ``shift``, where ``cfg_clk`` is ``core_clk``.

One limit remains, and it is pessimistic. The AXI4-Lite outputs' launch
registers and ``cfg_clk_out`` share the block's clock path from the
``core_clk`` pin to the ``cfg_clk`` tree, and flat timing gives their paths
that shared path's clock reconvergence credit (44.1 ps at SS in the views of
run 017's database, see `Checking the views`_). Your session cannot share
a path between two of the model's arcs, and the credit cannot go into the
arcs without an early arc above the late one, so these outputs are that
much pessimistic for setup and hold.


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
figure                           run 017                from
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
ordinary paths. It stops as soon as ``core_rst_n`` falls, which can end a
high phase early, rests low while the core is held in reset, and restarts
without a runt pulse.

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
``s_axi_rvalid`` go low as soon as ``core_rst_n`` falls, as ``cfg_clk_out``
stops, and stay low until the ``cfg_clk`` domain leaves reset, so no transfer
completes across a core reset (:doc:`interface`).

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


Spare cells
-----------

The block holds spare gates and flops, so that a functional fix after
tape-out can be made in the metal layers alone. They come with the layout
re-spin after release 1.0, whose own layout has none. They stand in groups spread
evenly over the rows of both arms, the macro channels and the strips, one
group for each 900 um2 (30 x 30 um) of rows: 56 groups for the 50,476 um2 of
rows. Every group holds the same cells, all RVT, the threshold that leaks
least, since the cells stand idle until a change uses them:

=====  ========================  =============
kind   cell                      cells a group
=====  ========================  =============
inv    ``INVx2_ASAP7_75t_R``     4
buf    ``BUFx4_ASAP7_75t_R``     2
nand2  ``NAND2x1_ASAP7_75t_R``   4
nor2   ``NOR2x1_ASAP7_75t_R``    4
aoi21  ``AOI21x1_ASAP7_75t_R``   2
oai21  ``OAI21x1_ASAP7_75t_R``   2
xor2   ``XOR2x2_ASAP7_75t_R``    2
flop   ``DFFHQNx1_ASAP7_75t_R``  3
tielo  ``TIELOx1_ASAP7_75t_R``   1
tiehi  ``TIEHIx1_ASAP7_75t_R``   1
=====  ========================  =============

A group is 25 cells and 2.89 um2, so the block holds 1,400 spare cells and
161.7 um2, 1.0% of the 16,504 um2 of standard cells in release 1.0's final
database. Each cell is named ``spare_G_KIND_N``, for its group ``G`` (01 to
56, numbered from the top left in bands of 30 um), its kind and its number
in the group, for example ``spare_07_nand2_1``.

The gates' inputs are tied low by the group's TIELO cell, on the net
``spare_G_low``, and the flops' data inputs high by its TIEHI cell, on
``spare_G_high``. Every output is left open. The flops are plain
``DFFHQNx1`` flops clocked from ``core_clk``: their clock pins join the
``core_clk`` net when the spares are created, after global placement, so the
clock tree stage shares them out to its hubs and taps with the other
``core_clk`` registers, and they count in the ``core_clk`` insertion and
skew. They are not in the scan chains, so the chains keep the lengths given
in `Scan`_, but a spare flop that a change puts to use is not scanned.

The gates, the tie cells and the two tie nets of each group are marked
``dont_touch``, so that the flow's repairs neither remove nor resize them.
The flops are left unmarked, because the clock tree builder must move their
clock pins and stops on a ``dont_touch`` cell. No timing path passes
through a spare flop, so no repair or threshold swap takes one.
``make check-floorplan`` holds the placed database, or a later one given as
``CHECK_DB``, to the groups' count, content, ties, clocks, marks and spread.

To make a change with spares:

#. Choose free spares near the logic that you change from the table below.
   A spare is free while its inputs are on its group's tie nets and its
   output drives nothing. The flop has an inverted output (``QN``) only, so
   a change that needs ``Q`` also takes a spare inverter.
#. Write the change as a script on the final database. Move each input that
   you use from the tie net to the changed logic and connect the output.
   The tool refuses to disconnect a pin of a ``dont_touch`` cell or net, so
   first clear the mark of each spare that you use and of its group's tie
   net. Leave a spare flop's clock pin on its leaf of the ``core_clk`` tree.
#. Route the changed nets alone and keep every cell in its place. The
   change's own sign-off configuration holds the base layers with a
   ``[frozen]`` table that keeps ``base_layers``.

The table lists the groups by place, with the free cells of each kind.
``make spares-table`` writes it from the final database
(``scripts/list_spares.tcl``, ``SPARES_DB`` for another database). The
table here is written from run 018's placed database, so the places can
still move by a few sites in the later legalizations. The
region is the part of the L in which a group's middle lies: above the notch,
right of the notch, or the corner where the arms meet.

.. include:: spare_groups.inc


Power
-----

The block's supply pins are its M7 straps, VDD and VSS, 0.544 um wide with
one strap of each net every 10.8 um (``flow/pdn.tcl``). Run 017's LEF has
34 VDD and 34 VSS straps. The 20 of each net right of the notch run the
block's full height, and the 14 above the notch start at the notch's top
edge.

Connect the block where your M8 straps cross its M7 straps. The block's IR
analysis takes your grid as a VDD and a VSS strap every 21.6 um in y, the
first VDD strap 10.8 um above the core's bottom edge and each VSS strap
2.0 um above its VDD strap, and places one feed point at each crossing with
an M7 strap of the same net (``scripts/reports/feed_points.tcl``). The
points are the ``[power]`` sources of sign-off in ``signoff/llrt.power.toml``
(338 on each rail, written at commit 20e3605 from run 013's placement of
the 363.96 x 256.23 um outline, see :doc:`reports`). If your grid differs, tell the block's team your pitch and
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
(default ``build/check_views``). It took about 11 minutes at two threads
(``VIEWS_THREADS``) on the views of run 017's database. ``make signoff``
runs it beside the sign-off command.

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
                                       timing by more than 2 ps, one of them times a port that the other
                                       does not, or a forwarded clock has no arc from its source; an
                                       output whose flat slack holds clock reconvergence credit may lie
                                       below flat timing by that credit and 2 ps, never above
SDC views                              ``llrt_MODE.sdc`` differs from the constraints as read on the final
                                       database
=====================================  ===================================================================

In the GDS the flow writes pin shapes on datatype 251 and labels on
datatype 2 of each metal layer (``asap7.lyt``), so the check reads the layer
map from the platform's KLayout technology file.

For the port slacks, an OpenROAD session reads the final database and its
SPEF at one corner and the mode's SDC as sign-off reads it, and writes each
port's worst setup and hold slack, and each output's launch clocks and the
clock reconvergence credit in its worst slacks (the slack with the credit
less the slack without). A second, OpenSTA session links a wrapper that
holds one instance of the model, with the same constraints at the block's
boundary: the clocks on their pins, the drivers, loads and derates, and
every port delay. A delay that counts from a reference register is moved to
the clock pin by that register's arrival in the flat session, and
``cfg_clk``, which has no pin, becomes a virtual clock. Constraints on
objects inside the block are left out, since the model holds their effect.
The outputs whose every launch clock in the flat session is one divided
clock get the multicycle paths of `Views`_ from its root clock, through the
instance's pins, as your session would. The check compares ports only. It
runs no DRC or LVS and judges no slack against a target, which sign-off
does. Both sessions read the sequential views without their clock gate
conditions (see :doc:`constraints`), so the registers behind the clock
gates are clocked in ``shift`` too. A port that neither session times is
not compared. On run 016 these were 41 ports in ``func`` (``scan_en``,
``test_mode`` and 39 AXI4-Lite bits without a timed path, among them
``s_axi_wdata[31:2]``) and 50 in ``shift``, where the lane clock and reset
pins are added.

The tolerance is 2 ps. The check's model session drives every input with
the SDC's driving cell, which the models were written for, so the only
difference left is the model session's own clock reconvergence credit on
the ``core_clk`` driver, shared by the ``cfg_clk_out`` launch and the
``core_clk`` capture of the AXI4-Lite inputs: 0.53 ps at SS and 0.28 ps at
FF on the views of run 017's database. The outputs on ``cfg_clk`` may lie below flat timing by their lost
credit as well (`Views`_), and never above it. The load tables of the
clock-to-output arcs have a point at 5 fF, the load that the SDCs set, so
the model session reads its output arrivals without interpolation.

Your own drivers move the slacks a little. The check was run on the same
views with ``BUFx2_ASAP7_75t_R`` and then ``BUFx12f_ASAP7_75t_R`` in place of
``BUFx4_ASAP7_75t_R`` in both the flat and the model sessions (the SDC's
driving cell changed, nothing else). The worst difference then was +6.95 ps
(setup, ``s_axi_araddr[2]``) with ``BUFx2`` and -6.83 ps (hold,
``timebase[25]``) with ``BUFx12f``, both in ``func`` at SS
(:doc:`../runs/017-calibrated-views`). Allow 7 ps on the ports for a driver
in that range.

The check prints each mode and corner's worst difference as
``FIGURE slack_difference_MODE_CORNER_SIDE`` and writes every port's pair of
slacks to ``VIEWS_WORK/compare_MODE_CORNER.csv``.

Results on run 017's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff RECORD=1`` from a clean checkout of commit fe6a3af built the
views from run 017's final database, with the models measured with the
drivers (:doc:`../runs/017-calibrated-views`), and ran ``make check-views``
on them. It passes all 16 items:

=====================================  ======================================================
item                                   result
=====================================  ======================================================
netlist ports                          pass, 2,433 ports
copies                                 pass
LEF pins                               pass
LEF size, notch, layers, supplies      pass, 34 VDD and 34 VSS straps
GDS pin labels                         pass, 2,435 labels
lane pin order                         pass, 1,096 pins
Liberty ports, four models             pass
port slacks, four models               pass
SDC views                              pass, both modes
=====================================  ======================================================

The worst difference of a port's slack, model minus flat, in each mode and
corner is given below, in ps. A positive difference means that the model is
optimistic. The outputs on ``cfg_clk`` are counted apart, with the clock
reconvergence credit that flat timing gives them:

======  ======  =============================  ==============================================
mode    corner  every other port, setup /      outputs on ``cfg_clk`` (39 of 40 with a
                hold                           credit), model minus flat
======  ======  =============================  ==============================================
func    SS      +0.53 / +0.53                  -44.1 ps at most, against a credit of 44.1 ps
func    FF      +0.28 / +0.28                  -26.2 ps at most, against a credit of 26.2 ps
shift   SS      0.00 / 0.00                    none on ``cfg_clk`` (it is ``core_clk``)
shift   FF      0.00 / 0.00                    as above
======  ======  =============================  ==============================================

The +0.53 ps is the model session's own clock reconvergence credit on the
``core_clk`` driver, on the AXI4-Lite inputs. ``scan_out[11]``, the 40th
output on ``cfg_clk``, is timed against a virtual ``cfg_clk`` and has no
credit; it is within the 2 ps. Every port that flat timing checks has an
arc in the models (``checks_without_model_arc`` is 0 in all four), and
``cfg_clk_out`` has its arcs from ``core_clk``.

The views of run 017's database as first written (at commit 9613e96),
whose margins were measured with no driving cell and whose outputs
on ``cfg_clk`` were compared without the multicycle paths, failed three of
the models. The ``timebase`` inputs with the most wire ahead of their input
buffer (22.6 to 26.9 fF) were up to 15.1 ps pessimistic for setup and
13.7 ps optimistic for hold at SS, because the driver's delay into that
wire, as a lumped capacitance in the model session, came on top of the
wire's delay inside the margins, and ``s_axi_araddr[2]`` was 10.5 ps
optimistic for setup, because the ``core_clk`` driver's slew moves the
``cfg_clk_out`` latency inside the block by about 5 ps, which a model
measured with an ideal clock edge does not see. The record of run 017
gives those figures.

Seeing the check fail
~~~~~~~~~~~~~~~~~~~~~

``make check-views-broken`` makes a copy of the views in
``VIEWS_WORK/broken/views`` with ``trc_a_valid`` removed from the LEF,
``lane_a0_data[5]`` moved 1 um along its edge in the LEF,
``s_axi_awvalid`` removed from ``llrt_func_slow.lib`` and the setup margin
of ``timebase[0]`` in ``llrt_shift_slow.lib`` made 20 ps larger. It runs the
check's LEF, GDS, lane and Liberty items on the copy, then its port slacks
in ``shift`` at SS, and passes only when each damage fails with its own
line. On the views that commit fe6a3af writes from run 017's database it
printed:

.. code-block:: text

   check_views: damaged copy in .../broken/views: trc_a_valid removed from llrt.lef, lane_a0_data[5] moved from x 3.408 to 4.408 um, s_axi_awvalid removed from llrt_func_slow.lib, the setup margin of timebase[0] in llrt_shift_slow.lib moved from -52.74693 to -32.74693 ps
   FAIL LEF pins against the netlist: trc_a_valid (output) is missing from the LEF
   FAIL GDS pin labels against the LEF: pin lane_a0_data[5]: label on M5 at 3.420, 102.900, outside its LEF shapes M5 (4.408, 102.6, 4.432, 103.2)
   FAIL GDS pin labels against the LEF: the GDS has a label trc_a_valid, which is no LEF pin
   FAIL lane pin order against the LEF: lane_a0_data[5] is at 3.42, 102.9 in the lane pin order, at 4.42, 102.9 in the LEF
   FAIL Liberty ports of llrt_func_slow.lib: s_axi_awvalid (input) is missing from llrt_func_slow.lib
   FAIL port slacks of llrt_shift_slow.lib against flat timing, within 2 ps: timebase setup: 1 of 48 bits beyond 2 ps, model minus flat -20.0 to -20.0 ps (worst timebase[0]: 5673.3 ps flat, 5653.3 ps model)
   check-views-broken: failed as expected

Each item above passes on the undamaged views and fails on the copy.
