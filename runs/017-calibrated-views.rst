Timing models measured with the drivers
=======================================

This record rewrites the hand-off timing models of run 017's final
database, which is unchanged, and holds them to flat timing again. Run
017's first views (commit 9613e96) failed the view check's port slacks on
three of the four models (:doc:`017-slew-split`).

Causes
------

The first models' margins and arcs were measured with no driving cell on
any input, and the check's model session drives each pin with the SDC's
``BUFx4_ASAP7_75t_R``. Two errors followed from that:

* On an input with much wire ahead of its first buffer, the model
  session's driver charges the whole net as one lumped capacitance, while
  the margin already holds the wire's delay from an ideal edge.
  ``timebase[25]`` has its input buffer 113 um from the pin (26.18 fF):
  its flat driver delay is 84.9 ps into the routed net, with 216.9 ps of
  slew at the buffer, and the model session's 48.7 ps came on top of the
  margin. Its model setup slack was 15.1 ps below flat timing and its hold
  slack 13.7 ps above at SS.
* The ``core_clk`` driver's slew moves the block's clock latencies. Flat
  timing gives ``cfg_clk_out`` 352.0 ps late at SS, and the model session
  347.2 ps, with the driver's delay into the ``core_clk`` pin and the
  model's arc, 4.9 ps less. On ``s_axi_araddr[2]``, launched at
  ``cfg_clk_out``, the model's setup slack was 10.5 ps optimistic.

The outputs on ``cfg_clk`` failed on the two limits that the integration
guide gave: the model session took their launch on every ``core_clk`` edge,
about one period of setup too little, and lost the clock reconvergence
credit of the shared ``cfg_clk`` path, 37.7 to 42.2 ps of hold at SS.

Fix
---

``scripts/handoff.tcl`` still writes the tool's model from the SDC without
``set_driving_cell``, and keeps only its ports, pin capacitances and clock
tree arcs. It then sets the driving cells again, first on the clock inputs
alone and then on every input, and takes each data input's flat driver
delay as the change of its arrivals between the two. A session of its own,
``scripts/handoff_drivers.tcl`` in OpenSTA, drives the tool's model in a
wrapper with the mode's driving cells and derates and writes the delay at
each input pin, which is what a parent session adds ahead of the model.
Every margin and arc is then measured with the drivers and written less
that delay: a margin counts from the parent's arrivals at the clock and
the data pin, and an output arc from the parent's arrival at the clock
pin.

``scripts/check_views.py`` gives the outputs whose every launch clock in the
flat session is one divided clock the multicycle paths that the
integration guide gives the integrator (two ``core_clk`` periods for setup,
one for hold, at the start, through the instance's pins), and lets an
output's model slack lie below flat timing by the clock reconvergence
credit that the flat session measures on it, never above. The tolerance
drops from 10 to 2 ps. ``make check-views-broken`` now also makes one
margin of the slow ``shift`` model 20 ps larger and expects the port slack
check to fail on it.

Results
-------

The models were first written with ``scripts/handoff.tcl`` as committed in
8f81082, one mode and corner a session at two threads (about 5 minutes
each), from ``build/flow/results/asap7/llrt/base/6_final.odb`` and its SPEF,
and the check was run on them with the other views of run 017's database at
two threads. ``make signoff RECORD=1`` from a clean checkout of commit
fe6a3af then built the views again (the four models came out byte for byte
the same), gave ``SIGNOFF PASS`` with 28 checks passed and figures equal to
``signoff.csv``, and ran the check beside it: every item passes, 16 of 16
(``017-calibrated-views-check.txt``). A later commit, 89d62d8, changed only the comments of
``scripts/handoff_drivers.tcl``, and its driver delays came out the same.
Worst difference of a port's slack, model minus flat, in ps:

======  ======  =========================  ===========================================
mode    corner  other ports, setup / hold  outputs on ``cfg_clk``, within the credit
======  ======  =========================  ===========================================
func    SS      +0.53 / +0.53              39 at -44.1 at most (credit 44.1)
func    FF      +0.28 / +0.28              39 at -26.2 at most (credit 26.2)
shift   SS      0.00 / 0.00                none
shift   FF      0.00 / 0.00                none
======  ======  =========================  ===========================================

The +0.53 ps falls on the AXI4-Lite inputs: the model session's own clock
reconvergence credit on the ``core_clk`` driver, which its ``cfg_clk_out``
launch and its ``core_clk`` capture share.

To see what another driver does, the check was run twice more on the same
views, with ``BUFx4_ASAP7_75t_R`` in both modes' SDC replaced by
``BUFx2_ASAP7_75t_R`` and then by ``BUFx12f_ASAP7_75t_R``, for the flat and
the model sessions alike (copies of the SDCs outside the repository, given
as ``VIEWS_SDC_FUNC`` and ``VIEWS_SDC_SHIFT``). Worst differences, in ps:

======  ======  ==================================  ==================================
mode    corner  ``BUFx2``, setup / hold             ``BUFx12f``, setup / hold
======  ======  ==================================  ==================================
func    SS      +6.95 / -3.45 (``s_axi_araddr[2]``)  -6.10 (``s_axi_araddr[2]``) /
                                                    -6.83 (``timebase[25]``)
func    FF      -2.96 / +3.18 (``timebase[26]``)    +3.94 / -4.08 (``timebase[25]``)
shift   SS      +6.63 (``s_axi_araddr[2]``) /       +5.85 / -6.83 (``timebase[25]``)
                +3.41 (``timebase[25]``)
shift   FF      -2.96 / +3.18 (``timebase[26]``)    +3.94 / -4.08 (``timebase[25]``)
======  ======  ==================================  ==================================

So a driver from ``BUFx2`` to ``BUFx12f`` moves a port's model slack by
7 ps at most against flat timing, on the inputs with the longest nets
ahead of their buffers. The integration guide asks for that allowance.

``make check-views-broken`` on the views of fe6a3af failed each damage with
its own line, the port slacks of ``llrt_shift_slow.lib`` with ``timebase setup:
1 of 48 bits beyond 2 ps, model minus flat -20.0 to -20.0 ps``.

Left as they are
----------------

* The inputs' long nets ahead of their buffers stay in the layout. Buffers
  at the pins would make the models less sensitive to the integrator's
  driver, and need another layout.
* The outputs on ``cfg_clk`` stay pessimistic by their clock
  reconvergence credit in any parent session.
* The models' margins are scalars. A parent's driver with another slew
  changes the block's internal delays in ways that the models do not
  follow, which the figures with ``BUFx2`` and ``BUFx12f`` above measure.
