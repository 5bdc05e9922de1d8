# LLRT scan shift mode

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk_out
# Forward core_clk on cfg_clk_out, which the cfg_clk mux selects in this mode.
create_generated_clock -name cfg_clk_out -source [get_ports core_clk] -divide_by 1 \
  [get_ports cfg_clk_out]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk_out]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk_out]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode
# Hold test_mode high, so that the lane clock muxes and the cfg_clk mux select
# core_clk and the reset synchronizers are bypassed. The lane clock ports then
# clock nothing.
set_case_analysis 1 [get_ports test_mode]

# scan enable
# Hold scan_en high at sign-off, so that every flop shifts. The flow leaves it
# free, because held at 1 OpenSTA reports every functional D pin as an
# unconstrained endpoint and passes no clock edge through a clock gate, which
# leaves the registers behind the gates unclocked. Free, every SI and scan_out
# is timed at 10 ns beside the D pins.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because they have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# scan ports, from the mean core_clk arrival
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# resets
# Hold the reset pins inactive. The tester keeps every reset pin high while
# it shifts, and in test mode the pins reach the registers' asynchronous
# resets directly, past the reset synchronizers, so a pin that moved during
# shift would clear the chains.
set_case_analysis 1 [get_ports {core_rst_n lane_*_rst_n}]

# other ports, at the tester's scan timing
# The tester changes a functional input between 1.0 and 4.0 ns after the
# core_clk edge. Counted from the edge itself, the lane data inputs took about
# four hold buffers each at the lane capture flops (runs/013), which then sat
# in the functional lane paths too.
set tester_inputs [get_ports {lclk_* lane_*_data* lane_*_ctrl* trc_a_ready trc_b_ready timebase* s_axi_*} -filter "direction == input"]
set tester_outputs [get_ports {trc_a_* trc_b_* s_axi_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 4000 $tester_inputs
set_input_delay {*}$core_outside -min 1000 $tester_inputs
set_output_delay {*}$core_outside -max 4000 $tester_outputs
set_output_delay {*}$core_outside -min 0 $tester_outputs

