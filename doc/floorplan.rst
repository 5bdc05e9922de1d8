Floorplan
=========

The block is an L around the capture PHY, which sits in a notch at the lower
left. Lanes enter on the notch's two inner edges, the SRAM frame buffers line
the top, and the trace outputs leave upwards from the release registers
above them. The outline, macros, pins, taps and power grid are made by the
scripts in ``flow/`` from the data flow below, and ``make check-floorplan``
holds a placed database to the rules of this page.

.. code-block:: text

        0                 188.8        261.9               354.8 364.0
   256.2 +----------------------------------------------------------+
         |  trc_a_data over A's pairs   trc_a/b ctl   trc_b_data     | top strip 15 um
   240.1 | [MY|ch|R0][MY|ch|R0][MY|ch|R0][MY|ch|R0]  [MY|ch|R0][MY|ch|R0] |
         |   A pair 0   pair 1   pair 2   pair 3     B pair 2   B pair 3 |
   156.1 |                               B tracker [MY|ch|R0][MY|ch|R0] < core_clk
         |  A FIFOs, aligner, CRC, tracker and CRC   B pair 0   B pair 1 |  (170.0)
         |                 [desc A]       [desc B]  69.9 ---------------|
   102.6 +---- lane a0 pins ---- lane a1 pins ---+       register file, | AXI4-Lite,
         |                                    b1 |  B FIFOs, aligner  | timebase,
         |         PHY notch                 pins   east along the    | reset, test
         |   145.53 x 102.6 um, no cells         |  bottom arm        |
         |   and no metal                     b0 |                    |
     0.0 +----------------------------------- pins -------------------+

Outline
-------

The outline is an L given as a polygon (``DIE_AREA`` and ``CORE_AREA`` in
``flow/layout.mk``). OpenROAD builds rows only inside the polygon, and
pdngen keeps its grid inside it, so the notch holds no row, cell or supply
shape by construction. The routers still work on the bounding box, so the
notch also gets a placement blockage and a routing obstruction on every
routing layer (``flow/floorplan.tcl``).

The notch's obstruction on each layer stops short of the notch edges by
the spacing that the layer keeps from wide metal (0.072 um on M4 to M7,
0.018 um on M1 to M3), because the router treats the obstruction as wide
metal. Placed flush with the edge, it put two line ends of a lane input's
M4 wire within that spacing (:doc:`../runs/012-eco-guards`). A gap of
exactly that spacing holds no wire, so nothing can be routed outside the L.

The size comes from the final database of run 012 at a utilization of 52%
over the L (the size section of :doc:`spec`):

=================================  ============
item                               area
=================================  ============
standard cells, final (run 012)    16,682.8 um2
taps                               292.3 um2
16 fakeram_256x128                 22,471 um2
2 fakeregfile_128x64               562 um2
total                              40,008.6 um2
L core at 52%                      76,940 um2
=================================  ============

With a bounding box of W x H, a notch of 0.4 W x 0.4 H and a core margin of
1.08 um (four rows), the core of the L is (W - 2.16)(H - 2.16) - 0.16 WH.
The aspect ratio W/H = 1.42 keeps A's row of four pairs (188 um), B's block
of two pairs (93 um), the right strip (8.1 um) and a column for B's tracker
between them (about 73 um) across the top, and leaves about 68 um under
B's block for the register file. Every coordinate is a multiple of 0.27 um,
which is one row and five sites, so the rows and the notch corner fall on
the placement grid.

==============================  ==============================
figure                          value
==============================  ==============================
bounding box                    363.96 x 256.23 um (93,257 um2)
notch                           145.53 x 102.6 um (40.0% x 40.0%)
L core                          76,991 um2
utilization, placed             49.8% (run 013 trial placement)
==============================  ==============================


Frame buffer macros
-------------------

A direction's line is 1,024 bits in eight macros: macros 0 to 3 hold word 0
(line bits 0 to 511) and macros 4 to 7 word 1. Macros *m* and *m* + 4
therefore hold the same bits of the output word, so they form a pair, and
the release unit's word multiplexer for those 128 bits sits in the channel
between them. ``flow/macros.tcl`` finds the macros by master and path
(``llrt::macros`` in ``flow/setup.tcl``): the first level of the path names
the direction as a word between underscores (``dir_a_buffer``), and the last
number in the path is the index (``g_macro[5]``).

In a pair, macro *m* is mirrored (MY) on the left and *m* + 4 is in R0 on
the right, so both pin edges face the channel between them. Pairs stand
back to back, where no pins are.

==============================  ==========  ===================================
gap                             width       reason
==============================  ==========  ===================================
channel between a pair          12 um       see below
pair to pair, back to back      2 um        no pins, and no row fits a 1 um halo
                                            on both sides
B's block to the right edge     8.1 um      rows for the ``core_clk`` root driver
                                            and port buffers beside the block
B's lower to upper row          2.16 um     as above, on the row grid
top strip                       15 um       release output registers
macro halo to rows              1 um        pin access, taps at row ends
==============================  ==========  ===================================

Each fakeram_256x128 has 267 pins on its left edge, one every 0.31 um. The
channel holds the write data and read data registers and the hold buffers
that the SRAM inputs need (about five buffers a pin at every corner), about
170 um2 for a pair, against 840 um2 of rows in a 12 um channel (10 um after
the halos). Its width is set by routing: the 534 nets of a pair leave the
channel vertically on M3, M5 and M7, about 770 tracks across 12 um less the
power straps, while M5 to M7 also cross the macros, which block only M1 to
M4.

Direction A's eight macros form one row of four pairs under the top strip at
the left, above the band in which A's FIFOs, aligner, CRC and tracker lie.
Direction B's form two rows of two pairs flush with the right edge: lane b0's
macros (0, 1, 4, 5) in the lower row, nearer the lane pins, and lane b1's in
the upper row. The descriptor arrays (fakeregfile_128x64, pins west) lie in
the band below the macro rows: A's 12 um east of the notch corner, where A's
tracker meets the NACK path from B, and B's 12 um west of B's block.


Pins
----

``flow/pins.tcl`` places every pin with ``place_pin`` along its edge, in
list order and evenly spaced, on M5 on horizontal edges and M4 on vertical
ones, and moves each to the nearest track of its layer. Pins off the tracks
left the detailed router unable to reach some of the M5 pins that abut the
notch's obstruction (``runs/007-first-full-pass.rst``). The lane pins'
order is written to ``build/handoff/llrt_lane_pins.csv`` by
``make handoff`` for the PHY.

=========================================  ============================  ===========
ports                                      edge                          spacing
=========================================  ============================  ===========
lanes a0 then a1                           notch, horizontal (y 102.6)   0.26 um
lanes b0 then b1, upwards                  notch, vertical (x 145.53)    0.18 um
``trc_a_data``, 128 bits over each pair    top, over A's pairs           0.36 um
``trc_b_data``, 256 bits over a column     top, over B's columns         0.18 um
other ``trc_a_*``, ``trc_b_*``             top, beside their macros      0.33 um
test, AXI4-Lite, reset, timebase           right, below B's macros       0.35 um
``core_clk``                               right, at y 170.0, in the     single
                                           strip beside B's block
=========================================  ============================  ===========

A lane's pins run ``data[0]`` to ``data[127]``, ``ctrl[0]`` to ``ctrl[15]``,
``lclk``, ``rst_n``, ``data[128]`` to ``data[255]``, so its clock pin sits in
the middle of its 272 capture flops, which keeps the lane tree short and its
skew low. The notch edges hold 548 pins each. B's pins stop 2 um short of the
notch corner, and the right edge's pins stop 2 um below B's lower macros.

``core_clk`` enters the right strip at y 170 um. The trunk's longest
branches, to the far corners of A's arm at (0, 256) and (0, 103) and to the
far end of the bottom arm at (146, 0), are then about 440, 430 and 390 um
long. From the bottom of the right edge, where the pin was up to run 012,
the branch to A's far corner was about 575 um.


Port buffers
------------

Every data port has one buffer at its pin, so that the port's timing no
longer depends on how far the placer carried its first or last cell. In
release 1.0 the flow's own port buffering left them to global placement,
which put the input buffer of ``timebase[25]`` 113.7 um from its pin in a
straight line (129.6 um Manhattan), with about 26 fF of wire ahead of it
for your driver to charge.

``flow/port_buffers.tcl`` runs at the end of the floorplan, once the pins,
taps and grid are in place. Each data port gets a ``BUFx2_ASAP7_75t_L``
named ``port_buffer_<port>`` (``port_buffer_timebase_25``) on the free row
site nearest its pin, and the buffer is fixed there (FIRM). An input's loads
move behind its buffer, onto the net ``port_buffer_<port>_inner``. An
output's driver and internal loads move onto that net ahead of its buffer,
so the net on the port keeps the port's name. Distance is measured from the
pin's centre to the buffer's centre, Manhattan, and a buffer that finds no
free site within 10 um stops the floorplan. Global placement runs with
``DONT_BUFFER_PORTS = 1``, so it adds no second buffer, and the placed
database that CI checks already holds every port buffer.

The five clock inputs take no buffer. The ``core_clk`` trunk's root driver
stands at its pin (``flow/clock_trunk.tcl``). The cell that each lane clock
pin drives, its test-mode mux, is fixed at its pin in the same step, with
room kept for the AO21x2 SLVT that the clock stage swaps in. An input that
drives nothing (30 bits of ``s_axi_wdata``, two address bits of each
channel and three of ``s_axi_wstrb``) takes no buffer either, except
``scan_in``, which gets its loads from the scan stitching.

``BUFx2_ASAP7_75t_L`` is the port buffer master of release 1.0, on which
run 017's lane spread (at most 30.6 ps against 150 ps) and capture hold were
met. Its input, 0.52 to 0.60 fF, is among the lightest of the kit's
buffers, so the pin presents that and a few um of wire to your driver. It
is the narrowest buffer in use (five sites), which matters on B's notch
edge with a pin every 0.18 um, and it is LVT, so it adds nothing to the
SLVT share. A
lane's 272 data and control buffers are the same cell at the same distance
from their pins, so they add the same delay to every bit, which lengthens
the data path ahead of capture and adds to the hold margin at the lane
clock's edge without moving the spread.

What keeps each buffer at its pin:

========================  =================================================
step                      what keeps it
========================  =================================================
global placement          FIRM, so the placer moves no port buffer, and the
                          timing-driven placer's ``remove_buffers`` passes
                          over fixed buffers
legalization              FIRM
repair, at every stage    FIRM, so no repair removes a port buffer, and
                          dont_touch on the input buffers, so no repair
                          resizes them or swaps their threshold either
scan stitching            ``flow/scan.tcl`` starts each chain at the output
                          of ``scan_in``'s buffer and moves the input of
                          ``scan_out``'s buffer to the chain's end
leaf reorder              ``flow/scan_order.tcl`` moves the same input to the
                          new last flop, as it did with the port buffers of
                          release 1.0
========================  =================================================

An input buffer is dont_touch, so repair never upsizes it, and a port that
feeds many loads or a long net (``scan_en`` with 23,500 scan enables,
``test_mode``, ``trc_a_ready`` and ``trc_b_ready``) is driven through repair
buffers behind its ``BUFx2``. Global connection passes over dont_touch
cells, so the script connects the supplies before it marks them. An output
buffer cannot be dont_touch. Repair buffers the net from the last flop,
whose loads include the output buffer, and it stops (RSZ-3006) on a
dont_touch load. Repair can therefore size an output buffer up in place,
and each is fixed with room for a ``BUFx6f``, so that such a resize overlaps
no fixed neighbour. A larger one would overlap and stop the legalization.
``cfg_clk_out``'s buffer is fixed with room for the ``BUFx12f`` that the
clock stage swaps in before it delays its input (``flow/clock_repair.tcl``).


Taps
----

``flow/taps.tcl`` runs the kit's ``tapcell`` with the 1 um macro halo, which
cuts the rows around the macros and places taps and end caps, and then walks
every row segment and adds a tap wherever a site is more than 25 um from
every tap of its row. The stock script gives rows under 14 um beside a macro
no tap. Here every channel row (9.94 um) has end caps on both ends, which
are tap cells, so the walk adds none, and it stands for a later change of
halo or channel.


Power grid
----------

``flow/pdn.tcl`` builds one grid over the L: M1 and M2 rails on the rows, M5
straps (0.12 um, 5.4 um pitch), M6 straps (0.288 um, 5.4 um pitch) and M7
straps (0.544 um, 10.8 um pitch), which are the block's supply pins. The
M6 to M7 cuts are spaced 0.34 x 0.08 um, because pdngen's own cut spacing
breaks the deck's V6 spacing rule. The SRAM supply pins are M4 bars across
the macro, and a macro grid joins them to the M5 straps that cross it.
Signals route on M2 to M7 (``MAX_ROUTING_LAYER = M7``).

The descriptor arrays (fakeregfile_128x64, 8.36 um wide) get a macro grid
of their own, with M5 straps at 1.08 um pitch over the macro joined to its
M4 bars and to the core's M6 straps. The core's 5.4 um pitch crossed each
array with one or two straps a rail, and those carried the array's whole
current: in run 012, ``signoff``'s ``ir`` check at SS with the workload's
activity found the block's worst drop at the arrays, 18.8 mV (2.98%) on
VDD at B's array and 13.7 mV on VSS at A's, while no standard cell dropped
more than 9.4 mV (1.5%). The frame buffer macros, three times as wide,
dropped at most 7.4 mV with the core pitch.


Scan
----

Every plain flop is swapped for the scan flop of its drive and threshold
(``flow/scan_replace.tcl``) before the floorplan reads the constraints, so
that the constraints find the swapped flops under their names. The reset
synchronizers' first two stages and the ``cfg_clk`` divider have
asynchronous resets, map to ``DFFASRHQN`` and stay plain. Every capture
flop has a reader in the RTL, so the floorplan's dead logic removal keeps
each lane's 272 capture flops without a mark. After global placement,
``flow/scan.tcl`` sorts the scan flops by the clock that reaches their
clock pin with ``test_mode`` held low, shares the 16 chains out by
flop count with at least one a domain, orders each domain along 10 um
horizontal bands in alternating directions, and stitches each chain from
``scan_in[c]``'s port buffer through ``SI`` and ``QN`` to ``scan_out[c]``'s
port buffer. The tie cell that held ``scan_out[c]`` low until then is
removed. A chain never ends on a synchronizer's first stage. The spare
flops are made after the stitching and stay out of the chains.

Once the clock trees are built, ``flow/scan_order.tcl`` orders each chain
again, leaf net by leaf net, with the same flops, ports and length. It
visits the leaves in a nearest-neighbour tour that counts 1 um for each ps
by which the next leaf's clock arrives later, and each leaf's flops in a
nearest-neighbour walk. In the band order, each ``core_clk`` chain hopped
between leaf nets about 1,000 times, and in run 013 the hops onto a later
leaf took 3,825 of the ECO's hold buffers in ``func``.

A chain's new last flop takes over ``scan_out`` through the buffer that
drives the port alone, or else the port itself, never through a buffer that
also carries the old last flop's functional loads. In run 015 such a buffer
was moved, and two registers took another flop's data
(:doc:`../runs/015-full-signoff`). The script therefore records which flop
drives each functional load through buffers before it stitches a chain, and
stops if any load has another driver after.

==========  ===========  =============================
chains      domain       flops a chain (run 017)
==========  ===========  =============================
0 to 10     core_clk     1,645 (0 to 9), 1,636 (10)
11          cfg_clk      38
12 to 15    lclk_a0..b1  1,334
==========  ===========  =============================


Clock trees
-----------

``flow/clock.tcl`` prepares the placed design for the tree builder,
``flow/clock_trunk.tcl`` builds the ``core_clk`` trunk, and
``flow/clock_repair.tcl`` finishes the trees by hand, reads the constraints
again with propagated clocks and repairs timing. Below the trunk's taps the
tree builder builds the leaf trees from SLVT buffers (BUFx4, BUFx8 and
BUFx12f), in clusters of up to 30 flops within 50 um. It is given the tap
nets, every gate output and the lane, ``cfg_clk`` and test-mode nets with
``-clk_nets``, so that it leaves the trunk alone, and it puts no
non-default rule on its roots.

Every clock net above the leaves is routed on M6 and M7 at the default
width (``MIN_CLK_ROUTING_LAYER`` and ``flow/grt_prepare.tcl``). The global
router has one layer range for those nets and none for a single net, so
the range covers the trunk, the hub nets, the builder's upper levels and the
lane and ``cfg_clk`` tree roots, while the leaf nets, which drive register
and macro clock pins, route with the signals on M2 to M7. Every step that
places or balances the clock before extraction estimates those nets on M6
(11.9 ohm/um and 0.176 fF/um in the platform's RC) in place of the
platform's 51 ohm/um, and so does ``make report-clocks`` without a SPEF.
With the builder's double-spacing rule on its root nets, the global route
held to M6 and M7 overflowed at their pins (a usage of 200 against 17 to 22
tracks), so that rule is left off.

Trunk
~~~~~

The stock tree on the new outline put its root at the middle of the sinks,
183 um from the pin, behind 172 ps of port wire and repair buffers, and
balanced the clock gates' trees against the register trees with delay
buffers (:doc:`../runs/013-new-outline`). The trunk is built instead:

* Two BUFx24 roots stand at the pin, ``core_clk_root`` beside it and
  ``core_clk_root_1`` one M5 strap pitch (5.4 um) above it, so that the two
  share no rail where the block's drop is worst. With one root the hubs
  beside the pin had to branch off the far runs' repeaters and loaded them.
  A BUFx12f beside the first root drives the ``cfg_clk`` divider and the
  test-mode gate, so that ``cfg_clk`` carries no ``core_clk`` branch. The
  divider's tie cells move with it, since a tie left 290 um away broke the
  slew limit in run 015.
* Each clock gate whose registers spread widely is copied, one copy for up
  to 96 registers within about 45 um and up to eight a gate, and placed at
  the middle of them. With copies of up to 256 registers, dir_a's trace
  output registers held the latest register on run 018's global route
  behind three builder levels. A gate of fewer than 128 registers is copied
  only when they spread over more than 90 um, as A's header gate does (72
  registers over 173 um, which held the latest register of run 018's first
  tree stage).
* The ``core_clk`` registers are grouped into 20 hubs. Each hub is a BUFx24
  that drives its gate copies and one BUFx16f tap for every 900 ungated
  registers, so that the tap stage on the ungated registers matches the
  gate stage on the gated ones. The spare flops (:doc:`integration`) join
  the ``core_clk`` net when they are made, after global placement, so they
  are shared out with the other registers.
* BUFx16f repeaters at most 120 um apart carry the trunk from the roots to
  the hubs, the farthest hubs first. Fitted to run 017's trunk at placement
  parasitics at SS, a stage costs 36 ps and 0.14 ps/um with its wire on
  M6, against 36 ps and 0.23 ps/um on M5, and the trunk's estimates use the
  M6 figures. A spacing of 150 um (the optimum of an unloaded chain on M6)
  and BUFx24 repeaters were both slower on this block, because the hubs
  that branch off a run load its repeaters. A root takes at most four
  branches and a repeater three, and the runs to the two farthest hubs take
  none, which brought the latest hub output from 238.2 to 210.9 ps on run
  017's placement.
* The global router kept two trunk runs on M5 beside M7 straps, where an
  M7 strap fills a 0.57 um gcell. ``flow/trunk_guides.tcl`` then lifts every
  trunk guide below M6 that is not at a pin to M6 or M7 by its direction,
  widens the trunk's M6 and M7 guides by one gcell so that the detailed
  router can step off a strap, and gives each pin's gcell a guide on every
  layer from M1 to M7. A pin's gcell is the one at its centre and the one
  of any guide that reaches it, since a wide buffer output's access guide
  can lie in the gcell beside its centre's. The script then checks that
  each trunk net's guides join all its pins, and stops with FLW-0871 if
  not: the detailed router stops with DRT-0218 on a guide island.
  ``make check-trunk`` holds the trunk nets to M6 and M7 outside 1 um of
  their pins, and both roots within 10 um of the pin, on the guides of the
  global route or on the routed wires. ``make check-trunk-broken`` shows it
  failing on a damaged copy, and release 1.0's routed database fails it on
  all 13 of its trunk nets (1,453 um below M6).
* Every new clock cell is placed on the nearest free row site and held
  FIXED through legalization, and the trunk nets are dont_touch while the
  builder runs. The builder's repair of the wire from each clock source to
  its tree root (``-repair_clock_nets``) had split one run and cost it
  133 ps, and in run 014 it stopped on the dont_touch trunk (RSZ-3006), so
  it is not used. The trunk buffers that wire for ``core_clk``, and the lane
  trees met their targets without it.
* After the tree, delay buffers in front of each tap and gate bring every
  tree's earliest register within 55 ps of the latest register of all. The
  count of buffers is rounded up, so that no tree stays outside the band by
  up to half a buffer (27 ps), as it could when the count was rounded to
  the nearest. The band is 10 ps inside the 70 ps that the global route
  may show, because the global route spread the registers by 8.5 ps more
  than the tree stage's estimate in run 018.

The remaining steps are those of the stock flow:

========================  =====================================================
step                      reason
========================  =====================================================
lane and ``cfg_clk``      each mux is the weakest AO21 that synthesis found and
muxes to AO21x2 SLVT      drives its whole tree's root wire
clock gates to ICGx3      the wrapper's ICGx1 drives the root wire of a subtree
SLVT                      of up to 1,024 flops
SRAM clock pins detached  the builder would give the 18 SRAMs a macro tree of
before the tree           their own, clocked apart from their flops
one BUFx12f beside each   fed from the tree net, within 160 um, that brings
SRAM clock pin            the pin 100 ps ahead of the flops' mean arrival at
                          FF, because the SRAM view holds each input for 50 ps;
                          the trunk nets are never chosen
feeds over 50 um split    a longer unbuffered branch gave the divider's clock
by evenly spaced BUFx12f  pin 161.6 ps of slew at TT, against 60 ps
``cfg_clk_out`` driven    the AXI4-Lite budgets count from the pin, so its edge
by a BUFx12f              should leave with the ``cfg_clk`` registers' mean;
                          delay buffers are added only while the pin is early
test-mode gate on the     the builder hung it on a register-tree leaf behind
side net, its delay       19 delay buffers, which clocked the shift-mode lane
chain taken out           and ``cfg_clk`` registers at about 985 ps
lane FIFO entry gates     the builder hung each on a lane tree leaf, which
fed from an upper lane    put the entry registers 113 to 127 ps after the
tree net                  capture flops at SS; sign-off holds the capture
                          flops to 64 ps from the mean of all the lane's
                          registers, four fifths of which are entry registers
========================  =====================================================

Insertion budget
~~~~~~~~~~~~~~~~

The farthest ``core_clk`` registers lie in A's arm, about 390 um
(Manhattan) from the clock pin. The table splits the clock path of the
latest register into levels, each from one cell's input to the next's. The
measured column comes from run 018's global route at SS, on the parasitics
that the stage writes, for the latest register (a frame buffer word
register of dir_a under hub 0, the farthest hub), so its figures are
estimates.

=============  ========  ========  =========================================
level          budget    measured  what
=============  ========  ========  =========================================
pin            35 ps     13.2 ps   port wire to a root at the pin
trunk          170 ps    175.0 ps  the root and three BUFx16f repeaters over
                                   367 um of run on M6 and M7
hub            30 ps     36.4 ps   BUFx24 that drives gates and taps
gate           30 ps     25.5 ps   ICGx3 beside its registers
leaf           80 ps     87.4 ps   three builder levels below the gate
total          345 ps    337.5 ps  latest register, after balancing
=============  ========  ========  =========================================

The budget's pin row counted the root, which the measured trunk row holds.
A hub net and the nets into the register pins route with the signals,
because the global router counts a net that drives a clock gate or a
register as a leaf, so the hub stage is the one level on the trunk's path
off M6 and M7. On M5 the same trunk would cost about 0.23 ps/um of wire
against M6's 0.14, about 33 ps more over the run. Release 1.0's trunk, on
M4 and M5 with one root, gave 365.6 ps of insertion and 85.5 ps of skew on
its final database.

Routing and ECO
---------------

``make grt`` routes globally with the platform's layer adjustment of 0.25
on M2 to M7, and every clock net above the leaves on M6 and M7. The flow's
own repair on the global route's parasitics is skipped, because it ground
on hold without progress (:doc:`../runs/007-first-full-pass`), so the
repair after the tree keeps 30 ps of setup margin. ``flow/grt_repair.tcl`` then runs as the global
route's last step: ``repair_design`` for the wires that the tree stage drew,
and a repair of setup alone, with buffering, to 10 ps of margin on the
global route's parasitics. Hold is left to the ECO. In run 014 it took
setup from -48.6 to -24.5 ps (:doc:`../runs/014-leaf-order`). The fixed
port buffers are freed for these repairs and fixed again after them
(``flow/port_release.tcl``), because the resizer moves a cell that it
sizes up. The stage then lifts the trunk's guides (``flow/trunk_guides.tcl``)
and writes the global route's parasitics, on which ``make report-clocks``
times the trees before the detailed route.
``make route`` routes in detail, then runs
``flow/route_cleanup.tcl``, which reroutes the nets of every router
violation for up to three rounds and checks antennas (ASAP7's technology
LEF has no antenna rules, so the check is expected to find nothing), and
places fill.

The ECO works on the routed database before fill in two stages.
``make eco-repair`` runs each step in a session of its own with one corner
loaded: ``flow/eco_extract.tcl`` extracts the routed parasitics, and
``flow/eco.tcl`` then

#. repairs setup in ``func`` at the slow corner (threshold swaps and
   sizing, 10 ps of margin) and lists every input pin under 50 ps of setup
   slack there;
#. sizes up clock buffers whose register, gate or memory clock pins see
   more than 55 ps at the typical corner, against the limit of 60 ps, and
   splits a net that stays over it into a far and a near group, each behind
   a BUFx12f that is marked as a tree buffer as the builder's are;
#. feeds each clock net load over 290 ps of slew at the fast corner
   (limit 320 ps) over BUFx12f repeaters every 50 um on the line from its
   driver, in a session that edits and does not time, since OpenSTA
   stopped in its required times after such an edit of a clock net
   (:doc:`../runs/019-release-1-1`);
#. splits each other net with a load over 290 ps of slew at the fast
   corner into groups of at most 32 loads by position, each behind a
   BUFx12f at its middle, and runs ``repair_design`` there;
#. repairs hold in ``func`` at the fast corner and in ``shift`` at the fast
   and the slow corner (10 ps of margin, at most 10% more cells), keeping
   the buffers off the nets of listed pins that also miss hold, since a
   session at the fast corner judges setup at that corner only;
#. frees ``test_mode`` from its case analysis, runs ``repair_design`` on
   its nets, repairs hold in ``func`` at the slow corner, and repairs setup
   there again after the hold buffers.

Each session routes the nets that it changed globally. Its legalization
moves only the new and resized cells, and every other cell is locked, so
that each routed pin stays where its wire reaches it. ``make eco`` then
destroys every signal wire and routes every net in detail again on the
guides that the sessions left (``flow/eco_route.tcl``): the main global
route's for the unchanged nets and the sessions' own for the rest, so that
the route follows the paths that the repair judged. Only a net without
guides would send the script back to a global route of the whole design.
``LLRT_ECO=0`` leaves out the repair and its route, and passes the filled
routed database on unchanged.
The route is bounded at 20 iterations, as the main route is, and then
cleaned up and filled. ``ECO_ROUTE=incremental`` instead routes only the
nets that the repair left without a wire (``flow/eco_route_incremental.tcl``)
and keeps every other wire, falling back to the full route if it stops or
leaves a violation. It stopped on ``DRT-1231`` in both runs that tried it.
In run 013, with legalization free to move any cell, a moved flop sat under
a kept wire and its scan enable pin had no access point
(:doc:`../runs/013-new-outline`). In run 014, with unchanged cells locked,
it stopped the same way in its second pass on a flop that had not moved but
whose ``D`` net the hold session had opened (:doc:`../runs/014-leaf-order`).
On such a stop the script opens the wires of every cell within 3 um of the
pin and routes again, up to four attempts. Each attempt visits the whole
die in every pass, so it costs as much as the full route. A change of
either route script reruns only the route stage.

``make vt`` then extracts the routed result once more and swaps
thresholds on the paths that the route left under 10 ps of setup slack at
the slow corner. ``flow/eco_vt.tcl`` finds the swaps with
``repair_timing`` in one session and makes them with ``swapMaster`` in a
second, since the repair's own edits drop the wires of the nets on each
swapped cell. The repair never swaps a scan flop, because every ``SDF*``
cell is on the do-not-use list, so the script then swaps to SLVT the
launching flop of each path still within 5 ps, and the balance buffers
(``clock_balance_*``) ahead of launching flops that still fail, which stand
only if the worst setup slack improves. A third session checks hold at the
fast corner from every swapped cell and from the registers below swapped
balance buffers, and fails below zero. A swap keeps the footprint and the
pins, so no net is routed again, and the script fails if any wire is
lost.

Every session times the nets on the extraction of the main route, so a
net that an earlier session changed keeps its old wire there, and a new net
has none. After the feed step of run 019 the side net still carried its
270 um branch in the later sessions and the repeaters had no wire, and
sign-off found hold misses at SS behind the SRAMs (-12.3 ps) and in
``shift`` behind the lane clock muxes (-42.6 ps) that the ECO had not seen.
``make reclose`` therefore extracts the swapped database, repeats the
sessions without the clock and feed steps (setup at SS, hold in ``shift``
at SS and FF and in ``func`` at FF, then the recheck), and routes every
net again as ``make eco`` does.

Between its setup session and the hold sessions, ``make reclose`` runs a
skew step (``flow/eco_skew.tcl``) at SS for the registers and clock gates
that sizing and swaps left under the 10 ps setup margin. Each moves from
its clock net to a chain of one or two delay buffers of its own, taken from
BUFx4 in RVT, LVT and SLVT and BUFx2 in SLVT (about 39, 30, 25 and 18 ps):
the least delay that covers its need within its room. The room is the
setup slack that its own launched paths keep above the margin, for a clock
gate over every flip-flop below it, and at most the distance to the latest
``core_clk`` register, so that the tree's spread and insertion stay. A
register on a port path stays within 30 ps after the mean arrival, the
narrower of the windows that sign-off's clock check allows. A chain that
adds more than its room on the session's estimate is taken out again. The
hold sessions that follow repair the hold that the delays take from the
paths into the moved cells. In run 021 the step moved 10 clock pins behind
5 BUFx2 and took the reclose stage's setup from +6.3 ps to +10.1 ps by its
estimate (:doc:`../runs/021-aligner-trim`).

The recheck session at the slow corner also repairs hold there, with the
same 10 ps margin. The SRAM read paths carry the views' 10% derate, and in
run 015 twenty of them missed hold at SS by up to 1.5 ps while the fast
corner passed.

Both corners are loaded in the flow's sessions before the ECO, and there
the latency of ``cfg_clk`` up to its divider takes the slow corner's delays
at the fast corner too. ``flow/hold_view.tcl`` therefore leaves hold into
``cfg_clk`` and ``cfg_clk_out`` out of the repairs after the tree and at
global route, and the ECO's fast-corner session repairs those paths.


Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
database. It fails on any of these:

* utilization over the L above 54%, the ceiling of the final band (the
  final database itself is judged by ``make report-cells``), or a notch
  other than 40% of the bounding width and height within 1 point
* a row, cell, pin or supply shape in the notch, or a routing layer without
  an obstruction over it that stops short of the notch edges by that
  layer's wide-metal spacing
* a cell within a macro's 1 um halo
* a pair that is not MY and R0 with a 12 um channel, pairs closer than 2 um,
  a top strip other than 15 um, or B's block other than 8.1 um from the
  right core edge
* a pin off its edge, lane a0 not wholly before a1 (b0 before b1), or lane
  data pins out of bit order
* a data port whose first cell (input) or last cell (output) is not one
  buffer, is not fixed, or lies more than 10 um from its pin, and a lane
  clock mux that is not fixed or lies more than 10 um from its pin. The
  check prints the ports, buffers and farthest buffer of each port group,
  and lists every port beyond 10 um.
* other than 16 stitched chains, a chain that spans two clock domains or
  ends on a synchronizer's first stage, a scan flop in no chain or in two
* a routing setting other than M7, a shape above M7, or supply pins other
  than on M7

``make ci-place`` runs the flow through global placement and then
``flow/checks.tcl`` in each mode, which fails on a constraint that matches
nothing, an unconstrained endpoint or unclocked register, a macro that is
not fixed, off the grid, outside the L or overlapping another, and a supply
pin that is not on its net or a grid that ``check_power_grid`` finds open.
