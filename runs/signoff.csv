name,figure,value
llrt,bench_direction_gbps,544
llrt,cell_area_um2,15879
llrt,core_area_um2,85201.1
llrt,die_area_um2,86486.5
llrt,excepted_endpoints,8866
llrt,exceptions,10
llrt,hold_slack_ns,-0.592763
llrt,max_delays_ns,0.9412
llrt,period_ns,0.9412
llrt,power_mw,207.803
llrt,setup_slack_ns,-0.045361
llrt,synth_cells,87055
llrt,timed_endpoints,100397
llrt,wire_length_um,784906
