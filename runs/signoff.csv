name,figure,value
llrt,bench_direction_gbps,544
llrt,cell_area_um2,16504.1
llrt,core_area_um2,91922.5
llrt,die_area_um2,93257.5
llrt,excepted_endpoints,8910
llrt,exceptions,11
llrt,hold_slack_ns,0.007069
llrt,max_delays_ns,0.9412
llrt,period_ns,0.9412
llrt,power_mw,204.54
llrt,setup_slack_ns,0.001843
llrt,synth_cells,88784
llrt,timed_endpoints,101179
llrt,wire_length_um,768585
