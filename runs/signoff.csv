name,figure,value
csitx,bench_latency_cycles,22
csitx,bench_line_cycles,361
csitx,cell_area_um2,972584
csitx,core_area_um2,5.91685e+06
csitx,die_area_um2,6.01863e+06
csitx,excepted_endpoints,4042
csitx,exceptions,9
csitx,hold_slack_ns,-0.88151
csitx,max_delays_ns,5
csitx,period_ns,13.333
csitx,power_mw,167.552
csitx,setup_slack_ns,-0.022096
csitx,synth_cells,71022
csitx,timed_endpoints,77526
csitx,wire_length_um,5.62332e+06
