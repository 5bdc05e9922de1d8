name,figure,value
llrt,bench_direction_gbps,544
llrt,cell_area_um2,16906.4
llrt,core_area_um2,91922.5
llrt,die_area_um2,93257.5
llrt,excepted_endpoints,8646
llrt,exceptions,11
llrt,hold_slack_ns,0.00744
llrt,max_delays_ns,0.9412
llrt,period_ns,0.9412
llrt,power_mw,206.665
llrt,setup_slack_ns,0.006775
llrt,synth_cells,91639
llrt,timed_endpoints,101401
llrt,wire_length_um,774850
