Timing constraints
==================

``llrt`` is timed in two modes, each with its own SDC in ``constraints/``:

==========  ==========================  ==================================================
mode        file                        use
==========  ==========================  ==================================================
``func``    ``llrt_func.sdc``           normal operation, read at every stage of the flow
``shift``   ``llrt_shift.sdc``          scan shift at 100 MHz, read by sign-off, the
                                        flow's checks, the ECO's two shift hold
                                        sessions, the hand-off views and their check
==========  ==========================  ==================================================

Both files are in ps and fF, the units of the ASAP7 Liberty. The sign-off
configuration reads each file in its own mode at every corner, and holds it to
the limits in ``signoff/llrt.limits.toml``. Port budgets that count from the
mean clock arrival use ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``,
which names a reference register once the clock tree is built.


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - uncertainty (setup, hold)
     - mode
   * - ``core_clk``
     - port ``core_clk``
     - 941.2 ps
     - 30 ps, 8 ps
     - ``func``
   * - ``cfg_clk``
     - ``core_clk`` divided by 2, at ``u_clock_reset.u_cfg_clk_root/Y``
     - 1,882.4 ps
     - 30 ps, 8 ps
     - ``func``
   * - ``cfg_clk_out``
     - ``cfg_clk`` at port ``cfg_clk_out``
     - 1,882.4 ps
     - 30 ps, 8 ps
     - ``func``
   * - ``lclk_a0`` to ``lclk_b1``
     - ports ``lclk_a0`` to ``lclk_b1``
     - 1,280 ps
     - 40 ps, 8 ps
     - ``func``
   * - ``core_clk``
     - port ``core_clk``
     - 10,000 ps
     - 30 ps, 8 ps
     - ``shift``
   * - ``cfg_clk_out``
     - ``core_clk`` at port ``cfg_clk_out``
     - 10,000 ps
     - 30 ps, 8 ps
     - ``shift``

``cfg_clk`` is generated on the kit buffer that follows the divider flop, not
on the flop's own output, because the clock tree builder stops on a clock
generated at a register output. Its latency is traced from ``core_clk``
through the divider flop, so paths between ``core_clk`` and ``cfg_clk`` are
timed as ordinary synchronous paths in both directions. A ``cfg_clk`` edge
always falls on a ``core_clk`` edge, so every such path gets one
``core_clk`` period (941.2 ps).

``cfg_clk_out`` is ``cfg_clk`` forwarded to the AXI4-Lite master, defined as a
generated clock on the output port. Its latency includes the path from the
divider to the pin, so the AXI4-Lite budgets count from the edge at the pin.

The four lane clocks are asynchronous to ``core_clk`` and to each other. They
meet ``core_clk`` only in the lane FIFOs and reset synchronizers, where the
exceptions below bound the paths. No clock group or false path is set between
whole clocks, so any other path between them is timed and shows up as a
violation.

Clocks are ideal until the tree is built. Set ``::clock_tree_built`` to 1 and
source the SDC again after clock tree synthesis, ahead of timing repair:
every clock is then propagated, and ``at_mean_arrival`` adds the reference
pin to the port budgets. Source it once at that point. A port delay that
already has a reference pin cannot be replaced in the same session.


Modes
-----

``test_mode`` and ``scan_en`` are held by case analysis:

=============  ==============  ==============================================================
port           ``func``        ``shift``
=============  ==============  ==============================================================
``test_mode``  0               1: the lane clock muxes and the ``cfg_clk`` mux select
                               ``core_clk``, and the reset synchronizers are bypassed
``scan_en``    0 at sign-off,  1 at sign-off and in the ECO, so that every flop shifts,
               free in the     and free in the flow's checks
               flow
resets         timed           1: the tester holds every reset pin inactive while
                               it shifts
=============  ==============  ==============================================================

The flow reads ``llrt_func.sdc`` with ``scan_en`` free, so that the shift
paths (a register output to the next scan input) are timed under the
functional clocks and get hold repair. ``scan_en`` then counts from the
``core_clk`` edge with no outside delay, as in shift mode, so that its own
tree to the scan flops gets hold repair as well, and its paths are bounded
by 6,000 ps, the shift mode's 10 ns period less its 4 ns outside, because it
changes only between shift and capture. (Timed as a mid-cycle change of
``core_clk``, as up to placement run 004, it left about 2.8 us of negative
slack in the flow's view that no mode has.) Its hold into the lane FIFOs'
clock gates, which run on the lane clocks, is not checked. Sign-off sets
``SIGNOFF_MODE``, and the file then holds ``scan_en`` at 0 in place of all
of this. Note that ``scan_en`` itself is never timed at sign-off, because
both modes hold it.

``llrt_shift.sdc`` leaves ``scan_en`` free in the flow as well, with the
tester's 4.0 ns input delay, and holds it at 1 only when ``SIGNOFF_MODE`` is
set. The ECO's shift hold session sets it, so that only the shift paths and
the ports get hold buffers, as sign-off times them. Held at 1, OpenSTA reports
every functional ``D`` pin as an unconstrained endpoint. The flow's check of
that file would then list 19,249 endpoints (run 002's global placement) and
hide a real one among them.

The kit's clock gate views give the ``CLK`` to ``GCLK`` arc the condition
that ``ENA`` or ``SE`` is high, and OpenSTA passes no clock edge through a
gate whose ``SE`` is held at 1. Sign-off times the registers behind the
gates all the same. The ECO and threshold-swap sessions therefore read each
sequential view from a copy in the build folder without that condition
(``flow/liberty.tcl``), so that the gated registers are clocked there and
count in the mean arrival that the port budgets start from. They also read
the parasitics ahead of the constraints, as sign-off does, because the
reference register is chosen as the constraints are read. Up to run 015 the
shift session did neither, and passed ``scan_in[15]`` and 18 AXI4-Lite
outputs that sign-off failed by up to 58.8 and 12.5 ps at FF.
Free, every ``SI`` pin and every ``scan_out`` is timed at 10 ns together with
the ``D`` pins, so an unconstrained scan path still shows up.

In ``shift`` only ``core_clk`` reaches the registers, at 10 ns. The lane
clock ports and the divider clock nothing in that mode, so they are not
clocks there, and ``cfg_clk_out``, which then carries ``core_clk``, is a
clock generated from ``core_clk`` on its port.

The lane clock muxes and the ``cfg_clk`` mux are ``llrt_clock_mux``, which
synthesis maps to ordinary gates. Case analysis on ``test_mode`` disables the
unselected input at each of them. OpenSTA's ``check_setup -multiple_clock``
ignores case analysis and lists the registers behind the muxes as having
several clocks (5,317 lane and ``cfg_clk`` registers in ``func`` in run 002).
That list does not describe the timed paths: every path found to a lane
capture flop, setup and hold, is launched and captured by its lane clock. No
clock group is set to silence it. In ``func`` only one clock passes each mux,
so there is no pair of clocks behind it to make exclusive, and a group between
``core_clk`` and a lane clock would also remove the bounds on the lane FIFO
and reset crossings. Sign-off does not judge this list, and the flow's check
leaves it out.


Ports
-----

Every input is driven by ``BUFx4_ASAP7_75t_R``, clock ports included, and
every output drives 5 fF.

Lane capture
~~~~~~~~~~~~

Lane data changes 150 to 600 ps after the rising edge of its lane clock at
the pins and is captured on the next rising edge, so the budget counts from
the clock pin, not from the mean arrival at the capture flops.

===========================  ==========  =======  =======
ports                        clock       min      max
===========================  ==========  =======  =======
``lane_L_data``,             ``lclk_L``  150 ps   600 ps
``lane_L_ctrl``
===========================  ==========  =======  =======

With the lane clock reaching the capture flops *L* ps after the pin, and a
pin-to-flop data delay *d*:

* setup: *d* + *t*\ :sub:`setup` must be at most 1,280 - 600 - 40 + *L*
  = 640 + *L* ps.
* hold: *d* - *t*\ :sub:`hold` must be at least *L* - 150 + 8 = *L* - 142 ps.

With the lane tree's target of 180 ps of insertion, each capture path needs
at least 38 ps of data delay plus the flop's hold time. The window closes
before the tree's delay ends, which is why each lane's data delay must track
its clock insertion.

Trace output and timebase
~~~~~~~~~~~~~~~~~~~~~~~~~

These ports count from the mean ``core_clk`` arrival at the registers:

===================  ======  =========  ==========================================
ports                dir     max delay  left inside the block
===================  ======  =========  ==========================================
``trc_D_*``          out     420 ps     941.2 - 420 - 30 = 491.2 ps from the mean
                                        register arrival to the pin
``trc_D_ready``      in      470 ps     941.2 - 470 - 30 = 441.2 ps from the pin to
                                        the register, setup included
``timebase``         in      500 ps     941.2 - 500 - 30 = 411.2 ps
===================  ======  =========  ==========================================

Because the budgets count from the mean arrival, the tree's insertion
cancels. What remains is each port register's offset from the mean, which
sign-off holds within 5% of the period or 30 ps. The minimum delays are 0.

AXI4-Lite
~~~~~~~~~

The master is clocked from ``cfg_clk_out``, so inputs and outputs count from
the ``cfg_clk_out`` edge at the pin: 940 ps maximum and 0 minimum, both ways.
With *P* the arrival of ``cfg_clk`` at the pin and *R* its arrival at a
register:

* an input has 1,882.4 - 940 - 30 = 912.4 ps, plus *R* - *P*, from the pin to
  the register, setup included.
* an output has 912.4 ps, plus *P* - *R*, from the register's clock to the pin.

The forwarding path makes *P* later than *R*, which helps the outputs and
takes the same amount from the inputs.

Scan
~~~~

In ``shift``, ``scan_in`` and ``scan_en`` count 4.0 ns in and ``scan_out``
4.0 ns out, from the mean ``core_clk`` arrival, which leaves
10,000 - 4,000 - 30 = 5,970 ps inside the block. Every other input and
output, the lane clock pins included, is timed at the same tester budget,
so that nothing in that mode is unconstrained. The tester changes a
functional input no earlier than 1.0 ns after the ``core_clk`` edge, so
those inputs count from 1.0 ns for hold, while ``scan_in`` counts from the
edge itself. Counted from the edge, the lane data inputs took about four
hold buffers each at the lane capture flops in run 013 (4,357 in all), and
those buffers also sat in the functional lane paths.

In ``func``, ``scan_in`` counts 470 ps and ``scan_out`` 420 ps from the mean
arrival of the clock that the chain's flops run on in that mode, as the
trace ports do. ``flow/scan.tcl`` stitches the chains by clock domain in a
fixed order:

=========  =========================  ============
chains     ports                      clock
=========  =========================  ============
0 to 10    ``[0]`` to ``[10]``        ``core_clk``
11         ``[11]``                   ``cfg_clk``
12         ``[12]``                   ``lclk_a0``
13         ``[13]``                   ``lclk_a1``
14         ``[14]``                   ``lclk_b0``
15         ``[15]``                   ``lclk_b1``
=========  =========================  ============

The scan ports serve only ``shift``. Timed against ``core_clk``, a lane
chain's ports would join two unrelated clocks (-860 ps after placement), so
each port is timed against its own chain's clock instead. Once the chains are
stitched, each chain's first and last flops sit on a functional path to
these ports, and the budgets keep those paths constrained. If the chain
order in ``flow/scan.tcl`` changes, change this table and the SDC with it.


Derates
-------

Cell and net delays are derated by 5%, early (0.95) and late (1.05), on
clock and data paths. The SRAM macros (``fakeram_256x128`` and
``fakeregfile_128x64``) have only a typical view, so their cell delays are
derated by 10% instead.


Exceptions
----------

Every exception is in ``llrt_func.sdc``. ``llrt_shift.sdc`` has none, because
in that mode every flop is on ``core_clk``, and the two flow-only bounds on
``scan_en`` are described under Modes. Each exception bounds a path with
``set_max_delay -ignore_clock_latency``, which counts the data path alone
from the launching flop's clock pin, and removes its hold check with
``set_false_path -hold``.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - why it is safe
     - bound
   * - ``core_rst_n``, ``lane_L_rst_n``
     - reset synchronizers' asynchronous flops
     - release is sampled again by two flops
     - 941.2 ps
   * - each FIFO's write pointer (``lclk_L``)
     - first stage of its ``core_clk`` synchronizer
     - Johnson code, one bit a step
     - 941.2 ps
   * - each FIFO's entries (``lclk_L``)
     - ``core_clk`` registers behind the read mux
     - read only after the pointer has crossed
     - 941.2 ps

Resets
~~~~~~

The reset pins are asserted asynchronously and reach only the asynchronous
flops of the reset synchronizers, whose release is sampled again by two
flops. Their bound is one period of ``core_clk``, the fastest clock that
takes them. Removal is not checked, because a release that falls close to a
clock edge only delays reset release by one cycle.

Lane FIFO write pointers
~~~~~~~~~~~~~~~~~~~~~~~~

Each FIFO's write pointer is a Johnson code that changes one bit per lane
clock, 1,280 ps apart at the fastest. With every bit bounded to 941.2 ps, the
bit of one step has arrived before the bit of the next step leaves, so the
``core_clk`` synchronizer samples either the old or the new pointer, never a
mixture. The read pointer is not synchronized back into the lane domain,
because writes are never held by a full flag, so that direction has no path.

Lane FIFO entries
~~~~~~~~~~~~~~~~~

The read side reads an entry only after the write pointer that covers it has
passed both synchronizer stages. The entry was written on the lane edge that
launched that pointer, more than two ``core_clk`` periods (1,882.4 ps) before
the read, so a bound of one period leaves one period of margin. The writer
reaches the entry again only ``DEPTH`` lane cycles later (5,120 ps at depth
4). A reader that falls that far behind is an overrun, which the aligner
detects from the word tags, so no hold check is needed.


Checking the constraints
------------------------

Load the synthesized netlist in OpenROAD with the flow's slow or fast
Liberty, read one SDC, and run ``check_setup -verbose`` and
``report_clock_properties``. Neither file may leave a warning about an
object that matches nothing, and ``llrt_func.sdc`` leaves no unconstrained
endpoint, no unclocked register and no loop. To see an exception at work,
report a path across it, for example::

   report_checks -from [get_clocks lclk_a0] -to [get_pins {g_lane*.u_fifo.u_wr_ptr_sync.stage1*/D}]

The path reports ``max_delay`` in place of a clock edge.

``flow/checks.tcl`` runs ``check_setup`` in every mode on the globally placed
database (``make ci-place``) and on the placed one (``make place-checks``),
without ``SIGNOFF_MODE``, so ``scan_en`` is free in both files. It skips one
case alone: an output port that carries a generated clock (``cfg_clk_out``),
which check_setup lists as an unconstrained endpoint although it is the
reference of the AXI4-Lite budgets, not data. Sign-off accepts it. Any other
unconstrained endpoint fails the check.

With ``scan_en`` held at 1, plain OpenSTA leaves the registers behind every
clock gate unclocked (5,899 endpoints on the synthesized netlist), because a
gate whose ``SE`` is held at 1 passes no rising edge there. Sign-off times
these registers, so judge ``shift`` as held by its early run
(``make early``), which reads each file in its own mode at every corner and
holds them to the limits.
