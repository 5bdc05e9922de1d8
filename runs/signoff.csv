name,figure,value
llrt,bench_direction_gbps,544
llrt,cell_area_um2,16682.8
llrt,core_area_um2,85201.1
llrt,die_area_um2,86486.5
llrt,excepted_endpoints,8866
llrt,exceptions,11
llrt,hold_slack_ns,0.002189
llrt,max_delays_ns,0.9412
llrt,period_ns,0.9412
llrt,power_mw,210.012
llrt,setup_slack_ns,0.004512
llrt,synth_cells,86992
llrt,timed_endpoints,100375
llrt,wire_length_um,808049
