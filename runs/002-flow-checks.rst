Flow checks on bad inputs
=========================

``make ci-place`` ends with ``flow/checks.tcl`` in each mode and
``make check-floorplan`` runs ``scripts/check_floorplan.tcl``. Each check was
run once on a good and once on a deliberately broken input, built from the
globally placed database of the DEPTH = 4 run (``gp.odb``) and from
``llrt_placed.odb``. The broken inputs lived in the build area only.

======================================  =======================================================
input                                   result
======================================  =======================================================
``gp.odb``, ``llrt_func.sdc``           ``FAIL: check_setup: ... 1 unconstrained endpoint. | cfg_clk_out``
``gp.odb``, ``llrt_shift.sdc``          ``FAIL: ... 19249 unconstrained endpoints. | cfg_clk_out | scan_out[10] ...``
a ``set_false_path -to``                ``FAIL: constraint matches nothing: [WARNING STA-0366] port 'trc_c_valid'
[get_ports trc_c_valid]`` added         not found.``
trace output delays removed             ``FAIL: ... 1145 unconstrained endpoints. | cfg_clk_out | trc_a_bytes[0]``
descriptor array moved into the notch   ``FAIL: macro dir_a_tracker.descriptors.macro is PLACED, not fixed``,
                                        ``FAIL: macro ... reaches into the notch``
one scan flop's VDD disconnected        ``FAIL: supply pin dir_a_aligner.aligned$_SDFFE_PP0P_/VDD is not on VDD``
``llrt_placed.odb``,                    ``check_floorplan: passed``
``make check-floorplan``
``A``'s macro 1 turned to R0            ``FAIL: pair a1 is R0/R0, not MY/R0``, ``FAIL: pair a1 channel is -4.72 um``,
                                        ``FAIL: 3257 cells within a macro halo``
======================================  =======================================================

The good inputs do not pass ``flow/checks.tcl`` today, and that failure
stands: the functional constraints leave the forwarded clock port
``cfg_clk_out`` without an output check, and in ``shift`` the scan outputs
and the functional ``D`` pins (disabled by ``scan_en`` held high) are
reported as unconstrained endpoints. Both are for the constraints, not the
flow. ``make place`` does not wait for these checks, so that placement can go
on while they are open.

Two faults of the flow were found by these checks on the way and fixed:

* The cells that global placement and repair add had open supply pins
  (``FAIL: supply pin place9050/VDD is not on VDD`` and 12,551 more), because
  nothing ran ``global_connect`` after the grid. ``flow/scan.tcl`` and
  ``flow/supplies.tcl`` (after detailed placement) now run it.
* ``check_power_grid`` reads every unlegalized cell as open
  (``PSM-0039 Unconnected instance``), so after global placement it runs
  with ``-floorplanning``, which checks the grid, macros and taps only. The
  full check runs on the legalized database.

``check_setup -multiple_clock`` is left out: it reports 5,317 lane registers
with two clocks although ``test_mode`` is held low and the clock pins' own
clock lists hold only the lane clock. The constraints can settle that with a
clock group behind the lane clock multiplexers.
