name,figure,value
llrt,bench_direction_gbps,544
llrt,cell_area_um2,16825.3
llrt,core_area_um2,91922.5
llrt,die_area_um2,93257.5
llrt,excepted_endpoints,8910
llrt,exceptions,11
llrt,hold_slack_ns,-0.081103
llrt,max_delays_ns,0.9412
llrt,period_ns,0.9412
llrt,setup_slack_ns,-0.004997
llrt,synth_cells,88784
llrt,timed_endpoints,101179
llrt,wire_length_um,769429
