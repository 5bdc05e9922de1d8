name,figure,value
llrt,bench_direction_gbps,544
llrt,cell_area_um2,16620.4
llrt,core_area_um2,91922.5
llrt,die_area_um2,93257.5
llrt,excepted_endpoints,8626
llrt,exceptions,11
llrt,hold_slack_ns,0.008777
llrt,max_delays_ns,0.9412
llrt,period_ns,0.9412
llrt,power_mw,205.98
llrt,setup_slack_ns,-0.011918
llrt,synth_cells,88542
llrt,timed_endpoints,101393
llrt,wire_length_um,767385
